# Heathfield layer resistance of a database read from DEF

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HEATHFIELD_READ_BACK_DB)

# Give the layers and cuts the resistance that the flow's own databases carry
# read_def leaves every layer at zero, and the router's extraction then guesses the resistance from the shapes, about
# 39% high on the median net and 23% on the clock trunk against the flow's database and the sign-off extraction.
# Liberty is read first so that set_layer_rc takes its values in kohm. M8 and M9 repeat the floorplan checks' values.
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(LAYER_PARASITICS_FILE)
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Stop on a layer or cut that signal wires use and that still has no resistance
set tech [ord::get_db_tech]
set missing {}
foreach name {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9} {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL" || [$layer getResistance] <= 0.0} {
    lappend missing $name
  }
}
if {[llength $missing] > 0} {
  utl::error FLW 1241 "No resistance on $missing after the flow's layer settings."
}
utl::info FLW 1242 [format "Layer resistance from the flow's settings: M2 %.4f, M7 %.4f ohm per square, V1 %.1f ohm per cut." \
  [[$tech findLayer M2] getResistance] [[$tech findLayer M7] getResistance] [[$tech findLayer V1] getResistance]]

write_db $::env(RESULTS_DIR)/6_final.odb
