# Kit-update ECO on the frozen routed layout

source flow/backend_settings.tcl
set out $env(FLOW_OUT)
set kit $env(ECO_KIT)
set summary [open $out/summary.txt w]

# Slack to aim for in the repair at the raised capacitance, in ps
set eco_setup_margin 8
set eco_hold_margin 5

proc count {label value} {
    global summary
    set line "eco: $label $value"
    puts $summary $line
    puts $line
}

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
set start_places [dict create]
set start_masters [dict create]
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [$inst getLocation]
    dict set start_masters [$inst getName] [[$inst getMaster] getName]
}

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
set locked {}
set swapped_names [dict create]
foreach inst $swapped {
    dict set swapped_names [$inst getName] 1
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $swapped_names [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Route the nets of the swapped cells again
set touched [dict create]
foreach inst $swapped {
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
global_route -end_incremental
detailed_route -output_drc $out/drc_swap.rpt -verbose 1
count "nets rerouted after the swap" [dict size $touched]

# Time the swapped layout on its extracted wires at the raised capacitance
extract_parasitics -ext_model_file $rc_rules
report_corner_slack swapped {func_SS func_FF shift_SS shift_FF} $summary

# Repair setup and hold on the extracted wires with the banned cells barred
source $env(FLOW_HOOKS)
repair_extracted_wires $rc_rules $eco_setup_margin $eco_hold_margin
report_corner_slack repaired {func_SS func_FF shift_SS shift_FF} $summary

# Fill the rows and check the rules and antennas
filler_placement $filler_masters
check_placement -verbose
global_connect
drt::check_drc -output_file $out/drc_final.rpt
set report [open $out/drc_final.rpt]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
set antennas [check_antennas -report_file $out/antenna.rpt]
remove_pin_strips $strips
count "router violations" $violations
count "antenna violations" $antennas

# Count the change against the frozen layout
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

# Save before extraction, which drops the router's patches from the session
write_db $out/fxo.odb
write_def $out/fxo.def

extract_parasitics -ext_model_file $rc_rules
report_corner_slack eco {func_SS func_FF shift_SS shift_FF} $summary
report_cell_use eco $summary
close $summary
