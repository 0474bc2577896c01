# Cell with its VDD pin off the grid

read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(HEATHFIELD_FLOW_DIR)/checks.tcl

# Disconnect the VDD pin of the first scan flop
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^SDF} [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    puts "Disconnected VDD of [$inst getName]"
    break
  }
}

check_supply_pins
