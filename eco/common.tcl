# Procedures of the ECO stages

# Write a line to the stage's summary and the log
proc count {label value} {
    global summary
    set line "eco: $label $value"
    puts $summary $line
    puts $line
}

# Read the first two words of each line of a kit list, without comments
proc read_list {file} {
    set entries {}
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {[string trim $line] ne "" && [string index $line 0] ne "#"} {
            lappend entries [lrange $line 0 1]
        }
    }
    close $channel
    return $entries
}

# Record the starting masters and places, to count the change
proc record_start {} {
    global start_places start_masters
    set start_places [dict create]
    set start_masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set start_places [$inst getName] [$inst getLocation]
        dict set start_masters [$inst getName] [[$inst getMaster] getName]
    }
}

# Every instance with its master, to tell whether a step changed the design
proc master_list {} {
    lmap inst [[ord::get_db_block] getInsts] {
        list [$inst getName] [[$inst getMaster] getName]
    }
}

# Count cells added, removed, resized or swapped and moved since the start
proc report_change {} {
    global start_places start_masters banned
    set block [ord::get_db_block]
    set added 0
    set resized 0
    set moved 0
    set left_banned 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[string match FILLER* $master]} {
            continue
        }
        if {![dict exists $start_places $name]} {
            incr added
            continue
        }
        if {$master ne [dict get $start_masters $name]} {
            incr resized
        }
        if {[$inst getLocation] ne [dict get $start_places $name]} {
            incr moved
        }
        if {$master in $banned} {
            incr left_banned
        }
    }
    set removed 0
    dict for {name master} $start_masters {
        if {![string match FILLER* $master] && [$block findInst $name] eq "NULL"} {
            incr removed
        }
    }
    count "cells added" $added
    count "cells removed" $removed
    count "cells resized or swapped" $resized
    count "cells moved" $moved
    count "banned instances left" $left_banned
}

# Fill the rows, check placement, rules and antennas, and take the pin strips away
proc finish_rows {out strips} {
    lassign [fill_and_check_rows $out $strips] violations antennas
    count "router violations" $violations
    count "antenna violations" $antennas
}

# Name of a cell in another threshold voltage, or nothing where the kit has
# none or bars it
proc vt_master {name vt} {
    global banned
    if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $name -> base]} {
        return ""
    }
    set target ${base}_ASAP7_75t_$vt
    if {$target in $banned || [[ord::get_db] findMaster $target] eq "NULL"
        || [llength [get_lib_cells -quiet */$target]] == 0} {
        return ""
    }
    return $target
}

# Next threshold voltage up, or nothing from RVT
proc next_vt {name} {
    foreach {from to} {_SL L _L R} {
        if {[string match *$from $name]} {
            return $to
        }
    }
    return ""
}

# Worst setup slack of a cell's outputs, in ps
proc cell_slack {inst} {
    set worst ""
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq ""} {
            continue
        }
        set slack [get_property $pin slack_max]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Move each data cell whose worst setup slack is at least the threshold one
# threshold voltage up, then move back the cells on the paths that fell under
# the margin, or under the slack before the pass where that was lower. Cells
# in the clock network stay, and so do registers, whose clock pins load the
# tree: a register's new threshold voltage moves the clock of its neighbours
# and the port budgets with it. Returns the count of cells that stay moved.
proc raise_vt {threshold margin} {
    set block [ord::get_db_block]
    set setup_floor [expr {min($margin, [worst_slack -max])}]
    set hold_floor [worst_slack -min]
    set moved [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [$inst isDoNotTouch]} {
            continue
        }
        set clock_driver 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
                if {[[$iterm getNet] getSigType] eq "CLOCK" || ($pin ne "" && [get_property $pin is_clock])} {
                    set clock_driver 1
                }
            }
        }
        set target [vt_master [$master getName] [next_vt [$master getName]]]
        if {$clock_driver || $target eq "" || [$master isSequential]} {
            continue
        }
        set slack [cell_slack $inst]
        if {$slack ne "" && $slack >= $threshold} {
            dict set moved [string map {\\ ""} [$inst getName]] [list [$inst getName] [$master getName] $target]
        }
    }
    dict for {key move} $moved {
        lassign $move name from to
        replace_cell $name [lindex [get_lib_cells */$to] 0]
    }
    set tried [dict size $moved]

    # Move back along the worst paths until both floors hold
    foreach {delay floor} [list max $setup_floor min $hold_floor] {
        while {[worst_slack -$delay] < $floor - 0.2} {
            set back 0
            set paths [find_timing_paths -path_delay $delay -group_path_count 200 -slack_max $floor -sort_by_slack]
            foreach reach {path nets} {
                foreach path $paths {
                    foreach point [get_property $path points] {
                        set pin [get_property $point pin]
                        set pins [expr {$reach eq "path" ? [list $pin] : [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]]}]
                        foreach pin $pins {
                            if {[get_property $pin is_port]} {
                                continue
                            }
                            set key [string map {\\ ""} [get_full_name [get_cells -of_objects $pin]]]
                            if {[dict exists $moved $key]} {
                                lassign [dict get $moved $key] name from to
                                replace_cell $name [lindex [get_lib_cells */$from] 0]
                                dict unset moved $key
                                incr back
                            }
                        }
                    }
                }

                # Loads beside the path change its delays too: move them back where the path holds none
                if {$back > 0} {
                    break
                }
            }
            # Take the whole pass back where no moved cell touches the paths
            if {$back == 0} {
                puts [format "eco: threshold pass at %s ps: %.1f ps of %s slack and no moved cell on the paths, pass taken back" \
                    $threshold [worst_slack -$delay] $delay]
                dict for {key move} $moved {
                    lassign $move name from to
                    replace_cell $name [lindex [get_lib_cells */$from] 0]
                }
                set moved [dict create]
                break
            }
        }
    }
    puts [format "eco: threshold pass at %s ps moved %d cells and kept %d, setup %.1f ps, hold %.1f ps" \
        $threshold $tried [dict size $moved] [worst_slack -max] [worst_slack -min]]
    return [dict size $moved]
}

# Write the worst slack of each scene and the power at TT on the activity read
proc report_step {stage} {
    global summary
    report_corner_slack $stage {func_SS func_FF shift_SS shift_FF} $summary
    with_output_to_variable text {report_power -scene func_TT -digits 5}
    set line "$stage: power at TT"
    foreach group {Total Clock Sequential Combinational Macro} {
        if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $text -> watts]} {
            error "no $group line in the power report"
        }
        append line [format ", %s %.2f mW" [string tolower $group] [expr {1e3 * $watts}]]
    }
    puts $summary $line
    puts $line
}

# Cells added since the start, or of another master than a threshold voltage
# of the start's
proc resized_since_start {} {
    global start_masters
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[string match FILLER* $master]} {
            continue
        }
        if {![dict exists $start_masters $name]} {
            lappend changed $inst
            continue
        }
        regsub {_ASAP7_75t_(SL|L|R)$} [dict get $start_masters $name] {} before
        regsub {_ASAP7_75t_(SL|L|R)$} $master {} after
        if {$before ne $after} {
            lappend changed $inst
        }
    }
    return $changed
}

# Legalize the given cells with every other placed cell locked
proc legalize_only {insts} {
    set chosen [dict create]
    foreach inst $insts {
        dict set chosen [$inst getName] 1
    }
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $chosen [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Take the wires off the signal nets of the given cells, and count the nets
proc unroute_cells {insts} {
    set touched [dict create]
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    return [dict size $touched]
}

# Route the signal nets of the given cells again, inside an incremental
# global route that the caller opened
proc reroute_cells {insts} {
    set nets [unroute_cells $insts]
    global_route -end_incremental
    detailed_route -verbose 1
    count "nets routed again" $nets
}

# Clock pins of the registers and register files that a clock net reaches
# through buffers and clock gates
proc clock_sinks {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            if {[regexp {^(BUF|INV|ICG)} [get_property $cell ref_name]]} {
                foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
                    lappend nets [get_nets -quiet -of_objects $output]
                }
            } else {
                lappend sinks $pin
            }
        }
    }
    return $sinks
}

# Latest arrival and worst slew of the clock at the given pins, in ps
proc sink_timing {sinks} {
    set late 0.0
    set slew 0.0
    foreach pin $sinks {
        set late [expr {max($late, [get_property $pin arrival_max_rise])}]
        set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
    }
    return [list $late $slew]
}

# Worst setup slack of the paths that the registers of the given clock pins
# launch, and worst hold slack at their data inputs, in ps
proc sink_slacks {sinks} {
    set launch 1e9
    set capture 1e9
    foreach clock_pin $sinks {
        foreach pin [get_pins -quiet -of_objects [get_cells -of_objects $clock_pin]] {
            if {[get_property $pin is_clock]} {
                continue
            }
            if {[get_property $pin direction] eq "output"} {
                set launch [expr {min($launch, [get_property $pin slack_max])}]
            } else {
                set capture [expr {min($capture, [get_property $pin slack_min])}]
            }
        }
    }
    return [list $launch $capture]
}

# Give each clock buffer whose tree holds registers alone, and no more than
# max_sinks of them, the first of the candidate masters that keeps their
# clock under the latest arrival and within the slew limit, and delays it by
# no more than the setup slack of the paths that they launch and the hold
# slack at their inputs allow, margins kept. No buffer grows, and those with
# the fewest registers go first. Returns the count of buffers that changed.
proc resize_clock_buffers {pattern sizes vts latest max_slew setup_margin hold_margin max_sinks} {
    set candidates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            set sinks [clock_sinks [get_nets -of_objects [get_pins [$inst getName]/Y]]]
            set registers_only 1
            foreach pin $sinks {
                if {![regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
                    set registers_only 0
                }
            }
            if {$registers_only && [llength $sinks] > 0 && [llength $sinks] <= $max_sinks} {
                lappend candidates [list $inst [llength $sinks] $sinks]
            }
        }
    }
    set changed 0
    foreach candidate [lsort -integer -index 1 $candidates] {
        lassign $candidate inst count sinks
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        lassign [sink_timing $sinks] start_late start_slew
        lassign [sink_slacks $sinks] launch capture
        set allowed [expr {min($launch - $setup_margin, $capture - $hold_margin)}]
        if {$allowed <= 0} {
            continue
        }
        regexp {^(.*)_ASAP7_75t_} $master -> own_size
        foreach size $sizes {
            foreach vt $vts {
                set target [vt_master ${size}_ASAP7_75t_L $vt]
                if {$target eq "" || $target eq $master} {
                    continue
                }
                replace_cell $name [lindex [get_lib_cells */$target] 0]
                lassign [sink_timing $sinks] late slew
                if {$late <= $latest && $slew <= max($max_slew, $start_slew) && $late - $start_late <= $allowed} {
                    incr changed
                    break
                }
                replace_cell $name [lindex [get_lib_cells */$master] 0]
            }
            if {[[$inst getMaster] getName] ne $master || $size eq $own_size} {
                break
            }
        }
    }
    return $changed
}

# Latest clock arrival at the register files' clock pins, in ps
proc macro_clock_latest {} {
    set latest 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
            if {[get_property $pin is_clock]} {
                set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
            }
        }
    }
    return $latest
}

# Nets, buffers and inverters of the scan enable tree, from the port to the
# registers' SE pins
proc scan_enable_tree {} {
    set cells {}
    set nets [list [get_nets -of_objects [get_ports scan_en]]]
    set tree $nets
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            if {[regexp {^(BUF|INV|HB)} [get_property $cell ref_name]] && $cell ni $cells} {
                lappend cells $cell
                foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
                    set output_net [get_nets -quiet -of_objects $output]
                    lappend nets $output_net
                    lappend tree $output_net
                }
            }
        }
    }
    return [concat $cells $tree]
}

# Give each port buffer of the pattern whose paths fall under the setup margin
# the first of the candidate masters that brings them back to it, with its
# hold slack kept at the margin or where it was. The flow keeps these buffers
# from every repair, and they stay so. Returns the count of buffers changed.
proc speed_port_buffers {pattern masters setup_margin hold_margin} {
    set changed 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![string match $pattern $name] || [cell_slack $inst] >= $setup_margin} {
            continue
        }
        set master [[$inst getMaster] getName]
        set output [get_pins $name/Y]
        set hold_floor [expr {min($hold_margin, [get_property $output slack_min])}]
        unset_dont_touch $name
        foreach candidate $masters {
            set target [vt_master $candidate [regsub {^.*_ASAP7_75t_} $candidate ""]]
            if {$target eq "" || $target eq $master} {
                continue
            }
            replace_cell $name [lindex [get_lib_cells */$target] 0]
            if {[cell_slack $inst] >= $setup_margin && [get_property $output slack_min] >= $hold_floor} {
                incr changed
                break
            }
            replace_cell $name [lindex [get_lib_cells */$master] 0]
        }
        set_dont_touch $name
    }
    return $changed
}
