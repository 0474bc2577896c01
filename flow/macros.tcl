# Heathfield macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set row [lindex [$block getRows] 0]
set site [$row getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set channel $::env(HEATHFIELD_MACRO_CHANNEL)
set halo $::env(HEATHFIELD_MACRO_HALO)
set min_row $::env(HEATHFIELD_MIN_ROW_WIDTH)

proc snap {value grid origin} {
  expr {$origin + round(($value - $origin) / $grid) * $grid}
}

# Return the row edge at or below y that also lies on the macro pin pitch, so the pins sit on tracks
proc row_on_pin_pitch {y} {
  upvar core_y0 origin row_height height
  set pitch 0.048
  for {set row [expr {int(floor(($y - $origin) / $height))}]} {$row >= 0} {incr row -1} {
    set edge [expr {$origin + $row * $height}]
    set rest [expr {fmod($edge + 1e-6, $pitch)}]
    if {$rest < 2e-6} {
      return [format %.3f $edge]
    }
  }
  utl::error FLW 910 "No row edge below $y lies on the $pitch um pin pitch."
}

proc pin_x {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Return 1 if a vertical track of the layer lies within x0 to x1
proc track_within {layer_name x0 x1} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]] getGridX]
  set index [lsearch -integer -sorted -bisect $tracks [expr {int(round($x1 * $dbu))}]]
  expr {$index >= 0 && [lindex $tracks $index] >= round($x0 * $dbu)}
}

# Move a pair by whole sites, least first, until no M3 or M5 track crosses either macro's pin stripe.
# The router then reaches the pins along M4, since a via onto a pin on a track breaks spacing to the
# macro's supply pins beside it.
proc clear_of_tracks {x width channel} {
  upvar site_width site core_x0 origin core_x1 limit
  set pin_depth 0.024
  foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6} {
    set west [expr {$x + $step * $site}]
    set east [snap [expr {$west + $width + $channel}] $site $origin]
    if {$west < $origin - 1e-6 || $east + $width > $limit + 1e-6} continue
    set clear 1
    foreach layer {M3 M5} {
      if {[track_within $layer [expr {$west + $width - $pin_depth}] [expr {$west + $width}]] ||
          [track_within $layer $east [expr {$east + $pin_depth}]]} {
        set clear 0
      }
    }
    if {$clear} {
      return $west
    }
  }
  utl::error FLW 916 "No place near x $x keeps the pin stripes of a lane pair clear of the M3 and M5 tracks."
}

# Find the bank macros and read bank and lane pair from the instance name
set banks [dict create]
set payloads {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeregfile_128x64"} {
    if {![regexp {u_bank(\d+)\D+(\d+)} [$inst getName] -> bank pair]} {
      utl::error FLW 911 "Cannot read bank and lane pair from [$inst getName]."
    }
    dict set banks $pair $bank $inst
  } elseif {$master eq "fakeregfile_32x46"} {
    lappend payloads $inst
  }
}
if {[dict size $banks] != 4 || [llength $payloads] != 1} {
  utl::error FLW 912 "Expected four lane pairs of bank macros and one payload macro."
}

# Place each lane pair astride the boundary between its two lanes' pins
foreach pair [lsort -integer [dict keys $banks]] {
  if {[lsort [dict keys [dict get $banks $pair]]] ne {0 1}} {
    utl::error FLW 913 "Lane pair $pair lacks a bank 0 or a bank 1 macro."
  }
  set west [dict get $banks $pair 0]
  set east [dict get $banks $pair 1]
  set width [expr {[[$west getMaster] getWidth] / double($dbu)}]
  set last_bit [expr {64 * $pair + 31}]
  set boundary [expr {([pin_x "wb_data\[$last_bit\]"] + [pin_x "disp_a\[[expr {$last_bit + 1}]\]"]) / 2}]
  set pair_width [expr {2 * $width + $channel}]
  set x [snap [expr {$boundary - $pair_width / 2}] $site_width $core_x0]

  # Keep the pair flush with the core edge where a gap would leave rows too short for taps
  if {$x - $halo - $core_x0 < $min_row} {
    set x $core_x0
  }
  if {$core_x1 - ($x + $pair_width) - $halo < $min_row} {
    set x [snap [expr {$core_x1 - $pair_width}] $site_width $core_x0]
    if {$x + $pair_width > $core_x1} {
      set x [expr {$x - $site_width}]
    }
  }
  set y [row_on_pin_pitch [expr {$core_y0 + $::env(HEATHFIELD_MACRO_BAND_BOTTOM) * ($core_y1 - $core_y0)}]]
  set x [clear_of_tracks $x $width $channel]
  set east_x [snap [expr {$x + $width + $channel}] $site_width $core_x0]

  # Mirror bank 0 so its pin edge faces bank 1 across the channel
  place_macro -macro_name [$west getName] -location [list $x $y] -orientation MY
  place_macro -macro_name [$east getName] -location [list $east_x $y] -orientation R0
  utl::info FLW 914 "Lane pair $pair: banks at x $x and $east_x, y $y, channel centre [format %.2f [expr {$x + $width + $channel / 2}]], lane boundary [format %.2f $boundary]."
}

# Check the gaps between the pairs for rows too short for taps
set placed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend placed [list [expr {[[$inst getBBox] xMin] / double($dbu)}] [expr {[[$inst getBBox] xMax] / double($dbu)}]]
  }
}
set placed [lsort -real -index 0 $placed]
for {set index 1} {$index < [llength $placed]} {incr index} {
  set gap [expr {[lindex $placed $index 0] - [lindex $placed [expr {$index - 1}] 1] - 2 * $halo}]
  if {$gap > 0 && $gap < $min_row} {
    utl::error FLW 915 "Rows of [format %.2f $gap] um between bank macros get no taps."
  }
}

# Put the payload macro in the north-east corner, pins facing west to the issue logic
set payload [lindex $payloads 0]
set width [expr {[[$payload getMaster] getWidth] / double($dbu)}]
set height [expr {[[$payload getMaster] getHeight] / double($dbu)}]
set x [snap [expr {$core_x1 - $width}] $site_width $core_x0]
if {$x + $width > $core_x1} {
  set x [expr {$x - $site_width}]
}
set y [row_on_pin_pitch [expr {$core_y1 - $height}]]
place_macro -macro_name [$payload getName] -location [list $x $y] -orientation R0
