# Release 3.2 project checks

# Inputs of the release 3.2 layout
CRESPIN_CHECKS_DIR := build/compact_respin/checks
CRESPIN_VIEWS_DIR := $(CURDIR)/build/compact_respin/views
CRESPIN_CHECK_SYNTH ?= $(CRESPIN_SYNTH_DIR)/heathfield.v
CRESPIN_CHECK_PLACED_DB ?= $(CRESPIN_RESULTS)/3_place.odb
CRESPIN_CHECK_PLACED_DEF ?= $(CRESPIN_RESULTS)/3_place.def
CRESPIN_CHECK_ROUTED_DB ?= $(CRESPIN_RESULTS)/5_route.odb
CRESPIN_CHECK_DB ?= $(CRESPIN_ECO_RESULTS)/6_final.odb
CRESPIN_CHECK_DEF ?= $(CRESPIN_ECO_RESULTS)/6_final.def
CRESPIN_CHECK_NETLIST ?= $(CRESPIN_ECO_RESULTS)/6_final.v
CRESPIN_CHECK_GDS ?= $(CRESPIN_ECO_RESULTS)/6_final.gds
CRESPIN_CHECK_CHAINS ?= $(CRESPIN_RESULTS)/scan_chains.txt
CRESPIN_CONFIG := signoff/heathfield_compact_respin.toml

# Run a flow step of release 3.2 on the check's thread count, with its settings
CRESPIN_CHECK_FLOW_MAKE = $(CRESPIN_MAKE) NUM_CORES=$(CHECK_THREADS)

# Stop a check whose inputs are missing
crespin_check_inputs = for file in $(1); do test -f $$file || { echo "compact-respin-checks: FAIL, $$file is missing"; exit 1; }; done

CRESPIN_CHECKS := compact-respin-check-floorplan-placed compact-respin-check-floorplan compact-respin-stage-margins compact-respin-scan-shift \
  compact-respin-reset-xcheck compact-respin-reset-xcheck-netlist compact-respin-reset-xcheck-final compact-respin-vt-share-synth \
  compact-respin-vt-share-place compact-respin-vt-share-final compact-respin-routing-density compact-respin-rc-correlation \
  compact-respin-slack-correlation compact-respin-channel-use compact-respin-eq-placed compact-respin-macro-rows compact-respin-band-bars

# The views, the clock targets, the spares and the abstract run as targets of their own, and the seeded DRC draws,
# which take hours, as make compact-respin-drc-windows, with the flow's deck after them as make compact-respin-drc-pin-edge.

.PHONY: compact-respin-checks $(CRESPIN_CHECKS) compact-respin-checks-selftest compact-respin-check-floorplan-selftest compact-respin-views \
  compact-respin-liberty-check compact-respin-clock-targets compact-respin-clock-targets-selftest compact-respin-spare-spacing \
  compact-respin-spare-spacing-selftest compact-respin-abstract compact-respin-abstract-selftest compact-respin-drc-windows compact-respin-drc-windows-selftest

# Run every check in a make of its own, going on past a failure, and fail at the end if any failed
compact-respin-checks:
	@mkdir -p $(CRESPIN_CHECKS_DIR)/log
	@rm -f $(CRESPIN_CHECKS_DIR)/summary.txt
	@status=0; \
	for check in $(CRESPIN_CHECKS); do \
	  echo "compact-respin-checks: $$check"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$check > $(CRESPIN_CHECKS_DIR)/log/$$check.log 2>&1; then result=PASS; else result=FAIL; status=1; fi; \
	  tail -n 5 $(CRESPIN_CHECKS_DIR)/log/$$check.log | sed 's/^/  /'; \
	  echo "$$check $$result $$(( $$(date +%s) - start )) s" >> $(CRESPIN_CHECKS_DIR)/summary.txt; \
	done; \
	echo "compact-respin-checks: results of $(CRESPIN_CHECK_DB)"; \
	sed 's/^/compact-respin-checks: /' $(CRESPIN_CHECKS_DIR)/summary.txt; \
	exit $$status

compact-respin-checks-selftest: compact-respin-check-floorplan-selftest compact-respin-clock-targets-selftest compact-respin-spare-spacing-selftest \
  compact-respin-abstract-selftest compact-respin-drc-windows-selftest compact-respin-macro-congestion-selftest respin-macro-rows-selftest \
  hold-buffers-selftest compact-respin-band-bars-selftest compact-respin-trunk-resistance-selftest \
  compact-respin-flow-layer-rc-selftest compact-respin-macro-checks-selftest

# Floorplan and scan targets of a database into a folder, with the derivative's utilization rule from its flow
# settings: database, folder, other settings
crespin_check_floorplan = $(CRESPIN_CHECK_FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
  RUN_LOG_NAME_STEM=check_floorplan HEATHFIELD_CHECK_ODB=$(1) HEATHFIELD_CHAINS_STITCHED=1 \
  RESULTS_DIR=$(2) REPORTS_DIR=$(2) LOG_DIR=$(2) OBJECTS_DIR=$(2) $(3)

CRESPIN_CHECK_PLACED_FLOORPLAN_DIR = $(CURDIR)/$(CRESPIN_CHECKS_DIR)/floorplan_placed
compact-respin-check-floorplan-placed:
	@$(call crespin_check_inputs,$(CRESPIN_CHECK_PLACED_DB))
	rm -rf $(CRESPIN_CHECK_PLACED_FLOORPLAN_DIR)
	mkdir -p $(CRESPIN_CHECK_PLACED_FLOORPLAN_DIR)
	$(call crespin_check_floorplan,$(CRESPIN_CHECK_PLACED_DB),$(CRESPIN_CHECK_PLACED_FLOORPLAN_DIR))

# The same targets on the final database, with the fill cells taken out first, held to the routed ceiling
CRESPIN_ROUTED_CEILING = $(shell awk -F' = ' '/^export HEATHFIELD_ROUTED_UTILIZATION_CEILING/ {print $$2}' flow/compact/config.mk)
CRESPIN_CHECK_FLOORPLAN_DIR = $(CURDIR)/$(CRESPIN_CHECKS_DIR)/floorplan
compact-respin-check-floorplan:
	@$(call crespin_check_inputs,$(CRESPIN_CHECK_DB))
	rm -rf $(CRESPIN_CHECK_FLOORPLAN_DIR)
	mkdir -p $(CRESPIN_CHECK_FLOORPLAN_DIR)
	DATABASE=$(CRESPIN_CHECK_DB) UNFILLED=$(CRESPIN_CHECK_FLOORPLAN_DIR)/unfilled.odb \
	$(TIMER) -threads $(CHECK_THREADS) scripts/remove_fill.tcl 2>&1 | tee $(CRESPIN_CHECK_FLOORPLAN_DIR)/remove_fill.log; \
	  test $${PIPESTATUS[0]} -eq 0
	test -n "$(CRESPIN_ROUTED_CEILING)"
	$(call crespin_check_floorplan,$(CRESPIN_CHECK_FLOORPLAN_DIR)/unfilled.odb,$(CRESPIN_CHECK_FLOORPLAN_DIR),\
	  HEATHFIELD_UTILIZATION_CEILING=$(CRESPIN_ROUTED_CEILING))

# The check must fail on the placed database on utilization alone with the ceiling at 40% and with the start at 70%,
# on the core inset alone with the core shifted east by a site, on the core inset and whole rows with the core's top
# half a row lower, on the payload region with the payload macro moved west, where the cells that it now covers
# also fail the keep-out, and on the grid layers with a 5 um M8 strap over a bank macro, which release 3.2's grid
# (M1, M2 and M9) does not have
CRESPIN_FLOORPLAN_SELFTEST = $(CURDIR)/$(CRESPIN_CHECKS_DIR)/selftest/floorplan
crespin_floorplan_failed = grep "^FAIL " $(CRESPIN_FLOORPLAN_SELFTEST)/$(1)/check_floorplan.log | cut -d: -f1 | cut -d' ' -f2 | \
  sort | xargs

# Run the check on a bad input and hold it to the checks that must fail: case, database, failing checks, settings
define crespin_floorplan_case
	@echo "compact-respin-check-floorplan-selftest: $(1)"
	rm -rf $(CRESPIN_FLOORPLAN_SELFTEST)/$(1)
	mkdir -p $(CRESPIN_FLOORPLAN_SELFTEST)/$(1)
	if $(call crespin_check_floorplan,$(2),$(CRESPIN_FLOORPLAN_SELFTEST)/$(1),$(4)) \
	    > $(CRESPIN_FLOORPLAN_SELFTEST)/$(1)/run.log 2>&1; then \
	  echo "compact-respin-check-floorplan-selftest: FAIL, $(1) passed"; exit 1; \
	fi
	grep "^FAIL " $(CRESPIN_FLOORPLAN_SELFTEST)/$(1)/check_floorplan.log
	test "$$($(call crespin_floorplan_failed,$(1)))" = "$(3)" || \
	  { echo "compact-respin-check-floorplan-selftest: FAIL, $(1) failed on $$($(call crespin_floorplan_failed,$(1))), not $(3)"; exit 1; }
endef

# Write a bad copy of the placed database: case
define crespin_floorplan_bad_input
	mkdir -p $(CRESPIN_FLOORPLAN_SELFTEST)/inputs
	DATABASE=$(CRESPIN_CHECK_PLACED_DB) OUTPUT=$(CRESPIN_FLOORPLAN_SELFTEST)/inputs/$(1).odb CASE=$(1) \
	  $(TIMER) -threads $(CHECK_THREADS) tests/cases/compact_floorplan_bad_input.tcl 2>&1 | \
	  tee $(CRESPIN_FLOORPLAN_SELFTEST)/inputs/$(1).log; test $${PIPESTATUS[0]} -eq 0
endef

compact-respin-check-floorplan-selftest:
	@$(call crespin_check_inputs,$(CRESPIN_CHECK_PLACED_DB))
	rm -rf $(CRESPIN_FLOORPLAN_SELFTEST)
	$(call crespin_floorplan_case,utilization_ceiling,$(CRESPIN_CHECK_PLACED_DB),utilization,HEATHFIELD_UTILIZATION_CEILING=40)
	grep "^FAIL utilization: .* ceiling 40%" $(CRESPIN_FLOORPLAN_SELFTEST)/utilization_ceiling/check_floorplan.log
	$(call crespin_floorplan_case,utilization_start,$(CRESPIN_CHECK_PLACED_DB),utilization,HEATHFIELD_UTILIZATION_START=70)
	grep "^FAIL utilization: .* start 70% less 4 points" $(CRESPIN_FLOORPLAN_SELFTEST)/utilization_start/check_floorplan.log
	$(call crespin_floorplan_bad_input,core_shifted)
	$(call crespin_floorplan_case,core_shifted,$(CRESPIN_FLOORPLAN_SELFTEST)/inputs/core_shifted.odb,core_inset)
	$(call crespin_floorplan_bad_input,core_short)
	$(call crespin_floorplan_case,core_short,$(CRESPIN_FLOORPLAN_SELFTEST)/inputs/core_short.odb,core_inset whole_rows)
	$(call crespin_floorplan_bad_input,payload_west)
	$(call crespin_floorplan_case,payload_west,$(CRESPIN_FLOORPLAN_SELFTEST)/inputs/payload_west.odb,keepout payload)
	$(call crespin_floorplan_bad_input,m8_strap)
	$(call crespin_floorplan_case,m8_strap,$(CRESPIN_FLOORPLAN_SELFTEST)/inputs/m8_strap.odb,grid_layers)
	rm -f $(CRESPIN_FLOORPLAN_SELFTEST)/inputs/*.odb
	@echo "compact-respin-check-floorplan-selftest: PASS, the placement failed on utilization above a 40% ceiling and below a" \
	  "70% start, on the core inset, on whole rows, on the payload region and on the grid layers with an M8 strap"

# Setup WNS of each stage against release 1.0's margins at 1176 ps
compact-respin-stage-margins:
	@$(call crespin_check_inputs,$(CRESPIN_TECH_DIR)/margins.tcl $(CRESPIN_REPORTS)/stage_route.txt)
	mkdir -p $(CRESPIN_CHECKS_DIR)/stage_margins
	tclsh scripts/stage_margins.tcl $(CRESPIN_TECH_DIR)/margins.tcl $(CRESPIN_REPORTS) \
	  $(CRESPIN_CHECKS_DIR)/stage_margins/stage_margins.txt 2>&1 | tee $(CRESPIN_CHECKS_DIR)/stage_margins/check.log; \
	  test $${PIPESTATUS[0]} -eq 0

# Shift a pattern through every chain of the final netlist, by the flow's chain record
compact-respin-scan-shift:
	@$(call crespin_check_inputs,$(CRESPIN_CHECK_NETLIST) $(CRESPIN_CHECK_CHAINS))
	mkdir -p $(CRESPIN_CHECKS_DIR)/scan_shift
	tclsh scripts/scan_shift.tcl $(CRESPIN_CHECK_NETLIST) $(CRESPIN_CHECK_CHAINS) $(CRESPIN_CHECKS_DIR)/scan_shift/routed \
	  $(SCAN_CELL_MODELS) "$(SCAN_MACRO_MODELS)" $(SCAN_SIMULATOR) 2>&1 | tee $(CRESPIN_CHECKS_DIR)/scan_shift/routed.log; \
	  test $${PIPESTATUS[0]} -eq 0

# Release 1.0 checks on release 3.2, by its inputs
# Each target hands its own values to the release 1.0 target that it depends on, so it must run in a make of its
# own, as compact-respin-checks runs it, and never beside that target.
CRESPIN_SHARED_CHECKS := compact-respin-reset-xcheck compact-respin-reset-xcheck-netlist compact-respin-reset-xcheck-final \
  compact-respin-vt-share-synth compact-respin-vt-share-place compact-respin-vt-share-final compact-respin-routing-density \
  compact-respin-rc-correlation compact-respin-slack-correlation compact-respin-channel-use
$(CRESPIN_SHARED_CHECKS): CHECKS_DIR = $(CRESPIN_CHECKS_DIR)

# Control outputs known from the first cycle in reset, on the fairness sources, the synthesis and the final netlist
compact-respin-reset-xcheck: CHECK_SOURCES = $(CRESPIN_SOURCES)
compact-respin-reset-xcheck: $(FAIRNESS_DIR)/sources.stamp reset-xcheck

compact-respin-reset-xcheck-netlist: CHECK_NETLIST = $(CRESPIN_CHECK_SYNTH)
compact-respin-reset-xcheck-netlist: reset-xcheck-netlist

compact-respin-reset-xcheck-final: CHECK_FINAL_NETLIST = $(CRESPIN_CHECK_NETLIST)
compact-respin-reset-xcheck-final: reset-xcheck-final

# SLVT share of the synthesis, the placement and the final layout
compact-respin-vt-share-synth: CHECK_NETLIST = $(CRESPIN_CHECK_SYNTH)
compact-respin-vt-share-synth: vt-share-synth

compact-respin-vt-share-place: CHECK_PLACED = $(CRESPIN_CHECK_PLACED_DEF)
compact-respin-vt-share-place: vt-share-place

compact-respin-vt-share-final: CHECK_ROUTED_DEF = $(CRESPIN_CHECK_DEF)
compact-respin-vt-share-final: vt-share-final

# Measure release 3.2's layout of commit 6a50fea (run 52) into the density table that release 3.2's technology set-up
# reads. That layout has release 3.2's outline, bands and netlist but for the park rule, and a set-up on release 3.0's
# density put the flow's M5 capacitance 9.4% over extraction of a layout of the mended netlist. Build commit 6a50fea
# with make respin-3.2 and give its final DEF as CRESPIN_DENSITY_DEF; the DEF is held to that commit's record.
CRESPIN_DENSITY_DEF ?=
CRESPIN_DENSITY_SHA256 := e64fb71cb4627a429f08d31b2cd9281a1d97038c4993ed8d25bdafa0674531dc
.PHONY: compact-respin-density-table
compact-respin-density-table:
	@test -n "$(CRESPIN_DENSITY_DEF)" && test -f "$(CRESPIN_DENSITY_DEF)" || \
	  { echo "compact-respin-density-table: FAIL, set CRESPIN_DENSITY_DEF to the final DEF of commit 6a50fea"; exit 1; }
	@test "$$(sha256sum $(CRESPIN_DENSITY_DEF) | cut -d' ' -f1)" = $(CRESPIN_DENSITY_SHA256) || \
	  { echo "compact-respin-density-table: FAIL, $(CRESPIN_DENSITY_DEF) is not the final DEF of commit 6a50fea"; exit 1; }
	$(MAKE) --no-print-directory routing-density CHECK_ROUTED_DEF=$(CRESPIN_DENSITY_DEF) \
	  CHECKS_DIR=$(CRESPIN_CHECKS_DIR)/density_table ROUTING_DENSITY_TABLE=$(CRESPIN_DENSITY_TABLE) \
	  ROUTING_DENSITY_RUN="release 3.2's final layout of commit 6a50fea, run 52 (6_final.def sha256 $$(sha256sum $(CRESPIN_DENSITY_DEF) | cut -c1-16))"

# Routing density of release 3.2's routed nets, and the layer RC that the technology set-up derives from it
# The set-up reads the density table beside its own script, so a copy of the script runs beside the table of this
# layout. The flow itself reads the set-up built on run 52's density (build/compact_respin/tech/layer_rc.tcl), and
# the capacitance of both is listed side by side.
CRESPIN_LAYER_RC_DIR = $(CRESPIN_CHECKS_DIR)/layer_rc
CRESPIN_LAYER_RC = $(CRESPIN_LAYER_RC_DIR)/layer_rc.tcl
crespin_layer_capacitance = awk '$$1 == "set_layer_rc" {print $$3, $$7}' $(1)

compact-respin-routing-density: CHECK_ROUTED_DEF = $(CRESPIN_CHECK_DEF)
compact-respin-routing-density: ROUTING_DENSITY_RUN = the release 3.2 layout in build/flow
compact-respin-routing-density: routing-density
	rm -rf $(CRESPIN_LAYER_RC_DIR)
	mkdir -p $(CRESPIN_LAYER_RC_DIR)
	cp tech/setup.tcl $(CRESPIN_LAYER_RC_DIR)/setup.tcl
	cp $(ROUTING_DENSITY_TABLE) $(CRESPIN_LAYER_RC_DIR)/routing_density.txt
	tclsh $(CRESPIN_LAYER_RC_DIR)/setup.tcl $(CRESPIN_LAYER_RC_DIR) $(CRESPIN_SDC) 2>&1 | tee $(CRESPIN_LAYER_RC_DIR)/setup.log; \
	  test $${PIPESTATUS[0]} -eq 0
	@join <($(call crespin_layer_capacitance,$(CRESPIN_LAYER_RC))) <($(call crespin_layer_capacitance,$(CRESPIN_TECH_DIR)/layer_rc.tcl)) | \
	  awk '{printf "compact-respin-routing-density: %s C %.4f fF/um from this layout, %.4f fF/um in the flow (%+.1f%%)\n", \
	    $$1, $$2, $$3, 100 * ($$2 / $$3 - 1)}'
	test $$(grep -c "^set_layer_rc" $(CRESPIN_LAYER_RC)) -eq 6

$(CRESPIN_LAYER_RC): $(CRESPIN_CHECK_DEF) tech/setup.tcl
	$(MAKE) --no-print-directory compact-respin-routing-density

# Layer RC of the flow's technology set-up, which the logs of placement, clock tree and global route must name, and
# which must come from release 3.2's density table
CRESPIN_FLOW_LAYER_RC = $(CRESPIN_TECH_DIR)/layer_rc.tcl
.PHONY: compact-respin-flow-layer-rc
compact-respin-flow-layer-rc:
	python3 scripts/flow_layer_rc.py check --logs $(CRESPIN_LOGS) --layer-rc $(CRESPIN_FLOW_LAYER_RC) \
	  --density $(CRESPIN_DENSITY_TABLE)

# The check must fail on the layer RC re-derived from this layout, which the flow did not read, on the flow's logs
# with global route reading the platform's own layer RC, and on release 3.0's layout and layer RC, which come from
# release 1.0's density table
CRESPIN_FLOW_LAYER_RC_SELFTEST = $(CRESPIN_CHECKS_DIR)/flow_layer_rc_selftest
.PHONY: compact-respin-flow-layer-rc-selftest
compact-respin-flow-layer-rc-selftest: $(CRESPIN_LAYER_RC)
	@$(call crespin_check_inputs,$(CRESPIN_FLOW_LAYER_RC) $(COMPACT_TECH_DIR)/layer_rc.tcl)
	rm -rf $(CRESPIN_FLOW_LAYER_RC_SELFTEST)
	mkdir -p $(CRESPIN_FLOW_LAYER_RC_SELFTEST)/logs
	if python3 scripts/flow_layer_rc.py check --logs $(CRESPIN_LOGS) --layer-rc $(CRESPIN_LAYER_RC) \
	    > $(CRESPIN_FLOW_LAYER_RC_SELFTEST)/rederived.log 2>&1; then \
	  echo "compact-respin-flow-layer-rc-selftest: FAIL, the re-derived layer RC passed"; exit 1; \
	fi
	grep "^flow_layer_rc: FAIL the flow read .*, which is not $(CRESPIN_LAYER_RC)$$" $(CRESPIN_FLOW_LAYER_RC_SELFTEST)/rederived.log
	cp $(CRESPIN_LOGS)/*.log $(CRESPIN_FLOW_LAYER_RC_SELFTEST)/logs/
	sed -i 's|^source \S*/layer_rc\.tcl$$|source $(FLOW_HOME)/platforms/asap7/setRC.tcl|' $(CRESPIN_FLOW_LAYER_RC_SELFTEST)/logs/5_1_grt.log
	if python3 scripts/flow_layer_rc.py check --logs $(CRESPIN_FLOW_LAYER_RC_SELFTEST)/logs --layer-rc $(CRESPIN_FLOW_LAYER_RC) \
	    > $(CRESPIN_FLOW_LAYER_RC_SELFTEST)/platform.log 2>&1; then \
	  echo "compact-respin-flow-layer-rc-selftest: FAIL, global route on the platform's layer RC passed"; exit 1; \
	fi
	grep "^flow_layer_rc: FAIL the flow read .*/setRC.tcl, which is not" $(CRESPIN_FLOW_LAYER_RC_SELFTEST)/platform.log
	if python3 scripts/flow_layer_rc.py check --logs $(COMPACT_LOGS) --layer-rc $(COMPACT_TECH_DIR)/layer_rc.tcl \
	    --density $(CRESPIN_DENSITY_TABLE) > $(CRESPIN_FLOW_LAYER_RC_SELFTEST)/density.log 2>&1; then \
	  echo "compact-respin-flow-layer-rc-selftest: FAIL, release 3.0's layer RC passed on release 3.2's density table"; exit 1; \
	fi
	grep "^flow_layer_rc: FAIL .* was not derived from $(CRESPIN_DENSITY_TABLE)" $(CRESPIN_FLOW_LAYER_RC_SELFTEST)/density.log
	@echo "compact-respin-flow-layer-rc-selftest: PASS, the re-derived layer RC, the platform's at global route and" \
	  "release 1.0's density table failed"

# The flow's layer RC against extraction of release 3.2's routed nets, with the layer RC that this layout's own
# density gives printed beside it for comparison and not judged
compact-respin-rc-correlation: compact-respin-flow-layer-rc $(CRESPIN_LAYER_RC)
	@status=0; \
	$(MAKE) --no-print-directory rc-correlation CHECK_ROUTED_DEF=$(CRESPIN_CHECK_DEF) CHECK_LAYER_RC=$(CRESPIN_FLOW_LAYER_RC) \
	  CHECKS_DIR=$(CHECKS_DIR) || status=1; \
	python3 scripts/flow_layer_rc.py compare --check-log $(CHECKS_DIR)/rc_correlation/check.log \
	  --judged $(CRESPIN_FLOW_LAYER_RC) --rederived $(CRESPIN_LAYER_RC) || status=1; \
	exit $$status

# Estimated against extracted slack, whose bar is 5% of the 1176 ps period of release 1.0's constraints
# The estimate is timed on the layer RC that the flow estimated with, which its stage logs must name, unless
# CRESPIN_SLACK_LAYER_RC names another.
CRESPIN_SLACK_LAYER_RC ?= $(CRESPIN_TECH_DIR)/layer_rc.tcl
compact-respin-slack-correlation: CHECK_ROUTED_DB = $(CRESPIN_CHECK_ROUTED_DB)
compact-respin-slack-correlation: CHECK_ROUTED_DEF = $(CRESPIN_CHECK_DEF)
compact-respin-slack-correlation: CHECK_LAYER_RC = $(CRESPIN_SLACK_LAYER_RC)
compact-respin-slack-correlation: CHECK_SDC = $(CRESPIN_SDC)
compact-respin-slack-correlation: compact-respin-flow-layer-rc slack-correlation

# Channels between the macros on the final database
compact-respin-channel-use: CHECK_FINAL_DB = $(CRESPIN_CHECK_DB)
compact-respin-channel-use: CHECK_ROUTE_ADJUSTMENT = flow/compact_respin/route_adjustment.tcl
compact-respin-channel-use: channel-use

# Placed netlist against the fairness sources
compact-respin-eq-placed: EQ_PLACED_DATABASE = $(CRESPIN_CHECK_PLACED_DB)
compact-respin-eq-placed: EQ_PLACED_SYNTH_DIR = $(CRESPIN_SYNTH_DIR)
compact-respin-eq-placed: EQ_PLACED_SOURCES = $(CRESPIN_SOURCES)
compact-respin-eq-placed: EQ_PLACED_DIR = $(realpath build)/compact_respin/checks/eq_placed
compact-respin-eq-placed: $(FAIRNESS_DIR)/sources.stamp eq-placed

# Hand-off views of the final database in both modes at SS, TT and FF, and their Liberty check
# The targets hand their values to the release 1.0 targets, so each must run in a make of its own.
compact-respin-views: VIEWS_DATABASE = $(CRESPIN_CHECK_DB)
compact-respin-views: VIEWS_GDS = $(CRESPIN_CHECK_GDS)
compact-respin-views: VIEWS_DIR = $(CRESPIN_VIEWS_DIR)
compact-respin-views: VIEWS_SDC_DIR = $(patsubst %/,%,$(dir $(CRESPIN_SDC)))
compact-respin-views: views

compact-respin-liberty-check: LIBERTY_CHECK_VIEWS = $(CRESPIN_VIEWS_DIR)
compact-respin-liberty-check: LIBERTY_CHECK_DIR = $(CRESPIN_CHECKS_DIR)/liberty
compact-respin-liberty-check: liberty-check

# Setup and hold check values at a bank macro's and the payload macro's write data, in both modes at SS and FF, in
# the router's timer and in sign-off's, each held to the macro view's value raised by 10%
# The values do not depend on the wires, so the synthesized netlist serves, with ideal clocks. A final DEF can
# be named instead, with its SPEF.
CRESPIN_MACRO_CHECK_PINS = u_bank0.u_sram0.g_128x64.u_macro/wdata_in[0] u_issue_buffer.u_payload.g_32x46.u_macro/wdata_in[0]
CRESPIN_MACRO_CHECK_DESIGN ?= $(CRESPIN_CHECK_SYNTH)
CRESPIN_MACRO_CHECK_SPEF ?=
CRESPIN_MACRO_CHECK_DIR = $(CRESPIN_CHECKS_DIR)/macro_checks
CRESPIN_MACRO_CHECK_TIMER_router = $(TIMER)
CRESPIN_MACRO_CHECK_TIMER_signoff = openroad -exit -no_splash -no_init
CRESPIN_MACRO_CHECK_JUDGE = python3 scripts/macro_checks.py --factor 1.10 \
  --liberty $(KIT_LIB)/fakeregfile_128x64.lib --liberty $(KIT_LIB)/fakeregfile_32x46.lib \
  --pins $(foreach pin,$(CRESPIN_MACRO_CHECK_PINS),'$(pin)') --modes func shift --corners SS FF

# Time one mode at one corner in one timer: timer, mode, corner, constraints folder, output folder
crespin_macro_check_session = DESIGN=$(CRESPIN_MACRO_CHECK_DESIGN) SPEF=$(CRESPIN_MACRO_CHECK_SPEF) \
  LIBERTY="$(call view_mode_libraries,$(2),$(3),$(5))" SDC=$(4)/$(2).sdc MODE=$(2) CORNER=$(shell echo $(3) | tr a-z A-Z) \
  PINS="$(CRESPIN_MACRO_CHECK_PINS)" REPORT=$(5)/$(1)_$(2)_$(3).rpt THREADS=$(CHECK_THREADS) \
  $(CRESPIN_MACRO_CHECK_TIMER_$(1)) scripts/macro_checks.tcl > $(5)/$(1)_$(2)_$(3).log 2>&1 || \
  { tail -n 3 $(5)/$(1)_$(2)_$(3).log; status=1; };

# Write the shift mode's copies of the sequential libraries into a folder's work/liberty, as the views do
# The clock gates' when condition is taken out, since sign-off's timer otherwise passes no clock through a gate whose
# SE is held at 1.
define crespin_shift_libraries
	mkdir -p $(1)/work/liberty
	$(foreach library,$(VIEWS_SHIFT_SEQUENTIAL),\
	  zcat -f $(library) | sed '/timing_type : combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d}' \
	    > $(1)/work/liberty/$(patsubst %.gz,%,$(notdir $(library))) && \
	  ! cmp -s <(zcat -f $(library)) $(1)/work/liberty/$(patsubst %.gz,%,$(notdir $(library)))$(newline))
endef

# Time every session and judge each timer's values: constraints folder, output folder
define crespin_macro_checks
	@$(call crespin_check_inputs,$(CRESPIN_MACRO_CHECK_DESIGN) $(1)/func.sdc $(1)/shift.sdc)
	rm -rf $(2)
	$(call crespin_shift_libraries,$(2))
	@status=0; \
	$(foreach timer,router signoff,$(foreach mode,func shift,$(foreach corner,ss ff,\
	  echo "compact-respin-macro-checks: $(timer)'s timer, $(mode) mode at $(corner), $(1)/$(mode).sdc"; \
	  $(call crespin_macro_check_session,$(timer),$(mode),$(corner),$(1),$(2))))) \
	for timer in router signoff; do \
	  echo "compact-respin-macro-checks: values in the $$timer's timer"; \
	  $(CRESPIN_MACRO_CHECK_JUDGE) --logs $(2)/$${timer}_*.log 2>&1 | tee $(2)/$${timer}_judged.txt; \
	  test $${PIPESTATUS[0]} -eq 0 || status=1; \
	done; \
	exit $$status
endef

.PHONY: compact-respin-macro-checks compact-respin-macro-checks-selftest
compact-respin-macro-checks:
	$(call crespin_macro_checks,$(patsubst %/,%,$(dir $(CRESPIN_SDC))),$(CRESPIN_MACRO_CHECK_DIR))

# The check must fail on the shared constraints, which derate the macros' delays and leave their checks at the view's
# 50 ps, on every value in both timers
CRESPIN_MACRO_CHECK_SELFTEST = $(CRESPIN_CHECKS_DIR)/macro_checks_selftest
compact-respin-macro-checks-selftest:
	mkdir -p $(CRESPIN_CHECKS_DIR)
	if $(MAKE) --no-print-directory compact-respin-macro-checks CRESPIN_SDC=constraints/func.sdc \
	    CRESPIN_MACRO_CHECK_DIR=$(CRESPIN_MACRO_CHECK_SELFTEST) > $(CRESPIN_CHECKS_DIR)/macro_checks_selftest.log 2>&1; then \
	  echo "compact-respin-macro-checks-selftest: FAIL, the shared constraints passed"; exit 1; \
	fi
	for timer in router signoff; do \
	  grep "^macro_checks: FAIL 32 check values" $(CRESPIN_MACRO_CHECK_SELFTEST)/$${timer}_judged.txt || \
	    { echo "compact-respin-macro-checks-selftest: FAIL, the $$timer's timer did not miss all 32 values"; exit 1; }; \
	  test $$(grep -c "^macro_checks: .* 50.00 ps, view 50.00 ps times 1.10 is 55.00 ps: MISS$$" \
	    $(CRESPIN_MACRO_CHECK_SELFTEST)/$${timer}_judged.txt) -eq 32 || \
	    { echo "compact-respin-macro-checks-selftest: FAIL, the $$timer's timer did not read 50 ps on all 32"; exit 1; }; \
	done
	@echo "compact-respin-macro-checks-selftest: PASS, the shared constraints read 50 ps against 55 ps on all 32 values" \
	  "in both timers"

# Setup and hold of the final layout in both modes at SS and FF with the flow's SPEF, each mode and corner in a
# session of its own as sign-off times them, with the figures at the macro inputs and every endpoint that misses hold
# It is a report and judges no limit. Give CRESPIN_MODE_TIMING_SDC_DIR=constraints to time the shared constraints.
CRESPIN_MODE_TIMING_SDC_DIR ?= $(patsubst %/,%,$(dir $(CRESPIN_SDC)))
CRESPIN_MODE_TIMING_DB ?= $(CRESPIN_CHECK_DB)
CRESPIN_MODE_TIMING_SPEF ?= $(dir $(CRESPIN_MODE_TIMING_DB))6_final.spef
CRESPIN_MODE_TIMING_DIR ?= $(CRESPIN_CHECKS_DIR)/mode_timing
.PHONY: compact-respin-mode-timing
compact-respin-mode-timing:
	@$(call crespin_check_inputs,$(CRESPIN_MODE_TIMING_DB) $(CRESPIN_MODE_TIMING_SPEF) \
	  $(CRESPIN_MODE_TIMING_SDC_DIR)/func.sdc $(CRESPIN_MODE_TIMING_SDC_DIR)/shift.sdc)
	rm -rf $(CRESPIN_MODE_TIMING_DIR)
	$(call crespin_shift_libraries,$(CRESPIN_MODE_TIMING_DIR))
	@status=0; \
	$(foreach mode,func shift,$(foreach corner,ss ff,\
	  DATABASE=$(CRESPIN_MODE_TIMING_DB) SPEF=$(CRESPIN_MODE_TIMING_SPEF) \
	  LIBERTY="$(call view_mode_libraries,$(mode),$(corner),$(CRESPIN_MODE_TIMING_DIR))" \
	  SDC=$(CRESPIN_MODE_TIMING_SDC_DIR)/$(mode).sdc MODE=$(mode) CORNER=$(shell echo $(corner) | tr a-z A-Z) \
	  REPORT=$(CRESPIN_MODE_TIMING_DIR)/$(mode)_$(corner) THREADS=$(CHECK_THREADS) $(TIMER) scripts/mode_timing.tcl \
	  > $(CRESPIN_MODE_TIMING_DIR)/$(mode)_$(corner).log 2>&1 || status=1; \
	  grep "^mode_timing: " $(CRESPIN_MODE_TIMING_DIR)/$(mode)_$(corner).log;)) \
	exit $$status

# Clock tree targets at SS on the final layout, release 2.0's, with the latency below the last common point reported
# beside releases 3.0 and 1.3
# A final database is timed with the flow's SPEF beside it, and its wires are extracted here only where it has none.
CRESPIN_CLOCK_DIR = $(CRESPIN_CHECKS_DIR)/clock_targets
CRESPIN_CLOCK_OWN_SPEF = $(CRESPIN_CLOCK_DIR)/final.spef
CRESPIN_CLOCK_SPEF = $(or $(wildcard $(dir $(CRESPIN_CHECK_DB))6_final.spef),$(CRESPIN_CLOCK_OWN_SPEF))
crespin_clock_targets = DATABASE=$(1) SPEF=$(2) SDC=$(CRESPIN_SDC) LIBERTY="$(SS_LIBS)" \
  REPORTS=$(3) THREADS=$(CHECK_THREADS) INSERTION_LIMIT=$(4) PORT_SPREAD_LIMIT=30 UNSHARED_LIMIT=report \
  $(TIMER) scripts/clock_targets.tcl
crespin_clock_unshared = sed -n 's/^clock_targets: latency below the common pin on the \([0-9]*\) worst setup paths: /\1 paths, /p' $(1)
crespin_extract = mkdir -p $(dir $(2)) && LAYOUT=$(1) SPEF=$(2) THREADS=$(CHECK_THREADS) $(EXTRACTOR) \
  scripts/slack_correlation_extract.tcl 2>&1 | tee $(dir $(2))extract.log; test $${PIPESTATUS[0]} -eq 0

$(CRESPIN_CLOCK_OWN_SPEF): $(CRESPIN_CHECK_DEF)
	$(call crespin_extract,$<,$@)

compact-respin-clock-targets: $(CRESPIN_CLOCK_SPEF)
	@$(call crespin_check_inputs,$(CRESPIN_CHECK_DB))
	mkdir -p $(CRESPIN_CLOCK_DIR)
	@$(call crespin_clock_targets,$(CRESPIN_CHECK_DB),$(CRESPIN_CLOCK_SPEF),$(CRESPIN_CLOCK_DIR),300) 2>&1 | \
	  tee $(CRESPIN_CLOCK_DIR)/check.log; status=$${PIPESTATUS[0]}; \
	echo "compact-respin-clock-targets: latency below the last common point, release 3.2:" \
	  "$$($(call crespin_clock_unshared,$(CRESPIN_CLOCK_DIR)/check.log))"; \
	for release in 3.0 1.3; do \
	  log=$(CRESPIN_CLOCK_DIR)/release_$$release/check.log; \
	  if test -f $$log; then \
	    echo "compact-respin-clock-targets: latency below the last common point, release $$release:" \
	      "$$($(call crespin_clock_unshared,$$log)) ($$log)"; \
	  else \
	    echo "compact-respin-clock-targets: latency below the last common point, release $$release: not measured in this" \
	      "build, make compact-respin-clock-compare or compact-respin-clock-compare-1.3 writes $$log"; \
	  fi; \
	done; \
	exit $$status

# The same measurement on release 3.0's final layout, which release 3.2's build holds, for the comparison only: its
# mean insertion is reported against no limit (a limit of 1000 ps), with the flow's SPEF beside it
.PHONY: compact-respin-clock-compare
compact-respin-clock-compare:
	@$(call crespin_check_inputs,$(COMPACT_ECO_RESULTS)/6_final.odb $(COMPACT_ECO_RESULTS)/6_final.spef)
	mkdir -p $(CRESPIN_CLOCK_DIR)/release_3.0
	$(call crespin_clock_targets,$(COMPACT_ECO_RESULTS)/6_final.odb,$(COMPACT_ECO_RESULTS)/6_final.spef,$(CRESPIN_CLOCK_DIR)/release_3.0,1000) \
	  2>&1 | tee $(CRESPIN_CLOCK_DIR)/release_3.0/check.log; test $${PIPESTATUS[0]} -eq 0

# Release 1.3's layout is not part of release 3.2's build, so its measurement is a target of its own
.PHONY: compact-respin-clock-compare-1.3
compact-respin-clock-compare-1.3:
	@$(call crespin_check_inputs,$(RESPIN_ECO_RESULTS)/6_final.odb $(RESPIN_ECO_RESULTS)/6_final.spef)
	mkdir -p $(CRESPIN_CLOCK_DIR)/release_1.3
	$(call crespin_clock_targets,$(RESPIN_ECO_RESULTS)/6_final.odb,$(RESPIN_ECO_RESULTS)/6_final.spef,$(CRESPIN_CLOCK_DIR)/release_1.3,1000) \
	  2>&1 | tee $(CRESPIN_CLOCK_DIR)/release_1.3/check.log; test $${PIPESTATUS[0]} -eq 0

# The targets must fail on release 3.2 on its mean insertion alone once that limit is 200 ps, with the latency
# below the common point reported and not judged
CRESPIN_CLOCK_SELFTEST = $(CRESPIN_CLOCK_DIR)/selftest
compact-respin-clock-targets-selftest: $(CRESPIN_CLOCK_SPEF)
	@$(call crespin_check_inputs,$(CRESPIN_CHECK_DB))
	rm -rf $(CRESPIN_CLOCK_SELFTEST)
	mkdir -p $(CRESPIN_CLOCK_SELFTEST)
	if $(call crespin_clock_targets,$(CRESPIN_CHECK_DB),$(CRESPIN_CLOCK_SPEF),$(CRESPIN_CLOCK_SELFTEST),200) > $(CRESPIN_CLOCK_SELFTEST)/check.log 2>&1; then \
	  echo "compact-respin-clock-targets-selftest: FAIL, release 3.2 passed a 200 ps mean insertion"; exit 1; \
	fi
	grep "^clock_targets: MISS mean insertion [0-9.]* ps is above 200 ps" $(CRESPIN_CLOCK_SELFTEST)/check.log
	grep "^clock_targets: latency below the common pin [0-9.]* ps is reported, not judged" $(CRESPIN_CLOCK_SELFTEST)/check.log
	grep "^clock_targets: FAIL mean insertion over target$$" $(CRESPIN_CLOCK_SELFTEST)/check.log
	test $$(grep -c "^clock_targets: MISS" $(CRESPIN_CLOCK_SELFTEST)/check.log) -eq 1
	@echo "compact-respin-clock-targets-selftest: PASS, release 3.2 failed on its mean insertion alone, the latency below" \
	  "the common point reported"

# Spare cell spacing, share, ties and kinds of the final layout
compact-respin-spare-spacing:
	@$(call crespin_check_inputs,$(CRESPIN_CHECK_DEF))
	mkdir -p $(CRESPIN_CHECKS_DIR)/spare_spacing
	python3 scripts/spare_spacing.py $(CRESPIN_CHECK_DEF) 2>&1 | tee $(CRESPIN_CHECKS_DIR)/spare_spacing/check.log; \
	  test $${PIPESTATUS[0]} -eq 0

# The check must fail on the placed layout with two neighbouring groups taken out and one spare flop's SI on a
# functional net
CRESPIN_SPARE_SELFTEST = $(CRESPIN_CHECKS_DIR)/spare_spacing/selftest
compact-respin-spare-spacing-selftest:
	@$(call crespin_check_inputs,$(CRESPIN_CHECK_PLACED_DEF))
	rm -rf $(CRESPIN_SPARE_SELFTEST)
	mkdir -p $(CRESPIN_SPARE_SELFTEST)
	python3 tests/cases/spare_spacing_bad.py $(CRESPIN_CHECK_PLACED_DEF) $(CRESPIN_SPARE_SELFTEST)/bad.def 1 2 0
	if python3 scripts/spare_spacing.py $(CRESPIN_SPARE_SELFTEST)/bad.def > $(CRESPIN_SPARE_SELFTEST)/check.log 2>&1; then \
	  echo "compact-respin-spare-spacing-selftest: FAIL, the bad input passed"; exit 1; \
	fi
	rm -f $(CRESPIN_SPARE_SELFTEST)/bad.def
	grep "^spare_spacing: worst cell" $(CRESPIN_SPARE_SELFTEST)/check.log
	grep "^spare_spacing: MISS spacing: [0-9]* cells further than 25 um from a spare cell" $(CRESPIN_SPARE_SELFTEST)/check.log
	grep "^spare_spacing: MISS ties: 1 spare pins off their group's tie net or driving a net, 1 of them scan inputs" \
	  $(CRESPIN_SPARE_SELFTEST)/check.log
	@echo "compact-respin-spare-spacing-selftest: PASS, the bad input failed on the spacing and on the spare flop's scan input"

# Abstract against release 3.0's, the M9 supply pins included, whose views are written first where they are missing
CRESPIN_ABSTRACT = $(CRESPIN_VIEWS_DIR)/$(VIEWS_NAME).lef
CRESPIN_RELEASE_ABSTRACT = $(COMPACT_VIEWS_DIR)/$(VIEWS_NAME).lef
compact-respin-abstract:
	@$(call crespin_check_inputs,$(CRESPIN_ABSTRACT))
	test -f $(CRESPIN_RELEASE_ABSTRACT) || $(MAKE) --no-print-directory compact-views
	mkdir -p $(CRESPIN_CHECKS_DIR)/abstract
	python3 scripts/abstract_compare.py --name "release 3.2" --reference "release 3.0" \
	  $(CRESPIN_ABSTRACT) $(CRESPIN_RELEASE_ABSTRACT) 2>&1 | tee $(CRESPIN_CHECKS_DIR)/abstract/check.log; \
	  test $${PIPESTATUS[0]} -eq 0

# The comparison must fail on release 3.2's abstract with its M9 straps moved by half their pitch, which puts the
# chip's VDD vias on VSS, and with one signal pin moved by 144 nm along its edge
CRESPIN_ABSTRACT_SELFTEST = $(CRESPIN_CHECKS_DIR)/abstract/selftest
compact-respin-abstract-selftest:
	@$(call crespin_check_inputs,$(CRESPIN_ABSTRACT) $(CRESPIN_RELEASE_ABSTRACT))
	rm -rf $(CRESPIN_ABSTRACT_SELFTEST)
	mkdir -p $(CRESPIN_ABSTRACT_SELFTEST)
	python3 tests/cases/abstract_bad.py $(CRESPIN_ABSTRACT) $(CRESPIN_ABSTRACT_SELFTEST)/straps.lef VDD,VSS M9 1.5
	if python3 scripts/abstract_compare.py --name "release 3.2" --reference "release 3.0" \
	    $(CRESPIN_ABSTRACT_SELFTEST)/straps.lef $(CRESPIN_RELEASE_ABSTRACT) > $(CRESPIN_ABSTRACT_SELFTEST)/straps.log 2>&1; then \
	  echo "compact-respin-abstract-selftest: FAIL, the moved straps passed"; exit 1; \
	fi
	grep "^abstract_compare: MISS supply pins" $(CRESPIN_ABSTRACT_SELFTEST)/straps.log
	grep "^abstract_compare: signal pins: equal" $(CRESPIN_ABSTRACT_SELFTEST)/straps.log
	python3 tests/cases/abstract_bad.py $(CRESPIN_ABSTRACT) $(CRESPIN_ABSTRACT_SELFTEST)/pin.lef "inst_data[3]" M5 0.144
	if python3 scripts/abstract_compare.py --name "release 3.2" --reference "release 3.0" \
	    $(CRESPIN_ABSTRACT_SELFTEST)/pin.lef $(CRESPIN_RELEASE_ABSTRACT) > $(CRESPIN_ABSTRACT_SELFTEST)/pin.log 2>&1; then \
	  echo "compact-respin-abstract-selftest: FAIL, the moved signal pin passed"; exit 1; \
	fi
	grep "^abstract_compare: MISS signal pins" $(CRESPIN_ABSTRACT_SELFTEST)/pin.log
	grep "^abstract_compare: supply pins: equal" $(CRESPIN_ABSTRACT_SELFTEST)/pin.log
	@echo "compact-respin-abstract-selftest: PASS, the moved straps failed on the supply pins and the moved pin on the signal pins"

# Seeded DRC draws, one sign-off run at a time, until release 3.2's draws cover 93.5% of the die's 200 windows
# (release 1.1's share); the windows never drawn are listed
# A finished draw of the same configuration on the same GDS is read again, not run, and CRESPIN_DRC_ALSO can name
# finished sign-off runs of that GDS, whose unseeded draws count too.
CRESPIN_DRC_SHARE ?= 0.935
CRESPIN_DRC_DRAWS ?= 60
CRESPIN_DRC_CORES ?= $(CHECK_THREADS)
CRESPIN_DRC_JOBS ?= 1
CRESPIN_DRC_ALSO ?=
CRESPIN_DRC_DIR = $(CRESPIN_CHECKS_DIR)/drc_windows
compact-respin-drc-windows:
	@$(call crespin_check_inputs,$(CRESPIN_CHECK_GDS))
	mkdir -p $(CRESPIN_DRC_DIR)
	$(DRC_WINDOWS_PYTHON) scripts/drc_windows.py run --config $(CRESPIN_CONFIG) --share $(CRESPIN_DRC_SHARE) \
	  --draws $(CRESPIN_DRC_DRAWS) --jobs $(CRESPIN_DRC_JOBS) --cores $(CRESPIN_DRC_CORES) --out-prefix build/signoff/compact-respin-drc-seed- \
	  $(addprefix --also ,$(CRESPIN_DRC_ALSO)) --reuse --prune-clips --log $(CRESPIN_DRC_DIR)/draws.txt --table $(CRESPIN_DRC_DIR)/table.txt 2>&1 | \
	  tee $(CRESPIN_DRC_DIR)/run.log; test $${PIPESTATUS[0]} -eq 0

# The union of two draws, 82 of 231 windows, must pass a share of 35% and fail one of 36%
CRESPIN_DRC_SELFTEST = $(CRESPIN_DRC_DIR)/selftest
compact-respin-drc-windows-selftest:
	rm -rf $(CRESPIN_DRC_SELFTEST)
	mkdir -p $(CRESPIN_DRC_SELFTEST)
	grep -v "^draw label=seed-2 " tests/cases/drc_windows_broken_line.txt > $(CRESPIN_DRC_SELFTEST)/draws.txt
	$(DRC_WINDOWS_PYTHON) scripts/drc_windows.py union --share 0.35 $(CRESPIN_DRC_SELFTEST)/draws.txt \
	  $(CRESPIN_DRC_SELFTEST)/table_35.txt > $(CRESPIN_DRC_SELFTEST)/share_35.log 2>&1 || \
	  { cat $(CRESPIN_DRC_SELFTEST)/share_35.log; echo "compact-respin-drc-windows-selftest: FAIL, 82 windows missed a 35% share"; exit 1; }
	grep "^drc_windows: PASS, 82 of the 231 windows were checked, at least 81 (35.0%)" $(CRESPIN_DRC_SELFTEST)/share_35.log
	grep "^The draws must check at least 81 windows, 35.0% of 231.$$" $(CRESPIN_DRC_SELFTEST)/table_35.txt
	if $(DRC_WINDOWS_PYTHON) scripts/drc_windows.py union --share 0.36 $(CRESPIN_DRC_SELFTEST)/draws.txt \
	    $(CRESPIN_DRC_SELFTEST)/table_36.txt > $(CRESPIN_DRC_SELFTEST)/share_36.log 2>&1; then \
	  echo "compact-respin-drc-windows-selftest: FAIL, 82 windows passed a 36% share"; exit 1; \
	fi
	grep "^drc_windows: FAIL, 82 windows checked, fewer than 84 (36.0% of 231)" $(CRESPIN_DRC_SELFTEST)/share_36.log
	grep "^drc_windows: windows never drawn: 0 1 2 " $(CRESPIN_DRC_SELFTEST)/share_36.log
	@echo "compact-respin-drc-windows-selftest: PASS, 82 of 231 windows passed a 35% share and failed a 36% share"

# The flow's DRC deck with the die's 20 by 10 grid on every window that holds part of a macro (its pin-edge windows
# among them) and on every window that the seeded draws never reached; a marker in a rule that the draws report but
# do not judge (a stock rule) passes. The stock rules are the committed list and those that release 3.2's own draws
# report.
CRESPIN_DRC_STOCK = build/signoff/compact-respin-drc-seed-*/drc/violations.txt
.PHONY: compact-respin-drc-pin-edge
compact-respin-drc-pin-edge:
	@$(call crespin_check_inputs,$(CRESPIN_CHECK_GDS) $(CRESPIN_CHECK_DEF) $(CRESPIN_DRC_DIR)/draws.txt)
	$(DRC_WINDOWS_PYTHON) scripts/drc_windows.py union --share $(CRESPIN_DRC_SHARE) $(CRESPIN_DRC_DIR)/draws.txt \
	  $(CRESPIN_DRC_DIR)/table.txt > $(CRESPIN_DRC_DIR)/union.log 2>&1 || true
	grep -q "^drc_windows: windows never drawn:" $(CRESPIN_DRC_DIR)/union.log || \
	  { echo "compact-respin-drc-pin-edge: FAIL, no list of windows never drawn"; exit 1; }
	windows=$$(sed -n 's/^drc_windows: windows never drawn: *//p' $(CRESPIN_DRC_DIR)/union.log | tr ' ' ','); \
	echo "compact-respin-drc-pin-edge: windows never drawn: $${windows:-none}"; \
	$(MAKE) --no-print-directory drc-pin-edge PIN_EDGE_GDS=$(CRESPIN_CHECK_GDS) PIN_EDGE_DEF=$(CRESPIN_CHECK_DEF) \
	  PIN_EDGE_COLUMNS=20 PIN_EDGE_ROWS=10 PIN_EDGE_WHOLE_MACRO=1 PIN_EDGE_ALSO=$$windows \
	  PIN_EDGE_OUT=$(CRESPIN_CHECKS_DIR)/drc_pin_edge \
	  DRC_PIN_EDGE_MACRO="fakeregfile_128x64 fakeregfile_32x46" DRC_PIN_EDGE_JOBS=$(CHECK_THREADS) \
	  DRC_PIN_EDGE_STOCK="runs/drc_stock_rules.txt $(CRESPIN_DRC_STOCK)" \
	  DRC_PIN_EDGE_LEF="$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_32x46.lef"

# Tightest region of each band at global route against release 3.0's bars: the north band at most 90% of capacity,
# the middle and south bands at most 95%, and no gcell edge over capacity in any band or the die
CRESPIN_BAND_BARS = --bar north=90 --bar middle=95 --bar south=95
.PHONY: compact-respin-band-bars compact-respin-band-bars-selftest
compact-respin-band-bars:
	@$(call crespin_check_inputs,$(CRESPIN_REPORTS)/bands_global_route.txt)
	mkdir -p $(CRESPIN_CHECKS_DIR)/band_bars
	python3 scripts/band_bars.py $(CRESPIN_REPORTS)/bands_global_route.txt $(CRESPIN_BAND_BARS) 2>&1 | \
	  tee $(CRESPIN_CHECKS_DIR)/band_bars/check.log; test $${PIPESTATUS[0]} -eq 0

# The bars must fail on the report with the north band's tightest region at 92%, which a bar of 95% would pass, and
# with one gcell edge over capacity in the south band
compact-respin-band-bars-selftest:
	@$(call crespin_check_inputs,$(CRESPIN_REPORTS)/bands_global_route.txt)
	rm -rf $(CRESPIN_CHECKS_DIR)/band_bars/selftest
	mkdir -p $(CRESPIN_CHECKS_DIR)/band_bars/selftest
	sed -E 's/^(band_congestion: north tightest .* um )[0-9]+%/\192%/' $(CRESPIN_REPORTS)/bands_global_route.txt \
	  > $(CRESPIN_CHECKS_DIR)/band_bars/selftest/north.txt
	if python3 scripts/band_bars.py $(CRESPIN_CHECKS_DIR)/band_bars/selftest/north.txt $(CRESPIN_BAND_BARS) \
	    > $(CRESPIN_CHECKS_DIR)/band_bars/selftest/north.log 2>&1; then \
	  echo "compact-respin-band-bars-selftest: FAIL, the north band at 92% passed"; exit 1; \
	fi
	grep "^band_bars: north tightest 92%, .*: MISS 92% above 90%" $(CRESPIN_CHECKS_DIR)/band_bars/selftest/north.log
	sed -E 's/^(band_congestion: south tightest .*, )[0-9]+ gcell edges lack tracks/\11 gcell edges lack tracks/' \
	  $(CRESPIN_REPORTS)/bands_global_route.txt > $(CRESPIN_CHECKS_DIR)/band_bars/selftest/edge.txt
	if python3 scripts/band_bars.py $(CRESPIN_CHECKS_DIR)/band_bars/selftest/edge.txt $(CRESPIN_BAND_BARS) \
	    > $(CRESPIN_CHECKS_DIR)/band_bars/selftest/edge.log 2>&1; then \
	  echo "compact-respin-band-bars-selftest: FAIL, a gcell edge over capacity passed"; exit 1; \
	fi
	grep "^band_bars: south tightest .*: MISS 1 gcell edges over capacity" $(CRESPIN_CHECKS_DIR)/band_bars/selftest/edge.log
	@echo "compact-respin-band-bars-selftest: PASS, the north band at 92% and a south gcell edge over capacity failed"

# The clock trunk's resistance in the flow's SPEF against sign-off's extraction at SS, within 5% on every net, as in
# release 3.0
CRESPIN_SIGNOFF_SPEF ?= $(CRESPIN_SIGNOFF_OUT)/parasitics/SS.spef
.PHONY: compact-respin-trunk-resistance compact-respin-trunk-resistance-selftest
compact-respin-trunk-resistance:
	mkdir -p $(CRESPIN_CHECKS_DIR)/trunk
	python3 scripts/spef_net_resistance.py 5 $(COMPACT_TRUNK_NETS) flow=$(CRESPIN_ECO_RESULTS)/6_final.spef \
	  signoff_SS=$(CRESPIN_SIGNOFF_SPEF) 2>&1 | tee $(CRESPIN_CHECKS_DIR)/trunk/check.log; test $${PIPESTATUS[0]} -eq 0

# The comparison must fail once the longest trunk net's resistance is 23% high
compact-respin-trunk-resistance-selftest:
	mkdir -p $(CRESPIN_CHECKS_DIR)/trunk/selftest
	python3 tests/cases/spef_scale_net.py $(CRESPIN_ECO_RESULTS)/6_final.spef $(CRESPIN_CHECKS_DIR)/trunk/selftest/bad.spef \
	  clock_trunk_net_1 1.23
	if python3 scripts/spef_net_resistance.py 5 $(COMPACT_TRUNK_NETS) flow=$(CRESPIN_CHECKS_DIR)/trunk/selftest/bad.spef \
	    signoff_SS=$(CRESPIN_SIGNOFF_SPEF) > $(CRESPIN_CHECKS_DIR)/trunk/selftest/check.log 2>&1; then \
	  echo "compact-respin-trunk-resistance-selftest: FAIL, the scaled trunk passed"; exit 1; \
	fi
	grep "^spef_net_resistance: FAIL 1 of 5 nets differ" $(CRESPIN_CHECKS_DIR)/trunk/selftest/check.log
	@echo "compact-respin-trunk-resistance-selftest: PASS, the scaled trunk net failed"
