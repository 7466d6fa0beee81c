# Project checks beside sign-off

ifndef SIMULATE
include tools/tools.mk
endif

CHECKS := build/checks
CHECK_CASES := tests/cases/own_checks
CHECK_THREADS ?= 2

# Layouts and netlist that the checks read, latest stage first
XSTATE_NETLIST ?= $(firstword $(wildcard build/flow/final/fxo.v) build/flow/synth/fxo.v)
SLVT_DEF ?= $(firstword $(wildcard build/flow/final/fxo.def) build/flow/place/fxo.def)
CLOCK_TREE_DEF ?= $(firstword $(wildcard build/flow/final/fxo.def) build/flow/cts/fxo.def)
CLOCK_TREE_SPEF ?= $(if $(findstring final,$(CLOCK_TREE_DEF)),$(wildcard build/flow/final/fxo_SS.spef))
CLOCK_CORNERS := SS TT FF

.PHONY: check-own check-xstate check-slvt check-clock-tree check-own-faults \
        check-clock-tree-trial

check-own check-xstate check-slvt check-clock-tree check-own-faults \
check-clock-tree-trial: FLOW_THREADS = $(CHECK_THREADS)

# The floorplan check holds the starting utilization and outline.
check-own: check-xstate flow-check check-slvt check-clock-tree scan-shift

# Four-state reset simulation of the netlist
#
# SIMULATE_NETLIST is the simulator with the cells' timing checks and paths off.
check-xstate:
	@echo "check: four-state reset simulation of $(XSTATE_NETLIST)"
	@test -n "$(SIMULATE_NETLIST)" || { echo "FAIL xstate: no SIMULATE_NETLIST in tools/tools.mk"; exit 1; }
	@SIMULATE="$(SIMULATE_NETLIST)" XSTATE_DEFINES="$(FLOW_DEFINES)" scripts/xstate_check.sh $(XSTATE_NETLIST) \
	    $(CHECKS)/xstate

# SLVT share of the instances
check-slvt:
	@echo "check: SLVT share of $(SLVT_DEF)"
	@mkdir -p $(CHECKS)
	@CHECK_DEF=$(SLVT_DEF) $(OPENROAD) scripts/slvt_share.tcl > $(CHECKS)/slvt.log 2>&1; \
	    status=$$?; grep "^slvt:\|^PASS\|^FAIL" $(CHECKS)/slvt.log; exit $$status

# Core clock insertion delay and skew against the limits, with the fabric
# clock's reported beside them, one session a corner
#
# Arguments: the layout, then its parasitics or nothing. CLOCK_TREE_SKEW_PS
# tightens the skew limit, and CLOCK_TREE_LIB_DIR gives a kit update's Liberty.
define check_clock_tree
	@echo "check: clock trees of $(1) at $(CLOCK_CORNERS)"
	@mkdir -p $(CHECKS)/clock_tree
	@failed=0; \
	for corner in $(CLOCK_CORNERS); do \
	    CHECK_DEF=$(1) CHECK_CORNER=$$corner $(if $(2),CHECK_SPEF=$(2)) $(if $(CLOCK_TREE_SKEW_PS),CHECK_SKEW_PS=$(CLOCK_TREE_SKEW_PS)) \
	        $(if $(CLOCK_TREE_LIB_DIR),CHECK_LIB_DIR=$(CLOCK_TREE_LIB_DIR)) $(OPENROAD) scripts/clock_tree.tcl > $(CHECKS)/clock_tree/$$corner.log 2>&1; \
	    status=$$?; \
	    grep "^clock_tree\|^PASS\|^FAIL" $(CHECKS)/clock_tree/$$corner.log; \
	    if [ $$status -ne 0 ] || ! grep -q "^PASS clock_tree $$corner:" $(CHECKS)/clock_tree/$$corner.log; then \
	        failed=1; \
	    fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "FAIL clock tree at one corner or more"; exit 1; fi; \
	echo "PASS clock tree at $(CLOCK_CORNERS)"
endef

check-clock-tree:
	$(call check_clock_tree,$(CLOCK_TREE_DEF),$(CLOCK_TREE_SPEF))

# Trial tree on the placed layout, while the flow builds none
check-clock-tree-trial:
	@echo "check: trial clock tree on the placed layout"
	@test -f build/flow/place/fxo.odb || { echo "FAIL clock tree trial: no placed layout, run flow-place"; exit 1; }
	@mkdir -p $(CHECKS)/clock_trial
	@CHECK_PLACED_DB=build/flow/place/fxo.odb CHECK_OUT=$(CHECKS)/clock_trial \
	    $(LAYOUT) $(CHECK_CASES)/clock_tree_trial.tcl > $(CHECKS)/clock_trial/trial.log 2>&1 \
	    || { tail -20 $(CHECKS)/clock_trial/trial.log; exit 1; }
	$(call check_clock_tree,$(CHECKS)/clock_trial/fxo.def,)

# Each check against its test cases
check-own-faults:
	@echo "check: own checks against their test cases"
	@test -n "$(SIMULATE_NETLIST)" || { echo "FAIL own check cases: no SIMULATE_NETLIST in tools/tools.mk"; exit 1; }
	@SIMULATE="$(SIMULATE_NETLIST)" OPENROAD="$(OPENROAD)" XSTATE_NETLIST=$(XSTATE_NETLIST) \
	    $(CHECK_CASES)/run_cases.sh $(CHECKS)/cases

# Feed points of the supply bumps for sign-off's IR-drop check
#
# signoff/fxo.sources.toml is generated from the power grid stage's DEF and
# committed; check-feed-points fails when the grid has moved away from it.
FEED_POINTS ?= signoff/fxo.sources.toml
FEED_LATTICE ?=

.PHONY: feed-points check-feed-points check-feed-points-faults

feed-points: $(FLOW)/pdn/fxo.odb
	python3 scripts/feed_points.py $(FEED_LATTICE) $(FLOW)/pdn/fxo.def $(FEED_POINTS)

check-feed-points: $(FLOW)/pdn/fxo.odb
	@echo "check: feed points against the power grid"
	@python3 scripts/feed_points.py --check $(FEED_LATTICE) $(FLOW)/pdn/fxo.def $(FEED_POINTS)

check-feed-points-faults:
	@echo "check: feed-point script against its test cases"
	@tests/cases/feed_points/run_cases.sh $(CHECKS)/feed_points
