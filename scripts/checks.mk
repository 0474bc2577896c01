# Project checks beside sign-off

CHECKS_DIR := build/checks
CHECK_RESULTS := build/flow/results/asap7/heathfield/base
CHECK_FINAL_RESULTS := build/flow/results/asap7/heathfield/eco
CHECK_NETLIST ?= build/synth/heathfield.v
CHECK_FINAL_NETLIST ?= $(CHECK_FINAL_RESULTS)/6_final.v
CHECK_PLACED ?= $(CHECK_RESULTS)/3_place.def
CHECK_ROUTED_DEF ?= $(CHECK_FINAL_RESULTS)/6_final.def
CHECK_FINAL_DB ?= $(CHECK_FINAL_RESULTS)/6_final.odb
# The estimate reads the flow's own global routes, which the routed database keeps
CHECK_ROUTED_DB ?= $(CHECK_RESULTS)/5_route.odb
CHECK_LAYER_RC ?= build/tech/layer_rc.tcl
CHECK_SDC ?= constraints/func.sdc
CHECK_ROUTE_ADJUSTMENT ?=
CHECK_OWN_SPEF = $(CHECKS_DIR)/slack_correlation/extracted.spef
CHECK_SPEF ?= $(CHECK_OWN_SPEF)
CHECK_SOURCES = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
CHECK_THREADS ?= $(or $(THREADS),4)
EXTRACTOR ?= openroad -exit -no_splash
MEASURER ?= openroad -python -exit -no_splash
ROUTING_DENSITY_RUN ?= the routed layout in build/flow
ROUTING_DENSITY_TABLE ?= $(CHECKS_DIR)/routing_density/routing_density_table.txt

.PHONY: liberty-check liberty-check-selftest checks checks-selftest reset-xcheck reset-xcheck-netlist reset-xcheck-final reset-xcheck-selftest \
  vt-share vt-share-synth vt-share-place vt-share-final vt-share-selftest \
  routing-density routing-density-selftest rc-correlation rc-correlation-selftest slack-correlation slack-correlation-extract \
  slack-correlation-selftest channel-use channel-use-selftest

checks: reset-xcheck reset-xcheck-netlist reset-xcheck-final vt-share routing-density rc-correlation slack-correlation channel-use

checks-selftest: reset-xcheck-selftest vt-share-selftest routing-density-selftest rc-correlation-selftest slack-correlation-selftest \
  channel-use-selftest liberty-check-selftest

# Control outputs known from the first cycle in reset, on the RTL, the synthesized and the final netlist
reset-xcheck:
	SIMULATOR="$(RESET_XCHECK_SIMULATE)" scripts/reset_xcheck.sh $(CHECKS_DIR)/reset_xcheck/rtl $(CHECK_SOURCES)

reset-xcheck-netlist:
	SIMULATOR="$(RESET_XCHECK_SIMULATE)" scripts/reset_xcheck.sh --cells $(CHECKS_DIR)/reset_xcheck/netlist $(CHECK_NETLIST)

reset-xcheck-final:
	SIMULATOR="$(RESET_XCHECK_SIMULATE)" scripts/reset_xcheck.sh --cells $(CHECKS_DIR)/reset_xcheck/final $(CHECK_FINAL_NETLIST)

# The check must fail on the RTL with inst_ready left out of reset
reset-xcheck-selftest:
	rm -rf $(CHECKS_DIR)/reset_xcheck/bad
	mkdir -p $(CHECKS_DIR)/reset_xcheck/bad
	cp -r rtl $(CHECKS_DIR)/reset_xcheck/bad/rtl
	sed -i -f tests/cases/reset_xcheck_ready_without_reset.sed $(CHECKS_DIR)/reset_xcheck/bad/rtl/instruction_input.sv
	! cmp -s rtl/instruction_input.sv $(CHECKS_DIR)/reset_xcheck/bad/rtl/instruction_input.sv || \
	  { echo "reset-xcheck-selftest: FAIL, the bad input no longer changes the RTL"; exit 1; }
	if SIMULATOR="$(RESET_XCHECK_SIMULATE)" scripts/reset_xcheck.sh $(CHECKS_DIR)/reset_xcheck/bad \
	    $(addprefix $(CHECKS_DIR)/reset_xcheck/bad/,$(CHECK_SOURCES)) > $(CHECKS_DIR)/reset_xcheck/bad/check.log 2>&1; then \
	  echo "reset-xcheck-selftest: FAIL, the bad input passed"; exit 1; \
	fi
	grep "^reset_xcheck: cycle 1: inst_ready is unknown" $(CHECKS_DIR)/reset_xcheck/bad/check.log
	grep "^reset_xcheck: FAIL" $(CHECKS_DIR)/reset_xcheck/bad/check.log
	@echo "reset-xcheck-selftest: PASS, the bad input failed on inst_ready in the first cycle in reset"

# Threshold flavor shares of the synthesized, placed and routed designs
vt-share: vt-share-synth vt-share-place vt-share-final

vt-share-synth:
	python3 scripts/vt_share.py $(CHECK_NETLIST)

vt-share-place:
	python3 scripts/vt_share.py $(CHECK_PLACED)

vt-share-final:
	python3 scripts/vt_share.py $(CHECK_ROUTED_DEF)

# The check must fail on a placement with a third of its cells in SLVT
vt-share-selftest:
	mkdir -p $(CHECKS_DIR)/vt_share
	if python3 scripts/vt_share.py tests/cases/vt_share_slvt_heavy.def > $(CHECKS_DIR)/vt_share/bad.log 2>&1; then \
	  echo "vt-share-selftest: FAIL, the bad input passed"; exit 1; \
	fi
	grep "^vt_share: FAIL SLVT share 33.33% is above 25%" $(CHECKS_DIR)/vt_share/bad.log
	@echo "vt-share-selftest: PASS, the bad input failed on its SLVT share"

# Track use, neighbour spacing and cover by other layers of the routed nets
# Give ROUTING_DENSITY_TABLE=tech/routing_density.txt and the run's name as ROUTING_DENSITY_RUN to renew the
# figures that the technology set-up reads.
routing-density:
	mkdir -p $(CHECKS_DIR)/routing_density
	LAYOUT=$(CHECK_ROUTED_DEF) REPORTS=$(CHECKS_DIR)/routing_density TABLE=$(ROUTING_DENSITY_TABLE) \
	RUN="$(ROUTING_DENSITY_RUN)" $(MEASURER) scripts/routing_density.py 2>&1 | \
	  tee $(CHECKS_DIR)/routing_density/measure.log; test $${PIPESTATUS[0]} -eq 0

# The measurement must fail on the placed layout, which has no routed wire
routing-density-selftest:
	mkdir -p $(CHECKS_DIR)/routing_density/bad
	if LAYOUT=$(CHECK_PLACED) REPORTS=$(CHECKS_DIR)/routing_density/bad TABLE=$(CHECKS_DIR)/routing_density/bad/table.txt \
	    RUN=placed $(MEASURER) scripts/routing_density.py > $(CHECKS_DIR)/routing_density/bad/measure.log 2>&1; then \
	  echo "routing-density-selftest: FAIL, the placed layout passed"; exit 1; \
	fi
	grep "^routing_density: FAIL no routed net in" $(CHECKS_DIR)/routing_density/bad/measure.log
	@echo "routing-density-selftest: PASS, the placed layout failed for want of routed nets"

# Layer RC of the technology set-up against extraction of the routed nets
rc-correlation:
	mkdir -p $(CHECKS_DIR)/rc_correlation
	LAYOUT=$(CHECK_ROUTED_DEF) LAYER_RC=$(CHECK_LAYER_RC) REPORTS=$(CHECKS_DIR)/rc_correlation THREADS=$(CHECK_THREADS) \
	$(EXTRACTOR) scripts/rc_correlation.tcl 2>&1 | tee $(CHECKS_DIR)/rc_correlation/check.log; test $${PIPESTATUS[0]} -eq 0

# The check must fail on layer RC with the M6 resistance in ohms
rc-correlation-selftest:
	mkdir -p $(CHECKS_DIR)/rc_correlation/bad
	if LAYOUT=$(CHECK_ROUTED_DEF) LAYER_RC=tests/cases/rc_correlation_m6_in_ohms.tcl REPORTS=$(CHECKS_DIR)/rc_correlation/bad \
	    THREADS=$(CHECK_THREADS) $(EXTRACTOR) scripts/rc_correlation.tcl > $(CHECKS_DIR)/rc_correlation/bad/check.log 2>&1; then \
	  echo "rc-correlation-selftest: FAIL, the bad input passed"; exit 1; \
	fi
	grep "^rc_correlation: MISS M6 resistance" $(CHECKS_DIR)/rc_correlation/bad/check.log
	@echo "rc-correlation-selftest: PASS, the bad input failed on the M6 resistance"

# Estimated against extracted slack of the worst endpoints in the functional mode at SS
# Another SPEF, such as sign-off's, can be given as CHECK_SPEF, and the extraction is then skipped.
slack_correlation = DATABASE=$(CHECK_ROUTED_DB) SPEF=$(CHECK_SPEF) LAYER_RC=$(1) SDC=$(CHECK_SDC) \
  LIBERTY="$(SS_LIBS)" REPORTS=$(2) THREADS=$(CHECK_THREADS) $(TIMER) scripts/slack_correlation.tcl

slack-correlation-extract:
	mkdir -p $(CHECKS_DIR)/slack_correlation
	LAYOUT=$(CHECK_ROUTED_DEF) SPEF=$(CHECK_OWN_SPEF) THREADS=$(CHECK_THREADS) \
	$(EXTRACTOR) scripts/slack_correlation_extract.tcl 2>&1 | tee $(CHECKS_DIR)/slack_correlation/extract.log; \
	test $${PIPESTATUS[0]} -eq 0

slack-correlation: $(if $(filter $(CHECK_OWN_SPEF),$(CHECK_SPEF)),slack-correlation-extract)
	mkdir -p $(CHECKS_DIR)/slack_correlation
	$(call slack_correlation,$(CHECK_LAYER_RC),$(CHECKS_DIR)/slack_correlation) 2>&1 | \
	  tee $(CHECKS_DIR)/slack_correlation/check.log; test $${PIPESTATUS[0]} -eq 0

# The check must fail on layer RC with three times the capacitance
slack-correlation-selftest: $(if $(filter $(CHECK_OWN_SPEF),$(CHECK_SPEF)),slack-correlation-extract)
	mkdir -p $(CHECKS_DIR)/slack_correlation/bad
	if $(call slack_correlation,tests/cases/slack_correlation_heavy_wires.tcl,$(CHECKS_DIR)/slack_correlation/bad) \
	    > $(CHECKS_DIR)/slack_correlation/bad/check.log 2>&1; then \
	  echo "slack-correlation-selftest: FAIL, the bad input passed"; exit 1; \
	fi
	grep "^slack_correlation: MISS worst slack difference" $(CHECKS_DIR)/slack_correlation/bad/check.log
	grep "^slack_correlation: FAIL" $(CHECKS_DIR)/slack_correlation/bad/check.log
	@echo "slack-correlation-selftest: PASS, the bad input failed on the worst slack"

# Global-route capacity and use of the routing channels between the macros, and the cells placed in them
channel-use:
	mkdir -p $(CHECKS_DIR)/channel_use
	LAYOUT=$(CHECK_FINAL_DB) ROUTE_SETUP="flow/global_route_prepare.tcl $(CHECK_ROUTE_ADJUSTMENT)" REPORTS=$(CHECKS_DIR)/channel_use \
	  THREADS=$(CHECK_THREADS) \
	$(TIMER) scripts/channel_use.tcl 2>&1 | tee $(CHECKS_DIR)/channel_use/check.log; test $${PIPESTATUS[0]} -eq 0

# The table must fail on the placed layout, which holds no global routes
channel-use-selftest:
	mkdir -p $(CHECKS_DIR)/channel_use/bad
	if LAYOUT=$(CHECK_RESULTS)/3_place.odb ROUTE_SETUP=flow/global_route_prepare.tcl REPORTS=$(CHECKS_DIR)/channel_use/bad \
	    THREADS=$(CHECK_THREADS) $(TIMER) scripts/channel_use.tcl > $(CHECKS_DIR)/channel_use/bad/check.log 2>&1; then \
	  echo "channel-use-selftest: FAIL, the placed layout passed"; exit 1; \
	fi
	grep "^channel_use: FAIL .* holds no global routes" $(CHECKS_DIR)/channel_use/bad/check.log
	@echo "channel-use-selftest: PASS, the placed layout failed for want of global routes"

# Three worst setup paths at SS and hold paths at FF of the last sign-off run, for the run records
WORST_PATHS_REPORTS := func/SS/setup.rpt func/FF/hold.rpt shift/SS/setup.rpt shift/FF/hold.rpt
.PHONY: worst-paths
worst-paths:
	@for report in $(WORST_PATHS_REPORTS); do \
	  echo "worst-paths: $$report"; \
	  python3 scripts/worst_paths.py $(SIGNOFF_OUT)/timing/$$report 3 || exit 1; \
	done

# Timing views against the routed block's own timing at each corner, in the timer that sign-off uses
# Each view is checked in the mode it was written from, on the libraries it was written with.
LIBERTY_CHECK_VIEWS ?= build/views
LIBERTY_CHECK_DIR ?= $(CHECKS_DIR)/liberty
LIBERTY_CHECK_TIMER ?= sta -no_splash -no_init -exit -threads $(CHECK_THREADS)
LIBERTY_CHECK_CORNERS ?= $(VIEWS_CORNERS)
LIBERTY_CHECK_SHIFT_CORNERS ?= $(VIEWS_SHIFT_CORNERS)
LIBERTY_CHECK_SET = $(foreach corner,$(LIBERTY_CHECK_CORNERS),func:$(corner)) \
  $(foreach corner,$(LIBERTY_CHECK_SHIFT_CORNERS),shift:$(corner))
liberty_check_view = $(LIBERTY_CHECK_VIEWS)/$(VIEWS_NAME)_$(call view_tag,$(1))
liberty_check_plan = python3 scripts/liberty_check.py plan $(1) $(2) $(3)/plan.json $(3)/plan.tcl $(VIEWS_PORT_SLEW) $(4)
liberty_check_time = { \
  LIBERTY="$(or $(3),$(call view_mode_libraries,$(call view_mode,$(1)),$(call view_corner,$(1)),$(LIBERTY_CHECK_VIEWS)))" \
  NETLIST=$(LIBERTY_CHECK_VIEWS)/$(VIEWS_NAME).v SPEF=$(LIBERTY_CHECK_VIEWS)/$(VIEWS_NAME)_$(call view_corner,$(1)).spef \
  SDC=$(LIBERTY_CHECK_VIEWS)/work/model_$(call view_mode,$(1)).sdc PLAN=$(2)/plan.tcl MEASURED=$(2)/measured.txt \
  $(LIBERTY_CHECK_TIMER) scripts/liberty_check.tcl > $(2)/timing.log 2>&1 || \
  { grep "^liberty_check\|^Error" $(2)/timing.log; false; }; }
liberty_check_compare = python3 scripts/liberty_check.py compare $(1)/plan.json $(1)/measured.txt

liberty-check:
	@status=0; \
	$(foreach view,$(LIBERTY_CHECK_SET),\
	  echo "liberty_check: $(call view_mode,$(view)) mode at $(call view_corner,$(view))"; \
	  rm -rf $(LIBERTY_CHECK_DIR)/$(call view_tag,$(view)); mkdir -p $(LIBERTY_CHECK_DIR)/$(call view_tag,$(view)); \
	  { $(call liberty_check_plan,$(call liberty_check_view,$(view)).lib,$(call liberty_check_view,$(view))_early.lib,\
	      $(LIBERTY_CHECK_DIR)/$(call view_tag,$(view)),$(call view_mode,$(view))) && \
	    $(call liberty_check_time,$(view),$(LIBERTY_CHECK_DIR)/$(call view_tag,$(view))) && \
	    $(call liberty_check_compare,$(LIBERTY_CHECK_DIR)/$(call view_tag,$(view))); } 2>&1 | \
	    tee $(LIBERTY_CHECK_DIR)/$(call view_tag,$(view))/check.log; \
	  test $${PIPESTATUS[0]} -eq 0 || status=1;) \
	exit $$status

# Liberty check of the release 1.1 ECO views, into a folder of their own
.PHONY: in-order-liberty-check
in-order-liberty-check:
	$(MAKE) liberty-check LIBERTY_CHECK_VIEWS=$(IN_ORDER_VIEWS_DIR) LIBERTY_CHECK_DIR=build/in_order/checks/liberty

# The check must fail on an SS view with one setup arc 10 ps late, timed in full, and on views with a missing
# arc, a missing port or a broken line, on an early view with one clock-to-output arc 10 ps late, and on a missing
# view, held to the SS timing of the real check. In the shift mode at FF it must fail on a scan input's hold arc
# 10 ps short and on a scan output's early arc 10 ps short, on the functional view, whose arcs belong to clk, and on
# the block timed with the kit's clock gates, which leave the registers behind them untimed.
# Each bad view must add its own misses to those of the real view, and nothing else.
LIBERTY_SELFTEST = $(LIBERTY_CHECK_DIR)/selftest
liberty_selftest_added = comm -13 <(sort $(LIBERTY_CHECK_DIR)/$(call view_tag,$(2))/misses.txt) \
  <(sort $(LIBERTY_SELFTEST)/$(1)/misses.txt)
liberty_selftest_case = \
  rm -rf $(LIBERTY_SELFTEST)/$(1); mkdir -p $(LIBERTY_SELFTEST)/$(1); \
  tclsh tests/cases/liberty_bad_view.tcl $(call liberty_check_view,$(4))$(if $(3),_early).lib \
    $(LIBERTY_SELFTEST)/$(1)/view.lib $(2) && \
  cp $(LIBERTY_CHECK_DIR)/$(call view_tag,$(4))/measured.txt $(LIBERTY_SELFTEST)/$(1)/measured.txt && \
  if { $(call liberty_check_plan,$(if $(3),$(call liberty_check_view,$(4)).lib,$(LIBERTY_SELFTEST)/$(1)/view.lib),\
         $(if $(3),$(LIBERTY_SELFTEST)/$(1)/view.lib,$(call liberty_check_view,$(4))_early.lib),$(LIBERTY_SELFTEST)/$(1),\
         $(call view_mode,$(4))) && \
       $(call liberty_check_compare,$(LIBERTY_SELFTEST)/$(1)); } > $(LIBERTY_SELFTEST)/$(1)/check.log 2>&1; then \
    echo "liberty-check-selftest: FAIL, the view with $(1) passed"; exit 1; \
  fi

liberty-check-selftest:
	test -f $(LIBERTY_CHECK_DIR)/ss/misses.txt -a -f $(LIBERTY_CHECK_DIR)/shift_ff/misses.txt || \
	  $(MAKE) liberty-check LIBERTY_CHECK_CORNERS=ss LIBERTY_CHECK_SHIFT_CORNERS=ff || true
	test -f $(LIBERTY_CHECK_DIR)/ss/misses.txt
	test -f $(LIBERTY_CHECK_DIR)/shift_ff/misses.txt
	@echo "liberty-check-selftest: functional mode at SS"
	rm -rf $(LIBERTY_SELFTEST)/shifted_arc
	mkdir -p $(LIBERTY_SELFTEST)/shifted_arc
	tclsh tests/cases/liberty_bad_view.tcl $(call liberty_check_view,func:ss).lib $(LIBERTY_SELFTEST)/shifted_arc/view.lib \
	  shift "wb_data[100]" setup_rising 10
	if { $(call liberty_check_plan,$(LIBERTY_SELFTEST)/shifted_arc/view.lib,$(call liberty_check_view,func:ss)_early.lib,\
	       $(LIBERTY_SELFTEST)/shifted_arc,func) && \
	     $(call liberty_check_time,func:ss,$(LIBERTY_SELFTEST)/shifted_arc) && \
	     $(call liberty_check_compare,$(LIBERTY_SELFTEST)/shifted_arc); } > $(LIBERTY_SELFTEST)/shifted_arc/check.log 2>&1; then \
	  echo "liberty-check-selftest: FAIL, the shifted arc passed"; exit 1; \
	fi
	$(call liberty_selftest_added,shifted_arc,func:ss) > $(LIBERTY_SELFTEST)/shifted_arc/added.txt
	cat $(LIBERTY_SELFTEST)/shifted_arc/added.txt
	test $$(grep -c "^\(light\|heavy\): wb_data\[100\] setup rise is" $(LIBERTY_SELFTEST)/shifted_arc/added.txt) -eq 2
	grep "^pin wb_data\[100\] setup rise differs between the late and the early view" $(LIBERTY_SELFTEST)/shifted_arc/added.txt
	test $$(wc -l < $(LIBERTY_SELFTEST)/shifted_arc/added.txt) -eq 3
	$(call liberty_selftest_case,missing_arc,drop-arc "inst_valid" hold_rising,,func:ss)
	$(call liberty_selftest_added,missing_arc,func:ss) | tee $(LIBERTY_SELFTEST)/missing_arc/added.txt
	test $$(grep -c "inst_valid hold \(rise\|fall\) is missing from the view" $(LIBERTY_SELFTEST)/missing_arc/added.txt) -eq 4
	test $$(grep -c "^pin inst_valid hold \(rise\|fall\) is in the early view alone" $(LIBERTY_SELFTEST)/missing_arc/added.txt) -eq 2
	test $$(wc -l < $(LIBERTY_SELFTEST)/missing_arc/added.txt) -eq 6
	$(call liberty_selftest_case,missing_port,drop-pin "disp_ctrl[3]",,func:ss)
	$(call liberty_selftest_added,missing_port,func:ss) | tee $(LIBERTY_SELFTEST)/missing_port/added.txt
	grep "^port disp_ctrl\[3\] of the block is missing from the view" $(LIBERTY_SELFTEST)/missing_port/added.txt
	grep "^pin disp_ctrl\[3\] is in the early view alone" $(LIBERTY_SELFTEST)/missing_port/added.txt
	test $$(wc -l < $(LIBERTY_SELFTEST)/missing_port/added.txt) -eq 2
	$(call liberty_selftest_case,shifted_early_arc,shift "disp_valid" rising_edge 10,early,func:ss)
	$(call liberty_selftest_added,shifted_early_arc,func:ss) | tee $(LIBERTY_SELFTEST)/shifted_early_arc/added.txt
	test $$(grep -c "^\(light\|heavy\): disp_valid early rise is" $(LIBERTY_SELFTEST)/shifted_early_arc/added.txt) -eq 2
	test $$(wc -l < $(LIBERTY_SELFTEST)/shifted_early_arc/added.txt) -eq 2
	$(call liberty_selftest_case,broken_line,garble,,func:ss)
	grep "^liberty_check: FAIL .*cannot parse" $(LIBERTY_SELFTEST)/broken_line/check.log
	rm -rf $(LIBERTY_SELFTEST)/missing_view
	mkdir -p $(LIBERTY_SELFTEST)/missing_view
	if $(call liberty_check_plan,$(LIBERTY_SELFTEST)/missing_view/view.lib,$(call liberty_check_view,func:ss)_early.lib,\
	    $(LIBERTY_SELFTEST)/missing_view,func) > $(LIBERTY_SELFTEST)/missing_view/check.log 2>&1; then \
	  echo "liberty-check-selftest: FAIL, the missing view passed"; exit 1; \
	fi
	grep "^liberty_check: FAIL .*No such file" $(LIBERTY_SELFTEST)/missing_view/check.log
	@echo "liberty-check-selftest: shift mode at FF"
	$(call liberty_selftest_case,short_scan_hold,shift "scan_in[7]" hold_rising -10,,shift:ff)
	$(call liberty_selftest_added,short_scan_hold,shift:ff) | tee $(LIBERTY_SELFTEST)/short_scan_hold/added.txt
	test $$(grep -c "^\(light\|heavy\): scan_in\[7\] hold rise is" $(LIBERTY_SELFTEST)/short_scan_hold/added.txt) -eq 2
	grep "^pin scan_in\[7\] hold rise differs between the late and the early view" $(LIBERTY_SELFTEST)/short_scan_hold/added.txt
	test $$(wc -l < $(LIBERTY_SELFTEST)/short_scan_hold/added.txt) -eq 3
	$(call liberty_selftest_case,short_scan_output,shift "scan_out[3]" rising_edge -10,early,shift:ff)
	$(call liberty_selftest_added,short_scan_output,shift:ff) | tee $(LIBERTY_SELFTEST)/short_scan_output/added.txt
	test $$(grep -c "^\(light\|heavy\): scan_out\[3\] early rise is" $(LIBERTY_SELFTEST)/short_scan_output/added.txt) -eq 2
	test $$(wc -l < $(LIBERTY_SELFTEST)/short_scan_output/added.txt) -eq 2
	rm -rf $(LIBERTY_SELFTEST)/functional_view
	mkdir -p $(LIBERTY_SELFTEST)/functional_view
	if $(call liberty_check_plan,$(call liberty_check_view,func:ff).lib,$(call liberty_check_view,func:ff)_early.lib,\
	    $(LIBERTY_SELFTEST)/functional_view,shift) > $(LIBERTY_SELFTEST)/functional_view/check.log 2>&1; then \
	  echo "liberty-check-selftest: FAIL, the functional view passed as a shift view"; exit 1; \
	fi
	grep "^liberty_check: FAIL .*related to clk, not scan_clk" $(LIBERTY_SELFTEST)/functional_view/check.log
	rm -rf $(LIBERTY_SELFTEST)/kit_clock_gates
	mkdir -p $(LIBERTY_SELFTEST)/kit_clock_gates
	cp $(LIBERTY_CHECK_DIR)/shift_ff/plan.json $(LIBERTY_CHECK_DIR)/shift_ff/plan.tcl $(LIBERTY_SELFTEST)/kit_clock_gates/
	if { $(call liberty_check_time,shift:ff,$(LIBERTY_SELFTEST)/kit_clock_gates,$(VIEWS_LIBERTY_ff)) && \
	     $(call liberty_check_compare,$(LIBERTY_SELFTEST)/kit_clock_gates); } > $(LIBERTY_SELFTEST)/kit_clock_gates/check.log 2>&1; then \
	  echo "liberty-check-selftest: FAIL, the block timed with the kit's clock gates passed"; exit 1; \
	fi
	$(call liberty_selftest_added,kit_clock_gates,shift:ff) > $(LIBERTY_SELFTEST)/kit_clock_gates/added.txt
	grep -m 4 "^\(light\|heavy\): scan_in\[[0-9]*\] hold rise has no path in the block" $(LIBERTY_SELFTEST)/kit_clock_gates/added.txt
	echo "liberty-check-selftest: $$(wc -l < $(LIBERTY_SELFTEST)/kit_clock_gates/added.txt) misses with the kit's clock gates"
	@echo "liberty-check-selftest: PASS, the check failed on the shifted setup and early arcs, the missing arc, port and view," \
	  "the broken line, the short scan hold and scan output arcs, the functional view in the shift mode and the kit's clock gates"
