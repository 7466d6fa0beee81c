# Sources of each configuration
#
# rtl/ is the design as it stands. The 400G layouts of releases 1.0 to 1.2,
# on which revision B is an ECO, were built from the RTL before the alignment
# mend, which eco/release/rtl.patch gives back in build/release/src. The bench
# and model are locked, so the project's own checks are patches to a copy of
# them in build/bench/src, for the design and for the 200G variant.

DESIGN_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

RELEASE := build/release
RELEASE_SRC := $(RELEASE)/src
RELEASE_PATCH := eco/release/rtl.patch
RELEASE_RTL := $(addprefix $(RELEASE_SRC)/,$(DESIGN_RTL))
RELEASE_DESIGN := $(RELEASE_SRC)/design.json

BENCH := build/bench
BENCH_SRC := $(BENCH)/src
BENCH_PATCHES := tests/bench/alignment.patch
BENCH_BASE := $(sort $(wildcard model/*.sv tb/*.sv tb/*.svh tb/*.rst))
BENCH_DESIGN := $(BENCH)/design.json
BENCH_DESIGN_200G := $(BENCH)/fxo_200g.json

# The frozen 400G flow in build/flow synthesizes the release RTL
FLOW ?= build/flow
ifeq ($(FLOW),build/flow)
FLOW_RTL ?= $(RELEASE_RTL)
FLOW_SOURCES := $(RELEASE_DESIGN)
endif

.PHONY: release-src bench-src

release-src: $(RELEASE_DESIGN)
bench-src: $(BENCH_DESIGN) $(BENCH_DESIGN_200G)

$(RELEASE)/src.sha256 $(BENCH)/src.sha256: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$; sha256sum $(SOURCE_INPUTS) flow/sources.mk scripts/copy_design.py > $$new; \
	    if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(RELEASE)/src.sha256: SOURCE_INPUTS = design.json $(DESIGN_RTL) $(RELEASE_PATCH)
$(BENCH)/src.sha256: SOURCE_INPUTS = design.json designs/fxo_200g.json $(BENCH_BASE) $(BENCH_PATCHES)

# Copy the RTL and turn it into the release RTL
$(RELEASE_DESIGN): $(RELEASE)/src.sha256
	@echo "sources: release RTL in $(RELEASE_SRC)"
	@rm -rf $(RELEASE_SRC) && mkdir -p $(RELEASE_SRC) && cp -r rtl $(RELEASE_SRC)/
	@patch -d $(RELEASE_SRC) -p1 --no-backup-if-mismatch -s < $(RELEASE_PATCH)
	@python3 scripts/copy_design.py design.json $@ --folder $(RELEASE_SRC) --move rtl

# Copy the model and bench and apply the project's checks
$(BENCH_DESIGN) $(BENCH_DESIGN_200G) &: $(BENCH)/src.sha256
	@echo "sources: patched bench in $(BENCH_SRC)"
	@rm -rf $(BENCH_SRC) && mkdir -p $(BENCH_SRC) && cp -r model tb $(BENCH_SRC)/
	@for patch in $(BENCH_PATCHES); do \
	    echo "sources: applying $$patch"; \
	    patch -d $(BENCH_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	@python3 scripts/copy_design.py design.json $(BENCH_DESIGN) --folder $(BENCH_SRC) --move bench
	@python3 scripts/copy_design.py designs/fxo_200g.json $(BENCH_DESIGN_200G) --folder $(BENCH_SRC) --move bench
