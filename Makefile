# Motherwort-FXO

SHELL := /bin/bash

include tools/tools.mk
include flow/sources.mk
include flow/flow.mk
include flow/backend.mk
include scripts/checks.mk
include scripts/layout_compare.mk
include eco/kit.mk
include eco/eco.mk
include flow/variant.mk
include flow/power.mk
include eco/power.mk
include eco/revb.mk

SIGNOFF_CONFIG := signoff/fxo.toml
ECO_SIGNOFF_CONFIG := signoff/fxo_eco.toml
VARIANT_SIGNOFF_CONFIG := signoff/fxo_200g.toml
EQUIVALENCE_CHECK := tools/equivalence.sh
RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: help ci lint sim sim-200g equivalence equivalence-final early signoff views runs-picture

help:
	@echo "make ci            checks that every landing must pass"
	@echo "make flow-place    synthesis, floorplan, power grid, scan swap and placement"
	@echo "make flow-final    chains, clock tree, routing, GDS, netlist and parasitics"
	@echo "make flow-views    hand-off views: LEF, Liberty, netlist, SPEF, SDC, pin order"
	@echo "make flow-gate     hold the routed layout to its constraints, supplies, wires and slack"
	@echo "make check-own     the project's own checks beside sign-off"
	@echo "make sim           every bench run in the four-state simulator (make sim-200g for the variant)"
	@echo "make equivalence   prove the synthesized netlist equal to the RTL"
	@echo "make release-src   the RTL of releases 1.0 to 1.2 in build/release/src"
	@echo "make bench-src     the locked bench with the project's own checks in build/bench/src"
	@echo "make early         sign-off of constraints and taps on the placed design"
	@echo "make -j 12 signoff rebuild the 400G block, its ECO, power recovery and revision B, and the 200G variant,"
	@echo "                   sign off each as its layout is done, one at a time, run the own checks and the views"
	@echo "make eco           kit-update ECO on the frozen routed layout"
	@echo "make recovery      power recovery on the routed kit-update ECO, in build/power"
	@echo "make check-own-recovery  the project's own checks on the recovered layout"
	@echo "make revb-sim      every run of revision B's patched bench in the four-state simulator"
	@echo "make revb          revision B: patched synthesis, derived change and ECO on the recovered layout"
	@echo "make check-own-revb  the project's own checks on revision B"
	@echo "make views         hand-off views of revision B in build/revb/handoff"
	@echo "make views-200g    hand-off views of the 200G variant in build/fxo_200g/handoff"
	@echo "make fxo_200g-T    make flow target T for the 200G variant in build/fxo_200g"
	@echo "make check-own-200g  the project's own checks on the 200G variant"
	@echo "make runs-picture  copy the small pictures of the layouts into runs/"
	@echo "make power-all     power breakdown of the frozen, ECO and 200G layouts (power-frozen, power-eco, power-200g)"
	@echo "make power-recovery  power breakdown of the recovered layout"

# Checks of every landing
ci:
	bash scripts/ci.sh

# Lint the RTL
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module fxo $(RTL_FILES) \
	    macros/fakeregfile_64x64.v macros/fakeregfile_128x64.v sim/cells/ICGx1_ASAP7_75t_R.v

# Every bench run in the four-state simulator, with the FIFO count monitor that
# only an RTL build can hold. The bench is the locked one with the project's
# own checks patched in. SIM_DESIGN names another design description, such as
# the variant's, whose defines and bench defines go into the file list.
SIM_DESIGN ?= $(BENCH_DESIGN)
SIM_DIR = build/sim/$(basename $(notdir $(SIM_DESIGN)))
BENCH_FILES = $(shell python3 -c 'import json; b = json.load(open("$(SIM_DESIGN)"))["bench"]; print(" ".join(b["files"][:-1]))')
BENCH_TOP_FILE = $(shell python3 -c 'import json; print(json.load(open("$(SIM_DESIGN)"))["bench"]["files"][-1])')
BENCH_TOP = $(shell python3 -c 'import json; print(json.load(open("$(SIM_DESIGN)"))["bench"]["top"])')
BENCH_INCLUDES = $(shell python3 -c 'import json; print(" ".join("-I " + p for p in json.load(open("$(SIM_DESIGN)"))["bench"]["inc"]))')
BENCH_RUNS = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(SIM_DESIGN)"))["bench"]["plusargs"]))')
BENCH_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(SIM_DESIGN)"))["files"]))')
BENCH_DEFINES = $(shell python3 -c 'import json; d = json.load(open("$(SIM_DESIGN)")); print(" ".join(dict.fromkeys((d.get("defines") or []) + (d["bench"].get("defines") or []))))')
MACRO_MODELS = macros/fakeregfile_64x64.v macros/fakeregfile_128x64.v sim/cells/ICGx1_ASAP7_75t_R.v

sim: $(filter $(BENCH)/%,$(SIM_DESIGN))
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' +define+FXO_TB_FIFO_MONITOR $(addprefix +define+,$(BENCH_DEFINES)) $(BENCH_FILES) $(MACRO_MODELS) $(BENCH_RTL_FILES) $(BENCH_TOP_FILE) > $(SIM_DIR)/files.f
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	    name=$${run#+test=}; \
	    $(SIMULATE) -f $(SIM_DIR)/files.f $(BENCH_INCLUDES) --top $(BENCH_TOP) $$run > $(SIM_DIR)/$$name.log 2>&1; \
	    if [ $$? -eq 0 ] && tail -1 $(SIM_DIR)/$$name.log | grep -qx "BENCH PASS"; then \
	        echo "sim: $$name passed"; \
	    else \
	        echo "sim: $$name FAILED, see $(SIM_DIR)/$$name.log"; failed=1; \
	    fi; \
	done; \
	exit $$failed

# The same runs for the 200G variant
sim-200g:
	@$(MAKE) --no-print-directory sim SIM_DESIGN=$(BENCH_DESIGN_200G)

# Equivalence of the synthesized netlist
EQUIVALENCE_OUT ?= build/equivalence
EQUIVALENCE_ENV = EQUIVALENCE_TOP=$(FLOW_TOP) EQUIVALENCE_DEFINES="$(FLOW_DEFINES)"

equivalence: $(FLOW)/synth/fxo.v
	$(EQUIVALENCE_ENV) $(EQUIVALENCE_CHECK) $(FLOW)/synth/fxo.v $(FLOW)/synth/stages $(EQUIVALENCE_OUT)/synth $(FLOW_RTL)

# Equivalence of the routed netlist
equivalence-final: $(FLOW)/final/fxo.odb
	$(EQUIVALENCE_ENV) $(EQUIVALENCE_CHECK) $(FLOW)/final/fxo.v $(FLOW)/synth/stages $(EQUIVALENCE_OUT)/final $(FLOW_RTL)

# Sign-off of constraints and taps before routing
early: $(FLOW)/place/fxo.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW)/place/fxo.def

# Hand-off views of the 400G block, from revision B
views: revb-views

# Whole sign-off of every configuration
#
# make -j 12 signoff builds the kit update, then the layouts side by side, and
# starts each configuration's sign-off and own checks as soon as its layout is
# routed. Sign-offs run one at a time under SIGNOFF_LOCK, because one sign-off
# of the 400G layout can take most of the machine's memory, and the own checks
# of one layout at a time under SIGNOFF_CHECKS_LOCK. A part that waits for a
# lock holds a job slot but no core, so the 12 slots cover five sign-offs and
# five own checks waiting or running beside the two layout chains.
#
# Cores: a sign-off that starts while a layout still builds gets
# SIGNOFF_JOBS_BESIDE_LAYOUT = 7, the layout's back end keeps its 6 threads
# (fixed, so that layouts repeat) and the own checks take about 2. Once every
# layout is routed, a sign-off gets SIGNOFF_JOBS = 13.
#
# Each part records its result in SIGNOFF_RESULTS, a failing part stops none
# of the others, and the summary at the end prints every part's result and
# fails if any part failed or did not run. SIGNOFF_FLAGS=--release holds
# every sign-off to the release bars.
SIGNOFF ?= signoff
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 13
SIGNOFF_JOBS_BESIDE_LAYOUT ?= 7
SIGNOFF_LOCK ?= build/signoff.lock
SIGNOFF_CHECKS_LOCK ?= build/signoff-checks.lock
SIGNOFF_RESULTS := build/signoff-results

# Configurations, each with its sign-off configuration, its routed layout and
# its own checks
SIGNOFF_NAMES := fxo_200g fxo fxo-eco fxo-power fxo-revb

signoff_config_fxo_200g := $(VARIANT_SIGNOFF_CONFIG)
signoff_layout_fxo_200g := fxo_200g-flow-final
signoff_checks_fxo_200g := check-own-200g

signoff_config_fxo := $(SIGNOFF_CONFIG)
signoff_layout_fxo := $(FLOW)/final/fxo.odb
signoff_checks_fxo := check-own

signoff_config_fxo-eco := $(ECO_SIGNOFF_CONFIG)
signoff_layout_fxo-eco := $(ECO)/final/fxo.odb
signoff_checks_fxo-eco := check-own-eco

signoff_config_fxo-power := $(RECOVERY_SIGNOFF_CONFIG)
signoff_layout_fxo-power := $(RECOVERY)/final/fxo.odb
signoff_checks_fxo-power := check-own-recovery

signoff_config_fxo-revb := $(REVB_SIGNOFF_CONFIG)
signoff_layout_fxo-revb := $(REVB)/final/fxo.odb
signoff_checks_fxo-revb := check-own-revb

# Hand-off views, each after the sign-off whose reports it copies
SIGNOFF_VIEWS := views views-200g
signoff_after_views := fxo-revb
signoff_after_views-200g := fxo_200g

SIGNOFF_PARTS := $(addprefix signoff-run-,$(SIGNOFF_NAMES)) $(addprefix signoff-checks-,$(SIGNOFF_NAMES)) \
    $(addprefix signoff-,$(SIGNOFF_VIEWS))
SIGNOFF_LAYOUTS := $(foreach name,$(SIGNOFF_NAMES),$(signoff_layout_$(name)))

.PHONY: signoff signoff-layouts $(SIGNOFF_PARTS)

signoff: kit-update
	@rm -rf $(SIGNOFF_RESULTS) && mkdir -p $(SIGNOFF_RESULTS) && date +%s > $(SIGNOFF_RESULTS)/start
	@status=0; \
	$(MAKE) --no-print-directory --keep-going --output-sync=target KIT_READ_ONLY=1 signoff-layouts $(SIGNOFF_PARTS) \
	    || status=1; \
	begin=$$(cat $(SIGNOFF_RESULTS)/start 2>/dev/null || date +%s); \
	for part in $(SIGNOFF_PARTS); do \
	    if read result start end 2>/dev/null < $(SIGNOFF_RESULTS)/$$part; then \
	        printf 'signoff: %-26s %s, %d s from %d s\n' $$part $$result $$(( end - start )) $$(( start - begin )); \
	        test $$result = PASS || status=1; \
	    else \
	        printf 'signoff: %-26s NOT RUN, a step that it needs failed\n' $$part; status=1; \
	    fi; \
	done; \
	echo "signoff: took $$(( $$(date +%s) - begin )) s"; \
	exit $$status

# Prerequisites of the parts
$(foreach name,$(SIGNOFF_NAMES),$(eval signoff-run-$(name) signoff-checks-$(name): $(signoff_layout_$(name))))
$(addprefix signoff-run-,$(SIGNOFF_NAMES)): release-src bench-src
$(foreach view,$(SIGNOFF_VIEWS),$(eval signoff-$(view): signoff-run-$(signoff_after_$(view))))

# Run one part, write its result with its start and end, and exit 0 so that
# make goes on with the others. Arguments: the lock that the part must hold,
# or nothing, and its command.
define signoff_part
	@mkdir -p $(SIGNOFF_RESULTS); \
	$(if $(1),exec 9> $(1); flock 9;) \
	start=$$(date +%s); \
	if $(2); then result=PASS; else result=FAIL; fi; \
	echo "$$result $$start $$(date +%s)" > $(SIGNOFF_RESULTS)/$@; \
	echo "signoff: $@ $$result"
endef

# Every layout routed: the sign-offs that start after this take more cores
signoff-layouts: $(SIGNOFF_LAYOUTS)
	@mkdir -p $(SIGNOFF_RESULTS) && touch $(SIGNOFF_RESULTS)/layouts-done

SIGNOFF_RUN = $(SIGNOFF) run $(signoff_config_$*) $(SIGNOFF_FLAGS) \
    -j $$(test -e $(SIGNOFF_RESULTS)/layouts-done && echo $(SIGNOFF_JOBS) || echo $(SIGNOFF_JOBS_BESIDE_LAYOUT))

$(addprefix signoff-run-,$(SIGNOFF_NAMES)): signoff-run-%:
	$(call signoff_part,$(SIGNOFF_LOCK),$(SIGNOFF_RUN))

$(addprefix signoff-checks-,$(SIGNOFF_NAMES)): signoff-checks-%:
	$(call signoff_part,$(SIGNOFF_CHECKS_LOCK),$(MAKE) --no-print-directory $(signoff_checks_$*))

$(addprefix signoff-,$(SIGNOFF_VIEWS)): signoff-%:
	$(call signoff_part,,$(MAKE) --no-print-directory $*)

# Small pictures of the frozen, ECO, recovered and revision B layouts and of
# the variant; the README shows revision B's
runs-picture: $(FLOW)/final/fxo.png $(ECO)/final/fxo.png $(RECOVERY)/final/fxo.png $(REVB)/final/fxo.png
	cp $(FLOW)/final/fxo_small.png runs/fxo_routed.png
	cp $(ECO)/final/fxo_small.png runs/fxo_eco.png
	cp $(RECOVERY)/final/fxo_small.png runs/fxo_power.png
	cp $(REVB)/final/fxo_small.png runs/fxo_revb.png
	$(MAKE) --no-print-directory fxo_200g-flow-pictures fxo_200g-flow-final
	cp build/fxo_200g/final/fxo_small.png runs/fxo_200g_routed.png
	cp build/fxo_200g/place/fxo_small.png runs/fxo_200g_placed.png
	cp build/fxo_200g/place/density.png runs/fxo_200g_placed_density.png
