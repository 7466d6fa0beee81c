# Worst paths by interface and the encoder loop
#
# Usage: CHECK_DEF=LAYOUT.def CHECK_SPEF=FILE.spef CHECK_CORNER=SS|TT|FF CHECK_LIB_DIR=DIR
#        openroad -exit scripts/port_paths.tcl

proc fail {message} {
    puts "FAIL port paths: $message"
    exit 1
}

foreach name {CHECK_DEF CHECK_SPEF CHECK_CORNER CHECK_LIB_DIR} {
    if {![info exists env($name)]} {
        fail "$name is not set"
    }
}
set corner $env(CHECK_CORNER)
set lib_dir $env(CHECK_LIB_DIR)
source flow/settings.tcl

# Read the kit, the layout and this corner's views
set platform_dir $env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeregfile_64x64 fakeregfile_128x64} {
    read_lef $platform_dir/lef/$master.lef
}
read_def $env(CHECK_DEF)
suppress_message STA 1212
set libraries 0
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set files [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
        if {[llength $files] == 0} {
            fail "no $group $vt $corner library in $lib_dir"
        }
        read_liberty [lindex $files 0]
        incr libraries
    }
}
foreach master {fakeregfile_64x64 fakeregfile_128x64} {
    read_liberty $platform_dir/lib/NLDM/$master.lib
}
read_spef $env(CHECK_SPEF)

# Read the constraints twice, since the port budgets count from the mean
# arrival of the propagated clock
read_sdc constraints/fxo_func.sdc
set_propagated_clock [all_clocks]
read_sdc constraints/fxo_func.sdc
set_propagated_clock [all_clocks]
puts "port paths: $env(CHECK_DEF) at $corner, $libraries libraries from $lib_dir, parasitics $env(CHECK_SPEF)"

# Report the worst setup and hold slack of each group
proc worst {label args} {
    foreach {kind min_max} {setup max hold min} {
        set paths [find_timing_paths -path_delay $min_max {*}$args]
        if {[llength $paths] == 0} {
            fail "no $kind path for $label"
        }
        set path [lindex $paths 0]
        puts [format "port paths: %-22s %-5s %8.1f ps  %s -> %s" $label $kind [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}
worst "framer inputs" -from [get_ports {otu_data* otu_valid otu_sof}]
worst "framer ready" -to [get_ports otu_ready]
worst "SerDes receive" -from [get_ports serdes_rx_data*]
worst "SerDes transmit" -to [get_ports serdes_tx_data*]
worst "decoder streams" -to [get_ports dec_*]
set loop [lmap cell [get_cells $encoder_loop] {
    expr {[llength [get_pins -quiet [get_full_name $cell]/CLK]] ? $cell : [continue]}
}]
worst "encoder loop" -from $loop -to $loop
worst "whole block"
