# Corncrake-ROP

`rop_slice` is the FP16/FP32 color blend slice of a GPU render backend. It takes 2x2 quads of FP32 source
colors, blends them in four blend lanes into one render-target tile held in eight `fakeram_256x64` banks, and
loads and writes back the tile through a fill port and an evict port. Blend state is programmed through an
AXI4-Lite register port on `cfg_clk`. The slice is one flat ASAP7 block at 900 MHz (`core_clk`, 1.111 ns) at
SS, and the GPU carries 32 of them.

![routed rop_slice](runs/layout.png)

The specification, the interface and the design review table are in `doc/`. The run records are in `runs/`,
with their table in `runs/index.rst`.

## Status

RESULTS_PLACEHOLDER

## Repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file (`rop_pkg` sets `LANES`) |
| `sim/` | simulation models of the kit cells and of the SRAM that the wrappers instantiate |
| `model/` | the reference model and its check against exact rational arithmetic |
| `tb/` | the testbench of `rop_slice` and its list of known misses and weaknesses (`tb/pending`) |
| `tests/` | unit benches, the four-state simulation, the scan shift simulation, test inputs in `tests/cases/` |
| `formal/` | the Murphi models of the messages and of the issue pipeline |
| `constraints/` | one SDC for each mode (`func`, `shift`) |
| `flow/` | the flow configuration and its hook scripts, by stage |
| `scripts/` | the project's own checks and reports of the placed and routed design |
| `signoff/` | the sign-off configuration, the specification's limits and the pending list |

## Tools

The project needs the `signoff` command, which is its sign-off, and OpenROAD with OpenROAD-flow-scripts
(`FLOW_HOME`), Yosys with `read_slang`, Icarus Verilog, Verilator, KLayout, rumur and Python 3.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command that CI runs: sign-off of the lock, design, bench, coverage and mutants, the model's arithmetic check and the four-state simulation, beside the flow through placement, the early sign-off run and the floorplan check |
| `make signoff` | the flow from RTL to GDS, then the whole `signoff run`, the scan shift simulation, the four-state simulation and the own layout, clock and floorplan checks |
| `make model` | the Murphi models (not in CI) |
| `make units`, `make fma` | the unit benches |

`build/` holds every result and may be a link to a cache folder.
