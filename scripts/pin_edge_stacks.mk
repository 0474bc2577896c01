# Via stacks at the bank macros' pin edges

PIN_EDGE_DIR := build/drcfix/stacks
PIN_EDGE_RESULTS ?= build/flow/results/asap7/heathfield
PIN_EDGE_LEF_DIR ?= $(FLOW_HOME)/platforms/asap7/lef
PIN_EDGE_ZONE_NM ?= 64

# Final layout of each release
PIN_EDGE_RELEASES ?= 1.0 1.1 2.0 2.1 3.0
PIN_EDGE_DEF_1.0 ?= $(PIN_EDGE_RESULTS)/eco/6_final.def
PIN_EDGE_DEF_1.1 ?= $(PIN_EDGE_RESULTS)/in_order/6_final.def
PIN_EDGE_DEF_2.0 ?= $(PIN_EDGE_RESULTS)/grade_938/eco/6_final.def
PIN_EDGE_DEF_2.1 ?= $(PIN_EDGE_RESULTS)/grade_938_throttle/6_final.def
PIN_EDGE_DEF_3.0 ?= $(PIN_EDGE_RESULTS)/compact/eco/6_final.def

# Grid stage for the rule's check, and release 3.0's grid stage for the self-test
PIN_EDGE_CHECK_DEF ?= $(PIN_EDGE_RESULTS)/compact/2_floorplan.def
PIN_EDGE_SELFTEST_DEF ?= $(PIN_EDGE_RESULTS)/compact/2_floorplan.def

PIN_EDGE_STACKS = python3 scripts/pin_edge_stacks.py --zone-nm $(PIN_EDGE_ZONE_NM) \
  --tech-lef $(PIN_EDGE_LEF_DIR)/asap7_tech_1x_201209.lef \
  --lef $(PIN_EDGE_LEF_DIR)/fakeregfile_128x64.lef --lef $(PIN_EDGE_LEF_DIR)/fakeregfile_32x46.lef

.PHONY: pin-edge-stacks pin-edge-stacks-check pin-edge-stacks-selftest

# List the stacks of every release, going on past a failure
pin-edge-stacks:
	@test -n "$(FLOW_HOME)" || { echo "pin_edge_stacks: FAIL, FLOW_HOME is not set"; exit 1; }
	@mkdir -p $(PIN_EDGE_DIR)
	@status=0; \
	for release in $(PIN_EDGE_RELEASES); do \
	  case $$release in \
	    1.0) def=$(PIN_EDGE_DEF_1.0) ;; 1.1) def=$(PIN_EDGE_DEF_1.1) ;; 2.0) def=$(PIN_EDGE_DEF_2.0) ;; \
	    2.1) def=$(PIN_EDGE_DEF_2.1) ;; 3.0) def=$(PIN_EDGE_DEF_3.0) ;; \
	    *) echo "pin_edge_stacks: FAIL, no layout for release $$release"; status=1; continue ;; \
	  esac; \
	  echo "pin_edge_stacks: release $$release, $$def"; \
	  $(PIN_EDGE_STACKS) $$def --output $(PIN_EDGE_DIR)/$$release.txt > $(PIN_EDGE_DIR)/$$release.log 2>&1 || status=1; \
	  grep '^edge .* listed [1-9]\|^pin_edge_stacks: [0-9FP]' $(PIN_EDGE_DIR)/$$release.log | sed 's/^/  /'; \
	done; \
	exit $$status

# Check the rule on a grid stage
pin-edge-stacks-check:
	@test -n "$(FLOW_HOME)" || { echo "pin_edge_stacks: FAIL, FLOW_HOME is not set"; exit 1; }
	@mkdir -p $(PIN_EDGE_DIR)/check
	$(PIN_EDGE_STACKS) $(PIN_EDGE_CHECK_DEF) --check --output $(PIN_EDGE_DIR)/check/stacks.txt

PIN_EDGE_SELFTEST_DIR := $(PIN_EDGE_DIR)/selftest
PIN_EDGE_EDIT = python3 tests/cases/pin_edge_stacks_edit.py $(PIN_EDGE_SELFTEST_DEF) $(PIN_EDGE_SELFTEST_DIR)/base.txt

# Expect the check to fail on release 3.0's grid and pass without its listed stacks, good edits to pass and bad
# edits to fail
pin-edge-stacks-selftest:
	@test -n "$(FLOW_HOME)" || { echo "pin_edge_stacks: FAIL, FLOW_HOME is not set"; exit 1; }
	@mkdir -p $(PIN_EDGE_SELFTEST_DIR)
	@echo "pin-edge-stacks-selftest: check on $(PIN_EDGE_SELFTEST_DEF)"
	@if $(PIN_EDGE_STACKS) $(PIN_EDGE_SELFTEST_DEF) --check --output $(PIN_EDGE_SELFTEST_DIR)/base.txt \
	    > $(PIN_EDGE_SELFTEST_DIR)/check.log 2>&1; then \
	  echo "pin-edge-stacks-selftest: FAIL, the check passed on the grid stage"; exit 1; fi
	@grep '^pin_edge_stacks: FAIL, .* [1-9][0-9]* stacks within $(PIN_EDGE_ZONE_NM) nm of a pin edge' \
	  $(PIN_EDGE_SELFTEST_DIR)/check.log || { echo "pin-edge-stacks-selftest: FAIL, no FAIL line"; exit 1; }
	@for mode in listed-one listed-all via56 extra-via45; do \
	  $(PIN_EDGE_EDIT) $(PIN_EDGE_SELFTEST_DIR)/$$mode.def $$mode || exit 1; \
	done
	@if $(PIN_EDGE_STACKS) $(PIN_EDGE_SELFTEST_DIR)/listed-all.def --check > $(PIN_EDGE_SELFTEST_DIR)/cleared.log 2>&1; \
	then grep '^pin_edge_stacks: PASS' $(PIN_EDGE_SELFTEST_DIR)/cleared.log; \
	else echo "pin-edge-stacks-selftest: FAIL, the check failed with every listed stack removed"; exit 1; fi
	@status=0; \
	for run in "listed-one pass" "listed-all pass --complete" "listed-one fail --complete" "via56 fail" \
	    "extra-via45 fail"; do \
	  set -- $$run; \
	  log=$(PIN_EDGE_SELFTEST_DIR)/$$1$$3.log; \
	  if $(PIN_EDGE_STACKS) $(PIN_EDGE_SELFTEST_DEF) --edited $(PIN_EDGE_SELFTEST_DIR)/$$1.def $$3 > $$log 2>&1; \
	  then result=pass; else result=fail; fi; \
	  grep '^pin_edge_stacks: \(removed\|PASS\|FAIL\|difference\)' $$log | sed 's/^/  /'; \
	  if [ $$result = $$2 ]; then echo "pin-edge-stacks-selftest: $$1 $$3 gave $$result as expected"; \
	  else echo "pin-edge-stacks-selftest: FAIL, $$1 $$3 gave $$result, not $$2"; status=1; fi; \
	done; \
	rm -f $(PIN_EDGE_SELFTEST_DIR)/*.def; \
	exit $$status
