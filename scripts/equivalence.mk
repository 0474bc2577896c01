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
