# Heathfield build

include tools/tools.mk
-include flow/flow.mk
-include flow/views.mk
-include scripts/checks.mk
-include scripts/equivalence.mk
-include scripts/formal.mk
-include eco/in_order/in_order.mk
-include flow/in_order.mk
-include scripts/in_order_checks.mk
-include flow/grade_938.mk
-include scripts/grade_938_scripts.mk
-include scripts/grade_938_checks.mk
-include flow/grade_938_release.mk
-include eco/throttle/throttle.mk
-include eco/throttle/bench.mk
-include flow/grade_938_throttle.mk
-include scripts/throttle_equivalence.mk
-include scripts/throttle_checks.mk
-include flow/compact.mk
-include scripts/compact_checks.mk
-include flow/drop_estimate.mk
-include scripts/pin_edge_stacks.mk
-include scripts/drc_pin_edge.mk
-include scripts/drcfix.mk
-include scripts/drcfix_checks.mk
-include flow/in_order_respin.mk
-include scripts/in_order_respin_checks.mk
-include scripts/macro_rows.mk
-include scripts/hold_buffers.mk
-include eco/fairness/fairness.mk
-include eco/fairness/bench.mk
-include flow/compact_respin.mk
-include scripts/compact_respin_checks.mk
-include scripts/respin_plan/compact_plan.mk

SHELL = /bin/bash
.DEFAULT_GOAL = synth

TOP = heathfield
COLLECTORS ?= 8
MODE ?= func
SOURCES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

BUILD = build
TECH_DIR = $(BUILD)/tech
SYNTH_DIR = $(BUILD)/synth
EQ_DIR = $(realpath $(BUILD))/eq
STA_DIR = $(BUILD)/sta
TECH_SDC ?= constraints/func.sdc
TECH_DENSITY ?=

.PHONY: tech synth eq sta-synth

# Technology set-up from the kit
tech:
	rm -f $(TECH_DIR)/*.txt $(TECH_DIR)/*.tcl
	tclsh tech/setup.tcl $(TECH_DIR) $(TECH_SDC) $(TECH_DENSITY)

$(TECH_DIR)/dont_use.txt: tech/setup.tcl $(TECH_SDC) $(TECH_DENSITY)
	tclsh tech/setup.tcl $(TECH_DIR) $(TECH_SDC) $(TECH_DENSITY)

# Synthesis at SS in the functional mode
synth: $(TECH_DIR)/dont_use.txt
	rm -rf $(SYNTH_DIR)/stages
	rm -f $(SYNTH_DIR)/$(TOP).v $(SYNTH_DIR)/$(TOP).json $(SYNTH_DIR)/*.rpt $(SYNTH_DIR)/*.txt $(SYNTH_DIR)/synth.log
	mkdir -p $(SYNTH_DIR)
	$(SYNTHESIZE) $(SYNTH_DIR) $(TECH_DIR) $(COLLECTORS) $(THREADS) $(SOURCES) 2>&1 | tee $(SYNTH_DIR)/synth.log; test $${PIPESTATUS[0]} -eq 0
	$(COUNT_CELLS) $(SYNTH_DIR)/$(TOP).json $(TOP) $(SYNTH_DIR)/counts.txt
	echo "collectors $(COLLECTORS)" >> $(SYNTH_DIR)/counts.txt

# Equivalence of the synthesized netlist with the RTL, with the scan outputs left out
# The reference takes COLLECTORS from the saved synthesis, not from the command line.
eq:
	test -f $(SYNTH_DIR)/$(TOP).v
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	collectors=$$(awk '$$1 == "collectors" {print $$2}' $(SYNTH_DIR)/counts.txt); test -n "$$collectors"; \
	$(call reference,$(TOP),$$collectors,$(EQ_DIR)/in,$(SOURCES))
	$(NETLIST_WITHOUT_SCAN) $(SYNTH_DIR)/$(TOP).v > $(EQ_DIR)/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	golden_x=$$($(GOLDEN_X_OF) $(EQ_DIR)/in/findings.txt && echo dont_care || echo free); \
	$(call equivalence_job,$(TOP),$$golden_x) > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQUIVALENCE) job.yaml

# Worst paths of the synthesized netlist at SS
sta-synth:
	test -f $(SYNTH_DIR)/$(TOP).v
	rm -f $(STA_DIR)/$(MODE).*
	mkdir -p $(STA_DIR)
	NETLIST=$(SYNTH_DIR)/$(TOP).v MODE=$(MODE) REPORTS=$(STA_DIR) THREADS=$(THREADS) LIBERTY="$(SS_LIBS)" \
	$(TIMER) constraints/report_timing.tcl 2>&1 | tee $(STA_DIR)/$(MODE).log; test $${PIPESTATUS[0]} -eq 0

# Continuous integration's test command
.PHONY: test
test:
	scripts/test.sh

# Protocol models, outside continuous integration
.PHONY: model model-selftest
model:
	model/murphi/run.sh build/model

model-selftest:
	model/murphi/run.sh --selftest build/model

# Every release layout from the sources where missing, each held to its line in runs/layout_checksums.txt
.PHONY: release-layouts
release-layouts:
	$(MAKE) in-order-sources
	$(MAKE) throttle-sources
	test -f $(IN_ORDER_RESULTS)/6_final.gds || $(MAKE) in-order-layout
	test -f $(DRCFIX_1.2_RESULTS)/6_final.gds || $(MAKE) drcfix-1.2-layout
	test -f $(GRADE_ECO_RESULTS)/6_final.def || { $(MAKE) grade-938-tech && $(MAKE) grade-938-synth && $(MAKE) grade-938-eco; }
	test -f $(THROTTLE_RESULTS)/6_final.gds || { $(MAKE) throttle-synth && $(MAKE) grade-938-throttle-layout; }
	test -f $(DRCFIX_2.2_RESULTS)/6_final.gds || $(MAKE) drcfix-2.2-layout
	test -f $(COMPACT_ECO_RESULTS)/6_final.gds || { $(MAKE) compact-tech && $(MAKE) compact-synth && $(MAKE) compact-eco; }
	test -f $(DRCFIX_3.1_RESULTS)/6_final.gds || $(MAKE) drcfix-3.1-layout
	test -f $(RESPIN_ECO_RESULTS)/6_final.gds || { $(MAKE) respin-tech && $(MAKE) respin-synth && $(MAKE) respin-eco; }
	test -f $(CRESPIN_ECO_RESULTS)/6_final.gds || \
	  { $(MAKE) compact-respin-tech && $(MAKE) compact-respin-synth && $(MAKE) compact-respin-eco; }
	scripts/layout_checksums.sh 1.0 1.1 1.2 2.0 2.1 2.2 3.0 3.1 1.3 3.2
