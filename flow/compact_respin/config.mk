# Heathfield release 3.2 flow settings: release 3.0's, with a complete macro grid

include $(dir $(lastword $(MAKEFILE_LIST)))../compact/config.mk

# Macro grid
# No M8 strap lies over either macro: M8 there holds only the pads of the M4-to-M9 stacks, which every M9 strap
# drops on each macro supply row of its net that it crosses. The stacks beside the signal pin edges and the narrow
# pads at the rows' ends lose their V4 cut and M4 pad. The grid's straps and rails are then on M1, M2 and M9 alone.
export HEATHFIELD_MACRO_M8 = none
export HEATHFIELD_PIN_EDGE_CLEARANCE = 0.064
export HEATHFIELD_NARROW_PADS = 1
export HEATHFIELD_GRID_LAYERS = M9
