#!/bin/bash
# ============================================================================
# run.sh -- build and run the top-level development bench
# ============================================================================
#
# Usage: run.sh [seed ...]
#   RTL=<folder>  RTL sources to build against (default: the repository's rtl/)
#   OUT=<folder>  build and log folder (default: build/top_rtl/bench)

set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$(cd "${RTL:-$root/rtl}" && pwd)
out=${OUT:-$root/build/top_rtl/bench}

mkdir -p "$out"

# Build
verilator --binary --timing --assert -Wno-fatal -j 4 \
  --top-module top_tb -Mdir "$out" -o top_tb \
  "$root/tests/top/lint.vlt" \
  "$rtl/smu_pkg.sv" \
  $(ls "$rtl"/*.sv | grep -v smu_pkg.sv) \
  "$root/sim/fakeram7_64x256.sv" \
  "$root/sim/icg_cells.sv" \
  "$root/tests/top/top_tb.sv" > "$out/build.log" 2>&1 || { tail -40 "$out/build.log"; exit 1; }

# Run, one seed each
status=0
for seed in "${@:-1}"; do
  "$out/top_tb" +seed="$seed" > "$out/seed_$seed.log" 2>&1 || true
  grep -E "^phase .*:|BENCH|Assertion|%Error" "$out/seed_$seed.log"
  tail -n 1 "$out/seed_$seed.log" | grep -q "BENCH PASS" || \
    grep -q "^BENCH PASS" "$out/seed_$seed.log" || status=1
done
exit $status
