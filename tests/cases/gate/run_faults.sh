#!/usr/bin/env bash
# Damaged layout and constraints that the flow gate must fail
set -uo pipefail
final=$1
out=$2
mkdir -p "$out/layout" "$out/sdc"
source "$(dirname "$0")/../runner.sh"

# Damage the layout and reuse its parasitics
echo "faults: damaging the final layout"
FAULT_DB=$final/fxo.odb FAULT_OUT=$out/layout ${LAYOUT:?} tests/cases/gate/damage.tcl > "$out/damage.log" 2>&1 \
    || { tail -5 "$out/damage.log"; echo "faults: the damage script failed"; exit 1; }
for corner in SS TT FF; do
    ln -sf "$(realpath "$final/fxo_$corner.spef")" "$out/layout/fxo_$corner.spef"
done

# Damage the constraints: a port that does not exist, an output left untimed
# and an uncertainty that no path meets
cp constraints/fxo_shift.sdc "$out/sdc/"
{
    cat constraints/fxo_func.sdc
    echo "set_false_path -to [get_ports no_such_port]"
    echo "unset_output_delay -clock clk_core [get_ports {dec_valid[0]}]"
    echo "set_clock_uncertainty -setup 500 [get_clocks clk_core]"
    echo "set_clock_uncertainty -hold 200 [get_clocks clk_core]"
} > "$out/sdc/fxo_func.sdc"

echo "faults: running the gate on them"
GATE_RUNS="func:SS" GATE_SDC_DIR=$out/sdc GATE_PENDING=/dev/null bash scripts/flow_gate.sh "$out/layout" "$out/gate" \
    > "$out/gate.log" 2>&1
status=$?

expect() {
    local name=$1 pattern=$2
    if grep -q "^gate: open $pattern" "$out/gate.log"; then
        case_passed "fault $name: caught"
    else
        case_failed "fault $name: NOT caught"
    fi
}
expect "overlapping macro" "fxo:macros:u_tx.u_fifo.g_macro"
expect "supply pin off its net" "fxo:grid:supply"
expect "net without wire" "fxo:routing:unrouted"
expect "cell moved off its wires" "fxo:routing:opens"
expect "net named after an instance" "fxo:netlist:names"
expect "constraint matching nothing" "fxo:sdc:func/"
expect "output without delay" "fxo:constrained:func/unconstrained_endpoints: .*dec_valid\\[0\\]"
expect "setup miss" "fxo:slack:setup/func/SS"
expect "hold miss" "fxo:slack:hold/func/SS"
if [ $status -ne 0 ] && tail -1 "$out/gate.log" | grep -q "^flow gate: FAIL"; then
    case_passed "fault verdict: the gate failed"
else
    case_failed "fault verdict: the gate did not fail"
fi
finish_cases
