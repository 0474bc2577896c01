# Heathfield power grid

# Connect every supply pin
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Straps on M9 alternate VSS and VDD every 1.5 um, at least 1 um apart as the deck wants beside long M9 edges.
# A VSS and VDD strap lie either side of the payload macro's middle, since its few supply rows carry the most current a row.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set strap_width 0.49
set strap_pitch 3.0
set straps {VSS 0.388 VDD 1.888}

# A derivative outline takes its strap offsets from the payload macro's place, with pitch and widths kept
if {[info exists ::env(HEATHFIELD_STRAPS_FROM_PAYLOAD)] && $::env(HEATHFIELD_STRAPS_FROM_PAYLOAD)} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_32x46"} continue
    set middle [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2.0 / $dbu}]
    set vss [expr {fmod($middle - $strap_pitch / 4 - $core_left + 2 * $strap_pitch, $strap_pitch)}]
    set straps [list VSS [format %.3f $vss] VDD [format %.3f [expr {fmod($vss + $strap_pitch / 2, $strap_pitch)}]]]
    utl::info FLW 933 "M9 strap offsets $straps from the payload macro's middle at [format %.3f $middle] um."
  }
}

# Check that a VDD and a VSS strap lie wholly over every macro
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set left [expr {[[$inst getBBox] xMin] / double($dbu)}]
  set right [expr {[[$inst getBBox] xMax] / double($dbu)}]
  set covered {}
  foreach {net offset} $straps {
    set first [expr {$core_left + $offset}]
    set index [expr {int(ceil(($left + $strap_width / 2 - $first) / $strap_pitch - 1e-6))}]
    set center [expr {$first + $index * $strap_pitch}]
    if {$center + $strap_width / 2 <= $right + 1e-6} {
      lappend covered $net
    }
  }
  foreach net {VDD VSS} {
    if {$net ni $covered} {
      utl::error FLW 931 "No $net strap on M9 lies wholly over [$inst getName]."
    }
  }
}

# Check that the payload macro's middle lies midway between a VSS and a VDD strap
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_32x46"} continue
  set middle [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2.0 / $dbu}]
  set distances {}
  foreach {net offset} $straps {
    set first [expr {$core_left + $offset}]
    set nearest [expr {$first + round(($middle - $first) / $strap_pitch) * $strap_pitch}]
    lappend distances [format %.3f [expr {abs($nearest - $middle)}]]
  }
  if {[lindex $distances 0] != [lindex $distances 1]} {
    utl::error FLW 932 "The straps nearest the middle of [$inst getName] lie $distances um from it, not midway."
  }
}

# Rails on M1 and M2 and straps on M9 over the whole core
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach {net offset} $straps {
  add_pdn_stripe -grid core -layer M9 -nets $net -width $strap_width -pitch $strap_pitch -offset $offset
}

# Stack vias from the M9 straps to the rails, two cuts wide as under the former 0.24 um straps
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.114 0.114} -max_columns 2

# Tie the M9 straps together with M8 straps over the macros only.
# An M8 strap over the rows would block the via stacks of every rail within half a micron of it.
# The M8 straps run on to the far edge of the M9 straps beside a macro, where the rail stacks are two cuts wide.
# Their vias are kept to the same two columns, since wider ones overlap the cuts of those rail stacks.
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells {fakeregfile_128x64 fakeregfile_32x46} \
  -halo [lrepeat 4 [expr {$::env(HEATHFIELD_MACRO_HALO) / 2}]]
# HEATHFIELD_MACRO_M8 gives width, spacing, pitch and offset in um, the offset to the first strap's centre line.
# The word none leaves M8 over the macros to the stacks' pads, so that the M9 straps are tied by the rails and the
# macros' own supply rows alone.
set macro_m8 {0.32 5.08 10.8 2.7}
if {[info exists ::env(HEATHFIELD_MACRO_M8)] && $::env(HEATHFIELD_MACRO_M8) ne ""} {
  set macro_m8 $::env(HEATHFIELD_MACRO_M8)
}
if {$macro_m8 ne "none"} {
  lassign $macro_m8 m8_width m8_spacing m8_pitch m8_offset
  add_pdn_stripe -grid macros -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
  add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch {0.114 0.114} -max_columns 2
}

# Stack vias from the M9 straps to each macro's M4 supply pins.
# The kit's vias are arrayed here because the generated M5 to M6 via has one cut only, which alone gave a third of the drop.
# Four columns keep the wrong-way pads on M5 and M7 within their widest allowed, 0.48 and 0.64 um.
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch {0.114 0.114} \
  -fixed_vias {VIA45 VIA56 VIA67 VIA78 VIA89} -max_columns 4

# Keep the M4 pads of the macro stacks clear of the macros' signal pin edges, when a clearance in um is set.
# Each supply pin row ends 48 nm inside the pin edge, so a pad on a row's end stands 24 nm from the pins on its track
# against the 40 nm end-to-end rule. The grid builder has no keep-out for vias, so the V4 cut and M4 pad of each such
# stack are taken out as soon as it has built the grid, and the stack keeps its vias from M5 up.
# HEATHFIELD_NARROW_PADS also takes out the pads cut short to a width under 481 nm at 96 nm tall, which the deck's
# width rule M4.W.3 flags on their own.
if {[info exists ::env(HEATHFIELD_PIN_EDGE_CLEARANCE)] && $::env(HEATHFIELD_PIN_EDGE_CLEARANCE) > 0} {
  source $::env(HEATHFIELD_FLOW_DIR)/pin_edge_clearance.tcl
  proc clear_pin_edges {args} {
    set block [ord::get_db_block]
    set narrow [expr {[info exists ::env(HEATHFIELD_NARROW_PADS)] && $::env(HEATHFIELD_NARROW_PADS)}]
    set stacks [pin_edge_stacks $block $::env(HEATHFIELD_PIN_EDGE_CLEARANCE) $narrow]
    remove_pin_edge_stacks $block $stacks $::env(REPORTS_DIR)/pin_edge_stacks.txt
  }
  trace add execution pdngen leave clear_pin_edges
}
