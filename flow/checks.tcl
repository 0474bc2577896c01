# Heathfield layout checks

# Fail on a macro that is unplaced, off the row grid, outside the core, in an orientation its LEF forbids, or overlapping another
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      lappend faults "$name is not placed"
      continue
    }
    set allowed {R0}
    if {[$master getSymmetryX]} { lappend allowed MX }
    if {[$master getSymmetryY]} { lappend allowed MY }
    if {[$master getSymmetryX] && [$master getSymmetryY]} { lappend allowed R180 }
    if {[$master getSymmetryR90]} { lappend allowed R90 R270 MXR90 MYR90 }
    if {[$inst getOrient] ni $allowed} {
      lappend faults "$name has orientation [$inst getOrient], allowed $allowed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % [$site getWidth] != 0 || ([$box yMin] - [$core yMin]) % [$site getHeight] != 0} {
      lappend faults "$name is off the site grid"
    }
    foreach other $boxes {
      lassign $other other_name other_box
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps $other_name"
      }
    }
    lappend boxes [list $name $box]
  }
  foreach fault $faults {
    utl::warn FLW 951 "Illegal macro: $fault."
  }
  if {[llength $faults] > 0} {
    utl::error FLW 952 "[llength $faults] macro placement faults."
  }
  utl::info FLW 953 "[llength $boxes] macros placed legally."
}

# Fail on a supply pin of any instance that is on no net, or on a net of the other kind
proc check_supply_pins {} {
  set block [ord::get_db_block]
  set faults 0
  set pins 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      incr pins
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr faults
        if {$faults <= 20} {
          utl::warn FLW 954 "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net."
        }
      }
    }
  }
  if {$faults > 0} {
    utl::error FLW 955 "$faults supply pins unconnected."
  }
  utl::info FLW 956 "$pins supply pins connected."
}
