# Via stacks on the macros' supply rows

MACRO_ROWS_DIR := build/in_order_respin/checks/macro_rows
MACRO_ROWS_RESULTS ?= build/flow/results/asap7/heathfield
MACRO_ROWS_LEF_DIR ?= $(FLOW_HOME)/platforms/asap7/lef
MACRO_ROWS_ZONE_NM ?= 64

RESPIN_MACRO_ROWS_DEF ?= $(MACRO_ROWS_RESULTS)/in_order_respin/eco/6_final.def
RESPIN_MACRO_ROWS_GRID_DEF ?= $(MACRO_ROWS_RESULTS)/in_order_respin/2_floorplan.def

# Release 1.1's grid lacks stacks on six VDD rows per bank macro, release 3.0's has pads beside the pin edges.
# Their grid stages serve, which make test builds: release 1.1 keeps release 1.0's grid, and the final DEFs
# (in_order/6_final.def, compact/eco/6_final.def) fail the same way.
MACRO_ROWS_SELFTEST_ROWS_DEF ?= $(MACRO_ROWS_RESULTS)/base/2_floorplan.def
MACRO_ROWS_SELFTEST_EDGE_DEF ?= $(MACRO_ROWS_RESULTS)/compact/2_floorplan.def
MACRO_ROWS_BANKS ?= u_bank0.u_sram0 u_bank0.u_sram1 u_bank0.u_sram2 u_bank0.u_sram3 \
  u_bank1.u_sram0 u_bank1.u_sram1 u_bank1.u_sram2 u_bank1.u_sram3
MACRO_ROWS_STACKLESS ?= 3 10 17 24 31 38

MACRO_ROWS = python3 scripts/macro_rows.py --zone-nm $(MACRO_ROWS_ZONE_NM) \
  --tech-lef $(MACRO_ROWS_LEF_DIR)/asap7_tech_1x_201209.lef \
  --lef $(MACRO_ROWS_LEF_DIR)/fakeregfile_128x64.lef --lef $(MACRO_ROWS_LEF_DIR)/fakeregfile_32x46.lef

# Check a layout into a folder: DEF, folder
macro_rows_run = mkdir -p $(2) && set -o pipefail && $(MACRO_ROWS) $(1) --output-dir $(2) 2>&1 | tee $(2)/check.log

.PHONY: respin-macro-rows respin-macro-rows-grid respin-macro-rows-selftest

# Check release 1.3's final layout
respin-macro-rows:
	@test -n "$(FLOW_HOME)" || { echo "macro_rows: FAIL, FLOW_HOME is not set"; exit 1; }
	@bash -c '$(call macro_rows_run,$(RESPIN_MACRO_ROWS_DEF),$(MACRO_ROWS_DIR)/final)'

# Check release 1.3's grid stage
respin-macro-rows-grid:
	@test -n "$(FLOW_HOME)" || { echo "macro_rows: FAIL, FLOW_HOME is not set"; exit 1; }
	@bash -c '$(call macro_rows_run,$(RESPIN_MACRO_ROWS_GRID_DEF),$(MACRO_ROWS_DIR)/grid)'

# Expect release 1.1 to fail on exactly the six VDD rows of each bank macro and release 3.0 on the pin-edge zone
respin-macro-rows-selftest:
	@test -n "$(FLOW_HOME)" || { echo "macro_rows: FAIL, FLOW_HOME is not set"; exit 1; }
	@mkdir -p $(MACRO_ROWS_DIR)/selftest
	@echo "respin-macro-rows-selftest: check on $(MACRO_ROWS_SELFTEST_ROWS_DEF)"
	@if $(MACRO_ROWS) $(MACRO_ROWS_SELFTEST_ROWS_DEF) --output-dir $(MACRO_ROWS_DIR)/selftest/rows \
	    > $(MACRO_ROWS_DIR)/selftest/rows.log 2>&1; then \
	  echo "respin-macro-rows-selftest: FAIL, the check passed on release 1.1"; exit 1; fi
	@log=$(MACRO_ROWS_DIR)/selftest/rows.log; status=0; \
	grep '^macro_rows: FAIL, .* [1-9][0-9]* supply rows with fewer than 2 stacks of their own net' $$log || \
	  { echo "respin-macro-rows-selftest: FAIL, no FAIL line on the rows"; status=1; }; \
	for bank in $(MACRO_ROWS_BANKS); do \
	  grep -x "macro_rows: $$bank\.g_128x64\.u_macro VDD rows with no stack: $(MACRO_ROWS_STACKLESS)" $$log || \
	    { echo "respin-macro-rows-selftest: FAIL, $$bank does not lack exactly VDD rows $(MACRO_ROWS_STACKLESS)"; status=1; }; \
	done; \
	found=$$(grep -c '^macro_rows: .* rows with \(no stack\|one stack\|[0-9]* stacks\):' $$log); \
	if [ "$$found" -ne $(words $(MACRO_ROWS_BANKS)) ]; then \
	  echo "respin-macro-rows-selftest: FAIL, $$found lines of rows short of stacks, not $(words $(MACRO_ROWS_BANKS))"; status=1; fi; \
	exit $$status
	@echo "respin-macro-rows-selftest: check on $(MACRO_ROWS_SELFTEST_EDGE_DEF)"
	@if $(MACRO_ROWS) $(MACRO_ROWS_SELFTEST_EDGE_DEF) --output-dir $(MACRO_ROWS_DIR)/selftest/edge \
	    > $(MACRO_ROWS_DIR)/selftest/edge.log 2>&1; then \
	  echo "respin-macro-rows-selftest: FAIL, the check passed on release 3.0"; exit 1; fi
	@grep '^macro_rows: FAIL, .* [1-9][0-9]* stack pads within $(MACRO_ROWS_ZONE_NM) nm of a signal pin edge' \
	  $(MACRO_ROWS_DIR)/selftest/edge.log || \
	  { echo "respin-macro-rows-selftest: FAIL, no FAIL line on the pin-edge zone"; exit 1; }
	@echo "respin-macro-rows-selftest: PASS, both layouts fail as expected"

# The same check on release 3.2's grid stage and final layout
COMPACT_RESPIN_MACRO_ROWS_DIR := build/compact_respin/checks/macro_rows
COMPACT_RESPIN_MACRO_ROWS_DEF ?= $(MACRO_ROWS_RESULTS)/compact_respin/eco/6_final.def
COMPACT_RESPIN_MACRO_ROWS_GRID_DEF ?= $(MACRO_ROWS_RESULTS)/compact_respin/2_floorplan.def

.PHONY: compact-respin-macro-rows compact-respin-macro-rows-grid
compact-respin-macro-rows:
	@test -n "$(FLOW_HOME)" || { echo "macro_rows: FAIL, FLOW_HOME is not set"; exit 1; }
	@bash -c '$(call macro_rows_run,$(COMPACT_RESPIN_MACRO_ROWS_DEF),$(COMPACT_RESPIN_MACRO_ROWS_DIR)/final)'

compact-respin-macro-rows-grid:
	@test -n "$(FLOW_HOME)" || { echo "macro_rows: FAIL, FLOW_HOME is not set"; exit 1; }
	@bash -c '$(call macro_rows_run,$(COMPACT_RESPIN_MACRO_ROWS_GRID_DEF),$(COMPACT_RESPIN_MACRO_ROWS_DIR)/grid)'
