include = "signoff/heathfield_compact_respin.limits.toml"
design = "design_compact_respin.json"

[files]
synth = "build/compact_respin/synth/heathfield.v"
def = "build/flow/results/asap7/heathfield/compact_respin/eco/6_final.def"
gds = "build/flow/results/asap7/heathfield/compact_respin/eco/6_final.gds"

# Kit macros with the project's own models, which carry the LEF's pin names
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.v"]

[[mode]]
name = "func"
sdc = ["constraints/compact_respin/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/compact_respin/shift.sdc"]

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

# The workload power is also measured with the throttle on: -D power_workload=test=throttle
[vars]
power_workload = "test=workload"

[power]
workload = "$power_workload"

# Runs of the in-order debug mode, the dispatch throttle and the bounded wait, beside the twelve runs of release 1.0
[[extra_bench]]
top = "heathfield_tb"
files = [
  "macros/fakeregfile_128x64.v",
  "macros/fakeregfile_32x46.v",
  "build/fairness/model/heathfield_model.sv",
  "build/fairness/tb/heathfield_tb.sv",
]
timescale = "1ns/1ps"
plusargs = [
  "+test=in_order",
  "+test=in_order_switch",
  "+test=in_order_reset",
  "+test=in_order_hash",
  "+test=in_order_memory",
  "+test=throttle",
  "+test=throttle_warps3",
  "+test=throttle_warps6",
  "+test=throttle_switch",
  "+test=throttle_reset",
  "+test=throttle_in_order",
  "+test=throttle_ready",
  "+test=starve_memory",
  "+test=starve_results",
  "+test=starve_waiting",
  "+test=starve_park",
  "+test=starve_cancel",
  "+test=park_blocked",
  "+test=park_writer",
  "+test=park_exit",
]

# Outline of release 3.0, fixed before its first layout run (commit 63f9725): 357 rows, the largest 2:1 die under the ceiling
[[goal]]
figure = "die_width_um"
min = 192.77
max = 192.79

[[goal]]
figure = "die_height_um"
min = 96.38
max = 96.40

# A new layout in release 3.0's footprint
[frozen]
start = "build/flow/results/asap7/heathfield/compact/eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 3.2 places and routes the release 2.1 netlist again in release 3.0's outline with a new macro grid, so every cell, wire and mask is new, while the ports, the pin shapes and their order and the outline stay release 3.0's"
