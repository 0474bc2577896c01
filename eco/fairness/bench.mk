# Release 3.2 bench: the starvation, park, cancel, blocked park, parked writer and park exit runs at both collector
# counts, the failure of the starvation runs on the release 2.1 select, and the self-test on bad edits of the fairness
# RTL

FAIRNESS_DIR ?= build/fairness
THROTTLE_DIR ?= build/throttle
FAIRNESS_BENCH_DIR := build/fairness_bench
FAIRNESS_BEFORE_DIR := build/fairness_bench_before
FAIRNESS_SELFTEST_DIR := build/fairness_bench_selftest
FAIRNESS_RUNS := starve_memory starve_results starve_waiting starve_park starve_cancel park_blocked park_writer park_exit
FAIRNESS_COLLECTORS := 8 5
FAIRNESS_BAD_INPUTS := tests/fairness/bad_inputs.txt
FAIRNESS_BAD_EDITS := tests/fairness/bad_edits.txt
FAIRNESS_PERIOD_NS = $(shell python3 -c "import json; print(json.load(open('design_compact_respin.json'))['clocks'][0]['period_ns'])")
FAIRNESS_RTL_NAMES = $(notdir $(shell python3 -c "import json; print(' '.join(json.load(open('eco/throttle/design.json'))['files']))"))

.PHONY: fairness-bench fairness-bench-before fairness-bench-selftest

# Write the file list of one RTL folder with the fairness testbench and model: RTL folder, list
fairness_file_list = \
	for module in $(FAIRNESS_RTL_NAMES); do test -f $(1)/$$module || { echo "missing $(1)/$$module"; exit 1; }; \
	  echo "$(1)/$$module"; done > $(2) && \
	for file in macros/fakeregfile_128x64.v macros/fakeregfile_32x46.v $(FAIRNESS_DIR)/model/heathfield_model.sv \
	  $(FAIRNESS_DIR)/tb/heathfield_tb.sv; do echo "$$file"; done >> $(2) && \
	for model in $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v; do echo "-v $$model"; done >> $(2)

# Set a collector count other than the block's 8 by the defparams of tests/fairness/collectors_N.sv: COLLECTORS
fairness_collectors = $$(test "$(1)" = 8 || echo "tests/fairness/collectors_$(1).sv $(call bench_top,fairness_collectors_$(1))")

# Run one starvation run: file list, COLLECTORS, run, log; prints the verdict and the seconds taken
fairness_run = \
	start=$$(date +%s.%N); \
	$(BENCH_SIMULATE) $(1) $(call fairness_collectors,$(2)) +test=$(3) +period_ns=$(FAIRNESS_PERIOD_NS) < /dev/null > $(4) 2>&1; \
	status=$$?; \
	seconds=$$(echo "$$start $$(date +%s.%N)" | awk '{ printf "%.1f", $$2 - $$1 }'); \
	verdict=$$(grep '^BENCH ' $(4) | tail -1); \
	[ $$status -eq 0 ] || verdict="$${verdict:-no BENCH line}, simulator exit $$status"

# Run each starvation run at each collector count on the fairness sources and print its verdict and figures
fairness-bench: $(FAIRNESS_DIR)/sources.stamp
	test -d "$(FLOW_HOME)/platforms/asap7/verilog/stdcell"
	rm -rf $(FAIRNESS_BENCH_DIR)
	mkdir -p $(FAIRNESS_BENCH_DIR)
	test -f eco/fairness/rtl.patch || echo "fairness-bench: eco/fairness/rtl.patch is missing, so the RTL is release 2.1's"
	$(call fairness_file_list,$(FAIRNESS_DIR)/rtl,$(FAIRNESS_BENCH_DIR)/files.f)
	failed=0; \
	for collectors in $(FAIRNESS_COLLECTORS); do \
	  for test in $(FAIRNESS_RUNS); do \
	    log=$(FAIRNESS_BENCH_DIR)/$$test.$$collectors.log; \
	    echo "fairness-bench: running $$test at COLLECTORS $$collectors"; \
	    $(call fairness_run,$(FAIRNESS_BENCH_DIR)/files.f,$$collectors,$$test,$$log); \
	    echo "fairness-bench: $$test at COLLECTORS $$collectors: $${verdict:-no BENCH line} ($$seconds s)"; \
	    grep -E "^FIGURE $${test}_" $$log | sed 's/^/fairness-bench: /'; \
	    [ "$$verdict" = "BENCH PASS" ] || failed=$$((failed + 1)); \
	  done; \
	done; \
	echo "fairness-bench: $$(( $(words $(FAIRNESS_RUNS)) * $(words $(FAIRNESS_COLLECTORS)) - failed )) passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Each row of the bad-input table must fail its run with its error first, on release 2.1's RTL with this testbench
fairness-bench-before: $(FAIRNESS_DIR)/sources.stamp $(THROTTLE_DIR)/sources.stamp
	test -d "$(FLOW_HOME)/platforms/asap7/verilog/stdcell"
	test -f $(FAIRNESS_BAD_INPUTS)
	rm -rf $(FAIRNESS_BEFORE_DIR)
	mkdir -p $(FAIRNESS_BEFORE_DIR)
	rows=0; \
	while read -r rtl collectors test message; do \
	  case "$$rtl" in ''|'#'*) continue ;; esac; \
	  [ -n "$$message" ] || { echo "fairness-bench-before: FAIL, no error for $$test in $(FAIRNESS_BAD_INPUTS)"; exit 1; }; \
	  name=$$(echo "$$rtl" | tr '/' '_'); \
	  list=$(FAIRNESS_BEFORE_DIR)/$$name.f; \
	  log=$(FAIRNESS_BEFORE_DIR)/$$name.$$test.$$collectors.log; \
	  $(call fairness_file_list,$$rtl,$$list); \
	  echo "fairness-bench-before: running $$test at COLLECTORS $$collectors on $$rtl"; \
	  $(call fairness_run,$$list,$$collectors,$$test,$$log); \
	  case "$$verdict" in \
	    "BENCH FAIL "*) ;; \
	    *) echo "fairness-bench-before: FAIL, $$test at COLLECTORS $$collectors did not fail on $$rtl: $${verdict:-no BENCH line}"; \
	       exit 1 ;; \
	  esac; \
	  echo "$${verdict#BENCH FAIL }" | grep -E "^$$message" > /dev/null || \
	    { echo "fairness-bench-before: FAIL, $$test at COLLECTORS $$collectors failed first on another error: $$verdict"; \
	      exit 1; }; \
	  echo "fairness-bench-before: $$test at COLLECTORS $$collectors fails on $$rtl ($$seconds s): $${verdict#BENCH FAIL }"; \
	  echo "fairness-bench-before: tries that starved: $$(grep -c -E "^ERROR cycle [0-9]+: $$message" $$log)"; \
	  grep -E "^FIGURE $${test}_" $$log | sed 's/^/fairness-bench-before: /'; \
	  rows=$$((rows + 1)); \
	done < $(FAIRNESS_BAD_INPUTS); \
	[ $$rows -gt 0 ] || { echo "fairness-bench-before: FAIL, no row in $(FAIRNESS_BAD_INPUTS)"; exit 1; }; \
	echo "fairness-bench-before: PASS, each of $$rows runs failed with its error"

# Each bad edit of the fairness RTL must fail each of its runs with its error first, and a row whose error starts with
# "miss:" must still pass its runs. Every run of the table passes on the unedited RTL first.
fairness-bench-selftest: $(FAIRNESS_DIR)/sources.stamp
	test -d "$(FLOW_HOME)/platforms/asap7/verilog/stdcell"
	test -f $(FAIRNESS_BAD_EDITS)
	rm -rf $(FAIRNESS_SELFTEST_DIR)
	mkdir -p $(FAIRNESS_SELFTEST_DIR)/good
	$(call fairness_file_list,$(FAIRNESS_DIR)/rtl,$(FAIRNESS_SELFTEST_DIR)/good/files.f)
	pairs=$$(awk '!/^#/ && NF { n = split($$3, counts, ","); m = split($$4, runs, ","); \
	  for (i = 1; i <= n; i++) for (j = 1; j <= m; j++) print runs[j] ":" counts[i] }' $(FAIRNESS_BAD_EDITS) | sort -u); \
	[ -n "$$pairs" ] || { echo "fairness-bench-selftest: FAIL, no row in $(FAIRNESS_BAD_EDITS)"; exit 1; }; \
	for pair in $$pairs; do \
	  test=$${pair%%:*}; collectors=$${pair##*:}; \
	  log=$(FAIRNESS_SELFTEST_DIR)/good/$$test.$$collectors.log; \
	  echo "fairness-bench-selftest: running $$test at COLLECTORS $$collectors on the fairness RTL"; \
	  $(call fairness_run,$(FAIRNESS_SELFTEST_DIR)/good/files.f,$$collectors,$$test,$$log); \
	  [ "$$verdict" = "BENCH PASS" ] || \
	    { echo "fairness-bench-selftest: FAIL, $$test at COLLECTORS $$collectors does not pass on the fairness RTL: $$verdict"; \
	      exit 1; }; \
	  echo "fairness-bench-selftest: $$test at COLLECTORS $$collectors passes on the fairness RTL ($$seconds s)"; \
	done
	caught=0; missed=0; row=0; \
	while read -r edit file counts runs message; do \
	  case "$$edit" in ''|'#'*) continue ;; esac; \
	  row=$$((row + 1)); \
	  [ -n "$$message" ] || { echo "fairness-bench-selftest: FAIL, no error for $$edit in $(FAIRNESS_BAD_EDITS)"; exit 1; }; \
	  test -f "$$edit" || { echo "fairness-bench-selftest: FAIL, missing $$edit"; exit 1; }; \
	  name=$$row.$$(basename $$edit .sed); \
	  work=$(FAIRNESS_SELFTEST_DIR)/$$name; \
	  mkdir -p $$work; \
	  cp -r $(FAIRNESS_DIR)/rtl $$work/rtl; \
	  sed -i -f $$edit $$work/rtl/$$file || { echo "fairness-bench-selftest: FAIL, $$edit does not run"; exit 1; }; \
	  ! cmp -s $(FAIRNESS_DIR)/rtl/$$file $$work/rtl/$$file || \
	    { echo "fairness-bench-selftest: FAIL, $$edit no longer changes $$file"; exit 1; }; \
	  $(call fairness_file_list,$$work/rtl,$$work/files.f); \
	  for collectors in $$(echo $$counts | tr ',' ' '); do \
	    for test in $$(echo $$runs | tr ',' ' '); do \
	      log=$$work/$$test.$$collectors.log; \
	      echo "fairness-bench-selftest: running $$test at COLLECTORS $$collectors on $$edit"; \
	      $(call fairness_run,$$work/files.f,$$collectors,$$test,$$log); \
	      case "$$message" in \
	        miss:*) \
	          [ "$$verdict" = "BENCH PASS" ] || \
	            { echo "fairness-bench-selftest: FAIL, $$test at COLLECTORS $$collectors now fails on $$edit, listed as a miss: $$verdict"; \
	              exit 1; }; \
	          echo "fairness-bench-selftest: $$test at COLLECTORS $$collectors passes on $$edit ($$seconds s), a listed miss" ;; \
	        *) \
	          case "$$verdict" in \
	            "BENCH FAIL "*) ;; \
	            *) echo "fairness-bench-selftest: FAIL, $$test at COLLECTORS $$collectors did not fail on $$edit: $$verdict"; \
	               exit 1 ;; \
	          esac; \
	          echo "$${verdict#BENCH FAIL }" | grep -E "^$$message" > /dev/null || \
	            { echo "fairness-bench-selftest: FAIL, $$test at COLLECTORS $$collectors failed first on another error on $$edit: $$verdict"; \
	              exit 1; }; \
	          echo "fairness-bench-selftest: $$test at COLLECTORS $$collectors fails on $$edit ($$seconds s): $${verdict#BENCH FAIL }" ;; \
	      esac; \
	    done; \
	  done; \
	  case "$$message" in \
	    miss:*) missed=$$((missed + 1)); echo "fairness-bench-selftest: $$edit is a listed miss: $${message#miss: }" ;; \
	    *) caught=$$((caught + 1)) ;; \
	  esac; \
	done < $(FAIRNESS_BAD_EDITS); \
	echo "fairness-bench-selftest: PASS, each of $$caught rows failed its runs with its error, and $$missed rows are listed misses"
