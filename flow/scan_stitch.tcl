# Heathfield scan chains

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16
set port_buffer [$db findMaster BUFx2_ASAP7_75t_R]
set leaf_buffer [$db findMaster BUFx4f_ASAP7_75t_R]
set trunk_buffer [$db findMaster BUFx8_ASAP7_75t_R]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_centre {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc place_at {inst x y} {
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

proc output_net {inst name} {
  set iterm [$inst findITerm $name]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$name"]
    $iterm connect $net
  }
  return $net
}

# Return 1 for a flop whose D comes straight from an input port, through buffers and inverters at most
proc port_capture {inst} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# Collect the scan flops and the clock gates
set flops {}
set gates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    lappend flops [list {*}[centre $inst] $inst]
  } elseif {[string match ICG* $master]} {
    lappend gates $inst
  }
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  utl::error FLW 971 "Only $flop_count scan flops for $chain_count chains."
}

# Return the Manhattan length of a chain from its scan_in pin to its scan_out pin
proc chain_length {start order end} {
  set total 0
  lassign $start px py
  foreach item $order {
    lassign $item x y
    set total [expr {$total + abs($x - $px) + abs($y - $py)}]
    set px $x
    set py $y
  }
  lassign $end x y
  expr {$total + abs($x - $px) + abs($y - $py)}
}

# Order a band as a snake of an odd number of lanes, west to east in the first and last
proc snake {band lanes} {
  set band [lsort -integer -index 1 $band]
  set size [llength $band]
  set order {}
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set first [expr {$lane * $size / $lanes}]
    set last [expr {($lane + 1) * $size / $lanes - 1}]
    set part [lsort -integer -index 0 [lrange $band $first $last]]
    if {$lane % 2} {
      set part [lreverse $part]
    }
    lappend order {*}$part
  }
  return $order
}

# Cut the flops into 16 bands of equal count from south to north and stitch each from west to east
set flops [lsort -integer -index 1 $flops]
set chains {}
set total_length 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  set band [lrange $flops $first $last]
  set start [pin_centre "scan_in\[$chain\]"]
  set end [pin_centre "scan_out\[$chain\]"]
  set best {}
  foreach lanes {1 3 5 7} {
    set order [snake $band $lanes]
    set length [chain_length $start $order $end]
    if {$best eq "" || $length < [lindex $best 0]} {
      set best [list $length $lanes $order]
    }
  }
  lassign $best length lanes order

  # Move the last flop that is no port's first stage to the end, so the chain ends on no synchronizer
  set index [expr {[llength $order] - 1}]
  while {$index >= 0} {
    set inst [lindex $order $index 2]
    if {![port_capture $inst] && ![string match -nocase *sync* [$inst getName]]} break
    incr index -1
  }
  if {$index < 0} {
    utl::error FLW 972 "Chain $chain holds only flops that capture ports."
  }
  set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
  lappend chains [lmap item $order {lindex $item 2}]
  set total_length [expr {$total_length + $length}]
  utl::info FLW 973 "Chain $chain: [llength $order] flops in $lanes lanes, [format %.0f [expr {$length / double($dbu)}]] um."
}

# Drop the tie cells that held SI and SE until now
set tie_nets {}
foreach net [$block getNets] {
  if {[string match scan_tie_* [$net getName]]} {
    lappend tie_nets $net
  }
}
foreach net $tie_nets {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  if {[string match scan_tie_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
foreach net $tie_nets {
  odb::dbNet_destroy $net
}

# Stitch each chain, with a buffer at each of its two pins
set chain 0
foreach chain_flops $chains {
  set scan_in [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set buffer [odb::dbInst_create $block $port_buffer "scan_in_buffer_$chain"]
  [$buffer findITerm A] connect $scan_in
  lassign [pin_centre "scan_in\[$chain\]"] x y
  place_at $buffer [expr {$x + 2.0 * $dbu}] $y
  set net [output_net $buffer Y]
  foreach flop $chain_flops {
    [$flop findITerm SI] connect $net
    set net [output_net $flop QN]
  }

  # Replace the constant on scan_out by the chain's last flop
  # Buffer removal in global placement can leave the scan outputs on the one tie net, so give this port a net of
  # its own, named as the port, since a netlist writer would otherwise join the port to the shared net of that name.
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set scan_out [$bterm getNet]
  if {[llength [$scan_out getBTerms]] > 1 && [$scan_out getName] ne [$bterm getName]} {
    set scan_out [odb::dbNet_create $block [$bterm getName]]
    $bterm connect $scan_out
  }
  foreach iterm [$scan_out getITerms] {
    set driver [$iterm getInst]
    $iterm disconnect
    set connected 0
    foreach term [$driver getITerms] {
      if {[[$term getMTerm] getSigType] ni {POWER GROUND} && [$term getNet] ne "NULL"} {
        incr connected
      }
    }
    if {$connected == 0} {
      odb::dbInst_destroy $driver
    }
  }
  set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $scan_out
  lassign [pin_centre "scan_out\[$chain\]"] x y
  place_at $buffer [expr {$x - 3.0 * $dbu}] $y
  incr chain
}

# Find the scan_en loads behind the port, keeping the buffer at the pin and dropping the others
set root [[$block findBTerm scan_en] getNet]
set loads {}
foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
  set root [output_net [[lindex $loads 0] getInst] Y]
}
set sinks {}
set doomed {}
set nets [list $root]
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      lappend nets [[$inst findITerm Y] getNet]
      lappend doomed $inst
    } else {
      lappend sinks $iterm
    }
  }
}
foreach iterm $sinks {
  $iterm disconnect
}
foreach inst $doomed {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
}
foreach item $flops {
  lappend sinks [[lindex $item 2] findITerm SE]
}

# Split points into clusters of at most the given size by cuts at the median of the longer side
proc clusters {points size} {
  if {[llength $points] <= $size} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set points [lsort -integer -index $axis $points]
  set half [expr {[llength $points] / 2}]
  concat [clusters [lrange $points 0 [expr {$half - 1}]] $size] [clusters [lrange $points $half end] $size]
}

# Build the scan_en tree: leaf buffers for 24 enables each, then trunk buffers for 12 buffers each
set points [lmap iterm $sinks {list {*}[centre [$iterm getInst]] $iterm}]
set level 0
set size 24
set master $leaf_buffer
while {[llength $points] > 12} {
  set next {}
  set index 0
  foreach cluster [clusters $points $size] {
    set name "scan_enable_${level}_$index"
    set buffer [odb::dbInst_create $block $master "${name}_buffer"]
    set net [odb::dbNet_create $block $name]
    [$buffer findITerm Y] connect $net
    foreach point $cluster {
      [lindex $point 2] connect $net
    }
    set x [expr {[tcl::mathop::+ {*}[lmap point $cluster {lindex $point 0}]] / [llength $cluster]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $cluster {lindex $point 1}]] / [llength $cluster]}]
    place_at $buffer $x $y
    lappend next [list [expr {int($x)}] [expr {int($y)}] [$buffer findITerm A]]
    incr index
  }
  utl::info FLW 974 "scan_en level $level: $index buffers for [llength $points] loads."
  set points $next
  incr level
  set size 12
  set master $trunk_buffer
}
foreach point $points {
  [lindex $point 2] connect $root
}

# Write the chains for the shift simulation: flop position, the parity of the inversions before it, and its name
set path [file join $::env(RESULTS_DIR) scan_chains.txt]
set channel [open $path w]
puts $channel "# Scan chains of heathfield, from scan_in to scan_out in shift order"
puts $channel "# chain INDEX LENGTH OUTPUT_PARITY: after shift s, scan_out shows the scan_in bit of shift s - LENGTH + 1, inverted if OUTPUT_PARITY is 1"
puts $channel "# flop POSITION PARITY NAME: after shift s, the flop holds the scan_in bit of shift s - POSITION, inverted if PARITY is 1"
set chain 0
foreach chain_flops $chains {
  set length [llength $chain_flops]
  puts $channel "chain $chain $length [expr {$length % 2}]"
  set position 0
  foreach flop $chain_flops {
    puts $channel "flop $position [expr {$position % 2}] [$flop getName]"
    incr position
  }
  incr chain
}
close $channel
set lengths [lmap chain_flops $chains {llength $chain_flops}]
utl::info FLW 975 "$chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops,\
  [format %.0f [expr {$total_length / double($dbu)}]] um in all, [llength $gates] clock gates on the scan_en tree; written to $path."
