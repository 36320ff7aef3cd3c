#!/usr/bin/env bash
# Runs every check of a landing in order, and ends with one count line.
# Usage: scripts/ci.sh [STEP...]   (no argument runs them all)
set -uo pipefail

log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    if [ ${#selected[@]} -gt 0 ] && [[ ! " ${selected[*]} " =~ " $name " ]]; then
        return
    fi
    local start=$SECONDS
    echo "=== $name: $*"
    if "$@" > "$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name ($((SECONDS - start)) s), last lines of $log_dir/$name.log:"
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

selected=("$@")

# MODEL AND OWN CHECKS ON BAD INPUTS
step model python3 model/test_mma_model.py
step model_wrong_input bash -c '! python3 model/test_mma_model.py --wrong > build/ci/model_wrong.out 2>&1 && grep -q "deliberately wrong: expected" build/ci/model_wrong.out'
step layout_checks_bad_inputs make test-checks
step own_checks_bad_inputs make test-own-checks

# FUNCTION
step top_function signoff_partial signoff/mma_top.toml --only lock,design,bench,coverage,mutants \
    --out build/ci/signoff/mma_top.function -j 4
step tile_function signoff_partial signoff/mma_tile.toml --only lock,design,bench,coverage,mutants \
    --out build/ci/signoff/mma_tile.function -j 4
step load_guard_proof make formal
step clock_gate_proof make gate-proof

# SPEED GRADE
# The 1.55 GHz configurations sign off the same layouts, so CI checks only
# that they and their limits match the locked copies.
step top_grade_lock signoff_partial signoff/mma_top_1550.toml --only lock --out build/ci/signoff/mma_top_1550.lock
step tile_grade_lock signoff_partial signoff/mma_tile_1550.toml --only lock --out build/ci/signoff/mma_tile_1550.lock

# LAYOUT AT FULL SIZE
for level in mma_tile mma_top; do
    step ${level}_flow make ci-flow-$level
    step ${level}_early make early-$level
    step ${level}_layout_checks make check-$level
    step ${level}_flow_reports make flow-report-$level
    step ${level}_equiv make equiv-$level
done

# The tile must be release 2.0's final DEF byte for byte.
step tile_base make tile-base

step equiv_bad_input make test-equiv
step flow_report_bad_inputs make test-flow-report

echo "$passed passed, $failed failed"
if [ $failed -gt 0 ]; then
    echo "failed: ${failures[*]}"
    exit 1
fi
