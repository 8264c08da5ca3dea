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

The figures below come from the run of the frozen RTL at commit 4550c77 with the flow and ECO of commit
ab1af0f (record `runs/run3.rst`). The whole `signoff run` gave `SIGNOFF OPEN`: 28 checks passed, record included,
and electrical failed, which `tb/pending` lists. The block is not signed off. The RTL was frozen at e4d6f73; the one change since, packed job
records in `rop_issue`, was made for the sign-off rtl check and is named in its commit.

| target | specification | measured | source |
|---|---|---|---|
| `core_clk` at SS, setup | 1.111 ns, slack at least 0 | +8.6 ps (+4.29 ns in `shift`) | sign-off slack |
| hold at FF | slack at least 0 | +1.9 ps | sign-off slack |
| cells | at most 104,000 | 92,059 synthesized, 84,606 logic | sign-off size |
| throughput | at least 0.99 of peak | 1.00 (500 pixels a kilocycle at 4 lanes) | sign-off bench, goals |
| die aspect | at most 1.2 | 1.104 (192.024 x 173.88 um) | sign-off goals |
| IR drop | at most 3% | 1.74% VDD, 2.33% VSS | sign-off ir |
| power at TT, workload | reported | 69.9 mW | sign-off power |
| slew | at most 0.32 ns | 99 pins over at SS, up to 0.5085 ns (open) | sign-off electrical |
| no violation of a judged rule in 72 of 360 windows | clean | no violation of a judged rule in 72 of 360 windows | sign-off drc |
| RTL against netlist | proved | 7 of 7 items | sign-off rtl |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | sign-off mutants |
| coverage | 90% lines and branches | 99.5% lines, 98.2% branches | sign-off coverage |
| SLVT share | at most 25% of cells | 12.9% | `scripts/check_layout.tcl` |
| signal layers | M1 to M7 | M1 to M7 | `scripts/check_layout.tcl` |
| utilization of the free area | 48% | 47.9% | `scripts/check_floorplan.tcl` |
| pin sides, macro orientation, keep-outs, channels | as planned | all pass | `scripts/check_floorplan.tcl` |
| scan chains | 8, equal within one flop | 1,611 and 1,612 | `scripts/check_floorplan.tcl` |
| scan shift | every chain shifts intact | pass, and a wrong length fails | `tests/scan/run.sh` |
| no unknown control output after reset | pass | 8 of 8 outputs | `tests/xprop/run.sh` |
| `core_clk` skew | 60 ps SS, 40 ps FF | 55.7 ps SS, 62.6 ps FF | `scripts/check_clock.tcl` |
| `core_clk` insertion | 400 ps SS, 250 ps FF | 398.0 ps SS, 246.8 ps FF | `scripts/check_clock.tcl` |
| `cfg_clk` against `core_clk` | 30 ps SS, 20 ps FF | 16.5 ps SS, 5.9 ps FF | `scripts/check_clock.tcl` |
| dependent-blend bound | 6 cycles | held in every bench run (RTL assertion) | sign-off bench |

Closed:

- Specification, interface and review table; protocol models; reference model with its exact check; RTL at
  full size with `LANES` 4 (3 and 5 also pass the bench); testbench of twelve runs; constraints for `func` and
  `shift`; CI.
- Scan: eight chains stitched by placement with one lockup latch, and the scan shift simulation.
- Clock tree with `cfg_clk` aligned by root delay and timing repaired on the re-read constraints.
- Routing with no overflow and no router no violation of a judged rule in 72 of 360 windows; GDS; a whole sign-off run (`runs/run3.rst`).
- RTL freeze, the outline at freeze, and coverage and mutants in CI.

Open:

- Slew: one inverter of a tie cell in `rop_operand_net` drives 36 loads at 0.51 ns against 0.32 ns, and 10
  pins reach 0.324 ns at FF (`tb/pending`). The rerouting ECO (`flow/eco_reroute.tcl`) that replaces
  such drivers with tie cells stopped in detailed routing with open nets, and is outside the chain.
- `core_clk` skew at FF is 62.6 ps against the specification's 40 ps. The long branch wires of the lane trees
  balance at SS and not at FF (`runs/run1.rst`).
- `make signoff` was run as its stages in order on this checkout, not as one command from a clean checkout.
- The deck of the sign-off command runs on 72 of the 360 windows that it draws.
- Bench weaknesses and mutant survivors are listed in `tb/pending`: issue timing is checked only as
  throughput, and two control mutants cannot be reached with `test_mode` held at 0 or at four lanes.
- The Murphi models run outside CI (`make model`).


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
