# Heathfield die outline from the scan-inserted netlist

if {[info exists ::env(HEATHFIELD_OUTLINE_ODB)]} {
  set database $::env(HEATHFIELD_OUTLINE_ODB)
} else {
  set database $::env(RESULTS_DIR)/3_3_place_gp.odb
}
puts "outline: reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set utilization [expr {$::env(HEATHFIELD_TARGET_UTILIZATION) / 100.0}]
set margin $::env(HEATHFIELD_CORE_MARGIN)

# Sum the standard cells, taps aside, and the macros
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP CORE_SPACER}} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
puts [format "outline: %d cells of %.1f um2 after scan insertion, macros %.1f um2" $cells $cell_area $macro_area]

# Solve (2h - 2m)(h - 2m) = core area for the die height h
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set b [expr {-6.0 * $margin}]
set c [expr {4.0 * $margin * $margin - $core_area}]
set height [expr {(-$b + sqrt($b * $b - 8.0 * $c)) / 4.0}]

# Round the height up to whole rows, so that the core holds whole rows and the width whole sites
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set rows [expr {int(ceil($height * $dbu / $row_height - 1e-9))}]
set height [expr {$rows * $row_height / double($dbu)}]
set width [expr {2.0 * $height}]
if {fmod(round(2 * $rows * $row_height), $site_width) != 0 || fmod(round($margin * $dbu), $row_height) != 0} {
  puts "outline: FAIL, the die or the core margin is off the placement grid"
  exit 1
}
set core_width [expr {$width - 2 * $margin}]
set core_height [expr {$height - 2 * $margin}]
set achieved [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]

# Count the south edge's tracks on the vertical pin layer, a micron clear of each corner as the pin plan keeps
set layer [[ord::get_db_tech] findLayer $::env(HEATHFIELD_EDGE_PIN_LAYER)]
set pitch [expr {[$layer getPitch] / double($dbu)}]
set tracks [expr {int(floor(($width - 2.0) / $pitch))}]
set south_pins 1091
set per_pin [expr {double($tracks) / $south_pins}]

puts [format "outline: width %.2f um, height %.2f um, area %.1f um2" $width $height [expr {$width * $height}]]
puts [format "outline: core %.2f x %.2f um, %.1f%% utilization at a %.2f um core margin" $core_width $core_height $achieved $margin]
puts [format "outline: south edge %d %s tracks at a %.3f um pitch for %d pins, %.2f tracks a pin" \
  $tracks [$layer getName] $pitch $south_pins $per_pin]
puts [format "outline: set HEATHFIELD_DIE_WIDTH=%.3f for the floorplan (%d rows high)" $width $rows]
if {$per_pin < 2.0} {
  puts "outline: FAIL, the south edge has fewer than two tracks a pin"
  exit 1
}
