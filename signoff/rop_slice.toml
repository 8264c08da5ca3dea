include = ["signoff/rop_slice.limits.toml", "signoff/rop_slice_common.toml"]
design = "design.json"

[files]
synth = "build/flow/results/asap7/rop_slice/base/1_2_yosys.v"
odb = "build/flow/results/asap7/rop_slice/eco/6_final.odb"
gds = "build/flow/results/asap7/rop_slice/eco/6_final.gds"
