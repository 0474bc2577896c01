# Static drop estimate of a routed layout at the locked macro power

DROP_SDC ?= constraints/func.sdc
DROP_ACTIVITY ?= 0.1
DROP_SUPPLY_V ?= 0.7
DROP_THREADS ?= 4
DROP_LAYER_RC ?= build/tech/layer_rc.tcl
DROP_READ_BACK ?= 0
DROP_LIBERTY = $(foreach flavor,LVT RVT SLVT,$(foreach family,$(CELL_FAMILIES),\
  $(wildcard $(KIT_LIB)/asap7sc7p5t_$(family)_$(flavor)_TT_nldm_2[12]*.lib*))) \
  $(KIT_LIB)/fakeregfile_128x64.lib $(KIT_LIB)/fakeregfile_32x46.lib
DROP_DATABASE = $(if $(filter 1,$(DROP_READ_BACK)),$(DROP_OUT)/database/6_final.odb,$(DROP_DB))

.PHONY: drop-estimate

# Estimate the drop of DROP_DB, leaving out the stacks of DROP_LEAVE_OUT where it names a list
# A database read back from DEF (DROP_READ_BACK=1) first gets the flow's layer resistance in a copy under DROP_OUT.
drop-estimate:
	@test -n "$(DROP_DB)" -a -n "$(DROP_OUT)" -a -n "$(DROP_MACRO_MW_BANK)" -a -n "$(DROP_MACRO_MW_PAYLOAD)" || \
	  { echo "drop_estimate: FAIL set DROP_DB, DROP_OUT, DROP_MACRO_MW_BANK and DROP_MACRO_MW_PAYLOAD"; exit 1; }
	@test -f $(DROP_DB) || { echo "drop_estimate: FAIL missing $(DROP_DB)"; exit 1; }
	mkdir -p $(DROP_OUT)
	rm -rf $(DROP_OUT)/database
	rm -f $(DROP_OUT)/drop.txt $(DROP_OUT)/drop.log $(DROP_OUT)/read_back_layers.log $(DROP_OUT)/V*_*
ifeq ($(DROP_READ_BACK),1)
	mkdir -p $(DROP_OUT)/database
	SCRIPTS_DIR=$(FLOW_HOME)/scripts PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 LIB_FILES="$(DROP_LIBERTY)" \
	  LAYER_PARASITICS_FILE=$(DROP_LAYER_RC) HEATHFIELD_READ_BACK_DB=$(DROP_DB) RESULTS_DIR=$(DROP_OUT)/database \
	  REPORTS_DIR=$(DROP_OUT) $(TIMER) -no_splash -threads $(DROP_THREADS) flow/read_back_layers.tcl 2>&1 | \
	  tee $(DROP_OUT)/read_back_layers.log; test $${PIPESTATUS[0]} -eq 0
endif
	DATABASE=$(DROP_DATABASE) LIBERTY="$(DROP_LIBERTY)" SDC=$(DROP_SDC) ACTIVITY=$(DROP_ACTIVITY) \
	  SUPPLY_V=$(DROP_SUPPLY_V) MACRO_MW="fakeregfile_128x64 $(DROP_MACRO_MW_BANK) fakeregfile_32x46 $(DROP_MACRO_MW_PAYLOAD)" \
	  HEATHFIELD_DROP_LEAVE_OUT=$(DROP_LEAVE_OUT) REPORTS=$(DROP_OUT) THREADS=$(DROP_THREADS) \
	  $(TIMER) -no_splash -threads $(DROP_THREADS) flow/drop_estimate.tcl 2>&1 | tee $(DROP_OUT)/drop.log; \
	  test $${PIPESTATUS[0]} -eq 0
	@grep -q "^drop_estimate: VDD worst" $(DROP_OUT)/drop.log && \
	  grep -q "^drop_estimate: VSS worst" $(DROP_OUT)/drop.log || \
	  { echo "drop_estimate: FAIL no worst drop in $(DROP_OUT)/drop.log"; exit 1; }
