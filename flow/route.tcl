# Global and detailed routing

source flow/backend_settings.tcl
read_db $env(FLOW_DB)
set ::clock_tree_built 1
read_scenes {func shift} {SS FF}
source $layer_rc
reread_modes {func shift}
set_dont_use $backend_dont_use
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
set out $env(FLOW_OUT)
set summary [open $out/summary.txt w]

# Keep via stacks from above off the register files' pin edges
set strips [add_pin_strips]

# Route on the grid
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
log_begin $out/global_route.log
global_route -congestion_report_file $out/congestion.rpt -verbose
log_end
estimate_parasitics -global_routing
report_corner_slack global_route {func_SS func_FF shift_SS shift_FF} $summary

# Aim the register-file clock buffers again on the global routes, then
# repair on them with the encoder loop held to its reserve
global_route -start_incremental
aim_regfile_clocks $macro_clock_lead -global_routing
repair_limits {func shift}
reserve_encoder_loop
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin -allow_setup_violations
repair_timing -setup -setup_margin $route_setup_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_corner_slack repaired {func_SS func_FF shift_SS shift_FF} $summary

# Route the wires
detailed_route -output_drc $out/drc.rpt -verbose 1
release_encoder_loop

# Repair again on the extracted wires. Hold padding on the global routes
# overshoots by up to one delay cell, which costs the framer inputs into the
# FIFO register files more setup at SS than they have; this repair sizes
# those paths on the real wires and routes them again.
source $env(FLOW_HOOKS)
repair_extracted_wires $rc_rules $routed_setup_margin $routed_hold_margin
report_corner_slack routed_repair {func_SS func_FF shift_SS shift_FF} $summary

# Mirror the cells that a variant's settings name in their rows, and route
# their nets and the named nets again, where the router's own check passes a
# wire end beside a cell that sign-off's rules refuse
if {[info exists route_mirror_cells]} {
    global_route -start_incremental
    set again [dict create]
    foreach name $route_mirror_cells {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "no instance $name to mirror"
        }
        lassign [$inst getLocation] x y
        $inst setOrient [dict get {R0 MY MY R0 MX R180 R180 MX} [$inst getOrient]]
        $inst setLocation $x $y
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set again [$net getName] $net
            }
        }
    }
    foreach name $route_again_nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "no net $name to route again"
        }
        dict set again $name $net
    }
    dict for {name net} $again {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $out/drc_mirror.rpt -verbose 1
    puts $summary "route: [llength $route_mirror_cells] cells mirrored, [dict size $again] nets routed again"
}

# Fill every gap in the rows, then check the rules and the antennas
lassign [fill_and_check_rows $out $strips] violations antennas
puts $summary "route: $violations router violations, $antennas antenna violations"

# Save before extraction, which drops the router's patches from the session
write_db $out/fxo.odb
write_def $out/fxo.def

extract_parasitics -ext_model_file $rc_rules
write_spef $out/fxo.spef
read_spef $out/fxo.spef
report_corner_slack route {func_SS func_FF shift_SS shift_FF} $summary
report_cell_use route $summary
close $summary
