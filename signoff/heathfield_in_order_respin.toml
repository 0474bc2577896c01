include = "signoff/heathfield_in_order_respin.limits.toml"
design = "eco/in_order/design.json"

[files]
synth = "build/in_order_respin/synth/heathfield.v"
def = "build/flow/results/asap7/heathfield/in_order_respin/eco/6_final.def"
gds = "build/flow/results/asap7/heathfield/in_order_respin/eco/6_final.gds"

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
reason = "scan flops are swapped in after the floorplan and stitched after placement"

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

# A new layout in release 1.1's footprint
[frozen]
start = "build/flow/results/asap7/heathfield/in_order/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.3 places and routes the release 1.1 netlist again with a new macro grid, so every cell, wire and mask is new, while the ports, the pin shapes and their order and the outline stay release 1.1's"
