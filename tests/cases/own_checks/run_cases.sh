#!/usr/bin/env bash
# Own checks against their test cases
#
# Usage: SIMULATE=... OPENROAD=... XSTATE_NETLIST=NETLIST tests/cases/own_checks/run_cases.sh OUT_DIR

set -u

out_dir=${1:?usage: run_cases.sh OUT_DIR}
cases=tests/cases/own_checks
mkdir -p "$out_dir"
source "$(dirname "$0")/../runner.sh"

# Four-state simulation of damaged netlists
for fault in core_reset_cut:"FAIL xstate:" config_gate_shut:"FAIL xstate:" unknown_cell:"FAIL xstate: no verdict"; do
    expected=${fault#*:}
    fault=${fault%%:*}
    mkdir -p "$out_dir/xstate_$fault"
    if sed -f "$cases/xstate_$fault.sed" "$XSTATE_NETLIST" > "$out_dir/xstate_$fault/fxo.v" &&
        ! cmp -s "$XSTATE_NETLIST" "$out_dir/xstate_$fault/fxo.v"; then
        run_case "xstate_$fault" "$expected" \
            env SIMULATE="$SIMULATE" scripts/xstate_check.sh "$out_dir/xstate_$fault/fxo.v" "$out_dir/xstate_$fault"
    else
        case_failed "case xstate_$fault: the edit changed nothing in $XSTATE_NETLIST"
    fi
done
run_case xstate_missing_netlist "FAIL xstate: missing file" \
    env SIMULATE="$SIMULATE" scripts/xstate_check.sh "$out_dir/none.v" "$out_dir/xstate_missing"
run_case xstate_time_out "FAIL xstate: simulation timed out" \
    env SIMULATE="$SIMULATE" scripts/xstate_check.sh "$XSTATE_NETLIST" "$out_dir/xstate_time_out" 0.2

# SLVT share
run_case slvt_over_limit "FAIL slvt: 40.00%" \
    env CHECK_DEF=$cases/slvt_over_limit.def $OPENROAD scripts/slvt_share.tcl
run_case slvt_unknown_master "FAIL slvt: check stopped" \
    env CHECK_DEF=$cases/slvt_unknown_master.def $OPENROAD scripts/slvt_share.tcl
run_case slvt_at_limit "PASS slvt: 32.00%" \
    env CHECK_DEF=$cases/slvt_at_limit.def $OPENROAD scripts/slvt_share.tcl

# Clock tree
clock_case="CHECK_SDC=$cases/clock_tree_small.sdc CHECK_CORNER=SS"
run_case clock_tree_small "PASS clock_tree SS:" \
    env $clock_case CHECK_DEF=$cases/clock_tree_small.def $OPENROAD scripts/clock_tree.tcl
if grep -q "^clock_tree SS: clk_fabric insertion .* spread .* no limit in the specification, reported only" \
    "$out_dir/clock_tree_small.log"; then
    case_passed "case clock_tree_small_fabric: as expected, clk_fabric reported without a limit"
else
    case_failed "case clock_tree_small_fabric: no clk_fabric report in $out_dir/clock_tree_small.log"
fi
run_case clock_tree_tight_limit "FAIL clock_tree SS: insertion" \
    env $clock_case CHECK_INSERTION_PS=50 CHECK_DEF=$cases/clock_tree_small.def $OPENROAD scripts/clock_tree.tcl
run_case clock_tree_loose_limit "FAIL clock_tree SS: CHECK_SKEW_PS = 90" \
    env $clock_case CHECK_SKEW_PS=90 CHECK_DEF=$cases/clock_tree_small.def $OPENROAD scripts/clock_tree.tcl
run_case clock_tree_unbuilt "FAIL clock_tree SS: no clock tree" \
    env $clock_case CHECK_DEF=$cases/clock_tree_unbuilt.def $OPENROAD scripts/clock_tree.tcl
run_case clock_tree_routed "FAIL clock_tree SS: the clock nets are routed" \
    env $clock_case CHECK_DEF=$cases/clock_tree_routed.def $OPENROAD scripts/clock_tree.tcl
run_case clock_tree_partial_spef "FAIL clock_tree SS: 1 of 4 clock nets have no parasitics" \
    env $clock_case CHECK_DEF=$cases/clock_tree_small.def CHECK_SPEF=$cases/clock_tree_partial.spef \
    $OPENROAD scripts/clock_tree.tcl
run_case clock_tree_no_fabric_clock "FAIL clock_tree SS: no clock clk_fabric in" \
    env CHECK_SDC=$cases/clock_tree_core_only.sdc CHECK_CORNER=SS CHECK_DEF=$cases/clock_tree_small.def \
    $OPENROAD scripts/clock_tree.tcl
run_case clock_tree_fabric_cut "FAIL clock_tree SS: no register clock pins on clk_fabric" \
    env $clock_case CHECK_DEF=$cases/clock_tree_fabric_cut.def $OPENROAD scripts/clock_tree.tcl
for fault in constant stopped; do
    run_case clock_tree_fabric_$fault "FAIL clock_tree SS: clk_fabric does not reach fabric_register_0/CLK" \
        env CHECK_SDC=$cases/clock_tree_fabric_$fault.sdc CHECK_CORNER=SS CHECK_DEF=$cases/clock_tree_small.def \
        $OPENROAD scripts/clock_tree.tcl
done
run_case clock_tree_no_liberty "FAIL clock_tree SS: expected one AO LVT SS library" \
    env $clock_case CHECK_LIB_DIR=$cases CHECK_DEF=$cases/clock_tree_small.def $OPENROAD scripts/clock_tree.tcl

finish_cases
