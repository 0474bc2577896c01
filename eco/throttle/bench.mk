# Release 2.1 bench: the throttle runs and the bench's self-test on bad edits of the patched RTL

THROTTLE_DIR ?= build/throttle
THROTTLE_BENCH_DIR := build/throttle_bench
THROTTLE_SELFTEST_DIR := build/throttle_bench_selftest
THROTTLE_RUNS := throttle throttle_warps3 throttle_warps6 throttle_switch throttle_reset throttle_in_order throttle_ready
THROTTLE_PERIOD_NS = $(shell python3 -c "import json; print(json.load(open('eco/throttle/design.json'))['clocks'][0]['period_ns'])")
THROTTLE_BENCH_FILES = $(shell python3 -c "import json; d = json.load(open('eco/throttle/design.json')); print(' '.join(d['files'] + d['bench']['files']))")

.PHONY: throttle-bench throttle-bench-selftest

# Run each throttle run once at the release's clock and print its verdict
throttle-bench: $(THROTTLE_DIR)/sources.stamp
	test -d "$(FLOW_HOME)/platforms/asap7/verilog/stdcell"
	rm -rf $(THROTTLE_BENCH_DIR)
	mkdir -p $(THROTTLE_BENCH_DIR)
	for file in $(THROTTLE_BENCH_FILES); do echo "$$file"; done > $(THROTTLE_BENCH_DIR)/files.f
	for model in $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v; do echo "-v $$model"; done \
	  >> $(THROTTLE_BENCH_DIR)/files.f
	failed=0; \
	for test in $(THROTTLE_RUNS); do \
	  log=$(THROTTLE_BENCH_DIR)/$$test.log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_SIMULATE) $(THROTTLE_BENCH_DIR)/files.f +test=$$test +period_ns=$(THROTTLE_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(echo "$$start $$(date +%s.%N)" | awk '{ printf "%.1f", $$2 - $$1 }'); \
	  verdict=$$(grep '^BENCH ' $$log | tail -1); \
	  [ $$status -eq 0 ] || verdict="$${verdict:-no BENCH line}, simulator exit $$status"; \
	  echo "throttle-bench: $$test: $${verdict:-no BENCH line} ($$seconds s)"; \
	  grep -E '^throttle: [0-9]+ dispatches per 1000 cycles$$' $$log | sed 's/^/throttle-bench: /'; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=$$((failed + 1)); \
	done; \
	echo "throttle-bench: $$(( $(words $(THROTTLE_RUNS)) - failed )) passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Each bad edit in tests/throttle/bad_inputs.txt must fail its runs with its error
throttle-bench-selftest: $(THROTTLE_DIR)/sources.stamp
	SIMULATOR="$(BENCH_SIMULATE)" PLUSARGS="+period_ns=$(THROTTLE_PERIOD_NS)" \
	  tests/throttle/bench_selftest.sh $(THROTTLE_SELFTEST_DIR) $(THROTTLE_DIR)
