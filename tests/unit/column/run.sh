#!/bin/sh
# Unit runs of sic_column; build products go to build/column/unit.
# Usage: tests/unit/column/run.sh [THREADS]
set -u
cd "$(dirname "$0")/../../.."
threads=${1:-3}
out=build/column/unit
mkdir -p $out
stage="rtl/sic_reciprocal.v rtl/sic_stage.v"
failed=0

# T = 4 must elaborate
verilator --lint-only -Wno-fatal -Wno-WIDTH -GNUM_TAPS=4 --top-module sic_column \
  $(grep '^rtl/' tests/unit/column/files.f) tb/models/fakeram_256x128.v tb/models/ICGx1_ASAP7_75t_L.v \
  $stage > $out/lint_t4.log 2>&1 || { echo "lint NUM_TAPS=4: FAIL"; failed=1; }

verilator --binary --timing -j "$threads" -Wno-fatal -Wno-WIDTH -Wno-TIMESCALEMOD -Wno-INITIALDLY \
  --top-module sic_column_tb -Mdir $out/obj -f tests/unit/column/files.f $stage -o sim \
  > $out/build.log 2>&1 || { echo "build: FAIL"; tail -20 $out/build.log; exit 1; }

python3 tests/unit/column/late_case.py tests/cases/config 1 20 $out/config_late_cx.hex || exit 1

run() {
  name=$1
  shift
  "$@" > $out/$name.log 2>&1
  result=$(grep -v '^-' $out/$name.log | grep 'BENCH' | tail -1)
  printf '%-28s %s\n' "$name" "${result:-no verdict}"
  case "$result" in "BENCH PASS") ;; *) failed=1 ;; esac
}

sim=$out/obj/sim
all=+columns=ff

# full rate, minimum basis lead and symbol gap
for case in smoke small_n config edge_taps saturation workload; do
  run $case $sim +case=tests/cases/$case $all
done

# a clear symbol whose first reads meet the previous symbol's last release
run small_n_gap19 $sim +case=tests/cases/small_n $all +gap=19
run config_gap19 $sim +case=tests/cases/config $all +gap=19

# next symbol's first tone as a burst right after the last receive beat: the
# interlock must hold apply back and every beat still be cancelled
run small_n_interlock $sim +case=tests/cases/small_n $all +gap=1 +burst=1 +interlock=1
run config_interlock $sim +case=tests/cases/config $all +gap=1 +burst=1 +interlock=1

# basis of tones 20 and 21 of symbol 1 after their receive beats
run config_late $sim +case=tests/cases/config $all +late_symbol=1 +late_tone=20 \
  +late_expected=4 +expect=$out/config_late_cx.hex

# reset in mid-traffic with freeze held, from an idle power-up state
run config_reset $sim +case=tests/cases/config +columns=03 +abort=3000 +hold_freeze=1 +powerup=1

# the same in four states
run config_reset_4state tools/four_state_sim.sh "$threads" sic_column_tb tests/unit/column/files.f 1 $stage \
  +case=tests/cases/config +columns=03 +abort=3000 +hold_freeze=1 +powerup=1
run smoke_4state tools/four_state_sim.sh "$threads" sic_column_tb tests/unit/column/files.f 1 $stage \
  +case=tests/cases/smoke +columns=ff +hold_freeze=1

exit $failed
