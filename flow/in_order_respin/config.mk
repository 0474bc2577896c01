# Heathfield release 1.3 flow settings, over those of release 1.0

include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk
export HEATHFIELD_GRADE_DIR := $(HEATHFIELD_FLOW_DIR)/grade_938

# Macro grid
# M8 straps of 0.20 um lie in the gaps between the macros' supply rows, 0.624 um above each macro's lower edge and
# every 10.752 um (14 bank rows, 7 payload rows) per net, so that every row crossed by an M9 strap of its net gets a
# stack. The stacks beside the signal pin edges and the narrow pads at the rows' ends lose their V4 cut and M4 pad.
export HEATHFIELD_MACRO_M8 = 0.20 5.176 10.752 0.624
export HEATHFIELD_PIN_EDGE_CLEARANCE = 0.064
export HEATHFIELD_NARROW_PADS = 1

# Pad each cell by three sites in global placement, as release 2.0 does in this die with the same clock plan and
# spares: with release 1.0's two sites, global routing left four gcell edges one track over capacity in the north band
# at x 60 to 64 um
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 3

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
