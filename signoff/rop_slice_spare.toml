include = ["signoff/rop_slice.limits.toml", "signoff/rop_slice_common.toml"]
name = "rop_slice-spare"
design = "build/minmax/design.json"

[files]
synth = "build/flow/results/asap7/rop_slice/minmax/1_2_yosys.v"
odb = "build/flow/results/asap7/rop_slice/spare/6_final.odb"
gds = "build/flow/results/asap7/rop_slice/spare/6_final.gds"

# The ECO adds spare cells and their ties in free rows of release 1.3's routed database, where fill and decap
# stood, and changes no other cell. Fill and decap are placed again around them.
[frozen]
start = "build/flow/results/asap7/rop_slice/power/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["spare_*"]
reason = "spare cells and the tie cells that hold their inputs are added by the ECO, and no other cell or connection changes"

# The spares' outputs are constant and open, and the structure check lists constant outputs of ports only, so
# they need no [[allow]]: one naming spare_* matched no finding and failed the check on the placement trial.

[[goal]]
figure = "power_mw"
max = 65.0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# ECO targets, about twice the estimate made at the placement trial (runs/spare.rst): 1,596 spare and tie cells
# added and nothing else changed, and 161 new tie nets, which the router's repairs in their neighbourhood may
# raise by half as many again, as they did in release 1.2's ECO.
[[goal]]
figure = "cells_added"
max = 3200

[[goal]]
figure = "nets_rerouted"
max = 480
