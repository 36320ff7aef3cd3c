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

out=${GATE_PROOF_DIR:-$root/build/gate_proof$suffix}
jobs=${GATE_PROOF_JOBS:-4}
limit=${GATE_PROOF_TIMEOUT:-300}

for tool in sby yosys yosys-smtbmc z3; do
  command -v $tool >/dev/null || { echo "FAIL: $tool not found"; exit 1; }
done
yosys -q -p "plugin -i slang" >/dev/null 2>&1 || { echo "FAIL: the slang front end of yosys is not installed"; exit 1; }

mkdir -p "$out"
out=$(cd "$out" && pwd)

# PROOFS AND BAD INPUTS
# Each line gives a name, the design it applies to (both, mma_top or
# mma_top_l16), the proof task, the verdict it must give, the assertion that
# must fail, and for a bad input the RTL file and the sed change made to a copy
# of it. A proof must end in PASS. A bad input must end in FAIL at its own
# assertion. UNKNOWN, ERROR, a time-out, a missing status or a change that does
# not hit exactly one line fails the check. A line for the other design is
# reported as skipped.
cases='
queue both queue PASS -
load_stage both load PASS -
store_stage both store PASS -
tiles both tile PASS -
store_without_read_waiting both store FAIL staging mma_store_stage.sv s/(row_valid | read_waiting | cg_override)/(row_valid | cg_override)/
load_without_read_waiting both load FAIL staging mma_load_stage.sv s/(input_valid | read_waiting | cg_override)/(input_valid | cg_override)/
queue_command_read_on_read_now both queue FAIL cmd_read mma_op_queue.sv /u_cmd_read_gate/,/gated_clk/s/(file_read | cg_override)/(read_now | cg_override)/
queue_vectors_on_writes both queue FAIL col_west mma_op_queue.sv s/(sram_enable | cg_override)/(pair_write | cg_override)/
tile_drain_4 both tile FAIL edge_open mma_top.sv s/TILE_DRAIN = 5;/TILE_DRAIN = 4;/
tile_drain_6 both tile FAIL idle_closed mma_top.sv s/TILE_DRAIN = 5;/TILE_DRAIN = 6;/
tile_drain_from_issue_reset both tile FAIL reset_equal mma_top.sv s/if (!ready_reset_n) begin/if (!reset_copy[UNIT_ISSUE]) begin/
tile_drain_reloaded_every_edge both tile FAIL idle_closed mma_top.sv s/end else if (|bc_valid) begin/end else if (1) begin/
tile_gate_open_every_edge mma_top tile FAIL idle_closed mma_top.sv /u_tile_gate (/,/gated_clk/s/((|bc_valid) | (tile_drain/((1) | (tile_drain/
tile_gates_open_every_edge mma_top_l16 tile FAIL idle_closed mma_top.sv /g_tile_gate/,/gated_clk/s/((|bc_valid) | (tile_drain/((1) | (tile_drain/
'

status=0
started=$(date +%s)

while read -r name applies task want label file change; do
  [ -n "$name" ] || continue
  if [ "$applies" != both ] && [ "$applies" != "$design" ]; then
    echo "$name: skipped, applies to $applies only"
    continue
  fi
  task=$task$suffix
  work=$out/$name
  rm -rf "$work"
  mkdir -p "$work/tree/tests"
  cp -R "$root/rtl" "$root/sim" "$work/tree/"
  cp -R "$root/tests/formal" "$work/tree/tests/"

  # MUTATED COPY
  if [ -n "$file" ]; then
    sed -e "$change" "$root/rtl/$file" >"$work/tree/rtl/$file"
    changed=$(diff "$root/rtl/$file" "$work/tree/rtl/$file" | grep -c '^>' || true)
    if [ "$changed" != 1 ]; then
      echo "$name: the change hit $changed lines of rtl/$file, expected 1"
      status=1
      continue
    fi
  fi

  (cd "$work/tree/tests/formal" && timeout "$limit" sby -f -j "$jobs" --prefix "$work/proof" gate_proof.sby "$task") \
    >"$work/sby.log" 2>&1 || true

  log=$work/proof_$task/logfile.txt
  got=$(cut -d' ' -f1 "$work/proof_$task/status" 2>/dev/null || echo NONE)
  [ -n "$got" ] || got=NONE
  if [ "$got" = "$want" ] && { [ "$label" = - ] || grep -q "failed assertion [^ ]*\.$label at" "$log"; }; then
    echo "$name: $got as expected"
  elif [ "$got" = "$want" ]; then
    echo "$name: $got, but not at assertion $label (log in $log)"
    status=1
  else
    echo "$name: $got, expected $want (log in $log)"
    status=1
  fi
  grep -h "summary:.*\(failed assertion\|successful proof\|returned\)" "$log" 2>/dev/null \
    | sed 's/^.*summary: /  /' || true
done <<EOF
$cases
EOF

elapsed=$(($(date +%s) - started))
if [ $status -eq 0 ]; then
  echo "PASS clock gates on $design: every memory and tile edge passes its gate, the tiles' gate closes when idle, and the bad inputs fail (${elapsed} s)"
else
  echo "FAIL clock gates on $design (${elapsed} s)"
fi
exit $status
