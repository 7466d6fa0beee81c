# Synthesis of fxo

lassign $argv out_dir cw_lanes threads sdc_file
set rtl_files [lrange $argv 4 end]
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM

set_thread_count $threads

# Read the slow corner, cells first and macros last. A kit update gives its
# own list of derived Liberty files and its ban list.
if {[info exists env(SYNTH_LIBERTY)] && $env(SYNTH_LIBERTY) ne ""} {
    set cell_libs [split [string trim [read [open $env(SYNTH_LIBERTY)]]] "\n"]
} else {
    set cell_libs {}
    foreach vt {LVT RVT SLVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            lappend cell_libs [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
        }
    }
}
foreach lib $cell_libs {
    read_liberty $lib
}
read_liberty $lib_dir/fakeregfile_64x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

# Flip-flops are LVT, and each has a scan twin of the same drive
set_dont_use {*DFF*_ASAP7_75t_R *DFF*_ASAP7_75t_SL DFFHQx4_* DFFLQ* DFFASRHQNx1_* SDF* DHL* DLL*}

# Bar the adder cells, whose sum output served as a slow XOR3 in the encoder loop and cost it 30 ps after placement.
set_dont_use {FAx1_* HAxp5_*}

# Bar the cells that the kit update bans
if {[info exists env(SYNTH_BAN_LIST)] && $env(SYNTH_BAN_LIST) ne ""} {
    set banned {}
    foreach line [split [read [open $env(SYNTH_BAN_LIST)]] "\n"] {
        if {[regexp {^([A-Za-z0-9_]+)\s} $line -> cell]} {
            lappend banned $cell
        }
    }
    if {[llength $banned] == 0} {
        error "no cell in the ban list $env(SYNTH_BAN_LIST)"
    }
    set_dont_use $banned
    puts "synthesis: [llength $banned] banned cells barred"
}

# Keep every register of the text under its own name and polarity
set_reset_inputs {rst_core_n rst_fabric_n}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Name cells after their unit while optimising across units
set_keep_hierarchy -all -across

set top [expr {[info exists env(SYNTH_TOP)] && $env(SYNTH_TOP) ne "" ? $env(SYNTH_TOP) : "fxo"}]
set defines {}
if {[info exists env(SYNTH_DEFINES)]} {
    foreach name $env(SYNTH_DEFINES) {
        lappend defines -define $name
    }
}
read_rtl -top $top -parameter CW_LANES=$cw_lanes {*}$defines {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -effort high -stages $out_dir/stages

write_netlist -flat -paths $out_dir/fxo.v
write_register_record -flat $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt

# Count cells by unit
#
# A unit is an instance of a module of the text. Gates carry the path of their
# unit, and registers and library cells go to the deepest unit on their path.
set names {}
foreach cell [get_cells *] {
    lappend names [string map {/ .} [get_full_name $cell]] [get_property $cell ref_name] [get_property $cell area]
}
set units {}
foreach {name master area} $names {
    if {[regexp {^(.*)\._[0-9]+_} $name -> unit]} {
        dict set units $unit 1
    }
}
proc tally {table_name key amount} {
    upvar 1 $table_name table
    set old [expr {[dict exists $table $key] ? [dict get $table $key] : 0}]
    dict set table $key [expr {$old + $amount}]
}
set count {}
set instances {}
foreach {name master area} $names {
    set unit $name
    while {$unit ne "" && ![dict exists $units $unit]} {
        set cut [string last . $unit]
        set unit [expr {$cut < 0 ? "" : [string range $unit 0 [expr {$cut - 1}]]}]
    }
    set group [regsub -all {\[[0-9]+\]} [expr {$unit eq "" ? "(top)" : $unit}] {[*]}]
    tally count $group,cells 1
    tally count $group,area $area
    tally count $group,flops [string match *DFF* $master]
    tally count $group,slvt [string match *_ASAP7_75t_SL $master]
    dict set instances $group $unit 1
}
set report [open $out_dir/cells_by_unit.txt w]
puts $report [format "%-44s %9s %8s %8s %8s %11s" unit instances cells flops slvt liberty_um2]
set totals {cells 0 flops 0 slvt 0 area 0.0}
foreach group [lsort [dict keys $instances]] {
    set row {}
    foreach key {cells flops slvt area} {
        set value [dict get $count $group,$key]
        dict set row $key $value
        tally totals $key $value
    }
    puts $report [format "%-44s %9d %8d %8d %8d %11.1f" $group [dict size [dict get $instances $group]] \
        [dict get $row cells] [dict get $row flops] [dict get $row slvt] [dict get $row area]]
}
puts $report [format "%-44s %9s %8d %8d %8d %11.1f" total "" [dict get $totals cells] [dict get $totals flops] \
    [dict get $totals slvt] [dict get $totals area]]
close $report
puts "cells by unit in $out_dir/cells_by_unit.txt: [dict get $totals cells] cells, [dict get $totals flops] flip-flops, [dict get $totals slvt] SLVT"
