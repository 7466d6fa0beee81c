# Clock trunk and clock trees

source flow/backend_settings.tcl
read_db $env(FLOW_DB)
read_scenes {func shift} {SS TT FF}
source $layer_rc
set_dont_use $backend_dont_use
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $env(FLOW_OUT)
set db [ord::get_db]

proc center {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Take the register files' clock pins off their nets until the trees stand
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" && $net ne "NULL"} {
            lappend macro_pins [list $iterm [$net getName]]
            $iterm disconnect
        }
    }
}
puts "clock: [llength $macro_pins] register-file clock pins held back"

# Find the central tap at the middle of the core clock's sinks, gated ones included
set core_clock [$block findNet clk_core]
set sum_x 0
set sum_y 0
set sinks 0
set nets [list $core_clock]
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match ICG* [[$inst getMaster] getName]]} {
                lappend next [[$inst findITerm GCLK] getNet]
            } else {
                lassign [center [$inst getBBox]] x y
                incr sum_x $x
                incr sum_y $y
                incr sinks
            }
        }
    }
    set nets $next
}
foreach entry $macro_pins {
    lassign $entry iterm name
    lassign [center [[$iterm getInst] getBBox]] x y
    incr sum_x $x
    incr sum_y $y
    incr sinks
}
set tap_x [expr {$sum_x / $sinks}]
set tap_y [expr {$sum_y / $sinks}]
puts [format "clock: central tap at (%.1f, %.1f) um, the middle of %d core clock sinks" \
    [expr {$tap_x / double($dbu)}] [expr {$tap_y / double($dbu)}] $sinks]

# Space trunk buffers evenly from the corner pin to the tap
set core [$block getCoreArea]
lassign [center [[$block findBTerm clk_core] getBBox]] pin_x pin_y
set start_x [expr {max($pin_x, [$core xMin])}]
set start_y [expr {max($pin_y, [$core yMin])}]
set reach [expr {(abs($tap_x - $start_x) + abs($tap_y - $start_y)) / double($dbu)}]
set segments [expr {max(1, int(ceil($reach / $trunk_spacing)))}]
set trunk_master [$db findMaster $trunk_buffer]
set width [$trunk_master getWidth]
set height [$trunk_master getHeight]

# Move every sink of the port net to the tap net
set tap_net [odb::dbNet_create $block clk_core_tap]
foreach iterm [$core_clock getITerms] {
    if {![$iterm isOutputSignal]} {
        $iterm disconnect
        $iterm connect $tap_net
    }
}

# Chain the trunk buffers from the port net to the tap net. Buffers and nets
# take different names, as a Verilog netlist keeps both in one name space.
set input $core_clock
set trunk_nets {}
for {set i 0} {$i <= $segments} {incr i} {
    set x [expr {$start_x + ($tap_x - $start_x) * $i / $segments - $width / 2}]
    set y [expr {$start_y + ($tap_y - $start_y) * $i / $segments - $height / 2}]
    set buffer [odb::dbInst_create $block $trunk_master "clk_trunk_buffer_$i"]
    $buffer setLocation [expr {max([$core xMin], $x)}] [expr {max([$core yMin], $y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    if {$i == $segments} {
        set output $tap_net
    } else {
        set output [odb::dbNet_create $block "clk_trunk_$i"]
        lappend trunk_nets $output
    }
    [$buffer findITerm Y] connect $output
    lappend trunk_buffers $buffer
    set input $output
}
puts [format "clock: trunk of %d %s over %.1f um of Manhattan distance" [llength $trunk_buffers] $trunk_buffer $reach]

# Fix the trunk in place. Its nets are clock nets that reach no register, so
# routing takes them on the upper clock layers.
detailed_placement
foreach buffer $trunk_buffers {
    $buffer setPlacementStatus FIRM
    set_dont_touch [$buffer getName]
}
foreach net [concat $core_clock $trunk_nets] {
    $net setSigType CLOCK
    set_dont_touch [$net getName]
}
$tap_net setSigType CLOCK

# Build the trees behind the clock gates first, so that the trees above them
# see the delay behind each gate and balance the ungated registers against it.
set gated_nets {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
puts "clock: trees behind [llength $gated_nets] clock gates"
clock_tree_synthesis -clk_nets $gated_nets -buf_list $tree_buffers -max_skew $tree_max_skew -useful_skew 0
report_cts -out_file $out/cts_gated.rpt

# Build the trees from the central tap and from the fabric clock port
clock_tree_synthesis -clk_nets {clk_core_tap clk_fabric} -buf_list $tree_buffers -max_skew $tree_max_skew -useful_skew 0
report_cts -out_file $out/cts.rpt

# Each register file gets a clock buffer of its own beside its pins, fed from
# the net above the nearest leaf, because its two 25 fF clock pins would slow
# a shared leaf by over 200 ps.
set macros {}
foreach entry $macro_pins {
    lassign $entry iterm name
    dict lappend macros [[$iterm getInst] getName] $entry
}
set macro_buffer_master [$db findMaster $macro_clock_buffer]
dict for {macro entries} $macros {
    lassign [lindex $entries 0] iterm name
    set root [expr {$name eq "clk_core" ? "clk_core_tap" : $name}]
    lassign [center [$iterm getBBox]] x y
    set best ""
    set best_distance inf
    foreach net [leaf_nets [$block findNet $root]] {
        foreach sink [$net getITerms] {
            if {[$sink isOutputSignal]} {
                continue
            }
            lassign [center [$sink getBBox]] sink_x sink_y
            set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    set leaf_buffer [[driver_of $best] getInst]
    set feed [[$leaf_buffer findITerm A] getNet]

    set buffer [odb::dbInst_create $block $macro_buffer_master "clk_regfile_buffer_[incr regfile_count]"]
    set macro_box [[$iterm getInst] getBBox]
    if {abs($x - [$macro_box xMin]) < abs($x - [$macro_box xMax])} {
        set buffer_x [expr {[$macro_box xMin] - round($macro_halo * $dbu) - [$macro_buffer_master getWidth]}]
    } else {
        set buffer_x [expr {[$macro_box xMax] + round($macro_halo * $dbu)}]
    }
    $buffer setLocation $buffer_x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    set macro_clock [odb::dbNet_create $block "clk_regfile_$regfile_count"]
    $macro_clock setSigType CLOCK
    [$buffer findITerm Y] connect $macro_clock
    foreach entry $entries {
        [lindex $entry 0] connect $macro_clock
    }
}
detailed_placement

# Hang each register-file buffer where its clock meets the mean register.
# Routing aims them again on its global routes, because the placement
# estimate had them up to 22 ps late against the extracted wires (run full4).
estimate_parasitics -placement
aim_regfile_clocks $macro_clock_lead -placement

# Time against the built tree in both modes
set ::clock_tree_built 1
reread_modes {func shift}
estimate_parasitics -placement
report_clock_arrivals {func_SS func_TT func_FF} $out/clock_before_repair.rpt
puts [format "clock: before repair, setup WNS %.1f ps, hold WNS %.1f ps" [worst_slack -max] [worst_slack -min]]

# Repair setup, then hold in both modes even where it costs setup, then setup again
repair_limits {func shift}
reserve_encoder_loop
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose
global_connect
release_encoder_loop

# Report the trees and the timing after repair
estimate_parasitics -placement
report_clock_arrivals {func_SS func_TT func_FF} $out/clock.rpt
report_clock_skew > $out/skew.rpt
report_checks -path_delay max -group_path_count 20 -format end > $out/setup_ends.rpt
report_checks -path_delay min -group_path_count 20 -format end > $out/hold_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -format full_clock_expanded > $out/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $out/hold_paths.rpt
set summary [open $out/summary.txt w]
set report [open $out/clock.rpt]
foreach line [lrange [split [read $report] \n] 1 end] {
    lassign $line clock corner pins low mean high skew late
    if {$clock eq "clk_core"} {
        puts $summary [format "cts: %s insertion %.1f ps of %d, skew %.1f ps of %d" $corner $late $insertion_limit $skew $skew_limit]
    }
}
close $report
report_corner_slack cts {func_SS func_FF shift_SS shift_FF} $summary
report_cell_use cts $summary
close $summary

write_db $out/fxo.odb
write_def $out/fxo.def
