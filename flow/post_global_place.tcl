# Heathfield steps after the first global placement

source $::env(HEATHFIELD_FLOW_DIR)/scan_stitch.tcl
source $::env(HEATHFIELD_FLOW_DIR)/clock_mux.tcl
source $::env(HEATHFIELD_FLOW_DIR)/port_buffers.tcl
