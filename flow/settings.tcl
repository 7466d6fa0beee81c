# Layout settings by stage

# Kit
set platform_dir $env(FLOW_HOME)/platforms/asap7
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set flop_vts {L R SL}

# Design
set design_top fxo

# Flip-flops stay LVT scan flip-flops, and repairs use no cell that synthesis bars
set dont_use {DFF* SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL DHL* DLL* ICG* FAx1_* HAxp5_*}

# Read the kit update's ban list, whose cells no step may use
set banned_cells {}
if {[info exists env(FLOW_BAN_LIST)] && $env(FLOW_BAN_LIST) ne ""} {
    set file [open $env(FLOW_BAN_LIST)]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^([A-Za-z0-9_]+)\s} $line -> cell]} {
            lappend banned_cells $cell
        }
    }
    close $file
    if {[llength $banned_cells] == 0} {
        error "no cell in the ban list $env(FLOW_BAN_LIST)"
    }
}

# Floorplan
set start_utilization 0.58
set aspect_ratio 1.5
set core_margin 1.08

# Die of the RTL freeze, kept while the start utilization stays within the
# floorplan check's window. Leave it empty to size the die afresh.
set frozen_die {205.362 136.890}

# Macros
set fifo_master fakeregfile_64x64
set deskew_master fakeregfile_128x64
set macro_halo 1.08
set deskew_channel 10.8
set fifo_channel 8.64
set fifo_lift 5.4
set edge_clearance 2.16

# Pins
set pin_hor_layer M4
set pin_ver_layer M5
set clock_corner_offset 3.0
set control_pin_span 40.0
set scan_pin_span 12.0

# Power grid
#
# Each pair is a strap width and the pitch of one rail's straps, in um. The
# register files draw about 14 mA each, so M5 reaches every logic row pair from
# both sides, and the register files get their own straps up to M8. The mesh
# straps are at the deck's widest (2 um); straps with an edge of 1 um or more
# need 1 um between them on M8 and M9.
set rail_width 0.018
set strap_m5 {0.12 2.7}
set strap_m6 {0.288 10.8}
set strap_m7 {0.544 10.8}
set mesh_m8 {2.0 6.0}
set mesh_m9 {2.0 6.0}
set mesh_spacing 1.0
set strap_m5_macro {0.12 2.16}
set strap_m6_macro {0.288 2.16}
set strap_m7_macro {0.544 4.32}
set macro_grid_halo 0.0

# Scan
set scan_exempt {u_reset_core.* u_reset_fabric.*}
set scan_chains 16

# Routing
set signal_layers M2-M7
set clock_layers M4-M7

# Placement
set place_density 0.70
set control_cells {u_control.u_ahb_slave.* u_control.u_register_bank.* u_control.u_config_sender.* u_control.u_status_receiver.*}
set control_region {10.0 40.0}
set setup_margin 60
set encoder_cells {u_tx.*encoder*}
set encoder_padding {-left 3 -right 3}
set partial_row_density 0.45
set partial_row_band 3.24
set encoder_loop {u_tx.*encoder.feedback_in* u_tx.*encoder.parity_*}
set density_bin 10.8

# Settings of a variant, which override the ones above
if {[info exists env(FLOW_VARIANT)] && $env(FLOW_VARIANT) ne ""} {
    source flow/$env(FLOW_VARIANT).tcl
}
