# Release 3.0, the compact derivative: the release 2.1 sources at 1176 ps in a smaller 2:1 outline

COMPACT_DIR := build/compact
COMPACT_TECH_DIR := $(COMPACT_DIR)/tech
COMPACT_SYNTH_DIR := $(COMPACT_DIR)/synth
COMPACT_SDC := constraints/func.sdc
COMPACT_SHIFT_SDC := constraints/shift.sdc
COMPACT_SOURCES = $(shell python3 -c "import json; print(' '.join(json.load(open('design_compact.json'))['files']))")

.PHONY: compact-tech compact-synth

# Technology set-up of the derivative, held apart from the other releases', from release 1.0's constraints
compact-tech:
	$(MAKE) --no-print-directory tech TECH_DIR=$(COMPACT_TECH_DIR) TECH_SDC=$(COMPACT_SDC)

# Synthesis of the release 2.1 sources at 1176 ps with release 1.0's settings
compact-synth: $(THROTTLE_DIR)/sources.stamp
	test -f $(COMPACT_TECH_DIR)/dont_use.txt || $(MAKE) --no-print-directory compact-tech
	$(MAKE) --no-print-directory synth SOURCES="$(COMPACT_SOURCES)" SYNTH_DIR=$(COMPACT_SYNTH_DIR) TECH_DIR=$(COMPACT_TECH_DIR) \
	  TECH_SDC=$(COMPACT_SDC)

# Equivalence of the derivative's synthesized netlist with its RTL, in a folder of its own
.PHONY: compact-eq
compact-eq:
	$(MAKE) --no-print-directory eq SOURCES="$(COMPACT_SOURCES)" SYNTH_DIR=$(COMPACT_SYNTH_DIR) EQ_DIR=$(realpath build)/compact/eq

# Layout of the derivative as the flow variant compact, from its own synthesis and technology set-up
COMPACT_RESULTS := $(FLOW_WORK_DIR)/results/asap7/heathfield/compact
COMPACT_REPORTS := $(FLOW_WORK_DIR)/reports/asap7/heathfield/compact
COMPACT_LOGS := $(FLOW_WORK_DIR)/logs/asap7/heathfield/compact
COMPACT_NETLIST := $(CURDIR)/$(COMPACT_SYNTH_DIR)/heathfield.v
COMPACT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* \
  $(if $(wildcard $(COMPACT_TECH_DIR)/dont_use.txt),$(shell cat $(COMPACT_TECH_DIR)/dont_use.txt))
COMPACT_FLOW_SCRIPTS := $(FLOW_SCRIPTS) $(addprefix $(CURDIR)/flow/compact/,config.mk padding.tcl)
COMPACT_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/compact/config.mk FLOW_VARIANT=compact WORK_HOME=$(FLOW_WORK_DIR) \
  NUM_CORES=$(FLOW_THREADS) OPENROAD_EXE=$(OPENROAD_EXE) TECH_BUILD_DIR=$(CURDIR)/$(COMPACT_TECH_DIR) \
  SYNTH_NETLIST_FILES=$(COMPACT_NETLIST) DONT_USE_CELLS="$(COMPACT_DONT_USE)" \
  -o $(COMPACT_RESULTS)/1_2_yosys.v -o $(COMPACT_RESULTS)/1_2_yosys.sdc

.PHONY: compact-floorplan compact-outline compact-place compact-cts compact-grt compact-bands compact-route \
  compact-finish compact-eco

# Stage the netlist and constraints, dropping every database made from older ones
$(COMPACT_RESULTS)/1_2_yosys.v: $(COMPACT_NETLIST)
	mkdir -p $(@D)
	rm -f $(COMPACT_RESULTS)/1_synth.* $(COMPACT_RESULTS)/[2-6]_* $(COMPACT_RESULTS)/scan_chains.txt
	cp $< $@

$(COMPACT_RESULTS)/1_2_yosys.sdc: $(FLOW_SDC)
	mkdir -p $(@D)
	rm -f $(COMPACT_RESULTS)/1_synth.* $(COMPACT_RESULTS)/[2-6]_* $(COMPACT_RESULTS)/scan_chains.txt
	cp $< $@

# Floorplan: the derivative's die, core, pins, macros, taps and grid, and the scan flops
$(COMPACT_RESULTS)/2_floorplan.odb: $(COMPACT_RESULTS)/1_2_yosys.v $(COMPACT_RESULTS)/1_2_yosys.sdc $(COMPACT_FLOW_SCRIPTS)
	$(COMPACT_MAKE) synth
	$(COMPACT_MAKE) do-floorplan

compact-floorplan: $(COMPACT_RESULTS)/2_floorplan.odb

# Outline under the area ceiling from the scan-inserted netlist, the port buffers, the spares and the macros
compact-outline: $(COMPACT_RESULTS)/2_floorplan.odb $(CURDIR)/scripts/compact_outline.tcl
	$(COMPACT_MAKE) run RUN_SCRIPT=$(CURDIR)/scripts/compact_outline.tcl RUN_LOG_NAME_STEM=2_9_outline

# Scan stitch, clock entry, spare cells and port buffers after the first global placement
$(COMPACT_RESULTS)/3_3_place_gp.odb: $(COMPACT_RESULTS)/2_floorplan.odb $(addprefix $(CURDIR)/flow/,scan_stitch.tcl port_buffers.tcl \
    grade_938/post_global_place.tcl grade_938/clock_entry.tcl grade_938/spare_cells.tcl)
	rm -f $(COMPACT_RESULTS)/3_* $(COMPACT_RESULTS)/[4-6]_* $(COMPACT_RESULTS)/scan_chains.txt
	$(COMPACT_MAKE) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Repair and legalization
$(COMPACT_RESULTS)/3_place.odb: $(COMPACT_RESULTS)/3_3_place_gp.odb $(addprefix $(CURDIR)/flow/,resize_finish.tcl place_checks.tcl \
    stage_report.tcl)
	rm -f $(COMPACT_RESULTS)/3_4_* $(COMPACT_RESULTS)/3_5_* $(COMPACT_RESULTS)/3_place.* $(COMPACT_RESULTS)/[4-6]_*
	$(COMPACT_MAKE) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Placed timing at SS in functional mode, which stops on unconstrained endpoints and unmatched constraints
$(COMPACT_REPORTS)/3_placed_timing.rpt: $(COMPACT_RESULTS)/3_place.odb $(CURDIR)/flow/placed_timing.tcl $(CURDIR)/$(COMPACT_SDC)
	$(COMPACT_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/placed_timing.tcl RUN_LOG_NAME_STEM=3_7_placed_timing

compact-place: $(COMPACT_RESULTS)/3_place.odb $(COMPACT_REPORTS)/3_placed_timing.rpt

# Clock tree from the trunk, with the macros on the register tree and repair against the tree
$(COMPACT_RESULTS)/4_cts.odb: $(COMPACT_RESULTS)/3_place.odb $(addprefix $(CURDIR)/flow/,grade_938/cts_prepare.tcl cts_prepare.tcl \
    cts_finish.tcl scan_reorder.tcl)
	rm -f $(COMPACT_RESULTS)/4_* $(COMPACT_RESULTS)/5_* $(COMPACT_RESULTS)/6_*
	$(COMPACT_MAKE) do-cts

compact-cts: $(COMPACT_RESULTS)/4_cts.odb

# Global routing with repair on the routes
$(COMPACT_RESULTS)/5_1_grt.odb: $(COMPACT_RESULTS)/4_cts.odb $(addprefix $(CURDIR)/flow/,global_route_prepare.tcl global_route_finish.tcl)
	rm -f $(COMPACT_RESULTS)/5_* $(COMPACT_RESULTS)/6_* $(COMPACT_REPORTS)/congestion*.rpt
	$(COMPACT_MAKE) do-5_1_grt

compact-grt: $(COMPACT_RESULTS)/5_1_grt.odb

# Routing demand of each band at global route, against the planned figures
compact-bands: $(COMPACT_RESULTS)/5_1_grt.odb $(CURDIR)/tools/band_congestion.tcl
	mkdir -p $(COMPACT_REPORTS)
	LAYOUT=$(COMPACT_RESULTS)/5_1_grt.odb REPORT=$(COMPACT_REPORTS)/bands_global_route.txt THREADS=$(FLOW_THREADS) \
	  PADDING_SITES=$$(awk -F' = ' '/^export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT/ {print $$2}' flow/compact/config.mk) \
	  $(TIMER) tools/band_congestion.tcl

# Detailed routing and filler cells
$(COMPACT_RESULTS)/5_route.odb: $(COMPACT_RESULTS)/5_1_grt.odb
	rm -f $(COMPACT_RESULTS)/5_2_* $(COMPACT_RESULTS)/5_3_* $(COMPACT_RESULTS)/5_route.* $(COMPACT_RESULTS)/6_*
	$(COMPACT_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

compact-route: $(COMPACT_RESULTS)/5_route.odb

# Final database, netlist, DEF and GDS, then routed timing at both corners
$(COMPACT_RESULTS)/6_final.def: $(COMPACT_RESULTS)/5_route.odb
	rm -f $(COMPACT_RESULTS)/6_*
	$(COMPACT_MAKE) do-finish

$(COMPACT_RESULTS)/6_final.gds: $(COMPACT_RESULTS)/6_final.def
	$(COMPACT_MAKE) do-gds

$(COMPACT_REPORTS)/stage_route.txt: $(COMPACT_RESULTS)/6_final.def $(CURDIR)/flow/routed_timing.tcl
	$(COMPACT_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/routed_timing.tcl RUN_LOG_NAME_STEM=6_7_routed_timing

compact-finish: $(COMPACT_RESULTS)/6_final.gds $(COMPACT_REPORTS)/stage_route.txt

# ECO on the routed database into the folder compact/eco; where it leaves the layout as it was, the routed
# layout's SPEF is kept beside it
COMPACT_ECO_RESULTS := $(COMPACT_RESULTS)/eco
COMPACT_ECO_MAKE = $(COMPACT_MAKE) FLOW_VARIANT=compact/eco HEATHFIELD_ECO_INPUT=$(COMPACT_RESULTS)
$(COMPACT_ECO_RESULTS)/6_final.gds: $(COMPACT_RESULTS)/6_final.gds $(addprefix $(CURDIR)/flow/,eco.tcl global_route_prepare.tcl stage_report.tcl) \
    $(CURDIR)/$(COMPACT_SDC) $(CURDIR)/$(COMPACT_SHIFT_SDC)
	rm -rf $(COMPACT_ECO_RESULTS)
	$(COMPACT_ECO_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=7_eco
	test -f $@ || $(COMPACT_ECO_MAKE) do-gds
	! cmp -s $(COMPACT_ECO_RESULTS)/6_final.def $(COMPACT_RESULTS)/6_final.def || \
	  cp $(COMPACT_RESULTS)/6_final.spef $(COMPACT_ECO_RESULTS)/6_final.spef
	touch $@

compact-eco: compact-finish $(COMPACT_ECO_RESULTS)/6_final.gds

# Heat map of the placement's estimated routing demand, and the routed layout, small for the documents
COMPACT_PICTURE_NAME ?= compact
.PHONY: compact-demand-picture compact-picture
compact-demand-picture: $(COMPACT_RESULTS)/3_place.odb $(CURDIR)/flow/picture.tcl
	mkdir -p $(CURDIR)/doc/images
	QT_QPA_PLATFORM=offscreen $(COMPACT_MAKE) run OPENROAD_EXE=$(FLOW_PICTURE_EXE) HEATHFIELD_PICTURE_DEMAND=1 \
	  HEATHFIELD_PICTURE_STAGE=3_place HEATHFIELD_PICTURE_RESOLUTION=0.4 \
	  HEATHFIELD_PICTURE_FILE=$(CURDIR)/doc/images/$(COMPACT_PICTURE_NAME)_demand.png \
	  RUN_SCRIPT=$(CURDIR)/flow/picture.tcl RUN_LOG_NAME_STEM=3_8_demand_picture

compact-picture: $(COMPACT_ECO_RESULTS)/6_final.gds $(CURDIR)/flow/picture.tcl
	mkdir -p $(CURDIR)/doc/images
	QT_QPA_PLATFORM=offscreen $(COMPACT_MAKE) FLOW_VARIANT=compact/eco run OPENROAD_EXE=$(FLOW_PICTURE_EXE) \
	  HEATHFIELD_PICTURE_STAGE=6_final HEATHFIELD_PICTURE_RESOLUTION=0.25 \
	  HEATHFIELD_PICTURE_FILE=$(CURDIR)/doc/images/$(COMPACT_PICTURE_NAME).png \
	  RUN_SCRIPT=$(CURDIR)/flow/picture.tcl RUN_LOG_NAME_STEM=doc_picture_compact

# Release 3.0: the release layouts 1.0, 2.0 and 2.1 where missing and their checksums, the release 2.1 sources, the
# derivative from synthesis to GDS with its ECO stage, its band report, views, checks and sign-off, with release
# 1.0's views for the abstract's pin order, and the clock trunk's resistance against sign-off's extraction.
# Every step after the layout runs even when one before it fails, and the target fails at the end if any did.
COMPACT_SIGNOFF_OUT ?= build/signoff/compact
.PHONY: compact
compact:
	$(MAKE) in-order-sources
	$(MAKE) throttle-sources
	test -f $(ECO_RESULTS)/6_final.def || $(MAKE) tech synth layout eco
	test -f $(GRADE_ECO_RESULTS)/6_final.def || { $(MAKE) grade-938-tech && $(MAKE) grade-938-synth && $(MAKE) grade-938-eco; }
	test -f $(THROTTLE_RESULTS)/6_final.def || { $(MAKE) throttle-synth && $(MAKE) grade-938-throttle-layout; }
	$(MAKE) compact-tech
	$(MAKE) compact-synth
	$(MAKE) compact-outline
	$(MAKE) compact-eco
	status=0; \
	scripts/layout_checksums.sh 1.0 2.0 2.1 3.0 || status=1; \
	$(MAKE) compact-bands || status=1; \
	$(MAKE) compact-eq || status=1; \
	test -f $(VIEWS_DIR)/$(VIEWS_NAME).lef || $(MAKE) views || status=1; \
	$(MAKE) compact-views || status=1; \
	$(MAKE) compact-liberty-check || status=1; \
	$(MAKE) compact-checks || status=1; \
	$(MAKE) compact-clock-targets || status=1; \
	$(MAKE) compact-spare-spacing || status=1; \
	$(MAKE) compact-abstract || status=1; \
	signoff run signoff/heathfield_compact.toml $(SIGNOFF_FLAGS) --out $(COMPACT_SIGNOFF_OUT) || status=1; \
	$(MAKE) compact-trunk-resistance || status=1; \
	exit $$status

# The clock trunk's resistance in the flow's SPEF against sign-off's extraction at SS, within 5% on every net
COMPACT_SIGNOFF_SPEF ?= $(COMPACT_SIGNOFF_OUT)/parasitics/SS.spef
COMPACT_TRUNK_NETS := '^(clk|clknet_0_clk|clock_entry_clk|clock_trunk_net_[0-9]+)$$'
.PHONY: compact-trunk-resistance compact-trunk-resistance-selftest
compact-trunk-resistance:
	mkdir -p build/compact/checks/trunk
	python3 scripts/spef_net_resistance.py 5 $(COMPACT_TRUNK_NETS) flow=$(COMPACT_ECO_RESULTS)/6_final.spef \
	  signoff_SS=$(COMPACT_SIGNOFF_SPEF) 2>&1 | tee build/compact/checks/trunk/check.log; test $${PIPESTATUS[0]} -eq 0

# The comparison must fail once the longest trunk net's resistance is 23% high, as a read-back without layer
# resistance gave release 2.0
compact-trunk-resistance-selftest:
	mkdir -p build/compact/checks/trunk/selftest
	python3 tests/cases/spef_scale_net.py $(COMPACT_ECO_RESULTS)/6_final.spef build/compact/checks/trunk/selftest/bad.spef \
	  clock_trunk_net_1 1.23
	if python3 scripts/spef_net_resistance.py 5 $(COMPACT_TRUNK_NETS) flow=build/compact/checks/trunk/selftest/bad.spef \
	    signoff_SS=$(COMPACT_SIGNOFF_SPEF) > build/compact/checks/trunk/selftest/check.log 2>&1; then \
	  echo "compact-trunk-resistance-selftest: FAIL, the scaled trunk passed"; exit 1; \
	fi
	grep "^spef_net_resistance: FAIL 1 of 5 nets differ" build/compact/checks/trunk/selftest/check.log
	@echo "compact-trunk-resistance-selftest: PASS, the scaled trunk net failed"
