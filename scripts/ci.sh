#!/usr/bin/env bash
# Checks of every landing
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# Run one check and count it
check() {
    local name=$1
    shift
    echo "ci: $name"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "ci: $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: $name FAILED in $((SECONDS - start)) s"
    fi
}

check "sign-off of sources, bench, coverage and mutants" signoff run signoff/fxo.toml --only lock,design,bench,coverage,mutants -j 8
check "bench in the four-state simulator" make sim
check "flow to placement and scan chains" make flow-stitch
check "floorplan and scan targets" make flow-check
check "feed points of the bumps match the power grid" make check-feed-points
check "feed-point script against its test cases" make check-feed-points-faults
check "floorplan check against damaged layouts" make flow-check-faults
check "early sign-off of the placed design" make early
check "equivalence of the synthesized netlist" make equivalence
check "flow through detailed routing" make flow-final
check "flow gate on the routed layout" make flow-gate
check "flow gate against damaged layouts" make flow-gate-faults
check "scan shift through every chain" make scan-shift
check "scan shift against a wrong chain list" make scan-shift-faults
check "equivalence of the routed netlist" make equivalence-final
check "kit-update scripts against their bad inputs" make check-kit-faults
check "frozen-layout comparison against damaged layouts" make compare-frozen-faults START_DEF=build/flow/final/fxo.def
check "kit-update ECO through routing and finishing" make eco
check "no banned instance in the ECO netlist" make eco-banned-count
check "ECO layout keeps the macros and supply wiring" make eco-compare-frozen
check "pin order for the DSP top matches the ECO layout" make check-pin-order DEF=build/eco/final/fxo.def
check "equivalence of the ECO netlist" make eco-equivalence

for name in "${failures[@]}"; do
    echo "ci: failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
