# Release 1.3: the release 1.1 sources re-implemented in release 1.0's footprint with a complete macro grid

RESPIN_DIR := build/in_order_respin
RESPIN_TECH_DIR := $(RESPIN_DIR)/tech
RESPIN_SYNTH_DIR := $(RESPIN_DIR)/synth
RESPIN_SDC := constraints/func.sdc
RESPIN_SHIFT_SDC := constraints/shift.sdc
RESPIN_SOURCES = $(shell python3 -c "import json; print(' '.join(json.load(open('eco/in_order/design.json'))['files']))")

.PHONY: respin-tech respin-synth respin-eq

# Technology set-up of release 1.3, held apart from the other releases', from release 1.0's constraints
respin-tech:
	$(MAKE) --no-print-directory tech TECH_DIR=$(RESPIN_TECH_DIR) TECH_SDC=$(RESPIN_SDC)

# Synthesis of the release 1.1 sources with release 1.0's settings
respin-synth: $(IN_ORDER_DIR)/sources.stamp
	test -f $(RESPIN_TECH_DIR)/dont_use.txt || $(MAKE) --no-print-directory respin-tech
	$(MAKE) --no-print-directory synth SOURCES="$(RESPIN_SOURCES)" SYNTH_DIR=$(RESPIN_SYNTH_DIR) TECH_DIR=$(RESPIN_TECH_DIR) \
	  TECH_SDC=$(RESPIN_SDC)

# Equivalence of the synthesized netlist with the release 1.1 sources
respin-eq:
	$(MAKE) --no-print-directory eq SOURCES="$(RESPIN_SOURCES)" SYNTH_DIR=$(RESPIN_SYNTH_DIR) EQ_DIR=$(realpath build)/in_order_respin/eq

# Layout as the flow variant in_order_respin, from its own synthesis and technology set-up
RESPIN_RESULTS := $(FLOW_WORK_DIR)/results/asap7/heathfield/in_order_respin
RESPIN_REPORTS := $(FLOW_WORK_DIR)/reports/asap7/heathfield/in_order_respin
RESPIN_LOGS := $(FLOW_WORK_DIR)/logs/asap7/heathfield/in_order_respin
RESPIN_NETLIST := $(CURDIR)/$(RESPIN_SYNTH_DIR)/heathfield.v
RESPIN_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* \
  $(if $(wildcard $(RESPIN_TECH_DIR)/dont_use.txt),$(shell cat $(RESPIN_TECH_DIR)/dont_use.txt))
RESPIN_FLOW_SCRIPTS := $(FLOW_SCRIPTS) $(CURDIR)/flow/in_order_respin/config.mk
RESPIN_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/in_order_respin/config.mk FLOW_VARIANT=in_order_respin WORK_HOME=$(FLOW_WORK_DIR) \
  NUM_CORES=$(FLOW_THREADS) OPENROAD_EXE=$(OPENROAD_EXE) TECH_BUILD_DIR=$(CURDIR)/$(RESPIN_TECH_DIR) \
  SYNTH_NETLIST_FILES=$(RESPIN_NETLIST) DONT_USE_CELLS="$(RESPIN_DONT_USE)" \
  -o $(RESPIN_RESULTS)/1_2_yosys.v -o $(RESPIN_RESULTS)/1_2_yosys.sdc

.PHONY: respin-floorplan respin-place respin-cts respin-grt respin-bands respin-route respin-finish respin-eco

# Stage the netlist and constraints, dropping every database made from older ones
$(RESPIN_RESULTS)/1_2_yosys.v: $(RESPIN_NETLIST)
	mkdir -p $(@D)
	rm -f $(RESPIN_RESULTS)/1_synth.* $(RESPIN_RESULTS)/[2-6]_* $(RESPIN_RESULTS)/scan_chains.txt
	cp $< $@

$(RESPIN_RESULTS)/1_2_yosys.sdc: $(FLOW_SDC)
	mkdir -p $(@D)
	rm -f $(RESPIN_RESULTS)/1_synth.* $(RESPIN_RESULTS)/[2-6]_* $(RESPIN_RESULTS)/scan_chains.txt
	cp $< $@

# Floorplan: release 1.0's die, core, pins and macros, the taps, the grid with the macro grid of release 1.3, and the
# scan flops
$(RESPIN_RESULTS)/2_floorplan.odb: $(RESPIN_RESULTS)/1_2_yosys.v $(RESPIN_RESULTS)/1_2_yosys.sdc $(RESPIN_FLOW_SCRIPTS)
	$(RESPIN_MAKE) synth
	$(RESPIN_MAKE) do-floorplan

respin-floorplan: $(RESPIN_RESULTS)/2_floorplan.odb

# Scan stitch, clock entry, spare cells and port buffers after the first global placement
$(RESPIN_RESULTS)/3_3_place_gp.odb: $(RESPIN_RESULTS)/2_floorplan.odb $(addprefix $(CURDIR)/flow/,scan_stitch.tcl port_buffers.tcl \
    grade_938/post_global_place.tcl grade_938/clock_entry.tcl grade_938/spare_cells.tcl)
	rm -f $(RESPIN_RESULTS)/3_* $(RESPIN_RESULTS)/[4-6]_* $(RESPIN_RESULTS)/scan_chains.txt
	$(RESPIN_MAKE) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Repair and legalization
$(RESPIN_RESULTS)/3_place.odb: $(RESPIN_RESULTS)/3_3_place_gp.odb $(addprefix $(CURDIR)/flow/,resize_finish.tcl place_checks.tcl \
    stage_report.tcl)
	rm -f $(RESPIN_RESULTS)/3_4_* $(RESPIN_RESULTS)/3_5_* $(RESPIN_RESULTS)/3_place.* $(RESPIN_RESULTS)/[4-6]_*
	$(RESPIN_MAKE) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Placed timing at SS in functional mode, which stops on unconstrained endpoints and unmatched constraints
$(RESPIN_REPORTS)/3_placed_timing.rpt: $(RESPIN_RESULTS)/3_place.odb $(CURDIR)/flow/placed_timing.tcl $(CURDIR)/$(RESPIN_SDC)
	$(RESPIN_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/placed_timing.tcl RUN_LOG_NAME_STEM=3_7_placed_timing

respin-place: $(RESPIN_RESULTS)/3_place.odb $(RESPIN_REPORTS)/3_placed_timing.rpt

# Clock tree from the trunk, with the macros on the register tree and repair against the tree
$(RESPIN_RESULTS)/4_cts.odb: $(RESPIN_RESULTS)/3_place.odb $(addprefix $(CURDIR)/flow/,grade_938/cts_prepare.tcl cts_prepare.tcl \
    cts_finish.tcl scan_reorder.tcl)
	rm -f $(RESPIN_RESULTS)/4_* $(RESPIN_RESULTS)/5_* $(RESPIN_RESULTS)/6_*
	$(RESPIN_MAKE) do-cts

respin-cts: $(RESPIN_RESULTS)/4_cts.odb

# Global routing with repair on the routes
$(RESPIN_RESULTS)/5_1_grt.odb: $(RESPIN_RESULTS)/4_cts.odb $(addprefix $(CURDIR)/flow/,global_route_prepare.tcl global_route_finish.tcl)
	rm -f $(RESPIN_RESULTS)/5_* $(RESPIN_RESULTS)/6_* $(RESPIN_REPORTS)/congestion*.rpt
	$(RESPIN_MAKE) do-5_1_grt

respin-grt: $(RESPIN_RESULTS)/5_1_grt.odb

# Routing demand of each band at global route
respin-bands: $(RESPIN_RESULTS)/5_1_grt.odb $(CURDIR)/tools/band_congestion.tcl
	mkdir -p $(RESPIN_REPORTS)
	LAYOUT=$(RESPIN_RESULTS)/5_1_grt.odb REPORT=$(RESPIN_REPORTS)/bands_global_route.txt THREADS=$(FLOW_THREADS) \
	  PADDING_SITES=$$(awk -F' = ' '/^export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT/ {print $$2}' flow/in_order_respin/config.mk) \
	  $(TIMER) tools/band_congestion.tcl

# Detailed routing and filler cells
$(RESPIN_RESULTS)/5_route.odb: $(RESPIN_RESULTS)/5_1_grt.odb
	rm -f $(RESPIN_RESULTS)/5_2_* $(RESPIN_RESULTS)/5_3_* $(RESPIN_RESULTS)/5_route.* $(RESPIN_RESULTS)/6_*
	$(RESPIN_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

respin-route: $(RESPIN_RESULTS)/5_route.odb

# Final database, netlist, DEF and GDS, then routed timing at both corners
$(RESPIN_RESULTS)/6_final.def: $(RESPIN_RESULTS)/5_route.odb
	rm -f $(RESPIN_RESULTS)/6_*
	$(RESPIN_MAKE) do-finish

$(RESPIN_RESULTS)/6_final.gds: $(RESPIN_RESULTS)/6_final.def
	$(RESPIN_MAKE) do-gds

$(RESPIN_REPORTS)/stage_route.txt: $(RESPIN_RESULTS)/6_final.def $(CURDIR)/flow/routed_timing.tcl
	$(RESPIN_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/routed_timing.tcl RUN_LOG_NAME_STEM=6_7_routed_timing

respin-finish: $(RESPIN_RESULTS)/6_final.gds $(RESPIN_REPORTS)/stage_route.txt

# ECO on the routed database into the folder in_order_respin/eco; where it leaves the layout as it was, the routed
# layout's SPEF is kept beside it
RESPIN_ECO_RESULTS := $(RESPIN_RESULTS)/eco
RESPIN_ECO_MAKE = $(RESPIN_MAKE) FLOW_VARIANT=in_order_respin/eco HEATHFIELD_ECO_INPUT=$(RESPIN_RESULTS)
$(RESPIN_ECO_RESULTS)/6_final.gds: $(RESPIN_RESULTS)/6_final.gds $(addprefix $(CURDIR)/flow/,eco.tcl global_route_prepare.tcl stage_report.tcl) \
    $(CURDIR)/$(RESPIN_SDC) $(CURDIR)/$(RESPIN_SHIFT_SDC)
	rm -rf $(RESPIN_ECO_RESULTS)
	$(RESPIN_ECO_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=7_eco
	test -f $@ || $(RESPIN_ECO_MAKE) do-gds
	! cmp -s $(RESPIN_ECO_RESULTS)/6_final.def $(RESPIN_RESULTS)/6_final.def || \
	  cp $(RESPIN_RESULTS)/6_final.spef $(RESPIN_ECO_RESULTS)/6_final.spef
	touch $@

respin-eco: respin-finish $(RESPIN_ECO_RESULTS)/6_final.gds

# Heat map of the placement's estimated routing demand, and the routed layout, small for the documents
RESPIN_PICTURE_NAME ?= in_order_respin
.PHONY: respin-demand-picture respin-picture
respin-demand-picture: $(RESPIN_RESULTS)/3_place.odb $(CURDIR)/flow/picture.tcl
	mkdir -p $(CURDIR)/doc/images
	QT_QPA_PLATFORM=offscreen $(RESPIN_MAKE) run OPENROAD_EXE=$(FLOW_PICTURE_EXE) HEATHFIELD_PICTURE_DEMAND=1 \
	  HEATHFIELD_PICTURE_STAGE=3_place HEATHFIELD_PICTURE_RESOLUTION=0.4 \
	  HEATHFIELD_PICTURE_FILE=$(CURDIR)/doc/images/$(RESPIN_PICTURE_NAME)_demand.png \
	  RUN_SCRIPT=$(CURDIR)/flow/picture.tcl RUN_LOG_NAME_STEM=3_8_demand_picture

respin-picture: $(RESPIN_ECO_RESULTS)/6_final.gds $(CURDIR)/flow/picture.tcl
	mkdir -p $(CURDIR)/doc/images
	QT_QPA_PLATFORM=offscreen $(RESPIN_MAKE) FLOW_VARIANT=in_order_respin/eco run OPENROAD_EXE=$(FLOW_PICTURE_EXE) \
	  HEATHFIELD_PICTURE_STAGE=6_final HEATHFIELD_PICTURE_RESOLUTION=0.25 \
	  HEATHFIELD_PICTURE_FILE=$(CURDIR)/doc/images/$(RESPIN_PICTURE_NAME).png \
	  RUN_SCRIPT=$(CURDIR)/flow/picture.tcl RUN_LOG_NAME_STEM=doc_picture_in_order_respin

# Static drop from the router at the locked macro power, 5 mW a bank macro and 1 mW the payload macro
.PHONY: respin-drop
respin-drop:
	$(MAKE) --no-print-directory drop-estimate DROP_DB=$(RESPIN_ECO_RESULTS)/6_final.odb DROP_MACRO_MW_BANK=5.0 \
	  DROP_MACRO_MW_PAYLOAD=1.0 DROP_SDC=$(RESPIN_SDC) DROP_LEAVE_OUT= DROP_OUT=$(RESPIN_DIR)/checks/drop

# Release 1.3: the release 1.0 and 1.1 layouts where missing and held to their checksums, the release 1.1 sources
# from synthesis to GDS with the ECO stage, the macro row check on the grid stage and on the final layout, views,
# checks, sign-off, the seeded DRC draws with the flow's deck on the pin-edge and undrawn windows, and the grid picture. Every step after the layout runs even when one before it fails, and the target fails at the end
# if any did.
RESPIN_SIGNOFF_OUT ?= build/signoff/in_order_respin
.PHONY: respin-1.3
respin-1.3:
	$(MAKE) in-order-sources
	test -f $(IN_ORDER_RESULTS)/6_final.gds || $(MAKE) in-order-layout
	scripts/layout_checksums.sh 1.0 1.1
	$(MAKE) respin-tech
	$(MAKE) respin-synth
	$(MAKE) respin-floorplan
	$(MAKE) respin-macro-rows-grid
	$(MAKE) respin-eco
	status=0; \
	scripts/layout_checksums.sh 1.3 || status=1; \
	$(MAKE) respin-bands || status=1; \
	$(MAKE) respin-macro-congestion || status=1; \
	$(MAKE) respin-eq || status=1; \
	$(MAKE) respin-views || status=1; \
	$(MAKE) respin-liberty-check || status=1; \
	$(MAKE) respin-checks || status=1; \
	$(MAKE) respin-clock-compare || status=1; \
	$(MAKE) respin-clock-targets || status=1; \
	$(MAKE) respin-spare-spacing || status=1; \
	$(MAKE) respin-abstract || status=1; \
	$(MAKE) respin-hold-buffers || status=1; \
	$(MAKE) respin-drop || status=1; \
	signoff run signoff/heathfield_in_order_respin.toml $(SIGNOFF_FLAGS) --out $(RESPIN_SIGNOFF_OUT) || status=1; \
	$(MAKE) respin-drc-windows RESPIN_DRC_JOBS=2 RESPIN_DRC_CORES=4 || status=1; \
	$(MAKE) respin-drc-pin-edge || status=1; \
	$(MAKE) respin-grid-picture || status=1; \
	exit $$status

# Hold buffers of the final layout by class
.PHONY: respin-hold-buffers
respin-hold-buffers:
	$(MAKE) --no-print-directory hold-buffers HOLD_BUFFERS_NETLIST=$(RESPIN_ECO_RESULTS)/6_final.v \
	  HOLD_BUFFERS_LABEL="release 1.3" HOLD_BUFFERS_OUT=$(RESPIN_DIR)/checks/hold_buffers/release_1.3.txt

# Routing demand over each macro and in the channels at global route, with release 1.0's and 1.1's beside it
.PHONY: respin-macro-congestion respin-macro-congestion-selftest
respin_macro_congestion = LAYOUT=$(1) REPORT=$(2) $(TIMER) -threads $(FLOW_THREADS) scripts/macro_congestion.tcl
respin-macro-congestion:
	mkdir -p $(RESPIN_REPORTS)
	$(call respin_macro_congestion,$(RESPIN_RESULTS)/5_1_grt.odb,$(RESPIN_REPORTS)/macro_congestion.txt)
	test ! -f $(FLOW_RESULTS)/5_1_grt.odb || \
	  $(call respin_macro_congestion,$(FLOW_RESULTS)/5_1_grt.odb,$(RESPIN_REPORTS)/macro_congestion_release_1.1.txt)

# The report must fail on the grid stage, which holds no global route
respin-macro-congestion-selftest:
	mkdir -p $(RESPIN_DIR)/checks/macro_congestion
	if $(call respin_macro_congestion,$(RESPIN_RESULTS)/2_floorplan.odb,$(RESPIN_DIR)/checks/macro_congestion/bad.txt) \
	    > $(RESPIN_DIR)/checks/macro_congestion/selftest.log 2>&1; then \
	  echo "respin-macro-congestion-selftest: FAIL, the grid stage passed"; exit 1; \
	fi
	grep "^macro_congestion: FAIL" $(RESPIN_DIR)/checks/macro_congestion/selftest.log
	@echo "respin-macro-congestion-selftest: PASS, the grid stage failed"

# The macro grid over lane pair 1's bank 0 macro, from the final GDS: M8 and M9 straps and the stacks' M8 pads
.PHONY: respin-grid-picture
respin-grid-picture: $(RESPIN_ECO_RESULTS)/6_final.gds $(CURDIR)/flow/respin_grid_picture.py
	mkdir -p $(CURDIR)/doc/images
	$(DRC_WINDOWS_PYTHON) flow/respin_grid_picture.py $(RESPIN_ECO_RESULTS)/6_final.gds \
	  $(CURDIR)/doc/images/$(RESPIN_PICTURE_NAME)_grid.png 55.5,40.2,69.5,49
