include = "signoff/heathfield_in_order.limits.toml"
design = "eco/in_order/design.json"

[files]
synth = "build/in_order/synth/heathfield.v"
def = "build/flow/results/asap7/heathfield/in_order/6_final.def"
gds = "build/flow/results/asap7/heathfield/in_order/6_final.gds"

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

# Layout ECO on the routed release 1.0 database, started from its DEF because the sign-off's reader
# refuses the router's database (schema revision 0.139 against 0.129)
[frozen]
start = "build/flow/results/asap7/heathfield/eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # The new register is a new sink on the clock leaf of the two configuration registers that it sits between
  "u_input.in_order$_SDFFE_PP0P_",
]
reason = "release 1.1 adds the in_order register, its next-state gate, one memory gate for each issue-buffer entry and their buffers to the routed release 1.0 layout, and clocks the register from the leaf of its neighbours in the scan chain"

# Planned figures of the netlist edit
[[goal]]
figure = "cells_added"
max = 40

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
max = 150
