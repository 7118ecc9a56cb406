#!/bin/sh
# usage: tools/activity.sh RESULTS_DIR
set -eu
. tools/sim_models.sh

results=$1
out=${VERIF:-build/verif}/power
mkdir -p $out
router=${ROUTER:-/usr/local/bin/laypnr}

# newest stage database; only the final one has extracted parasitics
db=$(ls -t $results/6_final.odb $results/4_cts.odb $results/3_place.odb 2>/dev/null | head -n 1 || true)
[ -n "$db" ] || { echo "idle-ratio: FAIL: no placed, cts or final database in $results"; exit 1; }
stage=$(basename $db .odb)
sdc=$results/$stage.sdc
spef=""
if [ $stage = 6_final ]; then
  spef=$results/6_final.spef
  [ -r $spef ] || { echo "idle-ratio: FAIL: missing $spef"; exit 1; }
  note="routed"
else
  note="not routed yet, parasitics estimated"
fi
echo "idle-ratio: $stage ($note)"
printf 'db=%s\nsdc=%s\nspef=%s\n' $db $sdc "$spef" > $out/stage.env

# netlist of that database
printf 'read_db %s\nwrite_verilog %s\n' $db $out/rxbb_$stage.v > $out/write_netlist.tcl
$router -threads 4 -exit -no_init $out/write_netlist.tcl > $out/write_netlist.log 2>&1 || { tail -n 5 $out/write_netlist.log; exit 1; }
netlist=$out/rxbb_$stage.v

cat > $out/rxbb_power_tb.sv <<'WRAPPER'
`timescale 1ns / 1ps

module rxbb_power_tb;

  rxbb_tb bench ();

  string dump_file;
  real dump_start_ns;
  real dump_end_ns;

  always @(bench.fe_rx_en) $display("FE_RX_EN %b %0.3f", bench.fe_rx_en, $realtime);

  initial begin
    if ($value$plusargs("dump_file=%s", dump_file) && $value$plusargs("dump_start_ns=%f", dump_start_ns)
        && $value$plusargs("dump_end_ns=%f", dump_end_ns)) begin
      #(dump_start_ns);
      $dumpfile(dump_file);
      $dumpvars(1, bench.dut);
      #(dump_end_ns - dump_start_ns);
      $dumpflush;
      $display("DUMP %0.3f to %0.3f ns into %s", dump_start_ns, $realtime, dump_file);
      $finish(0);
    end
  end

endmodule
WRAPPER

gcc -O2 -o $out/vcd_counts scripts/vcd_counts.c
# the bench and model, or their patched copies for a later release
bench="$CELL_MODELS $SRAM_MODELS $netlist model/rxbb_model.sv tb/rxbb_tb.sv $out/rxbb_power_tb.sv --top rxbb_power_tb"

for run in idle workload; do
  # whole run on the netlist, which must pass, for its window
  status=0
  timeout 900 $SIM $bench +test=$run > $out/$run.log 2>&1 || status=$?
  if [ $status -ne 0 ] || ! grep -q '^BENCH PASS' $out/$run.log; then
    echo "idle-ratio: FAIL: the $run run on the netlist did not pass (log $out/$run.log)"
    exit 1
  fi
  if [ $run = idle ]; then
    start=$(awk '$1 == "FIGURE" && $2 == "idle_start_ns" {print $3}' $out/$run.log)
    end=$(awk '$1 == "FIGURE" && $2 == "idle_end_ns" {print $3}' $out/$run.log)
  else
    start=$(awk '$1 == "FE_RX_EN" && $2 == "1" && start == "" {start = $3} END {print start}' $out/$run.log)
    end=$(awk '$1 == "FE_RX_EN" && $2 == "0" {end = $3} END {print end}' $out/$run.log)
  fi
  if [ -z "$start" ] || [ -z "$end" ] || ! awk "BEGIN {exit !($end > $start)}"; then
    echo "idle-ratio: FAIL: no window in the $run run (log $out/$run.log)"
    exit 1
  fi
  echo "idle-ratio: $run window $start to $end ns"

  # same run again, its window dumped through a pipe into the counter
  rm -f $out/$run.vcd
  mkfifo $out/$run.vcd
  $out/vcd_counts < $out/$run.vcd > $out/$run.counts &
  counter=$!
  status=0
  timeout 900 $SIM $bench +test=$run +dump_file=$out/$run.vcd +dump_start_ns=$start +dump_end_ns=$end \
    > $out/$run.dump.log 2>&1 || status=$?

  # a run that never opened the pipe leaves the counter waiting for a writer
  if kill -0 $counter 2>/dev/null; then
    timeout 10 sh -c ": > $out/$run.vcd" || true
  fi
  counted=0
  wait $counter || counted=$?
  rm -f $out/$run.vcd
  if [ $status -ne 0 ] || [ $counted -ne 0 ] || ! grep -q '^DUMP' $out/$run.dump.log; then
    echo "idle-ratio: FAIL: no activity from the $run run (exit $status, counter $counted, log $out/$run.dump.log)"
    exit 1
  fi
  status=0
  python3 scripts/activity_saif.py $netlist $out/$run.counts rxbb_power_tb/bench/dut $out/$run.saif \
    > $out/$run.saif.log 2>&1 || status=$?
  sed 's/^/idle-ratio: /' $out/$run.saif.log
  [ $status -eq 0 ] || exit 1
done

