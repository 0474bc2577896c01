# Releases 1.2, 3.1 and 2.2: the pin-edge clearance ECO on releases 1.1, 3.0 and 2.1

# No M4 pad of a macro stack within this many um of a macro's signal pin edge, and none cut short to a narrow pad
DRCFIX_CLEARANCE := 0.064
DRCFIX_NARROW_PADS := 1
DRCFIX_DIR := build/drcfix
DRCFIX_RESULTS = $(FLOW_WORK_DIR)/results/asap7/heathfield/$(1)

# Edit stage of a point release: variant, base results, base's flow make command, read-back flag, base's scan chains
# The base is not a prerequisite, since its own rules go by file dates and would rebuild it after a fresh checkout; the
# point release's target builds it where missing and checks it against its checksum. The netlist written from the
# edited database must equal the base's, and the base's SDC, scan chains and SPEF are copied, since no signal net,
# cell or constraint changes.
define drcfix_stage
$(call DRCFIX_RESULTS,$(1))/6_final.gds: $(CURDIR)/flow/eco_drcfix.tcl $(CURDIR)/flow/pin_edge_clearance.tcl
	for file in 6_final.odb 6_final.def 6_final.v 6_final.sdc; do \
	  test -f $(2)/$$$$file || { echo "drcfix: FAIL, the base's $(2)/$$$$file is missing"; exit 1; }; \
	done
	rm -rf $(call DRCFIX_RESULTS,$(1))
	mkdir -p $(call DRCFIX_RESULTS,$(1))
	$(3) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(CURDIR)/flow/eco_drcfix.tcl RUN_LOG_NAME_STEM=7_drcfix \
	  HEATHFIELD_DRCFIX_BASE=$(2) HEATHFIELD_PIN_EDGE_CLEARANCE=$(DRCFIX_CLEARANCE) \
	  HEATHFIELD_NARROW_PADS=$(DRCFIX_NARROW_PADS) HEATHFIELD_DRCFIX_READ_BACK=$(4)
	cmp $(2)/6_final.v $(call DRCFIX_RESULTS,$(1))/6_final.v
	cp $(2)/6_final.sdc $(call DRCFIX_RESULTS,$(1))/6_final.sdc
	cp $(5) $(call DRCFIX_RESULTS,$(1))/scan_chains.txt
	test ! -f $(2)/6_final.spef || cp $(2)/6_final.spef $(call DRCFIX_RESULTS,$(1))/6_final.spef
	$(3) FLOW_VARIANT=$(1) do-gds
endef

$(eval $(call drcfix_stage,in_order_drcfix,$(IN_ORDER_RESULTS),$(FLOW_MAKE),0,$(IN_ORDER_RESULTS)/scan_chains.txt))
$(eval $(call drcfix_stage,compact_drcfix,$(COMPACT_ECO_RESULTS),$(COMPACT_MAKE),0,$(COMPACT_RESULTS)/scan_chains.txt))
$(eval $(call drcfix_stage,grade_938_throttle_drcfix,$(THROTTLE_RESULTS),$(GRADE_MAKE),1,$(THROTTLE_RESULTS)/scan_chains.txt))

DRCFIX_1.2_RESULTS := $(call DRCFIX_RESULTS,in_order_drcfix)
DRCFIX_3.1_RESULTS := $(call DRCFIX_RESULTS,compact_drcfix)
DRCFIX_2.2_RESULTS := $(call DRCFIX_RESULTS,grade_938_throttle_drcfix)
DRCFIX_1.2_BASE := $(IN_ORDER_RESULTS)
DRCFIX_3.1_BASE := $(COMPACT_ECO_RESULTS)
DRCFIX_2.2_BASE := $(THROTTLE_RESULTS)

.PHONY: drcfix-1.2-layout drcfix-3.1-layout drcfix-2.2-layout drcfix-1.2-edit drcfix-3.1-edit drcfix-2.2-edit
drcfix-1.2-layout: $(DRCFIX_1.2_RESULTS)/6_final.gds
drcfix-3.1-layout: $(DRCFIX_3.1_RESULTS)/6_final.gds
drcfix-2.2-layout: $(DRCFIX_2.2_RESULTS)/6_final.gds

# The edit must equal the list found from the abstracts and the base's DEF, and leave the DEF otherwise unchanged
drcfix_edit_check = mkdir -p $(DRCFIX_DIR)/$(1) && \
  $(PIN_EDGE_STACKS) $(DRCFIX_$(1)_BASE)/6_final.def --edited $(DRCFIX_$(1)_RESULTS)/6_final.def --complete \
    --narrow-pads \
    --output $(DRCFIX_DIR)/$(1)/stacks.txt 2>&1 | tee $(DRCFIX_DIR)/$(1)/edit_check.log && \
  test $${PIPESTATUS[0]} -eq 0 && \
  awk '$$1 == "stack" {print $$2, $$3, $$4, $$6, $$7, $$8}' $(DRCFIX_DIR)/$(1)/stacks.txt | sort > $(DRCFIX_DIR)/$(1)/listed.txt && \
  awk '$$1 == "stack" {print $$2, $$3, $$4, $$5, $$6, $$7}' $(DRCFIX_$(1)_RESULTS)/removed_stacks.txt | sort \
    > $(DRCFIX_DIR)/$(1)/removed.txt && \
  { cmp -s $(DRCFIX_DIR)/$(1)/listed.txt $(DRCFIX_DIR)/$(1)/removed.txt || \
    { echo "drcfix-$(1)-edit: FAIL, the stacks that the edit left out differ from the list"; exit 1; }; } && \
  echo "drcfix-$(1)-edit: PASS, the edit left out the $$(wc -l < $(DRCFIX_DIR)/$(1)/listed.txt) listed stacks and nothing else"
drcfix-1.2-edit drcfix-3.1-edit drcfix-2.2-edit: drcfix-%-edit:
	$(call drcfix_edit_check,$*)

# One grid stage with the clearance on: release 3.0's floorplan rebuilt into a variant of its own
DRCFIX_GRID_RESULTS := $(call DRCFIX_RESULTS,compact_pin_edge)
DRCFIX_GRID_MAKE = $(COMPACT_MAKE) FLOW_VARIANT=compact_pin_edge HEATHFIELD_PIN_EDGE_CLEARANCE=$(DRCFIX_CLEARANCE) \
  HEATHFIELD_NARROW_PADS=$(DRCFIX_NARROW_PADS) \
  -o $(DRCFIX_GRID_RESULTS)/1_2_yosys.v -o $(DRCFIX_GRID_RESULTS)/1_2_yosys.sdc
.PHONY: drcfix-grid
drcfix-grid:
	test -f $(COMPACT_RESULTS)/1_2_yosys.v -a -f $(COMPACT_RESULTS)/1_2_yosys.sdc || \
	  { echo "drcfix-grid: FAIL, release 3.0's staged netlist is missing"; exit 1; }
	rm -rf $(DRCFIX_GRID_RESULTS)
	mkdir -p $(DRCFIX_GRID_RESULTS)
	cp $(COMPACT_RESULTS)/1_2_yosys.v $(COMPACT_RESULTS)/1_2_yosys.sdc $(DRCFIX_GRID_RESULTS)/
	$(DRCFIX_GRID_MAKE) synth
	$(DRCFIX_GRID_MAKE) do-floorplan
	if $(MAKE) --no-print-directory pin-edge-stacks-check PIN_EDGE_CHECK_DEF=$(COMPACT_RESULTS)/2_floorplan.def \
	    > $(DRCFIX_DIR)/grid_release_3.0.log 2>&1; then \
	  echo "drcfix-grid: FAIL, release 3.0's grid passed the rule"; exit 1; \
	fi
	grep "FAIL.* 44 stacks within 64 nm of a pin edge" $(DRCFIX_DIR)/grid_release_3.0.log
	$(PIN_EDGE_STACKS) $(DRCFIX_GRID_RESULTS)/2_floorplan.def --check --narrow-pads --output $(DRCFIX_DIR)/grid_clear.txt \
	  > $(DRCFIX_DIR)/grid_clear.log 2>&1 || { tail -n 5 $(DRCFIX_DIR)/grid_clear.log; exit 1; }
	tail -n 1 $(DRCFIX_DIR)/grid_clear.log
	@echo "drcfix-grid: PASS, release 3.0's grid failed the rule and the grid built with the clearance passed it"

# Masks changed against the base's GDS: only M4 and V4 may differ
DRCFIX_LAYERS := V0=18/0,M1=19/0,V1=21/0,M2=20/0,V2=25/0,M3=30/0,V3=35/0,M4=40/0,V4=45/0,M5=50/0,V5=55/0
DRCFIX_LAYERS := $(DRCFIX_LAYERS),M6=60/0,V6=65/0,M7=70/0,V7=75/0,M8=80/0,V8=85/0,M9=90/0,V9=95/0
DRCFIX_MASKS_ALLOWED := 40/0,45/0
.PHONY: drcfix-1.2-masks drcfix-3.1-masks drcfix-2.2-masks drcfix-masks-selftest
drcfix-1.2-masks drcfix-3.1-masks drcfix-2.2-masks: drcfix-%-masks:
	mkdir -p $(DRCFIX_DIR)/$*
	$(DRC_WINDOWS_PYTHON) scripts/gds_layer_changes.py $(DRCFIX_$*_BASE)/6_final.gds $(DRCFIX_$*_RESULTS)/6_final.gds \
	  --allowed $(DRCFIX_MASKS_ALLOWED) --names $(DRCFIX_LAYERS) --report $(DRCFIX_DIR)/$*/masks.txt 2>&1 | \
	  tee $(DRCFIX_DIR)/$*/masks.log; test $${PIPESTATUS[0]} -eq 0

# The comparison must fail on a pair of small layouts where an M6 wire moved beside the M4 pad taken out
drcfix-masks-selftest:
	mkdir -p $(DRCFIX_DIR)/selftest/masks
	$(DRC_WINDOWS_PYTHON) tests/cases/gds_layer_pair.py $(DRCFIX_DIR)/selftest/masks/before.gds \
	  $(DRCFIX_DIR)/selftest/masks/after.gds M6
	if $(DRC_WINDOWS_PYTHON) scripts/gds_layer_changes.py $(DRCFIX_DIR)/selftest/masks/before.gds \
	    $(DRCFIX_DIR)/selftest/masks/after.gds --allowed $(DRCFIX_MASKS_ALLOWED) --names $(DRCFIX_LAYERS) \
	    --report $(DRCFIX_DIR)/selftest/masks/report.txt > $(DRCFIX_DIR)/selftest/masks/check.log 2>&1; then \
	  echo "drcfix-masks-selftest: FAIL, the moved M6 wire passed"; exit 1; \
	fi
	grep "^gds_layer_changes: FAIL layers changed outside 40/0,45/0: M6$$" $(DRCFIX_DIR)/selftest/masks/check.log
	@echo "drcfix-masks-selftest: PASS, the moved M6 wire failed"

# Flow's deck on every window that holds a bank macro's pin edge, with the die's grid, and on the windows that the
# base's sign-off draws never reached: release 1.1's (run 28), release 3.0's (run 39) and release 2.1's (run 36)
DRCFIX_1.2_GRID := 21 11
DRCFIX_3.1_GRID := 20 10
DRCFIX_2.2_GRID := 21 11
DRCFIX_1.2_UNDRAWN := 0,105,125,126,146,167,168,209,210,211,228,229,131,155,159
DRCFIX_3.1_UNDRAWN := 74,80,88,99,100,102,108,111,119,120,126,129,134,137,139,179,199
DRCFIX_2.2_UNDRAWN := 14,104,105,125,126,132,140,143,146,154,155,159,167,209,230
.PHONY: drcfix-1.2-drc drcfix-3.1-drc drcfix-2.2-drc
drcfix-1.2-drc drcfix-3.1-drc drcfix-2.2-drc: drcfix-%-drc:
	$(MAKE) --no-print-directory drc-pin-edge PIN_EDGE_GDS=$(DRCFIX_$*_RESULTS)/6_final.gds \
	  PIN_EDGE_DEF=$(DRCFIX_$*_RESULTS)/6_final.def PIN_EDGE_COLUMNS=$(word 1,$(DRCFIX_$*_GRID)) \
	  PIN_EDGE_ROWS=$(word 2,$(DRCFIX_$*_GRID)) PIN_EDGE_ALSO=$(DRCFIX_$*_UNDRAWN) PIN_EDGE_OUT=$(DRCFIX_DIR)/$*/drc

# Static drop from the router at the base's locked macro power
DRCFIX_1.2_MACRO_MW := 5.0 1.0
DRCFIX_3.1_MACRO_MW := 5.0 1.0
DRCFIX_2.2_MACRO_MW := 5.6 1.2
DRCFIX_1.2_SDC := constraints/func.sdc
DRCFIX_3.1_SDC := constraints/func.sdc
DRCFIX_2.2_SDC := constraints/grade_938/func.sdc
.PHONY: drcfix-1.2-drop drcfix-3.1-drop drcfix-2.2-drop
drcfix-1.2-drop drcfix-3.1-drop drcfix-2.2-drop: drcfix-%-drop:
	$(MAKE) --no-print-directory drop-estimate DROP_DB=$(DRCFIX_$*_RESULTS)/6_final.odb \
	  DROP_MACRO_MW_BANK=$(word 1,$(DRCFIX_$*_MACRO_MW)) DROP_MACRO_MW_PAYLOAD=$(word 2,$(DRCFIX_$*_MACRO_MW)) \
	  DROP_SDC=$(DRCFIX_$*_SDC) DROP_LEAVE_OUT= DROP_OUT=$(DRCFIX_DIR)/$*/drop

# Point releases: the base where missing and held to its checksum, the edit, its checks, the stand-in DRC and sign-off.
# Every step after the edit runs even when one before it fails, and the target fails at the end if any did.
drcfix_release = status=0; \
  scripts/layout_checksums.sh $(1) || status=1; \
  $(MAKE) drcfix-$(1)-edit || status=1; \
  $(MAKE) drcfix-$(1)-masks || status=1; \
  $(MAKE) drcfix-$(1)-drc || status=1; \
  $(MAKE) drcfix-$(1)-drop || status=1; \
  $(MAKE) drcfix-$(1)-checks || status=1; \
  signoff run signoff/$(2).toml $(SIGNOFF_FLAGS) --out build/signoff/$(3) || status=1; \
  exit $$status

.PHONY: drcfix-1.2 drcfix-3.1 drcfix-2.2
drcfix-1.2:
	test -f $(IN_ORDER_RESULTS)/6_final.gds || $(MAKE) in-order-layout
	scripts/layout_checksums.sh 1.0 1.1
	$(MAKE) drcfix-1.2-layout
	$(call drcfix_release,1.2,heathfield_in_order_drcfix,in_order_drcfix)

drcfix-3.1:
	$(MAKE) in-order-sources
	$(MAKE) throttle-sources
	test -f $(COMPACT_ECO_RESULTS)/6_final.gds || \
	  { $(MAKE) compact-tech && $(MAKE) compact-synth && $(MAKE) compact-eco; }
	scripts/layout_checksums.sh 3.0
	$(MAKE) drcfix-3.1-layout
	$(call drcfix_release,3.1,heathfield_compact_drcfix,compact_drcfix)

drcfix-2.2:
	$(MAKE) in-order-sources
	$(MAKE) throttle-sources
	test -f $(ECO_RESULTS)/6_final.def || $(MAKE) tech synth layout eco
	test -f $(GRADE_ECO_RESULTS)/6_final.def || { $(MAKE) grade-938-tech && $(MAKE) grade-938-synth && $(MAKE) grade-938-eco; }
	test -f $(THROTTLE_RESULTS)/6_final.gds || { $(MAKE) throttle-synth && $(MAKE) grade-938-throttle-layout; }
	scripts/layout_checksums.sh 2.0 2.1
	$(MAKE) drcfix-2.2-layout
	$(call drcfix_release,2.2,heathfield_938_throttle_drcfix,grade_938_throttle_drcfix)

# Layout picture of a point release with the changed stacks marked in red
.PHONY: drcfix-1.2-picture drcfix-3.1-picture drcfix-2.2-picture
drcfix-1.2-picture drcfix-3.1-picture drcfix-2.2-picture: drcfix-%-picture:
	mkdir -p $(CURDIR)/doc/images
	$(DRC_WINDOWS_PYTHON) flow/drcfix_picture.py $(DRCFIX_$*_RESULTS)/6_final.gds $(DRCFIX_$*_RESULTS)/removed_stacks.txt \
	  $(CURDIR)/doc/images/drcfix_$*.png
