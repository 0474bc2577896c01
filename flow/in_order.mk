# Release 1.1 layout ECO on the routed release 1.0 database

IN_ORDER_RESULTS := $(FLOW_WORK_DIR)/results/asap7/heathfield/in_order
IN_ORDER_LOGS := $(FLOW_WORK_DIR)/logs/asap7/heathfield/in_order
IN_ORDER_ROUTED := $(IN_ORDER_RESULTS)/routed
IN_ORDER_NETLIST := $(CURDIR)/$(IN_ORDER_SYNTH_DIR)/heathfield.v
# Loads on each buffer of the register's output in the select area
IN_ORDER_FANOUT ?= 16
IN_ORDER_MAKE = $(FLOW_MAKE) FLOW_VARIANT=in_order HEATHFIELD_ECO_INPUT=$(ECO_RESULTS) \
  HEATHFIELD_IN_ORDER_ROUTED=$(IN_ORDER_ROUTED) HEATHFIELD_IN_ORDER_FANOUT=$(IN_ORDER_FANOUT)

.PHONY: in-order-layout in-order-picture eco-in-order eq-in-order in-order-pins-selftest in-order-chain-record-selftest in-order-timing

# Synthesize the patched sources when their netlist is missing or older
$(IN_ORDER_NETLIST): $(IN_ORDER_DIR)/sources.stamp
	$(MAKE) in-order-synth

# Find the pins of the edit in the routed 1.0 netlist and check them against the patched synthesis
$(IN_ORDER_RESULTS)/eco_pins.txt: $(ECO_RESULTS)/6_final.gds $(IN_ORDER_NETLIST) $(CURDIR)/scripts/eco_in_order_pins.py
	mkdir -p $(@D) $(IN_ORDER_LOGS)
	python3 scripts/eco_in_order_pins.py --netlist $(ECO_RESULTS)/6_final.v --reference $(IN_ORDER_NETLIST) \
	  --liberty $(SS_LIBS) --out $@.new 2>&1 | tee $(IN_ORDER_LOGS)/6_0_pins.log
	mv $@.new $@

# Edit: the register spliced into its chain, its next-state gate, the memory gates and their buffers
$(IN_ORDER_RESULTS)/6_1_edit.odb: $(IN_ORDER_RESULTS)/eco_pins.txt $(CURDIR)/flow/eco_in_order_edit.tcl
	rm -rf $(IN_ORDER_RESULTS)/6_* $(IN_ORDER_RESULTS)/scan_chains.txt $(IN_ORDER_ROUTED)
	$(IN_ORDER_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/eco_in_order_edit.tcl RUN_LOG_NAME_STEM=6_1_edit \
	  HEATHFIELD_IN_ORDER_PINS=$< HEATHFIELD_IN_ORDER_CHAINS=$(FLOW_RESULTS)/scan_chains.txt

# Placement of the new cells with every 1.0 cell locked, then the incremental global route.
# Both run in one session, because the incremental route follows the cells that move in it.
$(IN_ORDER_RESULTS)/6_3_grt.odb: $(IN_ORDER_RESULTS)/6_1_edit.odb $(addprefix $(CURDIR)/flow/,eco_in_order_place.tcl \
    global_route_prepare.tcl)
	rm -rf $(IN_ORDER_RESULTS)/6_[2-5]_* $(IN_ORDER_RESULTS)/6_final.* $(IN_ORDER_ROUTED)
	$(IN_ORDER_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/eco_in_order_place.tcl RUN_LOG_NAME_STEM=6_2_place

# Detailed route of the nets left without wires
$(IN_ORDER_RESULTS)/6_4_route.odb: $(IN_ORDER_RESULTS)/6_3_grt.odb $(CURDIR)/flow/eco_in_order_route.tcl
	rm -rf $(IN_ORDER_RESULTS)/6_[4-5]_* $(IN_ORDER_RESULTS)/6_final.* $(IN_ORDER_ROUTED)
	$(IN_ORDER_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/eco_in_order_route.tcl RUN_LOG_NAME_STEM=6_4_route

# Fill, then the routed views and their GDS in their own folder, the input of the repair stage
$(IN_ORDER_ROUTED)/6_final.def: $(IN_ORDER_RESULTS)/6_4_route.odb $(CURDIR)/flow/eco_in_order_fill.tcl
	rm -rf $(IN_ORDER_RESULTS)/6_5_* $(IN_ORDER_RESULTS)/6_final.* $(IN_ORDER_ROUTED)
	$(IN_ORDER_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/eco_in_order_fill.tcl RUN_LOG_NAME_STEM=6_5_fill

$(IN_ORDER_ROUTED)/6_final.gds: $(IN_ORDER_ROUTED)/6_final.def
	mkdir -p $(IN_ORDER_LOGS)/routed
	$(FLOW_MAKE) FLOW_VARIANT=in_order/routed do-gds

# Timing repair where the sign-off corners miss, else a copy of the routed views
$(IN_ORDER_RESULTS)/6_final.gds: $(IN_ORDER_ROUTED)/6_final.gds $(addprefix $(CURDIR)/flow/,eco.tcl global_route_prepare.tcl \
    stage_report.tcl) $(CURDIR)/constraints/func.sdc $(CURDIR)/constraints/shift.sdc
	rm -f $(IN_ORDER_RESULTS)/6_final.*
	$(FLOW_MAKE) FLOW_VARIANT=in_order HEATHFIELD_ECO_INPUT=$(IN_ORDER_ROUTED) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl \
	  RUN_LOG_NAME_STEM=7_eco
	test -f $@ || $(FLOW_MAKE) FLOW_VARIANT=in_order do-gds
	touch $@

# Build release 1.0 first where its synthesized netlist is missing, since no rule makes that file
in-order-layout:
	test -f $(FLOW_NETLIST) || $(MAKE) tech synth
	$(MAKE) --no-print-directory $(IN_ORDER_RESULTS)/6_final.gds

# Release 1.1 from the routed release 1.0 database: the layout ECO, its equivalence, views and checks, then sign-off
IN_ORDER_SIGNOFF_OUT ?= build/signoff/in_order
eco-in-order:
	$(MAKE) in-order-layout
	status=0; \
	$(MAKE) eq-in-order || status=1; \
	$(MAKE) in-order-views || status=1; \
	$(MAKE) in-order-liberty-check || status=1; \
	$(MAKE) in-order-checks || status=1; \
	signoff run signoff/heathfield_in_order.toml $(SIGNOFF_FLAGS) --out $(IN_ORDER_SIGNOFF_OUT) || status=1; \
	exit $$status

# The pin check must fail when one entry's gate is left out
in-order-pins-selftest: $(ECO_RESULTS)/6_final.gds $(IN_ORDER_NETLIST)
	mkdir -p $(IN_ORDER_LOGS)
	if python3 scripts/eco_in_order_pins.py --netlist $(ECO_RESULTS)/6_final.v --reference $(IN_ORDER_NETLIST) \
	    --liberty $(SS_LIBS) --out $(IN_ORDER_LOGS)/selftest_pins.txt --drop-entry 5 > $(IN_ORDER_LOGS)/selftest_pins.log 2>&1; then \
	  echo "in-order-pins-selftest: FAIL, the edit without entry 5 passed"; exit 1; \
	fi
	grep "FAIL, the whole edit differs from the reference" $(IN_ORDER_LOGS)/selftest_pins.log
	@echo "in-order-pins-selftest: PASS, the edit without entry 5's gate failed the check"

# Prove the ECO's placed and final netlists equal to the patched RTL, as the placed 1.0 netlist is proved
IN_ORDER_EQ_DIR = $(realpath build)/eq-in-order
IN_ORDER_EQ_TARGETS := eq-in-order-placed eq-in-order-final eq-in-order-selftest
.PHONY: $(IN_ORDER_EQ_TARGETS)
eq-in-order-placed: EQ_PLACED_DATABASE = $(IN_ORDER_RESULTS)/6_2_place.odb
eq-in-order-final eq-in-order-selftest: EQ_PLACED_DATABASE = $(IN_ORDER_RESULTS)/6_final.odb
$(IN_ORDER_EQ_TARGETS): EQ_PLACED_SYNTH_DIR = $(IN_ORDER_SYNTH_DIR)
$(IN_ORDER_EQ_TARGETS): EQ_PLACED_SOURCES = $(IN_ORDER_SOURCES)

# Run the checker in a folder of inputs: folder, what passes (the exit code), label
define in_order_proof
	@echo "$(3): proving $(1)/in/netlist.v equal to the patched RTL"
	@start=$$(date +%s); \
	cd $(1) && $(EQUIVALENCE) job.yaml > check.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	tail -n 3 check.log; \
	echo "exit $$status after $$seconds s" > run_time.txt; \
	if [ $$status -ne $(2) ]; then echo "$(3): FAIL, the checker exited with $$status after $$seconds s, not $(2)"; exit 1; fi; \
	echo "$(3): the checker exited with $$status after $$seconds s"
endef

# The final database holds fillers and decaps, which the checker does not know, so the final proof takes the
# final netlist that the flow writes without them
define in_order_final_netlist
	@echo "$(2): taking $(IN_ORDER_RESULTS)/6_final.v, written without the physical-only cells, as the netlist"
	$(NETLIST_WITHOUT_SCAN) $(IN_ORDER_RESULTS)/6_final.v > $(1)/in/netlist.v
endef

eq-in-order-placed: $(IN_ORDER_RESULTS)/6_final.gds
	$(call eq_placed_inputs,$(IN_ORDER_EQ_DIR)/placed)
	$(call in_order_proof,$(IN_ORDER_EQ_DIR)/placed,0,$@)

eq-in-order-final: $(IN_ORDER_RESULTS)/6_final.gds
	$(call eq_placed_inputs,$(IN_ORDER_EQ_DIR)/final)
	$(call in_order_final_netlist,$(IN_ORDER_EQ_DIR)/final,$@)
	$(call in_order_proof,$(IN_ORDER_EQ_DIR)/final,0,$@)

eq-in-order: eq-in-order-placed eq-in-order-final
	@echo "eq-in-order: PASS, the placed and final netlists of the ECO are equal to the patched RTL"

# The proof must fail on the final netlist with entry 5's memory gate taken out
eq-in-order-selftest: $(IN_ORDER_RESULTS)/6_final.gds
	$(call eq_placed_inputs,$(IN_ORDER_EQ_DIR)/selftest)
	$(call in_order_final_netlist,$(IN_ORDER_EQ_DIR)/selftest,$@)
	tclsh tests/cases/eco_in_order_gate_out.tcl $(IN_ORDER_EQ_DIR)/selftest/in/netlist.v 5 $(IN_ORDER_EQ_DIR)/selftest/in/mutated.v
	mv $(IN_ORDER_EQ_DIR)/selftest/in/mutated.v $(IN_ORDER_EQ_DIR)/selftest/in/netlist.v
	$(call in_order_proof,$(IN_ORDER_EQ_DIR)/selftest,1,$@)
	@echo "eq-in-order-selftest: PASS, the first difference is at $$($(call equivalence_first_difference,$(IN_ORDER_EQ_DIR)/selftest/report.json))"

# The shift simulation must fail on the spliced chain alone with the 1.0 chain record, which lacks the new register
in-order-chain-record-selftest: $(IN_ORDER_RESULTS)/6_final.gds
	mkdir -p $(SCAN_DIR)/in_order_old_record
	chain=$$(awk '$$1 == "chain" {chain = $$2} $$1 == "flop" && $$4 ~ /^u_input[.]in_order[$$]/ {print chain}' \
	  $(IN_ORDER_RESULTS)/scan_chains.txt); test -n "$$chain"; \
	if tclsh scripts/scan_shift.tcl $(IN_ORDER_RESULTS)/6_final.v $(FLOW_RESULTS)/scan_chains.txt $(SCAN_DIR)/in_order_old_record \
	    $(SCAN_CELL_MODELS) "$(SCAN_MACRO_MODELS)" $(SCAN_SIMULATOR) > $(SCAN_DIR)/in_order_old_record.log 2>&1; then \
	  echo "in-order-chain-record-selftest: FAIL, the 1.0 chain record passed"; exit 1; \
	fi; \
	grep -E "^scan_shift: chain $$chain, [0-9]+ flops, [1-9][0-9]* misses" $(SCAN_DIR)/in_order_old_record.log; \
	test $$(grep -cE "^scan_shift: chain [0-9]+, [0-9]+ flops, 0 misses" $(SCAN_DIR)/in_order_old_record.log) -eq 15; \
	echo "in-order-chain-record-selftest: PASS, the 1.0 chain record failed on chain $$chain and passed the other 15"

# Worst setup and hold of both modes, and the worst paths through the new cells, on the final database
in-order-timing: $(IN_ORDER_RESULTS)/6_final.gds
	$(IN_ORDER_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/eco_in_order_timing.tcl RUN_LOG_NAME_STEM=7_timing

# Picture of the release 1.1 layout for the documents, the ECO's new cells in red
in-order-picture: $(IN_ORDER_RESULTS)/6_final.gds $(CURDIR)/flow/in_order_picture.py
	mkdir -p $(CURDIR)/doc/images
	$(or $(PYTHON_EXE),python3) flow/in_order_picture.py $(IN_ORDER_RESULTS)/6_final.gds $(IN_ORDER_RESULTS)/6_final.def \
	  $(IN_ORDER_RESULTS)/eco_cells.txt $(CURDIR)/doc/images/in_order.png
