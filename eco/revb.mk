# Revision B of the 400G block: a functional ECO on the recovered layout

REVB := build/revb
REVB_SRC := $(REVB)/src
REVB_PATCHES := $(sort $(wildcard eco/revb/*.patch))
REVB_BASE := design.json $(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv tb/*.svh))
REVB_DESIGN := $(REVB_SRC)/design.json

.PHONY: revb-src revb-sim

# Patched copy of the RTL, model and bench
revb-src: $(REVB_DESIGN)

$(REVB)/src.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(REVB_BASE) $(REVB_PATCHES) eco/revb.mk > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(REVB_DESIGN): $(REVB)/src.sha256
	@echo "revb: patching a copy of the RTL, model and bench"
	@rm -rf $(REVB_SRC) && mkdir -p $(REVB_SRC)
	@cp -r rtl model tb design.json $(REVB_SRC)/
	@for patch in $(REVB_PATCHES); do \
	    echo "revb: applying $$patch"; \
	    patch -d $(REVB_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	@python3 -c 'import json, sys; \
	    src = sys.argv[1]; d = json.load(open(src + "/design.json")); \
	    move = lambda p: p if p.startswith("doc/") else src + "/" + p; \
	    d["files"] = [move(p) for p in d["files"]]; \
	    d["bench"]["files"] = [move(p) for p in d["bench"]["files"]]; \
	    d["bench"]["inc"] = [move(p) for p in d["bench"]["inc"]]; \
	    d["model"] = move(d["model"]); \
	    json.dump(d, open(src + "/design.json.new", "w"), indent=2)' $(REVB_SRC)
	@mv $(REVB_SRC)/design.json.new $@
	@touch $@

# Every bench run of the patched bench in the four-state simulator
revb-sim: $(REVB_DESIGN)
	@$(MAKE) --no-print-directory sim SIM_DESIGN=$(REVB_DESIGN) SIM_DIR=$(REVB)/sim
