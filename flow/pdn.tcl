# Heathfield power grid

# Connect every supply pin
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Size the M9 straps so that a VDD and a VSS strap cross every macro, the narrowest included
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strap_width 0.24
set strap_pitch 5.4
set narrowest {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set width [expr {[[$inst getBBox] dx] / double($dbu)}]
    if {$narrowest eq "" || $width < $narrowest} {
      set narrowest $width
    }
  }
}
if {$narrowest ne "" && $strap_pitch + $strap_width > $narrowest} {
  utl::error FLW 931 "M9 strap pitch $strap_pitch um leaves a $narrowest um macro without both supplies."
}

# Rails on M1 and M2 and straps on M9 over the whole core
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing [expr {$strap_pitch / 2 - $strap_width}] \
  -pitch $strap_pitch -offset 1.35

# Stack vias from the M9 straps to the rails
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.114 0.114}

# Tie the M9 straps together with M8 straps over the macros only.
# An M8 strap over the rows would block the via stacks of every rail within half a micron of it.
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells {fakeregfile_128x64 fakeregfile_32x46} \
  -halo [lrepeat 4 [expr {$::env(HEATHFIELD_MACRO_HALO) / 2}]]
add_pdn_stripe -grid macros -layer M8 -width 0.32 -spacing 5.08 -pitch 10.8 -offset 2.7
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch {0.114 0.114}

# Stack vias from the M9 straps to each macro's M4 supply pins
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch {0.114 0.114}
