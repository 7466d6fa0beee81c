# Back end of the flow

BACKEND_THREADS ?= 6

# The layout stream runs in a Python that has the klayout module
STREAM ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),$(error PYTHON_EXE must name a Python that has the klayout module))
BACKEND_SETUP := flow/settings.tcl flow/backend_settings.tcl constraints/fxo_func.sdc constraints/fxo_shift.sdc \
    constraints/fxo_common.sdc $(FLOW_EXTRA)
GATE_RUNS := func:SS func:FF shift:SS shift:FF
REPORT_RUNS := func:SS func:TT func:FF shift:SS shift:FF

.PHONY: flow-stitch flow-cts flow-route flow-final flow-views flow-gate flow-gate-faults scan-shift scan-shift-faults

flow-stitch: $(FLOW)/stitch/fxo.odb
flow-cts: $(FLOW)/cts/fxo.odb
flow-route: $(FLOW)/route/fxo.odb
flow-final: $(FLOW)/final/fxo.odb $(FLOW)/final/fxo.png
flow-views: $(FLOW)/views/$(FLOW_TOP).lef

# Stage inputs, hashed as in the front of the flow
$(FLOW)/stitch/inputs.sha256: FLOW_INPUTS = $(FLOW)/place/fxo.odb flow/stitch.tcl flow/setup.tcl $(BACKEND_SETUP)
$(FLOW)/cts/inputs.sha256: FLOW_INPUTS = $(FLOW)/stitch/fxo.odb flow/cts.tcl $(BACKEND_SETUP)
$(FLOW)/route/inputs.sha256: FLOW_INPUTS = $(FLOW)/cts/fxo.odb flow/route.tcl tools/layout_hooks.tcl $(BACKEND_SETUP)
$(FLOW)/final/inputs.sha256: FLOW_INPUTS = $(FLOW)/route/fxo.odb flow/finish.tcl flow/finish_gds.py $(BACKEND_SETUP)
$(FLOW)/views/inputs.sha256: FLOW_INPUTS = $(FLOW)/final/fxo.odb flow/views.tcl $(BACKEND_SETUP)

$(FLOW)/stitch/inputs.sha256: $(FLOW)/place/fxo.odb
$(FLOW)/cts/inputs.sha256: $(FLOW)/stitch/fxo.odb
$(FLOW)/route/inputs.sha256: $(FLOW)/cts/fxo.odb
$(FLOW)/final/inputs.sha256: $(FLOW)/route/fxo.odb
$(FLOW)/views/inputs.sha256: $(FLOW)/final/fxo.odb

# Layout runs of the back end take their own thread count
$(FLOW)/stitch/fxo.odb $(FLOW)/cts/fxo.odb $(FLOW)/route/fxo.odb $(FLOW)/final/fxo.odb $(FLOW)/views/$(FLOW_TOP).lef \
    flow-gate flow-gate-faults: FLOW_THREADS = $(BACKEND_THREADS)

# Scan chains
$(FLOW)/stitch/fxo.odb: $(FLOW)/stitch/inputs.sha256
	@echo "flow: scan chain stitching"
	@start=$$(date +%s); \
	FLOW_DB=$(FLOW)/place/fxo.odb FLOW_OUT=$(FLOW)/stitch $(LAYOUT) flow/stitch.tcl \
	    > $(FLOW)/stitch/stitch.log 2>&1 || { tail -20 $(FLOW)/stitch/stitch.log; exit 1; }; \
	echo "flow: stitching took $$(( $$(date +%s) - start )) s"
	@grep -h "^scan stitch: [0-9]\|lockup\|scan_en reaches" $(FLOW)/stitch/stitch.log

# Clock trunk, trees and repair
$(FLOW)/cts/fxo.odb: $(FLOW)/cts/inputs.sha256
	@echo "flow: clock trunk and trees"
	@start=$$(date +%s); \
	FLOW_DB=$(FLOW)/stitch/fxo.odb FLOW_OUT=$(FLOW)/cts $(LAYOUT) flow/cts.tcl \
	    > $(FLOW)/cts/cts.log 2>&1 || { tail -20 $(FLOW)/cts/cts.log; exit 1; }; \
	echo "flow: clock tree took $$(( $$(date +%s) - start )) s"
	@grep -h "^clock: trunk\|^clock: central" $(FLOW)/cts/cts.log
	@cat $(FLOW)/cts/clock.rpt $(FLOW)/cts/summary.txt

# Routing
$(FLOW)/route/fxo.odb: $(FLOW)/route/inputs.sha256
	@echo "flow: routing"
	@start=$$(date +%s); \
	FLOW_DB=$(FLOW)/cts/fxo.odb FLOW_OUT=$(FLOW)/route $(LAYOUT) flow/route.tcl \
	    > $(FLOW)/route/route.log 2>&1 || { tail -20 $(FLOW)/route/route.log; exit 1; }; \
	echo "flow: routing took $$(( $$(date +%s) - start )) s"
	@cat $(FLOW)/route/summary.txt

# Final database, netlist, parasitics, GDS and timing reports of each mode
#
# Arguments: the routed database, the output folder, and settings put ahead
# of each layout run (a kit update's views, for the ECO).
define finish_layout
	@echo "flow: finishing $(1)"
	@start=$$(date +%s); \
	$(3) FLOW_DB=$(1) FLOW_OUT=$(2) $(LAYOUT) flow/finish.tcl \
	    > $(2)/finish.log 2>&1 || { tail -20 $(2)/finish.log; exit 1; }; \
	$(STREAM) flow/finish_gds.py $(2)/stream.txt > $(2)/stream.log 2>&1 \
	    || { tail -20 $(2)/stream.log; exit 1; }; \
	tail -1 $(2)/stream.log; \
	for run in $(REPORT_RUNS); do \
	    $(3) FLOW_MODE=$${run%%:*} FLOW_CORNER=$${run#*:} FLOW_OUT=$(2) $(LAYOUT) flow/finish.tcl \
	        > $(2)/report_$${run%%:*}_$${run#*:}.log 2>&1 || { tail -20 $(2)/report_$${run%%:*}_$${run#*:}.log; exit 1; }; \
	    cat $(2)/timing/$${run%%:*}_$${run#*:}/summary.txt; \
	done; \
	echo "flow: finishing took $$(( $$(date +%s) - start )) s"
	@cat $(2)/summary.txt
endef

$(FLOW)/final/fxo.odb: $(FLOW)/final/inputs.sha256
	$(call finish_layout,$(FLOW)/route/fxo.odb,$(FLOW)/final,)

# Hand-off views: abstract, pin order and copies, then one timing view a corner
#
# Arguments: the final folder, the output folder, and settings put ahead of
# each layout run.
define write_views
	@echo "flow: hand-off views of $(1)"
	@start=$$(date +%s); \
	$(3) FLOW_FINAL=$(1) FLOW_OUT=$(2) $(LAYOUT) flow/views.tcl \
	    > $(2)/views.log 2>&1 || { tail -20 $(2)/views.log; exit 1; }; \
	for corner in SS TT FF; do \
	    $(3) FLOW_CORNER=$$corner FLOW_FINAL=$(1) FLOW_OUT=$(2) $(LAYOUT) flow/views.tcl \
	        > $(2)/views_$$corner.log 2>&1 || { tail -20 $(2)/views_$$corner.log; exit 1; }; \
	done; \
	echo "flow: views took $$(( $$(date +%s) - start )) s"
	@ls $(2)
endef

# Hand-off folder: the views named after the top, the routed database and
# DEF, the pin order, and sign-off's timing and drop reports beside them
#
# Arguments: the views folder, the final folder, the hand-off folder, the top
# and sign-off's folder of the layout.
define collect_handoff
	@rm -rf $(3) && mkdir -p $(3)/signoff
	cd $(1) && cp $(4).lef $(4)_SS.lib $(4)_TT.lib $(4)_FF.lib $(4).v $(4).gds \
	    $(4)_SS.spef $(4)_TT.spef $(4)_FF.spef fxo_*.sdc $(CURDIR)/$(3)/
	cp $(2)/fxo.odb $(3)/$(4).odb
	cp $(2)/fxo.def $(3)/$(4).def
	python3 scripts/pin_order.py $(2)/fxo.def $(3)/$(4)_pin_order.csv
	@if [ -d $(5)/timing ] && [ -d $(5)/ir ]; then \
	    cp -r $(5)/timing $(5)/ir $(5)/report.json $(3)/signoff/; \
	else \
	    echo "FAIL views: no sign-off timing and drop reports in $(5); run make signoff first"; exit 1; \
	fi
	@ls $(3)
endef

$(FLOW)/views/$(FLOW_TOP).lef: $(FLOW)/views/inputs.sha256
	$(call write_views,$(FLOW)/final,$(FLOW)/views,)

# Gate on the final layout: constraints, macros, supplies, wires, rules and slack
flow-gate: $(FLOW)/final/fxo.odb
	GATE_RUNS="$(GATE_RUNS)" LAYOUT="$(LAYOUT)" bash scripts/flow_gate.sh $(FLOW)/final $(FLOW)/gate

# Damaged layouts that the gate must fail
flow-gate-faults: $(FLOW)/final/fxo.odb
	GATE_RUNS="$(GATE_RUNS)" LAYOUT="$(LAYOUT)" bash tests/cases/gate/run_faults.sh $(FLOW)/final $(FLOW)/gate_faults

# Scan shift through every chain of the routed netlist
scan-shift: $(FLOW)/final/fxo.odb
	SIMULATE="$(SIMULATE_NETLIST)" SCAN_DEFINES="$(FLOW_DEFINES)" bash scripts/scan_shift.sh $(FLOW)/final/fxo.v \
	    $(FLOW)/stitch/chains.txt $(FLOW)/scan_shift

# A chain list with a wrong length that the shift must fail
scan-shift-faults: $(FLOW)/final/fxo.odb
	SIMULATE="$(SIMULATE_NETLIST)" bash tests/cases/scan/run_faults.sh $(FLOW)/final/fxo.v $(FLOW)/stitch/chains.txt $(FLOW)/scan_faults
