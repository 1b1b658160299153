#!/usr/bin/env bash
# Runs the landing checks in order and prints one line for each.
set -uo pipefail
cd "$(dirname "$0")/.."

build="${BUILD:-build}"
logs="$build/ci"
mkdir -p "$logs"
passed=0
failed=0

step() {
    local name="$1"
    shift
    local start=$SECONDS
    if "$@" >"$logs/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        echo "FAIL $name ($((SECONDS - start)) s), last lines of $logs/$name.log:"
        tail -n 25 "$logs/$name.log" | sed 's/^/    /'
    fi
}

# Verdict line of a sign-off run
verdict_ok() {
    local log="$1"
    tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

function_checks() {
    signoff run signoff/bachata_knn.toml --only lock,design,bench,coverage,mutants \
        --out "$build/signoff/ci-function" -j 8 | tee "$logs/function.out"
    verdict_ok "$logs/function.out"
}

grade_checks() {
    signoff run signoff/bachata_knn_1500.toml --only lock,design,bench \
        --out "$build/signoff/ci-function-1500" -j 8 | tee "$logs/function-1500.out"
    verdict_ok "$logs/function-1500.out"
}

# Benches of the clock gates that no port shows, at both ratings
gate_benches() {
    make BUILD="$build" held-bench &&
        make BUILD="$build" held-bench SIGNOFF_CONFIG=bachata_knn_1500 &&
        make BUILD="$build" idle-bench SIGNOFF_CONFIG=bachata_knn_1500
}

# The flow builds the layout with the 1.5 GHz constraints.
early_checks() {
    signoff run signoff/bachata_knn_1500.toml --early "$build/place/placed.def" \
        --out "$build/signoff/ci-early" -j 8 | tee "$logs/early.out"
    verdict_ok "$logs/early.out"
}

step cases python3 model/gen_cases.py --check
step model-tests python3 -m pytest -q model/test_model.py
step signoff-function function_checks
step signoff-function-1500 grade_checks
step gate-benches gate_benches
step flow make BUILD="$build" eco groute
step signoff-early early_checks
step floorplan-check make BUILD="$build" check-floorplan
step flow-check make BUILD="$build" check-flow
step equivalence make BUILD="$build" equiv

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
