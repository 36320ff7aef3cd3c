#!/bin/sh
# Builds the top-level smoke testbench in Verilator and runs it.
# A first argument such as mma_top_l16 names the design, mma_top by default, and
# the plusargs after it go to the run.
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
design=mma_top
case "${1:-}" in
  mma_*) design=$1; shift ;;
esac
description="$root/designs/$design.json"
[ -f "$description" ] || { echo "SMOKE FAIL: $description not found"; exit 1; }
work="${TOP_SMOKE_DIR:-$root/build/top_smoke}/$design"
mkdir -p "$work"

read_description() {
  python3 -c "import json, sys; d = json.load(open(sys.argv[1])); print($1)" "$description"
}
sources=$(read_description "' '.join('$root/' + name for name in d['files'])")
defines=$(read_description "' '.join('+define+' + name for name in d.get('defines', []))")

# shellcheck disable=SC2086
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module top_smoke_tb -Mdir "$work/obj" $defines \
  "$root/sim/ICGx1_ASAP7_75t_R.sv" \
  "$root/sim/fakeram7_64x256.sv" \
  "$root/sim/fakeregfile_128x64.sv" \
  $sources \
  "$root/tests/top_smoke/top_smoke_tb.sv" > "$work/build.log" 2>&1 || {
  tail -n 40 "$work/build.log"
  echo "SMOKE FAIL: build"
  exit 1
}

"$work/obj/Vtop_smoke_tb" "$@" | tee "$work/run.log"
grep -q '^SMOKE PASS$' "$work/run.log"
