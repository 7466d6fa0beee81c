# Power breakdown of routed layouts

ifndef SIMULATE
include tools/tools.mk
endif

POWER_BREAKDOWN ?= build/power_breakdown
POWER_RUN ?= 1
POWER_THREADS ?= 4
POWER_INSTALLED_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM
POWER_INSTALLED_RULES = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
POWER_SIGNOFF ?= build/signoff
POWER_BENCH := design.json model/fxo_model_pkg.sv tb/fxo_tb_pkg.sv tb/fxo_tb.sv tb/fxo_tb_runs.svh \
    macros/fakeregfile_64x64.v macros/fakeregfile_128x64.v

# Extraction rules of the kit whose Liberty folder is given
power_rules = $(if $(filter $(POWER_INSTALLED_LIB),$(1)),$(POWER_INSTALLED_RULES),$(KIT)/rcx_patterns.rules)

.PHONY: power-all power-breakdown-faults

# One layout's targets
#
# Arguments: name, routed netlist, DEF, folder of its SPEF files, top module,
# RTL macros, Liberty folder and sign-off's report of the layout. The results
# go to $(POWER_BREAKDOWN)/NAME, and power-NAME makes them. The breakdown
# extracts the wires itself with the rules of the Liberty folder's kit, and
# reads the SPEF files only for their total capacitance.
define power_layout
POWER_LAYOUTS += $(1)
$(POWER_BREAKDOWN)/$(1)/workload.saif: POWER_NETLIST = $(2)
$(POWER_BREAKDOWN)/$(1)/workload.saif: POWER_TOP = $(5)
$(POWER_BREAKDOWN)/$(1)/workload.saif: POWER_DEFINES = $(6)
$(POWER_BREAKDOWN)/$(1)/workload.saif: $(2)
$(POWER_BREAKDOWN)/$(1)/power.rpt: POWER_DEF = $(3)
$(POWER_BREAKDOWN)/$(1)/power.rpt: POWER_SPEF = $(4)/fxo_TT.spef
$(POWER_BREAKDOWN)/$(1)/power.rpt: POWER_LIB_DIR = $(7)
$(POWER_BREAKDOWN)/$(1)/power.rpt: POWER_RC_RULES = $(call power_rules,$(7))
$(POWER_BREAKDOWN)/$(1)/power.rpt: POWER_SIGNOFF_REPORT = $(8)
$(POWER_BREAKDOWN)/$(1)/power.rpt: POWER_NAME = pb-$(1)$(POWER_RUN)
$(POWER_BREAKDOWN)/$(1)/power.rpt: $(3) $(4)/fxo_TT.spef $(call power_rules,$(7))
.PHONY: power-$(1)
power-$(1): $(POWER_BREAKDOWN)/$(1)/power.rpt
endef

# The frozen layout on the installed Liberty, the ECO and the 200G variant on the kit update's
$(eval $(call power_layout,frozen,$(FLOW)/final/fxo.v,$(FLOW)/final/fxo.def,$(FLOW)/final,fxo,,\
    $(POWER_INSTALLED_LIB),$(POWER_SIGNOFF)/fxo/report.json))
$(eval $(call power_layout,eco,$(ECO)/final/fxo.v,$(ECO)/final/fxo.def,$(ECO)/final,fxo,,\
    $(KIT)/lib,$(POWER_SIGNOFF)/fxo-eco/report.json))
$(eval $(call power_layout,200g,$(VARIANT_FLOW)/final/fxo.v,$(VARIANT_FLOW)/final/fxo.def,$(VARIANT_FLOW)/final,\
    fxo_200g,FXO_200G,$(KIT)/lib,$(POWER_SIGNOFF)/fxo_200g/report.json))

power-all: $(addprefix power-,$(POWER_LAYOUTS))

# Workload activity on the routed netlist
$(POWER_BREAKDOWN)/%/workload.saif: scripts/power_activity.sh scripts/netlist_models.sh scripts/saif_pins.py $(POWER_BENCH)
	@mkdir -p $(@D)
	@start=$$(date +%s); \
	SIMULATE="$(SIMULATE_NETLIST) $(call SIMULATE_ACTIVITY,$(@D)/workload_nets.saif,fxo_tb.dut)" \
	    ACTIVITY_NETS=$(@D)/workload_nets.saif ACTIVITY_DEFINES="$(POWER_DEFINES)" \
	    bash scripts/power_activity.sh $(POWER_NETLIST) $(POWER_TOP) $(@D) || exit 1; \
	echo "power: activity took $$(( $$(date +%s) - start )) s"

# Breakdown at each corner, one session a corner, then the report
$(POWER_BREAKDOWN)/%/power.rpt: FLOW_THREADS = $(POWER_THREADS)
$(POWER_BREAKDOWN)/%/power.rpt: $(POWER_BREAKDOWN)/%/workload.saif flow/power_breakdown.tcl scripts/kit_views.tcl \
    scripts/power_report.py constraints/fxo_func.sdc constraints/fxo_common.sdc
	@echo "power: breakdown of $(POWER_DEF) at SS, TT and FF"
	@start=$$(date +%s); \
	sessions=""; \
	for corner in SS TT FF; do \
	    POWER_DEF=$(POWER_DEF) POWER_SPEF=$(POWER_SPEF) POWER_RC_RULES=$(POWER_RC_RULES) \
	        POWER_LIB_DIR=$(POWER_LIB_DIR) POWER_CORNER=$$corner \
	        POWER_SAIF=$< POWER_OUT=$(@D) $(OPENROAD) flow/power_breakdown.tcl > $(@D)/breakdown_$$corner.log 2>&1 & \
	    sessions="$$sessions $$!"; \
	done; \
	failed=0; \
	for session in $$sessions; do \
	    wait $$session || failed=1; \
	done; \
	for corner in SS TT FF; do \
	    grep -h "^power_breakdown\|^PASS\|^FAIL" $(@D)/breakdown_$$corner.log; \
	    grep -q "^PASS power_breakdown $$corner:" $(@D)/breakdown_$$corner.log || failed=1; \
	done; \
	echo "power: breakdown took $$(( $$(date +%s) - start )) s"; \
	if [ $$failed -ne 0 ]; then echo "FAIL power breakdown of $(POWER_DEF)"; exit 1; fi
	@python3 scripts/power_report.py --name $(POWER_NAME) --layout $(POWER_DEF) --saif $< \
	    --signoff $(POWER_SIGNOFF_REPORT) $(@D)

# The breakdown script against its test cases
power-breakdown-faults:
	@echo "check: power breakdown against its test cases"
	@OPENROAD="$(OPENROAD)" tests/cases/power/run_cases.sh $(POWER_BREAKDOWN)/cases
