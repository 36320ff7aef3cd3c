#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)

# DESIGN
# Release 3.0 by default. The derivative's tasks carry its suffix.
design=${1:-${FORMAL_DESIGN:-mma_top}}
case $design in
  mma_top) suffix= ;;
  mma_top_l16) suffix=_l16 ;;
  *) echo "FAIL: no proofs for design $design, only mma_top and mma_top_l16"; exit 1 ;;
esac

out=${FORMAL_DIR:-$root/build/formal$suffix}
jobs=${FORMAL_JOBS:-4}
limit=${FORMAL_TIMEOUT:-1800}

for tool in sby yosys yosys-smtbmc z3; do
  command -v $tool >/dev/null || { echo "FAIL: $tool not found"; exit 1; }
done
yosys -q -p "plugin -i slang" >/dev/null 2>&1 || { echo "FAIL: the slang front end of yosys is not installed"; exit 1; }

# TASKS AND THE VERDICT EACH MUST GIVE
# A proof must end in PASS and a bad input in FAIL with a counterexample.
# UNKNOWN, ERROR, a time-out or a missing status fails the check.
expected="survivor=PASS contract=PASS stuck_low=FAIL no_pop_rule=FAIL contract_broken=FAIL"
tasks=$(for entry in $expected; do printf '%s ' "${entry%%=*}$suffix"; done)

mkdir -p "$out"
out=$(cd "$out" && pwd)
for task in $tasks; do
  rm -rf "$out/load_guard_$task"
done
cd "$root/tests/formal"
started=$(date +%s)
timeout "$limit" sby -j "$jobs" --prefix "$out/load_guard" load_guard.sby $tasks >"$out/load_guard$suffix.log" 2>&1 || true
elapsed=$(($(date +%s) - started))

status=0
for entry in $expected; do
  task=${entry%%=*}$suffix
  want=${entry#*=}
  got=$(cut -d' ' -f1 "$out/load_guard_$task/status" 2>/dev/null || echo NONE)
  [ -n "$got" ] || got=NONE
  if [ "$got" = "$want" ]; then
    echo "$task: $got as expected"
  else
    echo "$task: $got, expected $want (log in $out/load_guard_$task/logfile.txt)"
    status=1
  fi
  grep -h "summary:.*\(failed assertion\|successful proof\|returned\)" "$out/load_guard_$task/logfile.txt" 2>/dev/null \
    | sed 's/^.*summary: /  /' || true
done

if [ $status -eq 0 ]; then
  echo "PASS load staging guard on $design: the survivor changes no output, and the bad inputs fail (${elapsed} s)"
else
  echo "FAIL load staging guard on $design (${elapsed} s)"
fi
exit $status
