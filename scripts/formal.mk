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

# The memory limit proof on the in-order patched select, with the in-order register free in every cycle
IN_ORDER_MEMORY_LIMIT_DIR := $(FORMAL_DIR)/memory_limit_in_order
IN_ORDER_MEMORY_LIMIT_RTL := $(addprefix build/in_order/rtl/,heathfield_pkg.sv issue_select.sv register_alias_table.sv)
IN_ORDER_MEMORY_LIMIT_BENCH := $(addprefix tests/formal/memory_limit/,memory_limit.sby properties.sv) \
                               tests/formal/memory_limit_in_order/wrapper.sv
in_order_memory_limit_stage = rm -rf $(1) && mkdir -p $(1) && cp $(IN_ORDER_MEMORY_LIMIT_RTL) $(IN_ORDER_MEMORY_LIMIT_BENCH) $(1)/

.PHONY: in-order-memory-limit-proof in-order-memory-limit-proof-selftest

# Check that the bench's assumptions still describe the patched block
# The bench copies the rename outcome of collector control, and the patch must leave that file, the alias table
# and every line of the top level but the in-order wiring as they are.
define in_order_memory_limit_assumptions
	@echo "$(1): checking that the patch leaves the assumed logic as it is"
	cmp rtl/collector_control.sv build/in_order/rtl/collector_control.sv || \
	  { echo "$(1): FAIL, the patch changes collector control, whose rename outcome the bench assumes"; exit 1; }
	cmp rtl/register_alias_table.sv build/in_order/rtl/register_alias_table.sv || \
	  { echo "$(1): FAIL, the patch changes the alias table"; exit 1; }
	diff rtl/heathfield.sv build/in_order/rtl/heathfield.sv | grep '^[<>]' | grep -v '\bin_order\b' | grep . && \
	  { echo "$(1): FAIL, the patch changes the top level beyond the in-order wiring"; exit 1; } || true
	grep -q 'assign rename_go = rename_valid & one_free & (~rename_dst_valid | result_available) & (~load | load_available)' \
	  build/in_order/rtl/collector_control.sv || \
	  { echo "$(1): FAIL, collector control no longer has the rename outcome that the bench copies"; exit 1; }
endef

# A load never reaches rename with the memory limit held, by k-induction, and the limit is still reached
in-order-memory-limit-proof: in-order-sources
	$(call in_order_memory_limit_assumptions,in-order-memory-limit-proof)
	@echo "in-order-memory-limit-proof: proving in $(IN_ORDER_MEMORY_LIMIT_DIR)/proof"
	$(call in_order_memory_limit_stage,$(IN_ORDER_MEMORY_LIMIT_DIR)/proof)
	grep -q 'in_order' $(IN_ORDER_MEMORY_LIMIT_DIR)/proof/issue_select.sv || \
	  { echo "in-order-memory-limit-proof: FAIL, the staged select has no in-order input"; exit 1; }
	cd $(IN_ORDER_MEMORY_LIMIT_DIR)/proof && $(PROVER) memory_limit.sby prove 2>&1 | tee prove.log; test $${PIPESTATUS[0]} -eq 0
	grep "summary: successful proof by k-induction" $(IN_ORDER_MEMORY_LIMIT_DIR)/proof/prove.log
	grep "DONE (PASS, rc=0)" $(IN_ORDER_MEMORY_LIMIT_DIR)/proof/prove.log
	@echo "in-order-memory-limit-proof: covering the limit"
	cd $(IN_ORDER_MEMORY_LIMIT_DIR)/proof && $(PROVER) memory_limit.sby reach 2>&1 | tee reach.log; test $${PIPESTATUS[0]} -eq 0
	grep "summary: *reached cover statement .*\.limit_reached at " $(IN_ORDER_MEMORY_LIMIT_DIR)/proof/reach.log
	grep "summary: *reached cover statement .*\.load_at_last_entry at " $(IN_ORDER_MEMORY_LIMIT_DIR)/proof/reach.log
	grep "summary: *reached cover statement .*\.load_at_last_entry_in_order at " $(IN_ORDER_MEMORY_LIMIT_DIR)/proof/reach.log
	grep "DONE (PASS, rc=0)" $(IN_ORDER_MEMORY_LIMIT_DIR)/proof/reach.log
	@echo "in-order-memory-limit-proof: PASS, with the in-order register free a load in rename finds fewer than 12" \
	  "memory result entries held, the limit is reached, and a load reaches rename one entry below it with the" \
	  "register held at 1"

# The bounded run must fail on the patched select without the memory limit, and without it in the in-order mode alone
# The second bad input shows that the free register reaches 1 in the runs.
in_order_memory_limit_bad = \
	$(call in_order_memory_limit_stage,$(1)); \
	sed -i -f $(2) $(1)/issue_select.sv; \
	! cmp -s build/in_order/rtl/issue_select.sv $(1)/issue_select.sv || \
	  { echo "in-order-memory-limit-proof-selftest: FAIL, $(2) no longer changes the patched select"; exit 1; }; \
	if (cd $(1) && $(PROVER) memory_limit.sby bad > bad.log 2>&1); then \
	  echo "in-order-memory-limit-proof-selftest: FAIL, $(2) passed"; exit 1; \
	fi; \
	grep "DONE (FAIL, rc=2)" $(1)/bad.log && \
	grep "summary: *failed assertion .*\.load_below_limit at .* step [0-9]*$$" $(1)/bad.log || \
	  { echo "in-order-memory-limit-proof-selftest: FAIL, $(2) did not fail on a load at the limit"; exit 1; }; \
	step=$$(sed -n 's/.*summary: *failed assertion .*\.load_below_limit at .* step \([0-9]*\)$$/\1/p' $(1)/bad.log); \
	echo "in-order-memory-limit-proof-selftest: $(2) failed on a load in rename at the limit in step $$step"

in-order-memory-limit-proof-selftest: in-order-sources
	@echo "in-order-memory-limit-proof-selftest: checking the bad inputs in $(IN_ORDER_MEMORY_LIMIT_DIR)"
	$(call in_order_memory_limit_bad,$(IN_ORDER_MEMORY_LIMIT_DIR)/bad,tests/cases/memory_limit_select_without_limit.sed)
	$(call in_order_memory_limit_bad,$(IN_ORDER_MEMORY_LIMIT_DIR)/bad_in_order,tests/cases/memory_limit_select_limit_off_in_order.sed)
	@echo "in-order-memory-limit-proof-selftest: PASS, both bad inputs failed"
