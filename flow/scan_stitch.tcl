# Scan chain stitching by location

set block [ord::get_db_block]

# Trace a clock pin back through buffers, inverters and clock gates to its port
proc clock_port {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set source ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set source [$iterm getInst]
            }
        }
        if {$source eq ""} {
            return ""
        }
        set master [[$source getMaster] getName]
        set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
        set net [[$source findITerm $input] getNet]
        if {$net eq "NULL"} {
            return ""
        }
    }
}

proc place_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Sort the scan flip-flops by height
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {$port ni {clk_core clk_fabric}} {
        error "scan flip-flop [$inst getName] is clocked from '$port'"
    }
    lassign [place_of $inst] x y
    lappend flops [list $inst $port $x $y]
}
set flops [lsort -integer -index 3 $flops]
set total [llength $flops]
set chains $scan_chains
puts "scan stitch: $total flip-flops in $chains chains"

# Order each band
#
# Each chain takes a horizontal band of the die that holds its share of the
# scan flip-flops. It starts at its scan_in pin on the west edge, runs east
# through the lower half of the band and back west through the upper half to
# its scan_out pin. Fabric-clock flip-flops, which lie by the west edge, come
# first in their chain, and a DLLx1 lockup latch on the fabric clock passes
# the data to the core-clock part, so a chain changes clock once at most.
set first 0
set lockups 0
for {set k 0} {$k < $chains} {incr k} {
    set count [expr {$total / $chains + ($k < $total % $chains ? 1 : 0)}]
    set band [lrange $flops $first [expr {$first + $count - 1}]]
    incr first $count

    set fabric [lsort -integer -index 2 [lsearch -all -inline -index 1 -exact $band clk_fabric]]
    set core [lsearch -all -inline -index 1 -exact $band clk_core]
    set half [expr {[llength $core] / 2}]
    set lower [lsort -integer -index 2 [lrange $core 0 [expr {$half - 1}]]]
    set upper [lsort -integer -decreasing -index 2 [lrange $core $half end]]
    set order [lmap entry [concat $fabric $lower $upper] {lindex $entry 0}]

    # No chain may end on the first stage of a synchronizer
    if {[string match *sync*stage1* [[lindex $order end] getName]]} {
        set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
    }

    # Link scan_in, the flip-flops and scan_out
    set scan_in [[$block findBTerm "scan_in\[$k\]"] getNet]
    set previous ""
    set net $scan_in
    foreach inst $order {
        if {$previous ne ""} {
            set net [[$previous findITerm QN] getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "scan_chain_${k}_[$previous getName]"]
                [$previous findITerm QN] connect $net
            }
            set clock [clock_port [[$previous findITerm CLK] getNet]]
            if {$clock eq "clk_fabric" && [clock_port [[$inst findITerm CLK] getNet]] eq "clk_core"} {
                set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_L] "scan_lockup_$k"]
                set latched [odb::dbNet_create $block "scan_lockup_$k"]
                [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
                [$latch findITerm D] connect $net
                [$latch findITerm Q] connect $latched
                lassign [$previous getLocation] x y
                $latch setLocation $x $y
                $latch setPlacementStatus PLACED
                set net $latched
                incr lockups
            }
        }
        [$inst findITerm SI] connect $net
        set previous $inst
    }

    # The scan_out pin's driver, tied low until now, takes the last scan output
    set out_net [[$block findBTerm "scan_out\[$k\]"] getNet]
    set driver ""
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
        error "scan_out\[$k\] has no buffer to take the chain"
    }
    set last [[$previous findITerm QN] getNet]
    if {$last eq "NULL"} {
        set last [odb::dbNet_create $block "scan_chain_${k}_end"]
        [$previous findITerm QN] connect $last
    }
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $last
    puts "scan stitch: chain $k, [llength $order] flip-flops, [llength $fabric] on clk_fabric"
}

# Remove tie cells that now drive nothing
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    set loads 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
        }
    }
    if {$loads == 0} {
        odb::dbInst_destroy $inst
    }
}
puts "scan stitch: $lockups lockup latches"
