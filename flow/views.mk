# Heathfield hand-off views

VIEWS_DIR := $(CURDIR)/build/views
VIEWS_DATABASE ?= $(CURDIR)/build/flow/results/asap7/heathfield/eco/6_final.odb
VIEWS_GDS ?= $(CURDIR)/build/flow/results/asap7/heathfield/eco/6_final.gds
VIEWS_CORNERS = ss tt ff
VIEWS_MODES = func shift
VIEWS_LIBERTY_MODE = func
VIEWS_PORT_SLEW = 20
VIEWS_TIMER ?= openroad -exit -no_splash -threads $(THREADS)

# The kit's rules hold one extraction model, so every corner takes model 0
VIEWS_RC_MODELS = ss 0 tt 0 ff 0

# Kit libraries of a corner, macros last
# Only the dated sets of the flow are taken: the FF folder also holds a newer SIMPLE_RVT set.
view_libraries = $(foreach flavor,LVT RVT,$(foreach family,$(CELL_FAMILIES),\
  $(wildcard $(KIT_LIB)/asap7sc7p5t_$(family)_$(flavor)_$(1)_nldm_2[12]*.lib*))) \
  $(KIT_LIB)/fakeregfile_128x64.lib $(KIT_LIB)/fakeregfile_32x46.lib
VIEWS_LIBERTY_ss = $(call view_libraries,SS)
VIEWS_LIBERTY_tt = $(call view_libraries,TT)
VIEWS_LIBERTY_ff = $(call view_libraries,FF)

VIEWS_FILES = heathfield.gds heathfield.lef heathfield.v heathfield_pg.v \
  $(foreach corner,$(VIEWS_CORNERS),heathfield_$(corner).lib heathfield_$(corner)_early.lib heathfield_$(corner).spef) \
  $(foreach mode,$(VIEWS_MODES),heathfield_$(mode).sdc)

define newline


endef

.PHONY: views

# Write each view from the final database, one session for the layout, one a mode and one a corner
# The timing views come from the functional mode with four kinds of line taken out, each because write_timing_model
# would misread it: the port drivers, counted into every arc; the output load, added to every table point; the
# derates, kept in setup and hold but not in clock-to-output; and the clock uncertainty, which the chip's clock carries.
# The views are therefore nominal, for the chip's own derates. Their setup and hold arcs apply to a VIEWS_PORT_SLEW
# transition at every input, because the timer writes them for one slew. Each corner has a late view and an early
# one (_early) for the chip's minimum analysis, and their clock-to-output tables are the block's own late and early
# timing at each load. The router's own views missed the block's timing in the sign-off timer by up to 17 ps on setup
# (inst_data[72] at SS), so openroad writes them from a DEF.
views:
	@test -f $(VIEWS_DATABASE) || { echo "views: FAIL missing $(VIEWS_DATABASE)"; exit 1; }
	@test -f $(VIEWS_GDS) || { echo "views: FAIL missing $(VIEWS_GDS)"; exit 1; }
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)/work
	cp $(VIEWS_GDS) $(VIEWS_DIR)/heathfield.gds
	DATABASE=$(VIEWS_DATABASE) VIEWS=$(VIEWS_DIR) LIBERTY="$(VIEWS_LIBERTY_ss)" CORNERS="$(VIEWS_CORNERS)" \
	  RC_MODELS="$(VIEWS_RC_MODELS)" THREADS=$(THREADS) \
	  $(VIEW_WRITER) flow/write_views.tcl 2>&1 | tee $(VIEWS_DIR)/work/layout.log; test $${PIPESTATUS[0]} -eq 0
	python3 scripts/abstract_check.py $(VIEWS_DIR)/heathfield.lef $(VIEWS_DIR)/work/database_pins.txt
	$(foreach mode,$(VIEWS_MODES),\
	  DATABASE=$(VIEWS_DATABASE) SDC=constraints/$(mode).sdc OUTPUT=$(VIEWS_DIR)/heathfield_$(mode).sdc \
	  CORNERS="$(VIEWS_CORNERS)" $(foreach corner,$(VIEWS_CORNERS),LIBERTY_$(shell echo $(corner) | tr a-z A-Z)="$(VIEWS_LIBERTY_$(corner))") \
	  THREADS=$(THREADS) $(VIEW_WRITER) flow/write_view_sdc.tcl 2>&1 | tee $(VIEWS_DIR)/work/sdc_$(mode).log; \
	  test $${PIPESTATUS[0]} -eq 0$(newline))
	sed -e '/set_driving_cell/d' -e '/set_load/d' -e '/set_timing_derate/d' -e '/set_clock_uncertainty/d' \
	  constraints/$(VIEWS_LIBERTY_MODE).sdc > $(VIEWS_DIR)/work/model.sdc
	echo 'set_input_transition $(VIEWS_PORT_SLEW) [all_inputs]' >> $(VIEWS_DIR)/work/model.sdc
	$(foreach corner,$(VIEWS_CORNERS),\
	  DEF=$(VIEWS_DIR)/work/heathfield.def SDC=$(VIEWS_DIR)/work/model.sdc SPEF=$(VIEWS_DIR)/heathfield_$(corner).spef \
	  LIBERTY="$(VIEWS_LIBERTY_$(corner))" CORNER=$(corner) OUTPUT=$(VIEWS_DIR)/heathfield_$(corner).lib \
	  EARLY_OUTPUT=$(VIEWS_DIR)/heathfield_$(corner)_early.lib \
	  $(VIEWS_TIMER) flow/write_view_liberty.tcl 2>&1 | tee $(VIEWS_DIR)/work/liberty_$(corner).log; \
	  test $${PIPESTATUS[0]} -eq 0$(newline))
	@cd $(VIEWS_DIR) && for file in $(VIEWS_FILES); do \
	  test -s $$file || { echo "views: FAIL $$file is missing or empty"; exit 1; }; \
	  printf "views: %-22s %12d bytes\n" $$file $$(stat -c %s $$file); \
	done
