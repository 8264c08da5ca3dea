include = [
  "signoff/rop_slice.limits.toml",
  "signoff/rop_slice_common.toml",
  "signoff/rop_slice_minmax_removed.toml",
]
name = "rop_slice-minmax"
design = "build/minmax/design.json"

[files]
synth = "build/flow/results/asap7/rop_slice/minmax/1_2_yosys.v"
odb = "build/flow/results/asap7/rop_slice/minmax/6_final.odb"
gds = "build/flow/results/asap7/rop_slice/minmax/6_final.gds"

# The ECO keeps release 1.1's ports, pins, outline, clock tree and placement. Its function changes, so the
# netlist and logic are not kept, and its new cells need base layers.
[frozen]
start = "build/flow/results/asap7/rop_slice/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the cells listed are the old special-value cones of the 96 changed registers, which nothing reads after the ECO"

# ECO targets, about twice the estimate made before the run (runs/minmax.rst): 1,388 cells added, 619 removed,
# none moved and about 3,000 nets routed again
[[goal]]
figure = "cells_added"
max = 2800

[[goal]]
figure = "cells_removed"
max = 1250

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 6000
