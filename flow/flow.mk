# Heathfield physical flow

FLOW_WORK_DIR := $(CURDIR)/build/flow
FLOW_RESULTS := $(FLOW_WORK_DIR)/results/asap7/heathfield/base
FLOW_REPORTS := $(FLOW_WORK_DIR)/reports/asap7/heathfield/base
FLOW_THREADS ?= 8
FLOW_NETLIST ?= $(CURDIR)/build/synth/heathfield.v
FLOW_SDC := $(CURDIR)/flow/flow.sdc
FLOW_SCRIPTS := $(addprefix $(CURDIR)/flow/,config.mk pins.tcl macros.tcl tapcell.tcl pdn.tcl pin_edge_clearance.tcl scan_swap.tcl \
  checks.tcl floorplan_checks.tcl)
FLOW_LOGS := $(FLOW_WORK_DIR)/logs/asap7/heathfield/base

# DFFHQx4 has no scan twin, so synthesis and repair must never use it
FLOW_TECH_DONT_USE := $(wildcard $(CURDIR)/build/tech/dont_use.txt)
FLOW_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* \
  $(if $(FLOW_TECH_DONT_USE),$(shell cat $(FLOW_TECH_DONT_USE)))

FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK_DIR) \
  NUM_CORES=$(FLOW_THREADS) OPENROAD_EXE=$(OPENROAD_EXE) \
  SYNTH_NETLIST_FILES=$(FLOW_NETLIST) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
  -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: floorplan scan place placed-timing flow-picture demand-picture check-floorplan check-floorplan-selftest flow-checks-selftest \
  cts grt route-overflow-selftest route finish eco layout layout-picture doc-pictures scan-shift scan-shift-selftest stage-margins \
  stage-margins-selftest outline signoff clean-flow

# Stage the netlist and constraints, dropping every database made from older ones
$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_NETLIST)
	@test -n "$(OPENROAD_EXE)" || { echo "OPENROAD_EXE is not set"; exit 1; }
	mkdir -p $(@D)
	rm -f $(FLOW_RESULTS)/1_synth.* $(FLOW_RESULTS)/[2-6]_* $(FLOW_RESULTS)/scan_chains.txt
	cp $< $@

$(FLOW_RESULTS)/1_2_yosys.sdc: $(FLOW_SDC)
	mkdir -p $(@D)
	rm -f $(FLOW_RESULTS)/1_synth.* $(FLOW_RESULTS)/[2-6]_* $(FLOW_RESULTS)/scan_chains.txt
	cp $< $@

# Floorplan: pins, macros, taps, grid and scan flops
$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc $(FLOW_SCRIPTS)
	$(FLOW_MAKE) synth
	$(FLOW_MAKE) do-floorplan

floorplan: $(FLOW_RESULTS)/2_floorplan.odb

# Scan: a first global placement, then the chains stitched by location, the scan_en tree and the port buffers
$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_RESULTS)/2_floorplan.odb $(addprefix $(CURDIR)/flow/,post_global_place.tcl \
    scan_stitch.tcl clock_mux.tcl port_buffers.tcl)
	rm -f $(FLOW_RESULTS)/3_* $(FLOW_RESULTS)/[4-6]_* $(FLOW_RESULTS)/scan_chains.txt
	$(FLOW_MAKE) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

scan: $(FLOW_RESULTS)/3_3_place_gp.odb

# Placement: repair and legalization of the stitched design
$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_3_place_gp.odb $(addprefix $(CURDIR)/flow/,resize_finish.tcl place_checks.tcl \
    stage_report.tcl)
	rm -f $(FLOW_RESULTS)/3_4_* $(FLOW_RESULTS)/3_5_* $(FLOW_RESULTS)/3_place.* $(FLOW_RESULTS)/[4-6]_*
	$(FLOW_MAKE) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Placed timing at SS in functional mode
$(FLOW_REPORTS)/3_placed_timing.rpt: $(FLOW_RESULTS)/3_place.odb $(CURDIR)/flow/placed_timing.tcl $(CURDIR)/constraints/func.sdc
	$(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/placed_timing.tcl RUN_LOG_NAME_STEM=3_7_placed_timing

placed-timing: $(FLOW_REPORTS)/3_placed_timing.rpt

# Picture of the placed design, drawn from its DEF
FLOW_PICTURE_EXE ?= openroad
$(FLOW_REPORTS)/3_place.png: $(FLOW_RESULTS)/3_place.odb $(CURDIR)/flow/picture.tcl
	QT_QPA_PLATFORM=offscreen $(FLOW_MAKE) run OPENROAD_EXE=$(FLOW_PICTURE_EXE) \
	  RUN_SCRIPT=$(CURDIR)/flow/picture.tcl RUN_LOG_NAME_STEM=3_8_picture

flow-picture: $(FLOW_REPORTS)/3_place.png

# Heat map of the placement's estimated routing demand
$(FLOW_REPORTS)/3_place_demand.png: $(FLOW_RESULTS)/3_place.odb $(CURDIR)/flow/picture.tcl
	QT_QPA_PLATFORM=offscreen $(FLOW_MAKE) run OPENROAD_EXE=$(FLOW_PICTURE_EXE) HEATHFIELD_PICTURE_DEMAND=1 \
	  RUN_SCRIPT=$(CURDIR)/flow/picture.tcl RUN_LOG_NAME_STEM=3_8_demand_picture

demand-picture: $(FLOW_REPORTS)/3_place_demand.png

place: $(FLOW_RESULTS)/3_place.odb placed-timing flow-picture demand-picture

# Floorplan and scan targets of the placed design
check-floorplan: $(FLOW_RESULTS)/3_place.odb
	$(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=3_9_check_floorplan

# The check must fail on a placement with a turned macro, two swapped pins and a cell in a keep-out
check-floorplan-selftest: $(FLOW_RESULTS)/3_place.odb
	$(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/tests/cases/check_floorplan_bad_input.tcl RUN_LOG_NAME_STEM=selftest_bad_input
	if $(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=selftest_check \
	    HEATHFIELD_CHECK_ODB=$(FLOW_RESULTS)/selftest_bad_input.odb; then \
	  echo "check-floorplan-selftest: FAIL, the bad input passed"; exit 1; \
	fi
	grep -q "^FAIL lane_pair_0:" $(FLOW_WORK_DIR)/logs/asap7/heathfield/base/selftest_check.log
	grep -q "^FAIL south_order:" $(FLOW_WORK_DIR)/logs/asap7/heathfield/base/selftest_check.log
	grep -q "^FAIL keepout:" $(FLOW_WORK_DIR)/logs/asap7/heathfield/base/selftest_check.log
	@echo "check-floorplan-selftest: PASS, the bad input failed on macro orientation, south order and keep-out"

# Each stage check must fail on its bad input, with its own message
FLOW_CASES := $(CURDIR)/tests/cases
flow-checks-selftest: $(FLOW_RESULTS)/3_place.odb
	@for case in "FLW-0961 SDC_FILE=$(FLOW_CASES)/unmatched_constraint.sdc RUN_SCRIPT=$(CURDIR)/flow/placed_timing.tcl" \
	    "FLW-0962 SDC_FILE=$(FLOW_CASES)/unconstrained_endpoint.sdc RUN_SCRIPT=$(CURDIR)/flow/placed_timing.tcl" \
	    "FLW-0952 RUN_SCRIPT=$(FLOW_CASES)/illegal_macro.tcl" \
	    "FLW-0955 RUN_SCRIPT=$(FLOW_CASES)/unconnected_supply.tcl" \
	    "FLW-0932 RUN_SCRIPT=$(FLOW_CASES)/payload_off_straps.tcl"; do \
	  set -- $$case; expected=$$1; shift; \
	  echo "flow-checks-selftest: $$*"; \
	  if $(FLOW_MAKE) run RUN_LOG_NAME_STEM=selftest_case "$$@" > $(FLOW_WORK_DIR)/selftest_case.log 2>&1; then \
	    echo "flow-checks-selftest: FAIL, the flow passed it"; exit 1; \
	  fi; \
	  grep "ERROR $$expected" $(FLOW_WORK_DIR)/selftest_case.log || \
	    { echo "flow-checks-selftest: FAIL, it stopped without $$expected"; exit 1; }; \
	done
	@echo "flow-checks-selftest: PASS, every bad input stopped the flow"

# Clock tree from the placement, with the macros on the register tree, the chains grouped by clock leaf and repair against the tree
$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(addprefix $(CURDIR)/flow/,cts_prepare.tcl cts_finish.tcl scan_reorder.tcl)
	rm -f $(FLOW_RESULTS)/4_* $(FLOW_RESULTS)/5_* $(FLOW_RESULTS)/6_*
	$(FLOW_MAKE) do-cts

cts: $(FLOW_RESULTS)/4_cts.odb

# Global routing from the clock tree, with repair on the routes
$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(addprefix $(CURDIR)/flow/,global_route_prepare.tcl \
    global_route_finish.tcl)
	rm -f $(FLOW_RESULTS)/5_* $(FLOW_RESULTS)/6_* $(FLOW_REPORTS)/congestion*.rpt
	$(FLOW_MAKE) do-5_1_grt

grt: $(FLOW_RESULTS)/5_1_grt.odb

# The overflow check must fail on a final report with two edges over, and pass over a middle round's report
route-overflow-selftest:
	if tclsh flow/route_overflow.tcl tests/cases/route_overflow_bad > $(FLOW_WORK_DIR)/route_overflow_selftest.log; then \
	  echo "route-overflow-selftest: FAIL, the bad reports passed"; exit 1; \
	fi
	grep "^route_overflow: congestion_post_repair_timing.rpt: 2 gcell edges over capacity" $(FLOW_WORK_DIR)/route_overflow_selftest.log
	! grep -q "congestion-5.rpt" $(FLOW_WORK_DIR)/route_overflow_selftest.log
	@echo "route-overflow-selftest: PASS, the final report failed and the middle round's was left out"

# Detailed routing and filler cells from the global routes
$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_1_grt.odb
	rm -f $(FLOW_RESULTS)/5_2_* $(FLOW_RESULTS)/5_3_* $(FLOW_RESULTS)/5_route.* $(FLOW_RESULTS)/6_*
	$(FLOW_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

route: $(FLOW_RESULTS)/5_route.odb

# Final database, netlist and DEF, then the GDS with the macros left empty
$(FLOW_RESULTS)/6_final.def: $(FLOW_RESULTS)/5_route.odb
	rm -f $(FLOW_RESULTS)/6_*
	$(FLOW_MAKE) do-finish

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.def
	$(FLOW_MAKE) do-gds

# Routed timing on extracted wires at both corners
$(FLOW_REPORTS)/stage_route.txt: $(FLOW_RESULTS)/6_final.def $(CURDIR)/flow/routed_timing.tcl
	$(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/routed_timing.tcl RUN_LOG_NAME_STEM=6_7_routed_timing

finish: $(FLOW_RESULTS)/6_final.gds $(FLOW_REPORTS)/stage_route.txt

# ECO on the routed database, which repairs what the sign-off corners still miss and routes only the changes
# Its views are the final views of the flow variant eco, so that the stock GDS merge takes them unchanged.
ECO_RESULTS := $(FLOW_WORK_DIR)/results/asap7/heathfield/eco
ECO_MAKE = $(FLOW_MAKE) FLOW_VARIANT=eco HEATHFIELD_ECO_INPUT=$(FLOW_RESULTS)
$(ECO_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.gds $(addprefix $(CURDIR)/flow/,eco.tcl global_route_prepare.tcl stage_report.tcl) \
    $(CURDIR)/constraints/func.sdc $(CURDIR)/constraints/shift.sdc
	rm -rf $(ECO_RESULTS)
	$(ECO_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=7_eco
	test -f $@ || $(ECO_MAKE) do-gds
	touch $@

eco: $(ECO_RESULTS)/6_final.gds

# Picture of the routed design
$(FLOW_REPORTS)/6_final.png: $(FLOW_RESULTS)/6_final.def $(CURDIR)/flow/picture.tcl
	QT_QPA_PLATFORM=offscreen $(FLOW_MAKE) run OPENROAD_EXE=$(FLOW_PICTURE_EXE) HEATHFIELD_PICTURE_STAGE=6_final \
	  RUN_SCRIPT=$(CURDIR)/flow/picture.tcl RUN_LOG_NAME_STEM=6_8_picture

layout-picture: $(FLOW_REPORTS)/6_final.png

# Small pictures of the placed and routed layout for the documents
doc-pictures: $(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/6_final.def $(CURDIR)/flow/picture.tcl
	mkdir -p $(CURDIR)/doc/images
	QT_QPA_PLATFORM=offscreen $(FLOW_MAKE) run OPENROAD_EXE=$(FLOW_PICTURE_EXE) HEATHFIELD_PICTURE_STAGE=3_place \
	  HEATHFIELD_PICTURE_RESOLUTION=0.25 HEATHFIELD_PICTURE_FILE=$(CURDIR)/doc/images/placed.png \
	  RUN_SCRIPT=$(CURDIR)/flow/picture.tcl RUN_LOG_NAME_STEM=doc_picture_placed
	QT_QPA_PLATFORM=offscreen $(FLOW_MAKE) run OPENROAD_EXE=$(FLOW_PICTURE_EXE) HEATHFIELD_PICTURE_STAGE=6_final \
	  HEATHFIELD_PICTURE_RESOLUTION=0.25 HEATHFIELD_PICTURE_FILE=$(CURDIR)/doc/images/routed.png \
	  RUN_SCRIPT=$(CURDIR)/flow/picture.tcl RUN_LOG_NAME_STEM=doc_picture_routed

layout: place finish layout-picture

# Shift a pattern through every chain of the final netlist, after the ECO
SCAN_DIR := $(CURDIR)/build/scan
SCAN_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_MACRO_MODELS := $(CURDIR)/macros/fakeregfile_128x64.v $(CURDIR)/macros/fakeregfile_32x46.v
scan-shift: $(ECO_RESULTS)/6_final.gds
	mkdir -p $(SCAN_DIR)
	tclsh scripts/scan_shift.tcl $(ECO_RESULTS)/6_final.v $(FLOW_RESULTS)/scan_chains.txt $(SCAN_DIR)/routed \
	  $(SCAN_CELL_MODELS) "$(SCAN_MACRO_MODELS)" $(SCAN_SIMULATOR) 2>&1 | tee $(SCAN_DIR)/routed.log; \
	  test $${PIPESTATUS[0]} -eq 0

# The simulation must fail on chain 3 alone once that chain is cut at its 200th flop
scan-shift-selftest: $(ECO_RESULTS)/6_final.gds
	mkdir -p $(SCAN_DIR)/cut
	tclsh tests/cases/scan_cut_chain.tcl $(ECO_RESULTS)/6_final.v $(FLOW_RESULTS)/scan_chains.txt 3 200 $(SCAN_DIR)/cut/heathfield.v
	if tclsh scripts/scan_shift.tcl $(SCAN_DIR)/cut/heathfield.v $(FLOW_RESULTS)/scan_chains.txt $(SCAN_DIR)/cut \
	    $(SCAN_CELL_MODELS) "$(SCAN_MACRO_MODELS)" $(SCAN_SIMULATOR) > $(SCAN_DIR)/cut.log 2>&1; then \
	  echo "scan-shift-selftest: FAIL, the cut chain passed"; exit 1; \
	fi
	grep -E "^scan_shift: chain 3, [0-9]+ flops, [1-9][0-9]* misses" $(SCAN_DIR)/cut.log
	test $$(grep -cE "^scan_shift: chain [0-9]+, [0-9]+ flops, 0 misses" $(SCAN_DIR)/cut.log) -eq 15
	@echo "scan-shift-selftest: PASS, the simulation failed on the cut chain and passed the other 15"

# Setup WNS of each stage against its own margin, and the loss into the next stage
stage-margins: $(FLOW_REPORTS)/stage_route.txt
	tclsh scripts/stage_margins.tcl $(CURDIR)/build/tech/margins.tcl $(FLOW_REPORTS) $(FLOW_REPORTS)/stage_margins.txt

# The table must fail on stages that miss their margin or lose more than it into the next stage
stage-margins-selftest: $(CURDIR)/build/tech/dont_use.txt
	if tclsh scripts/stage_margins.tcl $(CURDIR)/build/tech/margins.tcl $(CURDIR)/tests/cases/stage_margins_bad \
	    $(FLOW_WORK_DIR)/stage_margins_selftest.txt > $(FLOW_WORK_DIR)/stage_margins_selftest.log; then \
	  echo "stage-margins-selftest: FAIL, the bad stages passed"; exit 1; \
	fi
	test $$(grep -c "fail:" $(FLOW_WORK_DIR)/stage_margins_selftest.log) -eq 3
	@echo "stage-margins-selftest: PASS, the bad stages failed on all three margins"

# Die outline at the starting utilization from the scan-inserted netlist
outline: $(FLOW_RESULTS)/3_3_place_gp.odb
	$(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/scripts/outline.tcl RUN_LOG_NAME_STEM=outline

# Rebuild from a clean checkout to GDS with the ECO, write the hand-off views, run the project's own checks, then sign-off
SIGNOFF_OUT ?= build/signoff/full
SIGNOFF_FLAGS ?=
signoff:
	rm -rf $(FLOW_WORK_DIR) $(SCAN_DIR) $(VIEWS_DIR)
	$(MAKE) tech
	$(MAKE) synth
	$(MAKE) layout
	$(MAKE) eco
	status=0; \
	$(MAKE) views || status=1; \
	$(MAKE) liberty-check || status=1; \
	$(MAKE) check-floorplan HEATHFIELD_CHAINS_STITCHED=1 || status=1; \
	$(MAKE) stage-margins || status=1; \
	$(MAKE) scan-shift || status=1; \
	$(MAKE) -k checks || status=1; \
	signoff run signoff/heathfield.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || status=1; \
	exit $$status

clean-flow:
	rm -rf $(FLOW_WORK_DIR)
