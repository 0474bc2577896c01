# Heathfield floorplan and scan targets

if {[info exists ::env(HEATHFIELD_CHECK_ODB)]} {
  set database $::env(HEATHFIELD_CHECK_ODB)
} else {
  set database $::env(RESULTS_DIR)/3_place.odb
}
puts "Checking $database"
read_db $database

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set misses 0

proc um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc result {name passed detail} {
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::misses
  }
}

proc bus_bits {name first last} {
  set bits {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    return {}
  }
  set pin [lindex [$bterm getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Sort the instances into macros, taps and the other cells
# Filler and decap cells of a routed layout take no part in utilization.
set macros {}
set taps {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  } elseif {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    lappend taps $inst
  } else {
    lappend cells $inst
  }
}

# Check utilization against the target
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
foreach inst [concat $cells $taps] {
  set cell_area [expr {$cell_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
}
set macro_area 0.0
foreach inst $macros {
  set macro_area [expr {$macro_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
# A speed grade in the release 1.0 outline holds utilization to a ceiling in place of the starting target.
if {[info exists ::env(HEATHFIELD_UTILIZATION_CEILING)] && [info exists ::env(HEATHFIELD_UTILIZATION_START)]} {
  # A derivative outline holds utilization between its starting utilization, less the tolerance, and its ceiling.
  set ceiling $::env(HEATHFIELD_UTILIZATION_CEILING)
  set start $::env(HEATHFIELD_UTILIZATION_START)
  set tolerance 4.0
  result utilization [expr {$utilization >= $start - $tolerance && $utilization <= $ceiling}] \
    [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), start %s%% less %.0f points to ceiling %s%%" \
      $utilization $cell_area $macro_area $core_area $start $tolerance $ceiling]
} elseif {[info exists ::env(HEATHFIELD_UTILIZATION_CEILING)]} {
  set ceiling $::env(HEATHFIELD_UTILIZATION_CEILING)
  result utilization [expr {$utilization <= $ceiling}] \
    [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), ceiling %s%%" \
      $utilization $cell_area $macro_area $core_area $ceiling]
} else {
  set target $::env(HEATHFIELD_TARGET_UTILIZATION)
  set tolerance 4.0
  result utilization [expr {abs($utilization - $target) <= $tolerance}] \
    [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), target %s%% within %.0f points" \
      $utilization $cell_area $macro_area $core_area $target $tolerance]
}

# Check the die and core outline
set ratio [expr {double([$die dx]) / [$die dy]}]
result outline [expr {abs($ratio - 2.0) < 0.01}] \
  [format "die %.2f x %.2f um, aspect %.3f" [um [$die dx]] [um [$die dy]] $ratio]

# Check the core's inset and that it holds whole rows
set inset [list [expr {[$core xMin] - [$die xMin]}] [expr {[$core yMin] - [$die yMin]}] \
  [expr {[$die xMax] - [$core xMax]}] [expr {[$die yMax] - [$core yMax]}]]
set margin [expr {round($::env(HEATHFIELD_CORE_MARGIN) * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
result core_inset [expr {[lsort -unique $inset] eq $margin}] \
  [format "core inset %s um on the four sides, %.2f um wanted" [lmap side $inset {format %.3f [um $side]}] \
    $::env(HEATHFIELD_CORE_MARGIN)]
result whole_rows [expr {[$core dy] % $row_height == 0 && [$die dy] % $row_height == 0}] \
  [format "core height %.3f um and die height %.3f um in rows of %.3f um" [um [$core dy]] [um [$die dy]] [um $row_height]]

# Check the bank macros by lane pair, and their pin edges
set halo $::env(HEATHFIELD_MACRO_HALO)
set channel $::env(HEATHFIELD_MACRO_CHANNEL)
set banks [dict create]
set payload {}
foreach inst $macros {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeregfile_128x64" && [regexp {u_bank(\d+)\D+(\d+)} [$inst getName] -> bank pair]} {
    dict set banks $pair $bank $inst
  } elseif {$master eq "fakeregfile_32x46"} {
    set payload $inst
  }
}
result macro_count [expr {[dict size $banks] == 4 && $payload ne ""}] \
  "[dict size $banks] lane pairs of bank macros, payload macro [expr {$payload eq "" ? "missing" : "found"}]"

# Return the mean x in um of a macro's signal pins, in die coordinates
proc signal_pin_x {inst} {
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
    incr count
  }
  um [expr {$sum / $count}]
}

foreach pair [lsort -integer [dict keys $banks]] {
  if {![dict exists $banks $pair 0] || ![dict exists $banks $pair 1]} {
    result "lane_pair_$pair" 0 "bank 0 or bank 1 macro missing"
    continue
  }
  set west [dict get $banks $pair 0]
  set east [dict get $banks $pair 1]
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  set gap [um [expr {[$east_box xMin] - [$west_box xMax]}]]
  set west_pins [signal_pin_x $west]
  set east_pins [signal_pin_x $east]
  set faces [expr {abs($west_pins - [um [$west_box xMax]]) < 0.1 && abs($east_pins - [um [$east_box xMin]]) < 0.1}]
  set upright [expr {[$west_box dy] > [$west_box dx] && [$east_box dy] > [$east_box dx]}]
  set level [expr {[$west_box yMin] == [$east_box yMin]}]
  result "lane_pair_$pair" [expr {$faces && $upright && $level && abs($gap - $channel) < 0.06}] \
    [format "bank 0 %s at x %.2f, bank 1 %s at x %.2f, pins at x %.2f and %.2f facing a %.2f um channel (setting %s)" \
      [$west getOrient] [um [$west_box xMin]] [$east getOrient] [um [$east_box xMin]] $west_pins $east_pins $gap $channel]

  # Check that the channel lies over the pins of the pair's own two lanes
  set first [pin_box "disp_a\[[expr {64 * $pair}]\]"]
  set last [pin_box "wb_data\[[expr {64 * $pair + 63}]\]"]
  set middle [expr {([um [$west_box xMax]] + [um [$east_box xMin]]) / 2}]
  if {$first eq "" || $last eq ""} {
    result "lane_pair_${pair}_column" 0 "lane pins of the pair are missing"
  } else {
    set low [um [lindex $first 1]]
    set high [um [lindex $last 3]]
    result "lane_pair_${pair}_column" [expr {$middle >= $low && $middle <= $high}] \
      [format "channel centre %.2f within the lane pins %.2f to %.2f" $middle $low $high]
  }
}

# Check the middle band, the control gap and the payload corner
set core_height [um [$core dy]]
set band_bottom [expr {[um [$core yMin]] + 0.25 * $core_height}]
set band_top [expr {[um [$core yMin]] + 0.85 * $core_height}]
set band_ok 1
foreach pair [dict keys $banks] {
  foreach inst [dict values [dict get $banks $pair]] {
    set box [$inst getBBox]
    if {[um [$box yMin]] < $band_bottom || [um [$box yMax]] > $band_top} {
      set band_ok 0
    }
  }
}
result macro_band $band_ok [format "bank macros between %.1f and %.1f um" $band_bottom $band_top]
if {[dict exists $banks 1 1] && [dict exists $banks 2 0]} {
  set control_low [um [[[dict get $banks 1 1] getBBox] xMax]]
  set control_high [um [[[dict get $banks 2 0] getBBox] xMin]]
  set centre [um [expr {([$die xMin] + [$die xMax]) / 2}]]
  result control_gap [expr {$control_low < $centre && $control_high > $centre}] \
    [format "collector control gap %.2f to %.2f um spans the middle %.2f um" $control_low $control_high $centre]
}
if {$payload ne ""} {
  set box [$payload getBBox]
  set pins [signal_pin_x $payload]
  set north_east [expr {[um [$box xMin]] > 0.75 * [um [$die dx]] && [um [$box yMin]] > $band_top - 0.1 * $core_height}]
  result payload [expr {$north_east && abs($pins - [um [$box xMin]]) < 0.1}] \
    [format "%s at (%.2f, %.2f), pins at x %.2f facing west" [$payload getOrient] [um [$box xMin]] [um [$box yMin]] $pins]
}

# Check the keep-out around every macro
set intruders 0
foreach inst $macros {
  set box [$inst getBBox]
  set keepout [list [expr {[$box xMin] - $halo * $dbu}] [expr {[$box yMin] - $halo * $dbu}] \
                    [expr {[$box xMax] + $halo * $dbu}] [expr {[$box yMax] + $halo * $dbu}]]
  lassign $keepout x0 y0 x1 y1
  foreach cell [concat $cells $taps] {
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > $x0 && [$cell_box xMin] < $x1 && [$cell_box yMax] > $y0 && [$cell_box yMin] < $y1} {
      incr intruders
      if {$intruders <= 5} {
        puts "  [$cell getName] lies in the keep-out of [$inst getName]"
      }
    }
  }
}
result keepout [expr {$intruders == 0}] "$intruders cells within $halo um of a macro"

# Check the channel rows for hold buffers, which must be wide enough for taps
set min_row $::env(HEATHFIELD_MIN_ROW_WIDTH)
result channel_rows [expr {$channel - 2 * $halo >= $min_row}] \
  [format "rows of %.2f um in each channel, at least %s um" [expr {$channel - 2 * $halo}] $min_row]

# Check that every cell has a tap within the distance in its own row
set tap_rows [dict create]
foreach tap $taps {
  dict lappend tap_rows [[$tap getBBox] yMin] [expr {([[$tap getBBox] xMin] + [[$tap getBBox] xMax]) / 2}]
}
dict for {row xs} $tap_rows {
  dict set tap_rows $row [lsort -integer $xs]
}
set tap_limit [expr {30.0 * $dbu}]
set far 0
foreach cell $cells {
  if {[$cell getPlacementStatus] ni {PLACED FIRM LOCKED}} continue
  set box [$cell getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set nearest ""
  if {[dict exists $tap_rows [$box yMin]]} {
    set xs [dict get $tap_rows [$box yMin]]
    set index [lsearch -integer -sorted -bisect $xs $x]
    foreach candidate [list [lindex $xs $index] [lindex $xs [expr {$index + 1}]]] {
      if {$candidate eq ""} continue
      set distance [expr {abs($candidate - $x)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
  }
  if {$nearest eq "" || $nearest > $tap_limit} {
    incr far
  }
}
result taps [expr {$far == 0}] "[llength $taps] taps, $far cells farther than 30 um from a tap in their row"

# Check the south edge order, lane by lane with the control group in the middle
set south {}
for {set lane 0} {$lane < 8} {incr lane} {
  if {$lane == 4} {
    lappend south disp_valid disp_ready {*}[bus_bits disp_ctrl 0 58] wb_valid {*}[bus_bits wb_tag 0 4]
  }
  foreach bus {disp_a disp_b disp_c wb_data} {
    lappend south {*}[bus_bits $bus [expr {32 * $lane}] [expr {32 * $lane + 31}]]
  }
}
set edge_layer $::env(HEATHFIELD_EDGE_PIN_LAYER)
set side_layer $::env(HEATHFIELD_SIDE_PIN_LAYER)
set previous ""
set order_faults 0
foreach name $south {
  set pin [pin_box $name]
  if {$pin eq "" || [[lindex $pin 0] getName] ne $edge_layer || [lindex $pin 2] != [$die yMin] ||
      ($previous ne "" && [lindex $pin 1] <= $previous)} {
    incr order_faults
    if {$order_faults <= 5} {
      puts "  $name is out of order, off the south edge or not on $edge_layer"
    }
  }
  if {$pin ne ""} {
    set previous [lindex $pin 1]
  }
}
result south_order [expr {$order_faults == 0}] "[llength $south] pins from the west, $order_faults out of place"

# Check the pin sides of the other ports
set sides [dict create]
foreach name [concat [bus_bits inst_data 0 74] inst_valid inst_ready [bus_bits credit_return 0 7] clk scan_clk rst_n scan_mode scan_en] {
  dict set sides $name north
}
foreach name [bus_bits scan_in 0 15] {
  dict set sides $name west
}
foreach name [bus_bits scan_out 0 15] {
  dict set sides $name east
}
set side_faults 0
dict for {name side} $sides {
  set pin [pin_box $name]
  if {$pin eq ""} {
    incr side_faults
    puts "  $name has no pin"
    continue
  }
  lassign $pin layer x0 y0 x1 y1
  switch $side {
    north { set ok [expr {$y1 == [$die yMax] && [$layer getName] eq $edge_layer}] }
    west { set ok [expr {$x0 == [$die xMin] && [$layer getName] eq $side_layer}] }
    east { set ok [expr {$x1 == [$die xMax] && [$layer getName] eq $side_layer}] }
  }
  if {!$ok} {
    incr side_faults
    puts "  $name is not on the $side edge on its layer"
  }
}
set clock_offset [expr {abs(([lindex [pin_box clk] 1] + [lindex [pin_box scan_clk] 1]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0)}]
result pin_sides [expr {$side_faults == 0 && $clock_offset < 2.0 * $dbu}] \
  [format "%d ports on the north, west and east edges, %d misplaced, clocks %.2f um from the middle" \
    [dict size $sides] $side_faults [um $clock_offset]]
set ports [llength [lsearch -all -not -inline -regexp [lmap bterm [$block getBTerms] {$bterm getSigType}] {POWER|GROUND}]]
result port_count [expr {$ports == [llength $south] + [dict size $sides]}] \
  "$ports signal ports, [expr {[llength $south] + [dict size $sides]}] in the pin plan"

# Check the routing layers, signals on M1 to M7 and the grid alone on M8 and M9
set max_layer $::env(MAX_ROUTING_LAYER)
result signal_layers [expr {$::env(MIN_ROUTING_LAYER) eq "M2" && $max_layer eq "M7"}] \
  "signals routed on $::env(MIN_ROUTING_LAYER) to $max_layer"
set top_signal_level [[$tech findLayer $max_layer] getRoutingLevel]
set high_signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_signal_level} {
        incr high_signal_pins
      }
    }
  }
}
set high_signal_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set wire_ops [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op in $wire_ops} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_signal_level} {
          incr high_signal_wires
          break
        }
      }
    }
  }
}
set grid_layers [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && max([$box dx], [$box dy]) > 2 * $dbu} {
        dict incr grid_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set straps [lsort [dict keys $grid_layers]]
set expected [lsort [concat M1 M2 $::env(HEATHFIELD_GRID_LAYERS)]]
result grid_layers [expr {$straps eq $expected && $high_signal_pins == 0 && $high_signal_wires == 0}] \
  "supply straps and rails on $straps, $high_signal_pins signal pins and $high_signal_wires signal nets above $max_layer"

# Check that a VDD and a VSS strap on M9 cross every macro
set bare_macros {}
foreach inst $macros {
  set box [$inst getBBox]
  foreach net_name {VDD VSS} {
    set crossing 0
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
        if {[$wire xMin] >= [$box xMin] && [$wire xMax] <= [$box xMax] &&
            [$wire yMin] <= [$box yMin] && [$wire yMax] >= [$box yMax]} {
          set crossing 1
          break
        }
      }
      if {$crossing} break
    }
    if {!$crossing} {
      lappend bare_macros "[$inst getName] $net_name"
    }
  }
}
result macro_straps [expr {[llength $bare_macros] == 0}] \
  "[llength $macros] macros, [llength $bare_macros] without an M9 strap of a supply: $bare_macros"

# Check that every register is a scan flop and every clock gate has its test enable on scan_en
set plain {}
set scan 0
set gates 0
set gate_faults 0
# Return the port that drives a net through buffers and an even number of inverters
proc driver_port {net} {
  set inversions 0
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [expr {$inversions % 2 == 0 ? [[lindex $bterms 0] getName] : ""}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName] -> kind]} {
      return ""
    }
    if {$kind eq "INV"} {
      incr inversions
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if {[regexp {^SDF} $name]} {
    incr scan
  } elseif {[regexp {^(DFF|DHL|DLL)} $name]} {
    lappend plain [$inst getName]
  } elseif {[regexp {^ICG} $name]} {
    incr gates
    if {[driver_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
      incr gate_faults
    }
  }
}
result scan_flops [expr {[llength $plain] == 0 && $scan > 0}] \
  "$scan scan flops, [llength $plain] registers without scan [lrange $plain 0 4]"
result clock_gates [expr {$gates > 0 && $gate_faults == 0}] \
  "$gates clock gates, $gate_faults without their test enable on scan_en"

# Check the chains, which are stitched after global placement
# Return whether a net reaches a scan input, directly or through port buffers
# Follow the port buffer and the hold buffers that routing-stage repair adds behind it, as the re-stitch does
proc reaches_scan_input {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return 1
      }
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    set net $next
  }
  return 0
}
set stitched 0
foreach chain [bus_bits scan_in 0 15] {
  incr stitched [reaches_scan_input [[$block findBTerm $chain] getNet]]
}
if {[info exists ::env(HEATHFIELD_CHAINS_STITCHED)] && $::env(HEATHFIELD_CHAINS_STITCHED)} {
  result scan_chains [expr {$stitched == 16}] "$stitched of 16 chains start at their scan_in pin"
} else {
  puts "SKIP scan_chains: $stitched of 16 chains stitched; SI and SE are tied low until the chains are stitched"
}

if {$misses > 0} {
  puts "check_floorplan: $misses checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
