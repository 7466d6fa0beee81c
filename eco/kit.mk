# Kit update

KIT := build/kit
KIT_PLATFORM = $(FLOW_HOME)/platforms/asap7
KIT_JOBS ?= 8

.PHONY: kit-update banned-count check-kit-faults kit-liberty-unchanged FORCE
.DELETE_ON_ERROR:
FORCE:

# Liberty that sign-off and the ECO load at each corner, the first file by
# name for each group, Vt and corner, as sign-off picks it
KIT_GROUPS := AO INVBUF OA SEQ SIMPLE
KIT_LOADED_VTS := LVT RVT SLVT
KIT_CORNERS := SS TT FF
KIT_LIBERTY = $(foreach corner,$(KIT_CORNERS),$(foreach vt,$(KIT_LOADED_VTS),$(foreach group,$(KIT_GROUPS),\
    $(firstword $(sort $(wildcard $(KIT_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(corner)_nldm_*.lib*))))))

# Stage inputs
#
# Each step reruns when the content of its inputs changes, as in the flow.
KIT_BAN_INPUTS = scripts/kit_ban_list.py \
    $(shell find $(KIT_PLATFORM)/lib -name '*.lib' -o -name '*.lib.gz' 2>/dev/null)
KIT_RAISE_INPUTS = scripts/raise_capacitance.py $(KIT_PLATFORM)/rcx_patterns.rules \
    $(KIT_PLATFORM)/setRC.tcl $(KIT_PLATFORM)/lef/asap7_tech_1x_201209.lef
KIT_LIBERTY_INPUTS = scripts/derive_liberty.py scripts/kit_ban_list.py $(KIT)/ban_list.txt \
    $(KIT_LIBERTY)
KIT_SWAP_INPUTS = scripts/swap_map.py scripts/kit_ban_list.py $(KIT)/ban_list.txt \
    $(wildcard $(KIT_PLATFORM)/lib/NLDM/*_SS_*)

# A make that another make starts with KIT_READ_ONLY=1 only reads the kit,
# which its caller has brought up to date. It checks that every stamp still
# matches its inputs and that every output is newer than its stamp, and stops
# if not. Only one make process then ever writes the kit, however many run.
ifeq ($(KIT_READ_ONLY),1)

# Arguments: the stamp's name, its inputs and the outputs made from it
define kit_check
	@sha256sum $(sort $(2)) 2>/dev/null | cmp -s - $(KIT)/$(1).sha256 || \
	    { echo "FAIL kit: $(KIT)/$(1).sha256 does not match its inputs; run make kit-update"; exit 1; }
	@for output in $(3); do \
	    test $(KIT)/$$output -nt $(KIT)/$(1).sha256 || \
	        { echo "FAIL kit: $(KIT)/$$output is missing or older than its stamp; run make kit-update"; exit 1; }; \
	done
endef

kit-update:
	$(call kit_check,ban_list,$(KIT_BAN_INPUTS),ban_list.txt)
	$(call kit_check,swap,$(KIT_SWAP_INPUTS),swap_map.txt)
	$(call kit_check,raise,$(KIT_RAISE_INPUTS),rcx_patterns.rules setRC.tcl)
	$(call kit_check,liberty,$(KIT_LIBERTY_INPUTS),lib/liberty_SS.txt lib/liberty_TT.txt lib/liberty_FF.txt)
	@for lib in $(KIT_LIBERTY); do \
	    test "$$(readlink $(KIT)/lib_kit/$$(basename $$lib))" = "$$lib" || \
	        { echo "FAIL kit: $(KIT)/lib_kit has no link to $$lib; run make kit-update"; exit 1; }; \
	done
	@echo "kit: $(KIT) is up to date, read only"

$(addprefix $(KIT)/,ban_list.txt swap_map.txt rcx_patterns.rules setRC.tcl lib/liberty_SS.txt lib/liberty_TT.txt \
    lib/liberty_FF.txt): | kit-update

else

kit-update: $(KIT)/ban_list.txt $(KIT)/swap_map.txt $(KIT)/rcx_patterns.rules $(KIT)/setRC.tcl $(KIT)/lib/liberty_SS.txt \
    kit-liberty-unchanged
	@echo "kit: ban list, raised capacitance and derived Liberty in $(KIT)"

$(KIT)/ban_list.sha256: KIT_INPUTS = $(KIT_BAN_INPUTS)
$(KIT)/raise.sha256: KIT_INPUTS = $(KIT_RAISE_INPUTS)
$(KIT)/liberty.sha256: KIT_INPUTS = $(KIT_LIBERTY_INPUTS)
$(KIT)/swap.sha256: KIT_INPUTS = $(KIT_SWAP_INPUTS)

$(KIT)/liberty.sha256: $(KIT)/ban_list.txt
$(KIT)/swap.sha256: $(KIT)/ban_list.txt

$(KIT)/%.sha256: FORCE
	@mkdir -p $(@D)
	@test -n "$(FLOW_HOME)" || { echo "FAIL kit: FLOW_HOME is not set"; exit 1; }
	@new=$@.$$$$; sha256sum $(sort $(KIT_INPUTS)) > $$new; if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

# Ban list from the Liberty of every Vt
$(KIT)/ban_list.txt: $(KIT)/ban_list.sha256
	@echo "kit: ban list"
	python3 scripts/kit_ban_list.py --lib-dir $(KIT_PLATFORM)/lib --jobs $(KIT_JOBS) -o $@ \
	    > $(KIT)/ban_list.log 2>&1 || { cat $(KIT)/ban_list.log; exit 1; }
	@grep -c -v '^#' $@ | xargs echo "kit: cells banned:"

# Replacement of each banned cell: the next drive of its family and Vt, or the LVT flip-flop
$(KIT)/swap_map.txt: $(KIT)/swap.sha256
	@echo "kit: swap map"
	python3 scripts/swap_map.py --ban-list $(KIT)/ban_list.txt --lib-dir $(KIT_PLATFORM)/lib/NLDM \
	    --jobs $(KIT_JOBS) -o $@ > $(KIT)/swap_map.log 2>&1 || { cat $(KIT)/swap_map.log; exit 1; }
	@tail -1 $(KIT)/swap_map.log

# Raised capacitance in the extraction rules and the layer RC
$(KIT)/rcx_patterns.rules $(KIT)/setRC.tcl &: $(KIT)/raise.sha256
	@echo "kit: raised capacitance"
	python3 scripts/raise_capacitance.py --rules $(KIT_PLATFORM)/rcx_patterns.rules \
	    --layer-rc $(KIT_PLATFORM)/setRC.tcl --tech-lef $(KIT_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	    --out-rules $(KIT)/rcx_patterns.rules --out-layer-rc $(KIT)/setRC.tcl \
	    > $(KIT)/raise.log 2>&1 || { cat $(KIT)/raise.log; exit 1; }
	@sed -n '/^  layer/,$$p' $(KIT)/raise.log

# Liberty without the banned cells, one list of files per corner
$(KIT)/lib/liberty_SS.txt $(KIT)/lib/liberty_TT.txt $(KIT)/lib/liberty_FF.txt &: $(KIT)/liberty.sha256
	@echo "kit: derived Liberty"
	@expected=$$(( $(words $(KIT_GROUPS)) * $(words $(KIT_LOADED_VTS)) * $(words $(KIT_CORNERS)) )); \
	    test $(words $(KIT_LIBERTY)) -eq $$expected || \
	    { echo "FAIL kit: $(words $(KIT_LIBERTY)) of $$expected Liberty files found"; exit 1; }
	@rm -rf $(KIT)/lib
	@python3 scripts/derive_liberty.py --ban-list $(KIT)/ban_list.txt --out-dir $(KIT)/lib --jobs $(KIT_JOBS) \
	    $(KIT_LIBERTY) > $(KIT)/liberty.log 2>&1 || { cat $(KIT)/liberty.log; exit 1; }
	@cp $(KIT_PLATFORM)/lib/NLDM/fakeregfile_64x64.lib $(KIT_PLATFORM)/lib/NLDM/fakeregfile_128x64.lib $(KIT)/lib/
	@grep "sta read\|^PASS" $(KIT)/liberty.log

# The kit's own Liberty, as sign-off loads it, for the ECO's sign-off
# corners and for timing the frozen layout at the raised capacitance. A link
# is replaced only when it is wrong, since a sign-off may be reading it.
kit-liberty-unchanged:
	@mkdir -p $(KIT)/lib_kit
	@for lib in $(KIT_LIBERTY); do \
	    link=$(KIT)/lib_kit/$$(basename $$lib); \
	    test "$$(readlink $$link)" = "$$lib" || ln -sfn $$lib $$link; \
	done
	@ls $(KIT)/lib_kit | wc -l | xargs echo "kit: unchanged Liberty files linked:"

endif

# Banned instances in a netlist or DEF
NETLIST ?= build/flow/final/fxo.v

banned-count: $(KIT)/ban_list.txt
	python3 scripts/count_banned.py $(KIT)/ban_list.txt $(NETLIST)

# Each script against its bad inputs
check-kit-faults:
	@echo "check: kit-update scripts against bad inputs"
	@bash tests/cases/kit_update/run_cases.sh $(KIT)/cases
