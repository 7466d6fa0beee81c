# Frozen-layout comparison and pin order

SHELL := /bin/bash

START_DEF ?= build/flow/final/fxo.def
ECO_DEF ?= build/eco/final/fxo.def
DEF ?= build/eco/final/fxo.def
PIN_ORDER := doc/fxo_pin_order.csv
COMPARE_OUT := build/checks/compare_frozen

.PHONY: compare-frozen compare-frozen-faults pin-order check-pin-order

# Macros and supply wiring of the ECO layout against its start, which the
# sign-off's frozen check has no item for
compare-frozen:
	@echo "check: frozen parts of $(ECO_DEF) against $(START_DEF)"
	@mkdir -p $(COMPARE_OUT)
	@set -o pipefail; python3 scripts/compare_frozen.py $(START_DEF) $(ECO_DEF) | tee $(COMPARE_OUT)/compare.log

# Damaged copies of the start layout that the comparison must fail
compare-frozen-faults:
	@echo "check: frozen-layout comparison against damaged copies of $(START_DEF)"
	@bash tests/cases/compare_frozen/run_cases.sh $(START_DEF) $(COMPARE_OUT)/cases

# Pin order for the DSP top, written from a routed layout
pin-order:
	python3 scripts/pin_order.py $(DEF) $(PIN_ORDER)

check-pin-order:
	@echo "check: $(PIN_ORDER) against the pins of $(DEF)"
	@python3 scripts/pin_order.py --check $(DEF) $(PIN_ORDER)
