#!/bin/bash
# The ring's lockstep bench on broken copies of the ring and on beats closer
# than the update gap allows; each run must end in mismatches.
# Usage: tests/unit/update_ring/fault.sh RING_COPY FOLDER [THREADS]
set -u
cd "$(dirname "$0")/../../.."
ring=$1
out=$2/fault
threads=${3:-3}
rm -rf "$out"
mkdir -p "$out"
failed=0

# name ^ edit of the ring copy (sed) ^ bench arguments
faults=(
  "odd_place_true^s/state\[half_index\]\[position\] <= ~state\[half_index\]\[position + 1\];/state[half_index][position] <= (position == 5) ? state[half_index][position + 1] : ~state[half_index][position + 1];/^"
  "symbol_fresh_kept^s/if (!rst_n || fresh_all)/if (!rst_n)/^"
  "reset_kept^s/if (!rst_n || fresh_all)/if (fresh_all)/^"
  "behind_either_half^s/wire        behind = blend_valid \&\& blend_half == shift_half;/wire        behind = blend_valid;/^"
  "behind_never^s/wire        behind = blend_valid \&\& blend_half == shift_half;/wire        behind = 1'b0;/^"
  "behind_fresh_at_head^s/behind ? state_fresh\[shift_half\]\[1\]/behind ? state_fresh[shift_half][0]/^"
  "turn_both_halves^s/if (blend_valid \&\& blend_half == half_index) begin/if (blend_valid) begin/^"
  "ring_one_long^s/localparam RING = 4 \* NUM_TAPS;/localparam RING = 4 * NUM_TAPS + 1;/^"
  "blend_leaves_fresh^s/{1'b0, state_fresh/{1'b1, state_fresh/^"
  "beats_4T_minus_1^^+spacing=15"
)

for fault in "${faults[@]}"; do
  IFS='^' read -r name edit arguments <<< "$fault"
  mkdir -p "$out/$name"
  copy=$out/$name/sic_update_ring.v
  if [ -n "$edit" ]; then
    sed "$edit" "$ring" > "$copy"
    if cmp -s "$ring" "$copy"; then
      echo "$name: FAIL, the edit matched nothing"
      failed=1
      continue
    fi
  else
    cp "$ring" "$copy"
  fi
  verdict=$(tests/unit/update_ring/run.sh "$copy" "$out/$name" "$threads" $arguments)
  case "$verdict" in
    "BENCH FAIL: 0 mismatches"*|"BENCH FAIL: no"*|"BENCH PASS") echo "$name: FAIL, not caught ($verdict)"; failed=1 ;;
    "BENCH FAIL"*) echo "$name: caught ($verdict)" ;;
    *) echo "$name: FAIL, no verdict"; failed=1 ;;
  esac
done
exit $failed
