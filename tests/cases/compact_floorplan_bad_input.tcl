# Floorplan check bad inputs of the derivative

foreach name {DATABASE OUTPUT CASE} {
  if {![info exists ::env($name)]} {
    puts "compact_floorplan_bad_input: $name is not set"
    exit 1
  }
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

switch $::env(CASE) {
  core_shifted {
    # Shift the core east by one site, so that its inset differs on the west and east sides
    $block setCoreArea [odb::Rect [expr {[$core xMin] + $site_width}] [$core yMin] [expr {[$core xMax] + $site_width}] [$core yMax]]
    puts "compact_floorplan_bad_input: core shifted east by $site_width nm"
  }
  core_short {
    # Lower the core's top edge by half a row
    set drop [expr {$row_height / 2}]
    $block setCoreArea [odb::Rect [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] - $drop}]]
    puts "compact_floorplan_bad_input: core top lowered by $drop nm"
  }
  payload_west {
    # Move the payload macro west of three quarters of the die width, at its own height
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "fakeregfile_32x46"} {
        set x [expr {int(0.70 * [$die dx]) / $site_width * $site_width}]
        $inst setPlacementStatus PLACED
        $inst setLocation $x [[$inst getBBox] yMin]
        puts "compact_floorplan_bad_input: [$inst getName] moved to x $x nm"
      }
    }
  }
  m8_strap {
    # Lay a 5 um VDD strap on M8 over the first bank macro, which a grid with no M8 strap must not have
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        set box [$inst getBBox]
        set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
        set dbu [$block getDbUnitsPerMicron]
        set y [expr {[$box yMin] + int(0.624 * $dbu)}]
        odb::dbSBox_create $swire [[$block getTech] findLayer M8] [expr {[$box xMin] + $dbu}] [expr {$y - $dbu / 10}] \
          [expr {[$box xMin] + 6 * $dbu}] [expr {$y + $dbu / 10}] STRIPE
        puts "compact_floorplan_bad_input: M8 VDD strap 5 um long over [$inst getName]"
        break
      }
    }
  }
  default {
    puts "compact_floorplan_bad_input: no case $::env(CASE)"
    exit 1
  }
}

write_db $::env(OUTPUT)
