include = "signoff/heathfield_in_order_drcfix.limits.toml"
design = "eco/in_order/design.json"

[files]
synth = "build/in_order/synth/heathfield.v"
def = "build/flow/results/asap7/heathfield/in_order_drcfix/6_final.def"
gds = "build/flow/results/asap7/heathfield/in_order_drcfix/6_final.gds"

# Kit macros with the project's own models, which carry the LEF's pin names
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement, and the in_order flop is spliced in by the ECO"

[power]
workload = "test=workload"

# Runs of the in-order debug mode, beside the twelve runs of release 1.0
[[extra_bench]]
top = "heathfield_tb"
files = [
  "macros/fakeregfile_128x64.v",
  "macros/fakeregfile_32x46.v",
  "build/in_order/model/heathfield_model.sv",
  "build/in_order/tb/heathfield_tb.sv",
]
timescale = "1ns/1ps"
plusargs = [
  "+test=in_order",
  "+test=in_order_switch",
  "+test=in_order_reset",
  "+test=in_order_hash",
  "+test=in_order_memory",
]

# Outline of release 1.0
[[goal]]
figure = "die_width_um"
min = 209.51
max = 209.53

[[goal]]
figure = "die_height_um"
min = 104.75
max = 104.77

# Release 1.1's final layout: the V4 cut and M4 pad of the via stacks beside the macros' pin edges are left out, and
# every other mask, cell, net and pin is kept
[frozen]
start = "build/flow/results/asap7/heathfield/in_order/6_final.def"
keep = ["netlist", "base_layers", "ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M1", "M2", "M3", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V5", "V6", "V7", "V8"]
reason = "release 1.2 changes only M4 and V4, where the stacks from the M9 straps to the macros' supply pins end beside the signal pin edge"

# Planned figures of the edit: no cell changes
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Only VSS changes, at the stacks of one bank macro
[[goal]]
figure = "nets_rerouted"
max = 1
