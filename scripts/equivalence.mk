# Equivalence of the placed netlist

EQ_PLACED_DATABASE ?= build/flow/results/asap7/heathfield/base/3_place.odb
EQ_PLACED_SYNTH_DIR ?= build/synth
EQ_PLACED_SOURCES = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
EQ_PLACED_TOP = heathfield
EQ_PLACED_DIR = $(realpath build)/eq-placed
EQ_PLACED_SELFTEST_DIR = $(realpath build)/eq-placed-selftest
EQ_PLACED_MUTATED_FLOP ?= u_collector_control.dispatch_valid
EQ_PLACED_MUTATED_OUTPUT ?= disp_valid

.PHONY: eq-placed eq-placed-selftest

# Write the inputs of one check into a folder: the placed netlist, its copy without the scan outputs,
# the reference without them, the synthesis stages and the job.
# The checker refuses a path through a link, so the folder is the real one behind build.
define eq_placed_inputs
	@test -f $(EQ_PLACED_DATABASE) || { echo "eq-placed: FAIL, no placement database $(EQ_PLACED_DATABASE)"; exit 1; }
	@test -f $(EQ_PLACED_SYNTH_DIR)/counts.txt || { echo "eq-placed: FAIL, no $(EQ_PLACED_SYNTH_DIR)/counts.txt"; exit 1; }
	@cmp -s $(EQ_PLACED_SYNTH_DIR)/$(EQ_PLACED_TOP).v $(dir $(EQ_PLACED_DATABASE))1_2_yosys.v || \
	  echo "eq-placed: note, the placement was not made from $(EQ_PLACED_SYNTH_DIR)/$(EQ_PLACED_TOP).v, whose COLLECTORS value the reference takes"
	rm -rf $(1)
	mkdir -p $(1)/in

	@echo "eq-placed: writing the netlist of $(EQ_PLACED_DATABASE)"
	$(call write_layout_netlist,$(abspath $(EQ_PLACED_DATABASE)),$(1)/$(EQ_PLACED_TOP).v,$(1)) > $(1)/write_netlist.log 2>&1 || \
	  { cat $(1)/write_netlist.log; echo "eq-placed: FAIL, the netlist could not be written"; exit 1; }
	$(NETLIST_WITHOUT_SCAN) $(1)/$(EQ_PLACED_TOP).v > $(1)/in/netlist.v
	! grep -qE '^\s*output\b.*\bscan_out\b' $(1)/in/netlist.v || { echo "eq-placed: FAIL, scan_out is still an output"; exit 1; }

	@echo "eq-placed: writing the reference with the COLLECTORS value of the synthesized netlist"
	collectors=$$(awk '$$1 == "collectors" {print $$2}' $(EQ_PLACED_SYNTH_DIR)/counts.txt); test -n "$$collectors"; \
	$(call reference,$(EQ_PLACED_TOP),$$collectors,$(1)/in,$(EQ_PLACED_SOURCES)) > $(1)/reference.log 2>&1 || \
	  { cat $(1)/reference.log; echo "eq-placed: FAIL, no reference"; exit 1; }
	cp -r $(EQ_PLACED_SYNTH_DIR)/stages $(1)/in/stages
	golden_x=$$($(GOLDEN_X_OF) $(1)/in/findings.txt && echo dont_care || echo free); \
	$(call equivalence_placed_job,$(EQ_PLACED_TOP),$$golden_x) > $(1)/job.yaml
endef

# Prove the placed netlist equal to the RTL in functional mode, where only exit 0 passes
eq-placed:
	$(call eq_placed_inputs,$(EQ_PLACED_DIR))
	@echo "eq-placed: proving $(EQ_PLACED_DIR)/$(EQ_PLACED_TOP).v equal to the RTL"
	@start=$$(date +%s); \
	cd $(EQ_PLACED_DIR) && $(EQUIVALENCE) job.yaml > check.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	tail -n 3 check.log; \
	echo "exit $$status after $$seconds s" > run_time.txt; \
	if [ $$status -ne 0 ]; then echo "eq-placed: FAIL, the checker exited with $$status after $$seconds s"; exit 1; fi; \
	echo "eq-placed: PASS, equivalent after $$seconds s"

# The check must fail on the placed netlist with the scan enable of one flop tied high, at the output that the flop drives
eq-placed-selftest:
	$(call eq_placed_inputs,$(EQ_PLACED_SELFTEST_DIR))
	tclsh tests/cases/scan_select_high.tcl $(EQ_PLACED_SELFTEST_DIR)/in/netlist.v $(EQ_PLACED_MUTATED_FLOP) \
	  $(EQ_PLACED_SELFTEST_DIR)/in/mutated.v
	mv $(EQ_PLACED_SELFTEST_DIR)/in/mutated.v $(EQ_PLACED_SELFTEST_DIR)/in/netlist.v
	@echo "eq-placed-selftest: proving the bad netlist equal to the RTL, which must fail"
	@start=$$(date +%s); \
	cd $(EQ_PLACED_SELFTEST_DIR) && $(EQUIVALENCE) job.yaml > check.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	tail -n 3 check.log; \
	echo "exit $$status after $$seconds s" > run_time.txt; \
	if [ $$status -ne 1 ]; then \
	  echo "eq-placed-selftest: FAIL, the checker exited with $$status on the bad netlist, not 1"; exit 1; \
	fi; \
	echo "eq-placed-selftest: the bad netlist was found not equivalent after $$seconds s"
	difference=$$($(call equivalence_first_difference,$(EQ_PLACED_SELFTEST_DIR)/report.json)); \
	if [ "$$difference" != "$(EQ_PLACED_MUTATED_OUTPUT)" ]; then \
	  echo "eq-placed-selftest: FAIL, the first difference is at $$difference, not $(EQ_PLACED_MUTATED_OUTPUT)"; exit 1; \
	fi
	@echo "eq-placed-selftest: PASS, the bad netlist failed at $(EQ_PLACED_MUTATED_OUTPUT)"

# Equivalence of the in-order patched RTL, with its register tied to 0, and the release 1.0 RTL

IN_ORDER_RTL_EQ_DIR = build/in-order-rtl-equivalence
IN_ORDER_RTL_EQ_SELFTEST_DIR = build/in-order-rtl-equivalence-selftest
IN_ORDER_RTL_EQ_TIME_LIMIT ?= 600
IN_ORDER_RTL_EQ_RELEASE = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
IN_ORDER_RTL_EQ_PATCHED = $(shell python3 -c "import json; print(' '.join(json.load(open('eco/in_order/design.json'))['files']))")
IN_ORDER_RTL_EQ_TIE = tests/formal/in_order_rtl/tie_in_order.patch
IN_ORDER_RTL_EQ_BAD_INPUT = tests/cases/in_order_rtl_park_without_room.sed
RTL_EQUIVALENCE = timeout --kill-after=10 $(IN_ORDER_RTL_EQ_TIME_LIMIT) yosys -q

.PHONY: in-order-rtl-equivalence in-order-rtl-equivalence-selftest

# Copy the patched RTL into a folder and tie the in-order register to 0 there
# A tie that does not apply exactly stops the check, since the copy must differ from the patched RTL in that
# register alone.
define in_order_rtl_eq_stage
	rm -rf $(1)
	mkdir -p $(1)/patched
	cp $(IN_ORDER_RTL_EQ_PATCHED) $(1)/patched/
	patch -d $(1)/patched -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -r - < $(IN_ORDER_RTL_EQ_TIE) || \
	  { echo "in-order-rtl-equivalence: FAIL, the tie does not apply to the patched RTL"; exit 1; }
	diff $(filter %/instruction_input.sv,$(IN_ORDER_RTL_EQ_PATCHED)) $(1)/patched/instruction_input.sv | \
	  grep '^[<>]' > $(1)/tie.diff; \
	counts="$$(grep -c '^< *in_order <= ' $(1)/tie.diff) $$(grep -c "^> *assign in_order = 1'b0;$$" $(1)/tie.diff)"; \
	test "$$counts $$(wc -l < $(1)/tie.diff)" = "2 1 3" || \
	  { cat $(1)/tie.diff; echo "in-order-rtl-equivalence: FAIL, the tie changes more than the in-order register"; exit 1; }
endef

# Elaborate both designs and prove them equal signal by signal: a folder, the log
define in_order_rtl_eq_run
	WORK=$(1) THREADS=$(THREADS) LIBERTY="$(SS_LIBS)" COLLECTORS=$(COLLECTORS) RELEASE_SOURCES="$(IN_ORDER_RTL_EQ_RELEASE)" \
	PATCHED_SOURCES="$(addprefix $(1)/patched/,$(notdir $(IN_ORDER_RTL_EQ_PATCHED)))" \
	$(RTL_EQUIVALENCE) -l $(1)/$(2) -c tests/formal/in_order_rtl/equivalence.tcl
endef

# Prove that the patched RTL with the register at 0 is release 1.0, at every port and register
in-order-rtl-equivalence: in-order-sources
	@echo "in-order-rtl-equivalence: tying the in-order register to 0 in $(IN_ORDER_RTL_EQ_DIR)/patched"
	$(call in_order_rtl_eq_stage,$(IN_ORDER_RTL_EQ_DIR))
	@start=$$(date +%s); \
	$(call in_order_rtl_eq_run,$(IN_ORDER_RTL_EQ_DIR),equivalence.log); status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "exit $$status after $$seconds s" > $(IN_ORDER_RTL_EQ_DIR)/run_time.txt; \
	if [ $$status -ne 0 ]; then \
	  tail -n 20 $(IN_ORDER_RTL_EQ_DIR)/equivalence.log; \
	  echo "in-order-rtl-equivalence: FAIL, the prover exited with $$status after $$seconds s"; exit 1; \
	fi
	grep -q "Equivalence successfully proven!" $(IN_ORDER_RTL_EQ_DIR)/status.txt || \
	  { cat $(IN_ORDER_RTL_EQ_DIR)/status.txt; echo "in-order-rtl-equivalence: FAIL, no proof in the status"; exit 1; }
	@echo "in-order-rtl-equivalence: comparing the registers and ports of both designs"
	cd $(IN_ORDER_RTL_EQ_DIR) && for list in registers ports; do \
	  sed 's|^release/||' release_$$list.txt | sort > release_$$list.names; \
	  sed 's|^patched/||' patched_$$list.txt | sort > patched_$$list.names; \
	  test -s release_$$list.names || { echo "in-order-rtl-equivalence: FAIL, release 1.0 lists no $$list"; exit 1; }; \
	  diff release_$$list.names patched_$$list.names || \
	    { echo "in-order-rtl-equivalence: FAIL, the designs differ in their $$list"; exit 1; }; \
	done
	@cd $(IN_ORDER_RTL_EQ_DIR) && echo "in-order-rtl-equivalence: PASS, $$(grep -o '[0-9]* are proven' status.txt | cut -d' ' -f1)" \
	  "signals proven equal, among them $$(wc -l < release_registers.names) registers and $$(wc -l < release_ports.names) ports," \
	  "$$(cut -d' ' -f4- run_time.txt)"

# The proof must fail on a patched copy with one unrelated condition changed
in-order-rtl-equivalence-selftest: in-order-sources
	@echo "in-order-rtl-equivalence-selftest: checking the bad input in $(IN_ORDER_RTL_EQ_SELFTEST_DIR)"
	$(call in_order_rtl_eq_stage,$(IN_ORDER_RTL_EQ_SELFTEST_DIR))
	cp $(IN_ORDER_RTL_EQ_SELFTEST_DIR)/patched/issue_select.sv $(IN_ORDER_RTL_EQ_SELFTEST_DIR)/issue_select.good
	sed -i -f $(IN_ORDER_RTL_EQ_BAD_INPUT) $(IN_ORDER_RTL_EQ_SELFTEST_DIR)/patched/issue_select.sv
	! cmp -s $(IN_ORDER_RTL_EQ_SELFTEST_DIR)/issue_select.good $(IN_ORDER_RTL_EQ_SELFTEST_DIR)/patched/issue_select.sv || \
	  { echo "in-order-rtl-equivalence-selftest: FAIL, the bad input no longer changes the patched RTL"; exit 1; }
	@start=$$(date +%s); \
	$(call in_order_rtl_eq_run,$(IN_ORDER_RTL_EQ_SELFTEST_DIR),bad.log); status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "exit $$status after $$seconds s" > $(IN_ORDER_RTL_EQ_SELFTEST_DIR)/run_time.txt; \
	if [ $$status -eq 0 ]; then echo "in-order-rtl-equivalence-selftest: FAIL, the bad input passed"; exit 1; fi; \
	if [ $$status -ge 124 ]; then echo "in-order-rtl-equivalence-selftest: FAIL, the prover was stopped after $$seconds s"; exit 1; fi
	grep -E "Of those cells [0-9]+ are proven and [1-9][0-9]* are unproven" $(IN_ORDER_RTL_EQ_SELFTEST_DIR)/status.txt || \
	  { echo "in-order-rtl-equivalence-selftest: FAIL, the bad input ended without a disproof"; exit 1; }
	@echo "in-order-rtl-equivalence-selftest: PASS, the bad input failed with signals left unproven:"
	@grep "Unproven \$$equiv" $(IN_ORDER_RTL_EQ_SELFTEST_DIR)/status.txt | head -n 5
