# Flow gate session for one mode and corner

source flow/backend_settings.tcl
set mode $env(GATE_MODE)
set corner $env(GATE_CORNER)
set out $env(GATE_OUT)
set sdc_dir [expr {[info exists env(GATE_SDC_DIR)] ? $env(GATE_SDC_DIR) : "constraints"}]
file mkdir $out
set findings [open $out/findings_${mode}_$corner.txt w]

proc finding {key detail} {
    global findings
    puts $findings "$key\t$detail"
    puts "gate: FINDING $key: $detail"
}

# Read the layout, its parasitics and the constraints, noting every complaint about them
read_db $env(GATE_DB)
set ::clock_tree_built 1
log_begin $out/sdc_${mode}_$corner.log
read_scenes [list $mode] [list $corner] $sdc_dir
read_spef $env(GATE_SPEF_DIR)/fxo_$corner.spef
reread_modes [list $mode] $sdc_dir
log_end
set log [open $out/sdc_${mode}_$corner.log]
foreach line [split [read $log] \n] {
    if {[regexp {^\[(WARNING|ERROR) ([A-Z]+-[0-9]+)\] (.*)$} $line -> level code text]} {
        finding "fxo:sdc:$mode/$code" $text
    }
}
close $log
puts "gate: read $mode constraints at $corner"

# The specification's asynchronous inputs are the resets of design.json. Their
# bound is a set_max_delay, which the timer applies only to clocked starts, so
# check_setup lists them and the first stages of their synchronizers. These
# are shown and not counted, which is how sign-off judges them too.
set design [open design.json]
set asynchronous {}
foreach {match key body} [regexp -all -inline {"(reset|more_resets)"\s*:\s*(\{[^\}]*\}|\[[^\]]*\])} [read $design]] {
    foreach {match port} [regexp -all -inline {"port"\s*:\s*"([^"]+)"} $body] {
        lappend asynchronous $port
    }
}
close $design
if {![llength $asynchronous]} {
    error "no reset port found in design.json"
}

proc asynchronous_only {name} {
    global asynchronous
    if {[llength [get_ports -quiet $name]]} {
        return [expr {$name in $asynchronous}]
    }
    set starts [lmap start [get_fanin -to [get_pins $name] -startpoints_only -flat] {get_full_name $start}]
    return [expr {[llength $starts] && [llength [lmap start $starts {expr {$start in $asynchronous ? [continue] : $start}}]] == 0}]
}

# Constraints must leave no endpoint or input untimed
check_setup -verbose > $out/check_setup_${mode}_$corner.rpt
set report [open $out/check_setup_${mode}_$corner.rpt]
set kinds [dict create]
set kind ""
foreach line [split [read $report] \n] {
    if {[regexp {^Warning: (.*)$} $line -> text]} {
        set kind [string trim [regsub -all {[^a-z0-9]+} [string tolower [regsub {^There (is|are) [0-9]+ } $text {}]] _] _]
        dict set kinds $kind [list $text {} 0]
    } elseif {[regexp {^  (\S.*)$} $line -> name] && $kind ne ""} {
        lassign [dict get $kinds $kind] text names passed

        # Inputs that nothing reads are listed as endpoints here, though OpenSTA does not count them.
        if {$kind eq "unconstrained_endpoints" && [llength [get_ports -quiet $name]] \
            && [get_property [get_ports $name] direction] eq "input"} {
            dict set kinds $kind [list $text $names [incr passed]]
            continue
        }
        if {[asynchronous_only $name]} {
            puts "gate: asynchronous, not counted: $name ($kind)"
            dict set kinds $kind [list $text $names [incr passed]]
            continue
        }
        dict set kinds $kind [list $text [concat $names [list $name]] $passed]
    } elseif {[string trim $line] ne ""} {
        finding "fxo:constrained:$mode/unread" "check_setup line not understood: $line"
    }
}
close $report
dict for {kind entry} $kinds {
    lassign $entry text names passed
    if {![llength $names] && $passed} {
        continue
    }
    if {![llength $names]} {
        finding "fxo:constrained:$mode/$kind" $text
        continue
    }
    set shown [join [lrange $names 0 9] ", "]
    if {[llength $names] > 10} {
        append shown ", ..."
    }
    finding "fxo:constrained:$mode/$kind" "[llength $names] ([string map {_ " "} $kind]): $shown"
}
puts "gate: checked the constraints of $mode at $corner"

# Slack of the mode at the corner
set scene ${mode}_$corner
foreach {check side} {setup max hold min} {
    set slack [worst_slack -$side -scene $scene]
    if {$slack eq "" || ![string is double $slack]} {
        finding "fxo:slack:$check/$mode/$corner" "no $check slack could be read"
    } elseif {$slack < 0} {
        finding "fxo:slack:$check/$mode/$corner" [format "worst %s slack %.1f ps, total %.1f ps" $check $slack \
            [total_negative_slack -$side -scene $scene]]
    }
    puts [format "gate: %s %s at %s, worst slack %.1f ps" $mode $check $corner $slack]
}
report_checks -path_delay max -group_path_count 5 -format end > $out/setup_${mode}_$corner.rpt
report_checks -path_delay min -group_path_count 5 -format end > $out/hold_${mode}_$corner.rpt

# Layout checks, once
if {[info exists env(GATE_LAYOUT)] && $env(GATE_LAYOUT)} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set grid [$tech getManufacturingGrid]
    set core [$block getCoreArea]

    # Macros lie in the core, on the grid, in a legal orientation, fixed and apart
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            finding "fxo:macros:$name" "lies outside the core"
        }
        if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
            finding "fxo:macros:$name" "is off the manufacturing grid"
        }
        if {[$inst getOrient] ni {R0 MX MY R180}} {
            finding "fxo:macros:$name" "has orientation [$inst getOrient]"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            finding "fxo:macros:$name" "is [$inst getPlacementStatus], not fixed"
        }
    }
    for {set i 0} {$i < [llength $macros]} {incr i} {
        set a [[lindex $macros $i] getBBox]
        for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
            set b [[lindex $macros $j] getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                finding "fxo:macros:[[lindex $macros $i] getName]" "overlaps [[lindex $macros $j] getName]"
            }
        }
    }
    puts "gate: checked [llength $macros] macros"

    # A net never shares its name with an instance, which a Verilog netlist cannot hold
    set instance_names [dict create]
    foreach inst [$block getInsts] {
        dict set instance_names [$inst getName] 1
    }
    set clashes 0
    foreach net [$block getNets] {
        if {[dict exists $instance_names [$net getName]] && [incr clashes] <= 10} {
            finding "fxo:netlist:names" "net and instance both named [$net getName]"
        }
    }
    if {$clashes > 10} {
        finding "fxo:netlist:names" "[expr {$clashes - 10}] more names are shared by a net and an instance"
    }
    puts "gate: checked the names, $clashes shared by a net and an instance"

    # Cells stand legally
    if {[catch {check_placement -verbose -report_file_name $out/placement.rpt} message]} {
        finding "fxo:placement:legal" $message
    }
    puts "gate: checked the placement"

    # Every supply pin is on a supply net of its kind
    set loose 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $kind} {
                if {[incr loose] <= 10} {
                    finding "fxo:grid:supply" "[$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
                }
            }
        }
    }
    if {$loose > 10} {
        finding "fxo:grid:supply" "[expr {$loose - 10}] more supply pins are not on a supply net"
    }
    puts "gate: checked the supply pins"

    # Every signal net with two or more pins has wire, and a wire end or via of
    # the net lies on each of its pins. Breaks inside a net's own wire are left
    # to sign-off's trace.
    set unrouted 0
    set open_pins 0
    set decoder [odb::dbWireDecoder]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set terms [concat [$net getITerms] [$net getBTerms]]
        if {[llength $terms] < 2} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            if {[incr unrouted] <= 10} {
                finding "fxo:routing:unrouted" "[$net getName] has no wire"
            }
            continue
        }
        set points {}
        $decoder begin $wire
        while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
                lappend points [lrange [$decoder getPoint] 0 1]
            }
        }
        foreach term $terms {
            set box [$term getBBox]
            set reached 0
            foreach point $points {
                lassign $point x y
                if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                    set reached 1
                    break
                }
            }
            if {!$reached && [incr open_pins] <= 10} {
                set pin [expr {[string match *dbITerm* $term] ? "[[$term getInst] getName]/[[$term getMTerm] getName]" : [$term getName]}]
                finding "fxo:routing:opens" "no wire of [$net getName] reaches $pin"
            }
        }
    }
    if {$unrouted > 10} {
        finding "fxo:routing:unrouted" "[expr {$unrouted - 10}] more nets have no wire"
    }
    if {$open_pins > 10} {
        finding "fxo:routing:opens" "[expr {$open_pins - 10}] more pins have no wire"
    }
    puts "gate: checked the wires, $unrouted unrouted nets, $open_pins pins without wire"

    # The router's rule check finds nothing
    file delete $out/drc.rpt
    if {[catch {drt::check_drc -output_file $out/drc.rpt} message]} {
        finding "fxo:routing:violations" "the rule check stopped: [string range $message 0 200]"
    } elseif {![file exists $out/drc.rpt]} {
        finding "fxo:routing:violations" "the rule check wrote no report"
    } else {
        set report [open $out/drc.rpt]
        set rules [dict create]
        foreach line [split [read $report] \n] {
            if {[regexp {^violation type: (.*)$} $line -> rule]} {
                dict incr rules $rule
            }
        }
        close $report
        dict for {rule count} $rules {
            finding "fxo:routing:rules/[string map {" " _} $rule]" "$count violations"
        }
        puts "gate: checked the routing rules, [tcl::mathop::+ 0 {*}[dict values $rules]] violations"
    }
}

close $findings
puts "gate: session $mode $corner done"
