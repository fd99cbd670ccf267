# =====================================================================
# backend.mk   clock tree, routing, final layout and GDS
# =====================================================================

.PHONY: cts-part route-part eco-part final-part gds-part cts-top route-top eco-top final-top gds-top

space := $(subst ,, )

# A list from the kit's Tcl lists, read when a recipe runs
kit_list = $(shell echo 'source $(KIT_DIR)/kit.tcl; puts [join $$$(1)]' | tclsh)

# $(call merge_gds,LEVEL,DIR,EXTRA_LEFS,EXTRA_GDS). The technology file
# names its LEFs relative to the DEF's folder, so each level gets its
# own copy beside its DEF.
define merge_gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(call kit_list,kit_platform_dir)/KLayout/asap7.lyt \
	    --output $(2)/klayout.lyt --reference-dir $(2) \
	    --lef-files $(call kit_list,kit_tech_lef) $(call kit_list,kit_cell_lefs) \
	        $(call kit_list,kit_macro_lefs) $(3)
	GDS_ALLOW_EMPTY='$(subst $(space),|,$(call kit_list,kit_gds_allow_empty))' \
	klayout -zz -rd design_name=$(1) -rd in_def=$(2)/final.def \
	    -rd in_files="$(call kit_list,kit_cell_gds) $(4)" -rd seal_file= -rd layer_map= \
	    -rd tech_file=$(2)/klayout.lyt -rd out_file=$(2)/final_partial.gds \
	    -r $(FLOW_HOME)/util/def2stream.py > $(2)/9_gds.log 2>&1 \
	    || { tail -30 $(2)/9_gds.log; exit 1; }
	mv -f $(2)/final_partial.gds $(2)/final.gds
endef


# $(call backend_level,LEVEL,DIR,SDC,SUFFIX,EXTRA_LEFS,EXTRA_GDS)
define backend_level
cts-$(4):   $(2)/6_cts.odb
route-$(4): $(2)/7_route.odb
eco-$(4):   $(2)/7_eco.odb
final-$(4): $(2)/final.odb
gds-$(4):   $(2)/final.gds

$(2)/cts.stamp: FORCE
	$$(call update_stamp,$(3) flow/cts.tcl flow/clock_distribution.tcl flow/clock_balance.tcl $$(call LAYOUT_INPUTS,$(1)),)

$(2)/6_cts.odb: $(2)/5_dplace.odb $(2)/cts.stamp
	$$(call layout_run,$(1),cts,6_cts,,$(3))

$(2)/route.stamp: FORCE
	$$(call update_stamp,$(3) flow/route.tcl $$(call LAYOUT_INPUTS,$(1)),)

$(2)/7_route.odb: $(2)/6_cts.odb $(2)/route.stamp
	$$(call layout_run,$(1),route,7_route,,$(3))

$(2)/eco.stamp: FORCE
	$$(call update_stamp,$(3) flow/eco.tcl flow/clock_balance.tcl flow/parasitics.tcl flow/extract.tcl $$(call LAYOUT_INPUTS,$(1)),)

$(2)/7_eco.odb: $(2)/7_route.odb $(2)/eco.stamp
	$$(call layout_run,$(1),eco,7_eco,,$(3))

$(2)/final.stamp: FORCE
	$$(call update_stamp,$(3) flow/final.tcl flow/parasitics.tcl flow/extract.tcl $$(call LAYOUT_INPUTS,$(1)),)

$(2)/final.odb $(2)/final.def $(2)/final.v $(2)/final.spef &: $(2)/7_eco.odb $(2)/final.stamp
	$$(call layout_run,$(1),final,8_final,,$(3))

$(2)/gds.stamp: FORCE
	$$(call update_stamp,flow/backend.mk $(5) $(6),)

$(2)/final.gds: $(2)/final.def $(2)/gds.stamp $(6)
	$$(call merge_gds,$(1),$(2),$(5),$(6))
endef

$(eval $(call backend_level,dace_part,$(PART_DIR),constraints/dace_part.sdc,part,,))
$(eval $(call backend_level,dace_top,$(TOP_DIR),constraints/dace_top.sdc,top,$(PART_DIR)/abstract/dace_part.lef,$(PART_DIR)/final.gds))

# The partition's views come from its routed layout, with its extracted
# wires
$(PART_VIEWS): $(PART_DIR)/final.odb $(PART_DIR)/final.spef
