# Heathfield grade steps after the first global placement

source $::env(HEATHFIELD_FLOW_DIR)/scan_stitch.tcl
source $::env(HEATHFIELD_GRADE_DIR)/clock_entry.tcl
source $::env(HEATHFIELD_GRADE_DIR)/spare_cells.tcl
source $::env(HEATHFIELD_FLOW_DIR)/port_buffers.tcl
