# Heathfield layout picture

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
set stage 3_place
if {[info exists ::env(HEATHFIELD_PICTURE_STAGE)]} {
  set stage $::env(HEATHFIELD_PICTURE_STAGE)
}
read_def $::env(RESULTS_DIR)/$stage.def
set resolution 0.1
if {[info exists ::env(HEATHFIELD_PICTURE_RESOLUTION)]} {
  set resolution $::env(HEATHFIELD_PICTURE_RESOLUTION)
}
set picture $::env(REPORTS_DIR)/$stage.png
if {[info exists ::env(HEATHFIELD_PICTURE_FILE)]} {
  set picture $::env(HEATHFIELD_PICTURE_FILE)
}

# Draw the placement's estimated routing demand as a heat map, or else the cells, macros and signal wires
# without the taps, fillers and the supply wiring
if {[info exists ::env(HEATHFIELD_PICTURE_DEMAND)]} {
  set demand_picture $::env(REPORTS_DIR)/${stage}_demand.png
  if {[info exists ::env(HEATHFIELD_PICTURE_FILE)]} {
    set demand_picture $::env(HEATHFIELD_PICTURE_FILE)
  }
  save_image -resolution [expr {[info exists ::env(HEATHFIELD_PICTURE_RESOLUTION)] ? $resolution : 0.1}] \
    -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $demand_picture
} else {
  save_image -resolution $resolution \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/Welltap false} \
    -display_option {Instances/Physical/Endcap false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    $picture
}
