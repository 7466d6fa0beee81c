# The 200G variant
#
# fxo_200g-TARGET makes TARGET of the flow for the variant in build/fxo_200g:
# the same RTL at CW_LANES = 2 under its own top, with the kit update's
# Liberty, layer RC and ban list from synthesis on.
#
# The bump lattice sits 15 um west and 2 um north of the die's centre, with
# VSS 20 um east of VDD in the same rows, so that each end of both deskew rows
# has a pad of each rail near it.
VARIANT_FEED_LATTICE := --shift -15 2 --offset-y 0

VARIANT_200G := FLOW=build/fxo_200g CW_LANES=2 FLOW_TOP=fxo_200g FLOW_DEFINES=FXO_200G \
    FLOW_VARIANT=fxo_200g FLOW_KIT=$(KIT) FLOW_PIN_ORDER=doc/fxo_200g_pin_order.csv \
    FEED_POINTS=signoff/fxo_200g.sources.toml \
    FEED_LATTICE="$(VARIANT_FEED_LATTICE)" \
    EQUIVALENCE_OUT=build/equivalence/fxo_200g SIGNOFF_CONFIG=signoff/fxo_200g.toml

# Bring the kit up to date here, and let the variant's make only read it, so
# that a parallel build of both blocks writes the kit in one process.
fxo_200g-%: kit-update FORCE
	@$(MAKE) --no-print-directory $(VARIANT_200G) KIT_READ_ONLY=1 $*

VARIANT_FLOW := build/fxo_200g
VARIANT_PIN_ORDER := doc/fxo_200g_pin_order.csv

.PHONY: check-own-200g fxo_200g-banned-count fxo_200g-pin-order

# No banned instance in the variant's routed netlist and layout
fxo_200g-banned-count: fxo_200g-flow-final
	python3 scripts/count_banned.py $(KIT)/ban_list.txt $(VARIANT_FLOW)/final/fxo.v
	python3 scripts/count_banned.py $(KIT)/ban_list.txt $(VARIANT_FLOW)/final/fxo.def

# Pin order for the DSP top, written from the variant's routed layout
fxo_200g-pin-order: fxo_200g-flow-final
	python3 scripts/pin_order.py $(VARIANT_FLOW)/final/fxo.def $(VARIANT_PIN_ORDER)

# The project's own checks on the variant's layout: four-state reset, SLVT
# share, clock tree at the raised capacitance, floorplan and scan targets,
# scan shift, banned instances and the pin order
check-own-200g: fxo_200g-flow-final
	@status=0; \
	$(MAKE) --no-print-directory $(VARIANT_200G) KIT_READ_ONLY=1 check-xstate check-slvt check-clock-tree flow-check scan-shift \
	    CHECKS=build/checks-200g XSTATE_NETLIST=$(VARIANT_FLOW)/final/fxo.v SLVT_DEF=$(VARIANT_FLOW)/final/fxo.def \
	    CLOCK_TREE_DEF=$(VARIANT_FLOW)/final/fxo.def CLOCK_TREE_SPEF=$(VARIANT_FLOW)/final/fxo_SS.spef || status=1; \
	$(MAKE) --no-print-directory fxo_200g-banned-count || status=1; \
	$(MAKE) --no-print-directory check-pin-order DEF=$(VARIANT_FLOW)/final/fxo.def PIN_ORDER=$(VARIANT_PIN_ORDER) \
	    || status=1; \
	exit $$status

# Hand-off views of the variant's routed layout, with its pin order and
# sign-off's timing and drop reports beside them
VARIANT_HANDOFF := $(VARIANT_FLOW)/handoff
VARIANT_SIGNOFF := build/signoff/fxo_200g

.PHONY: views-200g
views-200g: fxo_200g-flow-views
	$(call collect_handoff,$(VARIANT_FLOW)/views,$(VARIANT_FLOW)/final,$(VARIANT_HANDOFF),fxo_200g,$(VARIANT_SIGNOFF))
