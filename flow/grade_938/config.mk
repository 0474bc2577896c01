# Heathfield 938 MHz grade flow settings, over those of release 1.0

include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk
export HEATHFIELD_GRADE_DIR := $(HEATHFIELD_FLOW_DIR)/grade_938

# Constraints of the grade
export SDC_FILE = $(REPO_DIR)/constraints/grade_938/func.sdc
export HEATHFIELD_FUNC_SDC = $(REPO_DIR)/constraints/grade_938/func.sdc
export HEATHFIELD_SHIFT_SDC = $(REPO_DIR)/constraints/grade_938/shift.sdc

# LVT first, so that repair and the clock tree take LVT cells, and SLVT for repair on the binding paths
export ASAP7_USE_VT = LVT RVT SLVT

# Placed utilization is held to a ceiling in place of the starting target
export HEATHFIELD_UTILIZATION_CEILING ?= 51

# Clock entry, spare cells and port buffers after the first global placement
export POST_GLOBAL_PLACE_TCL = $(HEATHFIELD_GRADE_DIR)/post_global_place.tcl

# Clock tree from a trunk that runs from the clock mux to the middle of the registers
export PRE_CTS_TCL = $(HEATHFIELD_GRADE_DIR)/cts_prepare.tcl

# Clock cells by a written list: a strong trunk, and drives from 2 up in the tree so that the leaves can balance
export HEATHFIELD_CLOCK_TRUNK_CELL ?= BUFx16f_ASAP7_75t_L
export HEATHFIELD_CLOCK_TRUNK_SPACING ?= 60
export HEATHFIELD_CLOCK_TRUNK_BRANCHES ?= 1
export HEATHFIELD_CLOCK_MUX_CELL ?= AO22x2_ASAP7_75t_L
export CTS_ARGS = -repair_clock_nets -max_skew 45 -no_gate_clones \
  -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list "BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L"

# Pad each cell by three sites in global placement
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 3
