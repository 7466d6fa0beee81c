# Trial clock tree on the placed layout
#
# Usage: CHECK_PLACED_DB=PLACED.odb CHECK_OUT=DIR, run by the layout tool from make check-clock-tree-trial

set platform_dir $env(FLOW_HOME)/platforms/asap7
set out $env(CHECK_OUT)

# Read the placed layout and the slow corner
read_db $env(CHECK_PLACED_DB)
set lib_dir $platform_dir/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
read_liberty $lib_dir/fakeregfile_64x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib
read_sdc constraints/fxo_func.sdc
source $platform_dir/setRC.tcl

# Build both trees with M5 wires, then legalize
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
detailed_placement
check_placement

write_def $out/fxo.def
puts "clock tree trial: written $out/fxo.def"
