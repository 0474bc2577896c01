# Heathfield scan chain order by clock leaf

set block [ord::get_db_block]

# Return the scan flop whose SI a net reaches, directly or through the buffers and inverters that repair put in, or NULL
proc scan_load {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 16 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return [$iterm getInst]
        }
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
          set output [[[$iterm getInst] findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        }
      }
    }
    set nets $next
  }
  return NULL
}

# Follow each chain from its scan_in pin as the stitch left it
set chains {}
for {set chain 0} {$chain < 16} {incr chain} {
  set flops {}
  set flop [scan_load [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  while {$flop ne "NULL"} {
    lappend flops $flop
    if {[llength $flops] > 100000} {
      utl::error FLW 991 "Chain $chain does not end."
    }
    set flop [scan_load [[$flop findITerm QN] getNet]]
  }
  if {[llength $flops] < 2} {
    utl::error FLW 992 "Chain $chain has [llength $flops] flops behind scan_in\[$chain\]."
  }
  lappend chains $flops
}
set stitched [tcl::mathop::+ {*}[lmap flops $chains {llength $flops}]]
# Spare flops stay off the chains
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    incr scan_flops
  }
}
if {$stitched != $scan_flops} {
  utl::error FLW 993 "The chains hold $stitched of the $scan_flops scan flops."
}

# Return the flops of a group from the one nearest a point onward, each followed by the nearest one left
proc nearest_path {members x y} {
  set path {}
  while {[llength $members] > 0} {
    set best 0
    set best_distance ""
    set index 0
    foreach member $members {
      lassign $member px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $members $best] x y flop
    lappend path $flop
    set members [lreplace $members $best $best]
  }
  return [list $path $x $y]
}

# Group each chain's flops by the net on their clock pin, split a group where it is more than 10 um apart,
# and stitch the groups from west to east by their mean x, each group by nearest neighbour.
# A link between two leaves of the tree carries their skew into the SI hold check, and at FF nearly every
# such link needs hold buffers, while a link within one leaf needs none. The last flop stays last, because
# the stitch chose it as no port's first stage.
set dbu [$block getDbUnitsPerMicron]
set split [expr {10 * $dbu}]
set orders {}
set links_before 0
set links_after 0
set length_before 0
set length_after 0
foreach flops $chains {
  set last [lindex $flops end]
  set groups [dict create]
  foreach flop [lrange $flops 0 end-1] {
    set box [$flop getBBox]
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] [list [$box xMin] [$box yMin] $flop]
  }
  set parts {}
  dict for {leaf members} $groups {
    set part {}
    foreach member [lsort -integer -index 0 $members] {
      lassign $member x y
      set near 0
      foreach other $part {
        if {abs([lindex $other 0] - $x) + abs([lindex $other 1] - $y) <= $split} {
          set near 1
          break
        }
      }
      if {!$near && [llength $part] > 0} {
        lappend parts $part
        set part {}
      }
      lappend part $member
    }
    lappend parts $part
  }
  set ranked [lmap part $parts {list [expr {[tcl::mathop::+ {*}[lmap member $part {lindex $member 0}]] / double([llength $part])}] $part}]
  set box [[lindex $flops 0] getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set order {}
  foreach item [lsort -real -index 0 $ranked] {
    lassign [nearest_path [lindex $item 1] $x $y] path x y
    lappend order {*}$path
  }
  lappend order $last
  lappend orders $order

  # Count the links that join two leaves and the length of the chain, before and after
  foreach list [list $flops $order] counter {links_before links_after} total {length_before length_after} {
    for {set index 1} {$index < [llength $list]} {incr index} {
      set this [lindex $list $index]
      set previous [lindex $list [expr {$index - 1}]]
      if {[[$this findITerm CLK] getNet] ne [[$previous findITerm CLK] getNet]} {
        incr $counter
      }
      set box [$this getBBox]
      set other [$previous getBBox]
      set $total [expr {[set $total] + abs([$box xMin] - [$other xMin]) + abs([$box yMin] - [$other yMin])}]
    }
  }
}

# Stitch the new order, each SI straight to the QN of the flop before it
set old_nets {}
foreach flops $chains order $orders {
  set net [[[lindex $flops 0] findITerm SI] getNet]
  foreach flop $order {
    set iterm [$flop findITerm SI]
    lappend old_nets [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect $net
    set net [[$flop findITerm QN] getNet]
  }
}

# Remove the buffers and inverters that fed only a scan input before
set removed 0
foreach name [lsort -unique $old_nets] {
  set net [$block findNet $name]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set driver [[lindex [$net getITerms] 0] getInst]
    if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]] || [$driver isDoNotTouch]} break
    set upstream [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set net $upstream
  }
}

# Write the chains for the shift simulation anew
set path [file join $::env(RESULTS_DIR) scan_chains.txt]
set channel [open $path w]
puts $channel "# Scan chains of heathfield, from scan_in to scan_out in shift order, grouped by clock leaf after the clock tree"
puts $channel "# chain INDEX LENGTH OUTPUT_PARITY: after shift s, scan_out shows the scan_in bit of shift s - LENGTH + 1, inverted if OUTPUT_PARITY is 1"
puts $channel "# flop POSITION PARITY NAME: after shift s, the flop holds the scan_in bit of shift s - POSITION, inverted if PARITY is 1"
set chain 0
foreach order $orders {
  set length [llength $order]
  puts $channel "chain $chain $length [expr {$length % 2}]"
  set position 0
  foreach flop $order {
    puts $channel "flop $position [expr {$position % 2}] [$flop getName]"
    incr position
  }
  incr chain
}
close $channel
utl::info FLW 994 "Chains grouped by clock leaf: $links_before links between leaves before, $links_after after,\
  [format %.0f [expr {$length_before / double($dbu)}]] um of links before, [format %.0f [expr {$length_after / double($dbu)}]] um after,\
  $removed buffers and inverters of the old links removed; written to $path."
