# Release 1.1 project checks

# Inputs of the ECO layout
IN_ORDER_CHECKS_DIR := build/in_order/checks
IN_ORDER_CHECK_RESULTS := $(CURDIR)/build/flow/results/asap7/heathfield/in_order
IN_ORDER_CHECK_DB ?= $(IN_ORDER_CHECK_RESULTS)/6_final.odb
IN_ORDER_CHECK_DEF ?= $(IN_ORDER_CHECK_RESULTS)/6_final.def
IN_ORDER_CHECK_NETLIST ?= $(IN_ORDER_CHECK_RESULTS)/6_final.v
IN_ORDER_CHECK_CHAINS ?= $(IN_ORDER_CHECK_RESULTS)/scan_chains.txt
IN_ORDER_CHECK_SYNTH ?= build/in_order/synth/heathfield.v
IN_ORDER_CHECK_RELEASE_DB ?= $(CURDIR)/build/flow/results/asap7/heathfield/eco/6_final.odb

# Run a release 1.0 check or flow step with the ECO's paths given on the command line
IN_ORDER_CHECK_MAKE = $(MAKE) --no-print-directory CHECKS_DIR=$(IN_ORDER_CHECKS_DIR)
IN_ORDER_CHECK_FLOW_MAKE = $(FLOW_MAKE) NUM_CORES=$(CHECK_THREADS)

# Stop a check whose inputs are missing
in_order_check_inputs = for file in $(1); do test -f $$file || { echo "in-order-checks: FAIL, $$file is missing"; exit 1; }; done

IN_ORDER_CHECKS := in-order-check-floorplan in-order-stage-margins in-order-scan-shift in-order-reset-xcheck \
  in-order-reset-xcheck-netlist in-order-reset-xcheck-final in-order-vt-share-synth in-order-vt-share-final \
  in-order-rc-correlation in-order-slack-correlation

.PHONY: in-order-checks $(IN_ORDER_CHECKS) in-order-routed-timing in-order-guides in-order-worst-paths \
  in-order-checks-selftest in-order-remove-fill-selftest in-order-stage-margins-selftest in-order-guides-selftest \
  in-order-scan-shift-selftest drc-windows drc-windows-selftest

# Run every check, going on past a failure, and fail at the end if any failed
in-order-checks:
	@mkdir -p $(IN_ORDER_CHECKS_DIR)
	@rm -f $(IN_ORDER_CHECKS_DIR)/summary.txt
	@status=0; \
	for check in $(IN_ORDER_CHECKS); do \
	  echo "in-order-checks: $$check"; \
	  if $(MAKE) --no-print-directory $$check; then result=PASS; else result=FAIL; status=1; fi; \
	  echo "$$check $$result" >> $(IN_ORDER_CHECKS_DIR)/summary.txt; \
	done; \
	echo "in-order-checks: results of $(IN_ORDER_CHECK_DB)"; \
	sed 's/^/in-order-checks: /' $(IN_ORDER_CHECKS_DIR)/summary.txt; \
	exit $$status

# Floorplan and scan targets of the ECO database, with the fill cells taken out first
# The utilization target counts placed logic, and the ECO database is filled, as release 1.0's placement was not.
IN_ORDER_CHECK_FLOORPLAN_DIR = $(CURDIR)/$(IN_ORDER_CHECKS_DIR)/floorplan
in-order-check-floorplan:
	@$(call in_order_check_inputs,$(IN_ORDER_CHECK_DB))
	rm -rf $(IN_ORDER_CHECK_FLOORPLAN_DIR)
	mkdir -p $(IN_ORDER_CHECK_FLOORPLAN_DIR)
	DATABASE=$(IN_ORDER_CHECK_DB) UNFILLED=$(IN_ORDER_CHECK_FLOORPLAN_DIR)/unfilled.odb \
	$(TIMER) -threads $(CHECK_THREADS) scripts/remove_fill.tcl 2>&1 | tee $(IN_ORDER_CHECK_FLOORPLAN_DIR)/remove_fill.log; \
	  test $${PIPESTATUS[0]} -eq 0
	$(IN_ORDER_CHECK_FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  HEATHFIELD_CHECK_ODB=$(IN_ORDER_CHECK_FLOORPLAN_DIR)/unfilled.odb HEATHFIELD_CHAINS_STITCHED=1 \
	  RESULTS_DIR=$(IN_ORDER_CHECK_FLOORPLAN_DIR) REPORTS_DIR=$(IN_ORDER_CHECK_FLOORPLAN_DIR) LOG_DIR=$(IN_ORDER_CHECK_FLOORPLAN_DIR) \
	  OBJECTS_DIR=$(IN_ORDER_CHECK_FLOORPLAN_DIR)

# The copy must fail on release 1.0's placement, which holds no fill
in-order-remove-fill-selftest:
	@$(call in_order_check_inputs,$(CHECK_RESULTS)/3_place.odb)
	mkdir -p $(IN_ORDER_CHECKS_DIR)/selftest
	if DATABASE=$(CHECK_RESULTS)/3_place.odb UNFILLED=$(IN_ORDER_CHECKS_DIR)/selftest/unfilled.odb \
	    $(TIMER) -threads $(CHECK_THREADS) scripts/remove_fill.tcl > $(IN_ORDER_CHECKS_DIR)/selftest/remove_fill.log 2>&1; then \
	  echo "in-order-remove-fill-selftest: FAIL, the placement passed"; exit 1; \
	fi
	grep "^remove_fill: FAIL .* holds no fill cell" $(IN_ORDER_CHECKS_DIR)/selftest/remove_fill.log
	test ! -f $(IN_ORDER_CHECKS_DIR)/selftest/unfilled.odb
	@echo "in-order-remove-fill-selftest: PASS, the placement failed for want of fill"

# Routed timing on extracted wires of the release 1.0 and the ECO database, each read through a link in its own folder
# The timing script writes its extraction beside the database, so the link keeps it out of the flow's results.
IN_ORDER_CHECK_TIMING_DIR = $(CURDIR)/$(IN_ORDER_CHECKS_DIR)/routed_timing
in_order_check_routed_timing = \
  rm -rf $(IN_ORDER_CHECK_TIMING_DIR)/$(1) && mkdir -p $(IN_ORDER_CHECK_TIMING_DIR)/$(1)/database && \
  ln -s $(2) $(IN_ORDER_CHECK_TIMING_DIR)/$(1)/database/6_final.odb && \
  $(IN_ORDER_CHECK_FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/routed_timing.tcl RUN_LOG_NAME_STEM=routed_timing \
    RESULTS_DIR=$(IN_ORDER_CHECK_TIMING_DIR)/$(1)/database REPORTS_DIR=$(IN_ORDER_CHECK_TIMING_DIR)/$(1) \
    LOG_DIR=$(IN_ORDER_CHECK_TIMING_DIR)/$(1) OBJECTS_DIR=$(IN_ORDER_CHECK_TIMING_DIR)/$(1)/database && \
  test -f $(IN_ORDER_CHECK_TIMING_DIR)/$(1)/stage_route.txt

in-order-routed-timing:
	@$(call in_order_check_inputs,$(IN_ORDER_CHECK_RELEASE_DB) $(IN_ORDER_CHECK_DB))
	$(call in_order_check_routed_timing,release_1_0,$(IN_ORDER_CHECK_RELEASE_DB))
	$(call in_order_check_routed_timing,in_order,$(IN_ORDER_CHECK_DB))

# The ECO has no placement, clock tree or global-route stage of its own, so its routed stage alone is held to a margin
in-order-stage-margins: in-order-routed-timing
	tclsh scripts/eco_stage_margins.tcl build/tech/margins.tcl $(IN_ORDER_CHECK_TIMING_DIR)/release_1_0/stage_route.txt \
	  $(IN_ORDER_CHECK_TIMING_DIR)/in_order/stage_route.txt $(IN_ORDER_CHECK_TIMING_DIR)/stage_margins.txt

# The check must fail on an ECO that loses more than the global-route margin, and on a report without its figure
IN_ORDER_CHECK_STAGE_CASES = tests/cases/eco_stage_margins_bad
in-order-stage-margins-selftest:
	mkdir -p $(IN_ORDER_CHECKS_DIR)/selftest
	if tclsh scripts/eco_stage_margins.tcl build/tech/margins.tcl $(IN_ORDER_CHECK_STAGE_CASES)/release_route.txt \
	    $(IN_ORDER_CHECK_STAGE_CASES)/eco_route_late.txt $(IN_ORDER_CHECKS_DIR)/selftest/stage_margins_late.txt \
	    > $(IN_ORDER_CHECKS_DIR)/selftest/stage_margins_late.log 2>&1; then \
	  echo "in-order-stage-margins-selftest: FAIL, the late ECO passed"; exit 1; \
	fi
	grep "^eco_stage_margins: route ECO .* fail: the loss from release 1.0 exceeds the global-route margin" \
	  $(IN_ORDER_CHECKS_DIR)/selftest/stage_margins_late.log
	if tclsh scripts/eco_stage_margins.tcl build/tech/margins.tcl $(IN_ORDER_CHECK_STAGE_CASES)/release_route.txt \
	    $(IN_ORDER_CHECK_STAGE_CASES)/eco_route_unread.txt $(IN_ORDER_CHECKS_DIR)/selftest/stage_margins_unread.txt \
	    > $(IN_ORDER_CHECKS_DIR)/selftest/stage_margins_unread.log 2>&1; then \
	  echo "in-order-stage-margins-selftest: FAIL, the report without a figure passed"; exit 1; \
	fi
	grep "^eco_stage_margins: .*eco_route_unread.txt has no setup_wns_ps_slow figure" \
	  $(IN_ORDER_CHECKS_DIR)/selftest/stage_margins_unread.log
	@echo "in-order-stage-margins-selftest: PASS, the late ECO and the report without its figure failed"

# Shift a pattern through every chain of the ECO's final netlist, by the ECO's chain record
in-order-scan-shift:
	@$(call in_order_check_inputs,$(IN_ORDER_CHECK_NETLIST) $(IN_ORDER_CHECK_CHAINS))
	mkdir -p $(IN_ORDER_CHECKS_DIR)/scan_shift
	tclsh scripts/scan_shift.tcl $(IN_ORDER_CHECK_NETLIST) $(IN_ORDER_CHECK_CHAINS) $(IN_ORDER_CHECKS_DIR)/scan_shift/routed \
	  $(SCAN_CELL_MODELS) "$(SCAN_MACRO_MODELS)" $(SCAN_SIMULATOR) 2>&1 | tee $(IN_ORDER_CHECKS_DIR)/scan_shift/routed.log; \
	  test $${PIPESTATUS[0]} -eq 0

# The simulation must fail on chain 3 alone once that chain of the ECO netlist is cut at its 200th flop
in-order-scan-shift-selftest:
	@$(call in_order_check_inputs,$(IN_ORDER_CHECK_NETLIST) $(IN_ORDER_CHECK_CHAINS))
	mkdir -p $(IN_ORDER_CHECKS_DIR)/selftest/scan_cut
	tclsh tests/cases/scan_cut_chain.tcl $(IN_ORDER_CHECK_NETLIST) $(IN_ORDER_CHECK_CHAINS) 3 200 \
	  $(IN_ORDER_CHECKS_DIR)/selftest/scan_cut/heathfield.v
	if tclsh scripts/scan_shift.tcl $(IN_ORDER_CHECKS_DIR)/selftest/scan_cut/heathfield.v $(IN_ORDER_CHECK_CHAINS) \
	    $(IN_ORDER_CHECKS_DIR)/selftest/scan_cut $(SCAN_CELL_MODELS) "$(SCAN_MACRO_MODELS)" $(SCAN_SIMULATOR) \
	    > $(IN_ORDER_CHECKS_DIR)/selftest/scan_cut.log 2>&1; then \
	  echo "in-order-scan-shift-selftest: FAIL, the cut chain passed"; exit 1; \
	fi
	grep -E "^scan_shift: chain 3, [0-9]+ flops, [1-9][0-9]* misses" $(IN_ORDER_CHECKS_DIR)/selftest/scan_cut.log
	test $$(grep -cE "^scan_shift: chain [0-9]+, [0-9]+ flops, 0 misses" $(IN_ORDER_CHECKS_DIR)/selftest/scan_cut.log) -eq 15
	@echo "in-order-scan-shift-selftest: PASS, the simulation failed on the cut chain and passed the other 15"

# Control outputs known from the first cycle in reset, on the patched RTL, its synthesized and the ECO's final netlist
in-order-reset-xcheck: $(IN_ORDER_DIR)/sources.stamp
	$(IN_ORDER_CHECK_MAKE) reset-xcheck CHECK_SOURCES="$(IN_ORDER_SOURCES)"

in-order-reset-xcheck-netlist:
	@$(call in_order_check_inputs,$(IN_ORDER_CHECK_SYNTH))
	$(IN_ORDER_CHECK_MAKE) reset-xcheck-netlist CHECK_NETLIST=$(IN_ORDER_CHECK_SYNTH)

in-order-reset-xcheck-final:
	@$(call in_order_check_inputs,$(IN_ORDER_CHECK_NETLIST))
	$(IN_ORDER_CHECK_MAKE) reset-xcheck-final CHECK_FINAL_NETLIST=$(IN_ORDER_CHECK_NETLIST)

# Threshold flavor shares of the patched synthesis and the ECO layout
in-order-vt-share-synth:
	@$(call in_order_check_inputs,$(IN_ORDER_CHECK_SYNTH))
	mkdir -p $(IN_ORDER_CHECKS_DIR)/vt_share
	$(IN_ORDER_CHECK_MAKE) vt-share-synth CHECK_NETLIST=$(IN_ORDER_CHECK_SYNTH) 2>&1 | \
	  tee $(IN_ORDER_CHECKS_DIR)/vt_share/synth.log; test $${PIPESTATUS[0]} -eq 0

in-order-vt-share-final:
	@$(call in_order_check_inputs,$(IN_ORDER_CHECK_DEF))
	mkdir -p $(IN_ORDER_CHECKS_DIR)/vt_share
	$(IN_ORDER_CHECK_MAKE) vt-share-final CHECK_ROUTED_DEF=$(IN_ORDER_CHECK_DEF) 2>&1 | \
	  tee $(IN_ORDER_CHECKS_DIR)/vt_share/final.log; test $${PIPESTATUS[0]} -eq 0

# Layer RC against extraction of the ECO's routed nets
in-order-rc-correlation:
	@$(call in_order_check_inputs,$(IN_ORDER_CHECK_DEF))
	$(IN_ORDER_CHECK_MAKE) rc-correlation CHECK_ROUTED_DEF=$(IN_ORDER_CHECK_DEF)

# Estimated against extracted slack of the ECO
# The estimate reads the global routes that the ECO database keeps: release 1.0's for the nets that the edit left
# alone and the incremental ones for the nets that it routed again. A net without them would be timed without
# wires, so every signal net must hold its guides.
in-order-guides:
	@$(call in_order_check_inputs,$(IN_ORDER_CHECK_DB))
	mkdir -p $(IN_ORDER_CHECKS_DIR)/slack_correlation
	DATABASE=$(IN_ORDER_CHECK_DB) $(TIMER) -threads $(CHECK_THREADS) scripts/guide_coverage.tcl 2>&1 | \
	  tee $(IN_ORDER_CHECKS_DIR)/slack_correlation/guides.log; test $${PIPESTATUS[0]} -eq 0

in-order-slack-correlation: in-order-guides
	@$(call in_order_check_inputs,$(IN_ORDER_CHECK_DEF))
	$(IN_ORDER_CHECK_MAKE) slack-correlation CHECK_ROUTED_DB=$(IN_ORDER_CHECK_DB) CHECK_ROUTED_DEF=$(IN_ORDER_CHECK_DEF)

# The coverage must fail on release 1.0's placement, which holds no global routes, and on the ECO database with one
# register moved away from its guides
in-order-guides-selftest:
	@$(call in_order_check_inputs,$(CHECK_RESULTS)/3_place.odb $(IN_ORDER_CHECK_DB))
	mkdir -p $(IN_ORDER_CHECKS_DIR)/selftest
	if DATABASE=$(CHECK_RESULTS)/3_place.odb $(TIMER) -threads $(CHECK_THREADS) scripts/guide_coverage.tcl \
	    > $(IN_ORDER_CHECKS_DIR)/selftest/guides_placed.log 2>&1; then \
	  echo "in-order-guides-selftest: FAIL, the placement passed"; exit 1; \
	fi
	grep "^guide_coverage: FAIL [0-9]* nets hold no global route" $(IN_ORDER_CHECKS_DIR)/selftest/guides_placed.log
	DATABASE=$(IN_ORDER_CHECK_DB) BAD_DATABASE=$(IN_ORDER_CHECKS_DIR)/selftest/moved_cell.odb \
	  $(TIMER) -threads $(CHECK_THREADS) tests/cases/guides_moved_cell.tcl
	if DATABASE=$(IN_ORDER_CHECKS_DIR)/selftest/moved_cell.odb $(TIMER) -threads $(CHECK_THREADS) scripts/guide_coverage.tcl \
	    > $(IN_ORDER_CHECKS_DIR)/selftest/guides_moved.log 2>&1; then \
	  echo "in-order-guides-selftest: FAIL, the moved register passed"; exit 1; \
	fi
	grep "^guide_coverage: FAIL [0-9]* nets hold a global route that misses one of their pins" \
	  $(IN_ORDER_CHECKS_DIR)/selftest/guides_moved.log
	rm -f $(IN_ORDER_CHECKS_DIR)/selftest/moved_cell.odb
	@echo "in-order-guides-selftest: PASS, the placement and the moved register failed for want of global routes"

# Three worst setup paths at SS and hold paths at FF of the ECO's sign-off, beside those of release 1.0's
IN_ORDER_CHECK_RELEASE_OUT ?= build/signoff/full
in-order-worst-paths:
	mkdir -p $(IN_ORDER_CHECKS_DIR)/worst_paths
	@status=0; \
	for run in in_order:$(IN_ORDER_SIGNOFF_OUT) release_1_0:$(IN_ORDER_CHECK_RELEASE_OUT); do \
	  name=$${run%%:*}; folder=$${run#*:}; \
	  echo "in-order-worst-paths: $$name from $$folder"; \
	  $(MAKE) --no-print-directory worst-paths SIGNOFF_OUT=$$folder 2>&1 | tee $(IN_ORDER_CHECKS_DIR)/worst_paths/$$name.txt; \
	  test $${PIPESTATUS[0]} -eq 0 || { echo "in-order-worst-paths: FAIL, no timing reports in $$folder"; status=1; }; \
	done; \
	exit $$status

# Other draws of the DRC windows, until every window is checked or the draws are spent
# Each draw takes 47 of the 231 windows at random, so 40 draws cover them all with a chance of about 97%. The runs
# share the thread count: DRC_WINDOWS_JOBS runs at a time on DRC_WINDOWS_CORES cores each.
DRC_WINDOWS_CONFIG ?= signoff/heathfield_in_order.toml
DRC_WINDOWS_DIR ?= build/drc_windows/$(basename $(notdir $(DRC_WINDOWS_CONFIG)))
DRC_WINDOWS_DRAWS ?= 40
DRC_WINDOWS_FIRST_SEED ?= 1
DRC_WINDOWS_JOBS ?= 3
DRC_WINDOWS_CORES ?= 1
DRC_WINDOWS_ALSO ?=
DRC_WINDOWS_PYTHON ?= $(or $(PYTHON_EXE),python3)
drc-windows:
	mkdir -p $(DRC_WINDOWS_DIR)
	$(DRC_WINDOWS_PYTHON) scripts/drc_windows.py run --config $(DRC_WINDOWS_CONFIG) --draws $(DRC_WINDOWS_DRAWS) \
	  --first-seed $(DRC_WINDOWS_FIRST_SEED) --jobs $(DRC_WINDOWS_JOBS) --cores $(DRC_WINDOWS_CORES) \
	  --out-prefix build/signoff/drc-seed- $(addprefix --also ,$(DRC_WINDOWS_ALSO)) --reuse --prune-clips \
	  --log $(DRC_WINDOWS_DIR)/draws.txt --table $(DRC_WINDOWS_DIR)/table.txt 2>&1 | tee $(DRC_WINDOWS_DIR)/run.log; \
	  test $${PIPESTATUS[0]} -eq 0

# The union must fail on a draw log with a broken line, and read the same log without it, and a draw must fail when
# a window's report has a marker outside the window that its clip gave
DRC_WINDOWS_SELFTEST = build/drc_windows/selftest
DRC_WINDOWS_SELFTEST_RUN ?= build/signoff/full
drc-windows-selftest:
	rm -rf $(DRC_WINDOWS_SELFTEST)
	mkdir -p $(DRC_WINDOWS_SELFTEST)
	if $(DRC_WINDOWS_PYTHON) scripts/drc_windows.py union tests/cases/drc_windows_broken_line.txt $(DRC_WINDOWS_SELFTEST)/broken.txt \
	    > $(DRC_WINDOWS_SELFTEST)/broken.log 2>&1; then \
	  echo "drc-windows-selftest: FAIL, the broken log passed"; exit 1; \
	fi
	grep "^drc_windows: FAIL .*drc_windows_broken_line.txt:3: cannot read the line" $(DRC_WINDOWS_SELFTEST)/broken.log
	test ! -f $(DRC_WINDOWS_SELFTEST)/broken.txt
	grep -v "^draw label=seed-2 " tests/cases/drc_windows_broken_line.txt > $(DRC_WINDOWS_SELFTEST)/whole.txt
	! $(DRC_WINDOWS_PYTHON) scripts/drc_windows.py union $(DRC_WINDOWS_SELFTEST)/whole.txt $(DRC_WINDOWS_SELFTEST)/whole_table.txt \
	  > $(DRC_WINDOWS_SELFTEST)/whole.log 2>&1
	grep "^drc_windows: checked 82 of 231 windows in 2 draws, 149 left" $(DRC_WINDOWS_SELFTEST)/whole.log
	@$(call in_order_check_inputs,$(DRC_WINDOWS_SELFTEST_RUN)/report.json $(DRC_WINDOWS_SELFTEST_RUN)/drc/window0.gds)
	mkdir -p $(DRC_WINDOWS_SELFTEST)/moved_marker/drc
	ln -s $(abspath $(DRC_WINDOWS_SELFTEST_RUN))/report.json $(DRC_WINDOWS_SELFTEST)/moved_marker/report.json
	ln -s $(abspath $(DRC_WINDOWS_SELFTEST_RUN))/drc/* $(DRC_WINDOWS_SELFTEST)/moved_marker/drc/
	rm $(DRC_WINDOWS_SELFTEST)/moved_marker/drc/window0.lyrdb
	sed '0,/<value>polygon: (/s/<value>polygon: ([0-9.]*,/<value>polygon: (-50.0,/' \
	  $(DRC_WINDOWS_SELFTEST_RUN)/drc/window0.lyrdb > $(DRC_WINDOWS_SELFTEST)/moved_marker/drc/window0.lyrdb
	! cmp -s $(DRC_WINDOWS_SELFTEST_RUN)/drc/window0.lyrdb $(DRC_WINDOWS_SELFTEST)/moved_marker/drc/window0.lyrdb
	if $(DRC_WINDOWS_PYTHON) scripts/drc_windows.py record $(DRC_WINDOWS_SELFTEST)/moved_marker moved \
	    > $(DRC_WINDOWS_SELFTEST)/moved_marker.log 2>&1; then \
	  echo "drc-windows-selftest: FAIL, the moved marker passed"; exit 1; \
	fi
	grep "^drc_windows: FAIL .*window0.lyrdb has a marker at (-50.0, .*), outside the window" $(DRC_WINDOWS_SELFTEST)/moved_marker.log
	$(DRC_WINDOWS_PYTHON) scripts/drc_windows.py record $(DRC_WINDOWS_SELFTEST_RUN) sign-off > $(DRC_WINDOWS_SELFTEST)/sign-off.log
	@echo "drc-windows-selftest: PASS, the broken line and the moved marker failed, and the whole log and run were read"

in-order-checks-selftest: in-order-remove-fill-selftest in-order-stage-margins-selftest in-order-guides-selftest \
  in-order-scan-shift-selftest drc-windows-selftest
