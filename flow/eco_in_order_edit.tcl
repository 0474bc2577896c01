# Heathfield in-order ECO: netlist edit

set input $::env(HEATHFIELD_ECO_INPUT)
if {![file readable $input/6_final.odb] || [catch {read_db $input/6_final.odb} message]} {
  utl::error FLW 1001 "eco_in_order: cannot read the routed database $input/6_final.odb."
}
set block [ord::get_db_block]
set flop_name {u_input.in_order$_SDFFE_PP0P_}
if {[$block findInst $flop_name] ne "NULL"} {
  utl::error FLW 1002 "eco_in_order: $flop_name is in the database already."
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 1003 "eco_in_order: no cell $name in the database."
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 1004 "eco_in_order: no net $name in the database."
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  utl::error FLW 1005 "eco_in_order: net [$net getName] has no cell driver."
}

# Read the nets and pins that the pin search chose
set next_inputs [dict create]
set entry_pins [dict create]
set channel [open $::env(HEATHFIELD_IN_ORDER_PINS)]
foreach line [split [read $channel] \n] {
  if {[string match #* $line] || [string trim $line] eq ""} continue
  switch [lindex $line 0] {
    next {
      dict set next_inputs [lindex $line 1] [find_net [lindex $line 2]]
    }
    gate {
      lassign $line -> entry cell pin
      set iterm [[find_inst $cell] findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 1006 "eco_in_order: $cell has no connected pin $pin."
      }
      dict lappend entry_pins $entry $iterm
    }
    default {
      utl::error FLW 1007 "eco_in_order: cannot read the line '$line' of $::env(HEATHFIELD_IN_ORDER_PINS)."
    }
  }
}
close $channel
if {[lsort [dict keys $next_inputs]] ne {A1 A2 B1 C} || [dict size $entry_pins] != 32} {
  utl::error FLW 1008 "eco_in_order: the pin table names [dict size $entry_pins] entries and next-state pins\
    [lsort [dict keys $next_inputs]], not 32 entries and A1 A2 B1 C."
}

# Check that each entry's pins hang on the inverted output of its memory bit, through buffers at most
dict for {entry iterms} $entry_pins {
  set nets [lsort -unique [lmap iterm $iterms {[$iterm getNet] getName}]]
  if {[llength $nets] != 1} {
    utl::error FLW 1009 "eco_in_order: the pins of entry $entry are on [llength $nets] nets."
  }
  set driver [driver_of [find_net [lindex $nets 0]]]
  while {[regexp {^BUF} [[$driver getMaster] getName]]} {
    set driver [driver_of [[$driver findITerm A] getNet]]
  }
  if {[string first "u_issue_buffer.entry_memory\[$entry\]\$" [string map {\\ {}} [$driver getName]]] != 0} {
    utl::error FLW 1010 "eco_in_order: the pins of entry $entry are driven by [$driver getName], not its memory bit."
  }
}

# Read the chain record, and find two configuration registers that follow each other on one clock leaf.
# Of such pairs take the one nearest the driver of the next-state gate's A1 input, to keep the gate's wires short.
set channel [open $::env(HEATHFIELD_IN_ORDER_CHAINS)]
set chain_lines [split [string trimright [read $channel] \n] \n]
close $channel
set ordered {}
foreach line $chain_lines {
  if {[lindex $line 0] eq "chain"} {
    set chain [lindex $line 1]
  } elseif {[lindex $line 0] eq "flop"} {
    lappend ordered [list $chain [lindex $line 3]]
  }
}
lassign [centre [driver_of [dict get $next_inputs A1]]] target_x target_y
set best {}
for {set index 1} {$index < [llength $ordered]} {incr index} {
  lassign [lindex $ordered [expr {$index - 1}]] chain_before before
  lassign [lindex $ordered $index] chain_after after
  set before [string map {\\ {}} $before]
  set after [string map {\\ {}} $after]
  if {$chain_before ne $chain_after} continue
  if {![regexp {^u_input\.(warp_enable|hash_q)\[} $before] || ![regexp {^u_input\.(warp_enable|hash_q)\[} $after]} continue
  set first [find_inst $before]
  set second [find_inst $after]
  if {[[$first findITerm CLK] getNet] ne [[$second findITerm CLK] getNet]} continue
  if {[[$first findITerm QN] getNet] ne [[$second findITerm SI] getNet]} continue
  if {[[$first findITerm SE] getNet] ne [[$second findITerm SE] getNet]} continue
  lassign [centre $first] x y
  set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
  if {$best eq "" || $distance < [lindex $best 0]} {
    set best [list $distance $first $second $chain_before]
  }
}
if {$best eq ""} {
  utl::error FLW 1011 "eco_in_order: no two configuration registers follow each other on one clock leaf in a chain."
}
lassign $best -> first second chain
set clock_net [[$first findITerm CLK] getNet]
set enable_net [[$first findITerm SE] getNet]
set link_net [[$first findITerm QN] getNet]
utl::info FLW 1012 "eco_in_order: the register goes between [$first getName] and [$second getName] in chain $chain,\
  on clock leaf [$clock_net getName] and scan enable [$enable_net getName]."

proc add_cell {master name} {
  set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$cell eq "NULL"} {
    utl::error FLW 1013 "eco_in_order: cannot add $name of $master."
  }
  lappend ::added $cell
  return $cell
}

proc add_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    utl::error FLW 1014 "eco_in_order: cannot add the net $name."
  }
  return $net
}

# Add the register, spliced into the chain after the first configuration register
set added {}
set flop [add_cell SDFHx1_ASAP7_75t_R $flop_name]
set state_net [add_net eco_in_order_n]
set next_net [add_net eco_in_order_next]
[$flop findITerm CLK] connect $clock_net
[$flop findITerm SE] connect $enable_net
[$flop findITerm SI] connect $link_net
[$flop findITerm D] connect $next_net
[$flop findITerm QN] connect $state_net
[$second findITerm SI] disconnect
[$second findITerm SI] connect $state_net
lassign [centre $first] x1 y1
lassign [centre $second] x2 y2
dict set targets $flop [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]

# Add its next-state gate: Y = !reset & (config ? data : in_order)
set next_gate [add_cell AOI221x1_ASAP7_75t_R eco_in_order_next_gate]
foreach pin {A1 A2 B1 C} {
  [$next_gate findITerm $pin] connect [dict get $next_inputs $pin]
}
[$next_gate findITerm B2] connect $state_net
[$next_gate findITerm Y] connect $next_net
set points [list [dict get $targets $flop]]
foreach pin {A1 B1 C} {
  lappend points [centre [driver_of [dict get $next_inputs $pin]]]
}
dict set targets $next_gate [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
  [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]

# Gate each entry's ordering pins with the register: A = !memory, B = !in_order
set gate_points {}
set gates {}
dict for {entry iterms} $entry_pins {
  set memory_net [[lindex $iterms 0] getNet]
  set gate [add_cell AND2x2_ASAP7_75t_R eco_in_order_memory_gate_$entry]
  set gated_net [add_net eco_in_order_memory_$entry]
  [$gate findITerm A] connect $memory_net
  [$gate findITerm Y] connect $gated_net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $gated_net
  }
  set target [centre [[lindex $iterms 0] getInst]]
  dict set targets $gate $target
  lappend gate_points [list {*}$target [$gate findITerm B]]
  lappend gates $gate
}

# Drive the select area from a buffer beside the register, whose own output then sees only local loads,
# and the gates' B pins from buffers of at most HEATHFIELD_IN_ORDER_FANOUT loads each
set drive [add_cell BUFx6f_ASAP7_75t_R eco_in_order_drive]
set drive_net [add_net eco_in_order_n_drive]
[$drive findITerm A] connect $state_net
[$drive findITerm Y] connect $drive_net
dict set targets $drive [dict get $targets $flop]

proc split_points {points size} {
  if {[llength $points] <= $size} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set points [lsort -integer -index $axis $points]
  set half [expr {[llength $points] / 2}]
  concat [split_points [lrange $points 0 [expr {$half - 1}]] $size] [split_points [lrange $points $half end] $size]
}
set index 0
foreach cluster [split_points $gate_points $::env(HEATHFIELD_IN_ORDER_FANOUT)] {
  set buffer [add_cell BUFx4f_ASAP7_75t_R eco_in_order_buffer_$index]
  set net [add_net eco_in_order_n_$index]
  [$buffer findITerm A] connect $drive_net
  [$buffer findITerm Y] connect $net
  foreach point $cluster {
    [lindex $point 2] connect $net
  }
  dict set targets $buffer [list [expr {[tcl::mathop::+ {*}[lmap point $cluster {lindex $point 0}]] / [llength $cluster]}] \
    [expr {[tcl::mathop::+ {*}[lmap point $cluster {lindex $point 1}]] / [llength $cluster]}]]
  incr index
}

# Power the new cells
global_connect

# Note each new cell's target and every net on it, for placement and routing
set channel [open $::env(RESULTS_DIR)/eco_cells.txt w]
puts $channel "# New cells of the in-order ECO: NAME MASTER TARGET_X TARGET_Y in database units"
foreach cell $added {
  lassign [dict get $targets $cell] x y
  puts $channel "cell [$cell getName] [[$cell getMaster] getName] [expr {int($x)}] [expr {int($y)}]"
}
set nets {}
foreach cell $added {
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets [$net getName]
    }
  }
}
foreach name [lsort -unique $nets] {
  puts $channel "net $name"
}
close $channel

# Write the chain record with the register after the first configuration register
set position 0
set output {}
set current ""
set lengths [dict create]
foreach line $chain_lines {
  if {[lindex $line 0] eq "flop"} {
    dict incr lengths $current
  } elseif {[lindex $line 0] eq "chain"} {
    set current [lindex $line 1]
    dict set lengths $current 0
  }
}
dict incr lengths $chain
foreach line $chain_lines {
  switch [lindex $line 0] {
    chain {
      set current [lindex $line 1]
      set length [dict get $lengths $current]
      lappend output "chain $current $length [expr {$length % 2}]"
      set position 0
    }
    flop {
      regexp {^flop \S+ \S+ (.*)$} $line -> name
      lappend output "flop $position [expr {$position % 2}] $name"
      incr position
      if {$current eq $chain && [string map {\\ {}} $name] eq [string map {\\ {}} [$first getName]]} {
        lappend output "flop $position [expr {$position % 2}] $flop_name"
        incr position
      }
    }
    default {
      lappend output $line
    }
  }
}
set channel [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $channel [join $output \n]
close $channel

utl::info FLW 1015 "eco_in_order: [llength $added] cells added ([llength $gates] memory gates, [expr {$index + 1}] buffers), [llength [lsort -unique $nets]] nets on them."
write_db $::env(RESULTS_DIR)/6_1_edit.odb
