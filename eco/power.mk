# Power recovery on the kit-update ECO's routed layout

RECOVERY := build/power
RECOVERY_SIGNOFF_CONFIG := signoff/fxo_power.toml
RECOVERY_SIGNOFF := build/signoff/fxo-power

# Workload activity of the kit-update ECO's routed netlist, which prices each step
RECOVERY_ACTIVITY = $(POWER_BREAKDOWN)/eco/workload.saif
RECOVERY_SCOPE := fxo_tb/dut

# The netlists and DEFs that the breakdowns read come with each final database
$(ECO)/final/fxo.v $(ECO)/final/fxo.def: $(ECO)/final/fxo.odb ;
$(RECOVERY)/final/fxo.v $(RECOVERY)/final/fxo.def: $(RECOVERY)/final/fxo.odb ;

# Power breakdown of the recovered layout, make power-recovery
$(eval $(call power_layout,recovery,$(RECOVERY)/final/fxo.v,$(RECOVERY)/final/fxo.def,$(RECOVERY)/final,fxo,,\
    $(KIT)/lib,$(POWER_SIGNOFF)/fxo-power/report.json))

.PHONY: recovery recovery-route recovery-banned-count recovery-equivalence recovery-gate \
        recovery-compare-frozen recovery-floorplan-check recovery-views check-own-recovery

recovery: $(RECOVERY)/final/fxo.odb
recovery-route: $(RECOVERY)/route/fxo.odb

$(RECOVERY)/route/inputs.sha256: FLOW_INPUTS = $(ECO)/route/fxo.odb $(RECOVERY_ACTIVITY) eco/power.tcl eco/common.tcl \
    tools/layout_hooks.tcl $(BACKEND_SETUP) $(KIT)/ban_list.txt $(KIT)/rcx_patterns.rules $(KIT)/setRC.tcl \
    $(KIT)/lib/liberty_SS.txt
$(RECOVERY)/final/inputs.sha256: FLOW_INPUTS = $(RECOVERY)/route/fxo.odb flow/finish.tcl flow/finish_gds.py $(BACKEND_SETUP)
$(RECOVERY)/views/inputs.sha256: FLOW_INPUTS = $(RECOVERY)/final/fxo.odb flow/views.tcl $(BACKEND_SETUP)

$(RECOVERY)/route/inputs.sha256: $(ECO)/route/fxo.odb $(RECOVERY_ACTIVITY) kit-update
$(RECOVERY)/final/inputs.sha256: $(RECOVERY)/route/fxo.odb
$(RECOVERY)/views/inputs.sha256: $(RECOVERY)/final/fxo.odb

$(RECOVERY)/%/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$; { sha256sum $(sort $(FLOW_INPUTS)); echo "CW_LANES=$(CW_LANES)"; } > $$new; \
	    if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(RECOVERY)/route/fxo.odb $(RECOVERY)/final/fxo.odb $(RECOVERY)/views/fxo.lef: FLOW_THREADS = $(BACKEND_THREADS)

# Threshold voltages, sizes and repair on the routed ECO, at the raised capacitance
$(RECOVERY)/route/fxo.odb: $(RECOVERY)/route/inputs.sha256
	@echo "recovery: power recovery on $(ECO)/route/fxo.odb"
	@start=$$(date +%s); \
	$(ECO_ENV) ECO_KIT=$(KIT) POWER_ACTIVITY=$(RECOVERY_ACTIVITY) POWER_SCOPE=$(RECOVERY_SCOPE) \
	    FLOW_DB=$(ECO)/route/fxo.odb FLOW_OUT=$(RECOVERY)/route $(LAYOUT) eco/power.tcl \
	    > $(RECOVERY)/route/power.log 2>&1 || { tail -20 $(RECOVERY)/route/power.log; exit 1; }; \
	echo "recovery: took $$(( $$(date +%s) - start )) s"
	@cat $(RECOVERY)/route/summary.txt

# Netlist, parasitics, GDS and reports at the raised capacitance
$(RECOVERY)/final/fxo.odb: $(RECOVERY)/final/inputs.sha256
	$(call finish_layout,$(RECOVERY)/route/fxo.odb,$(RECOVERY)/final,$(ECO_ENV))

# No banned instance in the recovered netlist and layout
recovery-banned-count: $(RECOVERY)/final/fxo.odb
	python3 scripts/count_banned.py $(KIT)/ban_list.txt $(RECOVERY)/final/fxo.v
	python3 scripts/count_banned.py $(KIT)/ban_list.txt $(RECOVERY)/final/fxo.def

# Floorplan and scan targets on the routed recovered layout. The encoder
# density limit holds at placement, so it is judged on the placed layout that
# the recovered layout descends from, and only measured on the recovered one.
recovery-floorplan-check: $(RECOVERY)/final/fxo.odb
	@echo "recovery: floorplan and scan check"
	CHECK_CHAINS=1 CHECK_FLOP_VTS="L R" CHECK_DENSITY=routed CHECK_CW_LANES=$(CW_LANES) \
	    CHECK_START=$(FLOW)/floorplan/fxo.def CHECK_DEF=$(RECOVERY)/final/fxo.def $(OPENROAD) scripts/check_floorplan.tcl
	$(MAKE) --no-print-directory flow-check

# Recovered netlist against the RTL
recovery-equivalence: $(RECOVERY)/final/fxo.odb
	$(EQUIVALENCE_CHECK) $(RECOVERY)/final/fxo.v $(FLOW)/synth/stages build/equivalence/recovery $(RELEASE_RTL)

# Constraints, supplies, wires and slack of the recovered layout, at the raised capacitance
recovery-gate: $(RECOVERY)/final/fxo.odb
	$(ECO_ENV) GATE_RUNS="$(GATE_RUNS)" LAYOUT="$(LAYOUT)" bash scripts/flow_gate.sh $(RECOVERY)/final $(RECOVERY)/gate

# Macros and supply wiring against the kit-update ECO
recovery-compare-frozen: $(RECOVERY)/final/fxo.odb
	$(MAKE) --no-print-directory compare-frozen START_DEF=$(ECO)/final/fxo.def ECO_DEF=$(RECOVERY)/final/fxo.def \
	    COMPARE_OUT=build/checks-recovery/compare_frozen

# The project's own checks on the recovered layout: four-state reset, SLVT
# share, clock tree at the raised capacitance with the ECO's skew kept,
# floorplan and scan, scan shift, banned instances, frozen macros and supply
# wiring, the pin order and the netlist's equivalence with the RTL
check-own-recovery: $(RECOVERY)/final/fxo.odb
	@status=0; \
	$(MAKE) --no-print-directory check-xstate check-slvt check-clock-tree CHECKS=build/checks-recovery \
	    XSTATE_NETLIST=$(RECOVERY)/final/fxo.v SLVT_DEF=$(RECOVERY)/final/fxo.def CLOCK_TREE_SKEW_PS=50 \
	    CLOCK_TREE_DEF=$(RECOVERY)/final/fxo.def CLOCK_TREE_SPEF=$(RECOVERY)/final/fxo_SS.spef || status=1; \
	$(MAKE) --no-print-directory recovery-floorplan-check || status=1; \
	SIMULATE="$(SIMULATE_NETLIST)" bash scripts/scan_shift.sh $(RECOVERY)/final/fxo.v $(FLOW)/stitch/chains.txt \
	    $(RECOVERY)/scan_shift || status=1; \
	$(MAKE) --no-print-directory recovery-banned-count recovery-compare-frozen || status=1; \
	$(MAKE) --no-print-directory check-pin-order DEF=$(RECOVERY)/final/fxo.def || status=1; \
	$(MAKE) --no-print-directory recovery-equivalence || status=1; \
	exit $$status

# Hand-off views of the recovered layout, with its pin order and sign-off's
# timing and drop reports beside them
$(RECOVERY)/views/fxo.lef: $(RECOVERY)/views/inputs.sha256
	$(call write_views,$(RECOVERY)/final,$(RECOVERY)/views,$(ECO_ENV))

recovery-views: $(RECOVERY)/views/fxo.lef
	$(call collect_handoff,$(RECOVERY)/views,$(RECOVERY)/final,$(RECOVERY)/handoff,fxo,$(RECOVERY_SIGNOFF))

# Picture of the recovered layout
$(RECOVERY)/final/fxo.png: $(RECOVERY)/final/fxo.odb flow/picture.tcl
	@echo "recovery: picture of the recovered layout"
	FLOW_DEF=$(RECOVERY)/final/fxo.def FLOW_OUT=$(RECOVERY)/final $(OPENROAD_PICTURE) flow/picture.tcl \
	    > $(RECOVERY)/final/picture.log 2>&1 || { tail -20 $(RECOVERY)/final/picture.log; exit 1; }
	@grep -h "^density map" $(RECOVERY)/final/picture.log
