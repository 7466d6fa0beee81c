#!/usr/bin/env bash
# Checks of every landing
#
# The 400G block's sources, the 400G block, its ECO and power recovery, and
# the 200G variant run in lanes side by side. Each check's output goes to its lane's log, which is
# printed when the lane ends.
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
exec 3>&1

# Run one check of a lane and record its result
check() {
    local name=$1
    shift
    echo "ci: $lane: $name" >&3
    echo "ci: $name"
    local start=$SECONDS
    if "$@"; then
        echo "PASS $name" >> "build/ci/$lane.results"
        echo "ci: $lane: $name passed in $((SECONDS - start)) s" >&3
    else
        echo "FAIL $name" >> "build/ci/$lane.results"
        echo "ci: $lane: $name FAILED in $((SECONDS - start)) s" >&3
    fi
}

# The 400G hand-off's sources and bench, which need no layout
lane_sources() {
    check "revision B: patched bench in the four-state simulator" make revb-sim
    check "revision B: sign-off of sources, bench, coverage and mutants" signoff run signoff/fxo_revb.toml \
        --only lock,design,bench,coverage,mutants -j 8 --out build/signoff-ci/fxo-revb-sources
    check "bench in the four-state simulator" make sim
}

# The 400G block and the project's scripts. Once the block is routed, its
# kit-update ECO and the ECO's power recovery go on in a lane of their own,
# and the checks that only read the placed layout follow here.
lane_400g() {
    check "flow to placement and scan chains" make flow-stitch
    check "floorplan and scan targets" make flow-check
    check "feed points of the bumps match the power grid" make check-feed-points
    check "feed-point script against its test cases" make check-feed-points-faults
    check "equivalence of the synthesized netlist" make equivalence
    check "flow through detailed routing" make flow-final
    lane=eco lane_eco > build/ci/eco.log 2>&1 &
    local eco=$!
    check "floorplan check against damaged layouts" make flow-check-faults
    check "early sign-off of the placed design" make early
    check "flow gate on the routed layout" make flow-gate
    check "flow gate against damaged layouts" make flow-gate-faults
    check "scan shift through every chain" make scan-shift
    check "scan shift against a wrong chain list" make scan-shift-faults
    check "power breakdown against its test cases" make power-breakdown-faults
    check "equivalence of the routed netlist" make equivalence-final
    check "kit-update scripts against their bad inputs" make check-kit-faults
    check "frozen-layout comparison against damaged layouts" make compare-frozen-faults START_DEF=build/flow/final/fxo.def
    wait $eco
}

# The kit-update ECO on the routed 400G block, and its power recovery. The
# recovery makes the ECO layout's workload activity itself, so the ECO's
# breakdown report follows it.
lane_eco() {
    check "kit-update ECO through routing and finishing" make eco
    check "power recovery through routing and finishing" make recovery
    check "power breakdown of the ECO layout" make power-eco
    lane=revb lane_revb > build/ci/revb.log 2>&1 &
    local revb=$!
    check "no banned instance in the ECO netlist" make eco-banned-count
    check "ECO layout keeps the macros and supply wiring" make eco-compare-frozen
    check "pin order for the DSP top matches the ECO layout" make check-pin-order DEF=build/eco/final/fxo.def
    check "no banned instance in the recovered netlist and layout" make recovery-banned-count
    check "recovered layout keeps the macros and supply wiring" make recovery-compare-frozen
    check "sign-off's frozen items of the recovered layout" signoff run signoff/fxo_power.toml --only frozen \
        --out build/signoff-ci/fxo-power
    check "pin order for the DSP top matches the recovered layout" make check-pin-order DEF=build/power/final/fxo.def
    check "equivalence of the ECO netlist" make eco-equivalence
    check "equivalence of the recovered netlist" make recovery-equivalence
    wait $revb
}

# Revision B on the recovered layout, once the recovery is routed. The proof
# of its netlist, the longest check, runs beside the others.
lane_revb() {
    check "revision B: derivation and ECO through routing and finishing" make revb
    lane=revb-proof lane_revb_proof > build/ci/revb-proof.log 2>&1 &
    local proof=$!
    check "revision B: no banned instance in the netlist and layout" make revb-banned-count
    check "revision B: pin order for the DSP top matches the layout" make check-pin-order DEF=build/revb/final/fxo.def
    check "revision B: layout keeps the macros and supply wiring" make revb-compare-frozen
    check "revision B: sign-off's frozen items" signoff run signoff/fxo_revb.toml --only frozen \
        --out build/signoff-ci/fxo-revb
    check "revision B: scan shift through every chain" make revb-scan-shift
    wait $proof
}

lane_revb_proof() {
    check "revision B: equivalence of the ECO netlist with the patched RTL" make revb-equivalence
}

# The 200G variant on the updated kit
lane_200g() {
    check "200G: kit update's ban list, raised capacitance and derived Liberty" make kit-update
    check "200G: sign-off of sources and bench" signoff run signoff/fxo_200g.toml --only lock,design,bench \
        --out build/signoff-ci/fxo_200g
    check "200G: bench in the four-state simulator" make sim-200g
    check "200G: flow to placement and scan chains" make fxo_200g-flow-stitch
    check "200G: floorplan and scan targets" make fxo_200g-flow-check
    check "200G: feed points of the bumps match the power grid" make fxo_200g-check-feed-points
    check "200G: early sign-off of the placed design" make fxo_200g-early
    check "200G: flow through detailed routing" make fxo_200g-flow-final
    check "200G: no banned instance in the netlist and layout" make fxo_200g-banned-count
    check "200G: pin order for the DSP top matches the layout" make check-pin-order \
        DEF=build/fxo_200g/final/fxo.def PIN_ORDER=doc/fxo_200g_pin_order.csv
    check "200G: equivalence of the routed netlist" make fxo_200g-equivalence-final
}

started=$SECONDS
rm -f build/ci/*.results

# Patch the bench, write the release RTL, link the kit's unchanged Liberty
# and raise its extraction rules once, before the lanes read them. The
# sources lane's sign-off reads those two while the 200G lane still derives
# the rest of the kit update.
lane=setup check "patched bench, release RTL, the kit's unchanged Liberty and raised rules" \
    make bench-src release-src kit-liberty-unchanged build/kit/rcx_patterns.rules > build/ci/setup.log 2>&1
lane=sources lane_sources > build/ci/sources.log 2>&1 &
sources=$!
lane=400g lane_400g > build/ci/400g.log 2>&1 &
first=$!
lane=200g lane_200g > build/ci/200g.log 2>&1 &
second=$!
wait $sources $first $second

# Print each lane's log, then the failures and the count
for lane in setup sources 400g eco revb revb-proof 200g; do
    echo "ci: log of the $lane lane"
    cat "build/ci/$lane.log"
done
cat build/ci/*.results | grep "^FAIL" | sed 's/^FAIL /ci: failed: /'
passed=$(cat build/ci/*.results | grep -c "^PASS")
failed=$(cat build/ci/*.results | grep -c "^FAIL")
echo "ci: the lanes took $((SECONDS - started)) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
