# =====================================================================
# sizes.mk   cells of each unit at both levels
# =====================================================================

.PHONY: unit-sizes unit-sizes-selftest

SIZES_DIR := $(BUILD)/sizes

# Reads the netlists as they stand in the build and never remakes them,
# so that a stale stamp cannot start a synthesis or layout run. A missing
# netlist fails the target.
SIZES_PART := $(PART_DIR)/synth.v $(PART_DIR)/3_scan.def $(PART_DIR)/5_dplace.v
SIZES_TOP  := $(TOP_DIR)/synth.v $(TOP_DIR)/3_scan.def $(TOP_DIR)/5_dplace.v

unit-sizes:
	mkdir -p $(SIZES_DIR)
	python3 scripts/unit_sizes.py --part $(SIZES_PART) --top $(SIZES_TOP) > $(SIZES_DIR)/unit_sizes.new
	mv -f $(SIZES_DIR)/unit_sizes.new $(SIZES_DIR)/unit_sizes.txt
	@cat $(SIZES_DIR)/unit_sizes.txt

# The script must fail on its failing input, whose two cells have no unit
unit-sizes-selftest:
	@status=0; errors=$$(python3 scripts/unit_sizes.py --part tests/cases/unit_sizes_unmapped.v 2>&1 > /dev/null) \
	    || status=$$?; \
	echo "$$errors"; \
	if [ $$status -ne 1 ]; then echo "unit sizes: exit $$status, where 1 was expected"; exit 1; fi; \
	for cell in 'u_trace.flag' '_000003_'; do \
	    grep -qF "$$cell" <<< "$$errors" || { echo "unit sizes: $$cell not reported"; exit 1; }; \
	done
	@echo "unit sizes fail on both unmapped cells of the failing input, as expected"
