# Final database, netlist, parasitics, GDS and timing reports

source flow/backend_settings.tcl
set out $env(FLOW_OUT)

# A report session reads the finished layout in one mode at one corner
if {[info exists env(FLOW_MODE)]} {
    set mode $env(FLOW_MODE)
    set corner $env(FLOW_CORNER)
    read_db $out/fxo.odb
    set ::clock_tree_built 1
    read_scenes [list $mode] [list $corner]
    read_spef $out/fxo_$corner.spef
    reread_modes [list $mode]

    set reports $out/timing/${mode}_$corner
    file mkdir $reports
    report_checks -path_delay max -group_path_count 20 -format end > $reports/setup_ends.rpt
    report_checks -path_delay min -group_path_count 20 -format end > $reports/hold_ends.rpt
    report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} \
        -format full_clock_expanded > $reports/setup_paths.rpt
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/hold_paths.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt
    report_clock_arrivals [list ${mode}_$corner] $reports/clock.rpt

    set summary [open $reports/summary.txt w]
    report_corner_slack final [list ${mode}_$corner] $summary

    # Report the encoder loop, whose margin the kit update spends
    if {$mode eq "func"} {
        set parity [get_cells $encoder_loop -filter "is_sequential == true"]
        report_checks -path_delay max -from $parity -to $parity -group_path_count 5 > $reports/encoder_loop.rpt
        set loop [lindex [find_timing_paths -from $parity -to $parity -path_delay max] 0]
        set line [format "final: %s encoder loop setup slack %.1f ps" ${mode}_$corner [get_property $loop slack]]
        puts $summary $line
        puts $line
    }
    close $summary
} else {
    read_db $env(FLOW_DB)
    set ::clock_tree_built 1
    read_scenes {func} {SS TT FF}
    source $layer_rc
    reread_modes {func}
    set block [ord::get_db_block]

    # Save the layout before extraction, which drops the router's patches from the session
    write_db $out/fxo.odb
    write_def $out/fxo.def

    # Write the netlist without fill and taps
    set physical_only [lsort -unique [lmap inst [$block getInsts] {
        expr {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP} ? [[$inst getMaster] getName] : [continue]}
    }]]
    write_verilog -remove_cells $physical_only $out/fxo.v

    # Extract once with the kit's rules, which hold one process corner for every timing corner
    extract_parasitics -ext_model_file $rc_rules
    foreach corner {SS TT FF} {
        write_spef $out/fxo_$corner.spef
    }

    # List what the layout stream reads
    set stream [open $out/stream.txt w]
    puts $stream "def [file normalize $out/fxo.def]"
    puts $stream "out [file normalize $out/fxo.gds]"
    puts $stream "lyt $gds_layer_map"
    puts $stream "allow_empty $gds_allow_empty"
    foreach lef $stream_lefs {
        puts $stream "lef $lef"
    }
    foreach gds $gds_libraries {
        puts $stream "gds $gds"
    }
    close $stream

    # Report the corners in the functional mode on the extracted wires
    foreach corner {SS TT FF} {
        read_spef -corner func_$corner $out/fxo_$corner.spef
    }
    set summary [open $out/summary.txt w]
    report_corner_slack final {func_SS func_TT func_FF} $summary
    report_cell_use final $summary
    set length 0.0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            set length [expr {$length + [[$net getWire] getLength]}]
        }
    }
    puts $summary [format "final: %.0f um of signal and clock wire" [expr {$length / [$block getDbUnitsPerMicron]}]]
    close $summary
}
