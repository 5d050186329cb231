#!/usr/bin/env bash
# Checks of every landing

cd "$(dirname "$0")/.."
passed=0
failed=0
failures=()

# Run one check and count its outcome
check() {
    local name=$1
    shift
    echo "=== $name"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAIL ($((SECONDS - start)) s)"
    fi
}

# Report the verdict line of a sign-off run and fail on FAIL or ERROR
signoff_check() {
    local log=$1
    shift
    signoff run "$@" 2>&1 | tee "$log"
    local verdict
    verdict=$(grep -E "^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)" "$log" | tail -1)
    echo "verdict: ${verdict:-none}"
    [[ $verdict == "SIGNOFF PASS"* || $verdict == "SIGNOFF OPEN"* || $verdict == "SIGNOFF PARTIAL"* ]]
}

mkdir -p build/ci
# Mutants join once every run of the bench passes; two runs are still open (signoff/pending).
check "sign-off lock, design and bench" \
    signoff_check build/ci/function.log signoff/rfe.toml --only lock,design,bench --out build/signoff/ci-function
check "four-state simulation of the RTL" make four-state
check "four-state check fails without a reset" make four-state-fault
check "flow through placement, floorplan and scan check, equivalence, early sign-off" make ci
check "scan shift through every chain" make scan-shift
check "scan shift check fails on wrong chain lengths" make scan-shift-fault
check "pixel-path stage spread" make stage-report
check "stage check fails on a planted pattern" make stage-report-fault
check "flip-flop fanout" make fanout-report
check "fanout check fails at a limit of 5" make fanout-report-fault

echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
