# =====================================================================
# flat.mk   timing across both levels from the final netlists
# =====================================================================

.PHONY: flat-timing bumps

FLAT_DIR  := $(BUILD)/flat
FLAT_RUNS := func_SS func_FF shift_SS shift_FF

# One session for each mode and corner; a miss of setup or hold fails
flat-timing: $(foreach run,$(FLAT_RUNS),$(FLAT_DIR)/$(run).txt)
	@printf '%-10s %12s %12s %12s %12s\n' run setup_wns setup_tns hold_wns hold_tns
	@for run in $(FLAT_RUNS); do \
	    awk -v run=$$run '{value[$$1] = $$2} END {printf "%-10s %12s %12s %12s %12s\n", run, \
	        value["setup_wns_ps"], value["setup_tns_ps"], value["hold_wns_ps"], value["hold_tns_ps"]}' \
	        $(FLAT_DIR)/$$run.txt; \
	done
	@awk '$$1 ~ /_wns_ps$$/ && $$2 < 0 {missed = 1} END {exit missed}' $^ \
	    || { echo "flat timing: setup or hold missed"; exit 1; }

$(FLAT_DIR)/%.txt: $(PART_DIR)/final.v $(TOP_DIR)/final.v flow/flat_timing.tcl \
                   constraints/dace_top.sdc
	mkdir -p $(FLAT_DIR)
	rm -f $@
	KIT_TCL=$(KIT_DIR)/kit.tcl MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	TOP_DIR=$(TOP_DIR) PART_DIR=$(PART_DIR) REPORT=$@ \
	$(ROUTER_TOOL) -threads $(LAYOUT_THREADS) -no_init -exit flow/flat_timing.tcl \
	    > $(FLAT_DIR)/$*.log 2>&1 || { tail -30 $(FLAT_DIR)/$*.log; exit 1; }
	grep -q '^hold_tns_ps ' $@

# =====================================================================
# Supply feed points of the top's bumps, for sign-off's drop analysis
# =====================================================================

bumps: $(TOP_DIR)/2_pdn.def scripts/bump_sources.py
	python3 scripts/bump_sources.py $(TOP_DIR)/2_pdn.def signoff/dace_top.bumps.toml
