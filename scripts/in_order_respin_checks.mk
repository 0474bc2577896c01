# Release 1.3 project checks

# Inputs of the release 1.3 layout
RESPIN_CHECKS_DIR := build/in_order_respin/checks
RESPIN_VIEWS_DIR := $(CURDIR)/build/in_order_respin/views
RESPIN_CHECK_SYNTH ?= $(RESPIN_SYNTH_DIR)/heathfield.v
RESPIN_CHECK_PLACED_DB ?= $(RESPIN_RESULTS)/3_place.odb
RESPIN_CHECK_PLACED_DEF ?= $(RESPIN_RESULTS)/3_place.def
RESPIN_CHECK_ROUTED_DB ?= $(RESPIN_RESULTS)/5_route.odb
RESPIN_CHECK_DB ?= $(RESPIN_ECO_RESULTS)/6_final.odb
RESPIN_CHECK_DEF ?= $(RESPIN_ECO_RESULTS)/6_final.def
RESPIN_CHECK_NETLIST ?= $(RESPIN_ECO_RESULTS)/6_final.v
RESPIN_CHECK_GDS ?= $(RESPIN_ECO_RESULTS)/6_final.gds
RESPIN_CHECK_CHAINS ?= $(RESPIN_RESULTS)/scan_chains.txt
RESPIN_CONFIG := signoff/heathfield_in_order_respin.toml

# Run a flow step of release 1.3 on the check's thread count, with its settings
RESPIN_CHECK_FLOW_MAKE = $(RESPIN_MAKE) NUM_CORES=$(CHECK_THREADS)

# Stop a check whose inputs are missing
respin_check_inputs = for file in $(1); do test -f $$file || { echo "respin-checks: FAIL, $$file is missing"; exit 1; }; done

RESPIN_CHECKS := respin-check-floorplan-placed respin-check-floorplan respin-stage-margins respin-scan-shift \
  respin-reset-xcheck respin-reset-xcheck-netlist respin-reset-xcheck-final respin-vt-share-synth \
  respin-vt-share-place respin-vt-share-final respin-routing-density respin-rc-correlation \
  respin-slack-correlation respin-channel-use respin-eq-placed respin-macro-rows

# The views, the clock targets, the spares and the abstract run as targets of their own, and the seeded DRC draws,
# which take hours, as make respin-drc-windows, with the flow's deck after them as make respin-drc-pin-edge.

.PHONY: respin-checks $(RESPIN_CHECKS) respin-checks-selftest respin-check-floorplan-selftest respin-views \
  respin-liberty-check respin-clock-targets respin-clock-targets-selftest respin-spare-spacing \
  respin-spare-spacing-selftest respin-abstract respin-abstract-selftest respin-drc-windows respin-drc-windows-selftest

# Run every check in a make of its own, going on past a failure, and fail at the end if any failed
respin-checks:
	@mkdir -p $(RESPIN_CHECKS_DIR)/log
	@rm -f $(RESPIN_CHECKS_DIR)/summary.txt
	@status=0; \
	for check in $(RESPIN_CHECKS); do \
	  echo "respin-checks: $$check"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$check > $(RESPIN_CHECKS_DIR)/log/$$check.log 2>&1; then result=PASS; else result=FAIL; status=1; fi; \
	  tail -n 5 $(RESPIN_CHECKS_DIR)/log/$$check.log | sed 's/^/  /'; \
	  echo "$$check $$result $$(( $$(date +%s) - start )) s" >> $(RESPIN_CHECKS_DIR)/summary.txt; \
	done; \
	echo "respin-checks: results of $(RESPIN_CHECK_DB)"; \
	sed 's/^/respin-checks: /' $(RESPIN_CHECKS_DIR)/summary.txt; \
	exit $$status

respin-checks-selftest: respin-check-floorplan-selftest respin-clock-targets-selftest respin-spare-spacing-selftest \
  respin-abstract-selftest respin-drc-windows-selftest respin-macro-congestion-selftest respin-macro-rows-selftest \
  hold-buffers-selftest

# Floorplan and scan targets of a database into a folder, with release 1.0's utilization rule: database, folder, other settings
respin_check_floorplan = $(RESPIN_CHECK_FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
  RUN_LOG_NAME_STEM=check_floorplan HEATHFIELD_CHECK_ODB=$(1) HEATHFIELD_CHAINS_STITCHED=1 \
  RESULTS_DIR=$(2) REPORTS_DIR=$(2) LOG_DIR=$(2) OBJECTS_DIR=$(2) $(3)

RESPIN_CHECK_PLACED_FLOORPLAN_DIR = $(CURDIR)/$(RESPIN_CHECKS_DIR)/floorplan_placed
respin-check-floorplan-placed:
	@$(call respin_check_inputs,$(RESPIN_CHECK_PLACED_DB))
	rm -rf $(RESPIN_CHECK_PLACED_FLOORPLAN_DIR)
	mkdir -p $(RESPIN_CHECK_PLACED_FLOORPLAN_DIR)
	$(call respin_check_floorplan,$(RESPIN_CHECK_PLACED_DB),$(RESPIN_CHECK_PLACED_FLOORPLAN_DIR))

# The same targets on the final database, with the fill cells taken out first
RESPIN_CHECK_FLOORPLAN_DIR = $(CURDIR)/$(RESPIN_CHECKS_DIR)/floorplan
respin-check-floorplan:
	@$(call respin_check_inputs,$(RESPIN_CHECK_DB))
	rm -rf $(RESPIN_CHECK_FLOORPLAN_DIR)
	mkdir -p $(RESPIN_CHECK_FLOORPLAN_DIR)
	DATABASE=$(RESPIN_CHECK_DB) UNFILLED=$(RESPIN_CHECK_FLOORPLAN_DIR)/unfilled.odb \
	$(TIMER) -threads $(CHECK_THREADS) scripts/remove_fill.tcl 2>&1 | tee $(RESPIN_CHECK_FLOORPLAN_DIR)/remove_fill.log; \
	  test $${PIPESTATUS[0]} -eq 0
	$(call respin_check_floorplan,$(RESPIN_CHECK_FLOORPLAN_DIR)/unfilled.odb,$(RESPIN_CHECK_FLOORPLAN_DIR))

# The check must fail on the placed database on utilization alone with the target at 60%, on the core inset alone
# with the core shifted east by a site, on the core inset and whole rows with the core's top half a row lower, and on
# the payload region with the payload macro moved west, where the cells that it now covers also fail the keep-out
RESPIN_FLOORPLAN_SELFTEST = $(CURDIR)/$(RESPIN_CHECKS_DIR)/selftest/floorplan
respin_floorplan_failed = grep "^FAIL " $(RESPIN_FLOORPLAN_SELFTEST)/$(1)/check_floorplan.log | cut -d: -f1 | cut -d' ' -f2 | \
  sort | xargs

# Run the check on a bad input and hold it to the checks that must fail: case, database, failing checks, settings
define respin_floorplan_case
	@echo "respin-check-floorplan-selftest: $(1)"
	rm -rf $(RESPIN_FLOORPLAN_SELFTEST)/$(1)
	mkdir -p $(RESPIN_FLOORPLAN_SELFTEST)/$(1)
	if $(call respin_check_floorplan,$(2),$(RESPIN_FLOORPLAN_SELFTEST)/$(1),$(4)) \
	    > $(RESPIN_FLOORPLAN_SELFTEST)/$(1)/run.log 2>&1; then \
	  echo "respin-check-floorplan-selftest: FAIL, $(1) passed"; exit 1; \
	fi
	grep "^FAIL " $(RESPIN_FLOORPLAN_SELFTEST)/$(1)/check_floorplan.log
	test "$$($(call respin_floorplan_failed,$(1)))" = "$(3)" || \
	  { echo "respin-check-floorplan-selftest: FAIL, $(1) failed on $$($(call respin_floorplan_failed,$(1))), not $(3)"; exit 1; }
endef

# Write a bad copy of the placed database: case
define respin_floorplan_bad_input
	mkdir -p $(RESPIN_FLOORPLAN_SELFTEST)/inputs
	DATABASE=$(RESPIN_CHECK_PLACED_DB) OUTPUT=$(RESPIN_FLOORPLAN_SELFTEST)/inputs/$(1).odb CASE=$(1) \
	  $(TIMER) -threads $(CHECK_THREADS) tests/cases/compact_floorplan_bad_input.tcl 2>&1 | \
	  tee $(RESPIN_FLOORPLAN_SELFTEST)/inputs/$(1).log; test $${PIPESTATUS[0]} -eq 0
endef

respin-check-floorplan-selftest:
	@$(call respin_check_inputs,$(RESPIN_CHECK_PLACED_DB))
	rm -rf $(RESPIN_FLOORPLAN_SELFTEST)
	$(call respin_floorplan_case,utilization_target,$(RESPIN_CHECK_PLACED_DB),utilization,HEATHFIELD_TARGET_UTILIZATION=60)
	grep "^FAIL utilization: .* target 60% within 4 points" $(RESPIN_FLOORPLAN_SELFTEST)/utilization_target/check_floorplan.log
	$(call respin_floorplan_bad_input,core_shifted)
	$(call respin_floorplan_case,core_shifted,$(RESPIN_FLOORPLAN_SELFTEST)/inputs/core_shifted.odb,core_inset)
	$(call respin_floorplan_bad_input,core_short)
	$(call respin_floorplan_case,core_short,$(RESPIN_FLOORPLAN_SELFTEST)/inputs/core_short.odb,core_inset whole_rows)
	$(call respin_floorplan_bad_input,payload_west)
	$(call respin_floorplan_case,payload_west,$(RESPIN_FLOORPLAN_SELFTEST)/inputs/payload_west.odb,keepout payload)
	rm -f $(RESPIN_FLOORPLAN_SELFTEST)/inputs/*.odb
	@echo "respin-check-floorplan-selftest: PASS, the placement failed on utilization against a 60% target, on the core" \
	  "inset, on whole rows and on the payload region"

# Setup WNS of each stage against release 1.0's margins at 1176 ps
respin-stage-margins:
	@$(call respin_check_inputs,$(RESPIN_TECH_DIR)/margins.tcl $(RESPIN_REPORTS)/stage_route.txt)
	mkdir -p $(RESPIN_CHECKS_DIR)/stage_margins
	tclsh scripts/stage_margins.tcl $(RESPIN_TECH_DIR)/margins.tcl $(RESPIN_REPORTS) \
	  $(RESPIN_CHECKS_DIR)/stage_margins/stage_margins.txt 2>&1 | tee $(RESPIN_CHECKS_DIR)/stage_margins/check.log; \
	  test $${PIPESTATUS[0]} -eq 0

# Shift a pattern through every chain of the final netlist, by the flow's chain record
respin-scan-shift:
	@$(call respin_check_inputs,$(RESPIN_CHECK_NETLIST) $(RESPIN_CHECK_CHAINS))
	mkdir -p $(RESPIN_CHECKS_DIR)/scan_shift
	tclsh scripts/scan_shift.tcl $(RESPIN_CHECK_NETLIST) $(RESPIN_CHECK_CHAINS) $(RESPIN_CHECKS_DIR)/scan_shift/routed \
	  $(SCAN_CELL_MODELS) "$(SCAN_MACRO_MODELS)" $(SCAN_SIMULATOR) 2>&1 | tee $(RESPIN_CHECKS_DIR)/scan_shift/routed.log; \
	  test $${PIPESTATUS[0]} -eq 0

# Release 1.0 checks on release 1.3, by its inputs
# Each target hands its own values to the release 1.0 target that it depends on, so it must run in a make of its
# own, as respin-checks runs it, and never beside that target.
RESPIN_SHARED_CHECKS := respin-reset-xcheck respin-reset-xcheck-netlist respin-reset-xcheck-final \
  respin-vt-share-synth respin-vt-share-place respin-vt-share-final respin-routing-density \
  respin-rc-correlation respin-slack-correlation respin-channel-use
$(RESPIN_SHARED_CHECKS): CHECKS_DIR = $(RESPIN_CHECKS_DIR)

# Control outputs known from the first cycle in reset, on the release 1.1 sources, the synthesis and the final netlist
respin-reset-xcheck: CHECK_SOURCES = $(RESPIN_SOURCES)
respin-reset-xcheck: $(IN_ORDER_DIR)/sources.stamp reset-xcheck

respin-reset-xcheck-netlist: CHECK_NETLIST = $(RESPIN_CHECK_SYNTH)
respin-reset-xcheck-netlist: reset-xcheck-netlist

respin-reset-xcheck-final: CHECK_FINAL_NETLIST = $(RESPIN_CHECK_NETLIST)
respin-reset-xcheck-final: reset-xcheck-final

# SLVT share of the synthesis, the placement and the final layout
respin-vt-share-synth: CHECK_NETLIST = $(RESPIN_CHECK_SYNTH)
respin-vt-share-synth: vt-share-synth

respin-vt-share-place: CHECK_PLACED = $(RESPIN_CHECK_PLACED_DEF)
respin-vt-share-place: vt-share-place

respin-vt-share-final: CHECK_ROUTED_DEF = $(RESPIN_CHECK_DEF)
respin-vt-share-final: vt-share-final

# Routing density of release 1.3's routed nets, and the layer RC that the technology set-up derives from it
# The set-up reads the density table beside its own script, so a copy of the script runs beside release 1.3's
# table. The flow itself was built on release 1.0's density (build/in_order_respin/tech/layer_rc.tcl), and the capacitance
# of both is listed side by side.
RESPIN_LAYER_RC_DIR = $(RESPIN_CHECKS_DIR)/layer_rc
RESPIN_LAYER_RC = $(RESPIN_LAYER_RC_DIR)/layer_rc.tcl
respin_layer_capacitance = awk '$$1 == "set_layer_rc" {print $$3, $$7}' $(1)

respin-routing-density: CHECK_ROUTED_DEF = $(RESPIN_CHECK_DEF)
respin-routing-density: ROUTING_DENSITY_RUN = the release 1.3 layout in build/flow
respin-routing-density: routing-density
	rm -rf $(RESPIN_LAYER_RC_DIR)
	mkdir -p $(RESPIN_LAYER_RC_DIR)
	cp tech/setup.tcl $(RESPIN_LAYER_RC_DIR)/setup.tcl
	cp $(ROUTING_DENSITY_TABLE) $(RESPIN_LAYER_RC_DIR)/routing_density.txt
	tclsh $(RESPIN_LAYER_RC_DIR)/setup.tcl $(RESPIN_LAYER_RC_DIR) $(RESPIN_SDC) 2>&1 | tee $(RESPIN_LAYER_RC_DIR)/setup.log; \
	  test $${PIPESTATUS[0]} -eq 0
	@join <($(call respin_layer_capacitance,$(RESPIN_LAYER_RC))) <($(call respin_layer_capacitance,$(RESPIN_TECH_DIR)/layer_rc.tcl)) | \
	  awk '{printf "respin-routing-density: %s C %.4f fF/um from this layout, %.4f fF/um from release 1.0 (%+.1f%%)\n", \
	    $$1, $$2, $$3, 100 * ($$2 / $$3 - 1)}'
	test $$(grep -c "^set_layer_rc" $(RESPIN_LAYER_RC)) -eq 6

$(RESPIN_LAYER_RC): $(RESPIN_CHECK_DEF) tech/setup.tcl
	$(MAKE) --no-print-directory respin-routing-density

# Layer RC of the flow's technology set-up, which the logs of placement, clock tree and global route must name
RESPIN_FLOW_LAYER_RC = $(RESPIN_TECH_DIR)/layer_rc.tcl
.PHONY: respin-flow-layer-rc
respin-flow-layer-rc:
	python3 scripts/flow_layer_rc.py check --logs $(RESPIN_LOGS) --layer-rc $(RESPIN_FLOW_LAYER_RC)

# The flow's layer RC against extraction of release 1.3's routed nets, with the layer RC that this layout's own
# density gives printed beside it for comparison and not judged
respin-rc-correlation: respin-flow-layer-rc $(RESPIN_LAYER_RC)
	@status=0; \
	$(MAKE) --no-print-directory rc-correlation CHECK_ROUTED_DEF=$(RESPIN_CHECK_DEF) CHECK_LAYER_RC=$(RESPIN_FLOW_LAYER_RC) \
	  CHECKS_DIR=$(CHECKS_DIR) || status=1; \
	python3 scripts/flow_layer_rc.py compare --check-log $(CHECKS_DIR)/rc_correlation/check.log \
	  --judged $(RESPIN_FLOW_LAYER_RC) --rederived $(RESPIN_LAYER_RC) || status=1; \
	exit $$status

# Estimated against extracted slack, whose bar is 5% of the 1176 ps period of release 1.0's constraints
# The estimate is timed on the layer RC that the flow estimated with, which its stage logs must name, unless
# RESPIN_SLACK_LAYER_RC names another.
RESPIN_SLACK_LAYER_RC ?= $(RESPIN_TECH_DIR)/layer_rc.tcl
respin-slack-correlation: CHECK_ROUTED_DB = $(RESPIN_CHECK_ROUTED_DB)
respin-slack-correlation: CHECK_ROUTED_DEF = $(RESPIN_CHECK_DEF)
respin-slack-correlation: CHECK_LAYER_RC = $(RESPIN_SLACK_LAYER_RC)
respin-slack-correlation: CHECK_SDC = $(RESPIN_SDC)
respin-slack-correlation: respin-flow-layer-rc slack-correlation

# Channels between the macros on the final database
respin-channel-use: CHECK_FINAL_DB = $(RESPIN_CHECK_DB)
respin-channel-use: channel-use

# Placed netlist against the release 1.1 sources
respin-eq-placed: EQ_PLACED_DATABASE = $(RESPIN_CHECK_PLACED_DB)
respin-eq-placed: EQ_PLACED_SYNTH_DIR = $(RESPIN_SYNTH_DIR)
respin-eq-placed: EQ_PLACED_SOURCES = $(RESPIN_SOURCES)
respin-eq-placed: EQ_PLACED_DIR = $(realpath build)/in_order_respin/checks/eq_placed
respin-eq-placed: $(IN_ORDER_DIR)/sources.stamp eq-placed

# Hand-off views of the final database in both modes at SS, TT and FF, and their Liberty check
# The targets hand their values to the release 1.0 targets, so each must run in a make of its own.
respin-views: VIEWS_DATABASE = $(RESPIN_CHECK_DB)
respin-views: VIEWS_GDS = $(RESPIN_CHECK_GDS)
respin-views: VIEWS_DIR = $(RESPIN_VIEWS_DIR)
respin-views: views

respin-liberty-check: LIBERTY_CHECK_VIEWS = $(RESPIN_VIEWS_DIR)
respin-liberty-check: LIBERTY_CHECK_DIR = $(RESPIN_CHECKS_DIR)/liberty
respin-liberty-check: liberty-check

# Clock tree targets at SS on the final layout, release 2.0's, with the latency below the last common point reported
# beside releases 1.1 and 3.0
# A final database is timed with the flow's SPEF beside it, and its wires are extracted here only where it has none.
RESPIN_CLOCK_DIR = $(RESPIN_CHECKS_DIR)/clock_targets
RESPIN_CLOCK_OWN_SPEF = $(RESPIN_CLOCK_DIR)/final.spef
RESPIN_CLOCK_SPEF = $(or $(wildcard $(dir $(RESPIN_CHECK_DB))6_final.spef),$(RESPIN_CLOCK_OWN_SPEF))
respin_clock_targets = DATABASE=$(1) SPEF=$(2) SDC=$(RESPIN_SDC) LIBERTY="$(SS_LIBS)" \
  REPORTS=$(3) THREADS=$(CHECK_THREADS) INSERTION_LIMIT=$(4) PORT_SPREAD_LIMIT=30 UNSHARED_LIMIT=report \
  $(TIMER) scripts/clock_targets.tcl
respin_clock_unshared = sed -n 's/^clock_targets: latency below the common pin on the \([0-9]*\) worst setup paths: /\1 paths, /p' $(1)
respin_extract = mkdir -p $(dir $(2)) && LAYOUT=$(1) SPEF=$(2) THREADS=$(CHECK_THREADS) $(EXTRACTOR) \
  scripts/slack_correlation_extract.tcl 2>&1 | tee $(dir $(2))extract.log; test $${PIPESTATUS[0]} -eq 0

$(RESPIN_CLOCK_OWN_SPEF): $(RESPIN_CHECK_DEF)
	$(call respin_extract,$<,$@)

respin-clock-targets: $(RESPIN_CLOCK_SPEF)
	@$(call respin_check_inputs,$(RESPIN_CHECK_DB))
	mkdir -p $(RESPIN_CLOCK_DIR)
	@$(call respin_clock_targets,$(RESPIN_CHECK_DB),$(RESPIN_CLOCK_SPEF),$(RESPIN_CLOCK_DIR),300) 2>&1 | \
	  tee $(RESPIN_CLOCK_DIR)/check.log; status=$${PIPESTATUS[0]}; \
	echo "respin-clock-targets: latency below the last common point, release 1.3:" \
	  "$$($(call respin_clock_unshared,$(RESPIN_CLOCK_DIR)/check.log))"; \
	for release in 1.1 3.0; do \
	  log=$(RESPIN_CLOCK_DIR)/release_$$release/check.log; \
	  if test -f $$log; then \
	    echo "respin-clock-targets: latency below the last common point, release $$release:" \
	      "$$($(call respin_clock_unshared,$$log)) ($$log)"; \
	  else \
	    echo "respin-clock-targets: latency below the last common point, release $$release: not measured in this" \
	      "build, make respin-clock-compare or respin-clock-compare-3.0 writes $$log"; \
	  fi; \
	done; \
	exit $$status

# The same measurement on release 1.1's final layout, for the comparison only: its mean insertion is reported against
# no limit (a limit of 1000 ps), and its wires are extracted here
RESPIN_CLOCK_1.1_SPEF = $(RESPIN_CLOCK_DIR)/release_1.1/final.spef
.PHONY: respin-clock-compare
respin-clock-compare:
	@$(call respin_check_inputs,$(IN_ORDER_RESULTS)/6_final.odb $(IN_ORDER_RESULTS)/6_final.def)
	test -f $(RESPIN_CLOCK_1.1_SPEF) || { $(call respin_extract,$(IN_ORDER_RESULTS)/6_final.def,$(RESPIN_CLOCK_1.1_SPEF)); }
	$(call respin_clock_targets,$(IN_ORDER_RESULTS)/6_final.odb,$(RESPIN_CLOCK_1.1_SPEF),$(RESPIN_CLOCK_DIR)/release_1.1,1000) \
	  2>&1 | tee $(RESPIN_CLOCK_DIR)/release_1.1/check.log; test $${PIPESTATUS[0]} -eq 0

# Release 3.0's layout is not part of release 1.3's build, so its measurement is a target of its own
.PHONY: respin-clock-compare-3.0
respin-clock-compare-3.0:
	@$(call respin_check_inputs,$(COMPACT_ECO_RESULTS)/6_final.odb $(COMPACT_ECO_RESULTS)/6_final.spef)
	mkdir -p $(RESPIN_CLOCK_DIR)/release_3.0
	$(call respin_clock_targets,$(COMPACT_ECO_RESULTS)/6_final.odb,$(COMPACT_ECO_RESULTS)/6_final.spef,$(RESPIN_CLOCK_DIR)/release_3.0,1000) \
	  2>&1 | tee $(RESPIN_CLOCK_DIR)/release_3.0/check.log; test $${PIPESTATUS[0]} -eq 0

# The targets must fail on release 1.3 on its mean insertion alone once that limit is 200 ps, with the latency
# below the common point reported and not judged
RESPIN_CLOCK_SELFTEST = $(RESPIN_CLOCK_DIR)/selftest
respin-clock-targets-selftest: $(RESPIN_CLOCK_SPEF)
	@$(call respin_check_inputs,$(RESPIN_CHECK_DB))
	rm -rf $(RESPIN_CLOCK_SELFTEST)
	mkdir -p $(RESPIN_CLOCK_SELFTEST)
	if $(call respin_clock_targets,$(RESPIN_CHECK_DB),$(RESPIN_CLOCK_SPEF),$(RESPIN_CLOCK_SELFTEST),200) > $(RESPIN_CLOCK_SELFTEST)/check.log 2>&1; then \
	  echo "respin-clock-targets-selftest: FAIL, release 1.3 passed a 200 ps mean insertion"; exit 1; \
	fi
	grep "^clock_targets: MISS mean insertion [0-9.]* ps is above 200 ps" $(RESPIN_CLOCK_SELFTEST)/check.log
	grep "^clock_targets: latency below the common pin [0-9.]* ps is reported, not judged" $(RESPIN_CLOCK_SELFTEST)/check.log
	grep "^clock_targets: FAIL mean insertion over target$$" $(RESPIN_CLOCK_SELFTEST)/check.log
	test $$(grep -c "^clock_targets: MISS" $(RESPIN_CLOCK_SELFTEST)/check.log) -eq 1
	@echo "respin-clock-targets-selftest: PASS, release 1.3 failed on its mean insertion alone, the latency below" \
	  "the common point reported"

# Spare cell spacing, share, ties and kinds of the final layout
respin-spare-spacing:
	@$(call respin_check_inputs,$(RESPIN_CHECK_DEF))
	mkdir -p $(RESPIN_CHECKS_DIR)/spare_spacing
	python3 scripts/spare_spacing.py $(RESPIN_CHECK_DEF) 2>&1 | tee $(RESPIN_CHECKS_DIR)/spare_spacing/check.log; \
	  test $${PIPESTATUS[0]} -eq 0

# The check must fail on the placed layout with two neighbouring groups taken out and one spare flop's SI on a
# functional net
RESPIN_SPARE_SELFTEST = $(RESPIN_CHECKS_DIR)/spare_spacing/selftest
respin-spare-spacing-selftest:
	@$(call respin_check_inputs,$(RESPIN_CHECK_PLACED_DEF))
	rm -rf $(RESPIN_SPARE_SELFTEST)
	mkdir -p $(RESPIN_SPARE_SELFTEST)
	python3 tests/cases/spare_spacing_bad.py $(RESPIN_CHECK_PLACED_DEF) $(RESPIN_SPARE_SELFTEST)/bad.def 1 2 0
	if python3 scripts/spare_spacing.py $(RESPIN_SPARE_SELFTEST)/bad.def > $(RESPIN_SPARE_SELFTEST)/check.log 2>&1; then \
	  echo "respin-spare-spacing-selftest: FAIL, the bad input passed"; exit 1; \
	fi
	rm -f $(RESPIN_SPARE_SELFTEST)/bad.def
	grep "^spare_spacing: worst cell" $(RESPIN_SPARE_SELFTEST)/check.log
	grep "^spare_spacing: MISS spacing: [0-9]* cells further than 25 um from a spare cell" $(RESPIN_SPARE_SELFTEST)/check.log
	grep "^spare_spacing: MISS ties: 1 spare pins off their group's tie net or driving a net, 1 of them scan inputs" \
	  $(RESPIN_SPARE_SELFTEST)/check.log
	@echo "respin-spare-spacing-selftest: PASS, the bad input failed on the spacing and on the spare flop's scan input"

# Abstract against release 1.1's, the M9 supply pins included, whose views are written first where they are missing
RESPIN_ABSTRACT = $(RESPIN_VIEWS_DIR)/$(VIEWS_NAME).lef
RESPIN_RELEASE_ABSTRACT = $(IN_ORDER_VIEWS_DIR)/$(VIEWS_NAME).lef
respin-abstract:
	@$(call respin_check_inputs,$(RESPIN_ABSTRACT))
	test -f $(RESPIN_RELEASE_ABSTRACT) || $(MAKE) --no-print-directory in-order-views
	mkdir -p $(RESPIN_CHECKS_DIR)/abstract
	python3 scripts/abstract_compare.py --name "release 1.3" --reference "release 1.1" \
	  $(RESPIN_ABSTRACT) $(RESPIN_RELEASE_ABSTRACT) 2>&1 | tee $(RESPIN_CHECKS_DIR)/abstract/check.log; \
	  test $${PIPESTATUS[0]} -eq 0

# The comparison must fail on release 1.3's abstract with its M9 straps moved by half their pitch, which puts the
# chip's VDD vias on VSS, and with one signal pin moved by 144 nm along its edge
RESPIN_ABSTRACT_SELFTEST = $(RESPIN_CHECKS_DIR)/abstract/selftest
respin-abstract-selftest:
	@$(call respin_check_inputs,$(RESPIN_ABSTRACT) $(RESPIN_RELEASE_ABSTRACT))
	rm -rf $(RESPIN_ABSTRACT_SELFTEST)
	mkdir -p $(RESPIN_ABSTRACT_SELFTEST)
	python3 tests/cases/abstract_bad.py $(RESPIN_ABSTRACT) $(RESPIN_ABSTRACT_SELFTEST)/straps.lef VDD,VSS M9 1.5
	if python3 scripts/abstract_compare.py --name "release 1.3" --reference "release 1.1" \
	    $(RESPIN_ABSTRACT_SELFTEST)/straps.lef $(RESPIN_RELEASE_ABSTRACT) > $(RESPIN_ABSTRACT_SELFTEST)/straps.log 2>&1; then \
	  echo "respin-abstract-selftest: FAIL, the moved straps passed"; exit 1; \
	fi
	grep "^abstract_compare: MISS supply pins" $(RESPIN_ABSTRACT_SELFTEST)/straps.log
	grep "^abstract_compare: signal pins: equal" $(RESPIN_ABSTRACT_SELFTEST)/straps.log
	python3 tests/cases/abstract_bad.py $(RESPIN_ABSTRACT) $(RESPIN_ABSTRACT_SELFTEST)/pin.lef "inst_data[3]" M5 0.144
	if python3 scripts/abstract_compare.py --name "release 1.3" --reference "release 1.1" \
	    $(RESPIN_ABSTRACT_SELFTEST)/pin.lef $(RESPIN_RELEASE_ABSTRACT) > $(RESPIN_ABSTRACT_SELFTEST)/pin.log 2>&1; then \
	  echo "respin-abstract-selftest: FAIL, the moved signal pin passed"; exit 1; \
	fi
	grep "^abstract_compare: MISS signal pins" $(RESPIN_ABSTRACT_SELFTEST)/pin.log
	grep "^abstract_compare: supply pins: equal" $(RESPIN_ABSTRACT_SELFTEST)/pin.log
	@echo "respin-abstract-selftest: PASS, the moved straps failed on the supply pins and the moved pin on the signal pins"

# Seeded DRC draws, one sign-off run at a time, until release 1.3's draws cover release 1.1's share of the die's
# windows (216 of 231, 93.5%); the windows never drawn are listed
# A finished draw of the same configuration on the same GDS is read again, not run, and RESPIN_DRC_ALSO can name
# finished sign-off runs of that GDS, whose unseeded draws count too.
RESPIN_DRC_SHARE ?= 0.935
RESPIN_DRC_DRAWS ?= 60
RESPIN_DRC_CORES ?= $(CHECK_THREADS)
RESPIN_DRC_JOBS ?= 1
RESPIN_DRC_ALSO ?=
RESPIN_DRC_DIR = $(RESPIN_CHECKS_DIR)/drc_windows
respin-drc-windows:
	@$(call respin_check_inputs,$(RESPIN_CHECK_GDS))
	mkdir -p $(RESPIN_DRC_DIR)
	$(DRC_WINDOWS_PYTHON) scripts/drc_windows.py run --config $(RESPIN_CONFIG) --share $(RESPIN_DRC_SHARE) \
	  --draws $(RESPIN_DRC_DRAWS) --jobs $(RESPIN_DRC_JOBS) --cores $(RESPIN_DRC_CORES) --out-prefix build/signoff/respin-drc-seed- \
	  $(addprefix --also ,$(RESPIN_DRC_ALSO)) --reuse --prune-clips --log $(RESPIN_DRC_DIR)/draws.txt --table $(RESPIN_DRC_DIR)/table.txt 2>&1 | \
	  tee $(RESPIN_DRC_DIR)/run.log; test $${PIPESTATUS[0]} -eq 0

# The union of two draws, 82 of 231 windows, must pass a share of 35% and fail one of 36%
RESPIN_DRC_SELFTEST = $(RESPIN_DRC_DIR)/selftest
respin-drc-windows-selftest:
	rm -rf $(RESPIN_DRC_SELFTEST)
	mkdir -p $(RESPIN_DRC_SELFTEST)
	grep -v "^draw label=seed-2 " tests/cases/drc_windows_broken_line.txt > $(RESPIN_DRC_SELFTEST)/draws.txt
	$(DRC_WINDOWS_PYTHON) scripts/drc_windows.py union --share 0.35 $(RESPIN_DRC_SELFTEST)/draws.txt \
	  $(RESPIN_DRC_SELFTEST)/table_35.txt > $(RESPIN_DRC_SELFTEST)/share_35.log 2>&1 || \
	  { cat $(RESPIN_DRC_SELFTEST)/share_35.log; echo "respin-drc-windows-selftest: FAIL, 82 windows missed a 35% share"; exit 1; }
	grep "^drc_windows: PASS, 82 of the 231 windows were checked, at least 81 (35.0%)" $(RESPIN_DRC_SELFTEST)/share_35.log
	grep "^The draws must check at least 81 windows, 35.0% of 231.$$" $(RESPIN_DRC_SELFTEST)/table_35.txt
	if $(DRC_WINDOWS_PYTHON) scripts/drc_windows.py union --share 0.36 $(RESPIN_DRC_SELFTEST)/draws.txt \
	    $(RESPIN_DRC_SELFTEST)/table_36.txt > $(RESPIN_DRC_SELFTEST)/share_36.log 2>&1; then \
	  echo "respin-drc-windows-selftest: FAIL, 82 windows passed a 36% share"; exit 1; \
	fi
	grep "^drc_windows: FAIL, 82 windows checked, fewer than 84 (36.0% of 231)" $(RESPIN_DRC_SELFTEST)/share_36.log
	grep "^drc_windows: windows never drawn: 0 1 2 " $(RESPIN_DRC_SELFTEST)/share_36.log
	@echo "respin-drc-windows-selftest: PASS, 82 of 231 windows passed a 35% share and failed a 36% share"

# The flow's DRC deck with the die's 21 by 11 grid on every window that holds a macro's pin edge and on every window
# that the seeded draws never reached; a marker in a rule that the draws report but do not judge (a stock rule) passes.
# The stock rules are the committed list and those that release 1.3's own draws report: the new macro grid adds M8.S.6
# at the stacks' M8 pads beside the M8 straps, which no earlier layout had.
RESPIN_DRC_STOCK = build/signoff/respin-drc-seed-*/drc/violations.txt
.PHONY: respin-drc-pin-edge
respin-drc-pin-edge:
	@$(call respin_check_inputs,$(RESPIN_CHECK_GDS) $(RESPIN_CHECK_DEF) $(RESPIN_DRC_DIR)/draws.txt)
	$(DRC_WINDOWS_PYTHON) scripts/drc_windows.py union --share $(RESPIN_DRC_SHARE) $(RESPIN_DRC_DIR)/draws.txt \
	  $(RESPIN_DRC_DIR)/table.txt > $(RESPIN_DRC_DIR)/union.log 2>&1 || true
	grep -q "^drc_windows: windows never drawn:" $(RESPIN_DRC_DIR)/union.log || \
	  { echo "respin-drc-pin-edge: FAIL, no list of windows never drawn"; exit 1; }
	windows=$$(sed -n 's/^drc_windows: windows never drawn: *//p' $(RESPIN_DRC_DIR)/union.log | tr ' ' ','); \
	echo "respin-drc-pin-edge: windows never drawn: $${windows:-none}"; \
	$(MAKE) --no-print-directory drc-pin-edge PIN_EDGE_GDS=$(RESPIN_CHECK_GDS) PIN_EDGE_DEF=$(RESPIN_CHECK_DEF) \
	  PIN_EDGE_COLUMNS=21 PIN_EDGE_ROWS=11 PIN_EDGE_ALSO=$$windows PIN_EDGE_OUT=$(RESPIN_CHECKS_DIR)/drc_pin_edge \
	  DRC_PIN_EDGE_MACRO="fakeregfile_128x64 fakeregfile_32x46" DRC_PIN_EDGE_JOBS=$(CHECK_THREADS) \
	  DRC_PIN_EDGE_STOCK="runs/drc_stock_rules.txt $(RESPIN_DRC_STOCK)" \
	  DRC_PIN_EDGE_LEF="$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_32x46.lef"
