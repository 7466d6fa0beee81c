# Power breakdown of a routed layout

source scripts/kit_views.tcl

set min_annotated_pct 95.0
set units {
    encoders "scrambler and mapper" distributor "lane lock" deskew crossbar control
    "ingress FIFO" "transmit lane map" "alignment control" "receive lane clock gates"
    "clock tree" unattributed
}
set groups {
    "clock trunk buffers" "clock tree buffers" "register-file clock buffers" "clock gates"
    sequential combinational "register files"
}

proc fail {message} {
    global corner
    puts "FAIL power_breakdown $corner: $message"
    exit 1
}

proc plain {name} {
    return [string map {\\ ""} $name]
}

# Unit of a cell from its hierarchical name, or "" where the name holds none
proc unit_of_name {name} {
    foreach {pattern unit} {
        {^clk_trunk_buffer_}                        "clock tree"
        {^clkbuf_}                                  "clock tree"
        {^clk_regfile_buffer_}                      "clock tree"
        {^u_tx\.g_encoder\[\d+\]\.}                 encoders
        {^u_tx\.u_(scrambler|mapper)\.}             "scrambler and mapper"
        {^u_tx\.u_distributor\.}                    distributor
        {^u_tx\.u_fifo\.}                           "ingress FIFO"
        {^u_tx\.u_lane_map\.}                       "transmit lane map"
        {^u_rx\.g_stream\[\d+\]\.u_lock\.}          "lane lock"
        {^u_rx\.g_stream\[\d+\]\.u_deskew\.}        deskew
        {^u_rx\.g_stream\[\d+\]\.u_clock_gate\.}    "receive lane clock gates"
        {^u_rx\.u_crossbar\.}                       crossbar
        {^u_rx\.u_align\.}                          "alignment control"
        {^u_(control|reset_core|reset_fabric)\.}    control
    } {
        if {[regexp $pattern $name]} {
            return $unit
        }
    }
    return ""
}

# Unit of a cell without one in its name, from the cells that it drives
#
# Each driven pin votes for the unit of its cell. Where that cell has no unit
# in its name either, the vote follows it further. The unit with most votes
# wins, and a tie goes to the unit listed first.
proc unit_by_fanout {inst} {
    global name_unit fanout_unit visiting units
    set name [plain [$inst getName]]
    if {[dict exists $fanout_unit $name]} {
        return [dict get $fanout_unit $name]
    }
    if {[dict exists $visiting $name]} {
        return ""
    }
    dict set visiting $name 1
    set votes [dict create]
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach sink [$net getITerms] {
            if {![$sink isInputSignal]} {
                continue
            }
            set sink_inst [$sink getInst]
            set sink_name [plain [$sink_inst getName]]
            if {[dict exists $name_unit $sink_name]} {
                set unit [dict get $name_unit $sink_name]
            } else {
                set unit [unit_by_fanout $sink_inst]
            }
            if {$unit ne ""} {
                dict incr votes $unit
            }
        }
    }
    set best ""
    set best_votes 0
    foreach unit $units {
        if {[dict exists $votes $unit] && [dict get $votes $unit] > $best_votes} {
            set best $unit
            set best_votes [dict get $votes $unit]
        }
    }
    dict unset visiting $name
    dict set fanout_unit $name $best
    return $best
}

# Unit of a cell that drives no unit, from the cells that drive it
proc unit_by_fanin {inst} {
    global name_unit fanin_unit visiting
    set name [plain [$inst getName]]
    if {[dict exists $fanin_unit $name]} {
        return [dict get $fanin_unit $name]
    }
    if {[dict exists $visiting $name]} {
        return ""
    }
    dict set visiting $name 1
    set best ""
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} {
            continue
        }
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} {
                continue
            }
            set driver_inst [$driver getInst]
            set driver_name [plain [$driver_inst getName]]
            if {[dict exists $name_unit $driver_name]} {
                set best [dict get $name_unit $driver_name]
            } else {
                set best [unit_by_fanin $driver_inst]
            }
            if {$best ne ""} {
                break
            }
        }
        if {$best ne ""} {
            break
        }
    }
    dict unset visiting $name
    dict set fanin_unit $name $best
    return $best
}

proc add_power {table_name row values} {
    upvar #0 $table_name table
    if {![dict exists $table $row]} {
        dict set table $row {0 0.0 0.0 0.0 0.0}
    }
    lassign [dict get $table $row] count internal switching leakage total
    lassign $values value_internal value_switching value_leakage value_total
    dict set table $row [list [expr {$count + 1}] [expr {$internal + $value_internal}] \
        [expr {$switching + $value_switching}] [expr {$leakage + $value_leakage}] [expr {$total + $value_total}]]
}

# Blank internal, switching and total away from TT, where no parasitics are read
proc dynamic_blank {values} {
    global corner
    if {$corner eq "TT"} {
        return $values
    }
    return [list "" "" [lindex $values 2] ""]
}

# Total of a SPEF file's net capacitances, in pF
proc spef_capacitance {file} {
    set spef [open $file]
    set total 0.0
    set unit ""
    while {[gets $spef line] >= 0} {
        if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> scale unit]} {
            if {$unit ne "PF" || $scale != 1} {
                close $spef
                fail "unexpected capacitance unit $scale $unit in $file"
            }
        } elseif {[regexp {^\*D_NET\s+\S+\s+(\S+)} $line -> capacitance]} {
            set total [expr {$total + $capacitance}]
        }
    }
    close $spef
    if {$unit eq ""} {
        fail "no capacitance unit in $file"
    }
    return $total
}

proc milliwatts {watts} {
    return [format %.6f [expr {$watts * 1e3}]]
}

proc breakdown {} {
    global env corner min_annotated_pct units groups name_unit fanout_unit fanin_unit visiting
    global group_power unit_power regfile_power

    # Take the arguments
    foreach name {POWER_DEF POWER_CORNER POWER_LIB_DIR POWER_SAIF POWER_OUT} {
        if {![info exists env($name)] || $env($name) eq ""} {
            fail "$name is not set"
        }
    }
    if {$corner ni {SS TT FF}} {
        fail "unknown corner $corner"
    }
    set def_file $env(POWER_DEF)
    set lib_dir $env(POWER_LIB_DIR)
    set saif_file $env(POWER_SAIF)
    set out_dir $env(POWER_OUT)
    foreach file [list $def_file $saif_file] {
        if {![file isfile $file]} {
            fail "missing file $file"
        }
    }
    if {$corner eq "TT"} {
        if {![info exists env(POWER_SPEF)] || ![file isfile $env(POWER_SPEF)]} {
            fail "the typical corner needs the router's TT parasitics in POWER_SPEF"
        }
        if {![info exists env(POWER_RC_RULES)] || ![file isfile $env(POWER_RC_RULES)]} {
            fail "the typical corner needs the layout kit's extraction rules in POWER_RC_RULES"
        }
    }
    set scope fxo_tb/dut
    if {[info exists env(POWER_SCOPE)]} {
        set scope $env(POWER_SCOPE)
    }
    set sdc_file constraints/fxo_func.sdc
    if {[info exists env(POWER_SDC)]} {
        set sdc_file $env(POWER_SDC)
    }
    file mkdir $out_dir

    # Read the kit and the layout
    read_kit_lef
    puts "power_breakdown $corner: reading $def_file"
    read_def $def_file

    # Read this corner's Liberty
    suppress_message STA 1212
    read_corner_liberty $lib_dir $corner

    # Read the register files' typical view, which stands in at every corner
    #
    # Its read data is timed from rclk as a clocked arc, but the cell has no
    # flip-flop model, so the timer's activity propagation never reaches the
    # read data and leaves those pins and the cells behind them at zero
    # whatever the SAIF says. A copy with that arc made combinational is read
    # instead.
    set macro_libs [glob -nocomplain $lib_dir/fakeregfile_*.lib]
    if {[llength $macro_libs] == 0} {
        fail "no register-file Liberty in $lib_dir"
    }
    file mkdir $out_dir/liberty
    foreach macro_lib $macro_libs {
        set original [open $macro_lib]
        set text [read $original]
        close $original
        set arcs [regsub -all {timing_type\s*:\s*rising_edge\s*;} $text "timing_type : combinational ;" text]
        if {$arcs != 1} {
            fail "expected one clocked read arc in $macro_lib, found $arcs"
        }
        set power_lib $out_dir/liberty/[file tail $macro_lib]
        set copy [open $power_lib w]
        puts -nonewline $copy $text
        close $copy
        read_liberty $power_lib
    }
    puts "power_breakdown $corner: Liberty from $lib_dir, register files' read arc made combinational"

    # Take the drivers, loads and constants, and remove the clocks
    #
    # With the combinational read arc a clock would spread through the
    # register files onto the read data, and the timer replaces the activity
    # of every clock pin by the clock's own. Without clocks each pin keeps
    # the simulated activity, gated clocks included.
    read_sdc $sdc_file
    delete_clock [all_clocks]

    # Extract the wires with the kit's rules
    #
    # The router's own extraction of the same layout and rules holds about
    # 10% more wire capacitance, so its SPEF is only summed for comparison.
    if {$corner eq "TT"} {
        puts "power_breakdown $corner: extracting with $env(POWER_RC_RULES)"
        extract_parasitics -ext_model_file $env(POWER_RC_RULES)
        write_spef $out_dir/extracted_TT.spef
        read_spef $out_dir/extracted_TT.spef
    }

    # Annotate the workload's activity
    #
    # A pin counts as annotated only where the activity that the timer uses
    # for it comes from the file. The timer fills a pin that the file leaves
    # out, or that its propagation does not reach, with a default or zero,
    # so too small a share fails the run.
    puts "power_breakdown $corner: activity from $saif_file, scope $scope"
    read_saif -scope $scope $saif_file
    set origins [dict create]
    foreach pin [get_pins -hierarchical *] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
            continue
        }
        dict incr origins [lindex [get_property $pin activity] 2]
    }
    set annotated 0
    set pins 0
    dict for {origin count} $origins {
        incr pins $count
        if {$origin in {saif vcd}} {
            incr annotated $count
        }
    }
    if {$pins == 0} {
        fail "no connected pins in the layout"
    }
    puts "power_breakdown $corner: activity origins: $origins"
    set annotated_pct [expr {100.0 * $annotated / $pins}]
    set annotated_figure [format "%d of %d pins annotated (%.2f%%)" $annotated $pins $annotated_pct]
    puts "power_breakdown $corner: $annotated_figure"
    if {$annotated_pct < $min_annotated_pct} {
        fail "$annotated_figure, below the $min_annotated_pct% floor"
    }

    # Find each cell's unit by its name
    set block [ord::get_db_block]
    set name_unit [dict create]
    set added {}
    set physical [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [plain [$inst getName]]
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            dict set physical $name 1
            continue
        }
        set unit [unit_of_name $name]
        if {$unit eq ""} {
            lappend added $inst
        } else {
            dict set name_unit $name $unit
        }
    }
    puts "power_breakdown $corner: [dict size $name_unit] cells named in a unit, [llength $added] to attribute,\
        [dict size $physical] fill and tap cells left out"

    # Attribute the other cells by their connections
    set fanout_unit [dict create]
    set fanin_unit [dict create]
    set visiting [dict create]
    set attributed [dict create]
    set by_rule [dict create fanout 0 fanin 0 none 0]
    foreach inst $added {
        set unit [unit_by_fanout $inst]
        if {$unit ne ""} {
            dict incr by_rule fanout
        } else {
            set unit [unit_by_fanin $inst]
            if {$unit ne ""} {
                dict incr by_rule fanin
            } else {
                set unit unattributed
                dict incr by_rule none
            }
        }
        dict set attributed [plain [$inst getName]] $unit
    }
    set unattributed [dict keys [dict filter $attributed value unattributed]]
    if {[llength $unattributed] > 0} {
        puts "power_breakdown $corner: unattributed cells: [lrange $unattributed 0 9]"
    }
    puts "power_breakdown $corner: attributed [dict get $by_rule fanout] by fanout, [dict get $by_rule fanin] by fan-in,\
        [dict get $by_rule none] unattributed"

    # Collect the flip-flops and latches
    set registers [dict create]
    foreach register [all_registers -cells] {
        dict set registers [get_full_name $register] 1
    }
    if {[dict size $registers] == 0} {
        fail "no registers in the layout"
    }

    # Sum the power of every cell by group and unit
    puts "power_breakdown $corner: computing power"
    set scene [sta::cmd_scene]
    set design [sta::design_power $scene]
    set group_power [dict create]
    set unit_power [dict create]
    set regfile_power [dict create]
    set cells 0
    foreach inst [get_cells *] {
        set name [get_full_name $inst]
        if {[dict exists $physical $name]} {
            continue
        }
        set lib_cell [get_property $inst liberty_cell]
        if {$lib_cell eq "" || $lib_cell eq "NULL"} {
            fail "cell $name has no Liberty view"
        }
        incr cells
        set master [get_property $inst ref_name]
        set power [sta::instance_power $inst $scene]
        if {[string match fakeregfile_* $master]} {
            set group "register files"
        } elseif {[string match ICG* $master]} {
            set group "clock gates"
        } elseif {[string match clk_trunk_buffer_* $name]} {
            set group "clock trunk buffers"
        } elseif {[string match clkbuf_* $name]} {
            set group "clock tree buffers"
        } elseif {[string match clk_regfile_buffer_* $name]} {
            set group "register-file clock buffers"
        } elseif {[dict exists $registers $name]} {
            set group sequential
        } else {
            set group combinational
        }
        add_power group_power $group $power
        if {[dict exists $name_unit $name]} {
            set unit [dict get $name_unit $name]
        } elseif {[dict exists $attributed $name]} {
            set unit [dict get $attributed $name]
        } else {
            fail "cell $name has power but no unit"
        }
        add_power unit_power $unit $power
        if {$group eq "register files"} {
            add_power regfile_power $unit $power
        }
    }

    # Hold the cells' sum to the timer's own total
    set total 0.0
    dict for {group values} $group_power {
        set total [expr {$total + [lindex $values 4]}]
    }
    set design_total [lindex $design 3]
    if {$design_total <= 0.0 || abs($total - $design_total) > 1e-4 * $design_total} {
        fail "the cells sum to [milliwatts $total] mW, the design to [milliwatts $design_total] mW"
    }
    puts [format "power_breakdown %s: %d cells, total %.3f mW" $corner $cells [expr {$total * 1e3}]]

    # Write the table
    set tsv_file $out_dir/power_$corner.tsv
    set tsv [open $tsv_file w]
    puts $tsv [join {corner table row cells internal_mw switching_mw leakage_mw total_mw} "\t"]
    foreach {table_name rows} [list group_power $groups unit_power $units regfile_power $units] {
        set table [set $table_name]
        foreach row $rows {
            if {![dict exists $table $row]} {
                continue
            }
            set values [lmap value [lrange [dict get $table $row] 1 end] {milliwatts $value}]
            puts $tsv [join [list $corner [lindex [split $table_name _] 0] $row [lindex [dict get $table $row] 0] \
                {*}[dynamic_blank $values]] "\t"]
        }
    }
    set values [lmap value [lrange $design 0 3] {milliwatts $value}]
    puts $tsv [join [list $corner design total "" {*}[dynamic_blank $values]] "\t"]

    puts $tsv [join [list $corner annotation pins $pins $annotated "" "" [format %.2f $annotated_pct]] "\t"]
    close $tsv
    puts "power_breakdown $corner: wrote $tsv_file"

    # Compare the extracted wire capacitance with the router's
    if {$corner eq "TT"} {
        set wire [open $out_dir/wire_TT.tsv w]
        puts $wire [join {source capacitance_pf} "\t"]
        foreach {source file} [list extracted $out_dir/extracted_TT.spef router $env(POWER_SPEF)] {
            set capacitance [spef_capacitance $file]
            puts $wire [join [list $source [format %.4f $capacitance]] "\t"]
            puts [format "power_breakdown %s: %s wire capacitance %.3f pF" $corner $source $capacitance]
        }
        close $wire
    }
    if {$corner eq "TT"} {
        puts [format "PASS power_breakdown %s: total %.3f mW, %s" $corner [expr {$total * 1e3}] $annotated_figure]
    } else {
        puts [format "PASS power_breakdown %s: leakage %.3f mW, %s" $corner [expr {[lindex $design 2] * 1e3}] \
            $annotated_figure]
    }
}

set corner [expr {[info exists env(POWER_CORNER)] ? $env(POWER_CORNER) : "?"}]
if {[catch {breakdown} message]} {
    fail "breakdown stopped: $message"
}
exit 0
