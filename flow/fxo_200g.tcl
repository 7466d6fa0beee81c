# Settings of the 200G variant

# Design
set design_top fxo_200g

# Floorplan
#
# The outline is sized afresh from the synthesized area.
set frozen_die {}

# Routing
#
# Sign-off's end-of-line keep-out on M2 refuses the wire of u_write._0098_ at
# the west edge of this flop in stream 3, which the router's own check
# passes (run 200g-full3). The flop is mirrored in its row, and its nets and
# that wire are routed again.
set route_mirror_cells {{u_rx.g_stream[3].u_deskew.u_write.write_data[14]$_DFF_P_}}
set route_again_nets {{u_rx.g_stream[3].u_deskew.u_write._0098_}}
