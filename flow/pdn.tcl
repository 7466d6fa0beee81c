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
add_pdn_stripe -grid core -layer M8 -width $width -pitch $pitch -spacing 1.0 -offset 4.0
lassign $mesh_m9 width pitch
add_pdn_stripe -grid core -layer M9 -width $width -pitch $pitch -spacing 1.0 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays break the cut spacing between M6 and M7 and between M8 and M9.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Strap the register files' M4 supply stripes with M5
define_pdn_grid -macro -name macros -cells [list $fifo_master $deskew_master] -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
lassign $strap_m5_macro width pitch
add_pdn_stripe -grid macros -layer M5 -width $width -pitch $pitch -spacing 0.072 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

write_db $env(FLOW_OUT)/fxo.odb
write_def $env(FLOW_OUT)/fxo.def
