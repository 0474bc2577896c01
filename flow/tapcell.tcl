# Heathfield taps and row cuts

# Cut the rows around the macros with the keep-out and insert taps and end caps
tapcell \
  -distance $::env(HEATHFIELD_TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Check that every row segment holds a tap
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set taps [dict create]
set tap_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    dict lappend taps [[$inst getBBox] yMin] [[$inst getBBox] xMin]
    incr tap_count
  }
}
set bare 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  if {[dict exists $taps [$box yMin]]} {
    foreach x [dict get $taps [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set found 1
        break
      }
    }
  }
  if {!$found} {
    incr bare
    utl::warn FLW 921 "Row [$row getName] ([expr {[$box dx] / double($dbu)}] um) holds no tap."
  }
}
if {$bare > 0} {
  utl::error FLW 922 "$bare rows hold no tap."
}
utl::info FLW 923 "$tap_count taps and end caps in [llength [$block getRows]] rows."
