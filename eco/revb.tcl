# Revision B on the recovered layout

source flow/backend_settings.tcl
source eco/common.tcl
source $env(FLOW_HOOKS)
set out $env(FLOW_OUT)
set kit $env(ECO_KIT)
set summary [open $out/summary.txt w]

# Slack that the repair aims for on the changed logic, in ps, as in the
# power recovery: the router reads setup a few ps below sign-off
set revb_setup_margin 17.5
set revb_hold_margin 9.5

# Read the recovered layout with the kit update's Liberty and layer RC
read_db $env(FLOW_DB)
set ::clock_tree_built 1
read_scenes {func shift} {SS TT FF}
source $layer_rc
reread_modes {func shift}
set block [ord::get_db_block]
set db [ord::get_db]

# Bar the banned cells, and keep the logic of every repair as it is
set banned [lmap entry [read_list $kit/ban_list.txt] {lindex $entry 0}]
set_dont_use [concat $backend_dont_use $banned]
keep_logic
count "banned cells listed" [llength $banned]
record_start

# Time on extracted wires, and price the recovered layout's workload activity,
# which the new nets lack
extract_parasitics -for_timing -ext_model_file $rc_rules
read_saif -scope $env(POWER_SCOPE) $env(POWER_ACTIVITY)
report_step start

# Take the fill out and open the routes for changes
remove_fillers
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set strips [add_pin_strips]
global_route -start_incremental

# Apply the derived change: new nets and cells, reconnected pins, removed cells
source $env(REVB_CHANGES)
set touched [dict create]
# Keep every cell and net outside the change from a repair, or release them
# all, and return the number of cells kept
proc keep_outside_change {added touched keep} {
    set block [ord::get_db_block]
    set chosen [dict create]
    foreach inst $added {
        dict set chosen [$inst getName] 1
    }
    set kept 0
    foreach inst [$block getInsts] {
        if {!$keep} {
            $inst setDoNotTouch 0
        } elseif {![dict exists $chosen [$inst getName]] && [[$inst getMaster] getType] eq "CORE"} {
            $inst setDoNotTouch 1
            incr kept
        }
    }
    foreach net [$block getNets] {
        if {!$keep} {
            $net setDoNotTouch 0
        } elseif {![dict exists $touched [$net getName]] && ![$net isSpecial]} {
            $net setDoNotTouch 1
        }
    }
    return $kept
}

# Connect a pin to a net, with a kept net or cell, such as the scan enable
# tree or a lockup latch, released for the edit alone
proc connect_pin {iterm net} {
    set inst [$iterm getInst]
    set kept [list [$net isDoNotTouch] [$inst isDoNotTouch]]
    $net setDoNotTouch 0
    $inst setDoNotTouch 0
    if {[$iterm getNet] ne "NULL"} {
        set old [$iterm getNet]
        set old_kept [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_kept
    }
    $iterm connect $net
    $net setDoNotTouch [lindex $kept 0]
    $inst setDoNotTouch [lindex $kept 1]
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "no net $name"
    }
    dict set ::touched $name $net
    return $net
}

foreach name $change_nets {
    odb::dbNet_create $block $name
}

set added {}
foreach cell $change_cells {
    lassign $cell name master_name x y pins
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict for {pin net} $pins {
        connect_pin [$inst findITerm $pin] [find_net $net]
    }
    lappend added $inst
}
count "cells added by the change" [llength $added]

foreach entry $change_pins {
    lassign $entry name pin net
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        dict set touched [[$iterm getNet] getName] [$iterm getNet]
    }
    connect_pin $iterm [find_net $net]
}
count "pins reconnected" [llength $change_pins]

# Remove the cells that drive nothing, and the nets that they leave empty
foreach name $change_removed {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
}
count "cells removed by the change" [llength $change_removed]
set emptied 0
dict for {name net} $touched {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        dict unset touched $name
        incr emptied
    }
}
count "nets left empty and removed" $emptied

# Place the new cells in free sites beside their logic, every other cell locked
legalize_only $added
global_connect

# Size and buffer the new logic on placement estimates before routing. The
# routed repair makes no setup round when the worst miss is far out of reach,
# and a change that spans the die starts 1.5 ns short.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
keep_outside_change $added $touched 1
set added_names [lmap inst $added {$inst getName}]
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $revb_setup_margin
set added {}
foreach name $added_names {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        lappend added $inst
    }
}
dict for {name net} $touched {
    if {[$block findNet $name] eq "NULL"} {
        dict unset touched $name
    }
}
keep_outside_change $added $touched 0
set buffered {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend buffered $inst
        lappend added $inst
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
}
legalize_only $buffered
count "cells added by the repair before routing" [llength $buffered]

# Route the changed nets again
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $out/drc_change.rpt -verbose 1
count "nets routed again" [dict size $touched]

extract_parasitics -for_timing -ext_model_file $rc_rules
report_step changed

# Repair on the extracted wires, with every cell and net outside the change
# kept, so that only the new cells are sized and only the changed nets buffered
count "cells kept from the repair" [keep_outside_change $added $touched 1]
repair_extracted_wires $rc_rules $revb_setup_margin $revb_hold_margin
keep_outside_change $added $touched 0
report_step repaired

# Fill the rows, check the rules and antennas, and count the change
finish_rows $out $strips
report_change

# Save before extraction, which drops the router's patches from the session
write_db $out/fxo.odb
write_def $out/fxo.def

extract_parasitics -for_timing -ext_model_file $rc_rules
report_step final
report_cell_use final $summary
close $summary
