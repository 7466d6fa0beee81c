#!/usr/bin/env bash
# The feed-point script against its test cases
#
# Argument: a scratch folder. Each case must end as stated, with the stated
# message; anything else fails.
set -u
cd "$(dirname "$0")/../../.."
out=${1:?scratch folder}
mkdir -p "$out"
cases=tests/cases/feed_points
failed=0

# expect NAME STATUS MESSAGE COMMAND...
expect() {
    local name=$1 status=$2 message=$3
    shift 3
    "$@" > "$out/$name.log" 2>&1
    local got=$?
    if [ "$status" = pass ] && [ $got -eq 0 ] && grep -q "$message" "$out/$name.log"; then
        echo "feed points case $name: passed as expected"
    elif [ "$status" = fail ] && [ $got -ne 0 ] && grep -q "$message" "$out/$name.log"; then
        echo "feed points case $name: failed as expected"
    else
        echo "feed points case $name: ended with status $got, expected $status with '$message'"
        sed 's/^/    /' "$out/$name.log"
        failed=1
    fi
}

expect good pass "VDD: 9 pads, 240 points; VSS: 4 pads, 128 points" \
    python3 scripts/feed_points.py $cases/grid_good.def "$out/good.toml"
expect good_check pass "matches" \
    python3 scripts/feed_points.py --check $cases/grid_good.def "$out/good.toml"
sed '0,/\["M9", /s//["M9", 1/' "$out/good.toml" > "$out/stale.toml"
expect stale fail "differs from the points" \
    python3 scripts/feed_points.py --check $cases/grid_good.def "$out/stale.toml"
expect missing fail "cannot read" \
    python3 scripts/feed_points.py --check $cases/grid_good.def "$out/absent.toml"
expect moved pass "VDD: 4 pads, 125 points; VSS: 6 pads, 200 points" \
    python3 scripts/feed_points.py --shift -15 2 --offset-y 0 $cases/grid_good.def "$out/moved.toml"
expect moved_header pass "moved by -15.0 um in x and 2.0 um in y" cat "$out/moved.toml"
expect moved_check pass "matches" \
    python3 scripts/feed_points.py --check --shift -15 2 --offset-y 0 $cases/grid_good.def "$out/moved.toml"
expect moved_unmoved fail "differs from the points" \
    python3 scripts/feed_points.py --check $cases/grid_good.def "$out/moved.toml"
expect no_vss_m9 fail "net VSS has no M9 strap" \
    python3 scripts/feed_points.py $cases/grid_no_vss_m9.def "$out/no_vss_m9.toml"
expect pad_uncovered fail "VSS pad at (70.000, 20.000) has no M9 strap under it" \
    python3 scripts/feed_points.py $cases/grid_pad_uncovered.def "$out/pad_uncovered.toml"
exit $failed
