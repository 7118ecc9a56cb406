#!/bin/sh
# usage: tools/reset_check.sh NAME SOURCES...
set -eu
. tools/sim_models.sh

name=$1
shift
out=${VERIF:-build/verif}/reset
mkdir -p $out
log=$out/$name.log

for source in "$@"; do
  [ -r "$source" ] || { echo "reset-check $name: FAIL: missing $source"; exit 1; }
done

status=0
timeout 600 $SIM $CELL_MODELS $SRAM_MODELS "$@" tb/rxbb_reset_tb.sv --top rxbb_reset_tb ${RESET_PLUSARGS:-} > $log 2>&1 || status=$?
grep -E '^(ERROR|FIGURE|RESET CHECK)' $log | head -n 8 | sed "s/^/reset-check $name: /"
if [ $status -ne 0 ] || ! grep -q '^RESET CHECK PASS' $log; then
  echo "reset-check $name: FAIL (exit $status, log $log)"
  exit 1
fi
