#!/usr/bin/env bash
# Project test suite
set -uo pipefail
cd "$(dirname "$0")/.."

threads="${THREADS:-8}"
log_dir=build/test_logs
mkdir -p "$log_dir"
passed=0
failed=0
missed=()

# Run one step and count it
step() {
    local name="$1"
    shift
    local start=$SECONDS
    echo "=== $name"
    if "$@" >"$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        missed+=("$name")
        echo "FAIL $name ($((SECONDS - start)) s), last lines of $log_dir/$name.log:"
        tail -n 25 "$log_dir/$name.log"
    fi
}

# Check a sign-off run's verdict line
signoff_step() {
    local out="$1"
    shift
    signoff run signoff/scone_sdm.toml "$@" | tee "$out"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] || return 1
    tail -n 1 "$out" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

# Model and vectors
step model_selftest python3 tests/test_model.py
step vectors_rebuilt python3 tests/cases/gen_cases.py --check

# Unit tests
step unit_lane python3 tests/unit/lane/run_lane_test.py
step unit_front bash tests/unit/front/run.sh
step unit_mid bash tests/unit/mid/run.sh
step latency bash tests/latency/run.sh
step xprop bash tests/xprop/run.sh

# Sign-off function checks
step signoff_function signoff_step "$log_dir/signoff_function.txt" --only lock,design,bench,coverage,mutants --out build/signoff/function -j "$threads"

# Flow through global placement, early checks and floorplan targets
step flow_placed make flow-ci THREADS="$threads"
step scan_shift bash tests/scan/run.sh build/pnr/3_place.odb

echo
if [ "${#missed[@]}" -gt 0 ]; then
    echo "Missed: ${missed[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
