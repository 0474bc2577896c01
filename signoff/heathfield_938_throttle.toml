include = "signoff/heathfield_938_throttle.limits.toml"
design = "eco/throttle/design.json"

[files]
synth = "build/throttle/synth/heathfield.v"
def = "build/flow/results/asap7/heathfield/grade_938_throttle/6_final.def"
gds = "build/flow/results/asap7/heathfield/grade_938_throttle/6_final.gds"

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
reason = "scan flops are swapped in after the floorplan and stitched after placement, and the two throttle flops are spliced in by the ECO"

# The workload power is also measured with the throttle on: -D power_workload=test=throttle
[vars]
power_workload = "test=workload"

[power]
workload = "$power_workload"

# Runs of the in-order debug mode and of the dispatch throttle, beside the twelve runs of release 1.0
[[extra_bench]]
top = "heathfield_tb"
files = [
  "macros/fakeregfile_128x64.v",
  "macros/fakeregfile_32x46.v",
  "build/throttle/model/heathfield_model.sv",
  "build/throttle/tb/heathfield_tb.sv",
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

# Release 2.0's final layout: a metal-only change that keeps its base layers, footprint, clock tree and the masks
# above M5
[frozen]
start = "build/flow/results/asap7/heathfield/grade_938/eco/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"]
except = [
  # The two new flops are spare flops whose clock pins move from their group's tie net to clock leaf 91
  "spare_28_sdfh_11",
  "spare_28_sdfh_12",
]
reason = "release 2.1 builds the dispatch throttle from 20 spare cells of release 2.0 and routes only the ECO's nets on M2 to M5, so the two spare flops become new sinks of an existing clock leaf"

# Planned figures of the edit, set before its first layout run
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

[[goal]]
figure = "nets_rerouted"
max = 35
