# Global and detailed routing

source flow/backend_settings.tcl
read_db $env(FLOW_DB)
set ::clock_tree_built 1
read_scenes {func shift} {SS FF}
source $platform_dir/setRC.tcl
reread_modes {func shift}
set_dont_use $backend_dont_use
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
set out $env(FLOW_OUT)
set summary [open $out/summary.txt w]

# Keep via stacks from above out of a strip along each register file's pin
# edge, because wires that cross the macro rows dropped vias onto the pin exits
# there and left spacing violations that the router could not clear.
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set strips {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            set pin_x [[$iterm getBBox] xMin]
            break
        }
    }
    if {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])} {
        set left [expr {[$box xMin] - round($pin_strip_outside * $dbu)}]
        set right [expr {[$box xMin] + round($pin_strip_inside * $dbu)}]
    } else {
        set left [expr {[$box xMax] - round($pin_strip_inside * $dbu)}]
        set right [expr {[$box xMax] + round($pin_strip_outside * $dbu)}]
    }
    foreach layer $pin_strip_layers {
        lappend strips [odb::dbObstruction_create $block [$tech findLayer $layer] $left [$box yMin] $right [$box yMax]]
    }
}

# Route on the grid
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
log_begin $out/global_route.log
global_route -congestion_report_file $out/congestion.rpt -verbose
log_end
estimate_parasitics -global_routing
report_corner_slack global_route {func_SS func_FF shift_SS shift_FF} $summary

# Repair on the routes of the grid
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_corner_slack repaired {func_SS func_FF shift_SS shift_FF} $summary

# Route the wires
detailed_route -output_drc $out/drc.rpt -verbose 1
set_extraction_rules_file $rc_rules

# Repair on extracted wires
repair_routed_timing -setup_margin 0 -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rc_rules] -route_args [list -output_drc $out/drc_repair.rpt]

# Fill every gap in the rows
filler_placement $filler_masters
check_placement -verbose

# Check the wires, the rules and the antennas
set opens [check_wiring]
detailed_route -check_only -output_drc $out/drc_final.rpt
set report [open $out/drc_final.rpt]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
set antennas [check_antennas -report_file $out/antenna.rpt]
foreach strip $strips {
    odb::dbObstruction_destroy $strip
}
puts $summary "route: $opens wiring faults, $violations router violations, $antennas antenna violations"
puts "route: $opens wiring faults, $violations router violations, $antennas antenna violations"

# Save before extraction, which drops the router's patches from the session
write_db $out/fxo.odb
write_def $out/fxo.def

extract_parasitics -ext_model_file $rc_rules -for_timing
report_corner_slack route {func_SS func_FF shift_SS shift_FF} $summary
report_cell_use route $summary
close $summary
