#!/bin/sh
# usage: tools/scan_check.sh NAME NETLIST
set -eu
. tools/sim_models.sh

name=$1
netlist=$2
out=${VERIF:-build/verif}/scan/$name
mkdir -p $out
[ -r "$netlist" ] || { echo "scan-check $name: FAIL: missing $netlist"; exit 1; }

# chain lengths and domains from the netlist itself
if ! python3 scripts/scan_chains.py $netlist $KIT_REF/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $out/chains.txt $out/chains.f > $out/trace.log 2>&1; then
  sed "s/^/scan-check $name: /" $out/trace.log | tail -n 3
  echo "scan-check $name: FAIL in the trace"
  exit 1
fi
sed "s/^/scan-check $name: /" $out/trace.log

status=0
timeout 900 $SIM $CELL_MODELS $SRAM_MODELS $netlist tb/rxbb_scan_tb.sv --top rxbb_scan_tb \
  $(cat $out/chains.f) > $out/shift.log 2>&1 || status=$?
grep -E '^(ERROR|SCAN CHECK)' $out/shift.log | head -n 6 | sed "s/^/scan-check $name: /"
if [ $status -ne 0 ] || ! grep -q '^SCAN CHECK PASS' $out/shift.log; then
  echo "scan-check $name: FAIL in the shift simulation (exit $status, log $out/shift.log)"
  exit 1
fi
