#!/bin/bash
# Runs of the four-tap bench on broken copies of the derivative and with broken
# expectations, each of which must fail.
# Usage: tests/four_tap/faults.sh BUILD THREADS
set -u
build=$1
threads=$2
source_dir=$build/t4/src
work=$build/t4/tests/faults
rm -rf "$work"
mkdir -p "$work"

# Each fault, fields apart by ^: name, test runs, the file of the patched copy
# and a replacement of one line (old, then new), or "released" for the
# released RTL.
faults=(
  "released^single_element,interlock,pacing,half_rule,throughput,saturation^released"
  "tie_higher^single_element^sic_column_taps.v^        if (row - distance >= 0) begin^        if (row + distance < 8) begin"
  "interlock_off^interlock^sic_apply.v^  wire        odd_ready = !next_tone[0] || even_done;^  wire        odd_ready = 1'b1;"
  "column_rule_short^pacing^sic_seq.v^  localparam [AGE_BITS-1:0] COLUMN_SPACING = 4 * NUM_TAPS;^  localparam [AGE_BITS-1:0] COLUMN_SPACING = 4 * NUM_TAPS - 1;"
  "half_rule_short^half_rule^sic_seq.v^  localparam [AGE_BITS-1:0] HALF_SPACING = 8 * NUM_TAPS;^  localparam [AGE_BITS-1:0] HALF_SPACING = 8 * NUM_TAPS - 1;"
  "power_bit_27^power_range^sic_mon.v^          power_latch[c] <= ~column_sum[c][43:12];^          power_latch[c] <= ~column_sum[c][43:12] | 32'h0800_0000;"
  "sum_33_bits^saturation^sic_column.v^  localparam ESTIMATE_BITS = (NUM_TAPS > 3) ? 20 : 19;^  localparam ESTIMATE_BITS = (NUM_TAPS > 3) ? 18 : 19;"
  "sum_34_bits^saturation^sic_column.v^  localparam ESTIMATE_BITS = (NUM_TAPS > 3) ? 20 : 19;^  localparam ESTIMATE_BITS = 19;"
)

build_copy() {
  local name=$1 file=$2 old=$3 new=$4
  local dir=$work/$name
  mkdir -p "$dir/rtl"
  if [ "$file" = released ]; then
    cp rtl/*.v "$dir/rtl/"
  else
    cp "$source_dir"/rtl/*.v "$dir/rtl/"
    python3 - "$dir/rtl/$file" "$old" "$new" "$name" <<'EOF' || return 1
import sys
path, old, new, name = sys.argv[1:]
text = open(path).read()
if text.count(old + '\n') != 1:
    sys.exit(f'{name}: the line to break is not in {path} exactly once')
text = text.replace(old + '\n', new + '\n')
if name == 'tie_higher':
    # Nearest elements, ties to the higher index: look above before below.
    second = '        if (distance > 0 && row + distance < 8) begin\n'
    if text.count(second) != 1:
        sys.exit(f'{name}: second branch not found')
    text = text.replace(second, '        if (distance > 0 && row - distance >= 0) begin\n')
    text = text.replace('tap_element = row - distance;', 'tap_element = row @ distance;')
    text = text.replace('tap_element = row + distance;', 'tap_element = row - distance;')
    text = text.replace('tap_element = row @ distance;', 'tap_element = row + distance;')
open(path, 'w').write(text)
EOF
  fi
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -I"$source_dir/tb" \
    --top-module sic_four_tap_tb -j "$threads" --Mdir "$dir/obj" -o Vsic_four_tap_tb \
    "$source_dir"/tb/models/*.v "$dir"/rtl/*.v \
    "$source_dir"/tb/sic_tb_pkg.sv "$source_dir"/tb/sic_ahb_master.sv "$source_dir"/tb/sic_ahb_checker.sv \
    "$source_dir"/tb/sic_cx_scoreboard.sv "$source_dir"/tb/sic_downlink_checker.sv tests/four_tap/sic_four_tap_tb.sv \
    > "$dir/build.log" 2>&1
}

# A run fails as intended when its last line of its own is not BENCH PASS or something failed on the way.
expect_failure() {
  local label=$1 binary=$2 log=$3
  shift 3
  timeout 300 "$binary" "$@" +period_ns=1.01725 > "$log" 2>&1
  if grep -v '^- ' "$log" | tail -n 1 | grep -qx 'BENCH PASS' && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    printf '%-40s PASSED, fault not caught\n' "$label"
    return 1
  fi
  printf '%-40s FAIL as intended: %s\n' "$label" "$(grep -m 1 'BENCH ERROR' "$log" | cut -c 1-150)"
}

# Copies are built side by side.
pids=()
for fault in "${faults[@]}"; do
  IFS='^' read -r name runs file old new <<< "$fault"
  build_copy "$name" "$file" "$old" "$new" &
  pids+=($!)
done
status=0
index=0
for fault in "${faults[@]}"; do
  IFS='^' read -r name runs file old new <<< "$fault"
  if ! wait "${pids[$index]}"; then
    printf '%-40s could not be built (%s)\n' "$name" "$work/$name/build.log"
    status=1
  else
    for run in ${runs//,/ }; do
      expect_failure "$name, test=$run" "$work/$name/obj/Vsic_four_tap_tb" "$work/$name/$run.log" +test=$run || status=1
    done
  fi
  index=$((index + 1))
done

# Broken expectations on the derivative as it stands
own=$build/t4/bench/own/Vsic_four_tap_tb
expect_failure "three-tap table, test=single_element" "$own" "$work/expect_taps_3.log" +test=single_element +expect_taps=3 || status=1
expect_failure "limit below the stream, test=throughput" "$own" "$work/symbol_limit.log" +test=throughput +symbol_limit=32639 || status=1
expect_failure "one beat of the case, test=interlock" "$own" "$work/corrupt_beat.log" +test=interlock +corrupt_beat=1500 || status=1
exit $status
