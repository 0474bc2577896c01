# Heathfield release 3.2 flow settings: release 3.0's, with a complete macro grid

include $(dir $(lastword $(MAKEFILE_LIST)))../compact/config.mk

# Constraints of release 3.2, with the macros' check values derated
export SDC_FILE = $(REPO_DIR)/constraints/compact_respin/func.sdc
export HEATHFIELD_FUNC_SDC = $(REPO_DIR)/constraints/compact_respin/func.sdc
export HEATHFIELD_SHIFT_SDC = $(REPO_DIR)/constraints/compact_respin/shift.sdc

# Macro grid
# No M8 strap lies over either macro: M8 there holds only the pads of the M4-to-M9 stacks, which every M9 strap
# drops on each macro supply row of its net that it crosses. The stacks beside the signal pin edges and the narrow
# pads at the rows' ends lose their V4 cut and M4 pad. The grid's straps and rails are then on M1, M2 and M9 alone.
export HEATHFIELD_MACRO_M8 = none
export HEATHFIELD_PIN_EDGE_CLEARANCE = 0.064
export HEATHFIELD_NARROW_PADS = 1
export HEATHFIELD_GRID_LAYERS = M9

# North band padding
# The first layouts of the fairness netlist put the north band's tightest gcell at 93% of capacity, on the age bits
# of the issue buffer and the select's warp order, in which each warp's grant reads every other warp. One more site on
# each side of the north band's cells keeps it under release 3.0's 90% bar.
export HEATHFIELD_NORTH_PADDING = 3

# Global route
# Every edge left over capacity in the first layouts of the fairness netlist lay on M6 over a bank macro, a few um
# inside its edge, with free tracks.
export HEATHFIELD_ROUTE_ADJUSTMENT = $(HEATHFIELD_FLOW_DIR)/compact_respin/route_adjustment.tcl
