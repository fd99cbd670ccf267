# =====================================================================
# sim.mk   reset and scan shift simulations
# =====================================================================

.PHONY: reset-x reset-x-selftest reset-write reset-write-selftest scan-shift-part scan-shift-top scan-shift-selftest

SIM_MODELS := sim/models/ICGx1_ASAP7_75t_R.sv sim/models/fakeram7_64x256.sv \
              sim/models/fakeram_256x128.sv

# =====================================================================
# Control outputs after reset, from a start in X
# =====================================================================

RESET_X_DIR := $(BUILD)/reset_x
RESET_X_TB  := sim/reset_x/reset_x_tb.sv

reset-x:
	mkdir -p $(RESET_X_DIR)
	printf '%s\n' $(SIM_MODELS) $(TOP_RTL) $(RESET_X_TB) > $(RESET_X_DIR)/files.f
	$(call simulate,$(RESET_X_DIR)/files.f,reset_x_tb,$(RESET_X_DIR)/run.log)
	grep -q 'RESET X PASS' $(RESET_X_DIR)/run.log
	@grep 'reset X check' $(RESET_X_DIR)/run.log

# The check must fail on a copy of the RTL whose est_out_valid has no reset
RESET_X_BAD := $(RESET_X_DIR)/no_reset

reset-x-selftest:
	mkdir -p $(RESET_X_BAD)
	sed "/est_out_valid *<= '0;/d" rtl/out_port.sv > $(RESET_X_BAD)/out_port.sv
	! cmp -s rtl/out_port.sv $(RESET_X_BAD)/out_port.sv
	printf '%s\n' $(SIM_MODELS) $(patsubst rtl/out_port.sv,$(RESET_X_BAD)/out_port.sv,$(TOP_RTL)) \
	    $(RESET_X_TB) > $(RESET_X_BAD)/files.f
	if $(call sim_command,$(RESET_X_BAD)/files.f,reset_x_tb,$(RESET_X_BAD)/run.log); then \
	    echo "reset check passed an output without reset"; exit 1; fi
	grep -q 'X on est_out_valid' $(RESET_X_BAD)/run.log
	@echo "reset check fails on an output without reset, as expected"

# =====================================================================
# Scan shift through every chain of the stitched netlists
# =====================================================================

SCAN_PART_NETLIST ?= $(PART_DIR)/5_dplace.v
SCAN_PART_CHAINS  ?= $(PART_DIR)/scan_chains.txt
SCAN_TOP_NETLIST  ?= $(TOP_DIR)/5_dplace.v
SCAN_TOP_CHAINS   ?= $(TOP_DIR)/scan_chains.txt
SCAN_DIR          := $(BUILD)/scan_shift

# The partitions' chains follow the top's own on the scan ports
TOP_OWN_CHAINS  := $(shell sed -n 's/.*TOP_CHAINS *= *\([0-9]*\);.*/\1/p' rtl/dace_pkg.sv)
SCAN_TOP_BLOCKS ?= --block $(SCAN_PART_CHAINS):$(TOP_OWN_CHAINS):8

# The kit's models are RVT only, so LVT copies are made with the
# primitives left out, which the RVT files already define.
CELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS    := $(filter-out %/dff.v %/empty.v,$(wildcard $(CELL_MODEL_DIR)/*.v))

$(SCAN_DIR)/cells/cells.f:
	@test -n "$(CELL_MODELS)" || { echo "no cell models in $(CELL_MODEL_DIR)"; exit 1; }
	mkdir -p $(@D)
	for model in $(CELL_MODELS) $(CELL_MODEL_DIR)/empty.v; do \
	    awk '/^primitive/ {skip = 1} !skip {print} /^endprimitive/ {skip = 0}' $$model \
	        | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' > $(@D)/lvt_$$(basename $$model); \
	done
	printf '%s\n' $(CELL_MODELS) $(CELL_MODEL_DIR)/empty.v $(@D)/lvt_*.v \
	    sim/models/fakeram7_64x256.sv sim/models/fakeram_256x128.sv > $@

# $(call scan_shift,LEVEL,NETLISTS,TOP,CHAINS,BLOCKS)
define scan_shift
	@for input in $(2) $(4); do test -f $$input || { echo "scan shift of $(1): $$input is missing"; exit 1; }; done
	mkdir -p $(SCAN_DIR)/$(1)
	python3 sim/scan_shift/scan_tb.py $(lastword $(2)) $(3) $(4) $(SCAN_DIR)/$(1)/scan_shift_tb.sv $(5)
	{ cat $(SCAN_DIR)/cells/cells.f; printf '%s\n' $(2) $(SCAN_DIR)/$(1)/scan_shift_tb.sv; } > $(SCAN_DIR)/$(1)/files.f
	$(call simulate,$(SCAN_DIR)/$(1)/files.f,scan_shift_tb,$(SCAN_DIR)/$(1)/run.log,$(SIM_NETLIST_OPTIONS))
	grep -q 'SCAN SHIFT PASS' $(SCAN_DIR)/$(1)/run.log
	@grep 'scan shift:' $(SCAN_DIR)/$(1)/run.log
endef

scan-shift-part: $(SCAN_DIR)/cells/cells.f
	$(call scan_shift,dace_part,$(SCAN_PART_NETLIST),dace_part,$(SCAN_PART_CHAINS))

scan-shift-top: $(SCAN_DIR)/cells/cells.f
	$(call scan_shift,dace_top,$(SCAN_PART_NETLIST) $(SCAN_TOP_NETLIST),dace_top,$(SCAN_TOP_CHAINS),$(SCAN_TOP_BLOCKS))

# The check must fail on a copy of the partition netlist with the scan
# input of one flop cut
SCAN_CUT_DIR := $(SCAN_DIR)/cut_link

scan-shift-selftest: $(SCAN_DIR)/cells/cells.f
	@test -f $(SCAN_PART_NETLIST) || { echo "$(SCAN_PART_NETLIST) is missing"; exit 1; }
	mkdir -p $(SCAN_CUT_DIR)
	sed '0,/\.SI([^)]*)/s//.SI()/' $(SCAN_PART_NETLIST) > $(SCAN_CUT_DIR)/netlist.v
	! cmp -s $(SCAN_PART_NETLIST) $(SCAN_CUT_DIR)/netlist.v
	python3 sim/scan_shift/scan_tb.py $(SCAN_CUT_DIR)/netlist.v dace_part $(SCAN_PART_CHAINS) \
	    $(SCAN_CUT_DIR)/scan_shift_tb.sv
	{ cat $(SCAN_DIR)/cells/cells.f; printf '%s\n' $(SCAN_CUT_DIR)/netlist.v $(SCAN_CUT_DIR)/scan_shift_tb.sv; } \
	    > $(SCAN_CUT_DIR)/files.f
	if $(call sim_command,$(SCAN_CUT_DIR)/files.f,scan_shift_tb,$(SCAN_CUT_DIR)/run.log,$(SIM_NETLIST_OPTIONS)); then \
	    echo "scan shift passed a netlist with a cut chain"; exit 1; fi
	grep -q 'bits wrong' $(SCAN_CUT_DIR)/run.log
	@grep 'scan shift:' $(SCAN_CUT_DIR)/run.log
	@echo "scan shift fails on a cut chain, as expected"

# =====================================================================
# A core reset undoes a write performed just before it
# =====================================================================

RESET_WRITE_DIR := $(BUILD)/reset_write
RESET_WRITE_TB  := sim/reset_write/reset_write_tb.sv

reset-write:
	mkdir -p $(RESET_WRITE_DIR)
	printf '%s\n' $(SIM_MODELS) $(TOP_RTL) $(RESET_WRITE_TB) > $(RESET_WRITE_DIR)/files.f
	$(call simulate,$(RESET_WRITE_DIR)/files.f,reset_write_tb,$(RESET_WRITE_DIR)/run.log)
	grep -q 'RESET WRITE PASS' $(RESET_WRITE_DIR)/run.log
	@grep 'reset write check' $(RESET_WRITE_DIR)/run.log

# The check must fail on a copy of the RTL whose first stage of the
# configuration bus keeps its write strobe through a reset
RESET_WRITE_BAD := $(RESET_WRITE_DIR)/strobe_kept

reset-write-selftest:
	mkdir -p $(RESET_WRITE_BAD)
	sed "s/^\( *\)bus_wr <= 1'b0;$$/\1;/" rtl/cfg_bus.sv > $(RESET_WRITE_BAD)/cfg_bus.sv
	! cmp -s rtl/cfg_bus.sv $(RESET_WRITE_BAD)/cfg_bus.sv
	printf '%s\n' $(SIM_MODELS) $(patsubst rtl/cfg_bus.sv,$(RESET_WRITE_BAD)/cfg_bus.sv,$(TOP_RTL)) \
	    $(RESET_WRITE_TB) > $(RESET_WRITE_BAD)/files.f
	if $(call sim_command,$(RESET_WRITE_BAD)/files.f,reset_write_tb,$(RESET_WRITE_BAD)/run.log); then \
	    echo "reset write check passed a strobe kept through reset"; exit 1; fi
	grep -q 'estimates after the reset differ' $(RESET_WRITE_BAD)/run.log
	@grep 'reset write check' $(RESET_WRITE_BAD)/run.log
	@echo "reset write check fails on a strobe kept through reset, as expected"
