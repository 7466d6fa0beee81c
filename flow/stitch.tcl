# Scan chain stitching

source flow/setup.tcl
source flow/backend_settings.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $env(FLOW_OUT)
set_dont_use $backend_dont_use

# Follow a clock net back through buffers, inverters and clock gates to its port
proc clock_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set pin [$driver findITerm $input]
        if {$pin eq "NULL"} {
            return ""
        }
        set net [$pin getNet]
    }
    return ""
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr count
        }
    }
    return $count
}

# Require unstitched flops, since this stage alone builds the chains
set stitched 0
foreach inst [$block getInsts] {
    if {[string match $scan_flop_pattern [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] ne "NULL"} {
        incr stitched
    }
}
if {$stitched > 0} {
    error "$stitched scan flip-flops already have a scan input"
}

# Collect the scan flip-flops with their clock ports and places
set flops {}
foreach inst [$block getInsts] {
    if {![string match $scan_flop_pattern [[$inst getMaster] getName]]} {
        continue
    }
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {$port ni {clk_core clk_fabric}} {
        error "scan flip-flop [$inst getName] is clocked from '$port'"
    }
    lappend flops [list $inst $port {*}[center $inst]]
}
set total [llength $flops]
puts "scan stitch: $total scan flip-flops in $scan_chains chains"

# Visit the flops column by column, nearest neighbour first within a column
proc walk {flops start column east} {
    set columns {}
    foreach flop $flops {
        dict lappend columns [expr {int([lindex $flop 2] / $column)}] $flop
    }
    set order [lsort -integer [dict keys $columns]]
    if {!$east} {
        set order [lreverse $order]
    }
    lassign $start x y
    set path {}
    foreach key $order {
        set left [dict get $columns $key]
        while {[llength $left]} {
            set best 0
            set best_distance inf
            set i 0
            foreach flop $left {
                set distance [expr {abs([lindex $flop 2] - $x) + abs([lindex $flop 3] - $y)}]
                if {$distance < $best_distance} {
                    set best $i
                    set best_distance $distance
                }
                incr i
            }
            set flop [lindex $left $best]
            set left [lreplace $left $best $best]
            lappend path $flop
            lassign [lrange $flop 2 3] x y
        }
    }
    return $path
}

# Cut the die into bands of equal flop count, from south to north
set flops [lsort -integer -index 3 $flops]
set column [expr {round($scan_column * $dbu)}]
set chains {}
set first 0
for {set k 0} {$k < $scan_chains} {incr k} {
    set count [expr {$total / $scan_chains + ($k < $total % $scan_chains ? 1 : 0)}]
    set band [lrange $flops $first [expr {$first + $count - 1}]]
    incr first $count

    set pin [[$block findBTerm "scan_in\[$k\]"] getBBox]
    set start [list [$pin xMin] [$pin yMin]]

    # Fabric flops first, beside the west edge, then out east and back west through the core flops
    set fabric [walk [lsearch -all -inline -index 1 -exact $band clk_fabric] $start $column 1]
    set core [lsort -integer -index 3 [lsearch -all -inline -index 1 -exact $band clk_core]]
    set half [expr {[llength $core] / 2}]
    set from [expr {[llength $fabric] ? [lrange [lindex $fabric end] 2 3] : $start}]
    set lower [walk [lrange $core 0 [expr {$half - 1}]] $from $column 1]
    set from [expr {[llength $lower] ? [lrange [lindex $lower end] 2 3] : $from}]
    set upper [walk [lrange $core $half end] $from $column 0]
    set order [concat $fabric $lower $upper]

    # Keep the first stage of a synchronizer off the end of the chain
    set last [expr {[llength $order] - 1}]
    while {[string match $sync_first_stage [[lindex $order $last 0] getName]]} {
        incr last -1
    }
    if {$last != [llength $order] - 1} {
        set order [concat [lrange $order 0 $last-1] [lrange $order $last+1 end] [list [lindex $order $last]]]
    }
    lappend chains $order
}

# Link scan_in, the flops and scan_out, with a lockup latch where the chain enters the core clock
set list_file [open $out/chains.txt w]
puts $list_file "# chain position kind instance clock"
set lockups 0
set link_length 0
for {set k 0} {$k < $scan_chains} {incr k} {
    set order [lindex $chains $k]

    # Buffer the scan_in port beside its pin
    set port [$block findBTerm "scan_in\[$k\]"]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] "scan_in_buffer_$k"]
    set net [odb::dbNet_create $block "scan_in_buffered_$k"]
    [$buffer findITerm A] connect [$port getNet]
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {[[$port getBBox] xMin] + 2 * $dbu}] [[$port getBBox] yMin]
    $buffer setPlacementStatus PLACED
    lappend scan_port_buffers $buffer
    set previous ""
    set position 0
    foreach entry $order {
        lassign $entry inst clock x y
        if {$previous ne ""} {
            lassign $previous previous_inst previous_clock previous_x previous_y
            set qn [$previous_inst findITerm QN]
            set net [$qn getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "scan_chain_${k}_$position"]
                $qn connect $net
            }
            incr link_length [expr {abs($x - $previous_x) + abs($y - $previous_y)}]
            if {$previous_clock ne $clock} {
                if {$previous_clock ne "clk_fabric"} {
                    error "chain $k passes from $previous_clock to $clock"
                }
                # Instance and net names differ, as a Verilog netlist keeps both in one name space.
                set latch [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_master] "scan_lockup_$k"]
                set latched [odb::dbNet_create $block "scan_lockup_out_$k"]
                [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
                [$latch findITerm D] connect $net
                [$latch findITerm Q] connect $latched
                $latch setLocation [[$previous_inst getBBox] xMin] [[$previous_inst getBBox] yMin]
                $latch setPlacementStatus PLACED
                $latch setDoNotTouch 1
                puts $list_file "$k - lockup scan_lockup_$k $previous_clock"
                set net $latched
                incr lockups
            }
        }
        [$inst findITerm SI] connect $net
        puts $list_file "$k $position flop [$inst getName] $clock"
        set previous $entry
        incr position
    }

    # The chain's last output drives the scan_out port in place of the tie
    set qn [[lindex $previous 0] findITerm QN]
    set last [$qn getNet]
    if {$last eq "NULL"} {
        set last [odb::dbNet_create $block "scan_chain_${k}_end"]
        $qn connect $last
    }
    set port [$block findBTerm "scan_out\[$k\]"]
    set port_net [$port getNet]
    set driver ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver ne "" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
        [[$driver getInst] findITerm A] connect $last
        lappend scan_port_buffers [$driver getInst]
    } else {
        if {$driver ne ""} {
            $driver disconnect
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] "scan_out_buffer_$k"]
        [$buffer findITerm A] connect $last
        [$buffer findITerm Y] connect $port_net
        $buffer setLocation [expr {[[$port getBBox] xMin] + 2 * $dbu}] [[$port getBBox] yMin]
        $buffer setPlacementStatus PLACED
        lappend scan_port_buffers $buffer
    }
    puts $list_file "$k [llength $order] end scan_out\[$k\] -"
    set fabric_count [llength [lsearch -all -index 1 -exact $order clk_fabric]]
    puts "scan stitch: chain $k, [llength $order] flip-flops, $fabric_count on clk_fabric"
}
close $list_file
puts [format "scan stitch: %d lockup latches, %.0f um of flop-to-flop distance" $lockups [expr {$link_length / double($dbu)}]]

# Drop the ties and port buffers that nothing reads any more, with their nets
set dropped 0
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|HB|INV|TIE)} [[$inst getMaster] getName]]} {
            continue
        }
        set used 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL" && [loads $net] > 0} {
                set used 1
            }
        }
        if {$used} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL"} {
                odb::dbNet_destroy $net
            }
        }
        odb::dbInst_destroy $inst
        incr dropped
        set removed 1
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
puts "scan stitch: $dropped unread ties and buffers removed"

# Keep the scan ports' buffers through later repairs, which would otherwise
# trade them for pairs of inverters
foreach buffer $scan_port_buffers {
    set_dont_touch [$buffer getName]
}

# Buffer scan_en and the new chain nets, then legalize
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect

# Report the scan enable tree
set enable [$block findNet scan_en]
set enable_pins 0
set widest 0
set nets [list $enable]
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        set fanout 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            incr fanout
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SE"} {
                incr enable_pins
            } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set widest [expr {max($widest, $fanout)}]
    }
    set nets $next
}
puts "scan stitch: scan_en reaches $enable_pins SE pins, largest fanout $widest"

write_db $out/fxo.odb
write_def $out/fxo.def
