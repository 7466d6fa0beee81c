# SLVT share of a layout
#
# Usage: CHECK_DEF=LAYOUT.def openroad -exit scripts/slvt_share.tcl

set slvt_limit_pct 32.0

source scripts/kit_views.tcl

proc fail {message} {
    puts "FAIL slvt: $message"
    exit 1
}

proc check {} {
    global env slvt_limit_pct

    # Read the kit and the layout
    if {![info exists env(CHECK_DEF)]} {
        fail "CHECK_DEF is not set"
    }
    set def_file $env(CHECK_DEF)
    if {![file isfile $def_file]} {
        fail "missing layout $def_file"
    }
    read_kit_lef
    puts "slvt: reading $def_file"
    read_def $def_file
    set block [ord::get_db_block]

    # Count instances by threshold voltage
    #
    # Macros, fill, decap and well taps have no threshold voltage of their own
    # and stay out of the total. Any other master must carry a known suffix.
    set count [dict create SLVT 0 LVT 0 RVT 0 macro 0 physical 0]
    set unknown {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock]} {
            dict incr count macro
        } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            dict incr count physical
        } elseif {[string match *_ASAP7_75t_SL $name]} {
            dict incr count SLVT
        } elseif {[string match *_ASAP7_75t_L $name]} {
            dict incr count LVT
        } elseif {[string match *_ASAP7_75t_R $name]} {
            dict incr count RVT
        } else {
            lappend unknown $name
        }
    }
    set unknown [lsort -unique $unknown]
    if {[llength $unknown] > 0} {
        fail "no threshold voltage for [llength $unknown] masters: [lrange $unknown 0 9]"
    }

    # Report the shares
    set cells [expr {[dict get $count SLVT] + [dict get $count LVT] + [dict get $count RVT]}]
    if {$cells == 0} {
        fail "no standard cells in $def_file"
    }
    puts [format "slvt: %d standard cells, %d macros and %d fill, decap and tap cells left out" \
        $cells [dict get $count macro] [dict get $count physical]]
    foreach vt {SLVT LVT RVT} {
        set share($vt) [expr {100.0 * [dict get $count $vt] / $cells}]
        puts [format "slvt: %-4s %7d instances %6.2f%%" $vt [dict get $count $vt] $share($vt)]
    }

    set figure [format "%.2f%% of %d instances are SLVT (limit %.0f%%), LVT %.2f%%, RVT %.2f%%" \
        $share(SLVT) $cells $slvt_limit_pct $share(LVT) $share(RVT)]
    if {$share(SLVT) > $slvt_limit_pct} {
        fail $figure
    }
    puts "PASS slvt: $figure"
}

if {[catch {check} message]} {
    fail "check stopped: $message"
}
exit 0
