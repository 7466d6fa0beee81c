# Damaged layouts for the floorplan check
#
# Each fault is written as its own DEF beside a list of the check that must
# catch it. The damage is undone before the next fault.

namespace eval flow {
    source flow/settings.tcl
}
set platform_dir $flow::platform_dir
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $flow::flop_vts {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/$flow::fifo_master.lef
read_lef $platform_dir/lef/$flow::deskew_master.lef
read_def $env(FLOW_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $env(FLOW_OUT)
set faults {}

proc save {name check} {
    upvar out out faults faults
    write_def $out/$name.def
    lappend faults $name:$check
    puts "fault $name written, for $check"
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $flow::deskew_master} {
        set macro $inst
        break
    }
}

# Turn a deskew macro on its side
set orient [$macro getOrient]
$macro setPlacementStatus PLACED
$macro setOrient R90
save turned_macro macro_orientation
$macro setOrient $orient
$macro setPlacementStatus FIRM

# Slide a deskew macro into its channel
lassign [$macro getLocation] x y
set step [expr {round(($flow::deskew_channel - 4.0) * $dbu)}]
$macro setPlacementStatus PLACED
$macro setLocation [expr {[$macro getOrient] eq "MY" ? $x + $step : $x - $step}] $y
save narrow_channel macro_channels
$macro setLocation $x $y
$macro setPlacementStatus FIRM

# Move a receive lane pin to the south edge
set bpin [lindex [[$block findBTerm "serdes_rx_data\[0\]"] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set coords [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
odb::dbBox_destroy $box
set height [expr {[lindex $coords 3] - [lindex $coords 1]}]
odb::dbBox_create $bpin $layer [lindex $coords 0] 0 [lindex $coords 2] $height
save pin_on_wrong_edge pin_sides
odb::dbBox_destroy [lindex [$bpin getBoxes] 0]
odb::dbBox_create $bpin $layer {*}$coords

# Break a scan chain
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] ne "NULL"} {
        break
    }
}
set scan_input [[$inst findITerm SI] getNet]
[$inst findITerm SI] disconnect
save broken_chain scan_chains
[$inst findITerm SI] connect $scan_input

# Make a scan flip-flop SLVT, which the kit update bans, while RVT is allowed
set flop_master [$inst getMaster]
$inst swapMaster [[ord::get_db] findMaster [string map {_ASAP7_75t_L _ASAP7_75t_SL _ASAP7_75t_R _ASAP7_75t_SL} \
    [$flop_master getName]]]
save slvt_flop scan_flops
$inst swapMaster $flop_master

# Route a signal net over M8, above the signal layers
set net [[$inst findITerm SI] getNet]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [[[ord::get_db] getTech] findLayer M8] ROUTED
lassign [[$inst getBBox] xMin] x
$encoder addPoint $x [[$inst getBBox] yMin]
$encoder addPoint [expr {$x + 10 * $dbu}] [[$inst getBBox] yMin]
$encoder end
save wire_above_signal_layers signal_layers
odb::dbWire_destroy [$net getWire]

# Stretch the die out of its aspect ratio
set die [$block getDieArea]
set wider [odb::Rect]
$wider init [$die xMin] [$die yMin] [expr {[$die xMax] + 20 * $dbu}] [$die yMax]
$block setDieArea $wider
save stretched_die outline

set list [open $out/faults.txt w]
puts $list [join $faults \n]
close $list
