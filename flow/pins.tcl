# Pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

proc bits {name first count} {
    set names {}
    for {set i $first} {$i < $first + $count} {incr i} {
        lappend names "$name\[$i\]"
    }
    return $names
}

# Widen a macro's span by half of the channel that its pins face
proc channel_span {inst channel} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set left [expr {[$box xMin] / double($dbu)}]
    set right [expr {[$box xMax] / double($dbu)}]
    if {[$inst getOrient] eq "MY"} {
        set right [expr {$right + $channel / 2}]
    } else {
        set left [expr {$left - $channel / 2}]
    }
    format "%.3f-%.3f" $left $right
}

proc constrain {names region} {
    set_io_pin_constraint -pin_names $names -region $region -group -order
}

set lanes [expr {[llength [get_ports serdes_tx_data*]] / 40}]

# Spread the transmit lanes along the north edge of the transmit region, lane 0 at the west
set slice [expr {($receive_left - $edge_clearance) / $lanes}]
for {set p 0} {$p < $lanes} {incr p} {
    set left [expr {$edge_clearance + $p * $slice}]
    constrain [bits serdes_tx_data [expr {40 * $p}] 40] [format "top:%.3f-%.3f" $left [expr {$left + $slice}]]
}

# Put each receive lane straight above the north deskew macro of its even stream
foreach entry [macros_by_lane $deskew_master] {
    lassign $entry stream inst
    if {$stream % 2 == 0} {
        set p [expr {$stream / 2}]
        constrain [bits serdes_rx_data [expr {40 * $p}] 40] top:[channel_span $inst $deskew_channel]
    }
}

# Put the framer words below the FIFO macro that stores them, and the controls west of them
foreach entry [macros_by_lane $fifo_master] {
    lassign $entry index inst
    set width [expr {min(64, [llength [get_ports otu_data*]] - 64 * $index)}]
    constrain [bits otu_data [expr {64 * $index}] $width] bottom:[channel_span $inst $fifo_channel]
}
constrain {otu_valid otu_sof otu_ready} [format "bottom:%.3f-%.3f" $edge_clearance [expr {$edge_clearance + 4.0}]]

# Spread the decoder streams along the east edge, in the band between the deskew rows
lassign [master_size $deskew_master] deskew_width deskew_height
set band_bottom [expr {$edge_clearance + $deskew_height + $macro_halo}]
set band_top [expr {$die_height - $edge_clearance - $deskew_height - $macro_halo}]
set streams [llength [get_ports dec_valid*]]
set slice [expr {($band_top - $band_bottom) / $streams}]
for {set c 0} {$c < $streams} {incr c} {
    set bottom [expr {$band_bottom + $c * $slice}]
    set names [concat [bits dec_data [expr {80 * $c}] 80] "dec_valid\[$c\]" "dec_cw_start\[$c\]"]
    constrain $names [format "right:%.3f-%.3f" $bottom [expr {$bottom + $slice}]]
}

# Put control, fabric clock, resets and scan mid-way up the west edge
set bottom [expr {($die_height - $control_pin_span - $scan_pin_span) / 2}]
set top [expr {$bottom + $control_pin_span}]
set west [concat [lmap port [get_ports ahb_*] {get_name $port}] clk_fabric rst_fabric_n rst_core_n scan_en]
constrain $west [format "left:%.3f-%.3f" $bottom $top]
set chains [llength [get_ports scan_in*]]
constrain [concat [bits scan_in 0 $chains] [bits scan_out 0 $chains]] [format "left:%.3f-%.3f" $top [expr {$top + $scan_pin_span}]]

# Bring the core clock in at the south-west corner
constrain clk_core [format "left:%.3f-%.3f" $core_margin $clock_corner_offset]

# Place the pins, or keep those of a released layout where its pin order puts
# them, so that a new run of a handed-over block keeps its interface. The pin
# sizes are the ones that place_pins gives.
if {[info exists env(FLOW_PIN_ORDER)] && $env(FLOW_PIN_ORDER) ne ""} {
    set file [open $env(FLOW_PIN_ORDER)]
    set placed 0
    foreach line [split [read $file] "\n"] {
        if {$line eq "" || [string match "#*" $line] || [string match "port,*" $line]} {
            continue
        }
        lassign [split $line ","] name direction edge order layer x y
        set size [expr {$layer eq $pin_ver_layer ? {0.024 0.084} : {0.084 0.024}}]
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -placed_status
        incr placed
    }
    close $file
    set signals 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    if {$placed != $signals} {
        error "$env(FLOW_PIN_ORDER) places $placed pins, the block has $signals"
    }
    puts "pins: $placed pins kept as in $env(FLOW_PIN_ORDER)"
} else {
    place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -corner_avoidance 0 -min_distance 2 \
        -min_distance_in_tracks
}
