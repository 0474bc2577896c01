# Heathfield north band padding

# Pad the cells that the first global placement put above the bank macros, where the issue logic crowds the router
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set macro_top [expr {max($macro_top, [[$inst getBBox] yMax])}]
  }
}
set north_edge [expr {$macro_top + int($::env(HEATHFIELD_MACRO_HALO) * $dbu)}]
set sites [expr {$::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) + $::env(HEATHFIELD_NORTH_PADDING)}]
set north {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || ![$inst isPlaced]} continue
  lassign [$inst getLocation] x y
  if {$y >= $north_edge} {
    lappend north $inst
  }
}
set_placement_padding -instances $north -left $sites -right $sites
utl::info FLW 1201 [format "North band padding: %d sites on %d cells above y %.2f um." $sites [llength $north] \
  [expr {$north_edge / double($dbu)}]]
