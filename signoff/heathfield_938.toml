include = "signoff/heathfield_938.limits.toml"
design = "design_938.json"

[files]
synth = "build/grade_938/synth/heathfield.v"
def = "build/flow/results/asap7/heathfield/grade_938/eco/6_final.def"
gds = "build/flow/results/asap7/heathfield/grade_938/eco/6_final.gds"

# Kit macros with the project's own models, which carry the LEF's pin names
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.v"]

[[mode]]
name = "func"
sdc = ["constraints/grade_938/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_938/shift.sdc"]

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

# The spare cells (spare_*) need no setting here: a spare gate drives no net, so no output is constant or unread,
# and the netlist, structure and equivalence checks passed with them on the routed layout of run 32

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

# Footprint of release 1.0: the signal pins, their order and the outline, from its final layout
[frozen]
start = "build/flow/results/asap7/heathfield/eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 938 MHz grade is placed in the 16 places of release 1.0, so the chip keeps its floorplan and its routing over the block"
