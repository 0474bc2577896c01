# Release 2.1, the dispatch throttle: a metal-only ECO on the routed release 2.0 layout, from its spare cells

THROTTLE_RESULTS := $(FLOW_WORK_DIR)/results/asap7/heathfield/grade_938_throttle
THROTTLE_REPORTS := $(FLOW_WORK_DIR)/reports/asap7/heathfield/grade_938_throttle
THROTTLE_LOGS := $(FLOW_WORK_DIR)/logs/asap7/heathfield/grade_938_throttle
# Highest layer that the ECO may change: its own nets are routed on M2 to this layer, every other net is held
THROTTLE_TOP_LAYER ?= M5
THROTTLE_MAKE = $(GRADE_MAKE) FLOW_VARIANT=grade_938_throttle HEATHFIELD_ECO_INPUT=$(GRADE_ECO_RESULTS) \
  HEATHFIELD_THROTTLE_PLAN=$(THROTTLE_RESULTS)/plan.txt HEATHFIELD_THROTTLE_CHAINS=$(GRADE_RESULTS)/scan_chains.txt \
  HEATHFIELD_THROTTLE_TOP_LAYER=$(THROTTLE_TOP_LAYER)

.PHONY: grade-938-throttle-layout

# Release 2.0's routed layout, built where it is missing
$(GRADE_ECO_RESULTS)/6_final.def:
	$(MAKE) in-order-sources
	test -f $(ECO_RESULTS)/6_final.def || $(MAKE) tech synth layout eco
	$(MAKE) grade-938-tech
	$(MAKE) grade-938-synth
	$(MAKE) grade-938-eco

# Plan of the edit: spares, pins, clock leaves and scan positions, from release 2.0's final netlist and DEF
$(THROTTLE_RESULTS)/plan.txt: $(GRADE_ECO_RESULTS)/6_final.def $(CURDIR)/scripts/eco_throttle_plan.py
	mkdir -p $(@D) $(THROTTLE_LOGS)
	python3 scripts/eco_throttle_plan.py --netlist $(GRADE_ECO_RESULTS)/6_final.v --def $(GRADE_ECO_RESULTS)/6_final.def \
	  --chains $(GRADE_RESULTS)/scan_chains.txt --top-layer $(THROTTLE_TOP_LAYER) --out $@.new 2>&1 | \
	  tee $(THROTTLE_LOGS)/6_0_plan.log; test $${PIPESTATUS[0]} -eq 0
	mv $@.new $@

# Edit: the spares' pins taken off their tie nets and joined to the design, the flops spliced into the chains
$(THROTTLE_RESULTS)/6_1_edit.odb: $(THROTTLE_RESULTS)/plan.txt $(CURDIR)/flow/eco_throttle_edit.tcl
	rm -f $(THROTTLE_RESULTS)/6_* $(THROTTLE_RESULTS)/scan_chains.txt $(THROTTLE_RESULTS)/eco_nets.txt
	$(THROTTLE_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/eco_throttle_edit.tcl RUN_LOG_NAME_STEM=6_1_edit

# Route of the ECO's nets in a session that holds every other net
$(THROTTLE_RESULTS)/6_2_route_held.def: $(THROTTLE_RESULTS)/6_1_edit.odb $(CURDIR)/flow/eco_throttle_route.tcl
	rm -f $(THROTTLE_RESULTS)/6_2_* $(THROTTLE_RESULTS)/6_final.*
	$(THROTTLE_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/eco_throttle_route.tcl RUN_LOG_NAME_STEM=6_2_route

# Final DEF: the edited DEF with the ECO's nets as routed in the held session, then its database, netlist and GDS
$(THROTTLE_RESULTS)/6_final.def: $(THROTTLE_RESULTS)/6_2_route_held.def $(CURDIR)/scripts/eco_splice.py
	rm -f $(THROTTLE_RESULTS)/6_final.*
	python3 scripts/eco_splice.py --edited $(THROTTLE_RESULTS)/6_1_edit.def --routed $< \
	  --nets $(THROTTLE_RESULTS)/eco_nets.txt --out $@.new 2>&1 | tee $(THROTTLE_LOGS)/6_3_splice.log; \
	  test $${PIPESTATUS[0]} -eq 0
	mv $@.new $@

$(THROTTLE_RESULTS)/6_final.odb: $(THROTTLE_RESULTS)/6_final.def $(CURDIR)/flow/eco_throttle_final.tcl
	rm -f $(THROTTLE_RESULTS)/6_final.odb $(THROTTLE_RESULTS)/6_final.v $(THROTTLE_RESULTS)/6_final.gds
	$(THROTTLE_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/eco_throttle_final.tcl RUN_LOG_NAME_STEM=6_4_final
	cp $(GRADE_ECO_RESULTS)/6_final.sdc $(THROTTLE_RESULTS)/6_final.sdc

$(THROTTLE_RESULTS)/6_final.gds: $(THROTTLE_RESULTS)/6_final.odb
	$(THROTTLE_MAKE) do-gds

grade-938-throttle-layout: $(THROTTLE_RESULTS)/6_final.gds

# Worst slack through each ECO net: on release 2.0 as routed, and with wires estimated from the placement on
# release 2.0 and on the edit, whose difference gives the planned slack after the edit
THROTTLE_PATHS_MAKE = $(THROTTLE_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/eco_throttle_paths.tcl \
  HEATHFIELD_PATHS_NETS=$(THROTTLE_RESULTS)/eco_nets.txt
$(THROTTLE_REPORTS)/paths_before_routed.txt: $(THROTTLE_RESULTS)/6_1_edit.odb $(CURDIR)/flow/eco_throttle_paths.tcl
	mkdir -p $(@D)
	$(THROTTLE_PATHS_MAKE) RUN_LOG_NAME_STEM=6_0_paths_before_routed HEATHFIELD_PATHS_DB=$(GRADE_ECO_RESULTS)/6_final.odb \
	  HEATHFIELD_PATHS_PARASITICS=$(GRADE_ECO_RESULTS)/6_final.spef HEATHFIELD_PATHS_REPORT=$@

$(THROTTLE_REPORTS)/paths_before_estimated.txt: $(THROTTLE_RESULTS)/6_1_edit.odb $(CURDIR)/flow/eco_throttle_paths.tcl
	mkdir -p $(@D)
	$(THROTTLE_PATHS_MAKE) RUN_LOG_NAME_STEM=6_0_paths_before_estimated HEATHFIELD_PATHS_DB=$(GRADE_ECO_RESULTS)/6_final.odb \
	  HEATHFIELD_PATHS_PARASITICS=placement HEATHFIELD_PATHS_REPORT=$@

$(THROTTLE_REPORTS)/paths_edit_estimated.txt: $(THROTTLE_RESULTS)/6_1_edit.odb $(CURDIR)/flow/eco_throttle_paths.tcl
	mkdir -p $(@D)
	$(THROTTLE_PATHS_MAKE) RUN_LOG_NAME_STEM=6_1_paths_edit_estimated HEATHFIELD_PATHS_DB=$(THROTTLE_RESULTS)/6_1_edit.odb \
	  HEATHFIELD_PATHS_PARASITICS=placement HEATHFIELD_PATHS_REPORT=$@

.PHONY: throttle-paths-plan
throttle-paths-plan: $(THROTTLE_REPORTS)/paths_before_routed.txt $(THROTTLE_REPORTS)/paths_before_estimated.txt \
    $(THROTTLE_REPORTS)/paths_edit_estimated.txt

# Picture of the release 2.1 layout for the documents, the used spares in red and the ECO's nets in blue
.PHONY: throttle-picture
throttle-picture: $(THROTTLE_RESULTS)/6_final.gds $(CURDIR)/flow/throttle_picture.py
	mkdir -p $(CURDIR)/doc/images
	$(or $(PYTHON_EXE),python3) flow/throttle_picture.py $(THROTTLE_RESULTS)/6_final.gds $(THROTTLE_RESULTS)/6_final.def \
	  $(THROTTLE_RESULTS)/plan.txt $(THROTTLE_RESULTS)/eco_nets.txt $(CURDIR)/doc/images/throttle.png

# Release 2.1: releases 1.0 and 2.0 where their layouts are missing, the patched sources and their synthesis, the
# ECO on release 2.0's routed layout, the layout checksums, the throttle runs, the RTL proof against release 1.1,
# the project's checks and the sign-off.
# Every step after the layout runs even when one before it fails, and the target fails at the end if any did.
THROTTLE_SIGNOFF_OUT ?= build/signoff/grade_938_throttle
.PHONY: eco-throttle
eco-throttle:
	$(MAKE) in-order-sources
	$(MAKE) throttle-sources
	test -f $(ECO_RESULTS)/6_final.def || $(MAKE) tech synth layout eco
	test -f $(GRADE_ECO_RESULTS)/6_final.def || { $(MAKE) grade-938-tech && $(MAKE) grade-938-synth && $(MAKE) grade-938-eco; }
	$(MAKE) throttle-synth
	$(MAKE) grade-938-throttle-layout
	status=0; \
	scripts/layout_checksums.sh 1.0 2.0 2.1 || status=1; \
	$(MAKE) throttle-bench || status=1; \
	$(MAKE) throttle-rtl-equivalence || status=1; \
	$(MAKE) throttle-checks || status=1; \
	signoff run signoff/heathfield_938_throttle.toml $(SIGNOFF_FLAGS) --out $(THROTTLE_SIGNOFF_OUT) || status=1; \
	exit $$status

# The checksum comparison must fail on a record with one release's sum changed
.PHONY: layout-checksums-selftest
layout-checksums-selftest:
	mkdir -p build/layout_checksums
	sed '/^2.0 /s/ ./ 0/' runs/layout_checksums.txt > build/layout_checksums/bad_record.txt
	! cmp -s runs/layout_checksums.txt build/layout_checksums/bad_record.txt
	if LAYOUT_CHECKSUM_RECORD=build/layout_checksums/bad_record.txt scripts/layout_checksums.sh \
	    > build/layout_checksums/selftest.log 2>&1; then \
	  echo "layout-checksums-selftest: FAIL, a changed sum passed"; exit 1; \
	fi
	grep "FAIL, release 2.0 final DEF differs" build/layout_checksums/selftest.log
	@echo "layout-checksums-selftest: PASS, the record with release 2.0's sum changed failed"
