# Design and kit set-up for every layout stage

source flow/settings.tcl

# Read the kit and macro views, or the previous stage
if {[info exists env(FLOW_DB)]} {
    read_db $env(FLOW_DB)
} else {
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt $flop_vts {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform_dir/lef/$fifo_master.lef
    read_lef $platform_dir/lef/$deskew_master.lef
}

# Read the slow corner, from a kit update's Liberty where given
set lib_dir $platform_dir/lib/NLDM
if {[info exists env(FLOW_LIB_DIR)]} {
    set lib_dir $env(FLOW_LIB_DIR)
}
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
read_liberty $lib_dir/$fifo_master.lib
read_liberty $lib_dir/$deskew_master.lib

if {![info exists env(FLOW_DB)]} {
    read_verilog $env(FLOW_NETLIST)
    link_design $design_top
}
read_sdc constraints/fxo_func.sdc
if {[info exists env(FLOW_LAYER_RC)]} {
    source $env(FLOW_LAYER_RC)
} else {
    source $platform_dir/setRC.tcl
}
set_dont_use [concat $dont_use $banned_cells]
