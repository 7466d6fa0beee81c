# Layout steps that use laypnr's own commands
#
# The scripts of flow/ call these procedures by the names below, so that they
# use OpenROAD's commands everywhere else. tools.mk hands this file to every
# layout run as FLOW_HOOKS.

# Repair setup and hold on extracted wires after detailed routing. Each round
# extracts, repairs, routes the changed nets again and undoes itself if it
# ends worse. Arguments: the extraction rules and the setup and hold slack to
# aim for, in ps.
proc repair_extracted_wires {rc_rules setup_margin hold_margin} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rc_rules]
}

# Price setup slack higher against cell area in the repairs that follow, so
# that a repair closes the last picoseconds of its margin where the default
# price stops it short. Argument: the percent of area that 1% of the period
# is worth.
proc price_slack_over_area {percent} {
    set_opt_config -area_per_period $percent
}

# Keep the netlist's logic in every step that follows: no pin swaps, no
# rebuilt cones and no dropped inverters, so that an ECO changes sizes,
# threshold voltages and buffers alone
proc keep_logic {} {
    set_opt_config -keep_logic 1
}
