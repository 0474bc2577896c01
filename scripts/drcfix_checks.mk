# Point release project checks

# Inputs and check folders of releases 1.2, 3.1 and 2.2
# Give a base's results folder and chain record as the inputs and build/drcfix/<base> as the folder to run the same
# checks on the base. A check folder must lie inside the repository, because the base targets place their flow runs
# under $(CURDIR).
DRCFIX_CHECK_RESULTS = $(FLOW_WORK_DIR)/results/asap7/heathfield
DRCFIX_CHECK_1.2_INPUTS ?= $(DRCFIX_CHECK_RESULTS)/in_order_drcfix
DRCFIX_CHECK_3.1_INPUTS ?= $(DRCFIX_CHECK_RESULTS)/compact_drcfix
DRCFIX_CHECK_2.2_INPUTS ?= $(DRCFIX_CHECK_RESULTS)/grade_938_throttle_drcfix
DRCFIX_CHECK_1.2_DIR ?= build/drcfix/1.2
DRCFIX_CHECK_3.1_DIR ?= build/drcfix/3.1
DRCFIX_CHECK_2.2_DIR ?= build/drcfix/2.2
DRCFIX_CHECK_1.2_CHAINS ?= $(DRCFIX_CHECK_1.2_INPUTS)/scan_chains.txt
DRCFIX_CHECK_3.1_CHAINS ?= $(DRCFIX_CHECK_3.1_INPUTS)/scan_chains.txt
DRCFIX_CHECK_2.2_CHAINS ?= $(DRCFIX_CHECK_2.2_INPUTS)/scan_chains.txt
DRCFIX_CHECK_FILES = 6_final.odb 6_final.def 6_final.v 6_final.sdc 6_final.gds

# Folders of a release: checks (relative), checks and views (absolute), links to the inputs
drcfix_checks = $(patsubst $(CURDIR)/%,%,$(abspath $(DRCFIX_CHECK_$(1)_DIR)))/checks
drcfix_checks_path = $(CURDIR)/$(call drcfix_checks,$(1))
drcfix_views = $(CURDIR)/$(patsubst $(CURDIR)/%,%,$(abspath $(DRCFIX_CHECK_$(1)_DIR)))/views
drcfix_inputs = $(call drcfix_checks_path,$(1))/inputs

.PHONY: drcfix-1.2-checks drcfix-3.1-checks drcfix-2.2-checks

# Start the summary and link the inputs: release
# The checks read the inputs through links, since a path under the flow's results can match a rule of the flow or
# the edit stage, and a base target that lists its input as a prerequisite would then remake the layout.
define drcfix_check_start
	@mkdir -p $(call drcfix_checks,$(1))/log
	@rm -f $(call drcfix_checks,$(1))/summary.txt
	@rm -rf $(call drcfix_inputs,$(1))
	@mkdir -p $(call drcfix_inputs,$(1))
	@echo "drcfix-$(1)-checks: inputs $(abspath $(DRCFIX_CHECK_$(1)_INPUTS))"
	@for file in $(DRCFIX_CHECK_FILES); do \
	  test -f $(abspath $(DRCFIX_CHECK_$(1)_INPUTS))/$$file || echo "drcfix-$(1)-checks: $$file is missing"; \
	  ln -s $(abspath $(DRCFIX_CHECK_$(1)_INPUTS))/$$file $(call drcfix_inputs,$(1))/$$file; \
	done
	@test -f $(abspath $(DRCFIX_CHECK_$(1)_CHAINS)) || echo "drcfix-$(1)-checks: $(DRCFIX_CHECK_$(1)_CHAINS) is missing"
	@ln -s $(abspath $(DRCFIX_CHECK_$(1)_CHAINS)) $(call drcfix_inputs,$(1))/scan_chains.txt
	@cd $(call drcfix_inputs,$(1)) && sha256sum $(DRCFIX_CHECK_FILES) scan_chains.txt > ../inputs.sha256 2> /dev/null || \
	  echo "inputs missing" >> ../inputs.sha256
	@sed 's/^/drcfix-$(1)-checks: /' $(call drcfix_checks,$(1))/inputs.sha256
endef

# Run one check in a make of its own, going on past a failure: release, summary name, command
drcfix_check = echo "drcfix-$(1)-checks: $(2)"; start=$$(date +%s); \
  if { $(3); } > $(call drcfix_checks,$(1))/log/$(2).log 2>&1; then result=PASS; else result=FAIL; status=1; fi; \
  tail -n 5 $(call drcfix_checks,$(1))/log/$(2).log | sed 's/^/  /'; \
  echo "$(2) $$result $$(( $$(date +%s) - start )) s" >> $(call drcfix_checks,$(1))/summary.txt;

# Record a check that the base does not have: release, name, reason
drcfix_not_run = echo "$(2) NOT RUN, $(3)" >> $(call drcfix_checks,$(1))/summary.txt;

# Print the summary and fail if any check failed: release
# The summary fails the inputs too where a file changed while the checks ran, since the checks then read two layouts.
drcfix_check_end = if (cd $(call drcfix_inputs,$(1)) && sha256sum --quiet --strict -c ../inputs.sha256); then \
    echo "inputs PASS, unchanged while the checks ran" >> $(call drcfix_checks,$(1))/summary.txt; \
  else \
    echo "inputs FAIL, missing or changed while the checks ran" >> $(call drcfix_checks,$(1))/summary.txt; status=1; \
  fi; \
  echo "drcfix-$(1)-checks: results of $(abspath $(DRCFIX_CHECK_$(1)_INPUTS))"; \
  sed 's/^/drcfix-$(1)-checks: /' $(call drcfix_checks,$(1))/summary.txt; \
  exit $$status

# Release 1.2 by release 1.1's targets
DRCFIX_CHECK_1.2_MAKE = $(MAKE) --no-print-directory IN_ORDER_CHECKS_DIR=$(call drcfix_checks,1.2) \
  IN_ORDER_CHECK_DB=$(call drcfix_inputs,1.2)/6_final.odb IN_ORDER_CHECK_DEF=$(call drcfix_inputs,1.2)/6_final.def \
  IN_ORDER_CHECK_NETLIST=$(call drcfix_inputs,1.2)/6_final.v IN_ORDER_CHECK_CHAINS=$(call drcfix_inputs,1.2)/scan_chains.txt \
  IN_ORDER_VIEWS_RESULTS=$(call drcfix_inputs,1.2) IN_ORDER_VIEWS_DIR=$(call drcfix_views,1.2)

# The Liberty check runs the release 1.0 target with release 1.1's arguments, since in-order-liberty-check fixes
# its folder on its own command line.
drcfix-1.2-checks:
	$(call drcfix_check_start,1.2)
	@status=0; \
	$(call drcfix_check,1.2,in-order-views,$(DRCFIX_CHECK_1.2_MAKE) in-order-views) \
	$(call drcfix_check,1.2,in-order-liberty-check,$(DRCFIX_CHECK_1.2_MAKE) liberty-check \
	  LIBERTY_CHECK_VIEWS=$(call drcfix_views,1.2) LIBERTY_CHECK_DIR=$(call drcfix_checks,1.2)/liberty) \
	$(call drcfix_check,1.2,in-order-stage-margins,$(DRCFIX_CHECK_1.2_MAKE) in-order-stage-margins) \
	$(call drcfix_check,1.2,in-order-scan-shift,$(DRCFIX_CHECK_1.2_MAKE) in-order-scan-shift) \
	$(call drcfix_check,1.2,in-order-rc-correlation,$(DRCFIX_CHECK_1.2_MAKE) in-order-rc-correlation) \
	$(call drcfix_check,1.2,in-order-slack-correlation,$(DRCFIX_CHECK_1.2_MAKE) in-order-slack-correlation) \
	$(call drcfix_not_run,1.2,clock-targets,release 1.1 has no clock-target check) \
	$(call drcfix_check_end,1.2)

# Release 3.1 by release 3.0's targets
DRCFIX_CHECK_3.1_TIMING = $(call drcfix_checks_path,3.1)/routed_timing
DRCFIX_CHECK_3.1_MAKE = $(MAKE) --no-print-directory COMPACT_CHECKS_DIR=$(call drcfix_checks,3.1) \
  COMPACT_VIEWS_DIR=$(call drcfix_views,3.1) COMPACT_CHECK_DB=$(call drcfix_inputs,3.1)/6_final.odb \
  COMPACT_CHECK_DEF=$(call drcfix_inputs,3.1)/6_final.def COMPACT_CHECK_NETLIST=$(call drcfix_inputs,3.1)/6_final.v \
  COMPACT_CHECK_GDS=$(call drcfix_inputs,3.1)/6_final.gds COMPACT_CHECK_CHAINS=$(call drcfix_inputs,3.1)/scan_chains.txt

# Routed timing of the final database with the derivative's settings, read through a link in a folder of its own
# The point release has no placement, clock tree or global route of its own, so the stage margins take release 3.0's
# reports of those stages beside its routed one. The timing script writes its extraction beside the database, and the
# clock targets time the database with that SPEF, from the database's own layer resistance, as release 3.0's were
# timed with the flow's SPEF; an extraction from the DEF would carry no layer resistance.
drcfix_compact_routed_timing = rm -rf $(DRCFIX_CHECK_3.1_TIMING) && mkdir -p $(DRCFIX_CHECK_3.1_TIMING)/database && \
  ln -s $(call drcfix_inputs,3.1)/6_final.odb $(DRCFIX_CHECK_3.1_TIMING)/database/6_final.odb && \
  $(COMPACT_CHECK_FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/routed_timing.tcl RUN_LOG_NAME_STEM=routed_timing \
    RESULTS_DIR=$(DRCFIX_CHECK_3.1_TIMING)/database REPORTS_DIR=$(DRCFIX_CHECK_3.1_TIMING) LOG_DIR=$(DRCFIX_CHECK_3.1_TIMING) \
    OBJECTS_DIR=$(DRCFIX_CHECK_3.1_TIMING)/database && \
  test -s $(DRCFIX_CHECK_3.1_TIMING)/stage_route.txt -a -s $(DRCFIX_CHECK_3.1_TIMING)/database/6_routed.spef && \
  cp $(addprefix $(COMPACT_REPORTS)/,stage_placement.txt stage_clock_tree.txt stage_global_route.txt) $(DRCFIX_CHECK_3.1_TIMING)/

drcfix-3.1-checks:
	$(call drcfix_check_start,3.1)
	@status=0; \
	$(call drcfix_check,3.1,compact-views,$(DRCFIX_CHECK_3.1_MAKE) compact-views) \
	$(call drcfix_check,3.1,compact-liberty-check,$(DRCFIX_CHECK_3.1_MAKE) compact-liberty-check) \
	$(call drcfix_check,3.1,compact-stage-margins,$(drcfix_compact_routed_timing) && \
	  $(DRCFIX_CHECK_3.1_MAKE) compact-stage-margins COMPACT_REPORTS=$(DRCFIX_CHECK_3.1_TIMING)) \
	$(call drcfix_check,3.1,compact-clock-targets,test -s $(DRCFIX_CHECK_3.1_TIMING)/database/6_routed.spef && \
	  $(DRCFIX_CHECK_3.1_MAKE) compact-clock-targets COMPACT_CLOCK_SPEF=$(DRCFIX_CHECK_3.1_TIMING)/database/6_routed.spef) \
	$(call drcfix_check,3.1,compact-scan-shift,$(DRCFIX_CHECK_3.1_MAKE) compact-scan-shift) \
	$(call drcfix_check,3.1,compact-rc-correlation,$(DRCFIX_CHECK_3.1_MAKE) compact-rc-correlation) \
	$(call drcfix_check,3.1,compact-slack-correlation,$(DRCFIX_CHECK_3.1_MAKE) compact-slack-correlation) \
	$(call drcfix_check_end,3.1)

# Release 2.2 by release 2.1's targets
# The grade targets that these call take the final layout from release 2.1's folder unless the grade's own input
# variables and the views' GDS are given too. Release 2.1's edited database, from which the estimate's global routes
# come, is held old, so that no check remakes release 2.1.
DRCFIX_CHECK_2.2_MAKE = $(MAKE) --no-print-directory -o $(THROTTLE_RESULTS)/6_1_edit.odb \
  THROTTLE_CHECKS_DIR=$(call drcfix_checks,2.2) THROTTLE_VIEWS_DIR=$(call drcfix_views,2.2) \
  THROTTLE_CHECK_DB=$(call drcfix_inputs,2.2)/6_final.odb THROTTLE_CHECK_DEF=$(call drcfix_inputs,2.2)/6_final.def \
  THROTTLE_CHECK_NETLIST=$(call drcfix_inputs,2.2)/6_final.v THROTTLE_CHECK_CHAINS=$(call drcfix_inputs,2.2)/scan_chains.txt \
  THROTTLE_REPORTS=$(call drcfix_checks_path,2.2)/reports THROTTLE_CHECK_SPEF=$(call drcfix_checks_path,2.2)/reports/6_final.spef \
  GRADE_CHECK_DB=$(call drcfix_inputs,2.2)/6_final.odb GRADE_CHECK_DEF=$(call drcfix_inputs,2.2)/6_final.def \
  GRADE_CHECK_NETLIST=$(call drcfix_inputs,2.2)/6_final.v VIEWS_GDS=$(call drcfix_inputs,2.2)/6_final.gds

# The slack correlation's estimate starts from release 2.1's edited database with its route guides, and its set-up
# holds that edit to the final DEF's cells, connections and special nets. Release 2.2 changes the VSS vias alone
# (make drcfix-2.2-edit), so the set-up compares the edit with release 2.1's final DEF, through a link, and the
# extracted side times release 2.2's database.
drcfix-2.2-checks:
	$(call drcfix_check_start,2.2)
	@test -f $(abspath $(THROTTLE_RESULTS))/6_final.def || echo "drcfix-2.2-checks: release 2.1's 6_final.def is missing"
	@ln -sfn $(abspath $(THROTTLE_RESULTS))/6_final.def $(call drcfix_inputs,2.2)/base_6_final.def
	@status=0; \
	$(call drcfix_check,2.2,throttle-stage-margins,$(DRCFIX_CHECK_2.2_MAKE) throttle-stage-margins) \
	$(call drcfix_check,2.2,throttle-views,$(DRCFIX_CHECK_2.2_MAKE) throttle-views) \
	$(call drcfix_check,2.2,throttle-liberty-check,$(DRCFIX_CHECK_2.2_MAKE) throttle-liberty-check) \
	$(call drcfix_check,2.2,throttle-clock-targets,$(DRCFIX_CHECK_2.2_MAKE) throttle-clock-targets) \
	$(call drcfix_check,2.2,throttle-scan-shift,$(DRCFIX_CHECK_2.2_MAKE) throttle-scan-shift) \
	$(call drcfix_check,2.2,throttle-rc-correlation,$(DRCFIX_CHECK_2.2_MAKE) throttle-rc-correlation) \
	$(call drcfix_check,2.2,throttle-slack-correlation,$(DRCFIX_CHECK_2.2_MAKE) throttle-slack-correlation \
	  THROTTLE_CHECK_DEF=$(call drcfix_inputs,2.2)/base_6_final.def) \
	$(call drcfix_check_end,2.2)
