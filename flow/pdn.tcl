# Power grid

source flow/setup.tcl

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the standard-cell rails, the straps and the top mesh
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
lassign $strap_m5 width pitch
add_pdn_stripe -grid core -layer M5 -width $width -pitch $pitch -spacing 0.072 -offset 1.2
lassign $strap_m6 width pitch
add_pdn_stripe -grid core -layer M6 -width $width -pitch $pitch -spacing 0.096 -offset 1.2
lassign $strap_m7 width pitch
add_pdn_stripe -grid core -layer M7 -width $width -pitch $pitch -spacing 0.096 -offset 2.4
lassign $mesh_m8 width pitch
add_pdn_stripe -grid core -layer M8 -width $width -pitch $pitch -spacing $mesh_spacing -offset 4.0
lassign $mesh_m9 width pitch
add_pdn_stripe -grid core -layer M9 -width $width -pitch $pitch -spacing $mesh_spacing -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays break the cut spacing between M6 and M7 and between M8 and M9.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Strap the register files' M4 supply stripes with M5, M6 and M7, and join
# them to the mesh. The grid has no halo, so that the rails of the rows
# beside the register files keep their vias up to M5.
define_pdn_grid -macro -name macros -cells [list $fifo_master $deskew_master] -voltage_domains CORE \
    -halo [list $macro_grid_halo $macro_grid_halo $macro_grid_halo $macro_grid_halo]
lassign $strap_m5_macro width pitch
add_pdn_stripe -grid macros -layer M5 -width $width -pitch $pitch -spacing 0.072 -offset 0.6
lassign $strap_m6_macro width pitch
add_pdn_stripe -grid macros -layer M6 -width $width -pitch $pitch -spacing 0.096 -offset 0.6
lassign $strap_m7_macro width pitch
add_pdn_stripe -grid macros -layer M7 -width $width -pitch $pitch -spacing 0.096 -offset 1.2
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid macros -layers {M7 M8}

pdngen

write_db $env(FLOW_OUT)/fxo.odb
write_def $env(FLOW_OUT)/fxo.def
