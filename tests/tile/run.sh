#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${TILE_TEST_DIR:-$root/build/tile_test}
sources="$root/rtl/mma_pkg.sv $root/rtl/mma_clock_gate.sv $root/rtl/mma_tile*.sv $root/sim/ICGx1_ASAP7_75t_R.sv"

command -v verilator >/dev/null || { echo "FAIL: verilator not found"; exit 1; }
mkdir -p "$out"

verilator --lint-only -Wall --top-module mma_tile "$root/tests/tile/tile_lint.vlt" $sources

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --top-module tile_tb \
  --Mdir "$out/obj" -o tile_tb $sources "$root/tests/tile/tile_tb.sv" >"$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; echo "FAIL: testbench build"; exit 1; }

# Same runs as the tile's sign-off bench
status=0
for run in "test=workload" "test=random seed=1" "test=random seed=2" "test=reset seed=3" "test=override seed=4"; do
  name=$(echo "$run" | tr ' =' '_-')
  log="$out/$name.log"
  args=$(for word in $run; do printf '+%s ' "$word"; done)
  # shellcheck disable=SC2086
  timeout 120 "$out/obj/tile_tb" $args +period_ns=0.6896 >"$log" 2>&1 || true
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    echo "$run: $(grep '^test ' "$log") PASS"
  else
    grep -m 5 -i "error" "$log" || true
    echo "$run: FAIL"
    status=1
  fi
done
exit $status
