# Heathfield clock entry

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Return the centre of a port's pin in database units
proc pin_centre {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Fix an instance on the first free sites at or after x in the row nearest y
# Only fixed cells (taps, macros and the cells fixed here) count as taken, since the others are not legal yet.
proc place_fixed {inst x y} {
  set block [ord::get_db_block]
  set master [$inst getMaster]
  set best ""
  foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    set distance [expr {abs($row_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $row]
    }
  }
  set row [lindex $best 1]
  lassign [$row getOrigin] row_x row_y
  set site [[$row getSite] getWidth]
  set row_end [expr {$row_x + [$row getSiteCount] * $site}]
  set x [expr {$row_x + round(double($x - $row_x) / $site) * $site}]
  set taken {}
  foreach other [$block getInsts] {
    if {![$other isFixed]} continue
    set box [$other getBBox]
    if {[$box yMax] <= $row_y || [$box yMin] >= $row_y + [$master getHeight]} continue
    lappend taken [list [$box xMin] [$box xMax]]
  }
  set width [$master getWidth]
  set moved 1
  while {$moved} {
    set moved 0
    foreach span $taken {
      lassign $span low high
      if {$x < $high && $x + $width > $low} {
        set x [expr {$row_x + int(ceil(double($high - $row_x) / $site)) * $site}]
        set moved 1
      }
    }
  }
  if {$x + $width > $row_end} {
    utl::error FLW 1101 "No free sites for [$inst getName] in the row at [expr {$row_y / double([$block getDbUnitsPerMicron])}] um."
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $x $row_y
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
  return [expr {$x + $width}]
}

# Buffer each clock port beside its pin, so that no later cell of the tree lies behind an unbuffered port wire
set mux [$block findInst u_clock_mux.u_mux]
set inverter [$block findInst u_clock_mux.u_select_inverter]
if {$mux eq "NULL" || $inverter eq "NULL"} {
  utl::error FLW 1102 "The clock mux u_clock_mux.u_mux or its select inverter is missing."
}
set entry_buffer [$db findMaster BUFx4f_ASAP7_75t_L]
set top_row_y [expr {[[$block getCoreArea] yMax] - [$entry_buffer getHeight]}]
set buffers {}
foreach port {clk scan_clk} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set buffer [odb::dbInst_create $block $entry_buffer "clock_entry_buffer_$port"]
  set inner [odb::dbNet_create $block "clock_entry_$port"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
  lappend buffers $buffer
}

# Take the mux in the flavour of the tree's cells
set mux_master [$db findMaster $::env(HEATHFIELD_CLOCK_MUX_CELL)]
if {$mux_master eq "NULL"} {
  utl::error FLW 1105 "No cell $::env(HEATHFIELD_CLOCK_MUX_CELL) for the clock mux."
}
$mux swapMaster $mux_master

# Fix the buffers in the top row below the pins, then the mux and its select inverter beside them
lassign [pin_centre clk] clk_x
lassign [pin_centre scan_clk] scan_clk_x
set x [expr {min($clk_x, $scan_clk_x) - [$entry_buffer getWidth]}]
foreach inst [concat $buffers [list $mux $inverter]] {
  set x [place_fixed $inst $x $top_row_y]
}
utl::info FLW 1103 "Clock entry: buffers on clk and scan_clk, the mux and its select inverter fixed below the clock pins."
