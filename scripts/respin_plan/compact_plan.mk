# Release 3.2 macro grid figures on release 3.0's layout: release 3.0's grid rebuilt as a control, release 1.3's
# M8 straps in the row gaps, and no M8 strap over the macros, each with the pin-edge and narrow-pad rules
# Run from the repository: make compact-respin-plan

COMPACT_PLAN_DIR ?= build/compact_respin/plan
COMPACT_PLAN_BASE ?= $(COMPACT_ECO_RESULTS)
COMPACT_PLAN_LEF_DIR ?= $(FLOW_HOME)/platforms/asap7/lef
COMPACT_PLAN_GRIDS = control straps none
COMPACT_PLAN_POWERS = 5 1
COMPACT_PLAN_THREADS ?= 4
COMPACT_PLAN_RESULTS = $(FLOW_WORK_DIR)/results/asap7/heathfield/compact_respin_plan

# Grid settings of each rebuilt copy, over release 3.0's strap offsets from the payload macro
compact_plan_env_control = env -u HEATHFIELD_MACRO_M8 -u HEATHFIELD_PIN_EDGE_CLEARANCE -u HEATHFIELD_NARROW_PADS
compact_plan_env_straps = env HEATHFIELD_MACRO_M8="0.20 5.176 10.752 0.624" HEATHFIELD_PIN_EDGE_CLEARANCE=0.064 \
  HEATHFIELD_NARROW_PADS=1
compact_plan_env_none = env HEATHFIELD_MACRO_M8=none HEATHFIELD_PIN_EDGE_CLEARANCE=0.064 HEATHFIELD_NARROW_PADS=1

.PHONY: compact-respin-plan compact-respin-plan-grids compact-respin-plan-tracks compact-respin-plan-drop \
  compact-respin-plan-rows compact-respin-plan-deck

compact-respin-plan: compact-respin-plan-grids compact-respin-plan-rows compact-respin-plan-tracks \
  compact-respin-plan-drop compact-respin-plan-deck

# Rebuild the grid on a copy of release 3.0's final database, and stream it out with the flow's GDS merge
compact-respin-plan-grids: $(foreach grid,$(COMPACT_PLAN_GRIDS),$(COMPACT_PLAN_RESULTS)/$(grid)/6_final.gds)

$(COMPACT_PLAN_RESULTS)/%/6_final.odb: $(COMPACT_PLAN_BASE)/6_final.odb flow/pdn.tcl flow/pin_edge_clearance.tcl \
    scripts/respin_plan/rebuild_grid.tcl
	mkdir -p $(@D)
	$(compact_plan_env_$*) PLAN_DB=$(COMPACT_PLAN_BASE)/6_final.odb PLAN_PDN_TCL=flow/pdn.tcl PLAN_OUT=$(@D) \
	  HEATHFIELD_MACRO_HALO=1.08 HEATHFIELD_STRAPS_FROM_PAYLOAD=1 HEATHFIELD_FLOW_DIR=flow \
	  $(TIMER) -no_splash -threads $(COMPACT_PLAN_THREADS) scripts/respin_plan/rebuild_grid.tcl 2>&1 | \
	  tee $(@D)/rebuild.log; test $${PIPESTATUS[0]} -eq 0

$(COMPACT_PLAN_RESULTS)/%/6_final.gds: $(COMPACT_PLAN_RESULTS)/%/6_final.odb
	mkdir -p $(FLOW_WORK_DIR)/logs/asap7/heathfield/compact_respin_plan/$*
	$(COMPACT_MAKE) FLOW_VARIANT=compact_respin_plan/$* do-gds

# Compare the control's special wiring with release 3.0's and count the blocked tracks over each macro on M5 to M7
compact-respin-plan-tracks: $(foreach grid,$(COMPACT_PLAN_GRIDS),$(COMPACT_PLAN_RESULTS)/$(grid)/6_final.odb)
	mkdir -p $(COMPACT_PLAN_DIR)
	python3 scripts/respin_plan/grid_compare.py $(COMPACT_PLAN_BASE)/6_final.def $(COMPACT_PLAN_RESULTS)/control/6_final.def \
	  2>&1 | tee $(COMPACT_PLAN_DIR)/control_compare.txt; test $${PIPESTATUS[0]} -eq 0
	python3 scripts/respin_plan/blocked_tracks.py --tech-lef $(COMPACT_PLAN_LEF_DIR)/asap7_tech_1x_201209.lef \
	  --lef $(COMPACT_PLAN_LEF_DIR)/fakeregfile_128x64.lef --lef $(COMPACT_PLAN_LEF_DIR)/fakeregfile_32x46.lef \
	  --def 3.0=$(COMPACT_PLAN_BASE)/6_final.def \
	  $(foreach grid,$(COMPACT_PLAN_GRIDS),--def 3.2-$(grid)=$(COMPACT_PLAN_RESULTS)/$(grid)/6_final.def) \
	  2>&1 | tee $(COMPACT_PLAN_DIR)/blocked_tracks.txt; test $${PIPESTATUS[0]} -eq 0

# Static drop of release 3.0 and of both designs at each macro power
compact-respin-plan-drop: $(foreach grid,$(COMPACT_PLAN_GRIDS),$(COMPACT_PLAN_RESULTS)/$(grid)/6_final.odb)
	@status=0; \
	for power in $(COMPACT_PLAN_POWERS); do \
	  for grid in base straps none; do \
	    case $$grid in base) db=$(COMPACT_PLAN_BASE)/6_final.odb ;; *) db=$(COMPACT_PLAN_RESULTS)/$$grid/6_final.odb ;; esac; \
	    $(MAKE) --no-print-directory drop-estimate DROP_DB=$$db DROP_THREADS=$(COMPACT_PLAN_THREADS) \
	      DROP_MACRO_MW_BANK=$$power DROP_MACRO_MW_PAYLOAD=$$power DROP_LEAVE_OUT= \
	      DROP_OUT=$(COMPACT_PLAN_DIR)/drop/$$grid-$${power}mw || status=1; \
	  done; \
	done; \
	python3 scripts/respin_plan/drop_table.py $(foreach power,$(COMPACT_PLAN_POWERS),\
	  3.0-$(power)mW=$(COMPACT_PLAN_DIR)/drop/base-$(power)mw/drop.txt \
	  straps-$(power)mW=$(COMPACT_PLAN_DIR)/drop/straps-$(power)mw/drop.txt \
	  none-$(power)mW=$(COMPACT_PLAN_DIR)/drop/none-$(power)mw/drop.txt) \
	  2>&1 | tee $(COMPACT_PLAN_DIR)/drop_table.txt || status=1; \
	exit $$status

# Stacks of each macro supply row on both designs, and on release 3.0, which must fail
compact_plan_rows = python3 scripts/macro_rows.py --zone-nm 64 --tech-lef $(COMPACT_PLAN_LEF_DIR)/asap7_tech_1x_201209.lef \
  --lef $(COMPACT_PLAN_LEF_DIR)/fakeregfile_128x64.lef --lef $(COMPACT_PLAN_LEF_DIR)/fakeregfile_32x46.lef

compact-respin-plan-rows: $(foreach grid,$(COMPACT_PLAN_GRIDS),$(COMPACT_PLAN_RESULTS)/$(grid)/6_final.odb)
	@status=0; \
	for grid in straps none; do \
	  mkdir -p $(COMPACT_PLAN_DIR)/rows/$$grid; \
	  $(compact_plan_rows) $(COMPACT_PLAN_RESULTS)/$$grid/6_final.def --output-dir $(COMPACT_PLAN_DIR)/rows/$$grid \
	    > $(COMPACT_PLAN_DIR)/rows/$$grid/check.log 2>&1 || status=1; \
	  echo "compact-respin-plan-rows: $$grid: $$(grep '^macro_rows: \(PASS\|FAIL\)' $(COMPACT_PLAN_DIR)/rows/$$grid/check.log)"; \
	done; \
	mkdir -p $(COMPACT_PLAN_DIR)/rows/3.0; \
	if $(compact_plan_rows) $(COMPACT_PLAN_BASE)/6_final.def --output-dir $(COMPACT_PLAN_DIR)/rows/3.0 \
	    > $(COMPACT_PLAN_DIR)/rows/3.0/check.log 2>&1; then \
	  echo "compact-respin-plan-rows: FAIL the row check passed on release 3.0"; status=1; fi; \
	echo "compact-respin-plan-rows: 3.0: $$(grep '^macro_rows: FAIL' $(COMPACT_PLAN_DIR)/rows/3.0/check.log)"; \
	exit $$status

# The flow's deck with the 20 by 10 grid on every window that holds part of a macro, on release 3.0's GDS and on
# both designs, side by side; the counts by rule are the figures, so a marker outside the stock rules is reported, not
# stopped on
compact-respin-plan-deck: $(foreach grid,$(COMPACT_PLAN_GRIDS),$(COMPACT_PLAN_RESULTS)/$(grid)/6_final.gds)
	@for grid in 3.0 straps none; do \
	  case $$grid in 3.0) results=$(COMPACT_PLAN_BASE) ;; *) results=$(COMPACT_PLAN_RESULTS)/$$grid ;; esac; \
	  $(MAKE) --no-print-directory drc-pin-edge PIN_EDGE_GDS=$$results/6_final.gds PIN_EDGE_DEF=$$results/6_final.def \
	    PIN_EDGE_COLUMNS=20 PIN_EDGE_ROWS=10 PIN_EDGE_WHOLE_MACRO=1 PIN_EDGE_OUT=$(COMPACT_PLAN_DIR)/deck/$$grid \
	    DRC_PIN_EDGE_MACRO="fakeregfile_128x64 fakeregfile_32x46" DRC_PIN_EDGE_JOBS=$(COMPACT_PLAN_THREADS) \
	    DRC_PIN_EDGE_LEF="$(COMPACT_PLAN_LEF_DIR)/fakeregfile_128x64.lef $(COMPACT_PLAN_LEF_DIR)/fakeregfile_32x46.lef" \
	    > $(COMPACT_PLAN_DIR)/deck_$$grid.log 2>&1 & \
	done; \
	wait; \
	status=0; \
	for grid in 3.0 straps none; do \
	  grep -q "^drc_undrawn_windows: markers by rule: " $(COMPACT_PLAN_DIR)/deck/$$grid/check.log || \
	    { echo "compact-respin-plan-deck: FAIL, the deck on $$grid did not finish"; status=1; continue; }; \
	  echo "compact-respin-plan-deck: $$grid: $$(sed -n 's/^drc_undrawn_windows: markers by rule: //p' \
	    $(COMPACT_PLAN_DIR)/deck/$$grid/check.log) in windows $$(cat $(COMPACT_PLAN_DIR)/deck/$$grid/windows.txt)"; \
	done; \
	exit $$status

# Both designs on release 3.2's own grid stage, which holds taps, macros and the grid with no signal wire: the
# variant's floorplan with no M8 strap, and a copy of it with release 1.3's straps. Each gets a GDS, the macro row
# check, the floorplan check's grid layers and the flow's deck on every window that holds part of a macro.
COMPACT_PLAN_STAGE_GRIDS = none straps
COMPACT_PLAN_STAGE_M8_none = none
COMPACT_PLAN_STAGE_M8_straps = 0.20 5.176 10.752 0.624
COMPACT_PLAN_STAGE_LAYERS_none = M9
COMPACT_PLAN_STAGE_LAYERS_straps = M8 M9
compact_plan_stage_results = $(COMPACT_PLAN_RESULTS)/stage_$(1)
compact_plan_stage_make = $(CRESPIN_MAKE) NUM_CORES=$(COMPACT_PLAN_THREADS) FLOW_VARIANT=compact_respin_plan/stage_$(1) \
  HEATHFIELD_MACRO_M8="$(COMPACT_PLAN_STAGE_M8_$(1))" HEATHFIELD_GRID_LAYERS="$(COMPACT_PLAN_STAGE_LAYERS_$(1))" \
  -o $(call compact_plan_stage_results,$(1))/1_2_yosys.v -o $(call compact_plan_stage_results,$(1))/1_2_yosys.sdc

.PHONY: compact-respin-plan-stage
compact-respin-plan-stage: $(CRESPIN_RESULTS)/1_2_yosys.v $(CRESPIN_RESULTS)/1_2_yosys.sdc
	@status=0; \
	for grid in $(COMPACT_PLAN_STAGE_GRIDS); do \
	  results=$(COMPACT_PLAN_RESULTS)/stage_$$grid; out=$(COMPACT_PLAN_DIR)/stage/$$grid; \
	  rm -rf $$results $$out; mkdir -p $$results $$out $(FLOW_WORK_DIR)/logs/asap7/heathfield/compact_respin_plan/stage_$$grid; \
	  cp $(CRESPIN_RESULTS)/1_2_yosys.v $(CRESPIN_RESULTS)/1_2_yosys.sdc $$results/; \
	  case $$grid in \
	    none) $(call compact_plan_stage_make,none) synth do-floorplan > $$out/floorplan.log 2>&1 || status=1 ;; \
	    straps) $(call compact_plan_stage_make,straps) synth do-floorplan > $$out/floorplan.log 2>&1 || status=1 ;; \
	  esac; \
	  cp $$results/2_floorplan.def $$results/6_final.def || { status=1; continue; }; \
	  case $$grid in \
	    none) $(call compact_plan_stage_make,none) do-gds > $$out/gds.log 2>&1 || status=1 ;; \
	    straps) $(call compact_plan_stage_make,straps) do-gds > $$out/gds.log 2>&1 || status=1 ;; \
	  esac; \
	  $(compact_plan_rows) $$results/2_floorplan.def --output-dir $$out/rows > $$out/rows.log 2>&1 || status=1; \
	  echo "compact-respin-plan-stage: $$grid: $$(grep '^macro_rows: \(PASS\|FAIL\)' $$out/rows.log)"; \
	  for layers in "M9" "M8 M9"; do \
	    tag=$$(echo $$layers | tr -d ' '); mkdir -p $$out/floorplan_$$tag; \
	    $(CRESPIN_MAKE) NUM_CORES=$(COMPACT_PLAN_THREADS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	      RUN_LOG_NAME_STEM=check_floorplan HEATHFIELD_CHECK_ODB=$$results/2_floorplan.odb HEATHFIELD_GRID_LAYERS="$$layers" \
	      RESULTS_DIR=$(CURDIR)/$$out/floorplan_$$tag REPORTS_DIR=$(CURDIR)/$$out/floorplan_$$tag \
	      LOG_DIR=$(CURDIR)/$$out/floorplan_$$tag OBJECTS_DIR=$(CURDIR)/$$out/floorplan_$$tag > $$out/floorplan_$$tag/run.log 2>&1; \
	    echo "compact-respin-plan-stage: $$grid, grid layers $$layers: $$(grep '^\(PASS\|FAIL\) grid_layers' $$out/floorplan_$$tag/check_floorplan.log)"; \
	  done; \
	  $(MAKE) --no-print-directory drc-pin-edge PIN_EDGE_GDS=$$results/6_final.gds PIN_EDGE_DEF=$$results/6_final.def \
	    PIN_EDGE_COLUMNS=20 PIN_EDGE_ROWS=10 PIN_EDGE_WHOLE_MACRO=1 PIN_EDGE_OUT=$$out/deck \
	    DRC_PIN_EDGE_MACRO="fakeregfile_128x64 fakeregfile_32x46" DRC_PIN_EDGE_JOBS=$(COMPACT_PLAN_THREADS) \
	    DRC_PIN_EDGE_LEF="$(COMPACT_PLAN_LEF_DIR)/fakeregfile_128x64.lef $(COMPACT_PLAN_LEF_DIR)/fakeregfile_32x46.lef" \
	    > $$out/deck.log 2>&1; \
	  grep -q "^drc_undrawn_windows: markers by rule: " $$out/deck/check.log || \
	    { echo "compact-respin-plan-stage: FAIL, the deck on $$grid did not finish"; status=1; continue; }; \
	  echo "compact-respin-plan-stage: $$grid deck: $$(sed -n 's/^drc_undrawn_windows: markers by rule: //p' $$out/deck/check.log)"; \
	done; \
	exit $$status
