# Heathfield global route set-up

# Repair setup on the global routes to the stage's own margin
source $::env(HEATHFIELD_MARGINS)
set ::env(SETUP_SLACK_MARGIN) $setup_margin_global_route

# Derate M5 to M7 less than the lower layers, since no cell pin is reached on them; the placer keeps the platform's values
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15

# Add a release's own adjustments
if {[info exists ::env(HEATHFIELD_ROUTE_ADJUSTMENT)]} {
  source $::env(HEATHFIELD_ROUTE_ADJUSTMENT)
}
