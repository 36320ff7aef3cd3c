#!/bin/sh
# Builds the top-level smoke testbench in Verilator and runs it.
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
work="$root/build/top_smoke"
mkdir -p "$work"

units=$(find "$root/rtl" -name 'mma_*.sv' ! -name mma_pkg.sv | sort)

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module top_smoke_tb -Mdir "$work/obj" \
  "$root/sim/ICGx1_ASAP7_75t_R.sv" \
  "$root/sim/fakeram7_64x256.sv" \
  "$root/sim/fakeregfile_128x64.sv" \
  "$root/rtl/mma_pkg.sv" \
  $units \
  "$root/tests/top_smoke/top_smoke_tb.sv" > "$work/build.log" 2>&1 || {
  tail -n 40 "$work/build.log"
  echo "SMOKE FAIL: build"
  exit 1
}

"$work/obj/Vtop_smoke_tb" "$@" | tee "$work/run.log"
grep -q '^SMOKE PASS$' "$work/run.log"
