#!/usr/bin/env bash
# Frozen-layout comparison against damaged copies of a layout
#
# Arguments: a routed DEF and a scratch folder. Each case must end with the
# status in its .expect file and print each of its lines; a difference case
# must print no other difference.
set -u
cd "$(dirname "$0")/../../.."
source_def=${1:?routed DEF}
out=${2:?scratch folder}
mkdir -p "$out"

# Write the damaged copies
echo "compare frozen cases: damaging copies of $source_def"
python3 tests/cases/compare_frozen/make_faults.py "$source_def" "$out" || { echo "compare frozen cases: damage failed"; exit 1; }

passed=0
failed=0
for expect in "$out"/*.expect; do
    name=$(basename "$expect" .expect)
    start=$SECONDS
    python3 scripts/compare_frozen.py "$source_def" "$out/$name.def" > "$out/$name.log" 2>&1
    status=$?
    wanted=$(head -1 "$expect")
    problems=()

    # Check the status, the expected lines and the count of differences
    [ "$status" = "$wanted" ] || problems+=("status $status, expected $wanted")
    while IFS= read -r line; do
        grep -qxF -- "$line" "$out/$name.log" || problems+=("no line '$line'")
    done < <(tail -n +2 "$expect")
    expected_differences=$(tail -n +2 "$expect" | grep -c '^difference: ')
    differences=$(grep -c '^difference: ' "$out/$name.log")
    [ "$differences" = "$expected_differences" ] || problems+=("$differences differences, expected $expected_differences")

    if [ ${#problems[@]} -eq 0 ]; then
        echo "compare frozen case $name: ended as expected with status $status in $((SECONDS - start)) s"
        grep '^difference: \|^compare frozen: .*cannot read\|has no\|ends before' "$out/$name.log" | sed 's/^/    /'
        passed=$((passed + 1))
    else
        echo "compare frozen case $name: FAILED (${problems[*]})"
        tail -20 "$out/$name.log" | sed 's/^/    /'
        failed=$((failed + 1))
    fi
    rm -f "$out/$name.def"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
