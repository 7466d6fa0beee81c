# Implementation flow of fxo

ifndef SYNTHESIZE
include tools/tools.mk
endif

FLOW ?= build/flow
CW_LANES ?= 4
FLOW_RTL ?= $(DESIGN_RTL)
FLOW_SDC := constraints/fxo_func.sdc constraints/fxo_common.sdc
FLOW_SETUP := flow/settings.tcl flow/setup.tcl $(FLOW_SDC)

# A variant names its top, its defines and a settings file flow/NAME.tcl, and
# a kit update's folder gives the Liberty, layer RC and ban list of every stage.
FLOW_TOP ?= fxo
FLOW_DEFINES ?=
FLOW_VARIANT ?=
FLOW_KIT ?=
FLOW_KEYS := CW_LANES=$(CW_LANES)
FLOW_EXTRA :=
ifneq ($(FLOW_VARIANT),)
FLOW_EXTRA += flow/$(FLOW_VARIANT).tcl
FLOW_KEYS += FLOW_TOP=$(FLOW_TOP) FLOW_DEFINES=$(FLOW_DEFINES) FLOW_VARIANT=$(FLOW_VARIANT)
endif
ifneq ($(FLOW_KIT),)
FLOW_KIT_FILES := $(FLOW_KIT)/ban_list.txt $(FLOW_KIT)/setRC.tcl $(FLOW_KIT)/rcx_patterns.rules $(FLOW_KIT)/lib/liberty_SS.txt
FLOW_EXTRA += $(FLOW_KIT_FILES)
FLOW_KEYS += FLOW_KIT=$(FLOW_KIT)
export FLOW_LIB_DIR := $(FLOW_KIT)/lib
export FLOW_RC_RULES := $(FLOW_KIT)/rcx_patterns.rules
export FLOW_LAYER_RC := $(FLOW_KIT)/setRC.tcl
export FLOW_BAN_LIST := $(FLOW_KIT)/ban_list.txt
export SYNTH_LIBERTY := $(FLOW_KIT)/lib/liberty_SS.txt
export SYNTH_BAN_LIST := $(FLOW_KIT)/ban_list.txt
endif
export FLOW_VARIANT

# A pin order file of a released layout keeps its pins where they were
FLOW_PIN_ORDER ?=
ifneq ($(FLOW_PIN_ORDER),)
FLOW_KEYS += FLOW_PIN_ORDER=$(FLOW_PIN_ORDER)
endif
export FLOW_PIN_ORDER
export SYNTH_TOP := $(FLOW_TOP)
export SYNTH_DEFINES := $(FLOW_DEFINES)
FLOW_SETUP += $(FLOW_EXTRA)

.PHONY: flow-synth flow-floorplan flow-scan flow-pdn flow-place flow-pictures flow-check \
        flow-check-faults flow-counts flow-clean FORCE
.DELETE_ON_ERROR:
# No file is intermediate: none is deleted, and a target that does not exist
# yet leaves its up-to-date prerequisites as they are.
.NOTINTERMEDIATE:
FORCE:

# Synthesis and the front stages keep their own thread count, whichever later
# target asks for them, since results repeat only at a fixed count.
FRONT_THREADS ?= 8
$(FLOW)/synth/fxo.v $(FLOW)/floorplan/fxo.odb $(FLOW)/scan/fxo.odb $(FLOW)/pdn/fxo.odb \
    $(FLOW)/place/fxo.odb: FLOW_THREADS = $(FRONT_THREADS)

flow-synth: $(FLOW)/synth/fxo.v
flow-floorplan: $(FLOW)/floorplan/fxo.odb
flow-scan: $(FLOW)/scan/fxo.odb
flow-pdn: $(FLOW)/pdn/fxo.odb
flow-place: $(FLOW)/place/fxo.odb
flow-pictures: $(FLOW)/floorplan/fxo.png $(FLOW)/place/fxo.png

# Stage inputs
#
# Each stage reruns when the content of its inputs changes. The stamp below is
# rewritten only when their hashes differ, so dates alone never start a stage.
# Each shell hashes into a file of its own, because the own checks of several
# layouts can hash the same stages at once.
$(FLOW)/synth/inputs.sha256: FLOW_INPUTS = $(FLOW_RTL) tools/synth.tcl $(FLOW_SDC) $(FLOW_KIT_FILES)
$(FLOW)/floorplan/inputs.sha256: FLOW_INPUTS = $(FLOW)/synth/fxo.v flow/floorplan.tcl flow/macros.tcl flow/pins.tcl $(FLOW_SETUP) \
    $(FLOW_PIN_ORDER)
$(FLOW)/scan/inputs.sha256: FLOW_INPUTS = $(FLOW)/floorplan/fxo.odb flow/scan_swap.tcl $(FLOW_SETUP)
$(FLOW)/pdn/inputs.sha256: FLOW_INPUTS = $(FLOW)/scan/fxo.odb flow/pdn.tcl $(FLOW_SETUP)
$(FLOW)/place/inputs.sha256: FLOW_INPUTS = $(FLOW)/pdn/fxo.odb flow/place.tcl $(FLOW_SETUP)

$(FLOW)/synth/inputs.sha256: $(FLOW_KIT_FILES) $(FLOW_SOURCES)
$(FLOW)/floorplan/inputs.sha256: $(FLOW)/synth/fxo.v
$(FLOW)/scan/inputs.sha256: $(FLOW)/floorplan/fxo.odb
$(FLOW)/pdn/inputs.sha256: $(FLOW)/scan/fxo.odb
$(FLOW)/place/inputs.sha256: $(FLOW)/pdn/fxo.odb

$(FLOW)/%/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$; { sha256sum $(sort $(FLOW_INPUTS)); printf '%s\n' $(FLOW_KEYS); } > $$new; \
	    if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

# Synthesis
$(FLOW)/synth/fxo.v: $(FLOW)/synth/inputs.sha256
	@echo "flow: synthesis of $(FLOW_TOP) with CW_LANES=$(CW_LANES)"
	@rm -rf $(FLOW)/synth/stages
	$(SYNTHESIZE) $(FLOW)/synth $(CW_LANES) $(FLOW_THREADS) constraints/fxo_func.sdc $(FLOW_RTL) \
	    > $(FLOW)/synth/synth.log 2>&1 || { tail -20 $(FLOW)/synth/synth.log; exit 1; }
	@tail -1 $(FLOW)/synth/cells_by_unit.txt

# Floorplan: outline, macros, pins and taps
$(FLOW)/floorplan/fxo.odb: $(FLOW)/floorplan/inputs.sha256
	@echo "flow: floorplan"
	FLOW_NETLIST=$(FLOW)/synth/fxo.v FLOW_OUT=$(FLOW)/floorplan $(LAYOUT) flow/floorplan.tcl \
	    > $(FLOW)/floorplan/floorplan.log 2>&1 || { tail -20 $(FLOW)/floorplan/floorplan.log; exit 1; }
	@grep -h "^die \|^synthesized area" $(FLOW)/floorplan/floorplan.log

# Scan flip-flops
$(FLOW)/scan/fxo.odb: $(FLOW)/scan/inputs.sha256
	@echo "flow: scan flip-flop swap"
	FLOW_DB=$(FLOW)/floorplan/fxo.odb FLOW_OUT=$(FLOW)/scan $(LAYOUT) flow/scan_swap.tcl \
	    > $(FLOW)/scan/scan.log 2>&1 || { tail -20 $(FLOW)/scan/scan.log; exit 1; }
	@grep -h "^scan swap" $(FLOW)/scan/scan.log

# Power grid
$(FLOW)/pdn/fxo.odb: $(FLOW)/pdn/inputs.sha256
	@echo "flow: power grid"
	FLOW_DB=$(FLOW)/scan/fxo.odb FLOW_OUT=$(FLOW)/pdn $(LAYOUT) flow/pdn.tcl \
	    > $(FLOW)/pdn/pdn.log 2>&1 || { tail -20 $(FLOW)/pdn/pdn.log; exit 1; }

# Placement
$(FLOW)/place/fxo.odb: $(FLOW)/place/inputs.sha256
	@echo "flow: placement"
	FLOW_DB=$(FLOW)/pdn/fxo.odb FLOW_OUT=$(FLOW)/place $(LAYOUT) flow/place.tcl \
	    > $(FLOW)/place/place.log 2>&1 || { tail -20 $(FLOW)/place/place.log; exit 1; }
	@cat $(FLOW)/place/summary.txt

# Pictures and density maps
$(FLOW)/%/fxo.png: $(FLOW)/%/fxo.odb flow/picture.tcl
	@echo "flow: picture of $*"
	FLOW_DEF=$(FLOW)/$*/fxo.def FLOW_OUT=$(FLOW)/$* $(OPENROAD_PICTURE) flow/picture.tcl \
	    > $(FLOW)/$*/picture.log 2>&1 || { tail -20 $(FLOW)/$*/picture.log; exit 1; }
	@grep -h "^density map" $(FLOW)/$*/picture.log

# Floorplan and scan targets
# The chains are built in the stitch stage, so the check reads its layout.
flow-check: $(FLOW)/floorplan/fxo.odb $(FLOW)/stitch/fxo.odb
	@echo "flow: floorplan and scan check"
	CHECK_CHAINS=1 CHECK_CW_LANES=$(CW_LANES) CHECK_START=$(FLOW)/floorplan/fxo.def CHECK_DEF=$(FLOW)/stitch/fxo.def $(OPENROAD) scripts/check_floorplan.tcl

# Faults that the check must catch, with RVT registers allowed as on a routed
# layout, so that an SLVT register is what fails
flow-check-faults: $(FLOW)/floorplan/fxo.odb $(FLOW)/stitch/fxo.odb
	@echo "flow: floorplan check against damaged layouts"
	@mkdir -p $(FLOW)/check
	FLOW_DEF=$(FLOW)/stitch/fxo.def FLOW_OUT=$(FLOW)/check $(OPENROAD) tests/cases/floorplan_faults.tcl \
	    > $(FLOW)/check/faults.log 2>&1 || { tail -20 $(FLOW)/check/faults.log; exit 1; }
	@failed=0; for fault in $$(cat $(FLOW)/check/faults.txt); do \
	    name=$${fault%%:*}; expected=$${fault#*:}; \
	    if CHECK_CHAINS=1 CHECK_FLOP_VTS="L R" CHECK_CW_LANES=$(CW_LANES) CHECK_START=$(FLOW)/floorplan/fxo.def \
	        CHECK_DEF=$(FLOW)/check/$$name.def \
	        $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW)/check/$$name.log 2>&1; then \
	        echo "fault $$name: not caught"; failed=1; \
	    elif grep -q "^FAIL $$expected" $(FLOW)/check/$$name.log; then \
	        echo "fault $$name: caught by $$expected"; \
	    else \
	        echo "fault $$name: failed, but not on $$expected"; failed=1; \
	    fi; \
	done; exit $$failed

# Cell counts by unit for each size
flow-counts:
	@for lanes in 2 3 4; do \
	    echo "flow: synthesis with CW_LANES=$$lanes"; mkdir -p $(FLOW)/counts/$$lanes; \
	    $(SYNTHESIZE) $(FLOW)/counts/$$lanes $$lanes $(FLOW_THREADS) constraints/fxo_func.sdc $(DESIGN_RTL) \
	        > $(FLOW)/counts/$$lanes/synth.log 2>&1 || { tail -20 $(FLOW)/counts/$$lanes/synth.log; exit 1; }; \
	    tail -1 $(FLOW)/counts/$$lanes/cells_by_unit.txt; \
	done

flow-clean:
	rm -rf $(FLOW)
