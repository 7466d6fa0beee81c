# Placement

source flow/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $env(FLOW_OUT)

# Leave scan_en free so that it gets a buffer tree; its shift paths are timed in the shift mode.
unset_case_analysis [get_ports scan_en]

# Pad the encoder cells so that the kit-update ECO finds room beside them
set_placement_padding -instances [get_cells $encoder_cells] {*}$encoder_padding

# Keep the fabric side of control at the west edge beside the AHB pins
lassign $control_region width height
set die_height [expr {[[$block getDieArea] dy] / double($dbu)}]
set bottom [expr {round(($die_height - $height) / 2 * $dbu)}]
set region [odb::dbRegion_create $block control]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($core_margin * $dbu)}] $bottom \
    [expr {round(($core_margin + $width) * $dbu)}] [expr {$bottom + round($height * $dbu)}]
set group [odb::dbGroup_create $region control]
foreach cell [get_cells $control_cells] {
    $group addInst [$block findInst [get_full_name $cell]]
}
puts "control region: [llength [$group getInsts]] cells"

# Cap the cell density on the partial rows around the FIFO register-file row.
# The macros cut those rows short, and the encoder cells crowded into them
# beyond what the ECO's upsizing needs.
set fifo_box ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $fifo_master} {
        continue
    }
    set box [$inst getBBox]
    if {$fifo_box eq ""} {
        set fifo_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
        lassign $fifo_box x1 y1 x2 y2
        set fifo_box [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
            [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
    }
}
set core [$block getCoreArea]
set band [expr {round($partial_row_band * $dbu)}]
lassign $fifo_box x1 y1 x2 y2
set region [list [expr {max([$core xMin], $x1 - $band) / double($dbu)}] [expr {max([$core yMin], $y1 - $band) / double($dbu)}] \
    [expr {min([$core xMax], $x2 + $band) / double($dbu)}] [expr {min([$core yMax], $y2 + $band) / double($dbu)}]]
set fifo_row_blockage [create_blockage -region $region -max_density [expr {round(100 * $partial_row_density)}]]

# Cap the partial rows on the west side of the westmost deskew column too,
# where the encoder region meets the receive macros
set west_x ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $deskew_master} {
        set x [[$inst getBBox] xMin]
        if {$west_x eq "" || $x < $west_x} {
            set west_x $x
        }
    }
}
set deskew_blockages {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $deskew_master || [[$inst getBBox] xMin] != $west_x} {
        continue
    }
    set box [$inst getBBox]
    set west_region [list [expr {([$box xMin] - $band) / double($dbu)}] [expr {max([$core yMin], [$box yMin] - $band) / double($dbu)}] \
        [expr {([$box xMin] + $band) / double($dbu)}] [expr {min([$core yMax], [$box yMax] + $band) / double($dbu)}]]
    lappend deskew_blockages [create_blockage -region $west_region -max_density [expr {round(100 * $partial_row_density)}]]
}
puts "deskew column: [llength $deskew_blockages] west edges held to the same density"
puts [format "FIFO row: cells held to %.0f%% of the free area in (%.1f %.1f) (%.1f %.1f) um" \
    [expr {100 * $partial_row_density}] {*}$region]

# Buffer the ports and place for timing and routes
buffer_ports
global_placement -timing_driven -routability_driven -density $place_density

# Drop the density cap once the cells are spread, since legalization takes
# every blockage as hard and the row's taps lie under it
odb::dbBlockage_destroy $fifo_row_blockage
foreach blockage $deskew_blockages {
    odb::dbBlockage_destroy $blockage
}

# Repair slew, load and timing on placed wires
estimate_parasitics -placement
repair_design

# Keep the encoder loop's margin for the kit-update ECO on every path, which costs little area.
repair_timing -setup -setup_margin $setup_margin
detailed_placement
improve_placement
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# Report timing at the slow corner with ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 50 -sort_by_slack -format end > $out/setup_ends.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew capacitance input_pin fanout} > $out/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -format end > $out/hold_ends.rpt
report_checks -path_delay min -group_path_count 5 > $out/hold_paths.rpt

# Report the encoder loop
set loop_registers [get_cells $encoder_loop -filter "is_sequential == true"]
report_checks -path_delay max -from $loop_registers -to $loop_registers -group_path_count 5 > $out/encoder_loop.rpt
set loop_slack [get_property [lindex [find_timing_paths -from $loop_registers -to $loop_registers -path_delay max] 0] slack]

# Count cells and threshold voltages
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]

# Judge congestion by a global route, which the saved database leaves out
write_db $out/fxo.odb
write_def $out/fxo.def
write_verilog $out/fxo.v
log_begin $out/global_route.log
global_route -allow_congestion -verbose -congestion_report_file $out/congestion.rpt
log_end
set overflow ""
set routes [open $out/global_route.log]
foreach line [split [read $routes] \n] {
    if {[regexp {^Total\s+\d+\s+\d+\s+([0-9.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> usage horizontal vertical overflow]} {
        set route_usage $usage
    }
}
close $routes
if {$overflow eq ""} {
    error "no congestion total in $out/global_route.log"
}

# Write the summary
set summary [open $out/summary.txt w]
puts $summary [format "placement: %d cells, %.1f um2 of cells, %.1f um2 of macros, %.1f%% utilization" \
    $cells $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "placement: SLVT %.1f%% of cells" [expr {100.0 * $slvt / $cells}]]
puts $summary [format "placement: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps (ideal clocks, SS)" \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
puts $summary [format "placement: encoder loop slack %.1f ps" $loop_slack]
puts $summary [format "placement: global route overflow %d, usage %.1f%%" $overflow $route_usage]
close $summary
