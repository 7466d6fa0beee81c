# Floorplan of fxo

source flow/setup.tcl

# Sum the synthesized area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "synthesized area: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# Size a die of the given aspect ratio whose core holds the area at the start
# utilization, unless the die is frozen
set core_needed [expr {($cell_area + $macro_area) / $start_utilization}]
set m $core_margin
set r $aspect_ratio
set b [expr {2.0 * $m * ($r + 1)}]
set die_height [expr {($b + sqrt($b * $b - 4.0 * $r * (4.0 * $m * $m - $core_needed))) / (2.0 * $r)}]

# Snap the core to whole rows and sites
set row_height 0.27
set site_width 0.054
set core_height [expr {round(($die_height - 2 * $m) / $row_height) * $row_height}]
set core_width [expr {round(($r * $die_height - 2 * $m) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $m}]
set die_height [expr {$core_height + 2 * $m}]
if {[llength $frozen_die] == 2} {
    lassign $frozen_die die_width die_height
    set core_width [expr {$die_width - 2 * $m}]
    set core_height [expr {$die_height - 2 * $m}]
}
puts [format "die %.3f x %.3f um, aspect %.4f, start utilization %.4f" $die_width $die_height \
    [expr {$die_width / $die_height}] [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $m $m [expr {$die_width - $m}] [expr {$die_height - $m}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

source flow/macros.tcl
source flow/pins.tcl

# Cut rows under the macro keep-outs and add well taps
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

report_design_area
write_db $env(FLOW_OUT)/fxo.odb
write_def $env(FLOW_OUT)/fxo.def
