# Macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# List the instances of a master by the first index in their names
proc macros_by_lane {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} {
            continue
        }
        if {![regexp {\[(\d+)\\?\]} [$inst getName] -> lane]} {
            error "macro [$inst getName] has no lane index in its name"
        }
        lappend found [list $lane $inst]
    }
    return [lsort -integer -index 0 $found]
}

# Give a master's width and height in um
proc master_size {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# Place one macro, pins facing the channel on the given side
proc place_facing {inst x y pin_side} {
    set orientation [expr {$pin_side eq "left" ? "R0" : "MY"}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

# Place the deskew macros
#
# Lane p of the receive pins is split into streams 2p and 2p+1. Stream 2p sits
# in the north row and stream 2p+1 in the south row, both in column p, so the
# lane's pins lie straight above its two macros. Columns pair up across a
# shared channel that both pin edges face. The rows end at the east edge, and
# the transmit region takes the width west of them.
set deskew [macros_by_lane $deskew_master]
set pairs [expr {[llength $deskew] / 4}]
if {$pairs == 0 || [llength $deskew] % 4} {
    error "the deskew rows need a multiple of four $deskew_master instances, found [llength $deskew]"
}
lassign [master_size $deskew_master] deskew_width deskew_height
set pair_width [expr {2 * $deskew_width + $deskew_channel}]
set receive_span [expr {$pairs * $pair_width + ($pairs - 1) * 2 * $macro_halo}]
set column_left [expr {$die_width - $edge_clearance - $receive_span}]
set receive_left [expr {$column_left - $macro_halo}]
puts [format "receive region from x = %.1f um, %.0f%% of the width" $receive_left [expr {100 * (1 - $receive_left / $die_width)}]]

set north_y [expr {$die_height - $edge_clearance - $deskew_height}]
set south_y $edge_clearance
foreach entry $deskew {
    lassign $entry stream inst
    set column [expr {$stream / 2}]
    set pair [expr {$column / 2}]
    set x [expr {$column_left + $pair * ($pair_width + 2 * $macro_halo)}]
    if {$column % 2} {
        set x [expr {$x + $deskew_width + $deskew_channel}]
        set side left
    } else {
        set side right
    }
    set y [expr {$stream % 2 ? $south_y : $north_y}]
    place_facing $inst $x $y $side
}

# Place the FIFO macros
#
# The macros stand in a row near the south edge of the transmit region, in
# facing pairs, and an odd last one faces a channel of its own.
set fifo [macros_by_lane $fifo_master]
lassign [master_size $fifo_master] fifo_width fifo_height
set count [llength $fifo]
set fifo_span [expr {$count * $fifo_width + ($count + 1) / 2 * $fifo_channel + ($count - 1) / 2 * 2 * $macro_halo}]
set transmit_width [expr {$receive_left - $edge_clearance}]
set x [expr {$edge_clearance + ($transmit_width - $fifo_span) / 2}]
if {$x < $edge_clearance} {
    error "FIFO row needs [format %.1f $fifo_span] um, more than the transmit region holds"
}
set y [expr {$edge_clearance + $fifo_lift}]
foreach entry $fifo {
    lassign $entry index inst
    if {$index % 2} {
        place_facing $inst $x $y left
        set x [expr {$x + $fifo_width + 2 * $macro_halo}]
    } else {
        place_facing $inst $x $y right
        set x [expr {$x + $fifo_width + $fifo_channel}]
    }
}

# Report the macro places
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lassign [$inst getLocation] x y
        puts [format "macro %-45s %-6s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
}
