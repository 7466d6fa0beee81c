# Floorplan and scan check

# Set the targets
set target_utilization 0.58
set utilization_tolerance 0.005
set target_aspect 1.5
set aspect_tolerance 0.005
set top_signal_layer M7
set least_keepout 1.0
set least_channel 8.0
set corner_reach 5.0
set encoder_density_limit 0.55
set chain_count 16

# Count the register files from the size parameter: a deskew macro for each
# logical lane, and FIFO macros for 80 bits a codeword lane
set cw_lanes [expr {[info exists env(CHECK_CW_LANES)] ? $env(CHECK_CW_LANES) : 4}]
set deskew_count [expr {4 * $cw_lanes}]
set fifo_count [expr {(80 * $cw_lanes + 63) / 64}]

set passed 0
set failed 0
set unchecked 0
proc result {ok name detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS $name: $detail"
    } else {
        incr failed
        puts "FAIL $name: $detail"
    }
}

# Hold the flow's settings to the targets
namespace eval flow {
    source flow/settings.tcl
}
result [expr {$flow::start_utilization == $target_utilization}] settings_utilization \
    "start utilization $flow::start_utilization, target $target_utilization"
result [expr {$flow::aspect_ratio == $target_aspect}] settings_aspect "aspect ratio $flow::aspect_ratio"
foreach name {signal_layers clock_layers} {
    set top [lindex [split [set flow::$name] -] end]
    result [expr {$top eq $top_signal_layer}] settings_$name "[set flow::$name], top $top_signal_layer"
}
set extra [lsearch -all -inline -not -regexp $flow::scan_exempt {^u_reset_(core|fabric)\.\*$}]
result [expr {[llength $extra] == 0}] settings_scan_exempt "unscanned patterns $flow::scan_exempt"

# Read the kit views, the placed design and the start of the floorplan
set platform_dir $flow::platform_dir
proc read_views {db} {
    upvar platform_dir platform_dir
    odb::read_lef $db $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt $flow::flop_vts {
        odb::read_lef $db $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    odb::read_lef $db $platform_dir/lef/$flow::fifo_master.lef
    odb::read_lef $db $platform_dir/lef/$flow::deskew_master.lef
}
set db [ord::get_db]
read_views $db
read_def $env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start_db [odb::dbDatabase_create]
read_views $start_db
set start_block [[odb::read_def [$start_db getTech] $env(CHECK_START)] getBlock]

proc um {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}
proc is_physical {master} {
    expr {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}}
}

# Start utilization and outline
set cell_area 0.0
foreach inst [$start_block getInsts] {
    set master [$inst getMaster]
    if {![is_physical $master]} {
        set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
    }
}
set core [$start_block getCoreArea]
set utilization [expr {$cell_area / ([$core dx] * double([$core dy]))}]
result [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] start_utilization \
    [format "%.2f%% of the core, target %.0f%%" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]

set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr {$die_width / $die_height}]
result [expr {abs($aspect - $target_aspect) <= $aspect_tolerance * $target_aspect}] outline \
    [format "%.3f x %.3f um, %.4f:1" $die_width $die_height $aspect]

# Placement status
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
result [expr {$unplaced == 0}] placed "$unplaced instances unplaced"

# Macros by kind
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict lappend macros [[$inst getMaster] getName] $inst
    }
}
set deskew [expr {[dict exists $macros $flow::deskew_master] ? [dict get $macros $flow::deskew_master] : {}}]
set fifo [expr {[dict exists $macros $flow::fifo_master] ? [dict get $macros $flow::fifo_master] : {}}]
result [expr {[llength $deskew] == $deskew_count && [llength $fifo] == $fifo_count}] macro_count \
    "[llength $deskew] deskew and [llength $fifo] FIFO register files"

# Orientation: the pins lie on the left edge, so only R0 and MY keep them on a vertical edge
set wrong {}
foreach inst [concat $deskew $fifo] {
    if {[$inst getOrient] ni {R0 MY MX R180}} {
        lappend wrong "[$inst getName] [$inst getOrient]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend wrong "[$inst getName] [$inst getPlacementStatus]"
    }
}
result [expr {[llength $wrong] == 0}] macro_orientation "[llength $wrong] not upright or not fixed [join $wrong {, }]"

# Pin edges face channels shared with a mirrored partner
proc pin_side {inst} {
    expr {[$inst getOrient] in {R0 MX} ? "west" : "east"}
}
proc facing {inst all} {
    set box [$inst getBBox]
    set side [pin_side $inst]
    set edge [expr {$side eq "west" ? [$box xMin] : [$box xMax]}]
    set gap 1e30
    set partner ""
    foreach other $all {
        if {$other eq $inst} continue
        set obox [$other getBBox]
        if {[$obox yMax] <= [$box yMin] || [$obox yMin] >= [$box yMax]} continue
        set distance [expr {$side eq "west" ? $edge - [$obox xMax] : [$obox xMin] - $edge}]
        if {$distance >= 0 && $distance < $gap} {
            set gap $distance
            set partner $other
        }
    }
    list $gap $partner
}
set problems {}
set narrowest 1e30
foreach inst [concat $deskew $fifo] {
    lassign [facing $inst [concat $deskew $fifo]] gap partner
    set die_gap [expr {[pin_side $inst] eq "west" ? [[$inst getBBox] xMin] : [$die xMax] - [[$inst getBBox] xMax]}]
    set gap [expr {min($gap, $die_gap)}]
    set narrowest [expr {min($narrowest, [um $gap])}]
    if {[um $gap] < $least_channel} {
        lappend problems "[$inst getName] faces [format %.2f [um $gap]] um"
    }
    if {$inst in $deskew} {
        if {$partner eq "" || $partner ni $deskew || [lindex [facing $partner $deskew] 1] ne $inst} {
            lappend problems "[$inst getName] has no mirrored partner"
        }
    }
}
result [expr {[llength $problems] == 0}] macro_channels \
    [format "narrowest pin channel %.2f um, least %.1f %s" $narrowest $least_channel [join $problems {, }]]

# Deskew rows along the north and south edges, FIFO row west of them near the south edge
set north 0
set south 0
set receive_left 1e30
foreach inst $deskew {
    set box [$inst getBBox]
    if {[um [expr {[$die yMax] - [$box yMax]}]] < 5.0} {
        incr north
    } elseif {[um [$box yMin]] < 5.0} {
        incr south
    }
    set receive_left [expr {min($receive_left, [$box xMin])}]
}
result [expr {$north == $deskew_count / 2 && $south == $deskew_count / 2}] deskew_rows \
    "$north at the north edge, $south at the south edge"
set strays {}
foreach inst $fifo {
    set box [$inst getBBox]
    if {[$box xMax] > $receive_left || [um [$box yMin]] > 0.15 * $die_height} {
        lappend strays [$inst getName]
    }
}
result [expr {[llength $strays] == 0}] fifo_row "[llength $strays] away from the south of the transmit region [join $strays {, }]"

# Keep-outs: no rows and no cells within the least keep-out of a macro
proc overlaps {box zone} {
    expr {[$box xMax] > [lindex $zone 0] && [$box xMin] < [lindex $zone 2] &&
          [$box yMax] > [lindex $zone 1] && [$box yMin] < [lindex $zone 3]}
}
set keepout [expr {round($least_keepout * $dbu)}]
set zones {}
foreach inst [concat $deskew $fifo] {
    set box [$inst getBBox]
    lappend zones [$inst getName] [list [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
        [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]]
}
set intrusions {}
foreach {name zone} $zones {
    foreach row [$block getRows] {
        if {[overlaps [$row getBBox] $zone]} {
            lappend intrusions "row [$row getName] at $name"
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    foreach {name zone} $zones {
        if {[overlaps [$inst getBBox] $zone]} {
            lappend intrusions "[$inst getName] at $name"
        }
    }
}
result [expr {[llength $intrusions] == 0}] keepouts \
    "[llength $intrusions] rows or cells within $least_keepout um of a macro [join [lrange $intrusions 0 4] {, }]"

# Pin sides
proc pin_edge {bterm} {
    upvar die die
    set box [$bterm getBBox]
    set sides {}
    if {[$box yMax] >= [$die yMax]} { lappend sides north }
    if {[$box yMin] <= [$die yMin]} { lappend sides south }
    if {[$box xMax] >= [$die xMax]} { lappend sides east }
    if {[$box xMin] <= [$die xMin]} { lappend sides west }
    return $sides
}
set misplaced {}
set high_pins {}
set receive_left_um [um $receive_left]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    switch -glob $name {
        serdes_* {set want north}
        otu_* {set want south}
        dec_* {set want east}
        clk_core {set want corner}
        default {set want west}
    }
    set sides [pin_edge $bterm]
    set box [$bterm getBBox]
    if {$want eq "corner"} {
        set reach [expr {hypot([um [expr {[$box xMin] - [$die xMin]}]], [um [expr {[$box yMin] - [$die yMin]}]])}]
        if {$reach > $corner_reach} {
            lappend misplaced "$name [format %.1f $reach] um from the south-west corner"
        }
    } elseif {$want ni $sides} {
        lappend misplaced "$name on [join $sides /], wanted $want"
    } elseif {[string match serdes_tx* $name] && [um [$box xMax]] > $receive_left_um} {
        lappend misplaced "$name over the receive region"
    } elseif {[string match serdes_rx* $name] && [um [$box xMin]] < $receive_left_um - $flow::deskew_channel} {
        lappend misplaced "$name over the transmit region"
    }
    foreach bpin [$bterm getBPins] {
        foreach pin_box [$bpin getBoxes] {
            set layer [$pin_box getTechLayer]
            if {[$layer getRoutingLevel] > [[[$db getTech] findLayer $top_signal_layer] getRoutingLevel]} {
                lappend high_pins "$name on [$layer getName]"
            }
        }
    }
}
result [expr {[llength $misplaced] == 0}] pin_sides "[llength $misplaced] misplaced [join [lrange $misplaced 0 4] {, }]"

# Signal layers
set top_level [[[$db getTech] findLayer $top_signal_layer] getRoutingLevel]
set high_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        # Walk the routed wire, whose layer changes come as decoder steps
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            set layer [$decoder getLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                incr high_wires
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [[$sbox getTechLayer] getRoutingLevel] > $top_level} {
                incr high_wires
            }
        }
    }
}
result [expr {[llength $high_pins] == 0 && $high_wires == 0}] signal_layers \
    "pins above $top_signal_layer: [llength $high_pins], signal wires above it: $high_wires"

# Scan flip-flops: every register but the reset synchronizers, LVT as the
# scan swap leaves them, or RVT too where CHECK_FLOP_VTS lets a later repair
# or power recovery raise them
set flop_vts [expr {[info exists env(CHECK_FLOP_VTS)] ? $env(CHECK_FLOP_VTS) : "L"}]
set plain {}
set scan_flops {}
set exempt 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    set synchronizer [regexp {^u_reset_(core|fabric)\.} $name]
    if {[regexp {^(SDF|DFF|DLL).*_ASAP7_75t_(\w+)$} $master -> kind vt] && $vt ni $flop_vts} {
        lappend plain "$name is not in [join $flop_vts {, }] ($master)"
    }
    if {[string match SDF* $master]} {
        lappend scan_flops $inst
        if {$synchronizer} {
            lappend plain "$name is scanned"
        }
    } elseif {[string match DFF* $master]} {
        if {$synchronizer} {
            incr exempt
        } else {
            lappend plain "$name ($master)"
        }
    }
}
result [expr {[llength $plain] == 0 && $exempt == 6}] scan_flops \
    "[llength $scan_flops] scan flip-flops, $exempt synchronizer flip-flops unscanned [join [lrange $plain 0 4] {, }]"

# Scan enable reaches every SE pin through buffers and pairs of inverters
proc driver_port {net} {
    set inverted 0
    while {1} {
        foreach bterm [$net getBTerms] {
            return [expr {$inverted ? "" : [$bterm getName]}]
        }
        set source ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set source [$iterm getInst]
            }
        }
        if {$source eq "" || ![regexp {^(BUF|HB|INV)} [[$source getMaster] getName]]} {
            return ""
        }
        if {[string match INV* [[$source getMaster] getName]]} {
            set inverted [expr {!$inverted}]
        }
        set net [[$source findITerm A] getNet]
        if {$net eq "NULL"} {
            return ""
        }
    }
}
set stray_enables 0
set enable_pins 0
foreach inst [$block getInsts] {
    set se [$inst findITerm SE]
    if {$se eq "NULL"} continue
    incr enable_pins
    set net [$se getNet]
    if {$net eq "NULL" || [driver_port $net] ne "scan_en"} {
        incr stray_enables
    }
}
result [expr {$stray_enables == 0}] scan_enable "$stray_enables of $enable_pins SE pins not driven from scan_en"

# Scan chains, once stitched or wherever CHECK_CHAINS is 1
#
# From a scan output, follow buffers, inverters and lockup latches to the
# scan inputs of flip-flops and to the scan_out ports.
proc scan_successors {net} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && $pin eq "SI"} {
            lappend found [list flop $inst]
        } elseif {[regexp {^(BUF|HB|INV|DLL)} $master] && $pin in {A D}} {
            set next [[$inst findITerm [expr {[string match DLL* $master] ? "Q" : "Y"}]] getNet]
            if {$next ne "NULL"} {
                lappend found {*}[scan_successors $next]
            }
        }
    }
    return $found
}
set stitched 0
foreach inst $scan_flops {
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
        incr stitched
    }
}
if {$stitched == 0 && !([info exists env(CHECK_CHAINS)] && $env(CHECK_CHAINS))} {
    incr unchecked
    puts "NOT CHECKED scan_chains: no SI pin is connected yet, so the chains are not stitched"
} else {
    set lengths {}
    set visited {}
    set broken {}
    for {set k 0} {$k < $chain_count} {incr k} {
        set length 0
        set next [scan_successors [[$block findBTerm "scan_in\[$k\]"] getNet]]
        while {[llength $next] == 1 && [lindex $next 0 0] eq "flop"} {
            set inst [lindex $next 0 1]
            if {[dict exists $visited $inst]} {
                lappend broken "chain $k meets chain [dict get $visited $inst] at [$inst getName]"
                break
            }
            dict set visited $inst $k
            incr length
            set next [scan_successors [[$inst findITerm QN] getNet]]
        }
        if {$next ne [list [list port "scan_out\[$k\]"]]} {
            lappend broken "chain $k ends at {$next} after $length flip-flops"
        }
        lappend lengths $length
    }
    set missing [expr {[llength $scan_flops] - [dict size $visited]}]
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    result [expr {[llength $broken] == 0 && $missing == 0 && $spread <= 1}] scan_chains \
        "lengths $lengths, $missing scan flip-flops in no chain [join [lrange $broken 0 4] {, }]"
}

# Encoder density in square bins where encoder cells hold most of the cell
# area, fill left out
set bin [expr {round($flow::density_bin * $dbu)}]
proc spread {array_name box} {
    upvar 1 $array_name area bin bin
    for {set cx [expr {[$box xMin] / $bin}]} {$cx * $bin < [$box xMax]} {incr cx} {
        for {set cy [expr {[$box yMin] / $bin}]} {$cy * $bin < [$box yMax]} {incr cy} {
            set dx [expr {min([$box xMax], ($cx + 1) * $bin) - max([$box xMin], $cx * $bin)}]
            set dy [expr {min([$box yMax], ($cy + 1) * $bin) - max([$box yMin], $cy * $bin)}]
            if {![info exists area($cx,$cy)]} {
                set area($cx,$cy) 0.0
            }
            set area($cx,$cy) [expr {$area($cx,$cy) + double($dx) * $dy}]
        }
    }
}
foreach row [$block getRows] {
    spread room [$row getBBox]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced] || [[$inst getMaster] getType] eq "CORE_SPACER"} continue
    spread cells [$inst getBBox]
    if {[string match $flow::encoder_cells [$inst getName]]} {
        spread encoder [$inst getBBox]
    }
}
set densities {}
set weighted 0.0
set total_room 0.0
foreach key [array names encoder] {
    if {$room($key) < 0.25 * $bin * $bin || $encoder($key) < 0.5 * $cells($key)} continue
    set density [expr {$cells($key) / $room($key)}]
    lappend densities $density
    set weighted [expr {$weighted + $cells($key)}]
    set total_room [expr {$total_room + $room($key)}]
}
if {[llength $densities] == 0} {
    result 0 encoder_density "no bin holds mostly encoder cells"
} else {
    set densities [lsort -real $densities]
    set mean [expr {$weighted / $total_room}]
    set detail [format "mean %.1f%% over %d bins of %.1f um, 90th percentile %.1f%%, peak %.1f%%, limit %.0f%%" \
        [expr {100 * $mean}] [llength $densities] $flow::density_bin \
        [expr {100 * [lindex $densities [expr {int(0.9 * [llength $densities])}]]}] \
        [expr {100 * [lindex $densities end]}] [expr {100 * $encoder_density_limit}]]

    # The limit keeps room at placement for the ECO's cells, so a layout after
    # an ECO is measured but not judged where CHECK_DENSITY is routed
    if {[info exists env(CHECK_DENSITY)] && $env(CHECK_DENSITY) eq "routed"} {
        incr unchecked
        puts "NOT CHECKED encoder_density: $detail, on a layout after an ECO; the limit holds at placement"
    } else {
        result [expr {$mean <= $encoder_density_limit}] encoder_density $detail
    }
}

puts "$passed passed, $failed failed"
if {$unchecked} {
    puts "$unchecked not checked"
}
exit [expr {$failed > 0}]
