# Heathfield release 3.2 global route adjustment

# Keep 10% of M6 for detailed routing, against 15% on M5 and M7
# Over a bank macro, whose obstruction covers M1 to M4, M6 is the only horizontal layer, and release 3.2's stacks block
# 5 to 8% more of it than release 3.0's.
set_global_routing_layer_adjustment M6 0.10
