# Heathfield spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Groups on a grid of 8 columns and 4 rows, about 26 um apart, so that no point of the core lies more than
# 19 um from a group's centre before the centres clear the macros
set columns 8
set rows 4
set group_cells {
  NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
  INVx2_ASAP7_75t_R INVx2_ASAP7_75t_R AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R
  AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R BUFx2_ASAP7_75t_R SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set halo [expr {int($::env(HEATHFIELD_MACRO_HALO) * $dbu)}]

# Move a point out of every macro and its keep-out, to the nearer side
proc clear_of_macros {x y halo} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set left [expr {[$box xMin] - $halo}]
    set right [expr {[$box xMax] + $halo}]
    if {$x > $left && $x < $right && $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
      set x [expr {$x - $left < $right - $x ? $left - 2 * $halo : $right + 2 * $halo}]
    }
  }
  return $x
}

# Map the cell area of the global placement in bins of 3 um
set bin [expr {3 * $dbu}]
set density [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  lassign [$inst getLocation] x y
  set key [list [expr {$x / $bin}] [expr {$y / $bin}]]
  dict incr density $key [expr {[$master getWidth] * [$master getHeight]}]
}

# Return the cell area in the 3 by 3 bins about a point
proc area_near {density bin x y} {
  set area 0
  for {set dx -1} {$dx <= 1} {incr dx} {
    for {set dy -1} {$dy <= 1} {incr dy} {
      set key [list [expr {$x / $bin + $dx}] [expr {$y / $bin + $dy}]]
      if {[dict exists $density $key]} {
        incr area [dict get $density $key]
      }
    }
  }
  return $area
}

# Stand each group at the emptiest point within 6 um of its grid point, clear of the macros
# The tightest routing of release 1.0 lay in the alias table, where a grid point falls; moving a group by up to
# 6 um keeps every point of the core within 25 um of a group.
set reach [expr {6 * $dbu}]
set step [expr {int(1.5 * $dbu)}]
set count 0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set group [expr {$row * $columns + $column}]
    set grid_x [expr {int([$core xMin] + ($column + 0.5) * [$core dx] / $columns)}]
    set grid_y [expr {int([$core yMin] + ($row + 0.5) * [$core dy] / $rows)}]
    set best ""
    for {set x [expr {$grid_x - $reach}]} {$x <= $grid_x + $reach} {incr x $step} {
      for {set y [expr {$grid_y - $reach}]} {$y <= $grid_y + $reach} {incr y $step} {
        if {[clear_of_macros $x $y $halo] != $x} continue
        set area [area_near $density $bin $x $y]
        set distance [expr {abs($x - $grid_x) + abs($y - $grid_y)}]
        if {$best eq "" || $area < [lindex $best 0] || ($area == [lindex $best 0] && $distance < [lindex $best 1])} {
          set best [list $area $distance $x $y]
        }
      }
    }
    if {$best eq ""} {
      set x [clear_of_macros $grid_x $grid_y $halo]
      set y $grid_y
    } else {
      lassign $best -> -> x y
    }

    # Tie every input of the group low from one tie cell
    set tie [odb::dbInst_create $block $tie_master "spare_${group}_tie"]
    set tie_net [odb::dbNet_create $block "spare_${group}_tie_low"]
    [$tie findITerm L] connect $tie_net
    set members [list $tie]
    set index 0
    foreach name $group_cells {
      set master [$db findMaster $name]
      if {$master eq "NULL"} {
        utl::error FLW 1111 "Spare cell $name is not in the libraries."
      }
      regexp {^([A-Z]+[0-9]*)} $name -> kind
      set inst [odb::dbInst_create $block $master "spare_${group}_[string tolower $kind]_$index"]
      foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
          [$inst findITerm [$mterm getName]] connect $tie_net
        }
      }
      lappend members $inst
      incr index
    }

    # Stand the group in a short block of cells about its centre, for detailed placement to legalize
    set offset 0
    foreach inst $members {
      set column_x [expr {$x + ($offset % 4) * int(1.5 * $dbu)}]
      set row_y [expr {$y + ($offset / 4) * [[$inst getMaster] getHeight]}]
      $inst setLocation $column_x $row_y
      $inst setPlacementStatus PLACED
      $inst setDoNotTouch 1
      incr offset
    }
    $tie_net setDoNotTouch 1
    incr count [llength $members]
  }
}
utl::info FLW 1112 "Spare cells: $count in [expr {$rows * $columns}] groups, inputs tied low, outputs open."
