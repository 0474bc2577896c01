# Routing demand over the macros and in their channels

proc fail {message} {
  puts "macro_congestion: FAIL $message"
  exit 1
}

foreach name {LAYOUT REPORT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
if {![file isfile $::env(LAYOUT)]} {
  fail "missing $::env(LAYOUT)"
}
if {[catch {read_db $::env(LAYOUT)} message]} {
  fail "cannot read $::env(LAYOUT): $message"
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  fail "$::env(LAYOUT) holds no global route"
}
set xs [$grid getGridX]
set ys [$grid getGridY]
if {[llength $xs] < 8 || [llength $ys] < 8} {
  fail "a gcell grid of [llength $xs] by [llength $ys] lines"
}

# Windows of four by four gcells, as the router's tightest area
set span 4

# Usage and capacity of a gcell summed over layers
proc gcell_load {x y layers} {
  upvar grid grid tech tech
  set usage 0.0
  set capacity 0.0
  foreach name $layers {
    set layer [$tech findLayer $name]
    set usage [expr {$usage + [$grid getUsage $layer $x $y]}]
    set capacity [expr {$capacity + [$grid getCapacity $layer $x $y]}]
  }
  list $usage $capacity
}

# Index range of the gcells whose origin lies inside a span in um
proc index_range {lines low high} {
  upvar dbu dbu
  set first -1
  set last -1
  for {set i 0} {$i < [llength $lines]} {incr i} {
    set position [expr {[lindex $lines $i] / double($dbu)}]
    if {$position >= $low && $position < $high} {
      if {$first < 0} { set first $i }
      set last $i
    }
  }
  list $first $last
}

# Tightest window of a box on some layers: percent, window corners in um, gcells over capacity on any layer
proc tightest {x0 y0 x1 y1 layers} {
  upvar grid grid tech tech xs xs ys ys span span dbu dbu
  lassign [index_range $xs $x0 $x1] first_x last_x
  lassign [index_range $ys $y0 $y1] first_y last_y
  if {$first_x < 0 || $first_y < 0} {
    fail "no gcell inside ($x0, $y0) ($x1, $y1)"
  }
  set load [dict create]
  set over 0
  for {set x $first_x} {$x <= $last_x} {incr x} {
    for {set y $first_y} {$y <= $last_y} {incr y} {
      dict set load $x,$y [gcell_load $x $y $layers]
      foreach name $layers {
        set layer [$tech findLayer $name]
        if {[$grid getUsage $layer $x $y] > [$grid getCapacity $layer $x $y]} { incr over }
      }
    }
  }
  set best {-1 0 0 0 0}
  for {set x $first_x} {$x <= max($first_x, $last_x - $span + 1)} {incr x} {
    for {set y $first_y} {$y <= max($first_y, $last_y - $span + 1)} {incr y} {
      set usage 0.0
      set capacity 0.0
      for {set i $x} {$i < min($x + $span, $last_x + 1)} {incr i} {
        for {set j $y} {$j < min($y + $span, $last_y + 1)} {incr j} {
          lassign [dict get $load $i,$j] u c
          set usage [expr {$usage + $u}]
          set capacity [expr {$capacity + $c}]
        }
      }
      if {$capacity <= 0} continue
      set percent [expr {100.0 * $usage / $capacity}]
      if {$percent > [lindex $best 0]} {
        set right [expr {min($x + $span, [llength $xs] - 1)}]
        set top [expr {min($y + $span, [llength $ys] - 1)}]
        set best [list $percent [expr {[lindex $xs $x] / double($dbu)}] [expr {[lindex $ys $y] / double($dbu)}] \
          [expr {[lindex $xs $right] / double($dbu)}] [expr {[lindex $ys $top] / double($dbu)}]]
      }
    }
  }
  if {[lindex $best 0] < 0} {
    fail "no routing capacity inside ($x0, $y0) ($x1, $y1)"
  }
  concat $best $over
}

# Macros, each on the layers above its own
set lines [list "macro_congestion: $::env(LAYOUT), windows of $span by $span gcells, usage against capacity"]
set banks {}
foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set bx0 [expr {[$box xMin] / double($dbu)}]
  set by0 [expr {[$box yMin] / double($dbu)}]
  set bx1 [expr {[$box xMax] / double($dbu)}]
  set by1 [expr {[$box yMax] / double($dbu)}]
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend banks [list $bx0 $by0 $bx1 $by1]
  }
  lassign [tightest $bx0 $by0 $bx1 $by1 {M5 M6 M7}] percent x0 y0 x1 y1 over
  lappend lines [format "macro_congestion: macro %s tightest (%.1f, %.1f) (%.1f, %.1f) um %.0f%% on M5 to M7, %d gcell layers over capacity" \
    [$inst getName] $x0 $y0 $x1 $y1 $percent $over]
}

# Channels between neighbouring bank macros less than 20 um apart, on every signal layer
set channels 0
for {set i 1} {$i < [llength $banks]} {incr i} {
  lassign [lindex $banks [expr {$i - 1}]] ax0 ay0 ax1 ay1
  lassign [lindex $banks $i] bx0 by0 bx1 by1
  if {$bx0 - $ax1 <= 0 || $bx0 - $ax1 >= 20} continue
  lassign [tightest $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}] {M2 M3 M4 M5 M6 M7}] percent x0 y0 x1 y1 over
  lappend lines [format "macro_congestion: channel x %.3f to %.3f um tightest (%.1f, %.1f) (%.1f, %.1f) um %.0f%% on M2 to M7, %d gcell layers over capacity" \
    $ax1 $bx0 $x0 $y0 $x1 $y1 $percent $over]
  incr channels
}
if {$channels == 0} {
  fail "no channel between bank macros"
}

set channel [open $::env(REPORT) w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
