# Formal proofs

FORMAL_DIR := build/formal
FORMAL_THREADS ?= $(or $(THREADS),4)
FORMAL_TIME_LIMIT ?= 600
PROVER ?= timeout --kill-after=10 $(FORMAL_TIME_LIMIT) sby -f -j $(FORMAL_THREADS)

MEMORY_LIMIT_DIR := $(FORMAL_DIR)/memory_limit
MEMORY_LIMIT_RTL := rtl/heathfield_pkg.sv rtl/issue_select.sv rtl/register_alias_table.sv
MEMORY_LIMIT_BENCH := $(addprefix tests/formal/memory_limit/,memory_limit.sby properties.sv wrapper.sv)
memory_limit_stage = rm -rf $(1) && mkdir -p $(1) && cp $(MEMORY_LIMIT_RTL) $(MEMORY_LIMIT_BENCH) $(1)/

.PHONY: memory-limit-proof memory-limit-proof-selftest

# A load never reaches rename with the memory limit of result entries held, by k-induction
# The run then reaches the limit, to show that the assumptions of the bench leave it reachable.
memory-limit-proof:
	@echo "memory-limit-proof: proving in $(MEMORY_LIMIT_DIR)/proof"
	$(call memory_limit_stage,$(MEMORY_LIMIT_DIR)/proof)
	cd $(MEMORY_LIMIT_DIR)/proof && $(PROVER) memory_limit.sby prove 2>&1 | tee prove.log; test $${PIPESTATUS[0]} -eq 0
	grep "summary: successful proof by k-induction" $(MEMORY_LIMIT_DIR)/proof/prove.log
	grep "DONE (PASS, rc=0)" $(MEMORY_LIMIT_DIR)/proof/prove.log
	@echo "memory-limit-proof: covering the limit"
	cd $(MEMORY_LIMIT_DIR)/proof && $(PROVER) memory_limit.sby reach 2>&1 | tee reach.log; test $${PIPESTATUS[0]} -eq 0
	grep "summary: *reached cover statement .*\.limit_reached at " $(MEMORY_LIMIT_DIR)/proof/reach.log
	grep "summary: *reached cover statement .*\.load_at_last_entry at " $(MEMORY_LIMIT_DIR)/proof/reach.log
	grep "DONE (PASS, rc=0)" $(MEMORY_LIMIT_DIR)/proof/reach.log
	@echo "memory-limit-proof: PASS, a load in rename finds fewer than 12 memory result entries held, and the limit is reached"

# The bounded run must fail on the select without the memory limit
memory-limit-proof-selftest:
	@echo "memory-limit-proof-selftest: checking the bad input in $(MEMORY_LIMIT_DIR)/bad"
	$(call memory_limit_stage,$(MEMORY_LIMIT_DIR)/bad)
	sed -i -f tests/cases/memory_limit_select_without_limit.sed $(MEMORY_LIMIT_DIR)/bad/issue_select.sv
	! cmp -s rtl/issue_select.sv $(MEMORY_LIMIT_DIR)/bad/issue_select.sv || \
	  { echo "memory-limit-proof-selftest: FAIL, the bad input no longer changes the RTL"; exit 1; }
	if cd $(MEMORY_LIMIT_DIR)/bad && $(PROVER) memory_limit.sby bad > bad.log 2>&1; then \
	  echo "memory-limit-proof-selftest: FAIL, the bad input passed"; exit 1; \
	fi
	grep "DONE (FAIL, rc=2)" $(MEMORY_LIMIT_DIR)/bad/bad.log
	grep "summary: *failed assertion .*\.load_below_limit at .* step [0-9]*$$" $(MEMORY_LIMIT_DIR)/bad/bad.log
	@step=$$(sed -n 's/.*summary: *failed assertion .*\.load_below_limit at .* step \([0-9]*\)$$/\1/p' $(MEMORY_LIMIT_DIR)/bad/bad.log); \
	echo "memory-limit-proof-selftest: PASS, the bad input failed on a load in rename at the limit in step $$step"
