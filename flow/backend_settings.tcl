# Back-end settings by stage

source flow/settings.tcl

# Corners
set lib_dir $platform_dir/lib/NLDM
set rc_rules $platform_dir/rcx_patterns.rules
set layer_rc $platform_dir/setRC.tcl

# Take the Liberty, extraction rules and layer RC of a kit update where given
foreach {name variable} {FLOW_LIB_DIR lib_dir FLOW_RC_RULES rc_rules FLOW_LAYER_RC layer_rc} {
    if {[info exists env($name)]} {
        set $variable $env($name)
    }
}
set cell_groups {AO INVBUF OA SEQ SIMPLE}
set cell_vts {LVT RVT SLVT}
set macro_masters [list $fifo_master $deskew_master]

# Cells that no back-end step may add
set backend_dont_use [concat {SDFH*_ASAP7_75t_SL DFFH*_ASAP7_75t_SL DLL*_ASAP7_75t_SL DHL*_ASAP7_75t_SL ICG*_ASAP7_75t_SL} \
    $banned_cells]

# Scan stitching
set scan_flop_pattern SDFH*
set lockup_master DLLx1_ASAP7_75t_L
set port_buffer BUFx2_ASAP7_75t_L
set scan_column 10.8
set sync_first_stage {*.stage1*}

# Clock trunk
set trunk_buffer BUFx24_ASAP7_75t_SL
set trunk_spacing 90.0
set clock_wire_layer M5

# Clock tree
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set macro_clock_buffer BUFx12f_ASAP7_75t_L
set macro_clock_lead 0
set macro_clock_reach 25.0
set macro_clock_buffers {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set insertion_limit 380
set skew_limit 60

# Skew that the tree builder may spend, routing reserve included, and none on
# data paths, so that the routed tree keeps 10 ps under the skew limit
set tree_max_skew 12

# Repair after the tree
set slew_margin 20
set cap_margin 20
set setup_margin 10
set hold_margin 12
set encoder_reserve 65

# Routing: margins of the repair on global routes, then on extracted wires
set route_setup_margin 10
set route_hold_margin 8
set routed_setup_margin 8
set routed_hold_margin 5
set route_signal_layers M2-M7
set route_clock_layers M6-M7
set pin_strip_layers {M5 V4}
set pin_strip_outside 0.5
set pin_strip_inside 0.2

# Finishing
set filler_masters {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R \
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set gds_libraries [list \
    $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds \
    $platform_dir/gds/asap7sc7p5t_28_R_220121a.gds \
    $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds]
set gds_layer_map $platform_dir/KLayout/asap7.lyt
set gds_allow_empty {fake.*}
set stream_lefs [concat [list $platform_dir/lef/asap7_tech_1x_201209.lef] \
    [lmap vt $flop_vts {expr {"$platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef"}}] \
    [lmap master [list $fifo_master $deskew_master] {expr {"$platform_dir/lef/$master.lef"}}]]

# Read the Liberty of each corner and the constraints of each mode, and time
# every mode at every corner as a scene named MODE_CORNER. The register files
# have a typical view only, which serves every corner.
proc read_scenes {modes corners {sdc_dir constraints}} {
    global lib_dir cell_groups cell_vts macro_masters
    foreach corner $corners {
        set libs($corner) {}
        foreach vt $cell_vts {
            foreach group $cell_groups {
                set file [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
                read_liberty $file
                lappend libs($corner) $file
            }
        }
    }

    # Read the register files last, because the first library sets the units (ps and fF)
    foreach master $macro_masters {
        read_liberty $lib_dir/$master.lib
        foreach corner $corners {
            lappend libs($corner) $lib_dir/$master.lib
        }
    }
    set_mode [lindex $modes 0]
    read_sdc $sdc_dir/fxo_[lindex $modes 0].sdc
    foreach mode [lrange $modes 1 end] {
        read_sdc -mode $mode $sdc_dir/fxo_$mode.sdc
    }
    foreach mode $modes {
        foreach corner $corners {
            define_scene ${mode}_$corner -mode $mode -liberty $libs($corner)
        }
    }
}

# Read the constraints of each mode again, as after the clock tree is built
proc reread_modes {modes {sdc_dir constraints}} {
    set_mode [lindex $modes 0]
    read_sdc $sdc_dir/fxo_[lindex $modes 0].sdc
    foreach mode [lrange $modes 1 end] {
        read_sdc -mode $mode $sdc_dir/fxo_$mode.sdc
    }
    foreach mode $modes {
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
    set_mode [lindex $modes 0]
}

# Return the mean of early and late arrival of a clock's rising edge at a pin
proc pin_latency {pin corner clock} {
    set head "($clock ^) r "
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "no arrival of $clock at [get_full_name $pin] in $corner"
    }
    return [list [expr {($early + $late) / 2}] $late]
}

# Repair slew, load and fanout with scan_en free in every mode, because nets
# under case analysis keep all their loads, then read the constraints again
proc repair_limits {modes} {
    foreach mode $modes {
        set_mode $mode
        unset_case_analysis [get_ports scan_en]
    }
    global slew_margin cap_margin
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    reread_modes $modes
}

# Ask repairs for more setup slack on the encoder loop than elsewhere, because
# the kit-update ECO spends about 57 ps of it. This holds in the flow only.
proc reserve_encoder_loop {} {
    global encoder_loop encoder_reserve
    set_mode func
    set flops [get_cells $encoder_loop -filter "is_sequential == true"]
    set clock_pins [get_pins -of_objects $flops -filter "direction == input && is_clock == true"]
    set sdc [open constraints/fxo_func.sdc]
    if {![regexp {set_clock_uncertainty -setup ([0-9.]+) \[get_clocks clk_core\]} [read $sdc] -> base]} {
        error "no setup uncertainty of clk_core in constraints/fxo_func.sdc"
    }
    close $sdc
    set uncertainty [expr {$base + $encoder_reserve}]
    set_clock_uncertainty -setup $uncertainty $clock_pins
    puts [format "encoder loop: %d clock pins held to %.0f ps of setup uncertainty" [llength $clock_pins] $uncertainty]
}

proc release_encoder_loop {} {
    global encoder_loop
    set_mode func
    set flops [get_cells $encoder_loop -filter "is_sequential == true"]
    unset_clock_uncertainty -setup [get_pins -of_objects $flops -filter "direction == input && is_clock == true"]
}

# Write insertion delay and skew of each clock at each corner, from the mean of
# early and late arrival at every register and register-file clock pin
proc report_clock_arrivals {corners file} {
    set report [open $file w]
    puts $report [format "%-11s %-6s %6s %9s %9s %9s %9s %9s" clock corner pins min mean max skew late_max]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        foreach corner $corners {
            set latencies {}
            set late_max 0
            foreach pin [all_registers -rise_clock $clock -clock_pins] {
                if {[string match ICG* [get_name [get_lib_cells -of_objects [$pin instance]]]]} {
                    continue
                }
                lassign [pin_latency $pin $corner $name] latency late
                lappend latencies $latency
                set late_max [expr {max($late_max, $late)}]
            }
            set low [tcl::mathfunc::min {*}$latencies]
            set high [tcl::mathfunc::max {*}$latencies]
            set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
            set line [format "%-11s %-6s %6d %9.1f %9.1f %9.1f %9.1f %9.1f" $name $corner [llength $latencies] \
                $low $mean $high [expr {$high - $low}] $late_max]
            puts $report $line
            puts "clock: $line"
        }
    }
    close $report
}

# Write the worst and total slack of each corner in the mode of the constraints read
proc report_corner_slack {stage corners summary} {
    foreach corner $corners {
        set line [format "%s: %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $stage $corner \
            [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
            [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
        puts $summary $line
        puts $line
    }
}

# Count cells without fill and taps, SLVT cells and the cell share of the core
proc report_cell_use {stage summary} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0
    set slvt 0
    set area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set size [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $size}]
        } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            incr cells
            set area [expr {$area + $size}]
            if {[string match *_ASAP7_75t_SL [$master getName]]} {
                incr slvt
            }
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]
    set line [format "%s: %d cells, %.1f um2 of cells, %.1f%% utilization with macros, SLVT %.1f%% of cells" \
        $stage $cells $area [expr {100.0 * ($area + $macro_area) / $core_area}] [expr {100.0 * $slvt / $cells}]]
    puts $summary $line
    puts $line
}

# Find the driver pin of a net, or nothing
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Find the nets of a clock tree that drive registers
proc leaf_nets {root} {
    set leaves {}
    set nets [list $root]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            set registers 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^(BUF|INV|HB)} $master] && ![string match clk_regfile_buffer_* [$inst getName]]} {
                    foreach pin [$inst getITerms] {
                        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                            lappend next [$pin getNet]
                        }
                    }
                } elseif {![string match ICG* $master] && ![string match clk_regfile_buffer_* [$inst getName]]} {
                    incr registers
                }
            }
            if {$registers} {
                lappend leaves $net
            }
        }
        set nets $next
    }
    return $leaves
}

# Find every net of a clock tree below its root, through buffers and inverters
proc tree_nets {root} {
    set found {}
    set nets [list $root]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            lappend found $net
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] && ![string match clk_regfile_buffer_* [$inst getName]]} {
                    foreach pin [$inst getITerms] {
                        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                            lappend next [$pin getNet]
                        }
                    }
                }
            }
        }
        set nets $next
    }
    return $found
}

# Hang each register-file clock buffer on the tree net whose arrival puts the
# register files a set lead ahead of the mean register at SS, then size the
# buffer for what is left. Arguments: the lead in ps and the estimate that the
# stage can make (-placement or -global_routing).
proc aim_regfile_clocks {lead estimate} {
    global macro_clock_reach macro_clock_buffers
    set block [ord::get_db_block]
    set reach [expr {round($macro_clock_reach * [$block getDbUnitsPerMicron])}]
    set registers [lmap pin [all_registers -rise_clock [get_clocks clk_core] -clock_pins] {
        expr {[regexp {^(SDFH|DFF)} [get_name [get_lib_cells -of_objects [$pin instance]]]] ? $pin : [continue]}
    }]
    set mean [expr {[tcl::mathop::+ {*}[lmap pin $registers {lindex [pin_latency $pin func_SS clk_core] 0}]] / [llength $registers]}]
    set target [expr {$mean - $lead}]
    puts [format "clock: register mean %.1f ps at SS, register files aimed at %.1f ps" $mean $target]
    set moved 0
    set gaps {}
    foreach buffer [$block getInsts] {
        if {![string match clk_regfile_buffer_* [$buffer getName]]} {
            continue
        }
        set macro_pin ""
        foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set macro_pin $iterm
                break
            }
        }
        set feed [[$buffer findITerm A] getNet]

        # Find the root of this buffer's tree: the central tap or a clock gate's output
        set root $feed
        while {[$root getName] ne "clk_core_tap"} {
            set driver [[driver_of $root] getInst]
            if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
                break
            }
            set root [[$driver findITerm A] getNet]
        }

        # Start from the net above the leaf nearest the register file's clock pin
        set box [$macro_pin getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set nearest ""
        set nearest_distance inf
        foreach net [leaf_nets $root] {
            foreach sink [$net getITerms] {
                if {[$sink isOutputSignal]} {
                    continue
                }
                set sink_box [$sink getBBox]
                set distance [expr {abs(([$sink_box xMin] + [$sink_box xMax]) / 2 - $x) + abs(([$sink_box yMin] + [$sink_box yMax]) / 2 - $y)}]
                if {$distance < $nearest_distance} {
                    set nearest $net
                    set nearest_distance $distance
                }
            }
        }
        set start [[[driver_of $nearest] getInst] findITerm A]
        set start [expr {[$start getNet] eq "NULL" ? $nearest : [$start getNet]}]

        # Take as candidates the nets above that leaf and every net of the
        # tree driven from near the buffer, which gives a finer choice of arrival
        set candidates {}
        set net $start
        while {1} {
            set driver [driver_of $net]
            if {$driver eq ""} {
                break
            }
            lappend candidates $net
            if {[$net getName] eq [$root getName] || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
                break
            }
            set net [[[$driver getInst] findITerm A] getNet]
        }
        lassign [$buffer getLocation] buffer_x buffer_y
        foreach net [tree_nets $root] {
            set driver [driver_of $net]
            if {$driver eq "" || [lsearch -exact $candidates $net] >= 0} {
                continue
            }
            lassign [[$driver getInst] getLocation] driver_x driver_y
            if {abs($driver_x - $buffer_x) + abs($driver_y - $buffer_y) <= $reach} {
                lappend candidates $net
            }
        }

        # Measure the stage from the feed to the register file, then pick the nearest arrival
        set feed_driver [driver_of $feed]
        set macro_sta_pin [get_pins [[$macro_pin getInst] getName]/[[$macro_pin getMTerm] getName]]
        set feed_sta_pin [get_pins [[$feed_driver getInst] getName]/[[$feed_driver getMTerm] getName]]
        set stage [expr {[lindex [pin_latency $macro_sta_pin func_SS clk_core] 0] - [lindex [pin_latency $feed_sta_pin func_SS clk_core] 0]}]
        set best ""
        set best_gap inf
        foreach net $candidates {
            set driver [driver_of $net]
            set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
            set gap [expr {[lindex [pin_latency $pin func_SS clk_core] 0] + $stage - $target}]
            if {abs($gap) < abs($best_gap)} {
                set best $net
                set best_gap $gap
            }
        }
        if {$best ne "" && $best ne $feed} {
            [$buffer findITerm A] disconnect
            [$buffer findITerm A] connect $best
            estimate_parasitics $estimate
            incr moved
        }

        # Size the buffer for the rest of the gap
        set best_master [$buffer getMaster]
        set best_gap [expr {[lindex [pin_latency $macro_sta_pin func_SS clk_core] 0] - $target}]
        foreach name $macro_clock_buffers {
            set master [[ord::get_db] findMaster $name]
            if {$master eq [$buffer getMaster]} {
                continue
            }
            set previous [$buffer getMaster]
            $buffer swapMaster $master
            estimate_parasitics $estimate
            set gap [expr {[lindex [pin_latency $macro_sta_pin func_SS clk_core] 0] - $target}]
            if {abs($gap) < abs($best_gap)} {
                set best_master $master
                set best_gap $gap
            } else {
                $buffer swapMaster $previous
            }
        }
        if {[$buffer getMaster] ne $best_master} {
            $buffer swapMaster $best_master
        }
        estimate_parasitics $estimate
        lappend gaps $best_gap
        puts [format "clock: %s (%s) feeds %s from %s, %+.1f ps from the aim" [$buffer getName] [$best_master getName] \
            [[$macro_pin getInst] getName] [[[$buffer findITerm A] getNet] getName] $best_gap]
    }
    puts "clock: [llength $gaps] register-file buffers aimed, $moved moved to another tree net"
}

# Keep via stacks from above out of a strip along each register file's pin
# edge, because wires that cross the macro rows dropped vias onto the pin exits
# there and left spacing violations that the router could not clear. Returns
# the obstructions, which remove_pin_strips takes away after routing.
proc add_pin_strips {} {
    global pin_strip_outside pin_strip_inside pin_strip_layers
    set block [ord::get_db_block]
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
            lassign [clear_of_supply_straps $layer $left $right [$box yMin] [$box yMax] $box] low high
            lappend strips [odb::dbObstruction_create $block [$tech findLayer $layer] $low [$box yMin] $high [$box yMax]]
        }
    }
    return $strips
}

# Narrow a strip's part outside the macro so that it keeps the layer's spacing
# from the supply straps beside it, which already keep signal vias away there
proc clear_of_supply_straps {layer_name left right bottom top box} {
    global supply_strap_boxes
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    if {[$layer getType] ne "ROUTING"} {
        return [list $left $right]
    }
    if {![info exists supply_strap_boxes($layer_name)]} {
        set supply_strap_boxes($layer_name) {}
        foreach net [[ord::get_db_block] getNets] {
            if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
                continue
            }
            foreach swire [$net getSWires] {
                foreach wire [$swire getWires] {
                    if {![$wire isVia] && [$wire getTechLayer] eq $layer} {
                        lappend supply_strap_boxes($layer_name) [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
                    }
                }
            }
        }
    }
    # Two pitches clear the spacing that the straps' width asks for (0.072 um on M5)
    set spacing [expr {2 * [$layer getPitch]}]
    foreach strap $supply_strap_boxes($layer_name) {
        lassign $strap x0 y0 x1 y1
        if {$y1 <= $bottom || $y0 >= $top} {
            continue
        }
        if {$x0 >= [$box xMax] && $x0 < $right + $spacing} {
            set right [expr {max([$box xMax], $x0 - $spacing)}]
        }
        if {$x1 <= [$box xMin] && $x1 > $left - $spacing} {
            set left [expr {min([$box xMin], $x1 + $spacing)}]
        }
    }
    return [list $left $right]
}

proc remove_pin_strips {strips} {
    foreach strip $strips {
        odb::dbObstruction_destroy $strip
    }
}

# Fill the rows, check the placement, the router's rules and the antennas, and
# take the pin strips away. Returns the counts of rule and antenna violations.
proc fill_and_check_rows {out strips} {
    global filler_masters
    filler_placement $filler_masters
    check_placement -verbose
    global_connect
    drt::check_drc -output_file $out/drc_final.rpt
    set report [open $out/drc_final.rpt]
    set violations [regexp -all -line {^violation type} [read $report]]
    close $report
    set antennas [check_antennas -report_file $out/antenna.rpt]
    remove_pin_strips $strips
    return [list $violations $antennas]
}
