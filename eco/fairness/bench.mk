# Release 3.2 bench: the starvation runs at both collector counts, and their failure on the release 2.1 select

FAIRNESS_DIR ?= build/fairness
THROTTLE_DIR ?= build/throttle
FAIRNESS_BENCH_DIR := build/fairness_bench
FAIRNESS_BEFORE_DIR := build/fairness_bench_before
FAIRNESS_RUNS := starve_memory starve_results starve_waiting
FAIRNESS_COLLECTORS := 8 5
FAIRNESS_BAD_INPUTS := tests/fairness/bad_inputs.txt
FAIRNESS_PERIOD_NS = $(shell python3 -c "import json; print(json.load(open('eco/throttle/design.json'))['clocks'][0]['period_ns'])")
FAIRNESS_RTL_NAMES = $(notdir $(shell python3 -c "import json; print(' '.join(json.load(open('eco/throttle/design.json'))['files']))"))

.PHONY: fairness-bench fairness-bench-before

# Write the file list of one RTL folder with the fairness testbench and model: RTL folder, list
fairness_file_list = \
	for module in $(FAIRNESS_RTL_NAMES); do test -f $(1)/$$module || { echo "missing $(1)/$$module"; exit 1; }; \
	  echo "$(1)/$$module"; done > $(2) && \
	for file in macros/fakeregfile_128x64.v macros/fakeregfile_32x46.v $(FAIRNESS_DIR)/model/heathfield_model.sv \
	  $(FAIRNESS_DIR)/tb/heathfield_tb.sv; do echo "$$file"; done >> $(2) && \
	for model in $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v; do echo "-v $$model"; done >> $(2)

# Run one starvation run: file list, COLLECTORS, run, log; prints the verdict and the seconds taken
fairness_run = \
	start=$$(date +%s.%N); \
	$(BENCH_SIMULATE) $(1) $(call bench_parameter,COLLECTORS,$(2)) +test=$(3) +period_ns=$(FAIRNESS_PERIOD_NS) > $(4) 2>&1; \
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
