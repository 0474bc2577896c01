# Release 3.2, the bounded wait for a result entry, a memory result entry or a waiting collector
#
# The in-order patches apply first, the throttle patches next and the fairness patches last, to a copy under
# build/fairness. A patch that does not apply exactly (no fuzz, no offset into other lines, no reject) stops the build.

FAIRNESS_DIR := build/fairness
FAIRNESS_PATCHES := $(wildcard eco/in_order/rtl.patch eco/in_order/model.patch eco/in_order/tb.patch \
  eco/throttle/rtl.patch eco/throttle/model.patch eco/throttle/tb.patch \
  eco/fairness/rtl.patch eco/fairness/model.patch eco/fairness/tb.patch)

.PHONY: fairness-sources

# Copy rtl/, tb/ and model/ and apply each patch in turn
fairness-sources: $(FAIRNESS_DIR)/sources.stamp

$(FAIRNESS_DIR)/sources.stamp: $(FAIRNESS_PATCHES) $(wildcard rtl/*.sv tb/*.sv model/*.sv)
	rm -rf $(FAIRNESS_DIR)/src.new
	mkdir -p $(FAIRNESS_DIR)/src.new
	cp -r rtl tb model $(FAIRNESS_DIR)/src.new/
	for patch in $(FAIRNESS_PATCHES); do \
	  echo "fairness-sources: applying $$patch"; \
	  patch -d $(FAIRNESS_DIR)/src.new -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -r - < $$patch || \
	    { echo "fairness-sources: FAIL, $$patch does not apply cleanly"; exit 1; }; \
	done
	! find $(FAIRNESS_DIR)/src.new -name '*.rej' -o -name '*.orig' | grep . || \
	  { echo "fairness-sources: FAIL, rejected hunks"; exit 1; }
	rm -rf $(FAIRNESS_DIR)/rtl $(FAIRNESS_DIR)/tb $(FAIRNESS_DIR)/model
	mv $(FAIRNESS_DIR)/src.new/rtl $(FAIRNESS_DIR)/src.new/tb $(FAIRNESS_DIR)/src.new/model $(FAIRNESS_DIR)/
	rm -rf $(FAIRNESS_DIR)/src.new
	touch $@

# Proofs on the fairness sources
FAIRNESS_FORMAL_DIR := $(FORMAL_DIR)/fairness
SELECT_ORDER_RTL := $(addprefix $(FAIRNESS_DIR)/rtl/,heathfield_pkg.sv issue_select.sv)
SELECT_ORDER_BENCH := $(addprefix tests/formal/select_order/,select_order.sby properties.sv wrapper.sv)
select_order_stage = rm -rf $(1) && mkdir -p $(1) && cp $(SELECT_ORDER_RTL) $(SELECT_ORDER_BENCH) $(1)/

.PHONY: fairness-select-order-proof fairness-select-order-proof-selftest

# The warp order stays a total order, an eligible warp is granted, and a waiting warp is passed at most seven times
fairness-select-order-proof: fairness-sources
	@echo "fairness-select-order-proof: proving in $(FAIRNESS_FORMAL_DIR)/select_order"
	$(call select_order_stage,$(FAIRNESS_FORMAL_DIR)/select_order)
	cd $(FAIRNESS_FORMAL_DIR)/select_order && $(PROVER) select_order.sby prove 2>&1 | tee prove.log; test $${PIPESTATUS[0]} -eq 0
	grep "summary: successful proof by k-induction" $(FAIRNESS_FORMAL_DIR)/select_order/prove.log
	grep "DONE (PASS, rc=0)" $(FAIRNESS_FORMAL_DIR)/select_order/prove.log
	@echo "fairness-select-order-proof: covering seven passes"
	cd $(FAIRNESS_FORMAL_DIR)/select_order && $(PROVER) select_order.sby reach 2>&1 | tee reach.log; test $${PIPESTATUS[0]} -eq 0
	grep "summary: *reached cover statement .*\.passed_seven_times at " $(FAIRNESS_FORMAL_DIR)/select_order/reach.log
	grep "DONE (PASS, rc=0)" $(FAIRNESS_FORMAL_DIR)/select_order/reach.log
	@echo "fairness-select-order-proof: PASS, a warp that waits is renamed before other warps are renamed from eight" \
	  "of the selects made while it waited, and seven are reached"

# The bounded run must fail on the order moved by a cancelled select, and on the warp in rename kept in its place or
# put first
fairness_select_order_bad = \
	$(call select_order_stage,$(1)); \
	sed -i -f $(2) $(1)/issue_select.sv; \
	! cmp -s $(FAIRNESS_DIR)/rtl/issue_select.sv $(1)/issue_select.sv || \
	  { echo "fairness-select-order-proof-selftest: FAIL, $(2) no longer changes the select"; exit 1; }; \
	if (cd $(1) && $(PROVER) select_order.sby bad > bad.log 2>&1); then \
	  echo "fairness-select-order-proof-selftest: FAIL, $(2) passed"; exit 1; \
	fi; \
	grep "DONE (FAIL, rc=2)" $(1)/bad.log && \
	grep "summary: *failed assertion .*\.$(3) at .* step [0-9]*$$" $(1)/bad.log || \
	  { echo "fairness-select-order-proof-selftest: FAIL, $(2) did not fail on $(3)"; exit 1; }; \
	echo "fairness-select-order-proof-selftest: $(2) failed on $(3)"

fairness-select-order-proof-selftest: fairness-sources
	$(call fairness_select_order_bad,$(FAIRNESS_FORMAL_DIR)/select_order_bad_cancel,tests/cases/select_order_moved_on_cancel.sed,passed_before_renamed)
	$(call fairness_select_order_bad,$(FAIRNESS_FORMAL_DIR)/select_order_bad_rename,tests/cases/select_order_rename_warp_kept.sed,passer_was_ahead)
	$(call fairness_select_order_bad,$(FAIRNESS_FORMAL_DIR)/select_order_bad_first,tests/fairness/rename_warp_first.sed,passer_was_ahead)
	@echo "fairness-select-order-proof-selftest: PASS, all three bad inputs failed"

# The memory limit proof on the fairness select, with the in-order register free in every cycle
FAIRNESS_MEMORY_LIMIT_RTL := $(addprefix $(FAIRNESS_DIR)/rtl/,heathfield_pkg.sv issue_select.sv register_alias_table.sv)
FAIRNESS_MEMORY_LIMIT_BENCH := $(addprefix tests/formal/memory_limit/,memory_limit.sby properties.sv) \
                               tests/formal/memory_limit_fairness/wrapper.sv
fairness_memory_limit_stage = rm -rf $(1) && mkdir -p $(1) && cp $(FAIRNESS_MEMORY_LIMIT_RTL) $(FAIRNESS_MEMORY_LIMIT_BENCH) $(1)/

.PHONY: fairness-memory-limit-proof fairness-memory-limit-proof-selftest

# Check that the bench's assumed rename outcome still holds the result and load terms of collector control, and that
# the alias table is release 2.1's
define fairness_memory_limit_assumptions
	@echo "$(1): checking that the patch leaves the assumed logic as it is"
	cmp $(THROTTLE_DIR)/rtl/register_alias_table.sv $(FAIRNESS_DIR)/rtl/register_alias_table.sv || \
	  { echo "$(1): FAIL, the patch changes the alias table"; exit 1; }
	grep -q 'assign rename_go = rename_valid & one_free & (~rename_dst_valid | result_available) & (~load | load_available) & ~park_needed;' \
	  $(FAIRNESS_DIR)/rtl/collector_control.sv || \
	  { echo "$(1): FAIL, collector control no longer has the rename outcome that the bench copies"; exit 1; }
endef

fairness-memory-limit-proof: fairness-sources throttle-sources
	$(call fairness_memory_limit_assumptions,fairness-memory-limit-proof)
	@echo "fairness-memory-limit-proof: proving in $(FAIRNESS_FORMAL_DIR)/memory_limit"
	$(call fairness_memory_limit_stage,$(FAIRNESS_FORMAL_DIR)/memory_limit)
	cd $(FAIRNESS_FORMAL_DIR)/memory_limit && $(PROVER) memory_limit.sby prove 2>&1 | tee prove.log; test $${PIPESTATUS[0]} -eq 0
	grep "summary: successful proof by k-induction" $(FAIRNESS_FORMAL_DIR)/memory_limit/prove.log
	grep "DONE (PASS, rc=0)" $(FAIRNESS_FORMAL_DIR)/memory_limit/prove.log
	@echo "fairness-memory-limit-proof: covering the limit"
	cd $(FAIRNESS_FORMAL_DIR)/memory_limit && $(PROVER) memory_limit.sby reach 2>&1 | tee reach.log; test $${PIPESTATUS[0]} -eq 0
	grep "summary: *reached cover statement .*\.limit_reached at " $(FAIRNESS_FORMAL_DIR)/memory_limit/reach.log
	grep "summary: *reached cover statement .*\.load_at_last_entry at " $(FAIRNESS_FORMAL_DIR)/memory_limit/reach.log
	grep "summary: *reached cover statement .*\.load_at_last_entry_in_order at " $(FAIRNESS_FORMAL_DIR)/memory_limit/reach.log
	grep "DONE (PASS, rc=0)" $(FAIRNESS_FORMAL_DIR)/memory_limit/reach.log
	@echo "fairness-memory-limit-proof: PASS, with the in-order register free a load in rename finds fewer than 12" \
	  "memory result entries held, the limit is reached, and a load reaches rename one entry below it with the" \
	  "register held at 1"

# The bounded run must fail on the fairness select without the memory limit, and on the alias table's count compare
# held true
fairness-memory-limit-proof-selftest: fairness-sources
	$(call fairness_memory_limit_stage,$(FAIRNESS_FORMAL_DIR)/memory_limit_bad)
	sed -i -f tests/cases/memory_limit_select_without_limit.sed $(FAIRNESS_FORMAL_DIR)/memory_limit_bad/issue_select.sv
	! cmp -s $(FAIRNESS_DIR)/rtl/issue_select.sv $(FAIRNESS_FORMAL_DIR)/memory_limit_bad/issue_select.sv || \
	  { echo "fairness-memory-limit-proof-selftest: FAIL, the bad input no longer changes the select"; exit 1; }
	if cd $(FAIRNESS_FORMAL_DIR)/memory_limit_bad && $(PROVER) memory_limit.sby bad > bad.log 2>&1; then \
	  echo "fairness-memory-limit-proof-selftest: FAIL, the bad input passed"; exit 1; \
	fi
	grep "DONE (FAIL, rc=2)" $(FAIRNESS_FORMAL_DIR)/memory_limit_bad/bad.log
	grep "summary: *failed assertion .*\.load_below_limit at .* step [0-9]*$$" $(FAIRNESS_FORMAL_DIR)/memory_limit_bad/bad.log
	$(call fairness_memory_limit_stage,$(FAIRNESS_FORMAL_DIR)/memory_limit_bad_count)
	sed -i -f tests/cases/memory_limit_count_held_true.sed $(FAIRNESS_FORMAL_DIR)/memory_limit_bad_count/register_alias_table.sv
	! cmp -s $(FAIRNESS_DIR)/rtl/register_alias_table.sv $(FAIRNESS_FORMAL_DIR)/memory_limit_bad_count/register_alias_table.sv || \
	  { echo "fairness-memory-limit-proof-selftest: FAIL, the count edit no longer changes the alias table"; exit 1; }
	if cd $(FAIRNESS_FORMAL_DIR)/memory_limit_bad_count && $(PROVER) memory_limit.sby bad > bad.log 2>&1; then \
	  echo "fairness-memory-limit-proof-selftest: FAIL, the count edit passed"; exit 1; \
	fi
	grep "summary: *failed assertion .*\.load_below_limit at .* step [0-9]*$$" $(FAIRNESS_FORMAL_DIR)/memory_limit_bad_count/bad.log
	@echo "fairness-memory-limit-proof-selftest: PASS, both bad inputs failed on a load in rename at the limit"
