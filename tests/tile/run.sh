#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
designs=${*:-mma_tile}

command -v verilator >/dev/null || { echo "FAIL: verilator not found"; exit 1; }
command -v python3 >/dev/null || { echo "FAIL: python3 not found"; exit 1; }
cd "$root"

read_description() {
  python3 -c "import json, sys; d = json.load(open(sys.argv[1])); print($1)" "$description"
}

status=0
for design in $designs; do
  description="designs/$design.json"
  [ -f "$description" ] || { echo "FAIL: $description not found"; exit 1; }
  top=$(read_description "d['top']")
  sources="$(read_description "' '.join(d['files'])") sim/ICGx1_ASAP7_75t_R.sv"
  defines=$(read_description "' '.join('+define+' + name for name in d.get('defines', []))")
  out=${TILE_TEST_DIR:-$root/build/tile_test}/$design
  mkdir -p "$out"
  echo "$design: top $top ${defines:-without defines}"

  # shellcheck disable=SC2086
  verilator --lint-only -Wall --top-module "$top" $defines tests/tile/tile_lint.vlt $sources

  # shellcheck disable=SC2086
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --top-module tile_tb $defines \
    --Mdir "$out/obj" -o tile_tb $sources tests/tile/tile_tb.sv >"$out/build.log" 2>&1 \
    || { tail -20 "$out/build.log"; echo "$design: FAIL: testbench build"; status=1; continue; }

  # Same runs as the level's sign-off bench
  read_description "'\n'.join(d['bench']['plusargs'])" > "$out/runs.txt"
  while read -r args; do
    name=$(echo "$args" | tr -d '+' | tr ' =' '_-')
    log="$out/$name.log"
    # shellcheck disable=SC2086
    timeout 120 "$out/obj/tile_tb" $args +period_ns=0.6896 >"$log" 2>&1 || true
    last=$(grep -v '^- ' "$log" | tail -n 1)
    if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
      echo "$design $args: $(grep '^test ' "$log") PASS"
    else
      grep -m 5 -i "error" "$log" || true
      echo "$design $args: FAIL"
      status=1
    fi
  done < "$out/runs.txt"
done
exit $status
