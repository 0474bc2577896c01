# Heathfield placement repair

# Repair setup to the stage's own margin, since the chains load the flops' outputs; hold waits for the tree
source $::env(HEATHFIELD_MARGINS)
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_placement -verbose
