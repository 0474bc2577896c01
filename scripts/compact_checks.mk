# Release 3.0 project checks

# Inputs of the compact layout
COMPACT_CHECKS_DIR := build/compact/checks
COMPACT_VIEWS_DIR := $(CURDIR)/build/compact/views
COMPACT_CHECK_SYNTH ?= $(COMPACT_SYNTH_DIR)/heathfield.v
COMPACT_CHECK_PLACED_DB ?= $(COMPACT_RESULTS)/3_place.odb
COMPACT_CHECK_PLACED_DEF ?= $(COMPACT_RESULTS)/3_place.def
COMPACT_CHECK_ROUTED_DB ?= $(COMPACT_RESULTS)/5_route.odb
COMPACT_CHECK_DB ?= $(COMPACT_ECO_RESULTS)/6_final.odb
COMPACT_CHECK_DEF ?= $(COMPACT_ECO_RESULTS)/6_final.def
COMPACT_CHECK_NETLIST ?= $(COMPACT_ECO_RESULTS)/6_final.v
COMPACT_CHECK_GDS ?= $(COMPACT_ECO_RESULTS)/6_final.gds
COMPACT_CHECK_CHAINS ?= $(COMPACT_RESULTS)/scan_chains.txt
COMPACT_CONFIG := signoff/heathfield_compact.toml

# Run a flow step of the derivative on the check's thread count, with the derivative's settings
COMPACT_CHECK_FLOW_MAKE = $(COMPACT_MAKE) NUM_CORES=$(CHECK_THREADS)

# Stop a check whose inputs are missing
compact_check_inputs = for file in $(1); do test -f $$file || { echo "compact-checks: FAIL, $$file is missing"; exit 1; }; done

COMPACT_CHECKS := compact-check-floorplan-placed compact-check-floorplan compact-stage-margins compact-scan-shift \
  compact-reset-xcheck compact-reset-xcheck-netlist compact-reset-xcheck-final compact-vt-share-synth \
  compact-vt-share-place compact-vt-share-final compact-routing-density compact-rc-correlation \
  compact-slack-correlation compact-channel-use compact-eq-placed

# The views, the clock targets, the spares and the abstract run as targets of their own, and the seeded DRC draws,
# which take hours, as make compact-drc-windows.

.PHONY: compact-checks $(COMPACT_CHECKS) compact-checks-selftest compact-check-floorplan-selftest compact-views \
  compact-liberty-check compact-clock-targets compact-clock-targets-selftest compact-spare-spacing \
  compact-spare-spacing-selftest compact-abstract compact-abstract-selftest compact-drc-windows compact-drc-windows-selftest

# Run every check in a make of its own, going on past a failure, and fail at the end if any failed
compact-checks:
	@mkdir -p $(COMPACT_CHECKS_DIR)/log
	@rm -f $(COMPACT_CHECKS_DIR)/summary.txt
	@status=0; \
	for check in $(COMPACT_CHECKS); do \
	  echo "compact-checks: $$check"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$check > $(COMPACT_CHECKS_DIR)/log/$$check.log 2>&1; then result=PASS; else result=FAIL; status=1; fi; \
	  tail -n 5 $(COMPACT_CHECKS_DIR)/log/$$check.log | sed 's/^/  /'; \
	  echo "$$check $$result $$(( $$(date +%s) - start )) s" >> $(COMPACT_CHECKS_DIR)/summary.txt; \
	done; \
	echo "compact-checks: results of $(COMPACT_CHECK_DB)"; \
	sed 's/^/compact-checks: /' $(COMPACT_CHECKS_DIR)/summary.txt; \
	exit $$status

compact-checks-selftest: compact-check-floorplan-selftest compact-clock-targets-selftest compact-spare-spacing-selftest \
  compact-abstract-selftest compact-drc-windows-selftest

# Floorplan and scan targets of a database into a folder, with the derivative's utilization rule from its flow
# settings: database, folder, other settings
compact_check_floorplan = $(COMPACT_CHECK_FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
  RUN_LOG_NAME_STEM=check_floorplan HEATHFIELD_CHECK_ODB=$(1) HEATHFIELD_CHAINS_STITCHED=1 \
  RESULTS_DIR=$(2) REPORTS_DIR=$(2) LOG_DIR=$(2) OBJECTS_DIR=$(2) $(3)

COMPACT_CHECK_PLACED_FLOORPLAN_DIR = $(CURDIR)/$(COMPACT_CHECKS_DIR)/floorplan_placed
compact-check-floorplan-placed:
	@$(call compact_check_inputs,$(COMPACT_CHECK_PLACED_DB))
	rm -rf $(COMPACT_CHECK_PLACED_FLOORPLAN_DIR)
	mkdir -p $(COMPACT_CHECK_PLACED_FLOORPLAN_DIR)
	$(call compact_check_floorplan,$(COMPACT_CHECK_PLACED_DB),$(COMPACT_CHECK_PLACED_FLOORPLAN_DIR))

# The same targets on the final database, with the fill cells taken out first, held to the routed ceiling
COMPACT_ROUTED_CEILING = $(shell awk -F' = ' '/^export HEATHFIELD_ROUTED_UTILIZATION_CEILING/ {print $$2}' flow/compact/config.mk)
COMPACT_CHECK_FLOORPLAN_DIR = $(CURDIR)/$(COMPACT_CHECKS_DIR)/floorplan
compact-check-floorplan:
	@$(call compact_check_inputs,$(COMPACT_CHECK_DB))
	rm -rf $(COMPACT_CHECK_FLOORPLAN_DIR)
	mkdir -p $(COMPACT_CHECK_FLOORPLAN_DIR)
	DATABASE=$(COMPACT_CHECK_DB) UNFILLED=$(COMPACT_CHECK_FLOORPLAN_DIR)/unfilled.odb \
	$(TIMER) -threads $(CHECK_THREADS) scripts/remove_fill.tcl 2>&1 | tee $(COMPACT_CHECK_FLOORPLAN_DIR)/remove_fill.log; \
	  test $${PIPESTATUS[0]} -eq 0
	test -n "$(COMPACT_ROUTED_CEILING)"
	$(call compact_check_floorplan,$(COMPACT_CHECK_FLOORPLAN_DIR)/unfilled.odb,$(COMPACT_CHECK_FLOORPLAN_DIR),\
	  HEATHFIELD_UTILIZATION_CEILING=$(COMPACT_ROUTED_CEILING))

# The check must fail on the placed database on utilization alone with the ceiling at 40% and with the start at 70%,
# on the core inset alone with the core shifted east by a site, on the core inset and whole rows with the core's top
# half a row lower, and on the payload region with the payload macro moved west, where the cells that it now covers
# also fail the keep-out
COMPACT_FLOORPLAN_SELFTEST = $(CURDIR)/$(COMPACT_CHECKS_DIR)/selftest/floorplan
compact_floorplan_failed = grep "^FAIL " $(COMPACT_FLOORPLAN_SELFTEST)/$(1)/check_floorplan.log | cut -d: -f1 | cut -d' ' -f2 | \
  sort | xargs

# Run the check on a bad input and hold it to the checks that must fail: case, database, failing checks, settings
define compact_floorplan_case
	@echo "compact-check-floorplan-selftest: $(1)"
	rm -rf $(COMPACT_FLOORPLAN_SELFTEST)/$(1)
	mkdir -p $(COMPACT_FLOORPLAN_SELFTEST)/$(1)
	if $(call compact_check_floorplan,$(2),$(COMPACT_FLOORPLAN_SELFTEST)/$(1),$(4)) \
	    > $(COMPACT_FLOORPLAN_SELFTEST)/$(1)/run.log 2>&1; then \
	  echo "compact-check-floorplan-selftest: FAIL, $(1) passed"; exit 1; \
	fi
	grep "^FAIL " $(COMPACT_FLOORPLAN_SELFTEST)/$(1)/check_floorplan.log
	test "$$($(call compact_floorplan_failed,$(1)))" = "$(3)" || \
	  { echo "compact-check-floorplan-selftest: FAIL, $(1) failed on $$($(call compact_floorplan_failed,$(1))), not $(3)"; exit 1; }
endef

# Write a bad copy of the placed database: case
define compact_floorplan_bad_input
	mkdir -p $(COMPACT_FLOORPLAN_SELFTEST)/inputs
	DATABASE=$(COMPACT_CHECK_PLACED_DB) OUTPUT=$(COMPACT_FLOORPLAN_SELFTEST)/inputs/$(1).odb CASE=$(1) \
	  $(TIMER) -threads $(CHECK_THREADS) tests/cases/compact_floorplan_bad_input.tcl 2>&1 | \
	  tee $(COMPACT_FLOORPLAN_SELFTEST)/inputs/$(1).log; test $${PIPESTATUS[0]} -eq 0
endef

compact-check-floorplan-selftest:
	@$(call compact_check_inputs,$(COMPACT_CHECK_PLACED_DB))
	rm -rf $(COMPACT_FLOORPLAN_SELFTEST)
	$(call compact_floorplan_case,utilization_ceiling,$(COMPACT_CHECK_PLACED_DB),utilization,HEATHFIELD_UTILIZATION_CEILING=40)
	grep "^FAIL utilization: .* ceiling 40%" $(COMPACT_FLOORPLAN_SELFTEST)/utilization_ceiling/check_floorplan.log
	$(call compact_floorplan_case,utilization_start,$(COMPACT_CHECK_PLACED_DB),utilization,HEATHFIELD_UTILIZATION_START=70)
	grep "^FAIL utilization: .* start 70% less 4 points" $(COMPACT_FLOORPLAN_SELFTEST)/utilization_start/check_floorplan.log
	$(call compact_floorplan_bad_input,core_shifted)
	$(call compact_floorplan_case,core_shifted,$(COMPACT_FLOORPLAN_SELFTEST)/inputs/core_shifted.odb,core_inset)
	$(call compact_floorplan_bad_input,core_short)
	$(call compact_floorplan_case,core_short,$(COMPACT_FLOORPLAN_SELFTEST)/inputs/core_short.odb,core_inset whole_rows)
	$(call compact_floorplan_bad_input,payload_west)
	$(call compact_floorplan_case,payload_west,$(COMPACT_FLOORPLAN_SELFTEST)/inputs/payload_west.odb,keepout payload)
	rm -f $(COMPACT_FLOORPLAN_SELFTEST)/inputs/*.odb
	@echo "compact-check-floorplan-selftest: PASS, the placement failed on utilization above a 40% ceiling and below a" \
	  "70% start, on the core inset, on whole rows and on the payload region"

# Setup WNS of each stage against release 1.0's margins at 1176 ps
compact-stage-margins:
	@$(call compact_check_inputs,$(COMPACT_TECH_DIR)/margins.tcl $(COMPACT_REPORTS)/stage_route.txt)
	mkdir -p $(COMPACT_CHECKS_DIR)/stage_margins
	tclsh scripts/stage_margins.tcl $(COMPACT_TECH_DIR)/margins.tcl $(COMPACT_REPORTS) \
	  $(COMPACT_CHECKS_DIR)/stage_margins/stage_margins.txt 2>&1 | tee $(COMPACT_CHECKS_DIR)/stage_margins/check.log; \
	  test $${PIPESTATUS[0]} -eq 0

# Shift a pattern through every chain of the final netlist, by the flow's chain record
compact-scan-shift:
	@$(call compact_check_inputs,$(COMPACT_CHECK_NETLIST) $(COMPACT_CHECK_CHAINS))
	mkdir -p $(COMPACT_CHECKS_DIR)/scan_shift
	tclsh scripts/scan_shift.tcl $(COMPACT_CHECK_NETLIST) $(COMPACT_CHECK_CHAINS) $(COMPACT_CHECKS_DIR)/scan_shift/routed \
	  $(SCAN_CELL_MODELS) "$(SCAN_MACRO_MODELS)" $(SCAN_SIMULATOR) 2>&1 | tee $(COMPACT_CHECKS_DIR)/scan_shift/routed.log; \
	  test $${PIPESTATUS[0]} -eq 0

# Release 1.0 checks on the derivative, by its inputs
# Each target hands its own values to the release 1.0 target that it depends on, so it must run in a make of its
# own, as compact-checks runs it, and never beside that target.
COMPACT_SHARED_CHECKS := compact-reset-xcheck compact-reset-xcheck-netlist compact-reset-xcheck-final \
  compact-vt-share-synth compact-vt-share-place compact-vt-share-final compact-routing-density \
  compact-rc-correlation compact-slack-correlation compact-channel-use
$(COMPACT_SHARED_CHECKS): CHECKS_DIR = $(COMPACT_CHECKS_DIR)

# Control outputs known from the first cycle in reset, on the release 2.1 sources, the synthesis and the final netlist
compact-reset-xcheck: CHECK_SOURCES = $(COMPACT_SOURCES)
compact-reset-xcheck: $(THROTTLE_DIR)/sources.stamp reset-xcheck

compact-reset-xcheck-netlist: CHECK_NETLIST = $(COMPACT_CHECK_SYNTH)
compact-reset-xcheck-netlist: reset-xcheck-netlist

compact-reset-xcheck-final: CHECK_FINAL_NETLIST = $(COMPACT_CHECK_NETLIST)
compact-reset-xcheck-final: reset-xcheck-final

# SLVT share of the synthesis, the placement and the final layout
compact-vt-share-synth: CHECK_NETLIST = $(COMPACT_CHECK_SYNTH)
compact-vt-share-synth: vt-share-synth

compact-vt-share-place: CHECK_PLACED = $(COMPACT_CHECK_PLACED_DEF)
compact-vt-share-place: vt-share-place

compact-vt-share-final: CHECK_ROUTED_DEF = $(COMPACT_CHECK_DEF)
compact-vt-share-final: vt-share-final

# Routing density of the derivative's routed nets, and the layer RC that the technology set-up derives from it
# The set-up reads the density table beside its own script, so a copy of the script runs beside the derivative's
# table. The flow itself was built on release 1.0's density (build/compact/tech/layer_rc.tcl), and the capacitance
# of both is listed side by side.
COMPACT_LAYER_RC_DIR = $(COMPACT_CHECKS_DIR)/layer_rc
COMPACT_LAYER_RC = $(COMPACT_LAYER_RC_DIR)/layer_rc.tcl
compact_layer_capacitance = awk '$$1 == "set_layer_rc" {print $$3, $$7}' $(1)

compact-routing-density: CHECK_ROUTED_DEF = $(COMPACT_CHECK_DEF)
compact-routing-density: ROUTING_DENSITY_RUN = the release 3.0 layout in build/flow
compact-routing-density: routing-density
	rm -rf $(COMPACT_LAYER_RC_DIR)
	mkdir -p $(COMPACT_LAYER_RC_DIR)
	cp tech/setup.tcl $(COMPACT_LAYER_RC_DIR)/setup.tcl
	cp $(ROUTING_DENSITY_TABLE) $(COMPACT_LAYER_RC_DIR)/routing_density.txt
	tclsh $(COMPACT_LAYER_RC_DIR)/setup.tcl $(COMPACT_LAYER_RC_DIR) $(COMPACT_SDC) 2>&1 | tee $(COMPACT_LAYER_RC_DIR)/setup.log; \
	  test $${PIPESTATUS[0]} -eq 0
	@join <($(call compact_layer_capacitance,$(COMPACT_LAYER_RC))) <($(call compact_layer_capacitance,$(COMPACT_TECH_DIR)/layer_rc.tcl)) | \
	  awk '{printf "compact-routing-density: %s C %.4f fF/um from this layout, %.4f fF/um from release 1.0 (%+.1f%%)\n", \
	    $$1, $$2, $$3, 100 * ($$2 / $$3 - 1)}'
	test $$(grep -c "^set_layer_rc" $(COMPACT_LAYER_RC)) -eq 6

$(COMPACT_LAYER_RC): $(COMPACT_CHECK_DEF) tech/setup.tcl
	$(MAKE) --no-print-directory compact-routing-density

# Layer RC of the flow's technology set-up, which the logs of placement, clock tree and global route must name
COMPACT_FLOW_LAYER_RC = $(COMPACT_TECH_DIR)/layer_rc.tcl
.PHONY: compact-flow-layer-rc
compact-flow-layer-rc:
	python3 scripts/flow_layer_rc.py check --logs $(COMPACT_LOGS) --layer-rc $(COMPACT_FLOW_LAYER_RC)

# The flow's layer RC against extraction of the derivative's routed nets, with the layer RC that this layout's own
# density gives printed beside it for comparison and not judged
compact-rc-correlation: compact-flow-layer-rc $(COMPACT_LAYER_RC)
	@status=0; \
	$(MAKE) --no-print-directory rc-correlation CHECK_ROUTED_DEF=$(COMPACT_CHECK_DEF) CHECK_LAYER_RC=$(COMPACT_FLOW_LAYER_RC) \
	  CHECKS_DIR=$(CHECKS_DIR) || status=1; \
	python3 scripts/flow_layer_rc.py compare --check-log $(CHECKS_DIR)/rc_correlation/check.log \
	  --judged $(COMPACT_FLOW_LAYER_RC) --rederived $(COMPACT_LAYER_RC) || status=1; \
	exit $$status

# Estimated against extracted slack, whose bar is 5% of the 1176 ps period of release 1.0's constraints
# The estimate is timed on the layer RC that the flow estimated with, which its stage logs must name, unless
# COMPACT_SLACK_LAYER_RC names another.
COMPACT_SLACK_LAYER_RC ?= $(COMPACT_TECH_DIR)/layer_rc.tcl
compact-slack-correlation: CHECK_ROUTED_DB = $(COMPACT_CHECK_ROUTED_DB)
compact-slack-correlation: CHECK_ROUTED_DEF = $(COMPACT_CHECK_DEF)
compact-slack-correlation: CHECK_LAYER_RC = $(COMPACT_SLACK_LAYER_RC)
compact-slack-correlation: CHECK_SDC = $(COMPACT_SDC)
compact-slack-correlation: compact-flow-layer-rc slack-correlation

# Channels between the macros on the final database
compact-channel-use: CHECK_FINAL_DB = $(COMPACT_CHECK_DB)
compact-channel-use: channel-use

# Placed netlist against the release 2.1 sources
compact-eq-placed: EQ_PLACED_DATABASE = $(COMPACT_CHECK_PLACED_DB)
compact-eq-placed: EQ_PLACED_SYNTH_DIR = $(COMPACT_SYNTH_DIR)
compact-eq-placed: EQ_PLACED_SOURCES = $(COMPACT_SOURCES)
compact-eq-placed: EQ_PLACED_DIR = $(realpath build)/compact/checks/eq_placed
compact-eq-placed: $(THROTTLE_DIR)/sources.stamp eq-placed

# Hand-off views of the final database in both modes at SS, TT and FF, and their Liberty check
# The targets hand their values to the release 1.0 targets, so each must run in a make of its own.
compact-views: VIEWS_DATABASE = $(COMPACT_CHECK_DB)
compact-views: VIEWS_GDS = $(COMPACT_CHECK_GDS)
compact-views: VIEWS_DIR = $(COMPACT_VIEWS_DIR)
compact-views: views

compact-liberty-check: LIBERTY_CHECK_VIEWS = $(COMPACT_VIEWS_DIR)
compact-liberty-check: LIBERTY_CHECK_DIR = $(COMPACT_CHECKS_DIR)/liberty
compact-liberty-check: liberty-check

# Clock tree targets at SS on the final layout, with the latency below the last common point beside release 2.0's
# A final database is timed with the flow's SPEF beside it, and its wires are extracted here only where it has none.
COMPACT_CLOCK_DIR = $(COMPACT_CHECKS_DIR)/clock_targets
COMPACT_CLOCK_OWN_SPEF = $(COMPACT_CLOCK_DIR)/final.spef
COMPACT_CLOCK_SPEF = $(or $(wildcard $(dir $(COMPACT_CHECK_DB))6_final.spef),$(COMPACT_CLOCK_OWN_SPEF))
COMPACT_CLOCK_RELEASE_LOG ?= $(firstword $(wildcard $(GRADE_CHECKS_DIR)/clock_targets/check.log \
  $(GRADE_938_CHECKS_DIR)/clock_targets/check.log) $(GRADE_CHECKS_DIR)/clock_targets/check.log)
compact_clock_targets = DATABASE=$(COMPACT_CHECK_DB) SPEF=$(COMPACT_CLOCK_SPEF) SDC=$(COMPACT_SDC) LIBERTY="$(SS_LIBS)" \
  REPORTS=$(1) THREADS=$(CHECK_THREADS) INSERTION_LIMIT=$(2) PORT_SPREAD_LIMIT=30 UNSHARED_LIMIT=report \
  $(TIMER) scripts/clock_targets.tcl
compact_clock_unshared = sed -n 's/^clock_targets: latency below the common pin on the \([0-9]*\) worst setup paths: /\1 paths, /p' $(1)

$(COMPACT_CLOCK_OWN_SPEF): $(COMPACT_CHECK_DEF)
	mkdir -p $(@D)
	LAYOUT=$< SPEF=$@ THREADS=$(CHECK_THREADS) $(EXTRACTOR) scripts/slack_correlation_extract.tcl 2>&1 | \
	  tee $(@D)/extract.log; test $${PIPESTATUS[0]} -eq 0

compact-clock-targets: $(COMPACT_CLOCK_SPEF)
	@$(call compact_check_inputs,$(COMPACT_CHECK_DB))
	mkdir -p $(COMPACT_CLOCK_DIR)
	@$(call compact_clock_targets,$(COMPACT_CLOCK_DIR),300) 2>&1 | tee $(COMPACT_CLOCK_DIR)/check.log; status=$${PIPESTATUS[0]}; \
	echo "compact-clock-targets: latency below the last common point, release 3.0:" \
	  "$$($(call compact_clock_unshared,$(COMPACT_CLOCK_DIR)/check.log))"; \
	if test -f $(COMPACT_CLOCK_RELEASE_LOG); then \
	  echo "compact-clock-targets: latency below the last common point, release 2.0:" \
	    "$$($(call compact_clock_unshared,$(COMPACT_CLOCK_RELEASE_LOG))) ($(COMPACT_CLOCK_RELEASE_LOG))"; \
	else \
	  echo "compact-clock-targets: latency below the last common point, release 2.0: not available, no $(COMPACT_CLOCK_RELEASE_LOG)"; \
	fi; \
	exit $$status

# The targets must fail on the derivative on its mean insertion alone once that limit is 200 ps, with the latency
# below the common point reported and not judged
COMPACT_CLOCK_SELFTEST = $(COMPACT_CLOCK_DIR)/selftest
compact-clock-targets-selftest: $(COMPACT_CLOCK_SPEF)
	@$(call compact_check_inputs,$(COMPACT_CHECK_DB))
	rm -rf $(COMPACT_CLOCK_SELFTEST)
	mkdir -p $(COMPACT_CLOCK_SELFTEST)
	if $(call compact_clock_targets,$(COMPACT_CLOCK_SELFTEST),200) > $(COMPACT_CLOCK_SELFTEST)/check.log 2>&1; then \
	  echo "compact-clock-targets-selftest: FAIL, the derivative passed a 200 ps mean insertion"; exit 1; \
	fi
	grep "^clock_targets: MISS mean insertion [0-9.]* ps is above 200 ps" $(COMPACT_CLOCK_SELFTEST)/check.log
	grep "^clock_targets: latency below the common pin [0-9.]* ps is reported, not judged" $(COMPACT_CLOCK_SELFTEST)/check.log
	grep "^clock_targets: FAIL mean insertion over target$$" $(COMPACT_CLOCK_SELFTEST)/check.log
	test $$(grep -c "^clock_targets: MISS" $(COMPACT_CLOCK_SELFTEST)/check.log) -eq 1
	@echo "compact-clock-targets-selftest: PASS, the derivative failed on its mean insertion alone, the latency below" \
	  "the common point reported"

# Spare cell spacing, share, ties and kinds of the final layout
compact-spare-spacing:
	@$(call compact_check_inputs,$(COMPACT_CHECK_DEF))
	mkdir -p $(COMPACT_CHECKS_DIR)/spare_spacing
	python3 scripts/spare_spacing.py $(COMPACT_CHECK_DEF) 2>&1 | tee $(COMPACT_CHECKS_DIR)/spare_spacing/check.log; \
	  test $${PIPESTATUS[0]} -eq 0

# The check must fail on the placed derivative with two neighbouring groups taken out and one spare flop's SI on a
# functional net
COMPACT_SPARE_SELFTEST = $(COMPACT_CHECKS_DIR)/spare_spacing/selftest
compact-spare-spacing-selftest:
	@$(call compact_check_inputs,$(COMPACT_CHECK_PLACED_DEF))
	rm -rf $(COMPACT_SPARE_SELFTEST)
	mkdir -p $(COMPACT_SPARE_SELFTEST)
	python3 tests/cases/spare_spacing_bad.py $(COMPACT_CHECK_PLACED_DEF) $(COMPACT_SPARE_SELFTEST)/bad.def 1 2 0
	if python3 scripts/spare_spacing.py $(COMPACT_SPARE_SELFTEST)/bad.def > $(COMPACT_SPARE_SELFTEST)/check.log 2>&1; then \
	  echo "compact-spare-spacing-selftest: FAIL, the bad input passed"; exit 1; \
	fi
	rm -f $(COMPACT_SPARE_SELFTEST)/bad.def
	grep "^spare_spacing: worst cell" $(COMPACT_SPARE_SELFTEST)/check.log
	grep "^spare_spacing: MISS spacing: [0-9]* cells further than 25 um from a spare cell" $(COMPACT_SPARE_SELFTEST)/check.log
	grep "^spare_spacing: MISS ties: 1 spare pins off their group's tie net or driving a net, 1 of them scan inputs" \
	  $(COMPACT_SPARE_SELFTEST)/check.log
	@echo "compact-spare-spacing-selftest: PASS, the bad input failed on the spacing and on the spare flop's scan input"

# Signal pin order of the derivative's abstract along each edge against release 1.0's, whose views are written
# first where they are missing
# The outline, the pin places and the supply straps differ from release 1.0 by design, so only the order is held.
COMPACT_ABSTRACT = $(COMPACT_VIEWS_DIR)/$(VIEWS_NAME).lef
COMPACT_RELEASE_ABSTRACT = $(CURDIR)/build/views/$(VIEWS_NAME).lef
compact-abstract:
	@$(call compact_check_inputs,$(COMPACT_ABSTRACT))
	test -f $(COMPACT_RELEASE_ABSTRACT) || $(MAKE) --no-print-directory views VIEWS_DIR=$(dir $(COMPACT_RELEASE_ABSTRACT))
	mkdir -p $(COMPACT_CHECKS_DIR)/abstract
	python3 scripts/abstract_order.py $(COMPACT_ABSTRACT) $(COMPACT_RELEASE_ABSTRACT) 2>&1 | \
	  tee $(COMPACT_CHECKS_DIR)/abstract/check.log; test $${PIPESTATUS[0]} -eq 0

# The comparison must fail on the derivative's abstract with two neighbouring south pins swapped, and with a west
# scan input swapped for a north instruction pin
COMPACT_ABSTRACT_SELFTEST = $(COMPACT_CHECKS_DIR)/abstract/selftest
compact-abstract-selftest:
	@$(call compact_check_inputs,$(COMPACT_ABSTRACT) $(COMPACT_RELEASE_ABSTRACT))
	rm -rf $(COMPACT_ABSTRACT_SELFTEST)
	mkdir -p $(COMPACT_ABSTRACT_SELFTEST)
	python3 tests/cases/abstract_swap_pins.py $(COMPACT_ABSTRACT) $(COMPACT_ABSTRACT_SELFTEST)/south.lef "disp_a[0]" "disp_a[1]"
	if python3 scripts/abstract_order.py $(COMPACT_ABSTRACT_SELFTEST)/south.lef $(COMPACT_RELEASE_ABSTRACT) \
	    > $(COMPACT_ABSTRACT_SELFTEST)/south.log 2>&1; then \
	  echo "compact-abstract-selftest: FAIL, the swapped south pins passed"; exit 1; \
	fi
	grep "^abstract_order: MISS south edge" $(COMPACT_ABSTRACT_SELFTEST)/south.log
	grep "^abstract_order:   pin 1 along the south edge is disp_a\[1\], release 1.0 disp_a\[0\]" $(COMPACT_ABSTRACT_SELFTEST)/south.log
	grep "^abstract_order: FAIL south edge unlike release 1.0's" $(COMPACT_ABSTRACT_SELFTEST)/south.log
	python3 tests/cases/abstract_swap_pins.py $(COMPACT_ABSTRACT) $(COMPACT_ABSTRACT_SELFTEST)/sides.lef "scan_in[3]" "inst_data[0]"
	if python3 scripts/abstract_order.py $(COMPACT_ABSTRACT_SELFTEST)/sides.lef $(COMPACT_RELEASE_ABSTRACT) \
	    > $(COMPACT_ABSTRACT_SELFTEST)/sides.log 2>&1; then \
	  echo "compact-abstract-selftest: FAIL, the pins swapped between the west and north edges passed"; exit 1; \
	fi
	grep "^abstract_order:   scan_in\[3\] is on the north edge, release 1.0 on the west" $(COMPACT_ABSTRACT_SELFTEST)/sides.log
	grep "^abstract_order:   inst_data\[0\] is on the west edge, release 1.0 on the north" $(COMPACT_ABSTRACT_SELFTEST)/sides.log
	grep "^abstract_order: FAIL north edge, west edge unlike release 1.0's" $(COMPACT_ABSTRACT_SELFTEST)/sides.log
	@echo "compact-abstract-selftest: PASS, the swapped south pins and the pins swapped between edges failed"

# Seeded DRC draws, one sign-off run at a time, until the derivative's draws cover release 1.1's share of the die's
# windows (216 of 231, 93.5%); the windows never drawn are listed
# A finished draw of the same configuration on the same GDS is read again, not run, and COMPACT_DRC_ALSO can name
# finished sign-off runs of that GDS, whose unseeded draws count too.
COMPACT_DRC_SHARE ?= 0.935
COMPACT_DRC_DRAWS ?= 60
COMPACT_DRC_CORES ?= $(CHECK_THREADS)
COMPACT_DRC_ALSO ?=
COMPACT_DRC_DIR = $(COMPACT_CHECKS_DIR)/drc_windows
compact-drc-windows:
	@$(call compact_check_inputs,$(COMPACT_CHECK_GDS))
	mkdir -p $(COMPACT_DRC_DIR)
	$(DRC_WINDOWS_PYTHON) scripts/drc_windows.py run --config $(COMPACT_CONFIG) --share $(COMPACT_DRC_SHARE) \
	  --draws $(COMPACT_DRC_DRAWS) --jobs 1 --cores $(COMPACT_DRC_CORES) --out-prefix build/signoff/compact-drc-seed- \
	  $(addprefix --also ,$(COMPACT_DRC_ALSO)) --reuse --prune-clips --log $(COMPACT_DRC_DIR)/draws.txt --table $(COMPACT_DRC_DIR)/table.txt 2>&1 | \
	  tee $(COMPACT_DRC_DIR)/run.log; test $${PIPESTATUS[0]} -eq 0

# The union of two draws, 82 of 231 windows, must pass a share of 35% and fail one of 36%
COMPACT_DRC_SELFTEST = $(COMPACT_DRC_DIR)/selftest
compact-drc-windows-selftest:
	rm -rf $(COMPACT_DRC_SELFTEST)
	mkdir -p $(COMPACT_DRC_SELFTEST)
	grep -v "^draw label=seed-2 " tests/cases/drc_windows_broken_line.txt > $(COMPACT_DRC_SELFTEST)/draws.txt
	$(DRC_WINDOWS_PYTHON) scripts/drc_windows.py union --share 0.35 $(COMPACT_DRC_SELFTEST)/draws.txt \
	  $(COMPACT_DRC_SELFTEST)/table_35.txt > $(COMPACT_DRC_SELFTEST)/share_35.log 2>&1 || \
	  { cat $(COMPACT_DRC_SELFTEST)/share_35.log; echo "compact-drc-windows-selftest: FAIL, 82 windows missed a 35% share"; exit 1; }
	grep "^drc_windows: PASS, 82 of the 231 windows were checked, at least 81 (35.0%)" $(COMPACT_DRC_SELFTEST)/share_35.log
	grep "^The draws must check at least 81 windows, 35.0% of 231.$$" $(COMPACT_DRC_SELFTEST)/table_35.txt
	if $(DRC_WINDOWS_PYTHON) scripts/drc_windows.py union --share 0.36 $(COMPACT_DRC_SELFTEST)/draws.txt \
	    $(COMPACT_DRC_SELFTEST)/table_36.txt > $(COMPACT_DRC_SELFTEST)/share_36.log 2>&1; then \
	  echo "compact-drc-windows-selftest: FAIL, 82 windows passed a 36% share"; exit 1; \
	fi
	grep "^drc_windows: FAIL, 82 windows checked, fewer than 84 (36.0% of 231)" $(COMPACT_DRC_SELFTEST)/share_36.log
	grep "^drc_windows: windows never drawn: 0 1 2 " $(COMPACT_DRC_SELFTEST)/share_36.log
	@echo "compact-drc-windows-selftest: PASS, 82 of 231 windows passed a 35% share and failed a 36% share"

# The flow's DRC deck on the windows that the seeded draws never reach, which the macros cover; a marker in a rule
# that the draws report but do not judge (a stock rule) passes, any other fails
COMPACT_UNDRAWN_DIR = $(COMPACT_CHECKS_DIR)/drc_undrawn
COMPACT_DRC_DECK = $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc
COMPACT_DRC_STOCK = build/signoff/compact-drc-seed-*/drc/violations.txt
.PHONY: compact-drc-undrawn compact-drc-undrawn-selftest
compact-drc-undrawn:
	mkdir -p $(COMPACT_UNDRAWN_DIR)
	$(DRC_WINDOWS_PYTHON) scripts/drc_windows.py union --share $(COMPACT_DRC_SHARE) $(COMPACT_DRC_DIR)/draws.txt \
	  $(COMPACT_DRC_DIR)/table.txt > $(COMPACT_DRC_DIR)/union.log 2>&1 || true
	windows=$$(sed -n 's/^drc_windows: windows never drawn: //p' $(COMPACT_DRC_DIR)/union.log | tr ' ' ','); \
	test -n "$$windows" || { echo "compact-drc-undrawn: FAIL, no list of windows never drawn"; exit 1; }; \
	$(DRC_WINDOWS_PYTHON) scripts/drc_undrawn_windows.py $(COMPACT_CHECK_GDS) $(COMPACT_DRC_DECK) $(COMPACT_UNDRAWN_DIR) \
	  --windows $$windows --stock '$(COMPACT_DRC_STOCK)' --jobs $(CHECK_THREADS) 2>&1 | \
	  tee $(COMPACT_UNDRAWN_DIR)/check.log; test $${PIPESTATUS[0]} -eq 0

# The check must fail on a copy of the GDS with two M2 squares 10 nm apart in window 80, over lane pair 0's bank 0 macro
COMPACT_UNDRAWN_SELFTEST = $(COMPACT_UNDRAWN_DIR)/selftest
compact-drc-undrawn-selftest:
	mkdir -p $(COMPACT_UNDRAWN_SELFTEST)
	$(DRC_WINDOWS_PYTHON) tests/cases/drc_add_spacing.py $(COMPACT_CHECK_GDS) $(COMPACT_UNDRAWN_SELFTEST)/bad.gds 5.0 44.0
	if $(DRC_WINDOWS_PYTHON) scripts/drc_undrawn_windows.py $(COMPACT_UNDRAWN_SELFTEST)/bad.gds $(COMPACT_DRC_DECK) \
	    $(COMPACT_UNDRAWN_SELFTEST) --windows 80 --stock '$(COMPACT_DRC_STOCK)' --jobs 1 \
	    > $(COMPACT_UNDRAWN_SELFTEST)/check.log 2>&1; then \
	  echo "compact-drc-undrawn-selftest: FAIL, the added spacing error passed"; exit 1; \
	fi
	grep -m 2 "^drc_undrawn_windows:   window 80: M2\.S\.[0-9]* at" $(COMPACT_UNDRAWN_SELFTEST)/check.log
	rm -f $(COMPACT_UNDRAWN_SELFTEST)/bad.gds
	@echo "compact-drc-undrawn-selftest: PASS, the M2 squares 10 nm apart failed"
