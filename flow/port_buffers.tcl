# Heathfield port buffers

# Every switching port must meet a buffer and nothing else. Timing-driven global placement may rebuild the
# logic at a port and drop its buffer (disp_ready at RTL freeze), so put back the missing ones here and keep
# them all from later repairs. The clocks and the static test controls have trees or no buffer of their own.
set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set skipped {clk scan_clk scan_mode scan_en}

proc is_buffer {inst} {
  regexp {^BUF} [[$inst getMaster] getName]
}

proc port_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Place a new buffer just inside the core beside its port, for detailed placement to legalize
proc place_beside {inst bterm} {
  set core [[ord::get_db_block] getCoreArea]
  lassign [port_centre $bterm] x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set added 0
set kept 0
set moved 0
set far [expr {20 * [$block getDbUnitsPerMicron]}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || $name in $skipped} continue
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} continue

  # Keep a port buffer that is the port's only cell, and bring back one that placement pulled away
  # Global placement pulls a kept buffer towards its logic, which left some disp_ctrl buffers 130 um from their
  # pins, so the long wire lay outside the buffer and the port saw its resistance and a slow edge.
  if {[llength $iterms] == 1 && [is_buffer [[lindex $iterms 0] getInst]]} {
    set buffer [[lindex $iterms 0] getInst]
    lassign [port_centre $bterm] x y
    lassign [$buffer getLocation] buffer_x buffer_y
    if {abs($buffer_x - $x) + abs($buffer_y - $y) > $far} {
      place_beside $buffer $bterm
      incr moved
    }
    $buffer setDoNotTouch 1
    incr kept
    continue
  }

  # Put a buffer between the port and its cells
  set buffer [odb::dbInst_create $block $port_buffer "port_buffer_$added"]
  set inner [odb::dbNet_create $block "port_buffer_net_$added"]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm $iterms {
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    $bterm connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  }
  place_beside $buffer $bterm
  $buffer setDoNotTouch 1
  utl::info FLW 979 "Port $name had no buffer of its own: [$buffer getName] added."
  incr added
}
global_connect
utl::info FLW 978 "Port buffers: $kept kept, $moved of them brought back beside their ports, $added added, all held from repair."
