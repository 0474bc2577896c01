# Heathfield north band padding

# Pad the cells that a trial global placement puts above the bank macros, where the issue logic crowds the router.
# The pins are placed by the floorplan, so the flow's placement without pins never runs and the trial stands in.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set macro_top [expr {max($macro_top, [[$inst getBBox] yMax])}]
  }
}
set north_edge [expr {$macro_top + int($::env(HEATHFIELD_MACRO_HALO) * $dbu)}]

# Place once for wire length and density alone, then leave the cells unplaced for the flow's placement
set global_sites $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
global_placement -density $::env(PLACE_DENSITY) -pad_left $global_sites -pad_right $global_sites -skip_routability
set north {}
set movable {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [$inst getPlacementStatus] ne "PLACED"} continue
  lappend movable $inst
  lassign [$inst getLocation] x y
  if {$y >= $north_edge} {
    lappend north $inst
  }
}
foreach inst $movable {
  $inst setPlacementStatus NONE
}
if {![llength $north]} {
  utl::error FLW 1202 "The trial placement put no cell above y [expr {$north_edge / double($dbu)}] um."
}

set sites [expr {$global_sites + $::env(HEATHFIELD_NORTH_PADDING)}]
set_placement_padding -instances $north -left $sites -right $sites
utl::info FLW 1201 [format "North band padding: %d sites on %d of %d cells above y %.2f um." $sites [llength $north] \
  [llength $movable] [expr {$north_edge / double($dbu)}]]
