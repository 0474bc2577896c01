# Flow DRC deck on the bank macros' pin-edge windows

DRC_PIN_EDGE_PYTHON ?= $(or $(PYTHON_EXE),python3)
DRC_PIN_EDGE_DECK ?= $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc
DRC_PIN_EDGE_LEF ?= $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
DRC_PIN_EDGE_MACRO ?= fakeregfile_128x64
DRC_PIN_EDGE_JOBS ?= 4
PIN_EDGE_ALSO ?=
# Set PIN_EDGE_WHOLE_MACRO = 1 to take every window that holds part of a macro, not only those at its pin edges
PIN_EDGE_WHOLE_MACRO ?=

# Rules that the sign-off draws report but do not judge, from the committed list
DRC_PIN_EDGE_STOCK ?= runs/drc_stock_rules.txt
drc_pin_edge_stock = $(foreach pattern,$(DRC_PIN_EDGE_STOCK),--stock '$(pattern)')

# Write that list from the seeded draws of releases 2.1 and 3.0
DRC_STOCK_DRAWS ?= build/signoff/compact-drc-seed-*/drc/violations.txt build/signoff/throttle-drc-seed-*/drc/violations.txt
.PHONY: drc-stock-rules
drc-stock-rules:
	draws=$$(ls $(DRC_STOCK_DRAWS) 2>/dev/null | wc -l); test $$draws -gt 0 || { echo "drc-stock-rules: FAIL, no draw"; exit 1; }; \
	{ echo "# Rules that the sign-off draws report but do not judge, written by make drc-stock-rules from $$draws draws"; \
	  echo "# of releases 2.1 and 3.0"; \
	  cat $(DRC_STOCK_DRAWS) | awk 'NF {print $$1}' | sort -u; } > runs/drc_stock_rules.txt
	@echo "drc-stock-rules: $$(grep -vc '^#' runs/drc_stock_rules.txt) rules in runs/drc_stock_rules.txt"

# Latch-up markers are judged again on a cut with a halo wide enough to carry every tap within the rule's 30 um,
# with a run-time deck of that rule alone, since a 1 um halo leaves the taps out and the full deck takes half an hour
# on such a cut
DRC_PIN_EDGE_RECHECK_RULE := ACTIVE.LUP.1
DRC_PIN_EDGE_RECHECK_HALO := 31

# The grid has no default, since releases 1.0 to 2.1 use 21 by 11 and release 3.0 uses 20 by 10. Each clip is
# flattened, because the deck reports a marker inside a child cell in that cell's own frame.
.PHONY: drc-pin-edge drc-pin-edge-selftest drc-pin-edge-placed-selftest drc-latchup-recheck
drc-pin-edge:
	@for setting in PIN_EDGE_GDS=$(PIN_EDGE_GDS) PIN_EDGE_DEF=$(PIN_EDGE_DEF) PIN_EDGE_OUT=$(PIN_EDGE_OUT) \
	  PIN_EDGE_COLUMNS=$(PIN_EDGE_COLUMNS) PIN_EDGE_ROWS=$(PIN_EDGE_ROWS); do \
	  test -n "$${setting#*=}" || { echo "drc-pin-edge: FAIL, $${setting%=*} is not given"; exit 1; }; done
	mkdir -p $(PIN_EDGE_OUT)
	rm -f $(PIN_EDGE_OUT)/windows.txt $(PIN_EDGE_OUT)/markers.txt
	$(DRC_PIN_EDGE_PYTHON) scripts/pin_edge_windows.py $(PIN_EDGE_DEF) --gds $(PIN_EDGE_GDS) \
	  $(foreach lef,$(DRC_PIN_EDGE_LEF),--lef $(lef)) $(foreach macro,$(DRC_PIN_EDGE_MACRO),--macro $(macro)) \
	  --columns $(PIN_EDGE_COLUMNS) --rows $(PIN_EDGE_ROWS) --also '$(PIN_EDGE_ALSO)' --list $(PIN_EDGE_OUT)/windows.txt \
	  $(if $(filter 1,$(PIN_EDGE_WHOLE_MACRO)),--whole-macro) \
	  2>&1 | tee $(PIN_EDGE_OUT)/windows.log; test $${PIPESTATUS[0]} -eq 0
	$(DRC_PIN_EDGE_PYTHON) scripts/drc_undrawn_windows.py $(PIN_EDGE_GDS) $(DRC_PIN_EDGE_DECK) $(PIN_EDGE_OUT) \
	  --windows $$(cat $(PIN_EDGE_OUT)/windows.txt) --columns $(PIN_EDGE_COLUMNS) --rows $(PIN_EDGE_ROWS) \
	  $(drc_pin_edge_stock) --flatten --markers $(PIN_EDGE_OUT)/markers.txt --jobs $(DRC_PIN_EDGE_JOBS) \
	  2>&1 | tee $(PIN_EDGE_OUT)/check.log; \
	status=$${PIPESTATUS[0]}; \
	grep -q "^drc_undrawn_windows: markers by rule: " $(PIN_EDGE_OUT)/check.log || exit 1; \
	test $$status -eq 0 && exit 0; \
	others=$$(sed -n 's/^drc_undrawn_windows:   window [0-9]*: \([^ ]*\) at .*/\1/p' $(PIN_EDGE_OUT)/check.log | \
	  grep -vcx '$(DRC_PIN_EDGE_RECHECK_RULE)'); \
	listed=$$(awk '$$2 == "$(DRC_PIN_EDGE_RECHECK_RULE)"' $(PIN_EDGE_OUT)/markers.txt | wc -l); \
	judged=$$(sed -n 's/^drc_undrawn_windows: FAIL \([0-9]*\) markers.*/\1/p' $(PIN_EDGE_OUT)/check.log); \
	if [ "$$others" -ne 0 ] || [ "$$listed" -ne "$$judged" ]; then \
	  echo "drc-pin-edge: FAIL, markers outside the stock rules besides $(DRC_PIN_EDGE_RECHECK_RULE)"; exit 1; \
	fi; \
	windows=$$(awk '$$2 == "$(DRC_PIN_EDGE_RECHECK_RULE)" {print $$1}' $(PIN_EDGE_OUT)/markers.txt | sort -un | paste -sd,); \
	echo "drc-pin-edge: $$listed $(DRC_PIN_EDGE_RECHECK_RULE) markers in windows $$windows, cut again with a \
	  $(DRC_PIN_EDGE_RECHECK_HALO) um halo"; \
	mkdir -p $(PIN_EDGE_OUT)/recheck; \
	$(DRC_PIN_EDGE_PYTHON) scripts/drc_rule_deck.py $(DRC_PIN_EDGE_DECK) $(PIN_EDGE_OUT)/recheck/rule.lydrc \
	  $(DRC_PIN_EDGE_RECHECK_RULE) || exit 1; \
	$(DRC_PIN_EDGE_PYTHON) scripts/drc_undrawn_windows.py $(PIN_EDGE_GDS) $(PIN_EDGE_OUT)/recheck/rule.lydrc \
	  $(PIN_EDGE_OUT)/recheck --windows $$windows --columns $(PIN_EDGE_COLUMNS) --rows $(PIN_EDGE_ROWS) \
	  --halo $(DRC_PIN_EDGE_RECHECK_HALO) $(drc_pin_edge_stock) --flatten --jobs $(DRC_PIN_EDGE_JOBS) \
	  2>&1 | tee $(PIN_EDGE_OUT)/recheck/check.log; test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	echo "drc-pin-edge: PASS, the $$listed $(DRC_PIN_EDGE_RECHECK_RULE) markers are gone on the wide cut, every other marker is in a stock rule"

# Release 1.1's layout with two M2 squares 10 nm apart inside window 85 of the 21 by 11 grid, over the pin edge of
# lane pair 0's bank 0 macro at x 10.844 um. Window 85 of the default 20 by 10 grid lies elsewhere, so the test
# also fails if the grid is not passed on.
DRC_PIN_EDGE_SELFTEST_DIR ?= build/drcfix/drc/selftest
DRC_PIN_EDGE_SELFTEST_RESULTS ?= build/flow/results/asap7/heathfield/in_order
DRC_PIN_EDGE_SELFTEST_OTHER_GDS ?= build/flow/results/asap7/heathfield/compact/eco/6_final.gds
drc-pin-edge-selftest:
	mkdir -p $(DRC_PIN_EDGE_SELFTEST_DIR)
	@echo "drc-pin-edge-selftest: a GDS whose box is not the DEF's die must fail"
	if $(DRC_PIN_EDGE_PYTHON) scripts/pin_edge_windows.py $(DRC_PIN_EDGE_SELFTEST_RESULTS)/6_final.def \
	    --gds $(DRC_PIN_EDGE_SELFTEST_OTHER_GDS) --lef $(DRC_PIN_EDGE_LEF) --macro $(DRC_PIN_EDGE_MACRO) --columns 21 --rows 11 \
	    > $(DRC_PIN_EDGE_SELFTEST_DIR)/die.log 2>&1; then \
	  echo "drc-pin-edge-selftest: FAIL, a GDS of another die passed"; exit 1; \
	fi
	grep -m 1 "^pin_edge_windows: FAIL the GDS top cell box" $(DRC_PIN_EDGE_SELFTEST_DIR)/die.log
	@echo "drc-pin-edge-selftest: window 85 must be a pin-edge window of the 21 by 11 grid"
	$(DRC_PIN_EDGE_PYTHON) scripts/pin_edge_windows.py $(DRC_PIN_EDGE_SELFTEST_RESULTS)/6_final.def \
	  --gds $(DRC_PIN_EDGE_SELFTEST_RESULTS)/6_final.gds --lef $(DRC_PIN_EDGE_LEF) --macro $(DRC_PIN_EDGE_MACRO) \
	  --columns 21 --rows 11 --list $(DRC_PIN_EDGE_SELFTEST_DIR)/windows.txt > $(DRC_PIN_EDGE_SELFTEST_DIR)/windows.log 2>&1
	grep -q "\(^\|,\)85\(,\|$$\)" $(DRC_PIN_EDGE_SELFTEST_DIR)/windows.txt || \
	  { echo "drc-pin-edge-selftest: FAIL, window 85 is not a pin-edge window"; exit 1; }
	@echo "drc-pin-edge-selftest: the added spacing error in window 85 must fail"
	$(DRC_PIN_EDGE_PYTHON) tests/cases/drc_add_spacing.py $(DRC_PIN_EDGE_SELFTEST_RESULTS)/6_final.gds \
	  $(DRC_PIN_EDGE_SELFTEST_DIR)/bad.gds 10.2 44.0
	if $(DRC_PIN_EDGE_PYTHON) scripts/drc_undrawn_windows.py $(DRC_PIN_EDGE_SELFTEST_DIR)/bad.gds $(DRC_PIN_EDGE_DECK) \
	    $(DRC_PIN_EDGE_SELFTEST_DIR) --windows 85 --columns 21 --rows 11 $(drc_pin_edge_stock) --flatten --jobs 1 \
	    > $(DRC_PIN_EDGE_SELFTEST_DIR)/check.log 2>&1; then \
	  echo "drc-pin-edge-selftest: FAIL, the added spacing error passed"; exit 1; \
	fi
	grep -m 2 "^drc_undrawn_windows:   window 85: M2\.S\.[0-9]* at (10\.[0-9]*, 44\.[0-9]*)" $(DRC_PIN_EDGE_SELFTEST_DIR)/check.log
	rm -f $(DRC_PIN_EDGE_SELFTEST_DIR)/bad.gds
	@echo "drc-pin-edge-selftest: PASS, the M2 squares 10 nm apart failed in window 85 of the 21 by 11 grid"

# Latch-up markers of a window, cut again with a halo wide enough to carry every tap within the rule's 30 um. The
# stand-in exits with a failure whenever it sees a marker outside the stock rules, so each cut is judged by its
# closing summary line, and the taps script gives the verdict.
DRC_LATCHUP_HALO ?= 31
DRC_LATCHUP_LEF ?= $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
drc-latchup-recheck:
	@for setting in DRC_LATCHUP_GDS=$(DRC_LATCHUP_GDS) DRC_LATCHUP_DEF=$(DRC_LATCHUP_DEF) DRC_LATCHUP_OUT=$(DRC_LATCHUP_OUT) \
	  DRC_LATCHUP_WINDOWS=$(DRC_LATCHUP_WINDOWS) DRC_LATCHUP_COLUMNS=$(DRC_LATCHUP_COLUMNS) \
	  DRC_LATCHUP_ROWS=$(DRC_LATCHUP_ROWS); do \
	  test -n "$${setting#*=}" || { echo "drc-latchup-recheck: FAIL, $${setting%=*} is not given"; exit 1; }; done
	mkdir -p $(DRC_LATCHUP_OUT)
	status=0; \
	for window in $$(echo $(DRC_LATCHUP_WINDOWS) | tr ',' ' '); do \
	  for cut in narrow:1 wide:$(DRC_LATCHUP_HALO); do \
	    name=$${cut%:*}; halo=$${cut#*:}; \
	    echo "drc-latchup-recheck: window $$window, cut with a $$halo um halo"; \
	    mkdir -p $(DRC_LATCHUP_OUT)/$$name; \
	    $(DRC_PIN_EDGE_PYTHON) scripts/drc_undrawn_windows.py $(DRC_LATCHUP_GDS) $(DRC_PIN_EDGE_DECK) $(DRC_LATCHUP_OUT)/$$name \
	      --windows $$window --columns $(DRC_LATCHUP_COLUMNS) --rows $(DRC_LATCHUP_ROWS) --halo $$halo \
	      $(drc_pin_edge_stock) --flatten --jobs 1 > $(DRC_LATCHUP_OUT)/$$name/window$$window.check.log 2>&1; \
	    grep "^drc_undrawn_windows: window $$window: " $(DRC_LATCHUP_OUT)/$$name/window$$window.check.log | head -1; \
	    grep -q "^drc_undrawn_windows: markers by rule: " $(DRC_LATCHUP_OUT)/$$name/window$$window.check.log || \
	      { echo "drc-latchup-recheck: FAIL, the $$name cut of window $$window did not finish"; exit 1; }; \
	  done; \
	  $(DRC_PIN_EDGE_PYTHON) scripts/latchup_taps.py $(DRC_LATCHUP_DEF) $(foreach lef,$(DRC_LATCHUP_LEF),--lef $(lef)) \
	    --narrow $(DRC_LATCHUP_OUT)/narrow/window$$window.lyrdb --wide $(DRC_LATCHUP_OUT)/wide/window$$window.lyrdb \
	    --window $$window --columns $(DRC_LATCHUP_COLUMNS) --rows $(DRC_LATCHUP_ROWS) \
	    2>&1 | tee $(DRC_LATCHUP_OUT)/window$$window.taps.log; \
	  test $${PIPESTATUS[0]} -eq 0 || status=1; \
	done; \
	exit $$status

# The same on the placed release 1.0 DEF, for continuous integration, which routes no layout: a GDS of the die with
# the two M2 squares in window 85 must fail with the 21 by 11 grid given, and a GDS of another size must fail the
# die check
DRC_PIN_EDGE_PLACED_DIR ?= build/drcfix/drc/selftest_placed
DRC_PIN_EDGE_PLACED_DEF ?= build/flow/results/asap7/heathfield/base/3_place.def
drc-pin-edge-placed-selftest:
	test -f $(DRC_PIN_EDGE_PLACED_DEF) || { echo "drc-pin-edge-placed-selftest: FAIL, $(DRC_PIN_EDGE_PLACED_DEF) is missing"; exit 1; }
	rm -rf $(DRC_PIN_EDGE_PLACED_DIR)
	mkdir -p $(DRC_PIN_EDGE_PLACED_DIR)
	$(DRC_PIN_EDGE_PYTHON) tests/cases/drc_die_case.py $(DRC_PIN_EDGE_PLACED_DEF) $(DRC_PIN_EDGE_PLACED_DIR)/other.gds 10.2 44.0 0.9
	if $(DRC_PIN_EDGE_PYTHON) scripts/pin_edge_windows.py $(DRC_PIN_EDGE_PLACED_DEF) --gds $(DRC_PIN_EDGE_PLACED_DIR)/other.gds \
	    --lef $(DRC_PIN_EDGE_LEF) --macro $(DRC_PIN_EDGE_MACRO) --columns 21 --rows 11 > $(DRC_PIN_EDGE_PLACED_DIR)/die.log 2>&1; then \
	  echo "drc-pin-edge-placed-selftest: FAIL, a GDS of another die passed"; exit 1; \
	fi
	grep -m 1 "^pin_edge_windows: FAIL the GDS top cell box" $(DRC_PIN_EDGE_PLACED_DIR)/die.log
	$(DRC_PIN_EDGE_PYTHON) tests/cases/drc_die_case.py $(DRC_PIN_EDGE_PLACED_DEF) $(DRC_PIN_EDGE_PLACED_DIR)/bad.gds 10.2 44.0
	if $(MAKE) --no-print-directory drc-pin-edge PIN_EDGE_GDS=$(DRC_PIN_EDGE_PLACED_DIR)/bad.gds \
	    PIN_EDGE_DEF=$(DRC_PIN_EDGE_PLACED_DEF) PIN_EDGE_COLUMNS=21 PIN_EDGE_ROWS=11 PIN_EDGE_OUT=$(DRC_PIN_EDGE_PLACED_DIR)/run \
	    > $(DRC_PIN_EDGE_PLACED_DIR)/check.log 2>&1; then \
	  echo "drc-pin-edge-placed-selftest: FAIL, the added spacing error passed"; exit 1; \
	fi
	grep -m 2 "^drc_undrawn_windows:   window 85: M2\.S\.[0-9]* at (10\.[0-9]*, 44\.[0-9]*)" $(DRC_PIN_EDGE_PLACED_DIR)/check.log
	grep -q "^drc-pin-edge: FAIL, markers outside the stock rules besides" $(DRC_PIN_EDGE_PLACED_DIR)/check.log
	$(DRC_PIN_EDGE_PYTHON) tests/cases/drc_die_case.py $(DRC_PIN_EDGE_PLACED_DEF) $(DRC_PIN_EDGE_PLACED_DIR)/untapped.gds 10.2 44.0 device
	if $(MAKE) --no-print-directory drc-pin-edge PIN_EDGE_GDS=$(DRC_PIN_EDGE_PLACED_DIR)/untapped.gds \
	    PIN_EDGE_DEF=$(DRC_PIN_EDGE_PLACED_DEF) PIN_EDGE_COLUMNS=21 PIN_EDGE_ROWS=11 PIN_EDGE_OUT=$(DRC_PIN_EDGE_PLACED_DIR)/untapped \
	    > $(DRC_PIN_EDGE_PLACED_DIR)/untapped.log 2>&1; then \
	  echo "drc-pin-edge-placed-selftest: FAIL, the untapped device passed"; exit 1; \
	fi
	grep -m 1 "^drc-pin-edge: 1 ACTIVE.LUP.1 markers in windows 85, cut again" $(DRC_PIN_EDGE_PLACED_DIR)/untapped.log
	grep -m 1 "^drc_undrawn_windows: FAIL 1 markers" $(DRC_PIN_EDGE_PLACED_DIR)/untapped/recheck/check.log
	@echo "drc-pin-edge-placed-selftest: PASS, the M2 squares 10 nm apart and an untapped device failed in window 85 of the 21 by 11 grid"
