# Release 1.3 macro grid figures on release 1.1's layout
# Run from the repository: make -f scripts/respin_plan/plan.mk respin-plan

SHELL = /bin/bash

include tools/tools.mk
include flow/drop_estimate.mk

PLAN_DIR ?= build/in_order_respin/plan
PLAN_BASE ?= build/flow/results/asap7/heathfield/in_order
PLAN_LEF_DIR ?= $(FLOW_HOME)/platforms/asap7/lef
PLAN_RESPIN_M8 ?= 0.20 5.176 10.752 0.624
PLAN_MACRO_HALO ?= 1.08
PLAN_GRIDS = control respin
PLAN_POWERS = 5 1

# Grid of each rebuilt copy
plan_env_control = env -u HEATHFIELD_MACRO_M8 -u HEATHFIELD_PIN_EDGE_CLEARANCE -u HEATHFIELD_NARROW_PADS
plan_env_respin = env HEATHFIELD_MACRO_M8="$(PLAN_RESPIN_M8)" HEATHFIELD_PIN_EDGE_CLEARANCE=0.064 HEATHFIELD_NARROW_PADS=1

.PHONY: respin-plan respin-plan-grids respin-plan-tracks respin-plan-drop respin-plan-rows

respin-plan: respin-plan-grids respin-plan-tracks respin-plan-drop respin-plan-rows

# Rebuild the grid on a copy of release 1.1's final database
respin-plan-grids: $(foreach grid,$(PLAN_GRIDS),$(PLAN_DIR)/$(grid)/6_final.odb)

$(PLAN_DIR)/%/6_final.odb: $(PLAN_BASE)/6_final.odb flow/pdn.tcl scripts/respin_plan/rebuild_grid.tcl
	mkdir -p $(PLAN_DIR)/$*
	$(plan_env_$*) PLAN_DB=$(PLAN_BASE)/6_final.odb PLAN_PDN_TCL=flow/pdn.tcl PLAN_OUT=$(PLAN_DIR)/$* \
	  HEATHFIELD_MACRO_HALO=$(PLAN_MACRO_HALO) HEATHFIELD_FLOW_DIR=flow \
	  $(TIMER) -no_splash -threads $(THREADS) scripts/respin_plan/rebuild_grid.tcl 2>&1 | \
	  tee $(PLAN_DIR)/$*/rebuild.log; test $${PIPESTATUS[0]} -eq 0

# Compare the control's special wiring with release 1.1's and count the blocked tracks
respin-plan-tracks: respin-plan-grids
	python3 scripts/respin_plan/grid_compare.py $(PLAN_BASE)/6_final.def $(PLAN_DIR)/control/6_final.def \
	  2>&1 | tee $(PLAN_DIR)/control_compare.txt; test $${PIPESTATUS[0]} -eq 0
	@if python3 scripts/respin_plan/grid_compare.py $(PLAN_BASE)/6_final.def $(PLAN_DIR)/respin/6_final.def --show 3 \
	    > $(PLAN_DIR)/respin_compare.txt; then echo "respin_plan: FAIL the release 1.3 grid matched release 1.1's"; exit 1; fi
	tail -n 1 $(PLAN_DIR)/respin_compare.txt
	python3 scripts/respin_plan/blocked_tracks.py --tech-lef $(PLAN_LEF_DIR)/asap7_tech_1x_201209.lef \
	  --lef $(PLAN_LEF_DIR)/fakeregfile_128x64.lef --lef $(PLAN_LEF_DIR)/fakeregfile_32x46.lef \
	  --def 1.1=$(PLAN_BASE)/6_final.def --def 1.1-control=$(PLAN_DIR)/control/6_final.def \
	  --def 1.3=$(PLAN_DIR)/respin/6_final.def 2>&1 | tee $(PLAN_DIR)/blocked_tracks.txt; test $${PIPESTATUS[0]} -eq 0

# Static drop of release 1.1 and of the release 1.3 grid at each macro power
respin-plan-drop: respin-plan-grids
	@status=0; \
	for power in $(PLAN_POWERS); do \
	  for grid in base respin; do \
	    case $$grid in base) db=$(PLAN_BASE)/6_final.odb ;; *) db=$(PLAN_DIR)/$$grid/6_final.odb ;; esac; \
	    $(MAKE) --no-print-directory -f scripts/respin_plan/plan.mk drop-estimate DROP_DB=$$db DROP_THREADS=4 \
	      DROP_MACRO_MW_BANK=$$power DROP_MACRO_MW_PAYLOAD=$$power DROP_LEAVE_OUT= \
	      DROP_OUT=$(PLAN_DIR)/drop/$$grid-$${power}mw || status=1; \
	  done; \
	done; \
	python3 scripts/respin_plan/drop_table.py $(foreach power,$(PLAN_POWERS),\
	  1.1-$(power)mW=$(PLAN_DIR)/drop/base-$(power)mw/drop.txt 1.3-$(power)mW=$(PLAN_DIR)/drop/respin-$(power)mw/drop.txt) \
	  2>&1 | tee $(PLAN_DIR)/drop_table.txt || status=1; \
	exit $$status

# Stacks of each macro supply row on the release 1.3 grid, and on release 1.1 beside it
plan_rows = python3 scripts/macro_rows.py --zone-nm 64 --tech-lef $(PLAN_LEF_DIR)/asap7_tech_1x_201209.lef \
  --lef $(PLAN_LEF_DIR)/fakeregfile_128x64.lef --lef $(PLAN_LEF_DIR)/fakeregfile_32x46.lef

respin-plan-rows: respin-plan-grids
	@test -f scripts/macro_rows.py || { echo "respin_plan: FAIL scripts/macro_rows.py is missing"; exit 1; }
	mkdir -p $(PLAN_DIR)/rows/1.3 $(PLAN_DIR)/rows/1.1
	$(plan_rows) $(PLAN_DIR)/respin/6_final.def --output-dir $(PLAN_DIR)/rows/1.3 2>&1 | tee $(PLAN_DIR)/rows/1.3/check.log; \
	  test $${PIPESTATUS[0]} -eq 0
	@if $(plan_rows) $(PLAN_BASE)/6_final.def --output-dir $(PLAN_DIR)/rows/1.1 > $(PLAN_DIR)/rows/1.1/check.log 2>&1; then \
	  echo "respin_plan: FAIL the row check passed on release 1.1"; exit 1; fi
	grep '^macro_rows: FAIL' $(PLAN_DIR)/rows/1.1/check.log
