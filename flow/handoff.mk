# =====================================================================
# handoff.mk   hand-off views of both levels and their check
# =====================================================================

.PHONY: handoff handoff-part handoff-top liberty-check

HANDOFF_DIR       := $(BUILD)/handoff
HANDOFF_LOGS      := $(HANDOFF_DIR)/logs
HANDOFF_THREADS   ?= 4
HANDOFF_CORNERS   := SS TT FF
HANDOFF_MODES     := func shift
HANDOFF_LIBRARIES := flow/handoff_libraries.tcl
PIN_ORDER_DIR     ?= flow/pins

# Committed pin-order sources, as the floorplan reads them
PIN_ORDER_FILES ?= $(filter %.pins,$(shell git ls-files $(PIN_ORDER_DIR) 2>/dev/null))

# The signed-off layouts are named by their absolute paths, which no
# rule of the layout makes, so the hand-off reruns when they change but
# never rebuilds them.
signed_off = $(abspath $(BUILD))/$(1)/final.$(2)

HANDOFF_SCRIPTS = flow/handoff.tcl flow/extract.tcl $(HANDOFF_LIBRARIES) flow/$(1).cfg.tcl flow/handoff.mk \
                  $(KIT_DIR)/kit.tcl

# $(call handoff_run,LEVEL,VIEW,LOG,CORNER,MODE)
define handoff_run
	mkdir -p $(HANDOFF_DIR)/$(1) $(HANDOFF_LOGS)
	rm -f $@
	LAYOUT_THREADS=$(HANDOFF_THREADS) KIT_TCL=$(KIT_DIR)/kit.tcl FLOW_DIR=flow \
	LEVEL=$(1) SOURCE_DIR=$(BUILD)/$(1) OUT_DIR=$(HANDOFF_DIR)/$(1) PART_DIR=$(PART_DIR) \
	VIEW=$(2) CORNER=$(4) MODE=$(5) HANDOFF_LIBRARIES=$(HANDOFF_LIBRARIES) \
	$(ROUTER_TOOL) -threads $(HANDOFF_THREADS) -no_init -exit flow/handoff.tcl \
	    > $(HANDOFF_LOGS)/$(3).log 2>&1 || { rm -f $@; tail -30 $(HANDOFF_LOGS)/$(3).log; exit 1; }
	test -s $@
endef

# =====================================================================
# Views of one level
# =====================================================================

# $(call handoff_level,LEVEL,BLOCK_VIEW), the block's Liberty with % for
# the corner
define handoff_level
$(1)_HANDOFF := $(HANDOFF_DIR)/$(1)
$(1)_VIEWS   := $$($(1)_HANDOFF)/$(1).gds \
                $$($(1)_HANDOFF)/$(1).lef \
                $$(foreach corner,$(HANDOFF_CORNERS),$$($(1)_HANDOFF)/$(1)_$$(corner).lib) \
                $$($(1)_HANDOFF)/$(1).v $$($(1)_HANDOFF)/$(1)_physical.v \
                $$(foreach corner,$(HANDOFF_CORNERS),$$($(1)_HANDOFF)/$(1)_$$(corner).spef) \
                $$(foreach mode,$(HANDOFF_MODES),$$($(1)_HANDOFF)/$(1).$$(mode).sdc) \
                $$($(1)_HANDOFF)/$(1)_pins.csv \
                $$(if $$(filter %/$(1).pins,$(PIN_ORDER_FILES)),$$($(1)_HANDOFF)/$(1).pins)

$$($(1)_HANDOFF)/$(1).gds: $(call signed_off,$(1),gds)
	mkdir -p $$(@D)
	cp -f $$< $$@.partial
	mv -f $$@.partial $$@

$$($(1)_HANDOFF)/$(1).lef: $(call signed_off,$(1),odb) $(call HANDOFF_SCRIPTS,$(1))
	$$(call handoff_run,$(1),lef,$(1)_lef,,)

$$(foreach corner,$(HANDOFF_CORNERS),$$($(1)_HANDOFF)/$(1)_$$(corner).spef): \
$$($(1)_HANDOFF)/$(1)_%.spef: $(2) $(call signed_off,$(1),odb) $(call HANDOFF_SCRIPTS,$(1))
	$$(call handoff_run,$(1),spef,$(1)_spef_$$*,$$*,)

$$(foreach corner,$(HANDOFF_CORNERS),$$($(1)_HANDOFF)/$(1)_$$(corner).lib): \
$$($(1)_HANDOFF)/$(1)_%.lib: $$($(1)_HANDOFF)/$(1)_%.spef constraints/$(1).sdc $(2) \
                             $(call signed_off,$(1),odb) $(call HANDOFF_SCRIPTS,$(1))
	$$(call handoff_run,$(1),lib,$(1)_lib_$$*,$$*,)

$$($(1)_HANDOFF)/$(1).v $$($(1)_HANDOFF)/$(1)_physical.v &: \
    $(call signed_off,$(1),odb) $(call HANDOFF_SCRIPTS,$(1))
	$$(call handoff_run,$(1),netlist,$(1)_netlist,,)
	test -s $$($(1)_HANDOFF)/$(1)_physical.v

$$(foreach mode,$(HANDOFF_MODES),$$($(1)_HANDOFF)/$(1).$$(mode).sdc): \
$$($(1)_HANDOFF)/$(1).%.sdc: $$($(1)_HANDOFF)/$(1)_SS.spef constraints/$(1).sdc $(subst %,SS,$(2)) \
                             $(call signed_off,$(1),odb) $(call HANDOFF_SCRIPTS,$(1))
	$$(call handoff_run,$(1),sdc,$(1)_sdc_$$*,SS,$$*)

$$($(1)_HANDOFF)/$(1)_pins.csv: $(call signed_off,$(1),def) flow/handoff_pins.tcl
	mkdir -p $$(@D)
	tclsh flow/handoff_pins.tcl $$< $$@

$$($(1)_HANDOFF)/$(1).pins: $(PIN_ORDER_DIR)/$(1).pins
	mkdir -p $$(@D)
	cp -f $$< $$@
endef

$(eval $(call handoff_level,dace_part,))
$(eval $(call handoff_level,dace_top,$(HANDOFF_DIR)/dace_part/dace_part_%.lib))

# =====================================================================
# Library set-up
# =====================================================================

$(HANDOFF_DIR)/libraries.tcl: $(HANDOFF_LIBRARIES)
	mkdir -p $(@D)
	cp -f $< $@

# =====================================================================
# Manifest
# =====================================================================

HANDOFF_FILES := $(dace_part_VIEWS) $(dace_top_VIEWS) $(HANDOFF_DIR)/libraries.tcl

handoff-part: $(dace_part_VIEWS)
handoff-top:  $(dace_top_VIEWS)

handoff: $(HANDOFF_DIR)/MANIFEST.txt
	@cat $<

# Written on every call, since a file left over from an earlier hand-off
# changes no prerequisite and must still fail it
$(HANDOFF_DIR)/MANIFEST.txt: $(HANDOFF_FILES) scripts/handoff_manifest.py FORCE
	python3 scripts/handoff_manifest.py $(HANDOFF_DIR) $(HANDOFF_FILES)

# =====================================================================
# Liberty check
# =====================================================================

# The top in func mode, timed once with the partition's hand-off
# Liberty and once with its netlist and parasitics, setup at SS and hold
# at FF. At no port group may the view read more than
# LIBERTY_CHECK_LIMIT (ps) better than flat timing.
LIBERTY_CHECK_DIR   := $(BUILD)/liberty_check
LIBERTY_CHECK_RUNS  := macro_SS flat_SS macro_FF flat_FF
LIBERTY_CHECK_VIEWS ?= $(HANDOFF_DIR)
LIBERTY_CHECK_LIMIT ?= 5

liberty-check: $(foreach run,$(LIBERTY_CHECK_RUNS),$(LIBERTY_CHECK_DIR)/$(run).txt)
	@awk -v limit=$(LIBERTY_CHECK_LIMIT) ' \
	    FNR == 1 {run = $$2 "_" $$4; next} \
	    {slack[run, $$1] = $$3; if (!($$1 in seen)) {seen[$$1] = 1; order[++groups] = $$1}} \
	    END { \
	        printf "%-9s %10s %10s %8s %10s %10s %8s\n", "group", "setup_lib", "setup_flat", "diff", \
	            "hold_lib", "hold_flat", "diff"; \
	        for (i = 1; i <= groups; i++) { \
	            group = order[i]; line = sprintf("%-9s", group); \
	            for (c = 1; c <= 2; c++) { \
	                corner = c == 1 ? "SS" : "FF"; \
	                lib = slack["macro_" corner, group]; flat = slack["flat_" corner, group]; \
	                if (lib == "" || flat == "") { diff = "?"; failed = 1 } \
	                else if (lib == "none" && flat == "none") { diff = "-" } \
	                else if (lib == "none" || flat == "none") { diff = "?"; failed = 1 } \
	                else { diff = sprintf("%.1f", lib - flat); if (lib - flat > limit) failed = 1 } \
	                line = line sprintf(" %10s %10s %8s", lib, flat, diff) \
	            } \
	            print line \
	        } \
	        if (failed) { print "liberty check: the view reads over " limit " ps better than flat timing, or a run lacks a group"; exit 1 } \
	    }' $^

$(LIBERTY_CHECK_DIR)/%.txt: flow/liberty_check.tcl $(HANDOFF_LIBRARIES) \
                            $(LIBERTY_CHECK_VIEWS)/dace_part/dace_part.v \
                            $(LIBERTY_CHECK_VIEWS)/dace_top/dace_top.v \
                            $(LIBERTY_CHECK_VIEWS)/dace_top/dace_top.func.sdc \
                            $(foreach corner,SS FF,$(LIBERTY_CHECK_VIEWS)/dace_part/dace_part_$(corner).lib \
                                $(LIBERTY_CHECK_VIEWS)/dace_part/dace_part_$(corner).spef \
                                $(LIBERTY_CHECK_VIEWS)/dace_top/dace_top_$(corner).spef)
	mkdir -p $(LIBERTY_CHECK_DIR)
	rm -f $@
	VIEW=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	HANDOFF_DIR=$(LIBERTY_CHECK_VIEWS) HANDOFF_LIBRARIES=$(HANDOFF_LIBRARIES) REPORT=$@ \
	$(ROUTER_TOOL) -threads $(HANDOFF_THREADS) -no_init -exit flow/liberty_check.tcl \
	    > $(LIBERTY_CHECK_DIR)/$*.log 2>&1 || { rm -f $@; tail -30 $(LIBERTY_CHECK_DIR)/$*.log; exit 1; }
	test -s $@
