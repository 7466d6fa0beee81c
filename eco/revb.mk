# Revision B of the 400G block: a functional ECO on the recovered layout

REVB := build/revb
REVB_SRC := $(REVB)/src
REVB_PATCHES := $(sort $(wildcard eco/revb/*.patch)) $(BENCH_PATCHES)
REVB_BASE := design.json $(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv tb/*.svh))
REVB_DESIGN := $(REVB_SRC)/design.json

.PHONY: revb-src revb-sim

# Patched copy of the RTL, model and bench, with the project's own bench
# checks after revision B's
revb-src: $(REVB_DESIGN)

$(REVB)/src.sha256: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$; sha256sum $(REVB_BASE) $(REVB_PATCHES) eco/revb.mk scripts/copy_design.py > $$new; \
	    if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(REVB_DESIGN): $(REVB)/src.sha256
	@echo "revb: patching a copy of the RTL, model and bench"
	@rm -rf $(REVB_SRC) && mkdir -p $(REVB_SRC)
	@cp -r rtl model tb $(REVB_SRC)/
	@for patch in $(REVB_PATCHES); do \
	    echo "revb: applying $$patch"; \
	    patch -d $(REVB_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	@python3 scripts/copy_design.py design.json $@ --folder $(REVB_SRC) --move rtl bench

# Every bench run of the patched bench in the four-state simulator
revb-sim: $(REVB_DESIGN)
	@$(MAKE) --no-print-directory sim SIM_DESIGN=$(REVB_DESIGN) SIM_DIR=$(REVB)/sim

# Synthesis of the patched RTL with the kit update, in build/revb/flow/synth: the
# netlist that the ECO takes its new logic from and that equivalence starts at
REVB_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(REVB_DESIGN)"))["files"]))')

.PHONY: revb-synth
revb-synth: $(REVB_DESIGN) kit-update
	@$(MAKE) --no-print-directory FLOW=$(REVB)/flow FLOW_KIT=$(KIT) KIT_READ_ONLY=1 FLOW_RTL="$(REVB_RTL)" $(REVB)/flow/synth/fxo.v

# Derivation of the change
#
# The points that differ are found on random values of every register and
# input, plus every point that reads a new register, whose change can hide
# behind a rare decode (a read of one register address). Each is given the
# patched netlist's whole logic, down to registers and inputs, and the
# changed netlist is read back and held to the patched netlist on the same
# values. The proof of the ECO layout's netlist follows in revb-equivalence.
REVB_KIT_SS = $(foreach group,$(KIT_GROUPS),$(foreach vt,$(KIT_LOADED_VTS),\
    $(firstword $(sort $(wildcard $(KIT_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))))
REVB_FLOP := SDFHx1_ASAP7_75t_R
REVB_TAP := BUFx2_ASAP7_75t_R

$(REVB)/derive/inputs.sha256: FLOW_INPUTS = $(RECOVERY)/final/fxo.v $(RECOVERY)/final/fxo.def $(REVB)/flow/synth/fxo.v \
    $(FLOW)/stitch/chains.txt eco/revb_derive.py eco/revb/points.txt
$(REVB)/derive/inputs.sha256: $(RECOVERY)/final/fxo.odb revb-synth

$(REVB)/%/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$; { sha256sum $(sort $(FLOW_INPUTS)); echo "REVB_FLOP=$(REVB_FLOP) REVB_TAP=$(REVB_TAP)"; } > $$new; \
	    if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(REVB)/derive/changes.tcl: $(REVB)/derive/inputs.sha256
	@echo "revb: deriving the change from $(REVB)/flow/synth/fxo.v onto $(RECOVERY)/final/fxo.v"
	@python3 eco/revb_derive.py --routed $(RECOVERY)/final/fxo.v --routed-def $(RECOVERY)/final/fxo.def \
	    --patched $(REVB)/flow/synth/fxo.v --chains $(FLOW)/stitch/chains.txt --liberty $(REVB_KIT_SS) \
	    --macro-models $(MACRO_MODELS) --flop-master $(REVB_FLOP) --tap-buffer $(REVB_TAP) \
	    --points eco/revb/points.txt --out $(@D) > $(@D)/derive.log 2>&1 || { tail -20 $(@D)/derive.log; exit 1; }
	@grep -v "^derive: scan:" $(@D)/derive.log | tail -11

.PHONY: revb-derive
revb-derive: $(REVB)/derive/changes.tcl

# ECO on the routed database of the recovered layout, at the raised capacitance
$(REVB)/route/inputs.sha256: FLOW_INPUTS = $(RECOVERY)/route/fxo.odb $(REVB)/derive/changes.tcl $(RECOVERY_ACTIVITY) \
    eco/revb.tcl eco/common.tcl tools/layout_hooks.tcl $(BACKEND_SETUP) $(KIT)/ban_list.txt $(KIT)/rcx_patterns.rules \
    $(KIT)/setRC.tcl $(KIT)/lib/liberty_SS.txt
$(REVB)/final/inputs.sha256: FLOW_INPUTS = $(REVB)/route/fxo.odb flow/finish.tcl flow/finish_gds.py $(BACKEND_SETUP)
$(REVB)/views/inputs.sha256: FLOW_INPUTS = $(REVB)/final/fxo.odb flow/views.tcl $(BACKEND_SETUP)

$(REVB)/route/inputs.sha256: $(RECOVERY)/route/fxo.odb $(REVB)/derive/changes.tcl $(RECOVERY_ACTIVITY) kit-update
$(REVB)/final/inputs.sha256: $(REVB)/route/fxo.odb
$(REVB)/views/inputs.sha256: $(REVB)/final/fxo.odb

$(REVB)/route/fxo.odb $(REVB)/final/fxo.odb $(REVB)/views/fxo.lef: FLOW_THREADS = $(BACKEND_THREADS)

.PHONY: revb revb-route
revb: $(REVB)/final/fxo.odb
revb-route: $(REVB)/route/fxo.odb

$(REVB)/route/fxo.odb: $(REVB)/route/inputs.sha256
	@echo "revb: functional ECO on $(RECOVERY)/route/fxo.odb"
	@start=$$(date +%s); \
	$(ECO_ENV) ECO_KIT=$(KIT) REVB_CHANGES=$(REVB)/derive/changes.tcl POWER_ACTIVITY=$(RECOVERY_ACTIVITY) \
	    POWER_SCOPE=$(RECOVERY_SCOPE) FLOW_DB=$(RECOVERY)/route/fxo.odb FLOW_OUT=$(REVB)/route $(LAYOUT) eco/revb.tcl \
	    > $(REVB)/route/revb.log 2>&1 || { tail -20 $(REVB)/route/revb.log; exit 1; }; \
	echo "revb: took $$(( $$(date +%s) - start )) s"
	@cat $(REVB)/route/summary.txt

# Netlist, parasitics, GDS and reports at the raised capacitance
$(REVB)/final/fxo.odb: $(REVB)/final/inputs.sha256
	$(call finish_layout,$(REVB)/route/fxo.odb,$(REVB)/final,$(ECO_ENV))

# Checks of the ECO layout
REVB_SIGNOFF_CONFIG := signoff/fxo_revb.toml
REVB_SIGNOFF := build/signoff/fxo-revb
REVB_CHAINS := $(REVB)/derive/chains.txt
REVB_STAGES := $(REVB)/flow/synth/stages

$(REVB)/final/fxo.v $(REVB)/final/fxo.def: $(REVB)/final/fxo.odb ;

.PHONY: revb-banned-count revb-equivalence revb-compare-frozen revb-floorplan-check revb-scan-shift revb-views \
        check-own-revb

# No banned instance in the ECO netlist and layout
revb-banned-count: $(REVB)/final/fxo.odb
	python3 scripts/count_banned.py $(KIT)/ban_list.txt $(REVB)/final/fxo.v
	python3 scripts/count_banned.py $(KIT)/ban_list.txt $(REVB)/final/fxo.def

# ECO netlist against the patched RTL
revb-equivalence: $(REVB)/final/fxo.odb
	$(EQUIVALENCE_CHECK) $(REVB)/final/fxo.v $(REVB_STAGES) build/equivalence/revb $(REVB_RTL)

# Macros and supply wiring against the recovered layout
revb-compare-frozen: $(REVB)/final/fxo.odb
	$(MAKE) --no-print-directory compare-frozen START_DEF=$(RECOVERY)/final/fxo.def ECO_DEF=$(REVB)/final/fxo.def \
	    COMPARE_OUT=build/checks-revb/compare_frozen

# Floorplan and scan targets, with the density limit judged at placement as for the recovery
revb-floorplan-check: $(REVB)/final/fxo.odb
	@echo "revb: floorplan and scan check"
	CHECK_CHAINS=1 CHECK_FLOP_VTS="L R" CHECK_DENSITY=routed CHECK_CW_LANES=$(CW_LANES) \
	    CHECK_START=$(FLOW)/floorplan/fxo.def CHECK_DEF=$(REVB)/final/fxo.def $(OPENROAD) scripts/check_floorplan.tcl

# Scan shift through all 16 chains, with the chain list that the derivation wrote
revb-scan-shift: $(REVB)/final/fxo.odb
	SIMULATE="$(SIMULATE_NETLIST)" bash scripts/scan_shift.sh $(REVB)/final/fxo.v $(REVB_CHAINS) $(REVB)/scan_shift

# The project's own checks on the ECO layout: four-state reset, SLVT share,
# clock trees at the raised capacitance with the recovery's skew kept,
# floorplan and scan, scan shift, banned instances, frozen macros and supply
# wiring, the pin order and the netlist's equivalence with the patched RTL
check-own-revb: $(REVB)/final/fxo.odb
	@status=0; \
	$(MAKE) --no-print-directory check-xstate check-slvt check-clock-tree CHECKS=build/checks-revb \
	    XSTATE_NETLIST=$(REVB)/final/fxo.v SLVT_DEF=$(REVB)/final/fxo.def CLOCK_TREE_SKEW_PS=50 \
	    CLOCK_TREE_LIB_DIR=$(KIT)/lib CLOCK_TREE_DEF=$(REVB)/final/fxo.def \
	    CLOCK_TREE_SPEF=$(REVB)/final/fxo_SS.spef || status=1; \
	$(MAKE) --no-print-directory revb-floorplan-check || status=1; \
	$(MAKE) --no-print-directory revb-scan-shift || status=1; \
	$(MAKE) --no-print-directory revb-banned-count revb-compare-frozen || status=1; \
	$(MAKE) --no-print-directory check-pin-order DEF=$(REVB)/final/fxo.def || status=1; \
	$(MAKE) --no-print-directory revb-equivalence || status=1; \
	exit $$status

# Hand-off views of the ECO layout, with its pin order and sign-off's timing
# and drop reports beside them
$(REVB)/views/fxo.lef: $(REVB)/views/inputs.sha256
	$(call write_views,$(REVB)/final,$(REVB)/views,$(ECO_ENV))

revb-views: $(REVB)/views/fxo.lef
	$(call collect_handoff,$(REVB)/views,$(REVB)/final,$(REVB)/handoff,fxo,$(REVB_SIGNOFF))

# Picture of the ECO layout
$(REVB)/final/fxo.png: $(REVB)/final/fxo.odb flow/picture.tcl
	@echo "revb: picture of the ECO layout"
	FLOW_DEF=$(REVB)/final/fxo.def FLOW_OUT=$(REVB)/final $(OPENROAD_PICTURE) flow/picture.tcl \
	    > $(REVB)/final/picture.log 2>&1 || { tail -20 $(REVB)/final/picture.log; exit 1; }
	@grep -h "^density map" $(REVB)/final/picture.log
