# Settings of the 200G variant

# Design
set design_top fxo_200g

# Floorplan
#
# The outline is sized afresh from the synthesized area.
set frozen_die {}
