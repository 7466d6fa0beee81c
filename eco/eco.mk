# Kit-update ECO on the frozen routed layout

ECO := build/eco
ECO_ENV = FLOW_LIB_DIR=$(KIT)/lib FLOW_RC_RULES=$(KIT)/rcx_patterns.rules FLOW_LAYER_RC=$(KIT)/setRC.tcl

.PHONY: eco eco-route eco-final eco-banned-count eco-equivalence eco-gate eco-compare-frozen eco-views

eco: $(ECO)/final/fxo.odb
eco-route: $(ECO)/route/fxo.odb
eco-final: $(ECO)/final/fxo.odb

# Stage inputs, hashed as in the flow
$(ECO)/route/inputs.sha256: FLOW_INPUTS = $(FLOW)/final/fxo.odb eco/eco.tcl eco/common.tcl tools/layout_hooks.tcl \
    $(BACKEND_SETUP) $(KIT)/ban_list.txt $(KIT)/swap_map.txt $(KIT)/rcx_patterns.rules $(KIT)/setRC.tcl \
    $(KIT)/lib/liberty_SS.txt
$(ECO)/final/inputs.sha256: FLOW_INPUTS = $(ECO)/route/fxo.odb flow/finish.tcl flow/finish_gds.py $(BACKEND_SETUP)

$(ECO)/route/inputs.sha256: $(FLOW)/final/fxo.odb kit-update
$(ECO)/final/inputs.sha256: $(ECO)/route/fxo.odb

$(ECO)/%/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$; { sha256sum $(sort $(FLOW_INPUTS)); echo "CW_LANES=$(CW_LANES)"; } > $$new; \
	    if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(ECO)/route/fxo.odb $(ECO)/final/fxo.odb: FLOW_THREADS = $(BACKEND_THREADS)

# Swap, repair and route again at the raised capacitance
$(ECO)/route/fxo.odb: $(ECO)/route/inputs.sha256
	@echo "eco: swap, repair and route on $(FLOW)/final/fxo.odb"
	@start=$$(date +%s); \
	$(ECO_ENV) ECO_KIT=$(KIT) FLOW_DB=$(FLOW)/final/fxo.odb FLOW_OUT=$(ECO)/route $(LAYOUT) eco/eco.tcl \
	    > $(ECO)/route/eco.log 2>&1 || { tail -20 $(ECO)/route/eco.log; exit 1; }; \
	echo "eco: took $$(( $$(date +%s) - start )) s"
	@cat $(ECO)/route/summary.txt

# Netlist, parasitics, GDS and reports at the raised capacitance
$(ECO)/final/fxo.odb: $(ECO)/final/inputs.sha256
	$(call finish_layout,$(ECO)/route/fxo.odb,$(ECO)/final,$(ECO_ENV))

# No banned instance in the ECO netlist
eco-banned-count: $(ECO)/final/fxo.odb
	python3 scripts/count_banned.py $(KIT)/ban_list.txt $(ECO)/final/fxo.v

# ECO netlist against the RTL
eco-equivalence: $(ECO)/final/fxo.odb
	$(EQUIVALENCE_CHECK) $(ECO)/final/fxo.v $(FLOW)/synth/stages build/equivalence/eco $(RELEASE_RTL)

# Constraints, supplies, wires and slack of the ECO layout, at the raised capacitance
eco-gate: $(ECO)/final/fxo.odb
	$(ECO_ENV) GATE_RUNS="$(GATE_RUNS)" LAYOUT="$(LAYOUT)" bash scripts/flow_gate.sh $(ECO)/final $(ECO)/gate

# Macros and supply wiring against the frozen layout
eco-compare-frozen: $(ECO)/final/fxo.odb
	$(MAKE) compare-frozen START_DEF=$(FLOW)/final/fxo.def ECO_DEF=$(ECO)/final/fxo.def

# Hand-off views of the ECO layout, with the pin order and sign-off's timing
# and drop reports beside them
HANDOFF := $(ECO)/handoff
ECO_SIGNOFF := build/signoff/fxo-eco

$(ECO)/views/inputs.sha256: FLOW_INPUTS = $(ECO)/final/fxo.odb flow/views.tcl $(BACKEND_SETUP)
$(ECO)/views/inputs.sha256: $(ECO)/final/fxo.odb
$(ECO)/views/fxo.lef: FLOW_THREADS = $(BACKEND_THREADS)

$(ECO)/views/fxo.lef: $(ECO)/views/inputs.sha256
	$(call write_views,$(ECO)/final,$(ECO)/views,$(ECO_ENV))

eco-views: $(ECO)/views/fxo.lef
	$(call collect_handoff,$(ECO)/views,$(ECO)/final,$(HANDOFF),fxo,$(ECO_SIGNOFF))

# The project's own checks on the ECO layout: four-state reset, SLVT share,
# clock tree at the raised capacitance, scan shift, banned instances, frozen
# macros and supply wiring, and the pin order
.PHONY: check-own-eco
check-own-eco: $(ECO)/final/fxo.odb
	@status=0; \
	$(MAKE) --no-print-directory check-xstate check-slvt check-clock-tree CHECKS=build/checks-eco \
	    XSTATE_NETLIST=$(ECO)/final/fxo.v SLVT_DEF=$(ECO)/final/fxo.def \
	    CLOCK_TREE_DEF=$(ECO)/final/fxo.def CLOCK_TREE_SPEF=$(ECO)/final/fxo_SS.spef || status=1; \
	SIMULATE="$(SIMULATE_NETLIST)" bash scripts/scan_shift.sh $(ECO)/final/fxo.v $(FLOW)/stitch/chains.txt \
	    $(ECO)/scan_shift || status=1; \
	$(MAKE) --no-print-directory eco-banned-count eco-compare-frozen check-pin-order || status=1; \
	exit $$status

# Picture of the ECO layout
$(ECO)/final/fxo.png: $(ECO)/final/fxo.odb flow/picture.tcl
	@echo "eco: picture of the ECO layout"
	FLOW_DEF=$(ECO)/final/fxo.def FLOW_OUT=$(ECO)/final $(OPENROAD_PICTURE) flow/picture.tcl \
	    > $(ECO)/final/picture.log 2>&1 || { tail -20 $(ECO)/final/picture.log; exit 1; }
	@grep -h "^density map" $(ECO)/final/picture.log
