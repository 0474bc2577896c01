# Release 2.1 project checks

# Inputs of the throttle layout and of release 2.0
THROTTLE_CHECKS_DIR := build/grade_938_throttle/checks
THROTTLE_VIEWS_DIR := $(CURDIR)/build/grade_938_throttle/views
THROTTLE_CHECK_THREADS ?= $(or $(THREADS),4)
THROTTLE_CHECK_DB = $(THROTTLE_RESULTS)/6_final.odb
THROTTLE_CHECK_DEF = $(THROTTLE_RESULTS)/6_final.def
THROTTLE_CHECK_NETLIST = $(THROTTLE_RESULTS)/6_final.v
THROTTLE_CHECK_CHAINS = $(THROTTLE_RESULTS)/scan_chains.txt
THROTTLE_CHECK_PLAN = $(THROTTLE_RESULTS)/plan.txt
THROTTLE_CHECK_NETS = $(THROTTLE_RESULTS)/eco_nets.txt
THROTTLE_CHECK_SPEF = $(THROTTLE_RESULTS)/6_final.spef
THROTTLE_CHECK_ROUTE = $(THROTTLE_REPORTS)/stage_route.txt
THROTTLE_CHECK_SYNTH = build/throttle/synth/heathfield.v
THROTTLE_RELEASE_VIEWS_DIR = $(CURDIR)/build/grade_938/views
THROTTLE_TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
THROTTLE_CONFIG = signoff/heathfield_938_throttle.toml

# Run a grade check in a make of its own, on the throttle layout and into the throttle's check folder
THROTTLE_GRADE_CHECK = $(MAKE) --no-print-directory GRADE_FINAL_RESULTS=$(THROTTLE_RESULTS) \
  GRADE_CHECKS_DIR=$(THROTTLE_CHECKS_DIR) GRADE_938_CHECKS_DIR=$(THROTTLE_CHECKS_DIR) \
  GRADE_CHECK_CHAINS=$(THROTTLE_CHECK_CHAINS) GRADE_CHECK_SYNTH=$(THROTTLE_CHECK_SYNTH) \
  GRADE_VIEWS_DIR=$(THROTTLE_VIEWS_DIR) CHECK_THREADS=$(THROTTLE_CHECK_THREADS) \
  GRADE_938_CHECK_THREADS=$(THROTTLE_CHECK_THREADS) THREADS=$(THROTTLE_CHECK_THREADS)

# Stop a check whose inputs are missing
throttle_check_inputs = for file in $(1); do test -f $$file || { echo "throttle-checks: FAIL, $$file is missing"; exit 1; }; done

THROTTLE_CHECKS := throttle-stage-margins throttle-check-floorplan throttle-scan-shift throttle-chain-record-selftest \
  throttle-reset-xcheck throttle-reset-xcheck-netlist throttle-reset-xcheck-final throttle-vt-share-final \
  throttle-routing-density throttle-rc-correlation throttle-slack-correlation throttle-channel-use throttle-views \
  throttle-liberty-check throttle-clock-targets throttle-spare-spacing throttle-spare-spacing-selftest \
  throttle-abstract throttle-mask-changes throttle-mask-changes-selftest throttle-clock-leaf throttle-def-control \
  throttle-power

# The seeded DRC draws take hours, so they run as make throttle-drc-windows of their own, as drc-windows does for
# release 1.1, on a layout whose final DEF the release build's checksum matches

# Grade checks that a metal-only ECO has no input for, with the reason that the summary gives
THROTTLE_NOT_RUN := \
  "grade-938-check-floorplan-placed|the ECO has no placement of its own, and release 2.0's placed database is unchanged" \
  "grade-938-vt-share-place|the ECO has no placement of its own, and no cell is added, removed or resized" \
  "grade-938-vt-share-synth|the layout is not built from the release 2.1 synthesis, which serves the proofs alone" \
  "grade-938-eq-placed|the ECO has no placed netlist; sign-off proves the edited netlist equal to the patched RTL" \
  "stage margins of placement, clock tree and global route|the ECO has none of these stages, and keeps release 2.0's"

.PHONY: throttle-checks $(THROTTLE_CHECKS) throttle-routed-timing throttle-def-control throttle-checks-selftest \
  throttle-stage-margins-selftest throttle-power-unthrottled throttle-power-throttled

# Run every check in a make of its own, going on past a failure, and fail at the end if any failed
throttle-checks:
	@mkdir -p $(THROTTLE_CHECKS_DIR)/log
	@rm -f $(THROTTLE_CHECKS_DIR)/summary.txt
	@status=0; \
	for check in $(THROTTLE_CHECKS); do \
	  echo "throttle-checks: $$check"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$check > $(THROTTLE_CHECKS_DIR)/log/$$check.log 2>&1; then result=PASS; else result=FAIL; status=1; fi; \
	  tail -n 5 $(THROTTLE_CHECKS_DIR)/log/$$check.log | sed 's/^/  /'; \
	  echo "$$check $$result $$(( $$(date +%s) - start )) s" >> $(THROTTLE_CHECKS_DIR)/summary.txt; \
	done; \
	for entry in $(THROTTLE_NOT_RUN); do \
	  echo "$${entry%%|*} NOT RUN, $${entry#*|}" >> $(THROTTLE_CHECKS_DIR)/summary.txt; \
	done; \
	echo "throttle-checks: results of $(THROTTLE_CHECK_DB)"; \
	sed 's/^/throttle-checks: /' $(THROTTLE_CHECKS_DIR)/summary.txt; \
	exit $$status

throttle-checks-selftest: throttle-stage-margins-selftest throttle-chain-record-selftest throttle-spare-spacing-selftest \
  throttle-mask-changes-selftest

# Copy a database read from DEF into a folder, with the layer resistance of the flow's own databases: database, folder
# read_def leaves every layer without resistance, and the router's extraction then guesses it from the shapes, 23% high
# on the clock trunk.
throttle_read_back_layers = $(THROTTLE_MAKE) NUM_CORES=$(THROTTLE_CHECK_THREADS) run \
  RUN_SCRIPT=$(CURDIR)/flow/read_back_layers.tcl RUN_LOG_NAME_STEM=read_back_layers HEATHFIELD_READ_BACK_DB=$(1) \
  RESULTS_DIR=$(2)/database REPORTS_DIR=$(2) LOG_DIR=$(2) OBJECTS_DIR=$(2)/database

# Routed timing of the final database on extracted wires, from such a copy in a folder of its own
# The timing script writes its extraction beside the database, so the copy keeps that file out of the flow's results;
# only the SPEF, renamed 6_final.spef, and the stage report are copied there.
THROTTLE_TIMING_DIR = $(CURDIR)/$(THROTTLE_CHECKS_DIR)/routed_timing
$(THROTTLE_CHECK_SPEF) $(THROTTLE_CHECK_ROUTE) &: $(THROTTLE_CHECK_DB) $(CURDIR)/flow/routed_timing.tcl \
    $(CURDIR)/flow/read_back_layers.tcl
	rm -rf $(THROTTLE_TIMING_DIR)
	mkdir -p $(THROTTLE_TIMING_DIR)/database
	$(call throttle_read_back_layers,$(THROTTLE_CHECK_DB),$(THROTTLE_TIMING_DIR))
	$(THROTTLE_MAKE) NUM_CORES=$(THROTTLE_CHECK_THREADS) run RUN_SCRIPT=$(CURDIR)/flow/routed_timing.tcl \
	  RUN_LOG_NAME_STEM=routed_timing RESULTS_DIR=$(THROTTLE_TIMING_DIR)/database REPORTS_DIR=$(THROTTLE_TIMING_DIR) \
	  LOG_DIR=$(THROTTLE_TIMING_DIR) OBJECTS_DIR=$(THROTTLE_TIMING_DIR)/database
	test -s $(THROTTLE_TIMING_DIR)/database/6_routed.spef -a -s $(THROTTLE_TIMING_DIR)/stage_route.txt
	mkdir -p $(THROTTLE_REPORTS)
	cp $(THROTTLE_TIMING_DIR)/database/6_routed.spef $(THROTTLE_CHECK_SPEF)
	cp $(THROTTLE_TIMING_DIR)/stage_route.txt $(THROTTLE_TIMING_DIR)/6_routed_timing.rpt $(THROTTLE_REPORTS)/

throttle-routed-timing: $(THROTTLE_CHECK_SPEF) $(THROTTLE_CHECK_ROUTE)

# Routed WNS at SS against release 2.0's, less the grade's global-route margin
# The ECO has no placement, clock tree or global route of its own, so its routed stage alone is held.
throttle-stage-margins: throttle-routed-timing
	@$(call throttle_check_inputs,$(GRADE_TECH_DIR)/margins.tcl $(GRADE_REPORTS)/stage_route.txt)
	mkdir -p $(THROTTLE_CHECKS_DIR)/stage_margins
	tclsh scripts/release_route_margin.tcl $(GRADE_TECH_DIR)/margins.tcl "release 2.0" $(GRADE_REPORTS)/stage_route.txt \
	  "release 2.1" $(THROTTLE_CHECK_ROUTE) $(THROTTLE_CHECKS_DIR)/stage_margins/stage_margins.txt

# The check must fail on an ECO that loses more than the margin, and on a report whose figure cannot be read
THROTTLE_STAGE_CASES = tests/cases/eco_stage_margins_bad
THROTTLE_STAGE_SELFTEST = $(THROTTLE_CHECKS_DIR)/selftest/stage_margins
throttle-stage-margins-selftest:
	rm -rf $(THROTTLE_STAGE_SELFTEST)
	mkdir -p $(THROTTLE_STAGE_SELFTEST)
	if tclsh scripts/release_route_margin.tcl $(GRADE_TECH_DIR)/margins.tcl "release 2.0" $(THROTTLE_STAGE_CASES)/release_route.txt \
	    "release 2.1" $(THROTTLE_STAGE_CASES)/eco_route_late.txt $(THROTTLE_STAGE_SELFTEST)/late.txt \
	    > $(THROTTLE_STAGE_SELFTEST)/late.log 2>&1; then \
	  echo "throttle-stage-margins-selftest: FAIL, the late ECO passed"; exit 1; \
	fi
	grep "^release_route_margin: route release 2.1 .* fail: the loss from release 2.0 exceeds the global-route margin" \
	  $(THROTTLE_STAGE_SELFTEST)/late.log
	if tclsh scripts/release_route_margin.tcl $(GRADE_TECH_DIR)/margins.tcl "release 2.0" $(THROTTLE_STAGE_CASES)/release_route.txt \
	    "release 2.1" $(THROTTLE_STAGE_CASES)/eco_route_unread.txt $(THROTTLE_STAGE_SELFTEST)/unread.txt \
	    > $(THROTTLE_STAGE_SELFTEST)/unread.log 2>&1; then \
	  echo "throttle-stage-margins-selftest: FAIL, the report without a figure passed"; exit 1; \
	fi
	grep "^release_route_margin: FAIL .*eco_route_unread.txt has no setup_wns_ps_slow figure" $(THROTTLE_STAGE_SELFTEST)/unread.log
	@echo "throttle-stage-margins-selftest: PASS, the late ECO and the report without its figure failed"

# Floorplan and scan targets of the final database with the grade's settings, fill taken out first
throttle-check-floorplan:
	@$(call throttle_check_inputs,$(THROTTLE_CHECK_DB) $(THROTTLE_CHECK_CHAINS))
	$(THROTTLE_GRADE_CHECK) grade-938-check-floorplan

# Shift a pattern through every chain of the final netlist by the ECO's chain record, where chain 13 holds two more flops
throttle-scan-shift:
	@$(call throttle_check_inputs,$(THROTTLE_CHECK_NETLIST) $(THROTTLE_CHECK_CHAINS) $(GRADE_RESULTS)/scan_chains.txt)
	@mkdir -p $(THROTTLE_CHECKS_DIR)
	@awk '$$1 == "chain" {print $$2, $$3}' $(GRADE_RESULTS)/scan_chains.txt > $(THROTTLE_CHECKS_DIR)/chain_lengths_2_0.txt
	@awk '$$1 == "chain" {print $$2, $$3}' $(THROTTLE_CHECK_CHAINS) > $(THROTTLE_CHECKS_DIR)/chain_lengths_2_1.txt
	@join $(THROTTLE_CHECKS_DIR)/chain_lengths_2_0.txt $(THROTTLE_CHECKS_DIR)/chain_lengths_2_1.txt | \
	  awk '$$3 != $$2 {print "throttle-scan-shift: chain " $$1 " holds " $$3 " flops, release 2.0 " $$2}'
	$(THROTTLE_GRADE_CHECK) grade-938-scan-shift

# The shift simulation must fail on the spliced chain alone with release 2.0's chain record, which lacks the new flops
THROTTLE_CHAIN_SELFTEST = $(THROTTLE_CHECKS_DIR)/selftest/release_2_0_chains
throttle-chain-record-selftest:
	@$(call throttle_check_inputs,$(THROTTLE_CHECK_NETLIST) $(THROTTLE_CHECK_CHAINS) $(GRADE_RESULTS)/scan_chains.txt)
	rm -rf $(THROTTLE_CHAIN_SELFTEST)
	mkdir -p $(THROTTLE_CHAIN_SELFTEST)
	chain=$$(awk '$$1 == "chain" {chain = $$2} $$1 == "flop" && $$4 ~ /^spare_28_sdfh_/ {print chain}' \
	  $(THROTTLE_CHECK_CHAINS) | sort -u); test "$$(echo $$chain | wc -w)" -eq 1; \
	echo "throttle-chain-record-selftest: the new flops are on chain $$chain"; \
	if tclsh scripts/scan_shift.tcl $(THROTTLE_CHECK_NETLIST) $(GRADE_RESULTS)/scan_chains.txt $(THROTTLE_CHAIN_SELFTEST) \
	    $(SCAN_CELL_MODELS) "$(SCAN_MACRO_MODELS)" $(SCAN_SIMULATOR) > $(THROTTLE_CHAIN_SELFTEST).log 2>&1; then \
	  echo "throttle-chain-record-selftest: FAIL, release 2.0's chain record passed"; exit 1; \
	fi; \
	grep -E "^scan_shift: chain $$chain, [0-9]+ flops, [1-9][0-9]* misses" $(THROTTLE_CHAIN_SELFTEST).log; \
	test $$(grep -cE "^scan_shift: chain [0-9]+, [0-9]+ flops, 0 misses" $(THROTTLE_CHAIN_SELFTEST).log) -eq 15; \
	echo "throttle-chain-record-selftest: PASS, release 2.0's chain record failed on chain $$chain and passed the other 15"

# Control outputs known from the first cycle in reset, on the patched RTL, its synthesis and the final netlist
throttle-reset-xcheck:
	@$(call throttle_check_inputs,$(THROTTLE_DIR)/sources.stamp $(THROTTLE_SOURCES))
	$(THROTTLE_GRADE_CHECK) grade-938-reset-xcheck CHECK_SOURCES="$(THROTTLE_SOURCES)"

throttle-reset-xcheck-netlist:
	@$(call throttle_check_inputs,$(THROTTLE_CHECK_SYNTH))
	$(THROTTLE_GRADE_CHECK) grade-938-reset-xcheck-netlist

throttle-reset-xcheck-final:
	@$(call throttle_check_inputs,$(THROTTLE_CHECK_NETLIST))
	$(THROTTLE_GRADE_CHECK) grade-938-reset-xcheck-final

# SLVT share, routing density and layer RC of the final layout
throttle-vt-share-final:
	@$(call throttle_check_inputs,$(THROTTLE_CHECK_DEF))
	$(THROTTLE_GRADE_CHECK) grade-938-vt-share-final

throttle-routing-density:
	@$(call throttle_check_inputs,$(THROTTLE_CHECK_DEF))
	$(THROTTLE_GRADE_CHECK) grade-938-routing-density ROUTING_DENSITY_RUN="the release 2.1 layout in build/flow"

throttle-rc-correlation:
	@$(call throttle_check_inputs,$(THROTTLE_CHECK_DEF))
	$(THROTTLE_GRADE_CHECK) grade-938-rc-correlation

# Database with global routes for the estimate and the channel table
# The final database is read from the spliced DEF and holds no global routes. The edited database holds release 2.0's
# on every net that the ECO left alone, and the ECO route's guides replace them on its own nets. The edit and the
# final layout must hold the same cells and connections, so that the estimate times the final netlist.
THROTTLE_ESTIMATE_DB = $(THROTTLE_CHECKS_DIR)/estimate/edit_with_guides.odb
$(THROTTLE_ESTIMATE_DB): $(THROTTLE_RESULTS)/6_1_edit.odb $(THROTTLE_RESULTS)/eco_route.guide $(THROTTLE_CHECK_DEF)
	mkdir -p $(@D)
	python3 scripts/mask_changes.py --before $(THROTTLE_RESULTS)/6_1_edit.def --after $(THROTTLE_CHECK_DEF) \
	  --tech-lef $(THROTTLE_TECH_LEF) 2>&1 | tee $(@D)/netlist.log; test $${PIPESTATUS[0]} -eq 0
	grep -q "^mask_changes: nets whose connections changed: 0$$" $(@D)/netlist.log || \
	  { echo "throttle-checks: FAIL, the edited database and the final layout differ in their connections"; exit 1; }
	DATABASE=$(THROTTLE_RESULTS)/6_1_edit.odb GUIDES=$(THROTTLE_RESULTS)/eco_route.guide OUTPUT=$@.new \
	  $(TIMER) -threads $(THROTTLE_CHECK_THREADS) scripts/eco_guides.tcl 2>&1 | tee $(@D)/guides.log; \
	  test $${PIPESTATUS[0]} -eq 0
	DATABASE=$@.new $(TIMER) -threads $(THROTTLE_CHECK_THREADS) scripts/guide_coverage.tcl 2>&1 | tee $(@D)/coverage.log; \
	  test $${PIPESTATUS[0]} -eq 0
	mv $@.new $@

# Estimated against extracted slack of the 1,000 worst endpoints, at the grade's bar of 5% of 1066 ps
throttle-slack-correlation: $(THROTTLE_ESTIMATE_DB)
	@$(call throttle_check_inputs,$(THROTTLE_CHECK_DEF))
	$(THROTTLE_GRADE_CHECK) grade-938-slack-correlation GRADE_CHECK_ROUTED_DB=$(THROTTLE_ESTIMATE_DB)

# Channels between the macros, from the same global routes
throttle-channel-use: $(THROTTLE_ESTIMATE_DB)
	$(THROTTLE_GRADE_CHECK) grade-938-channel-use GRADE_CHECK_DB=$(THROTTLE_ESTIMATE_DB)

# Hand-off views of the final database and their Liberty check, each corner of a mode written in a session of its own
# The views are extracted from the copy with the flow's layer resistance, since the final database is read from DEF.
throttle-views: $(THROTTLE_CHECK_SPEF)
	@$(call throttle_check_inputs,$(THROTTLE_TIMING_DIR)/database/6_final.odb $(THROTTLE_RESULTS)/6_final.gds)
	$(THROTTLE_GRADE_CHECK) grade-938-views VIEWS_DATABASE=$(THROTTLE_TIMING_DIR)/database/6_final.odb

throttle-liberty-check:
	@$(call throttle_check_inputs,$(THROTTLE_VIEWS_DIR)/heathfield_ss.lib)
	$(THROTTLE_GRADE_CHECK) grade-938-liberty-check LIBERTY_CHECK_DIR=$(THROTTLE_CHECKS_DIR)/liberty

# Clock targets of the final layout with its SPEF; the one miss that passes is the pending latency below the common point
THROTTLE_CLOCK_LOG = $(THROTTLE_CHECKS_DIR)/clock_targets/check.log
THROTTLE_CLOCK_MISS_PENDING = { grep -q '^throttle_clock_latency_below_common ' signoff/pending && \
  test "$$(grep -c '^clock_targets: MISS' $(THROTTLE_CLOCK_LOG))" -eq 1 && \
  grep -q '^clock_targets: MISS latency below the common pin' $(THROTTLE_CLOCK_LOG) && \
  echo "throttle-clock-targets: the clock-target miss is the pending latency below the common point"; }
throttle-clock-targets: GRADE_938_CHECKS_DIR = $(THROTTLE_CHECKS_DIR)
throttle-clock-targets: throttle-routed-timing
	$(THROTTLE_GRADE_CHECK) grade-938-clock-targets GRADE_938_CLOCK_DB=$(THROTTLE_CHECK_DB) \
	  GRADE_938_CLOCK_SPEF=$(THROTTLE_CHECK_SPEF) || $(THROTTLE_CLOCK_MISS_PENDING)

# Spacing, share, ties and kinds of the spares that the ECO left free; a group may lack only the kinds that the plan used
# The used spares are renamed in a copy of the final DEF, so that the check counts them as logic cells.
THROTTLE_SPARE_DIR = $(THROTTLE_CHECKS_DIR)/spare_spacing
throttle-spare-spacing:
	@$(call throttle_check_inputs,$(THROTTLE_CHECK_PLAN) $(THROTTLE_CHECK_DEF))
	mkdir -p $(THROTTLE_SPARE_DIR)
	python3 scripts/spare_free.py --plan $(THROTTLE_CHECK_PLAN) --def $(THROTTLE_CHECK_DEF) --out $(THROTTLE_SPARE_DIR)/free.def
	python3 scripts/spare_spacing.py $(THROTTLE_SPARE_DIR)/free.def --used-plan $(THROTTLE_CHECK_PLAN) 2>&1 | \
	  tee $(THROTTLE_SPARE_DIR)/check.log; test $${PIPESTATUS[0]} -eq 0

# The check must fail on the ties once the throttle register, a used spare, is counted as free
THROTTLE_SPARE_SELFTEST = $(THROTTLE_SPARE_DIR)/selftest
throttle-spare-spacing-selftest:
	@$(call throttle_check_inputs,$(THROTTLE_CHECK_PLAN) $(THROTTLE_CHECK_DEF))
	rm -rf $(THROTTLE_SPARE_SELFTEST)
	mkdir -p $(THROTTLE_SPARE_SELFTEST)
	python3 scripts/spare_free.py --plan $(THROTTLE_CHECK_PLAN) --def $(THROTTLE_CHECK_DEF) --out $(THROTTLE_SPARE_SELFTEST)/bad.def \
	  --count-as-free spare_28_sdfh_11
	if python3 scripts/spare_spacing.py $(THROTTLE_SPARE_SELFTEST)/bad.def > $(THROTTLE_SPARE_SELFTEST)/check.log 2>&1; then \
	  echo "throttle-spare-spacing-selftest: FAIL, the used spare passed as free"; exit 1; \
	fi
	grep "^spare_spacing: spare_28_sdfh_11/CLK is on clknet_leaf_[^,]*, not spare_28_tie_low" $(THROTTLE_SPARE_SELFTEST)/check.log
	grep "^spare_spacing: spare_28_sdfh_11/QN drives" $(THROTTLE_SPARE_SELFTEST)/check.log
	grep "^spare_spacing: MISS ties: [0-9]* spare pins off their group's tie net or driving a net" $(THROTTLE_SPARE_SELFTEST)/check.log
	@echo "throttle-spare-spacing-selftest: PASS, the used throttle register failed on the ties when counted as free"

# Abstract against release 2.0's, supply pins included, with both releases named in the comparison's messages
throttle-abstract:
	@$(call throttle_check_inputs,$(THROTTLE_VIEWS_DIR)/heathfield.lef)
	test -f $(THROTTLE_RELEASE_VIEWS_DIR)/heathfield.lef || $(MAKE) --no-print-directory grade-938-views THREADS=$(THROTTLE_CHECK_THREADS)
	$(THROTTLE_GRADE_CHECK) grade-938-abstract GRADE_938_ABSTRACT=$(THROTTLE_VIEWS_DIR)/heathfield.lef \
	  GRADE_938_ABSTRACT_NAME="release 2.1" GRADE_938_RELEASE_ABSTRACT=$(THROTTLE_RELEASE_VIEWS_DIR)/heathfield.lef \
	  GRADE_938_RELEASE_NAME="release 2.0"

# Cells, wiring, layers and masks changed from release 2.0's final DEF
THROTTLE_MASK_DIR = $(THROTTLE_CHECKS_DIR)/mask_changes
throttle-mask-changes:
	@$(call throttle_check_inputs,$(GRADE_ECO_RESULTS)/6_final.def $(THROTTLE_CHECK_DEF) $(THROTTLE_CHECK_NETS))
	mkdir -p $(THROTTLE_MASK_DIR)
	python3 scripts/mask_changes.py --before $(GRADE_ECO_RESULTS)/6_final.def --after $(THROTTLE_CHECK_DEF) \
	  --tech-lef $(THROTTLE_TECH_LEF) --nets $(THROTTLE_CHECK_NETS) --top-layer $(THROTTLE_TOP_LAYER) \
	  --report $(THROTTLE_MASK_DIR)/changes.txt

# The comparison must fail on the layout with one M6 segment moved, and on the real layout held to M4
THROTTLE_MASK_SELFTEST = $(THROTTLE_MASK_DIR)/selftest
throttle-mask-changes-selftest:
	@$(call throttle_check_inputs,$(GRADE_ECO_RESULTS)/6_final.def $(THROTTLE_CHECK_DEF) $(THROTTLE_CHECK_NETS))
	rm -rf $(THROTTLE_MASK_SELFTEST)
	mkdir -p $(THROTTLE_MASK_SELFTEST)
	python3 tests/cases/def_moved_m6_segment.py $(THROTTLE_CHECK_DEF) $(THROTTLE_MASK_SELFTEST)/moved_m6.def 80
	if python3 scripts/mask_changes.py --before $(GRADE_ECO_RESULTS)/6_final.def --after $(THROTTLE_MASK_SELFTEST)/moved_m6.def \
	    --tech-lef $(THROTTLE_TECH_LEF) --nets $(THROTTLE_CHECK_NETS) --top-layer $(THROTTLE_TOP_LAYER) \
	    > $(THROTTLE_MASK_SELFTEST)/moved_m6.log 2>&1; then \
	  echo "throttle-mask-changes-selftest: FAIL, the moved M6 segment passed"; exit 1; \
	fi
	rm -f $(THROTTLE_MASK_SELFTEST)/moved_m6.def
	grep "^mask_changes: MISS layers: shapes changed on M6, above M5$$" $(THROTTLE_MASK_SELFTEST)/moved_m6.log
	grep "^mask_changes: MISS nets: 1 changed nets outside the ECO's list, 0 of its nets unchanged" $(THROTTLE_MASK_SELFTEST)/moved_m6.log
	grep "^mask_changes: cells moved: 0$$" $(THROTTLE_MASK_SELFTEST)/moved_m6.log
	if python3 scripts/mask_changes.py --before $(GRADE_ECO_RESULTS)/6_final.def --after $(THROTTLE_CHECK_DEF) \
	    --tech-lef $(THROTTLE_TECH_LEF) --nets $(THROTTLE_CHECK_NETS) --top-layer M4 \
	    > $(THROTTLE_MASK_SELFTEST)/top_m4.log 2>&1; then \
	  echo "throttle-mask-changes-selftest: FAIL, the layout passed when held to M4"; exit 1; \
	fi
	grep "^mask_changes: MISS layers: shapes changed on .*M5, above M4$$" $(THROTTLE_MASK_SELFTEST)/top_m4.log
	@echo "throttle-mask-changes-selftest: PASS, the moved M6 segment failed on M6 and its net, and the layout failed" \
	  "when held to M4"

# Load and latency spread of the clock leaf that the new flops join, at SS, from release 2.0's and 2.1's SPEF
THROTTLE_LEAF_DIR = $(THROTTLE_CHECKS_DIR)/clock_leaf
throttle_clock_leaf = DATABASE=$(1) SPEF=$(2) SDC=$(GRADE_SDC) LIBERTY="$(SS_LIBS)" LEAF=$(3) FIGURES=$(4) \
  THREADS=$(THROTTLE_CHECK_THREADS) $(TIMER) scripts/clock_leaf.tcl
throttle-clock-leaf: SS_FLAVORS = $(GRADE_FLAVORS)
throttle-clock-leaf: throttle-routed-timing
	@$(call throttle_check_inputs,$(THROTTLE_CHECK_PLAN) $(GRADE_ECO_RESULTS)/6_final.odb $(GRADE_ECO_RESULTS)/6_final.spef)
	mkdir -p $(THROTTLE_LEAF_DIR)
	leaf=$$(awk '$$1 == "leaf" {print $$3}' $(THROTTLE_CHECK_PLAN) | sort -u); \
	test "$$(echo $$leaf | wc -w)" -eq 1 || { echo "throttle-clock-leaf: FAIL, the plan names no single leaf: $$leaf"; exit 1; }; \
	$(call throttle_clock_leaf,$(GRADE_ECO_RESULTS)/6_final.odb,$(GRADE_ECO_RESULTS)/6_final.spef,$$leaf,$(THROTTLE_LEAF_DIR)/release_2_0.txt) \
	  2>&1 | tee $(THROTTLE_LEAF_DIR)/release_2_0.log; test $${PIPESTATUS[0]} -eq 0 && \
	$(call throttle_clock_leaf,$(THROTTLE_CHECK_DB),$(THROTTLE_CHECK_SPEF),$$leaf,$(THROTTLE_LEAF_DIR)/release_2_1.txt) \
	  2>&1 | tee $(THROTTLE_LEAF_DIR)/release_2_1.log; test $${PIPESTATUS[0]} -eq 0
	python3 scripts/clock_leaf_compare.py $(THROTTLE_LEAF_DIR)/release_2_0.txt $(THROTTLE_LEAF_DIR)/release_2_1.txt \
	  $(THROTTLE_CHECK_PLAN) $(THROTTLE_LEAF_DIR)/table.txt

# Release 2.0 read back from its final DEF, as the ECO's final database is, then given the flow's layer resistance,
# timed and extracted the same way
# This control gives release 2.0's figures on the same footing as release 2.1's, beside the run 34 figures that the
# stage margin and the leaf table hold against. Without the layer resistance the read-back put the registers' mean
# clock insertion 5.9 ps later at SS than release 2.0's own database, and its routed WNS 6.0 ps lower.
THROTTLE_CONTROL_DIR = $(CURDIR)/$(THROTTLE_CHECKS_DIR)/control_2_0
throttle-def-control: SS_FLAVORS = $(GRADE_FLAVORS)
throttle-def-control: throttle-routed-timing
	@$(call throttle_check_inputs,$(GRADE_ECO_RESULTS)/6_final.def $(THROTTLE_CHECK_PLAN))
	rm -rf $(THROTTLE_CONTROL_DIR)
	mkdir -p $(THROTTLE_CONTROL_DIR)/database
	cp $(GRADE_ECO_RESULTS)/6_final.def $(THROTTLE_CONTROL_DIR)/database/6_final.def
	$(THROTTLE_MAKE) NUM_CORES=$(THROTTLE_CHECK_THREADS) run RUN_SCRIPT=$(CURDIR)/flow/eco_throttle_final.tcl \
	  RUN_LOG_NAME_STEM=final RESULTS_DIR=$(THROTTLE_CONTROL_DIR)/database REPORTS_DIR=$(THROTTLE_CONTROL_DIR) \
	  LOG_DIR=$(THROTTLE_CONTROL_DIR) OBJECTS_DIR=$(THROTTLE_CONTROL_DIR)/database
	$(call throttle_read_back_layers,$(THROTTLE_CONTROL_DIR)/database/6_final.odb,$(THROTTLE_CONTROL_DIR))
	$(THROTTLE_MAKE) NUM_CORES=$(THROTTLE_CHECK_THREADS) run RUN_SCRIPT=$(CURDIR)/flow/routed_timing.tcl \
	  RUN_LOG_NAME_STEM=routed_timing RESULTS_DIR=$(THROTTLE_CONTROL_DIR)/database REPORTS_DIR=$(THROTTLE_CONTROL_DIR) \
	  LOG_DIR=$(THROTTLE_CONTROL_DIR) OBJECTS_DIR=$(THROTTLE_CONTROL_DIR)/database
	tclsh scripts/release_route_margin.tcl $(GRADE_TECH_DIR)/margins.tcl "release 2.0 from its DEF" \
	  $(THROTTLE_CONTROL_DIR)/stage_route.txt "release 2.1" $(THROTTLE_CHECK_ROUTE) $(THROTTLE_CONTROL_DIR)/stage_margins.txt
	leaf=$$(awk '$$1 == "leaf" {print $$3}' $(THROTTLE_CHECK_PLAN) | sort -u); \
	$(call throttle_clock_leaf,$(THROTTLE_CONTROL_DIR)/database/6_final.odb,$(THROTTLE_CONTROL_DIR)/database/6_routed.spef,$$leaf,$(THROTTLE_CONTROL_DIR)/leaf_release_2_0.txt) \
	  2>&1 | tee $(THROTTLE_CONTROL_DIR)/leaf_release_2_0.log; test $${PIPESTATUS[0]} -eq 0 && \
	$(call throttle_clock_leaf,$(THROTTLE_CHECK_DB),$(THROTTLE_CHECK_SPEF),$$leaf,$(THROTTLE_CONTROL_DIR)/leaf_release_2_1.txt) \
	  2>&1 | tee $(THROTTLE_CONTROL_DIR)/leaf_release_2_1.log; test $${PIPESTATUS[0]} -eq 0
	python3 scripts/clock_leaf_compare.py $(THROTTLE_CONTROL_DIR)/leaf_release_2_0.txt $(THROTTLE_CONTROL_DIR)/leaf_release_2_1.txt \
	  $(THROTTLE_CHECK_PLAN) $(THROTTLE_CONTROL_DIR)/leaf_table.txt

# Seeded DRC draws until every window that an ECO net crosses, and as many windows as release 1.1's draws reached, are
# checked, one sign-off run at a time
# Release 1.1's 37 draws checked 216 of the 231 windows. A finished draw of the same configuration on the same GDS is
# read again, not run.
THROTTLE_DRC_TARGET ?= 216
THROTTLE_DRC_DRAWS ?= 60
THROTTLE_DRC_CORES ?= 8
THROTTLE_DRC_DIR = $(THROTTLE_CHECKS_DIR)/drc_windows
throttle-drc-windows:
	@$(call throttle_check_inputs,$(THROTTLE_CHECK_DEF) $(THROTTLE_CHECK_NETS) $(THROTTLE_RESULTS)/6_final.gds)
	mkdir -p $(THROTTLE_DRC_DIR)
	$(or $(PYTHON_EXE),python3) scripts/eco_drc_windows.py --config $(THROTTLE_CONFIG) --def $(THROTTLE_CHECK_DEF) \
	  --nets $(THROTTLE_CHECK_NETS) --target $(THROTTLE_DRC_TARGET) --draws $(THROTTLE_DRC_DRAWS) --cores $(THROTTLE_DRC_CORES) \
	  --out-prefix build/signoff/throttle-drc-seed- --log $(THROTTLE_DRC_DIR)/draws.txt --table $(THROTTLE_DRC_DIR)/table.txt

# Workload power at TT, unthrottled and throttled, each in a sign-off run of its own
# Sign-off picks the run named by [power] workload, and takes -D only for an entry of [vars]. The throttled figure
# therefore needs a [vars] entry THROTTLE_POWER_VAR that [power] workload reads; without it the throttled run fails.
THROTTLE_POWER_VAR ?= power_workload
THROTTLE_POWER_OUT = build/signoff/throttle-power
throttle_power_figure = python3 -c "import json, sys; report = json.load(open(sys.argv[1])); \
  check = report['checks']['power']; print(check['status'], check['figures']['power_mw']['value'])" $(1)/report.json
throttle-power-unthrottled:
	signoff run $(THROTTLE_CONFIG) --only power -j $(THROTTLE_CHECK_THREADS) --out $(THROTTLE_POWER_OUT)-unthrottled
	@echo "throttle-power: unthrottled, test=workload: $$($(call throttle_power_figure,$(THROTTLE_POWER_OUT)-unthrottled)) mW"

throttle-power-throttled:
	grep -q "^\[vars\]" $(THROTTLE_CONFIG) || \
	  { echo "throttle-power: FAIL, $(THROTTLE_CONFIG) has no [vars] table, so the workload cannot be switched to test=throttle"; \
	    exit 1; }
	signoff run $(THROTTLE_CONFIG) --only power -j $(THROTTLE_CHECK_THREADS) -D $(THROTTLE_POWER_VAR)=+test=throttle \
	  --out $(THROTTLE_POWER_OUT)-throttled
	@echo "throttle-power: throttled, +test=throttle: $$($(call throttle_power_figure,$(THROTTLE_POWER_OUT)-throttled)) mW"

throttle-power:
	status=0; \
	$(MAKE) --no-print-directory throttle-power-unthrottled || status=1; \
	$(MAKE) --no-print-directory throttle-power-throttled || status=1; \
	exit $$status

# The kinds check must fail on the spares left when the plan's used kinds are not given
.PHONY: throttle-spare-kinds-selftest
throttle-spare-kinds-selftest:
	@$(call throttle_check_inputs,$(THROTTLE_SPARE_DIR)/free.def)
	mkdir -p $(THROTTLE_SPARE_SELFTEST)
	grep -v '^spare ' $(THROTTLE_CHECK_PLAN) > $(THROTTLE_SPARE_SELFTEST)/plan_without_spares.txt
	if python3 scripts/spare_spacing.py $(THROTTLE_SPARE_DIR)/free.def --used-plan $(THROTTLE_SPARE_SELFTEST)/plan_without_spares.txt \
	    > $(THROTTLE_SPARE_SELFTEST)/kinds.log 2>&1; then \
	  echo "throttle-spare-kinds-selftest: FAIL, groups without their used kinds passed"; exit 1; \
	fi
	grep "^spare_spacing: MISS kinds: 3 groups lack a kind" $(THROTTLE_SPARE_SELFTEST)/kinds.log
	@echo "throttle-spare-kinds-selftest: PASS, the spares left failed on kinds without the plan's used spares"
