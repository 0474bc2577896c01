# Routing channels between the macros

proc fail {message} {
  puts "channel_use: FAIL $message"
  exit 1
}

foreach name {LAYOUT ROUTE_SETUP REPORTS THREADS} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
foreach path [list $::env(LAYOUT) {*}$::env(ROUTE_SETUP)] {
  if {![file isfile $path]} {
    fail "missing $path"
  }
}
set_thread_count $::env(THREADS)
file mkdir $::env(REPORTS)
if {[catch {read_db $::env(LAYOUT)} message]} {
  fail "cannot read $::env(LAYOUT): $message"
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set layers {M2 M3 M4 M5 M6 M7}

proc um {value} {
  expr {$value / double($::dbu)}
}

# Read the router's capacity adjustments, which reserve part of each layer's tracks, from each file in turn
set text ""
foreach file $::env(ROUTE_SETUP) {
  set channel [open $file]
  append text [read $channel] \n
  close $channel
}
set adjustment [dict create]
foreach {-> first last value} [regexp -all -inline -line {^\s*set_global_routing_layer_adjustment\s+M(\d)(?:-M(\d))?\s+(\S+)\s*$} $text] {
  if {$last eq ""} {
    set last $first
  }
  for {set index $first} {$index <= $last} {incr index} {
    dict set adjustment M$index $value
  }
}
foreach layer $layers {
  if {![dict exists $adjustment $layer]} {
    fail "$::env(ROUTE_SETUP) gives no capacity adjustment for $layer"
  }
}

# Check that the layout holds global routes and routed wires
set guides 0
set wires 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  incr guides [llength [$net getGuides]]
  if {[$net getWire] ne "NULL"} {
    incr wires
  }
}
if {$guides == 0} {
  fail "$::env(LAYOUT) holds no global routes"
}
if {$wires == 0} {
  fail "$::env(LAYOUT) holds no routed wires"
}

# Read the router's gcell grid
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  fail "$::env(LAYOUT) has no gcell grid"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
puts "channel_use: $::env(LAYOUT), $guides route guides, $wires routed nets, gcells [um [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]] um"

# Find the macros and the channel between each pair of neighbours with nothing between them
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    regsub {\.g_[^.]*\.u_macro$} [$inst getName] {} label
    lappend macros [list $label [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $macros] < 2} {
  fail "[llength $macros] macros in $::env(LAYOUT)"
}

proc overlaps {box x0 y0 x1 y1} {
  lassign $box -> bx0 by0 bx1 by1
  expr {$bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0}
}

set channels {}
foreach first $macros {
  foreach second $macros {
    lassign $first name_a ax0 ay0 ax1 ay1
    lassign $second name_b bx0 by0 bx1 by1
    if {$ax1 <= $bx0 && max($ay0, $by0) < min($ay1, $by1)} {
      set rectangle [list $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]]
    } elseif {$ay1 <= $by0 && max($ax0, $bx0) < min($ax1, $bx1)} {
      set rectangle [list [expr {max($ax0, $bx0)}] $ay1 [expr {min($ax1, $bx1)}] $by0]
    } else {
      continue
    }
    set blocked 0
    foreach other $macros {
      if {$other ne $first && $other ne $second && [overlaps $other {*}$rectangle]} {
        set blocked 1
      }
    }
    if {!$blocked} {
      lappend channels [list "$name_a / $name_b" {*}$rectangle]
    }
  }
}
if {[llength $channels] == 0} {
  fail "no channel between neighbouring macros"
}
set channels [lsort -integer -index 1 [lsort -integer -index 2 $channels]]

# Collect the supply wires and vias on the signal layers, which block tracks
set obstructions [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set shapes [$box getViaBoxes]
      } else {
        set shapes [list $box]
      }
      foreach shape $shapes {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ni $layers} continue
        dict lappend obstructions [$layer getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
}

# Collect the guides and the routed segments of every signal net near a channel
set near_x0 [tcl::mathfunc::min {*}[lmap item $channels {lindex $item 1}]]
set near_y0 [tcl::mathfunc::min {*}[lmap item $channels {lindex $item 2}]]
set near_x1 [tcl::mathfunc::max {*}[lmap item $channels {lindex $item 3}]]
set near_y1 [tcl::mathfunc::max {*}[lmap item $channels {lindex $item 4}]]
set routes [dict create]
set segments [dict create]
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set item [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[overlaps [list - {*}$item] $near_x0 $near_y0 $near_x1 $near_y1]} {
      dict lappend routes [[$guide getLayer] getName] $item
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} continue
    set item [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    if {[overlaps [list - {*}$item] $near_x0 $near_y0 $near_x1 $near_y1]} {
      dict lappend segments [[$shape getTechLayer] getName] $item
    }
  }
}

# Return the number of boxes that cross the cut at a along one axis, with their middle within b0 to b1 on the other
proc crossings {boxes axis a b0 b1} {
  set count 0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$axis eq "y"} {
      set crosses [expr {$y0 < $a && $y1 > $a}]
      set middle [expr {($x0 + $x1) / 2.0}]
    } else {
      set crosses [expr {$x0 < $a && $x1 > $a}]
      set middle [expr {($y0 + $y1) / 2.0}]
    }
    if {$crosses && $middle >= $b0 && $middle < $b1} {
      incr count
    }
  }
  return $count
}

# Return the boxes of one layer that overlap a rectangle
proc within {table layer x0 y0 x1 y1} {
  if {![dict exists $table $layer]} {
    return {}
  }
  lmap box [dict get $table $layer] {
    lassign $box bx0 by0 bx1 by1
    if {$bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0} {set box} else continue
  }
}

# Measure each channel on each layer at every gcell boundary across its length
set lines {}
lappend lines [format "%-44s %-5s %4s %5s %6s %8s %7s %6s %9s %7s %8s" channel layer dir cuts span capacity "grt max" "grt %" "wires max" "wires %" "grt mean"]
puts [lindex $lines 0]
set summary {}
foreach item $channels {
  lassign $item name x0 y0 x1 y1
  foreach layer $layers {
    set tech_layer [$tech findLayer $layer]
    set pitch [$tech_layer getPitch]
    set tracks [$block findTrackGrid $tech_layer]
    if {[$tech_layer getDirection] eq "VERTICAL"} {
      set direction V
      set axis y
      set cuts [lmap value $grid_y {if {$value > $y0 && $value < $y1} {set value} else continue}]
      set positions [lsort -integer [lmap value [$tracks getGridX] {if {$value >= $x0 && $value < $x1} {set value} else continue}]]
      set span [list $x0 $x1]
    } else {
      set direction H
      set axis x
      set cuts [lmap value $grid_x {if {$value > $x0 && $value < $x1} {set value} else continue}]
      set positions [lsort -integer [lmap value [$tracks getGridY] {if {$value >= $y0 && $value < $y1} {set value} else continue}]]
      set span [list $y0 $y1]
    }
    if {[llength $cuts] == 0} continue
    if {[llength $positions] == 0} {
      fail "$layer has no track in channel $name"
    }
    set half_gcell [expr {([lindex $grid_x 1] - [lindex $grid_x 0]) / 2}]
    set layer_obstructions [within $obstructions $layer [expr {$x0 - $pitch}] [expr {$y0 - $pitch}] [expr {$x1 + $pitch}] [expr {$y1 + $pitch}]]
    set layer_routes [within $routes $layer $x0 $y0 $x1 $y1]
    set layer_segments [within $segments $layer $x0 $y0 $x1 $y1]
    set least_capacity ""
    set worst_route 0
    set worst_segment 0
    set worst_share 0.0
    set route_total 0
    foreach cut $cuts {

      # Count the tracks that no supply shape near the cut blocks
      set blocked [dict create]
      foreach box $layer_obstructions {
        lassign $box bx0 by0 bx1 by1
        if {$axis eq "y"} {
          if {$by0 >= $cut + $half_gcell || $by1 <= $cut - $half_gcell} continue
          set low [expr {$bx0 - $pitch / 2}]
          set high [expr {$bx1 + $pitch / 2}]
        } else {
          if {$bx0 >= $cut + $half_gcell || $bx1 <= $cut - $half_gcell} continue
          set low [expr {$by0 - $pitch / 2}]
          set high [expr {$by1 + $pitch / 2}]
        }
        set index [expr {[lsearch -integer -sorted -bisect $positions $low] + 1}]
        while {$index < [llength $positions] && [lindex $positions $index] < $high} {
          dict set blocked $index 1
          incr index
        }
      }
      set free [expr {[llength $positions] - [dict size $blocked]}]
      set capacity [expr {int(floor($free * (1.0 - [dict get $adjustment $layer])))}]
      set used [crossings $layer_routes $axis $cut {*}$span]
      set routed [crossings $layer_segments $axis $cut {*}$span]
      incr route_total $used
      if {$least_capacity eq "" || $capacity < $least_capacity} {
        set least_capacity $capacity
      }
      set worst_route [expr {max($worst_route, $used)}]
      set worst_segment [expr {max($worst_segment, $routed)}]
      if {$capacity > 0} {
        set worst_share [expr {max($worst_share, 100.0 * $used / $capacity)}]
      } elseif {$used > 0} {
        set worst_share Inf
      }
    }
    set width [um [expr {[lindex $span 1] - [lindex $span 0]}]]
    set mean [expr {double($route_total) / [llength $cuts]}]
    set routed_share [expr {$least_capacity > 0 ? 100.0 * $worst_segment / $least_capacity : 0.0}]
    set line [format "%-44s %-5s %4s %5d %6.2f %8d %7d %6.1f %9d %7.1f %8.1f" $name $layer $direction [llength $cuts] $width \
      $least_capacity $worst_route $worst_share $worst_segment $routed_share $mean]
    lappend lines $line
    puts $line
  }

  # Sum the cells placed in the channel against the row area there
  set row_area 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set width [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
    set height [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
    if {$width > 0 && $height > 0} {
      set row_area [expr {$row_area + double($width) * $height}]
    }
  }
  set cell_area 0
  set cells 0
  set hold_buffers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set box [$inst getBBox]
    set width [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
    set height [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
    if {$width > 0 && $height > 0} {
      set cell_area [expr {$cell_area + double($width) * $height}]
      incr cells
      if {[string match hold* [$inst getName]]} {
        incr hold_buffers
      }
    }
  }
  set area [expr {double($x1 - $x0) * ($y1 - $y0)}]
  set share [expr {$row_area > 0 ? 100.0 * $cell_area / $row_area : 0.0}]
  set line [format "%-44s cells: %.2f by %.2f um at (%.2f, %.2f), rows %.1f um2, %d cells %.1f um2, %.1f%% of the rows, %d hold buffers" \
    $name [um [expr {$x1 - $x0}]] [um [expr {$y1 - $y0}]] [um $x0] [um $y0] [expr {$row_area / $dbu / $dbu}] $cells \
    [expr {$cell_area / $dbu / $dbu}] $share $hold_buffers]
  lappend summary $line
  puts $line
}

# Write the table
set path [file join $::env(REPORTS) channel_use.txt]
set channel [open $path w]
puts $channel "Routing channels between the macros of $::env(LAYOUT)"
puts $channel "Each layer is cut at every gcell boundary across its direction inside the channel, and span is the channel's"
puts $channel "extent along the cut. Capacity is the least over the cuts, in tracks left free by the supply wires and vias and"
puts $channel "after the router's adjustment. grt counts the global-route guides and wires the routed segments that cross one"
puts $channel "cut, at the worst cut, with their share of the capacity; grt mean is the mean over the cuts.\n"
puts $channel [join $lines \n]
puts $channel ""
puts $channel [join $summary \n]
close $channel
puts "channel_use: [llength $channels] channels, table in $path"
