#!/bin/sh
# usage: tools/idle_power.sh LIMIT_PERCENT IDLE_SAIF WORKLOAD_SAIF
set -eu
KIT_REF=${KIT_REF:-$PDK_ROOT/ihp-sg13g2/libs.ref}

limit=$1
idle_saif=$2
load_saif=$3
out=${VERIF:-build/verif}/power
router=${ROUTER:-/usr/local/bin/laypnr}
[ -r $out/stage.env ] || { echo "idle-ratio: FAIL: no activity run yet ($out/stage.env)"; exit 1; }
. $out/stage.env

# power of both runs at the typical corner
macros=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')
status=0
POWER_DB=$db POWER_SDC=$sdc POWER_SPEF=$spef \
  IDLE_SAIF=$idle_saif LOAD_SAIF=$load_saif SAIF_SCOPE=rxbb_power_tb/bench/dut RATIO_LIMIT=$limit \
  CELL_LIB_TYP=$KIT_REF/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  CELL_LIB_SLOW=$KIT_REF/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  MACRO_LIBS_TYP="$(for m in $macros; do printf '%s ' $KIT_REF/sg13g2_sram/lib/${m}_typ_1p20V_25C.lib; done)" \
  MACRO_LIBS_SLOW="$(for m in $macros; do printf '%s ' $KIT_REF/sg13g2_sram/lib/${m}_slow_1p08V_125C.lib; done)" \
  PLATFORM_RC=$FLOW_HOME/platforms/ihp-sg13g2/setRC.tcl \
  $router -threads 4 -exit -no_init scripts/idle_ratio.tcl > $out/power.log 2>&1 || status=$?
grep -E '^idle_ratio:|^Annotated' $out/power.log | sed 's/^/idle-ratio: /'

if [ $status -ne 0 ] || ! grep -q '^idle_ratio: PASS' $out/power.log; then
  echo "idle-ratio: FAIL (exit $status, log $out/power.log)"
  exit 1
fi

# every pin of the activity files must have been found
for saif in $idle_saif $load_saif; do
  grep -o '^activity_saif: [0-9]* pins' ${saif%.saif}.saif.log | awk '{print $2}'
done > $out/pins.expected
grep -o '^Annotated [0-9]* pin' $out/power.log | awk '{print $2}' > $out/pins.annotated || true
if ! cmp -s $out/pins.expected $out/pins.annotated; then
  echo "idle-ratio: FAIL: annotated pins $(tr '\n' ' ' < $out/pins.annotated)differ from the activity files' $(tr '\n' ' ' < $out/pins.expected)"
  exit 1
fi
