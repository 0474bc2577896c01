# Heathfield throttle ECO: netlist edit from spare cells

set input $::env(HEATHFIELD_ECO_INPUT)
if {![file readable $input/6_final.odb] || [catch {read_db $input/6_final.odb} message]} {
  utl::error FLW 1201 "eco_throttle: cannot read the routed database $input/6_final.odb."
}
set block [ord::get_db_block]
set instance_count [llength [$block getInsts]]

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 1202 "eco_throttle: no cell $name in the database."
  }
  return $inst
}

# Read the plan
set spares {}
set connections {}
set chains {}
set leaves {}
set channel [open $::env(HEATHFIELD_THROTTLE_PLAN)]
foreach line [split [read $channel] \n] {
  if {[string match #* $line] || [string trim $line] eq ""} continue
  switch [lindex $line 0] {
    spare {
      lappend spares [lrange $line 1 5]
    }
    connect {
      lappend connections [lrange $line 1 3]
    }
    chain {
      lappend chains [lrange $line 1 5]
    }
    leaf {
      lappend leaves [lrange $line 1 3]
    }
    default {
      utl::error FLW 1203 "eco_throttle: cannot read the plan line '$line'."
    }
  }
}
close $channel

# Check that each planned spare is where the plan found it and still tied off
foreach spare $spares {
  lassign $spare name group kind x y
  set inst [find_inst $name]
  if {![string match spare_${group}_${kind}_* $name] || [$inst getLocation] ne [list $x $y]} {
    utl::error FLW 1204 "eco_throttle: spare $name is at [$inst getLocation], not at $x $y."
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] ne "spare_${group}_tie_low"} {
      utl::error FLW 1205 "eco_throttle: spare $name has [[$iterm getMTerm] getName] on [[$iterm getNet] getName]."
    }
  }
}

# Free the cells and nets of the edit that the layout kept from repair (the spares, their ties and the port
# buffers) for the edit alone
set held {}
foreach connection $connections {
  lassign $connection cell pin net_name
  set inst [find_inst $cell]
  foreach object [list $inst [[$inst findITerm $pin] getNet] [$block findNet $net_name]] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
}

# Make each connection, noting every net whose pins change
set changed [dict create]
set created 0
foreach connection $connections {
  lassign $connection cell pin net_name
  set iterm [[find_inst $cell] findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 1206 "eco_throttle: $cell has no pin $pin."
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set changed [$old getName] 1
    $iterm disconnect
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    incr created
  }
  dict set changed $net_name 1
  $iterm connect $net
}
foreach object [lsort -unique $held] {
  $object setDoNotTouch 1
}

# Take the wires off every changed net, for the router to route it again
set unwired 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {[$net isSpecial]} {
    utl::error FLW 1207 "eco_throttle: the edit changes the special net $name."
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unwired
  }
}

# Check that the edit added, removed and swapped no cell
if {[llength [$block getInsts]] != $instance_count} {
  utl::error FLW 1208 "eco_throttle: the edit changed the cell count from $instance_count to [llength [$block getInsts]]."
}
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    utl::error FLW 1209 "eco_throttle: net $name is left with fewer than two pins."
  }
}

# Write the nets for the router
set channel [open $::env(RESULTS_DIR)/eco_nets.txt w]
puts $channel "# Nets of the throttle ECO, which the router routes again with every other net held"
foreach name [lsort [dict keys $changed]] {
  puts $channel $name
}
close $channel

# Write the chain record with each new flop after the flop that now drives it
set channel [open $::env(HEATHFIELD_THROTTLE_CHAINS)]
set chain_lines [split [string trimright [read $channel] \n] \n]
close $channel
set after_flop [dict create]
foreach chain $chains {
  lassign $chain flop index position before after
  dict set after_flop $index $before $flop
}
set output {}
set records {}
foreach line $chain_lines {
  switch [lindex $line 0] {
    chain {
      set current [lindex $line 1]
      lappend records [list $current [list]]
    }
    flop {
      regexp {^flop \S+ \S+ (.*)$} $line -> name
      lset records end 1 [concat [lindex $records end 1] [list $name]]
      set last [string map {\\ {}} $name]
      while {[dict exists $after_flop $current $last]} {
        set last [dict get $after_flop $current $last]
        lset records end 1 [concat [lindex $records end 1] [list $last]]
      }
    }
  }
}
foreach line $chain_lines {
  if {[string match #* $line]} {
    lappend output $line
  }
}
foreach record $records {
  lassign $record index flops
  set length [llength $flops]
  lappend output "chain $index $length [expr {$length % 2}]"
  set position 0
  foreach name $flops {
    lappend output "flop $position [expr {$position % 2}] $name"
    incr position
  }
}
set channel [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $channel [join $output \n]
close $channel

utl::info FLW 1210 "eco_throttle: [llength $spares] spares used, [llength $connections] connections made, $created nets\
  created, [dict size $changed] nets changed, $unwired of them unwired."
write_db $::env(RESULTS_DIR)/6_1_edit.odb
write_def $::env(RESULTS_DIR)/6_1_edit.def
