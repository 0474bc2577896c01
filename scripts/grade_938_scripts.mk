# Project checks of the 938 MHz grade

GRADE_938_CHECKS_DIR := build/checks/grade_938
GRADE_938_RESULTS_DIR := build/flow/results/asap7/heathfield/grade_938
GRADE_938_RELEASE_RESULTS := build/flow/results/asap7/heathfield/eco
GRADE_938_CHECK_THREADS ?= $(or $(THREADS),4)

.PHONY: grade-938-clock-targets grade-938-clock-targets-selftest grade-938-spare-spacing grade-938-spare-spacing-selftest \
  grade-938-abstract grade-938-abstract-selftest grade-938-scripts grade-938-scripts-selftest

grade-938-scripts: grade-938-clock-targets grade-938-spare-spacing grade-938-abstract

grade-938-scripts-selftest: grade-938-clock-targets-selftest grade-938-spare-spacing-selftest grade-938-abstract-selftest

# Clock tree targets at SS in the functional mode
# A routed database is timed with its SPEF. Give GRADE_938_CLOCK_DB the clock tree's 4_cts.odb to time it on the
# placement estimate, or 5_1_grt.odb to time it on the global routes, as the flow does at those stages.
GRADE_938_CLOCK_DB ?= $(GRADE_938_RESULTS_DIR)/eco/6_final.odb
# A final database is timed with the flow's SPEF beside it, and its wires are extracted here only where it has none.
GRADE_938_CLOCK_OWN_SPEF := $(GRADE_938_CHECKS_DIR)/clock_targets/final.spef
GRADE_938_CLOCK_FINAL_SPEF = $(or $(wildcard $(dir $(GRADE_938_CLOCK_DB))6_final.spef),$(GRADE_938_CLOCK_OWN_SPEF))
GRADE_938_CLOCK_SPEF ?= $(if $(filter %/6_final.odb,$(GRADE_938_CLOCK_DB)),$(GRADE_938_CLOCK_FINAL_SPEF))
GRADE_938_CLOCK_ESTIMATE ?= $(if $(filter %/5_1_grt.odb %/5_route.odb,$(GRADE_938_CLOCK_DB)),global_routing,placement)
GRADE_938_LAYER_RC ?= build/grade_938/tech/layer_rc.tcl
GRADE_938_SDC ?= constraints/grade_938/func.sdc
GRADE_938_CLOCK_LIMITS ?= INSERTION_LIMIT=300 PORT_SPREAD_LIMIT=30 UNSHARED_LIMIT=150
clock_targets = DATABASE=$(1) SPEF=$(2) ESTIMATE=$(GRADE_938_CLOCK_ESTIMATE) LAYER_RC=$(3) SDC=$(4) LIBERTY="$(SS_LIBS)" \
  REPORTS=$(5) THREADS=$(GRADE_938_CHECK_THREADS) $(GRADE_938_CLOCK_LIMITS) $(TIMER) scripts/clock_targets.tcl

$(GRADE_938_CLOCK_OWN_SPEF): $(GRADE_938_CLOCK_DB:.odb=.def)
	mkdir -p $(@D)
	LAYOUT=$< SPEF=$@ THREADS=$(GRADE_938_CHECK_THREADS) $(EXTRACTOR) scripts/slack_correlation_extract.tcl 2>&1 | \
	  tee $(@D)/extract.log; test $${PIPESTATUS[0]} -eq 0

grade-938-clock-targets: SS_FLAVORS = $(GRADE_FLAVORS)
grade-938-clock-targets: $(GRADE_938_CLOCK_SPEF)
	mkdir -p $(GRADE_938_CHECKS_DIR)/clock_targets
	$(call clock_targets,$(GRADE_938_CLOCK_DB),$(GRADE_938_CLOCK_SPEF),$(GRADE_938_LAYER_RC),$(GRADE_938_SDC),$(GRADE_938_CHECKS_DIR)/clock_targets) \
	  2>&1 | tee $(GRADE_938_CHECKS_DIR)/clock_targets/check.log; test $${PIPESTATUS[0]} -eq 0

# The targets must fail on release 1.0's routed layout, on its mean insertion and on its latency below the common pin
GRADE_938_CLOCK_SELFTEST := $(GRADE_938_CHECKS_DIR)/clock_targets/selftest

$(GRADE_938_CLOCK_SELFTEST)/release_1_0.spef: $(GRADE_938_RELEASE_RESULTS)/6_final.def
	mkdir -p $(@D)
	LAYOUT=$< SPEF=$@ THREADS=$(GRADE_938_CHECK_THREADS) $(EXTRACTOR) scripts/slack_correlation_extract.tcl 2>&1 | \
	  tee $(@D)/extract.log; test $${PIPESTATUS[0]} -eq 0

grade-938-clock-targets-selftest: $(GRADE_938_CLOCK_SELFTEST)/release_1_0.spef
	if $(call clock_targets,$(GRADE_938_RELEASE_RESULTS)/6_final.odb,$<,build/tech/layer_rc.tcl,constraints/func.sdc,$(GRADE_938_CLOCK_SELFTEST)) \
	    > $(GRADE_938_CLOCK_SELFTEST)/check.log 2>&1; then \
	  echo "grade-938-clock-targets-selftest: FAIL, release 1.0 passed"; exit 1; \
	fi
	grep "^clock_targets: mean insertion" $(GRADE_938_CLOCK_SELFTEST)/check.log
	grep "^clock_targets: MISS mean insertion [0-9.]* ps is above 300 ps" $(GRADE_938_CLOCK_SELFTEST)/check.log
	grep "^clock_targets: MISS latency below the common pin [0-9.]* ps is above 150 ps" $(GRADE_938_CLOCK_SELFTEST)/check.log
	grep "^clock_targets: FAIL mean insertion, latency below the common pin over target" $(GRADE_938_CLOCK_SELFTEST)/check.log
	@echo "grade-938-clock-targets-selftest: PASS, release 1.0 failed on its mean insertion and its latency below the common pin"

# Spare cell spacing, share, ties and kinds
# Give GRADE_938_SPARE_DEF the placed 3_place.def to check the placement.
GRADE_938_SPARE_DEF ?= $(GRADE_938_RESULTS_DIR)/eco/6_final.def

grade-938-spare-spacing:
	mkdir -p $(GRADE_938_CHECKS_DIR)/spare_spacing
	python3 scripts/spare_spacing.py $(GRADE_938_SPARE_DEF) 2>&1 | tee $(GRADE_938_CHECKS_DIR)/spare_spacing/check.log; \
	  test $${PIPESTATUS[0]} -eq 0

# The check must fail on the placed grade with two neighbouring groups taken out and one spare flop's SI on a functional net
GRADE_938_SPARE_SELFTEST_DEF ?= $(GRADE_938_RESULTS_DIR)/3_place.def
GRADE_938_SPARE_SELFTEST := $(GRADE_938_CHECKS_DIR)/spare_spacing/selftest

grade-938-spare-spacing-selftest:
	rm -rf $(GRADE_938_SPARE_SELFTEST)
	mkdir -p $(GRADE_938_SPARE_SELFTEST)
	python3 tests/cases/spare_spacing_bad.py $(GRADE_938_SPARE_SELFTEST_DEF) $(GRADE_938_SPARE_SELFTEST)/bad.def 1 2 0
	if python3 scripts/spare_spacing.py $(GRADE_938_SPARE_SELFTEST)/bad.def > $(GRADE_938_SPARE_SELFTEST)/check.log 2>&1; then \
	  echo "grade-938-spare-spacing-selftest: FAIL, the bad input passed"; exit 1; \
	fi
	grep "^spare_spacing: worst cell" $(GRADE_938_SPARE_SELFTEST)/check.log
	grep "^spare_spacing: MISS spacing: [0-9]* cells further than 25 um from a spare cell" $(GRADE_938_SPARE_SELFTEST)/check.log
	grep "^spare_spacing: spare_0_sdfh_[0-9]*/SI is on [^,]*, not spare_0_tie_low" $(GRADE_938_SPARE_SELFTEST)/check.log
	grep "^spare_spacing: MISS ties: 1 spare pins off their group's tie net or driving a net, 1 of them scan inputs" \
	  $(GRADE_938_SPARE_SELFTEST)/check.log
	grep "^spare_spacing: FAIL spacing, ties" $(GRADE_938_SPARE_SELFTEST)/check.log
	@echo "grade-938-spare-spacing-selftest: PASS, the bad input failed on the spacing and on the spare flop's scan input"

# The grade's abstract against release 1.0's, supply pins included; the names are those that the messages give
GRADE_938_ABSTRACT ?= build/grade_938/views/heathfield.lef
GRADE_938_ABSTRACT_NAME ?= grade
GRADE_938_RELEASE_ABSTRACT ?= build/views/heathfield.lef
GRADE_938_RELEASE_NAME ?= release 1.0

grade-938-abstract:
	mkdir -p $(GRADE_938_CHECKS_DIR)/abstract
	python3 scripts/abstract_compare.py --name "$(GRADE_938_ABSTRACT_NAME)" --reference "$(GRADE_938_RELEASE_NAME)" \
	  $(GRADE_938_ABSTRACT) $(GRADE_938_RELEASE_ABSTRACT) 2>&1 | \
	  tee $(GRADE_938_CHECKS_DIR)/abstract/check.log; test $${PIPESTATUS[0]} -eq 0

# The comparison must fail on release 1.0's abstract with its M9 straps moved by half their pitch, which puts the
# chip's VDD vias on VSS, and with one signal pin moved by 144 nm along its edge
GRADE_938_ABSTRACT_SELFTEST := $(GRADE_938_CHECKS_DIR)/abstract/selftest

grade-938-abstract-selftest:
	rm -rf $(GRADE_938_ABSTRACT_SELFTEST)
	mkdir -p $(GRADE_938_ABSTRACT_SELFTEST)
	python3 tests/cases/abstract_bad.py $(GRADE_938_RELEASE_ABSTRACT) $(GRADE_938_ABSTRACT_SELFTEST)/straps.lef VDD,VSS M9 1.5
	if python3 scripts/abstract_compare.py $(GRADE_938_ABSTRACT_SELFTEST)/straps.lef $(GRADE_938_RELEASE_ABSTRACT) \
	    > $(GRADE_938_ABSTRACT_SELFTEST)/straps.log 2>&1; then \
	  echo "grade-938-abstract-selftest: FAIL, the moved straps passed"; exit 1; \
	fi
	grep "^abstract_compare: MISS supply pins" $(GRADE_938_ABSTRACT_SELFTEST)/straps.log
	grep "^abstract_compare:   [0-9]* VDD shapes overlap VSS shapes of release 1.0" $(GRADE_938_ABSTRACT_SELFTEST)/straps.log
	grep "^abstract_compare: signal pins: equal" $(GRADE_938_ABSTRACT_SELFTEST)/straps.log
	grep "^abstract_compare: FAIL supply pins differ from release 1.0" $(GRADE_938_ABSTRACT_SELFTEST)/straps.log
	python3 tests/cases/abstract_bad.py $(GRADE_938_RELEASE_ABSTRACT) $(GRADE_938_ABSTRACT_SELFTEST)/pin.lef "inst_data[3]" M5 0.144
	if python3 scripts/abstract_compare.py $(GRADE_938_ABSTRACT_SELFTEST)/pin.lef $(GRADE_938_RELEASE_ABSTRACT) \
	    > $(GRADE_938_ABSTRACT_SELFTEST)/pin.log 2>&1; then \
	  echo "grade-938-abstract-selftest: FAIL, the moved signal pin passed"; exit 1; \
	fi
	grep "^abstract_compare: MISS signal pins: 2 differences" $(GRADE_938_ABSTRACT_SELFTEST)/pin.log
	grep "^abstract_compare:   inst_data\[3\] lacks M5" $(GRADE_938_ABSTRACT_SELFTEST)/pin.log
	grep "^abstract_compare: supply pins: equal" $(GRADE_938_ABSTRACT_SELFTEST)/pin.log
	grep "^abstract_compare: FAIL signal pins differ from release 1.0" $(GRADE_938_ABSTRACT_SELFTEST)/pin.log
	@echo "grade-938-abstract-selftest: PASS, the moved straps failed on the supply pins and the moved pin on the signal pins"
