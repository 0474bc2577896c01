# Hold buffers by class

HOLD_BUFFERS_DIR := build/hold_buffers
HOLD_BUFFERS_RESULTS ?= build/flow/results/asap7/heathfield
HOLD_BUFFERS_NETLIST ?= $(HOLD_BUFFERS_RESULTS)/in_order/6_final.v
HOLD_BUFFERS_OUT ?= $(HOLD_BUFFERS_DIR)/hold_buffers.txt
HOLD_BUFFERS_LABEL ?= $(HOLD_BUFFERS_NETLIST)

# Final netlist of each release
HOLD_BUFFERS_RELEASES ?= 1.0 1.1 3.0
HOLD_BUFFERS_NETLIST_1.0 ?= $(HOLD_BUFFERS_RESULTS)/eco/6_final.v
HOLD_BUFFERS_NETLIST_1.1 ?= $(HOLD_BUFFERS_RESULTS)/in_order/6_final.v
HOLD_BUFFERS_NETLIST_3.0 ?= $(HOLD_BUFFERS_RESULTS)/compact/eco/6_final.v

HOLD_BUFFERS = python3 scripts/hold_buffers.py $(addprefix --liberty ,$(SS_LIBS))

# Counts of the small case: scan shift, macro pins, port registers, other, total
HOLD_BUFFERS_CASE = tests/cases/hold_buffers_small.v
HOLD_BUFFERS_CASE_COUNTS = 4 3 4 2 13

.PHONY: hold-buffers hold-buffers-releases hold-buffers-selftest

hold-buffers:
	@test -n "$(FLOW_HOME)" || { echo "hold_buffers: FAIL, FLOW_HOME is not set"; exit 1; }
	@mkdir -p $(dir $(HOLD_BUFFERS_OUT))
	$(HOLD_BUFFERS) $(HOLD_BUFFERS_NETLIST) --label "$(HOLD_BUFFERS_LABEL)" --output $(HOLD_BUFFERS_OUT) \
	  --buffers $(basename $(HOLD_BUFFERS_OUT)).tsv

# Count every release, going on past a failure
hold-buffers-releases:
	@status=0; \
	for release in $(HOLD_BUFFERS_RELEASES); do \
	  case $$release in \
	    1.0) netlist=$(HOLD_BUFFERS_NETLIST_1.0) ;; 1.1) netlist=$(HOLD_BUFFERS_NETLIST_1.1) ;; \
	    3.0) netlist=$(HOLD_BUFFERS_NETLIST_3.0) ;; \
	    *) echo "hold_buffers: FAIL, no netlist for release $$release"; status=1; continue ;; \
	  esac; \
	  echo "hold_buffers: release $$release, $$netlist"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) hold-buffers HOLD_BUFFERS_NETLIST=$$netlist \
	    HOLD_BUFFERS_LABEL="release $$release" HOLD_BUFFERS_OUT=$(HOLD_BUFFERS_DIR)/release_$$release.txt \
	    > $(HOLD_BUFFERS_DIR)/release_$$release.log 2>&1 || status=1; \
	  grep -E '^hold_buffers: (scan shift|macro pins|port registers|other|total): |^hold_buffers: FAIL' $(HOLD_BUFFERS_DIR)/release_$$release.log | sed 's/^/  /'; \
	done; \
	exit $$status

HOLD_BUFFERS_SELFTEST_DIR := $(HOLD_BUFFERS_DIR)/selftest

# Expect the small case's counts, and a failure on a garbled line and on a netlist without hold buffers
hold-buffers-selftest:
	@test -n "$(FLOW_HOME)" || { echo "hold_buffers: FAIL, FLOW_HOME is not set"; exit 1; }
	@mkdir -p $(HOLD_BUFFERS_SELFTEST_DIR)
	@echo "hold-buffers-selftest: counting $(HOLD_BUFFERS_CASE)"
	@$(HOLD_BUFFERS) $(HOLD_BUFFERS_CASE) --output $(HOLD_BUFFERS_SELFTEST_DIR)/small.txt \
	  --buffers $(HOLD_BUFFERS_SELFTEST_DIR)/small.tsv > $(HOLD_BUFFERS_SELFTEST_DIR)/small.log 2>&1 || \
	  { tail -3 $(HOLD_BUFFERS_SELFTEST_DIR)/small.log; echo "hold-buffers-selftest: FAIL, the small case failed"; exit 1; }
	@set -- $(HOLD_BUFFERS_CASE_COUNTS); status=0; \
	for line in "scan shift: $$1" "macro pins: $$2" "port registers: $$3" "other: $$4" "total: $$5"; do \
	  if grep -qx "hold_buffers: $$line" $(HOLD_BUFFERS_SELFTEST_DIR)/small.log; \
	  then echo "hold-buffers-selftest: $$line as expected"; \
	  else echo "hold-buffers-selftest: FAIL, expected $$line"; status=1; fi; \
	done; \
	exit $$status
	@sed 's/hold9 (.A(h8), .Y(h9));/hold9 (.A(h8) .Y(h9));/' $(HOLD_BUFFERS_CASE) > $(HOLD_BUFFERS_SELFTEST_DIR)/garbled.v
	@sed 's/ hold\([0-9]*\) (/ delay\1 (/' $(HOLD_BUFFERS_CASE) > $(HOLD_BUFFERS_SELFTEST_DIR)/no_hold.v
	@status=0; \
	for case in "garbled expected ',' or ')'" "no_hold no hold buffer"; do \
	  name=$${case%% *}; message=$${case#* }; \
	  if cmp -s $(HOLD_BUFFERS_CASE) $(HOLD_BUFFERS_SELFTEST_DIR)/$$name.v; then \
	    echo "hold-buffers-selftest: FAIL, the $$name edit changed nothing"; status=1; continue; fi; \
	  if $(HOLD_BUFFERS) $(HOLD_BUFFERS_SELFTEST_DIR)/$$name.v --output $(HOLD_BUFFERS_SELFTEST_DIR)/$$name.txt \
	      > $(HOLD_BUFFERS_SELFTEST_DIR)/$$name.log 2>&1; then \
	    echo "hold-buffers-selftest: FAIL, the $$name netlist passed"; status=1; \
	  elif grep -q "^hold_buffers: FAIL .*$$message" $(HOLD_BUFFERS_SELFTEST_DIR)/$$name.log; then \
	    echo "hold-buffers-selftest: $$name netlist failed as expected:"; \
	    grep '^hold_buffers: FAIL' $(HOLD_BUFFERS_SELFTEST_DIR)/$$name.log | sed 's/^/  /'; \
	  else echo "hold-buffers-selftest: FAIL, the $$name netlist failed without the expected message"; status=1; fi; \
	done; \
	exit $$status
	@echo "hold-buffers-selftest: PASS"

# Hold buffers on the worst FF hold path into each macro's write pins of a final database, with the flow's SPEF and
# the release's constraints
HOLD_PATHS_SDC ?= constraints/func.sdc
HOLD_PATHS_LIBERTY = $(foreach flavor,LVT RVT,$(foreach family,$(CELL_FAMILIES),\
  $(wildcard $(KIT_LIB)/asap7sc7p5t_$(family)_$(flavor)_FF_nldm_2[12]*.lib*))) \
  $(KIT_LIB)/fakeregfile_128x64.lib $(KIT_LIB)/fakeregfile_32x46.lib
.PHONY: hold-buffer-paths
hold-buffer-paths:
	@test -n "$(HOLD_PATHS_RESULTS)" -a -n "$(HOLD_PATHS_LABEL)" -a -n "$(HOLD_PATHS_OUT)" || \
	  { echo "hold_buffer_paths: FAIL set HOLD_PATHS_RESULTS, HOLD_PATHS_LABEL and HOLD_PATHS_OUT"; exit 1; }
	mkdir -p $(dir $(HOLD_PATHS_OUT))
	DATABASE=$(HOLD_PATHS_RESULTS)/6_final.odb SPEF=$(HOLD_PATHS_RESULTS)/6_final.spef SDC=$(HOLD_PATHS_SDC) \
	  LIBERTY="$(HOLD_PATHS_LIBERTY)" THREADS=$(THREADS) LABEL="$(HOLD_PATHS_LABEL)" \
	  $(TIMER) scripts/hold_buffer_paths.tcl 2>&1 | tee $(HOLD_PATHS_OUT); test $${PIPESTATUS[0]} -eq 0
