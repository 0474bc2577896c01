# Routing demand of each band

proc fail {message} {
  puts "band_congestion: FAIL $message"
  exit 1
}

foreach name {LAYOUT REPORT THREADS} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
if {![file isfile $::env(LAYOUT)]} {
  fail "missing $::env(LAYOUT)"
}
set_thread_count $::env(THREADS)
if {[catch {read_db $::env(LAYOUT)} message]} {
  fail "cannot read $::env(LAYOUT): $message"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo 1.08

# Route on the flow's layers and with its adjustments
set_routing_layers -clock M2-M7
set_routing_layers -signal M2-M7
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15
if {[info exists ::env(ROUTE_ADJUSTMENT)] && $::env(ROUTE_ADJUSTMENT) ne ""} {
  source $::env(ROUTE_ADJUSTMENT)
}

# Split the core at the bank macros' keep-outs
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set bottoms {}
set tops {}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [expr {[$box xMin] / double($dbu) - $halo}] [expr {[$box yMin] / double($dbu) - $halo}] \
      [expr {[$box xMax] / double($dbu) + $halo}] [expr {[$box yMax] / double($dbu) + $halo}]]
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
      lappend bottoms [lindex $macros end 1]
      lappend tops [lindex $macros end 3]
    }
  }
}
if {[llength $bottoms] != 8} {
  fail "found [llength $bottoms] bank macros, expected 8"
}
set bands [list south $core_y0 [tcl::mathfunc::min {*}$bottoms] \
  middle [tcl::mathfunc::min {*}$bottoms] [tcl::mathfunc::max {*}$tops] \
  north [tcl::mathfunc::max {*}$tops] $core_y1]

# Return the free core area of a band, outside the macros and their keep-outs
proc free_area {low high} {
  upvar core_x0 x0 core_x1 x1 macros macros
  set area [expr {($x1 - $x0) * ($high - $low)}]
  foreach box $macros {
    lassign $box bx0 by0 bx1 by1
    set overlap [expr {min($high, $by1) - max($low, $by0)}]
    if {$overlap > 0} {
      set area [expr {$area - ($bx1 - $bx0) * $overlap}]
    }
  }
  return $area
}

# Sum the cells, hold buffers and padded area of each band
set padding [expr {[info exists ::env(PADDING_SITES)] ? $::env(PADDING_SITES) : 0}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
foreach {band low high} $bands {
  dict set area $band 0.0
  dict set padded $band 0.0
  dict set holds $band 0
  dict set cells $band 0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER} ||
      [string match "FILLER*" [$inst getName]] || [string match "DECAP*" [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  foreach {band low high} $bands {
    if {$y >= $low && $y < $high} {
      dict set area $band [expr {[dict get $area $band] + $width * $height}]
      dict set padded $band [expr {[dict get $padded $band] + ($width + 2 * $padding * $site_width) * $height}]
      dict incr cells $band
      if {[string match "hold*" [$inst getName]]} {
        dict incr holds $band
      }
    }
  }
}
set lines [list "band_congestion: $::env(LAYOUT)"]
foreach {band low high} $bands {
  set free [free_area $low $high]
  lappend lines [format "band_congestion: %s y %.2f to %.2f um (%.2f um), free %.0f um2, %d cells of %.0f um2 (%.1f%%), padded %.1f%% at %d sites, %d hold buffers" \
    $band $low $high [expr {$high - $low}] $free [dict get $cells $band] [dict get $area $band] \
    [expr {100.0 * [dict get $area $band] / $free}] [expr {100.0 * [dict get $padded $band] / $free}] $padding \
    [dict get $holds $band]]
}

# Return the tightest area that the router's check reports, as {x0 y0 x1 y1 percent}
proc tightest {} {
  tee -variable text -quiet {check_routability}
  if {![regexp {tightest area, \(([-0-9.]+), ([-0-9.]+)\) \(([-0-9.]+), ([-0-9.]+)\) um, asks for ([0-9]+)%} $text -> x0 y0 x1 y1 percent]} {
    fail "no tightest area in the routability check: $text"
  }
  set over 0
  regexp {adds up to ([0-9]+) tracks} $text -> over
  set edges 0
  regexp {([0-9]+) gcell edges lack tracks} $text -> edges
  list $x0 $y0 $x1 $y1 $percent $over $edges
}

# Check the whole die, then each band with only the nets whose pins reach into it
lassign [tightest] x0 y0 x1 y1 percent over edges
lappend lines [format "band_congestion: die tightest (%s, %s) (%s, %s) um %s%%, %s tracks past 115%%, %s gcell edges lack tracks" \
  $x0 $y0 $x1 $y1 $percent $over $edges]
foreach {band low high} $bands {
  begin_trial
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  set removed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set net_low 1e12
    set net_high -1e12
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set net_low [expr {min($net_low, $y)}]
      set net_high [expr {max($net_high, $y)}]
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set net_low [expr {min($net_low, $y)}]
        set net_high [expr {max($net_high, $y)}]
      }
    }
    if {$net_high < $low || $net_low > $high} {
      $net setDoNotTouch 0
      odb::dbNet_destroy $net
      incr removed
    }
  }
  lassign [tightest] x0 y0 x1 y1 percent over edges
  set inside [expr {($y0 + $y1) / 2.0 >= $low && ($y0 + $y1) / 2.0 < $high ? "inside" : "OUTSIDE"}]
  lappend lines [format "band_congestion: %s tightest (%s, %s) (%s, %s) um %s%% %s the band, %s tracks past 115%%, %s gcell edges lack tracks, %d nets left out" \
    $band $x0 $y0 $x1 $y1 $percent $inside $over $edges $removed]
  end_trial -undo
}
set channel [open $::env(REPORT) w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
