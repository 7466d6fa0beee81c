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
