{
  "top": "rop_slice",
  "files": [
    "rtl/rop_pkg.sv",
    "rtl/rop_clock_gate.sv",
    "rtl/rop_reset_sync.sv",
    "rtl/rop_sram_256x64.sv",
    "rtl/rop_bank.sv",
    "rtl/rop_fma.sv",
    "rtl/rop_lane.sv",
    "rtl/rop_factor.sv",
    "rtl/rop_regs.sv",
    "rtl/rop_operand_net.sv",
    "rtl/rop_issue.sv",
    "rtl/rop_intake.sv",
    "rtl/rop_tile.sv",
    "rtl/rop_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "cfg_clk",
      "period_ns": 2.222,
      "target_ns": 2.222
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rop_slice_tb",
    "files": [
      "model/rop_model_pkg.sv",
      "tb/rop_bench_pkg.sv",
      "tb/rop_handshake_check.sv",
      "tb/rop_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=special +seed=1",
      "+test=dependent +seed=1",
      "+test=sparse +seed=1",
      "+test=backpressure +seed=1",
      "+test=midtraffic +seed=1",
      "+test=core_reset +seed=1",
      "+test=cfg_reset +seed=1",
      "+test=commands +seed=1",
      "+test=protocol +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/rop_model_pkg.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rop_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
