# Starting utilization and outline of a floorplan
#
# Usage: CHECK_DEF=FLOORPLAN.def openroad -exit scripts/utilization.tcl

# The band leaves room for netlist changes after the outline is frozen.
set utilization_target_pct 58.0
set utilization_band_pct 3.0
set aspect_target 1.5
set aspect_tolerance 0.03

proc fail {message} {
    puts "FAIL utilization: $message"
    exit 1
}

proc check {} {
    global env utilization_target_pct utilization_band_pct aspect_target aspect_tolerance

    # Read the kit and the floorplan
    if {![info exists env(CHECK_DEF)]} {
        fail "CHECK_DEF is not set"
    }
    set def_file $env(CHECK_DEF)
    if {![file isfile $def_file]} {
        fail "missing floorplan $def_file"
    }
    set lef_dir $env(FLOW_HOME)/platforms/asap7/lef
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro_lef [glob $lef_dir/fakeregfile_*.lef] {
        read_lef $macro_lef
    }
    puts "utilization: reading $def_file"
    read_def $def_file
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # Sum the areas
    #
    # Taps and fill come with the floorplan, not the netlist, so they stay out
    # of the starting utilization. A placed logic cell means that the layout is
    # past the floorplan, where buffers and sizing have changed the area.
    set cell_area 0.0
    set macro_area 0.0
    set physical_area 0.0
    set cells 0
    set macros 0
    set placed 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
        if {[$master isBlock]} {
            incr macros
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            set physical_area [expr {$physical_area + $area}]
        } else {
            incr cells
            set cell_area [expr {$cell_area + $area}]
            if {[$inst isPlaced]} {
                incr placed
            }
        }
    }
    if {$cells == 0} {
        fail "no standard cells in $def_file"
    }
    if {$placed > 0} {
        fail "$def_file is past the floorplan: $placed of $cells standard cells are placed"
    }

    set die [$block getDieArea]
    set core [$block getCoreArea]
    set die_width [expr {[$die dx] / double($dbu)}]
    set die_height [expr {[$die dy] / double($dbu)}]
    set core_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]
    if {$core_area <= 0.0 || $die_height <= 0.0} {
        fail "no core or die area in $def_file"
    }
    puts [format "utilization: die %.3f x %.3f um, core %.1f um2" $die_width $die_height $core_area]
    puts [format "utilization: %d cells %.1f um2, %d macros %.1f um2, taps and fill %.1f um2" \
        $cells $cell_area $macros $macro_area $physical_area]

    # Judge utilization and aspect ratio
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    set with_taps [expr {100.0 * ($cell_area + $macro_area + $physical_area) / $core_area}]
    set aspect [expr {$die_width / $die_height}]
    puts [format "utilization: %.2f%% of the core, %.2f%% with taps and fill" $utilization $with_taps]
    puts [format "utilization: aspect ratio %.4f : 1 (width over height)" $aspect]

    set figure [format "start utilization %.2f%% (target %.0f +- %.0f), aspect %.3f:1 (target %.1f +- %.2f)" \
        $utilization $utilization_target_pct $utilization_band_pct $aspect $aspect_target $aspect_tolerance]
    if {abs($utilization - $utilization_target_pct) > $utilization_band_pct} {
        fail "utilization out of band, $figure"
    }
    if {abs($aspect - $aspect_target) > $aspect_tolerance} {
        fail "aspect ratio out of band, $figure"
    }
    puts "PASS utilization: $figure"
}

if {[catch {check} message]} {
    fail "check stopped: $message"
}
exit 0
