# Equivalence of the throttled RTL and the release 1.1 RTL

THROTTLE_RTL_EQ_DIR = build/throttle-rtl-equivalence
THROTTLE_RTL_EQ_SELFTEST_DIR = build/throttle-rtl-equivalence-selftest
THROTTLE_RTL_EQ_TIME_LIMIT ?= 600
THROTTLE_RTL_EQ_RELEASE = $(shell python3 -c "import json; print(' '.join(json.load(open('eco/in_order/design.json'))['files']))")
THROTTLE_RTL_EQ_PATCHED = $(shell python3 -c "import json; print(' '.join(json.load(open('eco/throttle/design.json'))['files']))")
THROTTLE_RTL_EQ_TIE = tests/formal/throttle_rtl/tie_throttle.patch
THROTTLE_RTL_EQ_TIE_CHANGES = tests/formal/throttle_rtl/tie_changes.txt
THROTTLE_RTL_EQ_TIED_REGISTERS = u_collector_control.dispatch_hold u_input.throttle
THROTTLE_RTL_EQ_BAD_INPUT = tests/cases/throttle_rtl_room_hidden_d1.sed
THROTTLE_RTL_EQUIVALENCE = timeout --kill-after=10 $(THROTTLE_RTL_EQ_TIME_LIMIT) yosys -q

.PHONY: throttle-rtl-equivalence throttle-rtl-equivalence-selftest

# Copy the throttled RTL twice into a folder and tie both new registers to 0 in the second copy
# The tie must change the lines listed beside it and nothing else, so that the tied copy differs from release 2.1
# in those two registers alone.
define throttle_rtl_eq_stage
	rm -rf $(1)
	mkdir -p $(1)/throttle $(1)/tied
	cp $(THROTTLE_RTL_EQ_PATCHED) $(1)/throttle/
	cp $(THROTTLE_RTL_EQ_PATCHED) $(1)/tied/
	patch -d $(1)/tied -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -r - < $(THROTTLE_RTL_EQ_TIE) || \
	  { echo "throttle-rtl-equivalence: FAIL, the tie does not apply to the throttled RTL"; exit 1; }
	test "$$(ls $(1)/tied | wc -l)" -eq $(words $(THROTTLE_RTL_EQ_PATCHED)) || \
	  { ls $(1)/tied; echo "throttle-rtl-equivalence: FAIL, the tie adds a file"; exit 1; }
	for file in $(notdir $(THROTTLE_RTL_EQ_PATCHED)); do \
	  diff $(1)/throttle/$$file $(1)/tied/$$file | \
	    sed -E -e 's/^[0-9,]+[acd][0-9,]+$$/@/' -e 's/^([<>]) +/\1 /' -e 's/ <= .*/ <=/' -e "s/^/$$file /"; \
	done > $(1)/tie.diff
	grep -v '^#' $(THROTTLE_RTL_EQ_TIE_CHANGES) | diff - $(1)/tie.diff || \
	  { echo "throttle-rtl-equivalence: FAIL, the tie changes more than the two registers"; exit 1; }
endef

# Elaborate the three designs and prove release 1.1 equal to the tied copy: a folder, the log
define throttle_rtl_eq_run
	WORK=$(1) THREADS=$(THREADS) LIBERTY="$(SS_LIBS)" COLLECTORS=$(COLLECTORS) \
	RELEASE_SOURCES="$(THROTTLE_RTL_EQ_RELEASE)" \
	THROTTLE_SOURCES="$(addprefix $(1)/throttle/,$(notdir $(THROTTLE_RTL_EQ_PATCHED)))" \
	TIED_SOURCES="$(addprefix $(1)/tied/,$(notdir $(THROTTLE_RTL_EQ_PATCHED)))" \
	$(THROTTLE_RTL_EQUIVALENCE) -l $(1)/$(2) -c tests/formal/throttle_rtl/equivalence.tcl
endef

# Prove that release 2.1 with the throttle and hold registers at 0 is release 1.1, at every port and register
throttle-rtl-equivalence: in-order-sources throttle-sources
	@echo "throttle-rtl-equivalence: tying the throttle and hold registers to 0 in $(THROTTLE_RTL_EQ_DIR)/tied"
	$(call throttle_rtl_eq_stage,$(THROTTLE_RTL_EQ_DIR))
	@echo "throttle-rtl-equivalence: proving, with a limit of $(THROTTLE_RTL_EQ_TIME_LIMIT) s"
	@start=$$(date +%s); \
	$(call throttle_rtl_eq_run,$(THROTTLE_RTL_EQ_DIR),equivalence.log); status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "exit $$status after $$seconds s" > $(THROTTLE_RTL_EQ_DIR)/run_time.txt; \
	if [ $$status -ge 124 ]; then \
	  echo "throttle-rtl-equivalence: FAIL, the prover was stopped at the limit after $$seconds s"; exit 1; \
	fi; \
	if [ $$status -ne 0 ]; then \
	  tail -n 20 $(THROTTLE_RTL_EQ_DIR)/equivalence.log; \
	  echo "throttle-rtl-equivalence: FAIL, the prover exited with $$status after $$seconds s"; exit 1; \
	fi
	grep -q "Equivalence successfully proven!" $(THROTTLE_RTL_EQ_DIR)/status.txt || \
	  { cat $(THROTTLE_RTL_EQ_DIR)/status.txt; echo "throttle-rtl-equivalence: FAIL, no proof in the status"; exit 1; }

	@echo "throttle-rtl-equivalence: comparing the registers and ports of the three designs"
	cd $(THROTTLE_RTL_EQ_DIR) && for name in release throttle tied; do \
	  for list in registers ports; do \
	    sed "s|^$$name/||" $${name}_$$list.txt | sort > $${name}_$$list.names; \
	    test -s $${name}_$$list.names || { echo "throttle-rtl-equivalence: FAIL, $$name lists no $$list"; exit 1; }; \
	  done; \
	done
	cd $(THROTTLE_RTL_EQ_DIR) && printf '%s\n' $(THROTTLE_RTL_EQ_TIED_REGISTERS) | sort > tied_registers.expected && \
	comm -13 release_registers.names throttle_registers.names > registers_added.names && \
	comm -23 release_registers.names throttle_registers.names > registers_removed.names && \
	{ diff tied_registers.expected registers_added.names && test ! -s registers_removed.names; } || \
	  { cat registers_removed.names; echo "throttle-rtl-equivalence: FAIL, release 2.1 differs from release 1.1 in more registers than the two tied ones"; exit 1; }
	cd $(THROTTLE_RTL_EQ_DIR) && diff release_registers.names tied_registers.names || \
	  { echo "throttle-rtl-equivalence: FAIL, the tied copy does not have the registers of release 1.1"; exit 1; }
	cd $(THROTTLE_RTL_EQ_DIR) && diff release_ports.names throttle_ports.names && diff release_ports.names tied_ports.names || \
	  { echo "throttle-rtl-equivalence: FAIL, the designs differ in their ports"; exit 1; }

	@cd $(THROTTLE_RTL_EQ_DIR) && echo "throttle-rtl-equivalence: PASS, $$(grep -o '[0-9]* are proven' status.txt | cut -d' ' -f1)" \
	  "signals proven equal, among them $$(wc -l < release_registers.names) registers and $$(wc -l < release_ports.names) ports," \
	  "with $$(wc -l < throttle_registers.names) registers in release 2.1 and $$(wc -l < registers_added.names) tied," \
	  "$$(cut -d' ' -f4- run_time.txt)"

# The proof must fail on a tied copy with the room condition of the D1 collector inverted
throttle-rtl-equivalence-selftest: in-order-sources throttle-sources
	@echo "throttle-rtl-equivalence-selftest: checking the bad input in $(THROTTLE_RTL_EQ_SELFTEST_DIR)"
	$(call throttle_rtl_eq_stage,$(THROTTLE_RTL_EQ_SELFTEST_DIR))
	cp $(THROTTLE_RTL_EQ_SELFTEST_DIR)/tied/collector_control.sv $(THROTTLE_RTL_EQ_SELFTEST_DIR)/collector_control.good
	sed -i -f $(THROTTLE_RTL_EQ_BAD_INPUT) $(THROTTLE_RTL_EQ_SELFTEST_DIR)/tied/collector_control.sv
	! cmp -s $(THROTTLE_RTL_EQ_SELFTEST_DIR)/collector_control.good $(THROTTLE_RTL_EQ_SELFTEST_DIR)/tied/collector_control.sv || \
	  { echo "throttle-rtl-equivalence-selftest: FAIL, the bad input no longer changes the tied RTL"; exit 1; }

	@echo "throttle-rtl-equivalence-selftest: proving the bad copy, which must fail, with a limit of $(THROTTLE_RTL_EQ_TIME_LIMIT) s"
	@start=$$(date +%s); \
	$(call throttle_rtl_eq_run,$(THROTTLE_RTL_EQ_SELFTEST_DIR),bad.log); status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "exit $$status after $$seconds s" > $(THROTTLE_RTL_EQ_SELFTEST_DIR)/run_time.txt; \
	if [ $$status -eq 0 ]; then echo "throttle-rtl-equivalence-selftest: FAIL, the bad input passed"; exit 1; fi; \
	if [ $$status -ge 124 ]; then echo "throttle-rtl-equivalence-selftest: FAIL, the prover was stopped after $$seconds s"; exit 1; fi
	grep -E "Of those cells [0-9]+ are proven and [1-9][0-9]* are unproven" $(THROTTLE_RTL_EQ_SELFTEST_DIR)/status.txt || \
	  { echo "throttle-rtl-equivalence-selftest: FAIL, the bad input ended without a disproof"; exit 1; }
	@echo "throttle-rtl-equivalence-selftest: PASS, the bad input failed after $$(cut -d' ' -f4- $(THROTTLE_RTL_EQ_SELFTEST_DIR)/run_time.txt)," \
	  "with signals left unproven:"
	@grep "Unproven \$$equiv" $(THROTTLE_RTL_EQ_SELFTEST_DIR)/status.txt | head -n 5
