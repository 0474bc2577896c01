# Heathfield via stacks beside macro pin edges

# Signal pin edges of each block instance: instance, edge, edge coordinate, span along the edge, instance box
proc pin_edges {block} {
  set edges {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set found {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
      set pin [$iterm getBBox]
      if {[$pin xMin] == [$box xMin]} { dict set found left [list [$box xMin] [$box yMin] [$box yMax]] }
      if {[$pin xMax] == [$box xMax]} { dict set found right [list [$box xMax] [$box yMin] [$box yMax]] }
      if {[$pin yMin] == [$box yMin]} { dict set found bottom [list [$box yMin] [$box xMin] [$box xMax]] }
      if {[$pin yMax] == [$box yMax]} { dict set found top [list [$box yMax] [$box xMin] [$box xMax]] }
    }
    dict for {edge place} $found {
      lappend edges [concat [list [$inst getName] $edge] $place [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
  }
  return $edges
}

# Placed box of a via's shape on one layer: via box, layer name
proc via_layer_box {box layer} {
  set via [$box getBlockVia]
  if {$via eq "NULL"} {
    set via [$box getTechVia]
  }
  lassign [$box getViaXY] x y
  foreach shape [$via getBoxes] {
    set shape_layer [$shape getTechLayer]
    if {$shape_layer ne "NULL" && [$shape_layer getName] eq $layer} {
      return [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] [expr {$x + [$shape xMax]}] \
        [expr {$y + [$shape yMax]}]]
    }
  }
  return {}
}

proc via_name {box} {
  set via [$box getBlockVia]
  if {$via eq "NULL"} {
    set via [$box getTechVia]
  }
  return [$via getName]
}

# Whether an M4 pad breaks the deck's M4.W.3 on its own: under 481 nm wide and 48 to 480 nm tall in steps of 48 nm.
# A stack cut short where its strap meets a row's end has such a pad over the macro's supply row.
proc narrow_pad {block x0 y0 x1 y1} {
  set nm [expr {[$block getDbUnitsPerMicron] / 1000.0}]
  set steps [expr {($y1 - $y0) / (48 * $nm)}]
  return [expr {($x1 - $x0) < 481 * $nm && $steps >= 1 && $steps <= 10 && abs($steps - round($steps)) < 1e-9}]
}

# Supply via boxes from M4 whose M4 pad ends nearer a signal pin edge than the clearance in um, and with narrow set,
# those over a macro whose pad is narrow. Each entry: box, net, instance, edge, distance in database units.
proc pin_edge_stacks {block clearance {narrow 0}} {
  set zone [expr {round($clearance * [$block getDbUnitsPerMicron])}]
  set edges [pin_edges $block]
  set stacks {}
  foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} continue
        set pad [via_layer_box $box M4]
        if {$pad eq "" || [via_layer_box $box V4] eq ""} continue
        lassign $pad x0 y0 x1 y1
        foreach entry $edges {
          lassign $entry inst edge line low high bx0 by0 bx1 by1
          set over [expr {$x1 > $bx0 && $x0 < $bx1 && $y1 > $by0 && $y0 < $by1}]
          switch $edge {
            left { set distance [expr {$x0 - $line}]; set inside [expr {$y1 > $low && $y0 < $high}] }
            right { set distance [expr {$line - $x1}]; set inside [expr {$y1 > $low && $y0 < $high}] }
            bottom { set distance [expr {$y0 - $line}]; set inside [expr {$x1 > $low && $x0 < $high}] }
            top { set distance [expr {$line - $y1}]; set inside [expr {$x1 > $low && $x0 < $high}] }
          }
          if {$inside && (($distance < $zone && $distance > -$zone) || ($narrow && $over && [narrow_pad $block {*}$pad]))} {
            lappend stacks [list $box [$net getName] $inst $edge $distance]
          }
        }
      }
    }
  }
  return $stacks
}

# Leave out the V4 cut and M4 pad of each stack, keeping M5 whole.
# The M5 pad of the M4 to M5 via must lie within the M5 pad of a via from M5 at the same point, or M5 would change.
proc remove_pin_edge_stacks {block stacks report} {
  set dbu [$block getDbUnitsPerMicron]
  set handle [open $report w]
  foreach stack $stacks {
    lassign $stack box net inst edge distance
    lassign [$box getViaXY] x y
    lassign [via_layer_box $box M5] m5x0 m5y0 m5x1 m5y1
    set covered 0
    foreach other [[$box getSWire] getWires] {
      if {![$other isVia] || $other eq $box || [$other getViaXY] ne [$box getViaXY]} continue
      if {[via_layer_box $other V5] eq ""} continue
      lassign [via_layer_box $other M5] ox0 oy0 ox1 oy1
      if {$ox0 <= $m5x0 && $oy0 <= $m5y0 && $ox1 >= $m5x1 && $oy1 >= $m5y1} {
        set covered 1
      }
    }
    if {!$covered} {
      close $handle
      utl::error FLW 1301 "The stack of $net at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) has no via from M5 that covers its M5 pad."
    }
    lassign [via_layer_box $box M4] x0 y0 x1 y1
    puts $handle [format "stack %s %s %s %.3f %.3f %s %.3f %.3f %d" $inst $edge $net [expr {$x / double($dbu)}] \
      [expr {$y / double($dbu)}] [via_name $box] [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] \
      [expr {round($distance * 1000.0 / $dbu)}]]
    odb::dbSBox_destroy $box
  }
  close $handle
  utl::info FLW 1302 "Left out the V4 cut and M4 pad of [llength $stacks] via stacks beside macro pin edges."
}
