# Heathfield compact derivative flow settings, over those of release 1.0

# Outline of 357 rows under the area ceiling, from make compact-outline; set ahead of the release 1.0 settings,
# which derive the die height and core from the width as they are read
export HEATHFIELD_AREA_CEILING = 18650
export HEATHFIELD_DIE_WIDTH = 192.78

include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk
export HEATHFIELD_GRADE_DIR := $(HEATHFIELD_FLOW_DIR)/grade_938
export HEATHFIELD_COMPACT_DIR := $(HEATHFIELD_FLOW_DIR)/compact

# Starting utilization and the placed ceiling from the band analysis
export HEATHFIELD_TARGET_UTILIZATION = 53.0
export HEATHFIELD_UTILIZATION_START = $(HEATHFIELD_TARGET_UTILIZATION)
export HEATHFIELD_UTILIZATION_CEILING = 56
# The final database, with the clock tree and hold buffers, is held to two points more
export HEATHFIELD_ROUTED_UTILIZATION_CEILING = 58

# Bank macros from y 32.40 um, which leaves the north band 27.15 um and the south band 29.16 um
export HEATHFIELD_MACRO_BAND_BOTTOM = 0.34

# M9 strap offsets from the payload macro's place in the north-east corner
export HEATHFIELD_STRAPS_FROM_PAYLOAD = 1

# Placement at the padded density of the budget: one site on every cell, two more on the cells that the first
# global placement puts in the north band
export PLACE_DENSITY = 0.65
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export HEATHFIELD_NORTH_PADDING = 2
# Share of the cells in the north band of release 1.0's global route, for the padding budget
export HEATHFIELD_NORTH_SHARE = 0.33
export PRE_GLOBAL_PLACE_TCL = $(HEATHFIELD_COMPACT_DIR)/padding.tcl

# Clock entry, spare cells and port buffers after the first global placement, as in release 2.0
export POST_GLOBAL_PLACE_TCL = $(HEATHFIELD_GRADE_DIR)/post_global_place.tcl

# Clock tree from a trunk to the middle of the registers, as in release 2.0
export PRE_CTS_TCL = $(HEATHFIELD_GRADE_DIR)/cts_prepare.tcl
export HEATHFIELD_CLOCK_TRUNK_CELL ?= BUFx16f_ASAP7_75t_L
export HEATHFIELD_CLOCK_TRUNK_SPACING ?= 60
export HEATHFIELD_CLOCK_TRUNK_BRANCHES ?= 1
export HEATHFIELD_CLOCK_MUX_CELL ?= AO22x2_ASAP7_75t_L
export CTS_ARGS = -repair_clock_nets -max_skew 45 -no_gate_clones \
  -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list "BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L"
