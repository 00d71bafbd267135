#!/bin/sh
# The SRAM wrapper bench on three broken copies of the wrapper; each must fail.
# Usage: tests/unit/sram/fault.sh BUILD_FOLDER [THREADS]
set -u
cd "$(dirname "$0")/../../.."
out=$1/sram_fault
threads=${2:-2}
rm -rf "$out"
mkdir -p "$out"
failed=0
number=0

for fault in \
    "s/\.enable      (enable)/.enable      (1'b1)/" \
    "s/\.test_enable (test_enable)/.test_enable (1'b0)/" \
    "s/\.ce_in   (enable)/.ce_in   (1'b1)/"; do
  number=$((number + 1))
  mkdir -p "$out/$number"
  sed "$fault" rtl/sic_sram.v > "$out/$number/sic_sram.v"
  if cmp -s rtl/sic_sram.v "$out/$number/sic_sram.v"; then
    echo "fault $number: FAIL, the edit matched nothing"
    failed=1
    continue
  fi
  sed "s|^rtl/sic_sram.v|$out/$number/sic_sram.v|" tests/unit/sram/files.f > "$out/$number/files.f"
  verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style --top-module sic_sram_tb \
    -Mdir "$out/$number/obj" -f "$out/$number/files.f" > "$out/$number/build.log" 2>&1 \
    || { echo "fault $number: FAIL, no build"; failed=1; continue; }
  "$out/$number/obj/Vsic_sram_tb" > "$out/$number/run.log" 2>&1
  verdict=$(grep -v '^-' "$out/$number/run.log" | grep BENCH | tail -n 1)
  case "$verdict" in
    "BENCH FAIL"*) echo "fault $number: caught ($verdict)" ;;
    *) echo "fault $number: FAIL, not caught (${verdict:-no verdict})"; failed=1 ;;
  esac
done
exit $failed
