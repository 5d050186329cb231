# Counting of checks, shared by the check scripts

passed=0
failed=0
open=0
failures=()
listed=()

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

# Run one check whose miss may stand open under its key in signoff/pending
# A miss counts as open only while a row of signoff/pending names the key and gives the reason, and the
# check ends on OPEN "listed under" the key, which it prints only when its misses are exactly the ones
# that the row names. Any other failure stays a failure.
check_listed() {
    local key=$1
    shift
    local name=$1
    local before=$failed
    local log
    log=$(mktemp)
    check "$@" > >(tee "$log") 2>&1
    wait $!
    [[ $failed -eq $before ]] && { rm -f "$log"; return 0; }
    local row
    row=$(grep -E "^$key[[:space:]]+\S" signoff/pending 2>/dev/null | head -1)
    if ! grep -qE "^[A-Z ]+ OPEN \(.*listed under $key\)$" "$log"; then
        row=""
        echo "=== $name: not open, the check does not end on OPEN listed under $key"
    fi
    rm -f "$log"
    if [[ -n $row ]]; then
        failed=$((failed - 1))
        unset 'failures[${#failures[@]}-1]'
        open=$((open + 1))
        listed+=("$name: $row")
        echo "=== $name: open, listed in signoff/pending"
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
    for row in "${listed[@]}"; do
        echo "open: $row"
    done
    echo "$passed passed, $open open, $failed failed"
    [[ $failed -eq 0 ]]
}
