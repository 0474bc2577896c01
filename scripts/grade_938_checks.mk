# 938 MHz grade project checks

# Inputs of the grade layout
GRADE_CHECKS_DIR := build/grade_938/checks
GRADE_CHECK_SYNTH ?= $(GRADE_SYNTH_DIR)/heathfield.v
GRADE_CHECK_PLACED_DB ?= $(GRADE_RESULTS)/3_place.odb
GRADE_CHECK_PLACED_DEF ?= $(GRADE_RESULTS)/3_place.def
GRADE_CHECK_ROUTED_DB ?= $(GRADE_RESULTS)/5_route.odb
GRADE_CHECK_DB ?= $(GRADE_FINAL_RESULTS)/6_final.odb
GRADE_CHECK_DEF ?= $(GRADE_FINAL_RESULTS)/6_final.def
GRADE_CHECK_NETLIST ?= $(GRADE_FINAL_RESULTS)/6_final.v
GRADE_CHECK_CHAINS ?= $(GRADE_RESULTS)/scan_chains.txt

# Run a flow step of the grade on the check's thread count
GRADE_CHECK_FLOW_MAKE = $(GRADE_MAKE) NUM_CORES=$(CHECK_THREADS)

# Stop a check whose inputs are missing
grade_check_inputs = for file in $(1); do test -f $$file || { echo "grade-938-checks: FAIL, $$file is missing"; exit 1; }; done

GRADE_CHECKS := grade-938-check-floorplan-placed grade-938-check-floorplan grade-938-stage-margins grade-938-scan-shift \
  grade-938-reset-xcheck grade-938-reset-xcheck-netlist grade-938-reset-xcheck-final grade-938-vt-share-synth \
  grade-938-vt-share-place grade-938-vt-share-final grade-938-routing-density grade-938-rc-correlation \
  grade-938-slack-correlation grade-938-channel-use grade-938-eq-placed

.PHONY: grade-938-checks $(GRADE_CHECKS) grade-938-checks-selftest grade-938-check-floorplan-selftest

# Run every check in a make of its own, going on past a failure, and fail at the end if any failed
# Each check keeps its whole output in log/, beside the folder of its own files.
grade-938-checks:
	@mkdir -p $(GRADE_CHECKS_DIR)/log
	@rm -f $(GRADE_CHECKS_DIR)/summary.txt
	@status=0; \
	for check in $(GRADE_CHECKS); do \
	  echo "grade-938-checks: $$check"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$check > $(GRADE_CHECKS_DIR)/log/$$check.log 2>&1; then result=PASS; else result=FAIL; status=1; fi; \
	  tail -n 5 $(GRADE_CHECKS_DIR)/log/$$check.log | sed 's/^/  /'; \
	  echo "$$check $$result $$(( $$(date +%s) - start )) s" >> $(GRADE_CHECKS_DIR)/summary.txt; \
	done; \
	echo "grade-938-checks: results of $(GRADE_CHECK_DB)"; \
	sed 's/^/grade-938-checks: /' $(GRADE_CHECKS_DIR)/summary.txt; \
	exit $$status

# Floorplan and scan targets of the placed database, with the grade's utilization ceiling from its flow settings
GRADE_CHECK_PLACED_FLOORPLAN_DIR = $(CURDIR)/$(GRADE_CHECKS_DIR)/floorplan_placed
grade-938-check-floorplan-placed:
	@$(call grade_check_inputs,$(GRADE_CHECK_PLACED_DB))
	rm -rf $(GRADE_CHECK_PLACED_FLOORPLAN_DIR)
	mkdir -p $(GRADE_CHECK_PLACED_FLOORPLAN_DIR)
	$(GRADE_CHECK_FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  HEATHFIELD_CHECK_ODB=$(GRADE_CHECK_PLACED_DB) HEATHFIELD_CHAINS_STITCHED=1 \
	  RESULTS_DIR=$(GRADE_CHECK_PLACED_FLOORPLAN_DIR) REPORTS_DIR=$(GRADE_CHECK_PLACED_FLOORPLAN_DIR) \
	  LOG_DIR=$(GRADE_CHECK_PLACED_FLOORPLAN_DIR) OBJECTS_DIR=$(GRADE_CHECK_PLACED_FLOORPLAN_DIR)

# The same targets on the final database, with the fill cells taken out first
GRADE_CHECK_FLOORPLAN_DIR = $(CURDIR)/$(GRADE_CHECKS_DIR)/floorplan
grade-938-check-floorplan:
	@$(call grade_check_inputs,$(GRADE_CHECK_DB))
	rm -rf $(GRADE_CHECK_FLOORPLAN_DIR)
	mkdir -p $(GRADE_CHECK_FLOORPLAN_DIR)
	DATABASE=$(GRADE_CHECK_DB) UNFILLED=$(GRADE_CHECK_FLOORPLAN_DIR)/unfilled.odb \
	$(TIMER) -threads $(CHECK_THREADS) scripts/remove_fill.tcl 2>&1 | tee $(GRADE_CHECK_FLOORPLAN_DIR)/remove_fill.log; \
	  test $${PIPESTATUS[0]} -eq 0
	$(GRADE_CHECK_FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  HEATHFIELD_CHECK_ODB=$(GRADE_CHECK_FLOORPLAN_DIR)/unfilled.odb HEATHFIELD_CHAINS_STITCHED=1 \
	  RESULTS_DIR=$(GRADE_CHECK_FLOORPLAN_DIR) REPORTS_DIR=$(GRADE_CHECK_FLOORPLAN_DIR) LOG_DIR=$(GRADE_CHECK_FLOORPLAN_DIR) \
	  OBJECTS_DIR=$(GRADE_CHECK_FLOORPLAN_DIR)

# The check must fail on the grade's placement once the ceiling is set below its utilization
GRADE_CHECK_FLOORPLAN_SELFTEST_DIR = $(CURDIR)/$(GRADE_CHECKS_DIR)/selftest/floorplan_ceiling
GRADE_CHECK_SELFTEST_CEILING ?= 40
grade-938-check-floorplan-selftest:
	@$(call grade_check_inputs,$(GRADE_CHECK_PLACED_DB))
	rm -rf $(GRADE_CHECK_FLOORPLAN_SELFTEST_DIR)
	mkdir -p $(GRADE_CHECK_FLOORPLAN_SELFTEST_DIR)
	if $(GRADE_CHECK_FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	    HEATHFIELD_CHECK_ODB=$(GRADE_CHECK_PLACED_DB) HEATHFIELD_CHAINS_STITCHED=1 \
	    HEATHFIELD_UTILIZATION_CEILING=$(GRADE_CHECK_SELFTEST_CEILING) \
	    RESULTS_DIR=$(GRADE_CHECK_FLOORPLAN_SELFTEST_DIR) REPORTS_DIR=$(GRADE_CHECK_FLOORPLAN_SELFTEST_DIR) \
	    LOG_DIR=$(GRADE_CHECK_FLOORPLAN_SELFTEST_DIR) OBJECTS_DIR=$(GRADE_CHECK_FLOORPLAN_SELFTEST_DIR) \
	    > $(GRADE_CHECK_FLOORPLAN_SELFTEST_DIR)/run.log 2>&1; then \
	  echo "grade-938-check-floorplan-selftest: FAIL, the placement passed a $(GRADE_CHECK_SELFTEST_CEILING)% ceiling"; exit 1; \
	fi
	grep "^FAIL utilization: .* ceiling $(GRADE_CHECK_SELFTEST_CEILING)%" $(GRADE_CHECK_FLOORPLAN_SELFTEST_DIR)/check_floorplan.log
	test $$(grep -c "^FAIL " $(GRADE_CHECK_FLOORPLAN_SELFTEST_DIR)/check_floorplan.log) -eq 1
	@echo "grade-938-check-floorplan-selftest: PASS, the placement failed on utilization alone above a" \
	  "$(GRADE_CHECK_SELFTEST_CEILING)% ceiling"

grade-938-checks-selftest: grade-938-check-floorplan-selftest

# Setup WNS of each grade stage against the grade's own margins
grade-938-stage-margins:
	@$(call grade_check_inputs,$(GRADE_TECH_DIR)/margins.tcl $(GRADE_REPORTS)/stage_route.txt)
	mkdir -p $(GRADE_CHECKS_DIR)/stage_margins
	tclsh scripts/stage_margins.tcl $(GRADE_TECH_DIR)/margins.tcl $(GRADE_REPORTS) \
	  $(GRADE_CHECKS_DIR)/stage_margins/stage_margins.txt 2>&1 | tee $(GRADE_CHECKS_DIR)/stage_margins/check.log; \
	  test $${PIPESTATUS[0]} -eq 0

# Shift a pattern through every chain of the final netlist, by the flow's chain record
grade-938-scan-shift:
	@$(call grade_check_inputs,$(GRADE_CHECK_NETLIST) $(GRADE_CHECK_CHAINS))
	mkdir -p $(GRADE_CHECKS_DIR)/scan_shift
	tclsh scripts/scan_shift.tcl $(GRADE_CHECK_NETLIST) $(GRADE_CHECK_CHAINS) $(GRADE_CHECKS_DIR)/scan_shift/routed \
	  $(SCAN_CELL_MODELS) "$(SCAN_MACRO_MODELS)" $(SCAN_SIMULATOR) 2>&1 | tee $(GRADE_CHECKS_DIR)/scan_shift/routed.log; \
	  test $${PIPESTATUS[0]} -eq 0

# Release 1.0 checks on the grade, by its inputs and settings
# Each target hands its own values to the release 1.0 target that it depends on, so it must run in a make of its
# own, as grade-938-checks runs it, and never beside that target.
GRADE_SHARED_CHECKS := grade-938-reset-xcheck grade-938-reset-xcheck-netlist grade-938-reset-xcheck-final \
  grade-938-vt-share-synth grade-938-vt-share-place grade-938-vt-share-final grade-938-routing-density \
  grade-938-rc-correlation grade-938-slack-correlation grade-938-channel-use
$(GRADE_SHARED_CHECKS): CHECKS_DIR = $(GRADE_CHECKS_DIR)
$(GRADE_SHARED_CHECKS): SS_FLAVORS = $(GRADE_FLAVORS)

# Control outputs known from the first cycle in reset, on the release 1.1 sources, the grade's synthesis and final netlist
grade-938-reset-xcheck: CHECK_SOURCES = $(GRADE_SOURCES)
grade-938-reset-xcheck: $(IN_ORDER_DIR)/sources.stamp reset-xcheck

grade-938-reset-xcheck-netlist: CHECK_NETLIST = $(GRADE_CHECK_SYNTH)
grade-938-reset-xcheck-netlist: reset-xcheck-netlist

grade-938-reset-xcheck-final: CHECK_FINAL_NETLIST = $(GRADE_CHECK_NETLIST)
grade-938-reset-xcheck-final: reset-xcheck-final

# SLVT share of the synthesis, the placement and the final layout
grade-938-vt-share-synth: CHECK_NETLIST = $(GRADE_CHECK_SYNTH)
grade-938-vt-share-synth: vt-share-synth

grade-938-vt-share-place: CHECK_PLACED = $(GRADE_CHECK_PLACED_DEF)
grade-938-vt-share-place: vt-share-place

grade-938-vt-share-final: CHECK_ROUTED_DEF = $(GRADE_CHECK_DEF)
grade-938-vt-share-final: vt-share-final

# Routing density and layer RC of the grade's own technology set-up against its routed nets
grade-938-routing-density: CHECK_ROUTED_DEF = $(GRADE_CHECK_DEF)
grade-938-routing-density: ROUTING_DENSITY_RUN = the routed grade layout in build/flow
grade-938-routing-density: routing-density

grade-938-rc-correlation: CHECK_ROUTED_DEF = $(GRADE_CHECK_DEF)
grade-938-rc-correlation: CHECK_LAYER_RC = $(GRADE_TECH_DIR)/layer_rc.tcl
grade-938-rc-correlation: rc-correlation

# Estimated against extracted slack, whose bar is 5% of the period in the grade's constraints
grade-938-slack-correlation: CHECK_ROUTED_DB = $(GRADE_CHECK_ROUTED_DB)
grade-938-slack-correlation: CHECK_ROUTED_DEF = $(GRADE_CHECK_DEF)
grade-938-slack-correlation: CHECK_LAYER_RC = $(GRADE_TECH_DIR)/layer_rc.tcl
grade-938-slack-correlation: CHECK_SDC = $(GRADE_SDC)
grade-938-slack-correlation: slack-correlation

# Channels between the macros on the final database
grade-938-channel-use: CHECK_FINAL_DB = $(GRADE_CHECK_DB)
grade-938-channel-use: channel-use

# Placed netlist against the release 1.1 sources, with SLVT in the reference's libraries
grade-938-eq-placed: EQ_PLACED_DATABASE = $(GRADE_CHECK_PLACED_DB)
grade-938-eq-placed: EQ_PLACED_SYNTH_DIR = $(GRADE_SYNTH_DIR)
grade-938-eq-placed: EQ_PLACED_SOURCES = $(GRADE_SOURCES)
grade-938-eq-placed: EQ_PLACED_DIR = $(realpath build)/grade_938/checks/eq_placed
grade-938-eq-placed: SS_FLAVORS = $(GRADE_FLAVORS)
grade-938-eq-placed: $(IN_ORDER_DIR)/sources.stamp eq-placed
