# Case runner parts shared by the checks' test cases

passed=0
failed=0

# Count one case, with the line that says how it ended
case_passed() {
    echo "$1"
    passed=$((passed + 1))
}

case_failed() {
    echo "$1"
    failed=$((failed + 1))
}

# Run one case into out_dir and compare its verdict with the expected line start
run_case() {
    local name=$1
    local expected=$2
    shift 2
    "$@" > "$out_dir/$name.log" 2>&1
    local status=$?
    local verdict
    verdict=$(grep -E "^(PASS|FAIL) " "$out_dir/$name.log" | tail -1)
    local agreed=0
    if [[ "$verdict" == "$expected"* ]]; then
        if [[ "$expected" == PASS* ]]; then
            [ "$status" -eq 0 ] && agreed=1
        else
            [ "$status" -ne 0 ] && agreed=1
        fi
    fi
    if [ "$agreed" -eq 1 ]; then
        case_passed "case $name: as expected, $verdict"
    else
        case_failed "case $name: expected '$expected', exit $status, got '${verdict:-no verdict}'"
    fi
}

# Print the count, and fail where any case failed
finish_cases() {
    echo "$passed passed, $failed failed"
    [ "$failed" -eq 0 ]
}
