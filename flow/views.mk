# Heathfield hand-off views

VIEWS_DIR ?= $(CURDIR)/build/views
VIEWS_DATABASE ?= $(CURDIR)/build/flow/results/asap7/heathfield/eco/6_final.odb
VIEWS_GDS ?= $(CURDIR)/build/flow/results/asap7/heathfield/eco/6_final.gds
VIEWS_NAME ?= heathfield
VIEWS_SDC_DIR ?= constraints
VIEWS_CORNERS = ss tt ff
VIEWS_MODES = func shift
VIEWS_SHIFT_CORNERS = ss ff
VIEWS_PORT_SLEW = 20
VIEWS_TIMER ?= openroad -exit -no_splash -threads $(THREADS)

# The kit's rules hold one extraction model, so every corner takes model 0
VIEWS_RC_MODELS = ss 0 tt 0 ff 0

# Kit libraries of a corner, macros last
# Only the dated sets of the flow are taken: the FF folder also holds a newer SIMPLE_RVT set.
VIEWS_FLAVORS ?= LVT RVT
view_libraries = $(foreach flavor,$(VIEWS_FLAVORS),$(foreach family,$(CELL_FAMILIES),\
  $(wildcard $(KIT_LIB)/asap7sc7p5t_$(family)_$(flavor)_$(1)_nldm_2[12]*.lib*))) \
  $(KIT_LIB)/fakeregfile_128x64.lib $(KIT_LIB)/fakeregfile_32x46.lib
VIEWS_LIBERTY_ss = $(call view_libraries,SS)
VIEWS_LIBERTY_tt = $(call view_libraries,TT)
VIEWS_LIBERTY_ff = $(call view_libraries,FF)

# Libraries of a mode at a corner, for the views in a folder
# With SE held at 1, the timer passes no rising edge through the kit's ICG cells, whose falling arc to GCLK has a when
# condition, and every register behind a clock gate goes untimed. The shift mode therefore reads run-time copies of the
# sequential libraries with that condition taken out, which the views rule writes to work/liberty.
view_mode_libraries = $(if $(filter shift,$(1)),$(foreach library,$(VIEWS_LIBERTY_$(2)),$(if $(findstring _SEQ_,$(library)),\
  $(3)/work/liberty/$(patsubst %.gz,%,$(notdir $(library))),$(library))),$(VIEWS_LIBERTY_$(2)))
VIEWS_SHIFT_SEQUENTIAL = $(sort $(foreach corner,$(VIEWS_SHIFT_CORNERS),\
  $(foreach library,$(VIEWS_LIBERTY_$(corner)),$(if $(findstring _SEQ_,$(library)),$(library)))))

# Timing views: the functional mode at every corner and the shift mode at SS and FF, named as mode:corner
# A functional view keeps the plain corner name of release 1.0, and a shift view adds the mode (heathfield_shift_ff).
# The shift views are timed on scan_clk, with scan_mode and scan_en held at 1 by the mode's case analysis, so clk,
# scan_mode and scan_en carry no arc there. The functional inputs keep setup and hold arcs to scan_clk in them, because
# the kit's scan flops also check D without a condition on SE.
VIEWS_LIBERTY_SET = $(foreach corner,$(VIEWS_CORNERS),func:$(corner)) $(foreach corner,$(VIEWS_SHIFT_CORNERS),shift:$(corner))
view_mode = $(word 1,$(subst :, ,$(1)))
view_corner = $(word 2,$(subst :, ,$(1)))
view_tag = $(if $(filter func,$(call view_mode,$(1))),,$(call view_mode,$(1))_)$(call view_corner,$(1))

VIEWS_FILES = $(VIEWS_NAME).gds $(VIEWS_NAME).lef $(VIEWS_NAME).v $(VIEWS_NAME)_pg.v \
  $(foreach view,$(VIEWS_LIBERTY_SET),$(VIEWS_NAME)_$(call view_tag,$(view)).lib $(VIEWS_NAME)_$(call view_tag,$(view))_early.lib) \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_NAME)_$(corner).spef) \
  $(foreach mode,$(VIEWS_MODES),$(VIEWS_NAME)_$(mode).sdc)

define newline


endef

.PHONY: views

# Write each view from the final database, one session for the layout, one a mode and one a corner of a mode
# The timing views come from each mode with four kinds of line taken out, each because write_timing_model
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
	cp $(VIEWS_GDS) $(VIEWS_DIR)/$(VIEWS_NAME).gds
	DATABASE=$(VIEWS_DATABASE) VIEWS=$(VIEWS_DIR) NAME=$(VIEWS_NAME) LIBERTY="$(VIEWS_LIBERTY_ss)" CORNERS="$(VIEWS_CORNERS)" \
	  RC_MODELS="$(VIEWS_RC_MODELS)" THREADS=$(THREADS) \
	  $(VIEW_WRITER) flow/write_views.tcl 2>&1 | tee $(VIEWS_DIR)/work/layout.log; test $${PIPESTATUS[0]} -eq 0
	python3 scripts/abstract_check.py $(VIEWS_DIR)/$(VIEWS_NAME).lef $(VIEWS_DIR)/work/database_pins.txt
	$(foreach mode,$(VIEWS_MODES),\
	  DATABASE=$(VIEWS_DATABASE) SDC=$(VIEWS_SDC_DIR)/$(mode).sdc OUTPUT=$(VIEWS_DIR)/$(VIEWS_NAME)_$(mode).sdc NAME=$(VIEWS_NAME) \
	  CORNERS="$(VIEWS_CORNERS)" $(foreach corner,$(VIEWS_CORNERS),LIBERTY_$(shell echo $(corner) | tr a-z A-Z)="$(VIEWS_LIBERTY_$(corner))") \
	  THREADS=$(THREADS) $(VIEW_WRITER) flow/write_view_sdc.tcl 2>&1 | tee $(VIEWS_DIR)/work/sdc_$(mode).log; \
	  test $${PIPESTATUS[0]} -eq 0$(newline))
	mkdir -p $(VIEWS_DIR)/work/liberty
	$(foreach library,$(VIEWS_SHIFT_SEQUENTIAL),\
	  zcat -f $(library) | sed '/timing_type : combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d}' \
	    > $(VIEWS_DIR)/work/liberty/$(patsubst %.gz,%,$(notdir $(library))) && \
	  removed=$$(( $$(zcat -f $(library) | wc -l) - $$(wc -l < $(VIEWS_DIR)/work/liberty/$(patsubst %.gz,%,$(notdir $(library)))) )) && \
	  echo "views: $(notdir $(library)) for the shift mode, $$removed clock gate conditions taken out" && \
	  test $$removed -gt 0$(newline))
	$(foreach mode,$(VIEWS_MODES),\
	  sed -e '/set_driving_cell/d' -e '/set_load/d' -e '/set_timing_derate/d' -e '/set_clock_uncertainty/d' \
	    $(VIEWS_SDC_DIR)/$(mode).sdc > $(VIEWS_DIR)/work/model_$(mode).sdc && \
	  echo 'set_input_transition $(VIEWS_PORT_SLEW) [all_inputs]' >> $(VIEWS_DIR)/work/model_$(mode).sdc$(newline))
	$(foreach view,$(VIEWS_LIBERTY_SET),\
	  DEF=$(VIEWS_DIR)/work/$(VIEWS_NAME).def SDC=$(VIEWS_DIR)/work/model_$(call view_mode,$(view)).sdc \
	  SPEF=$(VIEWS_DIR)/$(VIEWS_NAME)_$(call view_corner,$(view)).spef LIBERTY="$(call view_mode_libraries,$(call view_mode,$(view)),$(call view_corner,$(view)),$(VIEWS_DIR))" \
	  MODE=$(call view_mode,$(view)) CORNER=$(call view_corner,$(view)) \
	  OUTPUT=$(VIEWS_DIR)/$(VIEWS_NAME)_$(call view_tag,$(view)).lib EARLY_OUTPUT=$(VIEWS_DIR)/$(VIEWS_NAME)_$(call view_tag,$(view))_early.lib \
	  $(VIEWS_TIMER) flow/write_view_liberty.tcl 2>&1 | tee $(VIEWS_DIR)/work/liberty_$(call view_tag,$(view)).log; \
	  test $${PIPESTATUS[0]} -eq 0$(newline))
	@cd $(VIEWS_DIR) && for file in $(VIEWS_FILES); do \
	  test -s $$file || { echo "views: FAIL $$file is missing or empty"; exit 1; }; \
	  printf "views: %-30s %12d bytes\n" $$file $$(stat -c %s $$file); \
	done

# Views of the release 1.1 ECO database, in a folder of their own
IN_ORDER_VIEWS_RESULTS ?= $(CURDIR)/build/flow/results/asap7/heathfield/in_order
IN_ORDER_VIEWS_DIR ?= $(CURDIR)/build/in_order/views
.PHONY: in-order-views
in-order-views:
	$(MAKE) views VIEWS_DATABASE=$(IN_ORDER_VIEWS_RESULTS)/6_final.odb VIEWS_GDS=$(IN_ORDER_VIEWS_RESULTS)/6_final.gds \
	  VIEWS_DIR=$(IN_ORDER_VIEWS_DIR)
