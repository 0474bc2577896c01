# 938 MHz speed grade: the release 1.1 sources at 1066 ps in the release 1.0 footprint

GRADE_DIR := build/grade_938
GRADE_TECH_DIR := $(GRADE_DIR)/tech
GRADE_SYNTH_DIR := $(GRADE_DIR)/synth
GRADE_SDC := constraints/grade_938/func.sdc
GRADE_SHIFT_SDC := constraints/grade_938/shift.sdc
GRADE_FLAVORS := LVT RVT SLVT
# Registers in LVT alone, for the shorter clock-to-output and setup on the rename and select paths
GRADE_SYNTH_DONT_USE := DFFHQNx*_ASAP7_75t_R DFFHQNx*_ASAP7_75t_SL
GRADE_SOURCES = $(shell python3 -c "import json; print(' '.join(json.load(open('design_938.json'))['files']))")

.PHONY: grade-938-tech grade-938-synth

# Technology set-up of the grade, with its stage margins from its own constraints
grade-938-tech:
	$(MAKE) --no-print-directory tech TECH_DIR=$(GRADE_TECH_DIR) TECH_SDC=$(GRADE_SDC)

# Synthesis of the release 1.1 sources at the grade's clock, with SLVT cells allowed
grade-938-synth: $(IN_ORDER_DIR)/sources.stamp
	test -f $(GRADE_TECH_DIR)/dont_use.txt || $(MAKE) --no-print-directory grade-938-tech
	$(MAKE) --no-print-directory synth SOURCES="$(GRADE_SOURCES)" SYNTH_DIR=$(GRADE_SYNTH_DIR) TECH_DIR=$(GRADE_TECH_DIR) \
	  TECH_SDC=$(GRADE_SDC) SS_FLAVORS="$(GRADE_FLAVORS)" \
	  HEATHFIELD_SYNTH_SDC=$(GRADE_SDC) HEATHFIELD_SYNTH_FLAVORS="$(GRADE_FLAVORS)" \
	  HEATHFIELD_SYNTH_DONT_USE="$(GRADE_SYNTH_DONT_USE)"

# Layout of the grade as the flow variant grade_938, from its own synthesis and technology set-up
GRADE_RESULTS := $(FLOW_WORK_DIR)/results/asap7/heathfield/grade_938
GRADE_REPORTS := $(FLOW_WORK_DIR)/reports/asap7/heathfield/grade_938
GRADE_LOGS := $(FLOW_WORK_DIR)/logs/asap7/heathfield/grade_938
GRADE_NETLIST := $(CURDIR)/$(GRADE_SYNTH_DIR)/heathfield.v
GRADE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* \
  $(if $(wildcard $(GRADE_TECH_DIR)/dont_use.txt),$(shell cat $(GRADE_TECH_DIR)/dont_use.txt))
GRADE_FLOW_SCRIPTS := $(FLOW_SCRIPTS) $(CURDIR)/flow/grade_938/config.mk $(CURDIR)/$(GRADE_SDC) $(CURDIR)/$(GRADE_SHIFT_SDC)
GRADE_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/grade_938/config.mk FLOW_VARIANT=grade_938 WORK_HOME=$(FLOW_WORK_DIR) \
  NUM_CORES=$(FLOW_THREADS) OPENROAD_EXE=$(OPENROAD_EXE) TECH_BUILD_DIR=$(CURDIR)/$(GRADE_TECH_DIR) \
  SYNTH_NETLIST_FILES=$(GRADE_NETLIST) DONT_USE_CELLS="$(GRADE_DONT_USE)" \
  -o $(GRADE_RESULTS)/1_2_yosys.v -o $(GRADE_RESULTS)/1_2_yosys.sdc

.PHONY: grade-938-floorplan grade-938-place grade-938-cts grade-938-grt grade-938-route grade-938-finish

# Stage the netlist and constraints, dropping every database made from older ones
$(GRADE_RESULTS)/1_2_yosys.v: $(GRADE_NETLIST)
	mkdir -p $(@D)
	rm -f $(GRADE_RESULTS)/1_synth.* $(GRADE_RESULTS)/[2-6]_* $(GRADE_RESULTS)/scan_chains.txt
	cp $< $@

$(GRADE_RESULTS)/1_2_yosys.sdc: $(FLOW_SDC) $(GRADE_SDC)
	mkdir -p $(@D)
	rm -f $(GRADE_RESULTS)/1_synth.* $(GRADE_RESULTS)/[2-6]_* $(GRADE_RESULTS)/scan_chains.txt
	cp $< $@

# Floorplan: release 1.0's die, core, pins, macros, taps and grid, and the scan flops
$(GRADE_RESULTS)/2_floorplan.odb: $(GRADE_RESULTS)/1_2_yosys.v $(GRADE_RESULTS)/1_2_yosys.sdc $(GRADE_FLOW_SCRIPTS)
	$(GRADE_MAKE) synth
	$(GRADE_MAKE) do-floorplan

grade-938-floorplan: $(GRADE_RESULTS)/2_floorplan.odb

# Scan stitch, clock entry, spare cells and port buffers after the first global placement
$(GRADE_RESULTS)/3_3_place_gp.odb: $(GRADE_RESULTS)/2_floorplan.odb $(addprefix $(CURDIR)/flow/,scan_stitch.tcl port_buffers.tcl \
    grade_938/post_global_place.tcl grade_938/clock_entry.tcl grade_938/spare_cells.tcl)
	rm -f $(GRADE_RESULTS)/3_* $(GRADE_RESULTS)/[4-6]_* $(GRADE_RESULTS)/scan_chains.txt
	$(GRADE_MAKE) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Repair and legalization
$(GRADE_RESULTS)/3_place.odb: $(GRADE_RESULTS)/3_3_place_gp.odb $(addprefix $(CURDIR)/flow/,resize_finish.tcl place_checks.tcl \
    stage_report.tcl)
	rm -f $(GRADE_RESULTS)/3_4_* $(GRADE_RESULTS)/3_5_* $(GRADE_RESULTS)/3_place.* $(GRADE_RESULTS)/[4-6]_*
	$(GRADE_MAKE) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Placed timing at SS in functional mode, which stops on unconstrained endpoints and unmatched constraints
$(GRADE_REPORTS)/3_placed_timing.rpt: $(GRADE_RESULTS)/3_place.odb $(CURDIR)/flow/placed_timing.tcl $(CURDIR)/$(GRADE_SDC)
	$(GRADE_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/placed_timing.tcl RUN_LOG_NAME_STEM=3_7_placed_timing

grade-938-place: $(GRADE_RESULTS)/3_place.odb $(GRADE_REPORTS)/3_placed_timing.rpt

# Clock tree from the trunk, with the macros on the register tree and repair against the tree
$(GRADE_RESULTS)/4_cts.odb: $(GRADE_RESULTS)/3_place.odb $(addprefix $(CURDIR)/flow/,grade_938/cts_prepare.tcl cts_prepare.tcl \
    cts_finish.tcl scan_reorder.tcl)
	rm -f $(GRADE_RESULTS)/4_* $(GRADE_RESULTS)/5_* $(GRADE_RESULTS)/6_*
	$(GRADE_MAKE) do-cts

grade-938-cts: $(GRADE_RESULTS)/4_cts.odb

# Global routing with repair on the routes
$(GRADE_RESULTS)/5_1_grt.odb: $(GRADE_RESULTS)/4_cts.odb $(addprefix $(CURDIR)/flow/,global_route_prepare.tcl global_route_finish.tcl)
	rm -f $(GRADE_RESULTS)/5_* $(GRADE_RESULTS)/6_* $(GRADE_REPORTS)/congestion*.rpt
	$(GRADE_MAKE) do-5_1_grt

grade-938-grt: $(GRADE_RESULTS)/5_1_grt.odb

# Detailed routing and filler cells
$(GRADE_RESULTS)/5_route.odb: $(GRADE_RESULTS)/5_1_grt.odb
	rm -f $(GRADE_RESULTS)/5_2_* $(GRADE_RESULTS)/5_3_* $(GRADE_RESULTS)/5_route.* $(GRADE_RESULTS)/6_*
	$(GRADE_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

grade-938-route: $(GRADE_RESULTS)/5_route.odb

# Final database, netlist, DEF and GDS, then routed timing at both corners
$(GRADE_RESULTS)/6_final.def: $(GRADE_RESULTS)/5_route.odb
	rm -f $(GRADE_RESULTS)/6_*
	$(GRADE_MAKE) do-finish

$(GRADE_RESULTS)/6_final.gds: $(GRADE_RESULTS)/6_final.def
	$(GRADE_MAKE) do-gds

$(GRADE_REPORTS)/stage_route.txt: $(GRADE_RESULTS)/6_final.def $(CURDIR)/flow/routed_timing.tcl
	$(GRADE_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/routed_timing.tcl RUN_LOG_NAME_STEM=6_7_routed_timing

grade-938-finish: $(GRADE_RESULTS)/6_final.gds $(GRADE_REPORTS)/stage_route.txt

# ECO on the routed database, which repairs what the sign-off corners still miss and routes only the changes,
# into the folder grade_938/eco; where it leaves the layout as it was, the routed layout's SPEF is kept beside it
GRADE_ECO_RESULTS := $(GRADE_RESULTS)/eco
GRADE_ECO_MAKE = $(GRADE_MAKE) FLOW_VARIANT=grade_938/eco HEATHFIELD_ECO_INPUT=$(GRADE_RESULTS)
.PHONY: grade-938-eco
$(GRADE_ECO_RESULTS)/6_final.gds: $(GRADE_RESULTS)/6_final.gds $(addprefix $(CURDIR)/flow/,eco.tcl global_route_prepare.tcl stage_report.tcl) \
    $(CURDIR)/$(GRADE_SDC) $(CURDIR)/$(GRADE_SHIFT_SDC)
	rm -rf $(GRADE_ECO_RESULTS)
	$(GRADE_ECO_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=7_eco
	test -f $@ || $(GRADE_ECO_MAKE) do-gds
	! cmp -s $(GRADE_ECO_RESULTS)/6_final.def $(GRADE_RESULTS)/6_final.def || \
	  cp $(GRADE_RESULTS)/6_final.spef $(GRADE_ECO_RESULTS)/6_final.spef
	touch $@

grade-938-eco: grade-938-finish $(GRADE_ECO_RESULTS)/6_final.gds

# Picture of the grade's final layout for the documents
.PHONY: grade-938-picture
grade-938-picture: $(GRADE_ECO_RESULTS)/6_final.gds $(CURDIR)/flow/picture.tcl
	mkdir -p $(CURDIR)/doc/images
	QT_QPA_PLATFORM=offscreen $(GRADE_MAKE) FLOW_VARIANT=grade_938/eco run OPENROAD_EXE=$(FLOW_PICTURE_EXE) \
	  HEATHFIELD_PICTURE_STAGE=6_final HEATHFIELD_PICTURE_RESOLUTION=0.25 HEATHFIELD_PICTURE_FILE=$(CURDIR)/doc/images/grade_938.png \
	  RUN_SCRIPT=$(CURDIR)/flow/picture.tcl RUN_LOG_NAME_STEM=doc_picture_grade
