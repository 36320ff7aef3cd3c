#!/usr/bin/env bash
# Runs every check of a landing, the 32-lane block's and the 16-lane
# derivative's side by side, and ends with one count line.
# Usage: scripts/ci.sh [STEP...]   (no argument runs them all)
set -uo pipefail

log_dir=build/ci
mkdir -p "$log_dir"
selected=("$@")

step() {
    local name=$1
    shift
    if [ ${#selected[@]} -gt 0 ] && [[ ! " ${selected[*]} " =~ " $name " ]]; then
        return
    fi
    local start=$SECONDS
    echo "=== $name: $*"
    if "$@" > "$log_dir/$name.log" 2>&1; then
        echo "PASS $name ($((SECONDS - start)) s)" | tee -a "$results"
    else
        echo "FAIL $name ($((SECONDS - start)) s), last lines of $log_dir/$name.log:"
        echo "FAIL $name" >> "$results"
        tail -n 25 "$log_dir/$name.log"
    fi
}

# A sign-off run with --only or --early ends PARTIAL at best, and FAIL on any
# failing item, so its verdict line decides.
signoff_partial() {
    signoff run "$@"
    local status=$?
    [ $status -eq 0 ] || return $status
}

# LAYOUT AT FULL SIZE
layout_steps() {
    local level=$1
    step ${level}_flow make ci-flow-$level
    step ${level}_early make early-$level
    step ${level}_layout_checks make check-$level
    step ${level}_flow_reports make flow-report-$level
    step ${level}_equiv make equiv-$level
}

# THE 32-LANE BLOCK
release_steps() {
    step model python3 model/test_mma_model.py
    step model_wrong_input bash -c '! python3 model/test_mma_model.py --wrong > build/ci/model_wrong.out 2>&1 && grep -q "deliberately wrong: expected" build/ci/model_wrong.out'
    step layout_checks_bad_inputs make test-checks

    step top_function signoff_partial signoff/mma_top.toml --only lock,design,bench,coverage,mutants \
        --out build/ci/signoff/mma_top.function -j 4
    step tile_function signoff_partial signoff/mma_tile.toml --only lock,design,bench,coverage,mutants \
        --out build/ci/signoff/mma_tile.function -j 4
    step load_guard_proof make formal
    step clock_gate_proof make gate-proof

    # The grades' configurations sign off the same layouts, so CI checks only
    # that they and their limits match the locked copies.
    for grade in 1550 1650; do
        step top_${grade}_lock signoff_partial signoff/mma_top_$grade.toml --only lock \
            --out build/ci/signoff/mma_top_$grade.lock
        step tile_${grade}_lock signoff_partial signoff/mma_tile_$grade.toml --only lock \
            --out build/ci/signoff/mma_tile_$grade.lock
    done

    layout_steps mma_tile
    layout_steps mma_top

    # The final DEFs must come out byte for byte as recorded.
    step tile_hash make hash-mma_tile
    step top_hash make hash-mma_top

    step equiv_bad_input make test-equiv
    step flow_report_bad_inputs make test-flow-report
}

# THE 16-LANE DERIVATIVE
derivative_steps() {
    step top_l16_function signoff_partial signoff/mma_top_l16.toml --only lock,design,bench,coverage,mutants \
        --out build/ci/signoff/mma_top_l16.function -j 4
    step tile_l16_function signoff_partial signoff/mma_tile_l16.toml --only lock,design,bench,coverage,mutants \
        --out build/ci/signoff/mma_tile_l16.function -j 4
    step load_guard_proof_l16 make formal-l16
    step clock_gate_proof_l16 make gate-proof-l16

    layout_steps mma_tile_l16
    layout_steps mma_top_l16

    # The derivative's final DEFs stay release 4.0's.
    step tile_l16_hash make hash-mma_tile_l16
    step top_l16_hash make hash-mma_top_l16

    # The own checks' bad inputs read only their cases, so they run in the
    # shorter of the two lines.
    step own_checks_bad_inputs make test-own-checks
}

rm -f "$log_dir"/results_*.txt
results="$log_dir/results_derivative.txt"
derivative_steps > "$log_dir/derivative.out" 2>&1 &
derivative=$!
results="$log_dir/results_release.txt"
release_steps
wait $derivative
echo "=== the 16-lane derivative's steps, run beside release 3.0's:"
cat "$log_dir/derivative.out"

passed=$(cat "$log_dir"/results_*.txt 2>/dev/null | grep -c "^PASS")
failures=$(cat "$log_dir"/results_*.txt 2>/dev/null | awk '$1 == "FAIL" {print $2}' | tr '\n' ' ')
failed=$(echo $failures | wc -w)
echo "$passed passed, $failed failed"
if [ $failed -gt 0 ]; then
    echo "failed: $failures"
    exit 1
fi
