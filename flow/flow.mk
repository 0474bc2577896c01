# Heathfield physical flow

FLOW_WORK_DIR := $(CURDIR)/build/flow
FLOW_RESULTS := $(FLOW_WORK_DIR)/results/asap7/heathfield/base
FLOW_REPORTS := $(FLOW_WORK_DIR)/reports/asap7/heathfield/base
FLOW_THREADS ?= 8
FLOW_NETLIST ?= $(CURDIR)/build/synth/heathfield.v
FLOW_SDC := $(CURDIR)/constraints/func.sdc
FLOW_SCRIPTS := $(addprefix $(CURDIR)/flow/,config.mk pins.tcl macros.tcl tapcell.tcl pdn.tcl scan_swap.tcl \
  checks.tcl floorplan_checks.tcl place_checks.tcl)

# DFFHQx4 has no scan twin, so synthesis and repair must never use it
FLOW_TECH_DONT_USE := $(wildcard $(CURDIR)/build/tech/dont_use.txt)
FLOW_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* \
  $(if $(FLOW_TECH_DONT_USE),$(shell cat $(FLOW_TECH_DONT_USE)))

FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK_DIR) \
  NUM_CORES=$(FLOW_THREADS) OPENROAD_EXE=$(OPENROAD_EXE) \
  SYNTH_NETLIST_FILES=$(FLOW_NETLIST) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
  -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: floorplan place placed-timing flow-picture check-floorplan check-floorplan-selftest flow-checks-selftest clean-flow

# Stage the netlist and constraints, dropping every database made from older ones
$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_NETLIST)
	@test -n "$(OPENROAD_EXE)" || { echo "OPENROAD_EXE is not set"; exit 1; }
	mkdir -p $(@D)
	rm -f $(FLOW_RESULTS)/1_synth.* $(FLOW_RESULTS)/2_* $(FLOW_RESULTS)/3_*
	cp $< $@

$(FLOW_RESULTS)/1_2_yosys.sdc: $(FLOW_SDC)
	mkdir -p $(@D)
	rm -f $(FLOW_RESULTS)/1_synth.* $(FLOW_RESULTS)/2_* $(FLOW_RESULTS)/3_*
	cp $< $@

# Floorplan: pins, macros, taps, grid and scan flops
$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc $(FLOW_SCRIPTS)
	$(FLOW_MAKE) synth
	$(FLOW_MAKE) do-floorplan

floorplan: $(FLOW_RESULTS)/2_floorplan.odb

# Placement from the saved floorplan
$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb
	$(FLOW_MAKE) do-place

# Placed timing at SS in functional mode
$(FLOW_REPORTS)/3_placed_timing.rpt: $(FLOW_RESULTS)/3_place.odb $(CURDIR)/flow/placed_timing.tcl $(FLOW_SDC)
	$(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/placed_timing.tcl RUN_LOG_NAME_STEM=3_7_placed_timing

placed-timing: $(FLOW_REPORTS)/3_placed_timing.rpt

# Picture of the placed design, drawn from its DEF
FLOW_PICTURE_EXE ?= openroad
$(FLOW_REPORTS)/3_place.png: $(FLOW_RESULTS)/3_place.odb $(CURDIR)/flow/picture.tcl
	QT_QPA_PLATFORM=offscreen $(FLOW_MAKE) run OPENROAD_EXE=$(FLOW_PICTURE_EXE) \
	  RUN_SCRIPT=$(CURDIR)/flow/picture.tcl RUN_LOG_NAME_STEM=3_8_picture

flow-picture: $(FLOW_REPORTS)/3_place.png

place: $(FLOW_RESULTS)/3_place.odb placed-timing flow-picture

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
	    "FLW-0955 RUN_SCRIPT=$(FLOW_CASES)/unconnected_supply.tcl"; do \
	  set -- $$case; expected=$$1; shift; \
	  echo "flow-checks-selftest: $$*"; \
	  if $(FLOW_MAKE) run RUN_LOG_NAME_STEM=selftest_case "$$@" > $(FLOW_WORK_DIR)/selftest_case.log 2>&1; then \
	    echo "flow-checks-selftest: FAIL, the flow passed it"; exit 1; \
	  fi; \
	  grep "ERROR $$expected" $(FLOW_WORK_DIR)/selftest_case.log || \
	    { echo "flow-checks-selftest: FAIL, it stopped without $$expected"; exit 1; }; \
	done
	@echo "flow-checks-selftest: PASS, every bad input stopped the flow"

clean-flow:
	rm -rf $(FLOW_WORK_DIR)
