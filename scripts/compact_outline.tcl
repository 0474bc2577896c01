# Heathfield compact derivative outline

proc fail {message} {
  puts "compact_outline: FAIL $message"
  exit 1
}

foreach name {HEATHFIELD_AREA_CEILING HEATHFIELD_CORE_MARGIN HEATHFIELD_MACRO_HALO PLACE_DENSITY \
    CELL_PAD_IN_SITES_GLOBAL_PLACEMENT HEATHFIELD_NORTH_PADDING HEATHFIELD_NORTH_SHARE HEATHFIELD_TARGET_UTILIZATION} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set database [expr {[info exists ::env(HEATHFIELD_OUTLINE_ODB)] ? $::env(HEATHFIELD_OUTLINE_ODB) : "$::env(RESULTS_DIR)/2_floorplan.odb"}]
puts "compact_outline: reading $database"
read_db $database
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set margin $::env(HEATHFIELD_CORE_MARGIN)
set halo $::env(HEATHFIELD_MACRO_HALO)

proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL" || $master eq ""} {
    fail "no cell $name"
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}
}

# Sum the scan-inserted standard cells, taps aside, and the macros with their keep-outs
set cell_area 0.0
set cells 0
set macro_area 0.0
set keepout_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $width * $height}]
    set keepout_area [expr {$keepout_area + ($width + 2 * $halo) * ($height + 2 * $halo)}]
  } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP CORE_SPACER}} {
    set cell_area [expr {$cell_area + $width * $height}]
    incr cells
  }
}
puts [format "compact_outline: %d cells of %.1f um2 after scan insertion, macros %.1f um2" $cells $cell_area $macro_area]

# Add a BUFx2 on every signal port bit but the clocks, as placement buffers the ports
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in {clk scan_clk}} continue
  incr ports
}
set port_area [expr {$ports * [master_area BUFx2_ASAP7_75t_R]}]

# Add 32 groups of spare cells and their tie cells
set group {NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R INVx2_ASAP7_75t_R
  INVx2_ASAP7_75t_R AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R
  BUFx2_ASAP7_75t_R SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R}
set spare_area 0.0
foreach name $group {
  set spare_area [expr {$spare_area + 32 * [master_area $name]}]
}
set spares [expr {32 * [llength $group]}]
set total_cells [expr {$cells + $ports + $spares}]
set total_area [expr {$cell_area + $port_area + $spare_area}]
puts [format "compact_outline: %d port buffers of %.1f um2, %d spare cells of %.1f um2, %d cells of %.1f um2 in all" \
  $ports $port_area $spares $spare_area $total_cells $total_area]

# Take the largest 2:1 outline of whole rows under the ceiling
set site [[lindex [$block getRows] 0] getSite]
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]
set ceiling $::env(HEATHFIELD_AREA_CEILING)
set rows [expr {int(floor(sqrt($ceiling / 2.0) / $row_height))}]
while {1} {
  set height [expr {$rows * $row_height}]
  set width [expr {2.0 * $height}]
  set on_grid [expr {abs($width / $site_width - round($width / $site_width)) < 1e-6}]
  if {$width * $height <= $ceiling && $on_grid} break
  incr rows -1
}
if {abs($margin / $row_height - round($margin / $row_height)) > 1e-6} {
  fail "the core margin of $margin um is not a whole number of rows"
}
set core_width [expr {$width - 2 * $margin}]
set core_height [expr {$height - 2 * $margin}]
set core_area [expr {$core_width * $core_height}]
set free_area [expr {$core_area - $keepout_area}]
set utilization [expr {100.0 * ($total_area + $macro_area) / $core_area}]
puts [format "compact_outline: die %.2f x %.2f um, %.1f um2 under the ceiling of %s um2 (%d rows)" \
  $width $height [expr {$width * $height}] $ceiling $rows]
puts [format "compact_outline: core %.2f x %.2f um, %.1f um2, %.1f um2 outside the macros' keep-outs" \
  $core_width $core_height $core_area $free_area]
puts [format "compact_outline: starting utilization %.1f%%, target %s%%" $utilization $::env(HEATHFIELD_TARGET_UTILIZATION)]

# Count the south edge's tracks on the vertical pin layer, a micron clear of each corner
set layer [[ord::get_db_tech] findLayer $::env(HEATHFIELD_EDGE_PIN_LAYER)]
set pitch [expr {[$layer getPitch] / double($dbu)}]
set tracks [expr {int(floor(($width - 2.0) / $pitch))}]
set south_pins 1091
puts [format "compact_outline: south edge %d %s tracks at a %.3f um pitch for %d pins, %.2f tracks a pin" \
  $tracks [$layer getName] $pitch $south_pins [expr {double($tracks) / $south_pins}]]

# Pad every cell by the global sites, and the north band's share of cells by more
set site_area [expr {$site_width * $row_height}]
set global_sites $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
set north_sites $::env(HEATHFIELD_NORTH_PADDING)
set north_cells [expr {round($::env(HEATHFIELD_NORTH_SHARE) * $total_cells)}]
set padding [expr {2 * $site_area * ($global_sites * $total_cells + $north_sites * $north_cells)}]
set padded [expr {($total_area + $padding) / $free_area}]
set target $::env(PLACE_DENSITY)
puts [format "compact_outline: padding %.1f um2 (%d sites a side on %d cells, %d more on %d north cells)" \
  $padding $global_sites $total_cells $north_sites $north_cells]
puts [format "compact_outline: padded density %.3f against the placement density %s" $padded $target]
puts [format "compact_outline: set HEATHFIELD_DIE_WIDTH=%.2f for the floorplan (%d rows high)" $width $rows]
set status 0
if {$padded > $target} {
  puts "compact_outline: FAIL, the padded density exceeds the placement density"
  set status 1
}
if {abs($utilization - $::env(HEATHFIELD_TARGET_UTILIZATION)) > 1.0} {
  puts "compact_outline: FAIL, the starting utilization lies more than a point from the target"
  set status 1
}
if {$tracks < 2 * $south_pins} {
  puts "compact_outline: FAIL, the south edge has fewer than two tracks a pin"
  set status 1
}
exit $status
