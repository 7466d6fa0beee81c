# Kit-update ECO on the frozen routed layout

source flow/backend_settings.tcl
source eco/common.tcl
set out $env(FLOW_OUT)
set kit $env(ECO_KIT)
set summary [open $out/summary.txt w]

# Slack to aim for in the repair at the raised capacitance, in ps
set eco_setup_margin 8
set eco_hold_margin 5

# Read the frozen layout with the kit update's Liberty and layer RC
read_db $env(FLOW_DB)
set ::clock_tree_built 1
read_scenes {func shift} {SS FF}
source $layer_rc
reread_modes {func shift}
set block [ord::get_db_block]
set db [ord::get_db]

# Bar the banned cells from every repair
set banned [lmap entry [read_list $kit/ban_list.txt] {lindex $entry 0}]
set_dont_use [concat $backend_dont_use $banned]
count "banned cells listed" [llength $banned]

# Record the frozen masters and places, to count the change
record_start

# Take the fill out and open the routes for changes
remove_fillers
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set strips [add_pin_strips]
global_route -start_incremental

# Swap every banned instance for the nearest allowed drive of its function
set swaps [dict create]
foreach entry [read_list $kit/swap_map.txt] {
    dict set swaps {*}$entry
}
set swapped {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $swaps $master]} {
        set replacement [$db findMaster [dict get $swaps $master]]
        if {$replacement eq "NULL"} {
            error "no master [dict get $swaps $master] for $master"
        }
        $inst swapMaster $replacement
        lappend swapped $inst
    } elseif {$master in $banned} {
        error "banned instance [$inst getName] ($master) has no replacement in the swap map"
    }
}
count "instances swapped" [llength $swapped]

# Legalize the swapped cells with every other cell locked
legalize_only $swapped

# Route the nets of the swapped cells again, with the router's own report of the swap
set nets [unroute_cells $swapped]
global_route -end_incremental
detailed_route -output_drc $out/drc_swap.rpt -verbose 1
count "nets rerouted after the swap" $nets

# Time the swapped layout on its extracted wires at the raised capacitance
extract_parasitics -ext_model_file $rc_rules
report_corner_slack swapped {func_SS func_FF shift_SS shift_FF} $summary

# Repair setup and hold on the extracted wires with the banned cells barred
source $env(FLOW_HOOKS)
repair_extracted_wires $rc_rules $eco_setup_margin $eco_hold_margin
report_corner_slack repaired {func_SS func_FF shift_SS shift_FF} $summary

# Fill the rows, check the rules and antennas, and count the change
finish_rows $out $strips
report_change

# Save before extraction, which drops the router's patches from the session
write_db $out/fxo.odb
write_def $out/fxo.def

extract_parasitics -ext_model_file $rc_rules
report_corner_slack eco {func_SS func_FF shift_SS shift_FF} $summary
report_cell_use eco $summary
close $summary
