# Heathfield pin plan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set vertical_layer $::env(HEATHFIELD_EDGE_PIN_LAYER)
set horizontal_layer $::env(HEATHFIELD_SIDE_PIN_LAYER)

proc bus_bits {name first last} {
  set bits {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Return the track positions in um of a layer along x (vertical layer) or y
proc track_positions {layer_name axis low high} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set coordinates [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set positions {}
  foreach coordinate $coordinates {
    set um [expr {$coordinate / double($dbu)}]
    if {$um >= $low && $um <= $high} {
      lappend positions $um
    }
  }
  return $positions
}

# Pin length meets the layer's minimum area
proc pin_size {layer_name} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width [expr {[$layer getWidth] / double($dbu)}]
  set length [expr {max(4 * $width, [$layer getArea] / double($dbu) / $dbu / $width)}]
  set length [expr {ceil($length / 0.024) * 0.024}]
  return [list $width $length]
}

proc place_edge_pin {name layer x y size} {
  if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
    utl::error FLW 901 "Port $name of the pin plan is missing from the netlist."
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
}

# Order the south edge by lane, control group in the middle
set south {}
for {set lane 0} {$lane < 8} {incr lane} {
  if {$lane == 4} {
    lappend south disp_valid disp_ready
    lappend south {*}[bus_bits disp_ctrl 0 58]
    lappend south wb_valid
    lappend south {*}[bus_bits wb_tag 0 4]
  }
  foreach bus {disp_a disp_b disp_c wb_data} {
    lappend south {*}[bus_bits $bus [expr {32 * $lane}] [expr {32 * $lane + 31}]]
  }
}

# Spread the south pins evenly over the vertical tracks
set edge_keepout 1.0
set south_tracks [track_positions $vertical_layer x [expr {$die_x0 + $edge_keepout}] [expr {$die_x1 - $edge_keepout}]]
set track_count [llength $south_tracks]
set pin_count [llength $south]
if {$track_count < 2 * $pin_count} {
  utl::error FLW 902 "South edge has $track_count $vertical_layer tracks for $pin_count pins."
}
set size [pin_size $vertical_layer]
utl::info FLW 903 "South edge: $pin_count pins on $track_count $vertical_layer tracks, [format %.2f [expr {double($track_count) / $pin_count}]] tracks a pin."
for {set index 0} {$index < $pin_count} {incr index} {
  set track [expr {int(floor(($index + 0.5) * $track_count / $pin_count))}]
  place_edge_pin [lindex $south $index] $vertical_layer [lindex $south_tracks $track] $die_y0 $size
}

# Place the north groups on every fourth track
set north_tracks [track_positions $vertical_layer x $die_x0 $die_x1]
set north_step 4
proc place_north_group {names center_x} {
  upvar north_tracks tracks north_step step vertical_layer layer die_y1 y size size
  set first [lsearch -sorted -real -bisect $tracks $center_x]
  set first [expr {$first - ([llength $names] * $step) / 2}]
  foreach name $names {
    place_edge_pin $name $layer [lindex $tracks $first] $y $size
    incr first $step
  }
}
set instruction_group [concat [bus_bits inst_data 0 74] inst_valid inst_ready [bus_bits credit_return 0 7]]
set middle [expr {($die_x0 + $die_x1) / 2}]
place_north_group $instruction_group [expr {$die_x0 + ($die_x1 - $die_x0) / 4}]
place_north_group {clk scan_clk} $middle
place_north_group {rst_n scan_mode scan_en} [expr {$middle + 4.0}]

# Put each chain's ends at the middle of its horizontal band
# Lay the side pins along their horizontal layer, length in x and width in y
set side_size [lreverse [pin_size $horizontal_layer]]
set side_tracks [track_positions $horizontal_layer y $die_y0 $die_y1]
set chains 16
set band [expr {($die_y1 - $die_y0) / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set y [expr {$die_y0 + ($chain + 0.5) * $band}]
  set y [lindex $side_tracks [lsearch -sorted -real -bisect $side_tracks $y]]
  place_edge_pin "scan_in\[$chain\]" $horizontal_layer $die_x0 $y $side_size
  place_edge_pin "scan_out\[$chain\]" $horizontal_layer $die_x1 $y $side_size
}

# Check that no port is left without a pin
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] == 0} {
    utl::error FLW 904 "Port [$bterm getName] has no place in the pin plan."
  }
}
