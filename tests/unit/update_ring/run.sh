#!/bin/sh
# Builds and runs the update unit's lockstep bench on one copy of the ring and prints the verdict
# Usage: tests/unit/update_ring/run.sh RING_COPY FOLDER THREADS [PLUSARGS...]
set -u
cd "$(dirname "$0")/../../.."
ring=$1
out=$2
threads=$3
shift 3
mkdir -p "$out"

verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style --top-module sic_update_ring_tb \
  -Mdir "$out/obj" -f tests/unit/update_ring/files.f "$ring" > "$out/build.log" 2>&1 \
  || { echo "BENCH FAIL: no build ($out/build.log)"; exit 1; }

timeout 120 "$out/obj/Vsic_update_ring_tb" "$@" > "$out/run.log" 2>&1
verdict=$(grep -v '^-' "$out/run.log" | grep BENCH | tail -n 1)
echo "${verdict:-BENCH FAIL: no verdict ($out/run.log)}"
test "$verdict" = "BENCH PASS"
