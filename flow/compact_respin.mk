# Release 3.2: the release 2.1 sources with the fairness patches, laid out in release 3.0's footprint with a complete
# macro grid

CRESPIN_DIR := build/compact_respin
CRESPIN_TECH_DIR := $(CRESPIN_DIR)/tech
CRESPIN_SYNTH_DIR := $(CRESPIN_DIR)/synth
CRESPIN_SDC := constraints/compact_respin/func.sdc
CRESPIN_SHIFT_SDC := constraints/compact_respin/shift.sdc
CRESPIN_SOURCES = $(shell python3 -c "import json; print(' '.join(json.load(open('design_compact_respin.json'))['files']))")

.PHONY: compact-respin-tech compact-respin-synth compact-respin-eq

# Technology set-up of release 3.2, held apart from the other releases', from its own constraints and the routing
# density of release 3.2's layout of commit 6a50fea (run 52)
CRESPIN_DENSITY_TABLE := tech/compact_respin/routing_density.txt
compact-respin-tech:
	$(MAKE) --no-print-directory tech TECH_DIR=$(CRESPIN_TECH_DIR) TECH_SDC=$(CRESPIN_SDC) TECH_DENSITY=$(CRESPIN_DENSITY_TABLE)

# Synthesis of the fairness sources at 1176 ps with release 1.0's settings
compact-respin-synth: $(FAIRNESS_DIR)/sources.stamp
	test -f $(CRESPIN_TECH_DIR)/dont_use.txt || $(MAKE) --no-print-directory compact-respin-tech
	$(MAKE) --no-print-directory synth SOURCES="$(CRESPIN_SOURCES)" SYNTH_DIR=$(CRESPIN_SYNTH_DIR) TECH_DIR=$(CRESPIN_TECH_DIR) \
	  TECH_SDC=$(CRESPIN_SDC) TECH_DENSITY=$(CRESPIN_DENSITY_TABLE)

# Equivalence of the synthesized netlist with the fairness sources
compact-respin-eq:
	$(MAKE) --no-print-directory eq SOURCES="$(CRESPIN_SOURCES)" SYNTH_DIR=$(CRESPIN_SYNTH_DIR) EQ_DIR=$(realpath build)/compact_respin/eq

# Layout as the flow variant compact_respin, from its own synthesis and technology set-up
CRESPIN_RESULTS := $(FLOW_WORK_DIR)/results/asap7/heathfield/compact_respin
CRESPIN_REPORTS := $(FLOW_WORK_DIR)/reports/asap7/heathfield/compact_respin
CRESPIN_LOGS := $(FLOW_WORK_DIR)/logs/asap7/heathfield/compact_respin
CRESPIN_NETLIST := $(CURDIR)/$(CRESPIN_SYNTH_DIR)/heathfield.v
CRESPIN_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* \
  $(if $(wildcard $(CRESPIN_TECH_DIR)/dont_use.txt),$(shell cat $(CRESPIN_TECH_DIR)/dont_use.txt))
CRESPIN_FLOW_SCRIPTS := $(FLOW_SCRIPTS) $(addprefix $(CURDIR)/flow/compact/,config.mk padding.tcl) \
  $(CURDIR)/flow/compact_respin/config.mk
CRESPIN_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/compact_respin/config.mk FLOW_VARIANT=compact_respin WORK_HOME=$(FLOW_WORK_DIR) \
  NUM_CORES=$(FLOW_THREADS) OPENROAD_EXE=$(OPENROAD_EXE) TECH_BUILD_DIR=$(CURDIR)/$(CRESPIN_TECH_DIR) \
  SYNTH_NETLIST_FILES=$(CRESPIN_NETLIST) DONT_USE_CELLS="$(CRESPIN_DONT_USE)" \
  -o $(CRESPIN_RESULTS)/1_2_yosys.v -o $(CRESPIN_RESULTS)/1_2_yosys.sdc

.PHONY: compact-respin-floorplan compact-respin-place compact-respin-cts compact-respin-grt compact-respin-bands compact-respin-route compact-respin-finish compact-respin-eco

# Stage the netlist and constraints, dropping every database made from older ones
$(CRESPIN_RESULTS)/1_2_yosys.v: $(CRESPIN_NETLIST)
	mkdir -p $(@D)
	rm -f $(CRESPIN_RESULTS)/1_synth.* $(CRESPIN_RESULTS)/[2-6]_* $(CRESPIN_RESULTS)/scan_chains.txt
	cp $< $@

$(CRESPIN_RESULTS)/1_2_yosys.sdc: $(FLOW_SDC)
	mkdir -p $(@D)
	rm -f $(CRESPIN_RESULTS)/1_synth.* $(CRESPIN_RESULTS)/[2-6]_* $(CRESPIN_RESULTS)/scan_chains.txt
	cp $< $@

# Floorplan: release 3.0's die, core, pins, macros, taps and M9 straps, the macro grid of release 3.2, and the scan
# flops
$(CRESPIN_RESULTS)/2_floorplan.odb: $(CRESPIN_RESULTS)/1_2_yosys.v $(CRESPIN_RESULTS)/1_2_yosys.sdc $(CRESPIN_FLOW_SCRIPTS)
	$(CRESPIN_MAKE) synth
	$(CRESPIN_MAKE) do-floorplan

compact-respin-floorplan: $(CRESPIN_RESULTS)/2_floorplan.odb

# Scan stitch, clock entry, spare cells and port buffers after the first global placement
$(CRESPIN_RESULTS)/3_3_place_gp.odb: $(CRESPIN_RESULTS)/2_floorplan.odb $(addprefix $(CURDIR)/flow/,scan_stitch.tcl port_buffers.tcl \
    grade_938/post_global_place.tcl grade_938/clock_entry.tcl grade_938/spare_cells.tcl)
	rm -f $(CRESPIN_RESULTS)/3_* $(CRESPIN_RESULTS)/[4-6]_* $(CRESPIN_RESULTS)/scan_chains.txt
	$(CRESPIN_MAKE) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Repair and legalization
$(CRESPIN_RESULTS)/3_place.odb: $(CRESPIN_RESULTS)/3_3_place_gp.odb $(addprefix $(CURDIR)/flow/,resize_finish.tcl place_checks.tcl \
    stage_report.tcl)
	rm -f $(CRESPIN_RESULTS)/3_4_* $(CRESPIN_RESULTS)/3_5_* $(CRESPIN_RESULTS)/3_place.* $(CRESPIN_RESULTS)/[4-6]_*
	$(CRESPIN_MAKE) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Placed timing at SS in functional mode, which stops on unconstrained endpoints and unmatched constraints
$(CRESPIN_REPORTS)/3_placed_timing.rpt: $(CRESPIN_RESULTS)/3_place.odb $(CURDIR)/flow/placed_timing.tcl $(CURDIR)/$(CRESPIN_SDC)
	$(CRESPIN_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/placed_timing.tcl RUN_LOG_NAME_STEM=3_7_placed_timing

compact-respin-place: $(CRESPIN_RESULTS)/3_place.odb $(CRESPIN_REPORTS)/3_placed_timing.rpt

# Clock tree from the trunk, with the macros on the register tree and repair against the tree
$(CRESPIN_RESULTS)/4_cts.odb: $(CRESPIN_RESULTS)/3_place.odb $(addprefix $(CURDIR)/flow/,grade_938/cts_prepare.tcl cts_prepare.tcl \
    cts_finish.tcl scan_reorder.tcl)
	rm -f $(CRESPIN_RESULTS)/4_* $(CRESPIN_RESULTS)/5_* $(CRESPIN_RESULTS)/6_*
	$(CRESPIN_MAKE) do-cts

compact-respin-cts: $(CRESPIN_RESULTS)/4_cts.odb

# Global routing with repair on the routes
$(CRESPIN_RESULTS)/5_1_grt.odb: $(CRESPIN_RESULTS)/4_cts.odb $(addprefix $(CURDIR)/flow/,global_route_prepare.tcl global_route_finish.tcl \
    compact_respin/route_adjustment.tcl)
	rm -f $(CRESPIN_RESULTS)/5_* $(CRESPIN_RESULTS)/6_* $(CRESPIN_REPORTS)/congestion*.rpt
	$(CRESPIN_MAKE) do-5_1_grt

compact-respin-grt: $(CRESPIN_RESULTS)/5_1_grt.odb

# Routing demand of each band at global route
compact-respin-bands: $(CRESPIN_RESULTS)/5_1_grt.odb $(CURDIR)/tools/band_congestion.tcl
	mkdir -p $(CRESPIN_REPORTS)
	LAYOUT=$(CRESPIN_RESULTS)/5_1_grt.odb REPORT=$(CRESPIN_REPORTS)/bands_global_route.txt THREADS=$(FLOW_THREADS) \
	  ROUTE_ADJUSTMENT=$(CURDIR)/flow/compact_respin/route_adjustment.tcl \
	  PADDING_SITES=$$(awk -F' = ' '/^export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT/ {print $$2}' flow/compact/config.mk) \
	  $(TIMER) tools/band_congestion.tcl

# Detailed routing and filler cells
$(CRESPIN_RESULTS)/5_route.odb: $(CRESPIN_RESULTS)/5_1_grt.odb
	rm -f $(CRESPIN_RESULTS)/5_2_* $(CRESPIN_RESULTS)/5_3_* $(CRESPIN_RESULTS)/5_route.* $(CRESPIN_RESULTS)/6_*
	$(CRESPIN_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

compact-respin-route: $(CRESPIN_RESULTS)/5_route.odb

# Final database, netlist, DEF and GDS, then routed timing at both corners
$(CRESPIN_RESULTS)/6_final.def: $(CRESPIN_RESULTS)/5_route.odb
	rm -f $(CRESPIN_RESULTS)/6_*
	$(CRESPIN_MAKE) do-finish

$(CRESPIN_RESULTS)/6_final.gds: $(CRESPIN_RESULTS)/6_final.def
	$(CRESPIN_MAKE) do-gds

$(CRESPIN_REPORTS)/stage_route.txt: $(CRESPIN_RESULTS)/6_final.def $(CURDIR)/flow/routed_timing.tcl
	$(CRESPIN_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/routed_timing.tcl RUN_LOG_NAME_STEM=6_7_routed_timing

compact-respin-finish: $(CRESPIN_RESULTS)/6_final.gds $(CRESPIN_REPORTS)/stage_route.txt

# ECO on the routed database into the folder compact_respin/eco; where it leaves the layout as it was, the routed
# layout's SPEF is kept beside it
CRESPIN_ECO_RESULTS := $(CRESPIN_RESULTS)/eco
CRESPIN_ECO_MAKE = $(CRESPIN_MAKE) FLOW_VARIANT=compact_respin/eco HEATHFIELD_ECO_INPUT=$(CRESPIN_RESULTS)
$(CRESPIN_ECO_RESULTS)/6_final.gds: $(CRESPIN_RESULTS)/6_final.gds $(addprefix $(CURDIR)/flow/,eco.tcl global_route_prepare.tcl stage_report.tcl \
    compact_respin/route_adjustment.tcl) \
    $(CURDIR)/$(CRESPIN_SDC) $(CURDIR)/$(CRESPIN_SHIFT_SDC)
	rm -rf $(CRESPIN_ECO_RESULTS)
	$(CRESPIN_ECO_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=7_eco
	test -f $@ || $(CRESPIN_ECO_MAKE) do-gds
	! cmp -s $(CRESPIN_ECO_RESULTS)/6_final.def $(CRESPIN_RESULTS)/6_final.def || \
	  cp $(CRESPIN_RESULTS)/6_final.spef $(CRESPIN_ECO_RESULTS)/6_final.spef
	touch $@

compact-respin-eco: compact-respin-finish $(CRESPIN_ECO_RESULTS)/6_final.gds

# Heat map of the placement's estimated routing demand, and the routed layout, small for the documents
CRESPIN_PICTURE_NAME ?= compact_respin
.PHONY: compact-respin-demand-picture compact-respin-picture
compact-respin-demand-picture: $(CRESPIN_RESULTS)/3_place.odb $(CURDIR)/flow/picture.tcl
	mkdir -p $(CURDIR)/doc/images
	QT_QPA_PLATFORM=offscreen $(CRESPIN_MAKE) run OPENROAD_EXE=$(FLOW_PICTURE_EXE) HEATHFIELD_PICTURE_DEMAND=1 \
	  HEATHFIELD_PICTURE_STAGE=3_place HEATHFIELD_PICTURE_RESOLUTION=0.4 \
	  HEATHFIELD_PICTURE_FILE=$(CURDIR)/doc/images/$(CRESPIN_PICTURE_NAME)_demand.png \
	  RUN_SCRIPT=$(CURDIR)/flow/picture.tcl RUN_LOG_NAME_STEM=3_8_demand_picture

compact-respin-picture: $(CRESPIN_ECO_RESULTS)/6_final.gds $(CURDIR)/flow/picture.tcl
	mkdir -p $(CURDIR)/doc/images
	QT_QPA_PLATFORM=offscreen $(CRESPIN_MAKE) FLOW_VARIANT=compact_respin/eco run OPENROAD_EXE=$(FLOW_PICTURE_EXE) \
	  HEATHFIELD_PICTURE_STAGE=6_final HEATHFIELD_PICTURE_RESOLUTION=0.25 \
	  HEATHFIELD_PICTURE_FILE=$(CURDIR)/doc/images/$(CRESPIN_PICTURE_NAME).png \
	  RUN_SCRIPT=$(CURDIR)/flow/picture.tcl RUN_LOG_NAME_STEM=doc_picture_compact_respin

# Static drop from the router at the locked macro power, 5 mW a bank macro and 1 mW the payload macro
.PHONY: compact-respin-drop
compact-respin-drop:
	$(MAKE) --no-print-directory drop-estimate DROP_DB=$(CRESPIN_ECO_RESULTS)/6_final.odb DROP_MACRO_MW_BANK=5.0 \
	  DROP_MACRO_MW_PAYLOAD=1.0 DROP_SDC=$(CRESPIN_SDC) DROP_LEAVE_OUT= DROP_OUT=$(CRESPIN_DIR)/checks/drop

# Release 3.2: the release 2.1 sources, release 3.0's layout where missing and held to its checksum, release 3.2 from
# synthesis to GDS with the ECO stage, the macro row check on the grid stage and on the final layout, the band and
# macro congestion reports, views, checks, the macros' check values in both timers, sign-off, the seeded DRC draws
# with the flow's deck on every macro, pin-edge and undrawn window, and the grid picture. Every step after the layout runs even when one before it fails,
# and the target fails at the end if any did.
CRESPIN_SIGNOFF_OUT ?= build/signoff/compact_respin
.PHONY: respin-3.2
respin-3.2:
	$(MAKE) in-order-sources
	$(MAKE) throttle-sources
	$(MAKE) fairness-sources
	test -f $(COMPACT_ECO_RESULTS)/6_final.gds || \
	  { $(MAKE) compact-tech && $(MAKE) compact-synth && $(MAKE) compact-eco; }
	scripts/layout_checksums.sh 3.0
	$(MAKE) compact-respin-tech
	$(MAKE) compact-respin-synth
	$(MAKE) compact-respin-floorplan
	$(MAKE) compact-respin-macro-rows-grid
	$(MAKE) compact-respin-eco
	status=0; \
	scripts/layout_checksums.sh 3.2 || status=1; \
	$(MAKE) compact-respin-bands || status=1; \
	$(MAKE) compact-respin-macro-congestion || status=1; \
	$(MAKE) compact-respin-eq || status=1; \
	$(MAKE) compact-respin-views || status=1; \
	$(MAKE) compact-respin-liberty-check || status=1; \
	$(MAKE) compact-respin-checks || status=1; \
	$(MAKE) compact-respin-macro-checks || status=1; \
	$(MAKE) compact-respin-clock-compare || status=1; \
	$(MAKE) compact-respin-clock-targets || status=1; \
	$(MAKE) compact-respin-spare-spacing || status=1; \
	$(MAKE) compact-respin-abstract || status=1; \
	$(MAKE) compact-respin-hold-buffers || status=1; \
	$(MAKE) compact-respin-drop || status=1; \
	signoff run signoff/heathfield_compact_respin.toml $(SIGNOFF_FLAGS) --out $(CRESPIN_SIGNOFF_OUT) || status=1; \
	$(MAKE) compact-respin-trunk-resistance || status=1; \
	$(MAKE) compact-respin-drc-windows CRESPIN_DRC_JOBS=3 CRESPIN_DRC_CORES=4 || status=1; \
	$(MAKE) compact-respin-drc-pin-edge || status=1; \
	$(MAKE) compact-respin-grid-picture || status=1; \
	exit $$status

# Hold buffers of the final layout by class
.PHONY: compact-respin-hold-buffers
compact-respin-hold-buffers:
	$(MAKE) --no-print-directory hold-buffers HOLD_BUFFERS_NETLIST=$(CRESPIN_ECO_RESULTS)/6_final.v \
	  HOLD_BUFFERS_LABEL="release 3.2" HOLD_BUFFERS_OUT=$(CRESPIN_DIR)/checks/hold_buffers/release_3.2.txt

# Routing demand over each macro and in the channels at global route, with release 3.0's beside it
.PHONY: compact-respin-macro-congestion compact-respin-macro-congestion-selftest
crespin_macro_congestion = LAYOUT=$(1) REPORT=$(2) $(TIMER) -threads $(FLOW_THREADS) scripts/macro_congestion.tcl
compact-respin-macro-congestion:
	mkdir -p $(CRESPIN_REPORTS)
	$(call crespin_macro_congestion,$(CRESPIN_RESULTS)/5_1_grt.odb,$(CRESPIN_REPORTS)/macro_congestion.txt)
	test ! -f $(COMPACT_RESULTS)/5_1_grt.odb || \
	  $(call crespin_macro_congestion,$(COMPACT_RESULTS)/5_1_grt.odb,$(CRESPIN_REPORTS)/macro_congestion_release_3.0.txt)

# The report must fail on the grid stage, which holds no global route
compact-respin-macro-congestion-selftest:
	mkdir -p $(CRESPIN_DIR)/checks/macro_congestion
	if $(call crespin_macro_congestion,$(CRESPIN_RESULTS)/2_floorplan.odb,$(CRESPIN_DIR)/checks/macro_congestion/bad.txt) \
	    > $(CRESPIN_DIR)/checks/macro_congestion/selftest.log 2>&1; then \
	  echo "compact-respin-macro-congestion-selftest: FAIL, the grid stage passed"; exit 1; \
	fi
	grep "^macro_congestion: FAIL" $(CRESPIN_DIR)/checks/macro_congestion/selftest.log
	@echo "compact-respin-macro-congestion-selftest: PASS, the grid stage failed"

# The macro grid over lane pair 3's bank 0 macro and its pin edge, from the final GDS: M9 straps and the stacks'
# M8 pads, with no M8 strap
.PHONY: compact-respin-grid-picture
compact-respin-grid-picture: $(CRESPIN_ECO_RESULTS)/6_final.gds $(CURDIR)/flow/respin_grid_picture.py
	mkdir -p $(CURDIR)/doc/images
	$(DRC_WINDOWS_PYTHON) flow/respin_grid_picture.py $(CRESPIN_ECO_RESULTS)/6_final.gds \
	  $(CURDIR)/doc/images/$(CRESPIN_PICTURE_NAME)_grid.png 157.0,40.2,171.0,49
