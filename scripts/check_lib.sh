# Counting of checks, shared by the check scripts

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

# Run the sign-off command, print its verdict and fail on FAIL or ERROR
signoff_check() {
    local log=$1
    shift
    signoff run "$@" 2>&1 | tee "$log"
    local verdict
    verdict=$(grep -E "^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)" "$log" | tail -1)
    echo "verdict: ${verdict:-none}"
    [[ $verdict == "SIGNOFF PASS"* || $verdict == "SIGNOFF OPEN"* || $verdict == "SIGNOFF PARTIAL"* ]]
}

# Print the failures and the closing count, and return the outcome
summary() {
    echo
    for name in "${failures[@]}"; do
        echo "failed: $name"
    done
    echo "$passed passed, $failed failed"
    [[ $failed -eq 0 ]]
}
