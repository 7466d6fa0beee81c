# Motherwort-FXO

SHELL := /bin/bash

include tools/tools.mk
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

.PHONY: help ci lint sim equivalence equivalence-final early signoff views runs-picture

help:
	@echo "make ci            checks that every landing must pass"
	@echo "make flow-place    synthesis, floorplan, power grid, scan swap and placement"
	@echo "make flow-final    chains, clock tree, routing, GDS, netlist and parasitics"
	@echo "make flow-views    hand-off views: LEF, Liberty, netlist, SPEF, SDC, pin order"
	@echo "make flow-gate     hold the routed layout to its constraints, supplies, wires and slack"
	@echo "make check-own     the project's own checks beside sign-off"
	@echo "make sim           every bench run in the four-state simulator"
	@echo "make equivalence   prove the synthesized netlist equal to the RTL"
	@echo "make early         sign-off of constraints and taps on the placed design"
	@echo "make signoff       rebuild the 400G block, its ECO, its power recovery and the 200G variant, sign off each, run the own checks"
	@echo "make eco           kit-update ECO on the frozen routed layout"
	@echo "make recovery      power recovery on the routed kit-update ECO, in build/power"
	@echo "make check-own-recovery  the project's own checks on the recovered layout"
	@echo "make views         hand-off views of the recovered 400G layout in build/power/handoff"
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
# only an RTL build can hold. SIM_DESIGN names another design description, such
# as designs/fxo_200g.json, whose defines and bench defines go into the file list.
SIM_DESIGN ?= design.json
SIM_DIR = build/sim$(if $(filter design.json,$(SIM_DESIGN)),,/$(basename $(notdir $(SIM_DESIGN))))
BENCH_FILES = $(shell python3 -c 'import json; b = json.load(open("$(SIM_DESIGN)"))["bench"]; print(" ".join(b["files"][:-1]))')
BENCH_TOP_FILE = $(shell python3 -c 'import json; print(json.load(open("$(SIM_DESIGN)"))["bench"]["files"][-1])')
BENCH_TOP = $(shell python3 -c 'import json; print(json.load(open("$(SIM_DESIGN)"))["bench"]["top"])')
BENCH_INCLUDES = $(shell python3 -c 'import json; print(" ".join("-I " + p for p in json.load(open("$(SIM_DESIGN)"))["bench"]["inc"]))')
BENCH_RUNS = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(SIM_DESIGN)"))["bench"]["plusargs"]))')
BENCH_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(SIM_DESIGN)"))["files"]))')
BENCH_DEFINES = $(shell python3 -c 'import json; d = json.load(open("$(SIM_DESIGN)")); print(" ".join(dict.fromkeys((d.get("defines") or []) + (d["bench"].get("defines") or []))))')
MACRO_MODELS = macros/fakeregfile_64x64.v macros/fakeregfile_128x64.v sim/cells/ICGx1_ASAP7_75t_R.v

sim:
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

# Equivalence of the synthesized netlist
EQUIVALENCE_OUT ?= build/equivalence
EQUIVALENCE_ENV = EQUIVALENCE_TOP=$(FLOW_TOP) EQUIVALENCE_DEFINES="$(FLOW_DEFINES)"

equivalence: $(FLOW)/synth/fxo.v
	$(EQUIVALENCE_ENV) $(EQUIVALENCE_CHECK) $(FLOW)/synth/fxo.v $(FLOW)/synth/stages $(EQUIVALENCE_OUT)/synth $(RTL_FILES)

# Equivalence of the routed netlist
equivalence-final: $(FLOW)/final/fxo.odb
	$(EQUIVALENCE_ENV) $(EQUIVALENCE_CHECK) $(FLOW)/final/fxo.v $(FLOW)/synth/stages $(EQUIVALENCE_OUT)/final $(RTL_FILES)

# Sign-off of constraints and taps before routing
early: $(FLOW)/place/fxo.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW)/place/fxo.def

# Hand-off views of the 400G block, from the recovered layout
views: recovery-views

# Rebuild the frozen design, its ECO, the ECO's power recovery and the 200G
# variant to GDS, then the whole sign-off of each, one at a time, the
# project's own checks on every layout, and the hand-off views of the
# recovered 400G layout and of the variant. SIGNOFF_FLAGS=--release holds
# every sign-off to the release bars. Run it without -j: the two layouts'
# builds both make the kit update, which one make call must build alone.
SIGNOFF_FLAGS ?=
signoff: $(FLOW)/final/fxo.odb $(ECO)/final/fxo.odb $(RECOVERY)/final/fxo.odb fxo_200g-flow-final
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory check-own || status=1; \
	signoff run $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory check-own-eco || status=1; \
	signoff run $(RECOVERY_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory check-own-recovery || status=1; \
	signoff run $(VARIANT_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory check-own-200g || status=1; \
	$(MAKE) --no-print-directory views views-200g || status=1; \
	exit $$status

# Small pictures of the frozen, ECO and recovered layouts and of the variant;
# the README shows the recovered layout's
runs-picture: $(FLOW)/final/fxo.png $(ECO)/final/fxo.png $(RECOVERY)/final/fxo.png
	cp $(FLOW)/final/fxo_small.png runs/fxo_routed.png
	cp $(ECO)/final/fxo_small.png runs/fxo_eco.png
	cp $(RECOVERY)/final/fxo_small.png runs/fxo_power.png
	$(MAKE) --no-print-directory fxo_200g-flow-pictures fxo_200g-build/fxo_200g/final/fxo.png
	cp build/fxo_200g/final/fxo_small.png runs/fxo_200g_routed.png
	cp build/fxo_200g/place/fxo_small.png runs/fxo_200g_placed.png
	cp build/fxo_200g/place/density.png runs/fxo_200g_placed_density.png
