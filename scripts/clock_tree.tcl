# Clock insertion delay and skew at one corner
#
# Usage: CHECK_DEF=LAYOUT.def CHECK_CORNER=SS|TT|FF [CHECK_SPEF=FILE.spef] [CHECK_SDC=FILE.sdc]
#        [CHECK_LIB_DIR=DIR] [CHECK_INSERTION_PS=N] [CHECK_SKEW_PS=N] openroad -exit scripts/clock_tree.tcl

# The specification's limits on clk_core. A run may tighten them, never loosen them.
set insertion_limit_ps 380.0
set skew_limit_ps 60.0
set clock_name clk_core

# The specification sets no limit on clk_fabric, so its tree is measured and reported only.
set fabric_clock_name clk_fabric

source scripts/kit_views.tcl

proc fail {message} {
    global corner
    puts "FAIL clock_tree $corner: $message"
    exit 1
}

# Collect the clock pins of registers and register files on one clock
#
# The timer counts only the read clock of a register file as a register
# clock, so the clock pins of the register files are added by instance.
proc collect_sinks {clock} {
    set clock_name [get_name $clock]
    set sinks [dict create]
    foreach pin [all_registers -clock $clock -clock_pins] {
        dict set sinks [get_full_name $pin] $pin
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
            if {[get_property $pin is_clock] && $clock_name in [get_name [get_property $pin clocks]]} {
                dict set sinks [get_full_name $pin] $pin
            }
        }
    }
    return $sinks
}

# Read every sink's arrival, sorted by earliest and by latest
#
# A sink that the clock no longer reaches, such as one behind a stopped
# clock sense, still reads an arrival of 0, so the clock must be on the pin.
proc measure_arrivals {clock_name sinks} {
    set arrivals {}
    dict for {name pin} $sinks {
        set names {}
        foreach clock [get_property $pin clocks] {
            lappend names [get_name $clock]
        }
        if {$clock_name ni $names} {
            fail "$clock_name does not reach $name"
        }
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
            fail "no clock arrival at $name on $clock_name"
        }
        lappend arrivals [list $name $early $late]
    }
    return [list [lsort -real -index 1 $arrivals] [lsort -real -index 2 $arrivals]]
}

proc check {} {
    global env insertion_limit_ps skew_limit_ps clock_name fabric_clock_name corner

    # Take the arguments
    foreach name {CHECK_DEF CHECK_CORNER} {
        if {![info exists env($name)]} {
            fail "$name is not set"
        }
    }
    set def_file $env(CHECK_DEF)
    if {![file isfile $def_file]} {
        fail "missing layout $def_file"
    }
    if {$corner ni {SS TT FF}} {
        fail "unknown corner $corner"
    }
    foreach {name limit_name} {CHECK_INSERTION_PS insertion_limit_ps CHECK_SKEW_PS skew_limit_ps} {
        if {[info exists env($name)]} {
            set value $env($name)
            if {![string is double -strict $value] || $value > [set $limit_name]} {
                fail "$name = $value is not a number at most [set $limit_name]"
            }
            set $limit_name $value
        }
    }
    set sdc_file constraints/fxo_func.sdc
    if {[info exists env(CHECK_SDC)]} {
        set sdc_file $env(CHECK_SDC)
    }

    # Read the kit, the layout and this corner's views
    set platform_dir $env(FLOW_HOME)/platforms/asap7
    read_kit_lef
    puts "clock_tree $corner: reading $def_file"
    read_def $def_file

    # Silence the kit's warnings about timing groups from output pins, which the timer skips.
    suppress_message STA 1212
    set lib_dir $platform_dir/lib/NLDM
    if {[info exists env(CHECK_LIB_DIR)]} {
        set lib_dir $env(CHECK_LIB_DIR)
    }
    puts "clock_tree $corner: Liberty from $lib_dir"
    read_corner_liberty $lib_dir $corner

    # The register files have one typical view, which stands in at every corner.
    foreach macro_lib [glob $lib_dir/fakeregfile_*.lib] {
        read_liberty $macro_lib
    }
    read_sdc $sdc_file

    # Time both clocks as built, without derates
    #
    # Insertion delay and skew are properties of the tree, so the on-chip
    # variation derates of the constraints are taken off.
    unset_timing_derate
    set clock [get_clocks -quiet $clock_name]
    if {[llength $clock] != 1} {
        fail "no clock $clock_name in $sdc_file"
    }
    set_propagated_clock $clock
    set fabric_clock [get_clocks -quiet $fabric_clock_name]
    if {[llength $fabric_clock] != 1} {
        fail "no clock $fabric_clock_name in $sdc_file"
    }
    set_propagated_clock $fabric_clock

    # Annotate parasitics
    #
    # A placement estimate ignores routed wires, so a routed clock needs its SPEF.
    set block [ord::get_db_block]
    set routed 0
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {[info exists env(CHECK_SPEF)]} {
        set spef_file $env(CHECK_SPEF)
        if {![file isfile $spef_file]} {
            fail "missing parasitics $spef_file"
        }
        read_spef $spef_file
        set parasitics "SPEF"
    } elseif {$routed} {
        fail "the clock nets are routed: give their parasitics in CHECK_SPEF"
    } else {
        source $platform_dir/setRC.tcl
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
        set parasitics "placement estimate, clock wires as M5"
    }

    # Collect the sinks of both clocks
    set sinks [collect_sinks $clock]
    set macros 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            incr macros
        }
    }
    set macro_sinks 0
    dict for {name pin} $sinks {
        set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
        if {$master ne "NULL" && [$master isBlock]} {
            incr macro_sinks
        }
    }
    if {[dict size $sinks] == 0} {
        fail "no register clock pins on $clock_name"
    }
    if {$macros > 0 && $macro_sinks == 0} {
        fail "no register-file clock pins among the [dict size $sinks] sinks of $clock_name"
    }
    puts "clock_tree $corner: $clock_name [dict size $sinks] sinks, $macro_sinks of them on $macros register files"
    set fabric_sinks [collect_sinks $fabric_clock]
    if {[dict size $fabric_sinks] == 0} {
        fail "no register clock pins on $fabric_clock_name"
    }
    puts "clock_tree $corner: $fabric_clock_name [dict size $fabric_sinks] sinks"
    puts "clock_tree $corner: parasitics by $parasitics"

    # Refuse an unbuilt tree
    set bterm [$block findBTerm $clock_name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "no net on the $clock_name port"
    }
    set direct 0
    foreach pin [get_pins -quiet -of_objects [get_nets [[$bterm getNet] getName]]] {
        if {[dict exists $sinks [get_full_name $pin]]} {
            incr direct
        }
    }
    if {$direct > 0} {
        fail "no clock tree: the $clock_name port drives $direct register clock pins directly"
    }

    # Require parasitics on every clock net
    #
    # The timer treats a net that the SPEF leaves out as a bare wire of no
    # delay, which would make the tree look faster than it is.
    if {[info exists spef_file]} {
        set clock_nets [dict create]
        foreach net [$block getNets] {
            if {[$net getSigType] eq "CLOCK"} {
                dict set clock_nets [string map {\\ ""} [$net getName]] 1
            }
        }
        dict for {name pin} [dict merge $sinks $fabric_sinks] {
            dict set clock_nets [string map {\\ ""} [get_full_name [get_nets -of_objects $pin]]] 1
        }
        set names [dict create]
        set spef_nets [dict create]
        set spef [open $spef_file]
        while {[gets $spef line] >= 0} {
            if {[string index $line 0] ne "*"} {
                continue
            }
            if {[regexp {^\*D_NET\s+(\S+)} $line -> net]} {
                if {[dict exists $names $net]} {
                    set net [dict get $names $net]
                }
                dict set spef_nets [string map {\\ ""} $net] 1
            } elseif {[regexp {^(\*[0-9]+)\s+(\S+)} $line -> key net]} {
                dict set names $key $net
            }
        }
        close $spef
        set missing {}
        foreach net [dict keys $clock_nets] {
            if {![dict exists $spef_nets $net]} {
                lappend missing $net
            }
        }
        if {[llength $missing] > 0} {
            fail "[llength $missing] of [dict size $clock_nets] clock nets have no parasitics in $spef_file: [lrange $missing 0 4]"
        }
        puts "clock_tree $corner: [dict size $clock_nets] clock nets annotated from $spef_file"
    }

    # Measure every sink's insertion delay
    lassign [measure_arrivals $clock_name $sinks] by_early by_late
    set latest [lindex $by_late end]
    set earliest [lindex $by_early 0]
    set insertion [lindex $latest 2]
    set skew [expr {$insertion - [lindex $earliest 1]}]

    # Report the extremes
    puts [format "clock_tree %s: %s earliest %.1f ps at %s" $corner $clock_name [lindex $earliest 1] [lindex $earliest 0]]
    foreach entry [lrange [lreverse $by_late] 0 4] {
        puts [format "clock_tree %s: %s late %.1f ps at %s" $corner $clock_name [lindex $entry 2] [lindex $entry 0]]
    }

    # Report the fabric tree beside it, with no bar
    lassign [measure_arrivals $fabric_clock_name $fabric_sinks] by_early by_late
    set fabric_latest [lindex $by_late end]
    set fabric_earliest [lindex $by_early 0]
    set fabric_spread [expr {[lindex $fabric_latest 2] - [lindex $fabric_earliest 1]}]
    puts [format "clock_tree %s: %s earliest %.1f ps at %s" $corner $fabric_clock_name \
        [lindex $fabric_earliest 1] [lindex $fabric_earliest 0]]
    puts [format "clock_tree %s: %s latest %.1f ps at %s" $corner $fabric_clock_name \
        [lindex $fabric_latest 2] [lindex $fabric_latest 0]]
    puts [format "clock_tree %s: %s insertion %.1f ps, earliest %.1f ps, spread %.1f ps, %d sinks, no limit in the specification, reported only" \
        $corner $fabric_clock_name [lindex $fabric_latest 2] [lindex $fabric_earliest 1] $fabric_spread [dict size $fabric_sinks]]

    # Judge clk_core against its limits
    set figure [format "insertion %.1f ps (limit %.0f), skew %.1f ps (limit %.0f), %d sinks" \
        $insertion $insertion_limit_ps $skew $skew_limit_ps [dict size $sinks]]
    if {$insertion > $insertion_limit_ps || $skew > $skew_limit_ps} {
        fail $figure
    }
    puts "PASS clock_tree $corner: $figure"
}

set corner [expr {[info exists env(CHECK_CORNER)] ? $env(CHECK_CORNER) : "?"}]
if {[catch {check} message]} {
    fail "check stopped: $message"
}
exit 0
