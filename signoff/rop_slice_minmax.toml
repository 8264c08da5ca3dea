include = ["signoff/rop_slice.limits.toml", "signoff/rop_slice_common.toml"]
name = "rop_slice-minmax"
design = "build/minmax/design.json"

[files]
synth = "build/flow/results/asap7/rop_slice/minmax/1_2_yosys.v"
odb = "build/flow/results/asap7/rop_slice/minmax/6_final.odb"
gds = "build/flow/results/asap7/rop_slice/minmax/6_final.gds"
