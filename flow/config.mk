# Heathfield flow settings

export HEATHFIELD_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPO_DIR := $(abspath $(HEATHFIELD_FLOW_DIR)/..)

export DESIGN_NAME = heathfield
export PLATFORM = asap7

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(REPO_DIR)/build/synth/heathfield.v
export SDC_FILE = $(REPO_DIR)/constraints/func.sdc
export HEATHFIELD_FUNC_SDC = $(REPO_DIR)/constraints/func.sdc
export HEATHFIELD_SHIFT_SDC = $(REPO_DIR)/constraints/shift.sdc
export HEATHFIELD_FLOW_SDC = $(HEATHFIELD_FLOW_DIR)/flow.sdc
export CORNER = WC
export ASAP7_USE_VT ?= RVT LVT

# Timing at SS for setup and at SS and FF for hold, macros by their typical view at both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Register-file macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
export GDS_ALLOW_EMPTY = fake.*

# Technology set-up from the build
TECH_BUILD_DIR ?= $(REPO_DIR)/build/tech
export LAYER_PARASITICS_FILE ?= $(wildcard $(TECH_BUILD_DIR)/layer_rc.tcl)
export HEATHFIELD_MARGINS = $(TECH_BUILD_DIR)/margins.tcl

# Die outline, 2:1, with the core inset for the pins: 388 rows high, from make outline on the frozen netlist
export HEATHFIELD_DIE_WIDTH ?= 209.52
export HEATHFIELD_CORE_MARGIN ?= 2.16
export HEATHFIELD_TARGET_UTILIZATION ?= 46
DIE_HEIGHT := $(shell echo "$(HEATHFIELD_DIE_WIDTH) / 2" | bc -l)
export DIE_AREA = 0 0 $(HEATHFIELD_DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = $(HEATHFIELD_CORE_MARGIN) $(HEATHFIELD_CORE_MARGIN) \
  $(shell echo "$(HEATHFIELD_DIE_WIDTH) - $(HEATHFIELD_CORE_MARGIN)" | bc -l) \
  $(shell echo "$(DIE_HEIGHT) - $(HEATHFIELD_CORE_MARGIN)" | bc -l)

# Pins, macros, taps and grid
export HEATHFIELD_EDGE_PIN_LAYER = M5
export HEATHFIELD_SIDE_PIN_LAYER = M4
export FOOTPRINT_TCL = $(HEATHFIELD_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(HEATHFIELD_FLOW_DIR)/macros.tcl
export TAPCELL_TCL = $(HEATHFIELD_FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(HEATHFIELD_FLOW_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(HEATHFIELD_FLOW_DIR)/scan_swap.tcl
export POST_PDN_TCL = $(HEATHFIELD_FLOW_DIR)/floorplan_checks.tcl

# Macro band and keep-outs in um
export HEATHFIELD_MACRO_BAND_BOTTOM ?= 0.40
export HEATHFIELD_MACRO_CHANNEL ?= 16.2
export HEATHFIELD_MACRO_HALO ?= 1.08
export HEATHFIELD_MIN_ROW_WIDTH ?= 14
export MACRO_ROWS_HALO_X = $(HEATHFIELD_MACRO_HALO)
export MACRO_ROWS_HALO_Y = $(HEATHFIELD_MACRO_HALO)
export HEATHFIELD_TAP_DISTANCE ?= 25

# Routing layers, signals below the grid
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export HEATHFIELD_GRID_LAYERS = M8 M9

# Placement
export PLACE_DENSITY ?= 0.60
# Pad each cell by two sites in global placement to spread the dense compare logic of the issue buffer
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT ?= 2
export GPL_TIMING_DRIVEN ?= 1
export GPL_ROUTABILITY_DRIVEN ?= 1
export SKIP_REPORT_METRICS = 1
export POST_GLOBAL_PLACE_TCL = $(HEATHFIELD_FLOW_DIR)/post_global_place.tcl
export POST_RESIZE_TCL = $(HEATHFIELD_FLOW_DIR)/resize_finish.tcl
export POST_DETAIL_PLACE_TCL = $(HEATHFIELD_FLOW_DIR)/place_checks.tcl

# Clock tree, with the port budgets timed against it before repair
export PRE_CTS_TCL = $(HEATHFIELD_FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(HEATHFIELD_FLOW_DIR)/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Keep the one clock mux: the tree builder would otherwise copy it into the branches
export CTS_ARGS = -repair_clock_nets -max_skew 25 -no_gate_clones
# Repair hold 15 ps past the check: at 10 ps an input path at FF kept 4 ps after routing and missed by 0.7 ps at sign-off
export HOLD_SLACK_MARGIN ?= 15

# Global and detailed routing
export PRE_GLOBAL_ROUTE_TCL = $(HEATHFIELD_FLOW_DIR)/global_route_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(HEATHFIELD_FLOW_DIR)/global_route_finish.tcl

# ECO on the routed database
# The stage repairs slack below these margins in ps, and aims at them where they exceed the flow's own.
export HEATHFIELD_ECO_SETUP_MARGIN ?= 0
export HEATHFIELD_ECO_HOLD_MARGIN ?= 0
# Name sign-off's parasitics folder of the same database here, or leave it empty to extract the wires in the stage.
export HEATHFIELD_ECO_SPEF_DIR ?=
