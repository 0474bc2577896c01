# Supply grid rebuilt on a routed layout

foreach name {PLAN_DB PLAN_PDN_TCL PLAN_OUT HEATHFIELD_MACRO_HALO HEATHFIELD_FLOW_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "rebuild_grid: FAIL $name is not set"
    exit 1
  }
}
file mkdir $::env(PLAN_OUT)
set ::env(REPORTS_DIR) $::env(PLAN_OUT)
foreach name {HEATHFIELD_MACRO_M8 HEATHFIELD_PIN_EDGE_CLEARANCE HEATHFIELD_NARROW_PADS} {
  puts "rebuild_grid: $name = [expr {[info exists ::env($name)] ? $::env($name) : "(unset)"}]"
}

read_db $::env(PLAN_DB)
set block [ord::get_db_block]

# Count the supply pins before the rebuild
proc supply_pins {block} {
  set counts {}
  foreach name {VDD VSS} {
    set shapes 0
    foreach bpin [[$block findBTerm $name] getBPins] {
      incr shapes [llength [$bpin getBoxes]]
    }
    lappend counts $name $shapes
  }
  return $counts
}
set pins_before [supply_pins $block]
puts "rebuild_grid: supply pin shapes before: $pins_before"

# Remove the supply wiring and pins, which the grid builder makes again
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set removed 0
  foreach swire [$net getSWires] {
    incr removed [llength [$swire getWires]]
    odb::dbSWire_destroy $swire
  }
  foreach bpin [[$block findBTerm $name] getBPins] {
    odb::dbBPin_destroy $bpin
  }
  puts "rebuild_grid: removed $removed special shapes and vias of $name"
}

# Build the grid
source $::env(PLAN_PDN_TCL)
pdngen

set pins_after [supply_pins $block]
puts "rebuild_grid: supply pin shapes after: $pins_after"
if {$pins_after ne $pins_before} {
  puts "rebuild_grid: FAIL the supply pins changed from $pins_before to $pins_after"
  exit 1
}

write_db $::env(PLAN_OUT)/6_final.odb
write_def $::env(PLAN_OUT)/6_final.def
puts "rebuild_grid: wrote $::env(PLAN_OUT)/6_final.odb and 6_final.def"
