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

The figures below come from one uninterrupted `make signoff` in a clean checkout of commit cf1ff82: the frozen
RTL of commit 4550c77 on the frozen outline, built from synthesis to GDS, then the whole `signoff run
--record` and the project's own checks (record `runs/run5.rst`). Sign-off gave `SIGNOFF PASS rop_slice: 27
passed`, and every figure it wrote equals that of the run before (`runs/run4.rst`). Of the own checks, only
the `core_clk` skew at FF misses its target (below). The RTL was frozen at e4d6f73; the one change since,
packed job records in `rop_issue`, was made for the sign-off rtl check and is named in its commit. The
testbench has grown since cf1ff82 (commits e033e73 and 3c86c3e), and where its figures differ, the table
gives those of the CI run of commit c766f85 too.

| target | specification | measured | source |
|---|---|---|---|
| `core_clk` at SS, setup | 1.111 ns, slack at least 0 | +6.35 ps (+4.31 ns in `shift`) | sign-off slack |
| hold at FF | slack at least 0 | +5.2 ps | sign-off slack |
| cells | at most 104,000 | 92,059 synthesized, 84,606 logic | sign-off size |
| throughput | at least 0.99 of peak | 1.00 (500 pixels a kilocycle at 4 lanes) | sign-off bench, goals |
| die aspect | at most 1.2 | 1.104 (192.024 x 173.88 um) | sign-off goals |
| IR drop | at most 3% | 1.68% VDD, 2.29% VSS | sign-off ir |
| power at TT, workload | reported | 69.8 mW | sign-off power |
| slew | at most 0.32 ns | 0 pins over; worst 0.3171 ns at SS, 0.2991 ns at FF | sign-off electrical |
| layout rules | clean | no violation of a judged rule in the 72 of 360 windows that the deck drew | sign-off drc |
| RTL against netlist | proved | 7 of 7 items | sign-off rtl |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20; 19 of 20 with the bench of c766f85 (CI) | sign-off mutants |
| coverage | 90% lines and branches | 99.5% lines, 98.2% branches; 98.7% branches with the bench of c766f85 (CI) | sign-off coverage |
| SLVT share | at most 25% of cells | 13.0% (12,782 of 98,647) | `scripts/check_layout.tcl` |
| signal layers | M1 to M7 | M1 to M7 | `scripts/check_layout.tcl` |
| utilization of the free area | 48% | 47.9% | `scripts/check_floorplan.tcl` |
| pin sides, macro orientation, keep-outs, channels | as planned | all pass | `scripts/check_floorplan.tcl` |
| scan chains | 8, equal within one flop | 1,611 and 1,612 | `scripts/check_floorplan.tcl` |
| scan shift | every chain shifts intact | pass, and a wrong length fails | `tests/scan/run.sh` |
| no unknown control output after reset | pass | 8 of 8 outputs | `tests/xprop/run.sh` |
| `core_clk` skew | 60 ps SS, 40 ps FF | 51.9 ps SS, 45.3 ps FF (open) | `scripts/check_clock.tcl` |
| `core_clk` insertion | 400 ps SS, 250 ps FF | 391.6 ps SS, 233.2 ps FF | `scripts/check_clock.tcl` |
| `cfg_clk` against `core_clk` | 30 ps SS, 20 ps FF | 26.9 ps SS, 10.6 ps FF | `scripts/check_clock.tcl` |
| dependent-blend bound | 6 cycles | held in every bench run (RTL assertion) | sign-off bench |

Closed:

- Specification, interface and review table; protocol models; reference model with its exact check; RTL at
  full size with `LANES` 4 (3 and 5 also pass the bench); testbench of twelve runs; constraints for `func` and
  `shift`; CI.
- Scan: eight chains stitched by placement with one lockup latch, and the scan shift simulation.
- Clock tree with `cfg_clk` aligned by root delay and timing repaired on the re-read constraints.
- Routing with no overflow and no violation left by the router; GDS; whole sign-off runs (`runs/run3.rst`,
  `runs/run4.rst`, `runs/run5.rst`), the last two with `SIGNOFF PASS`, 27 checks passed.
- `make signoff` as one command from a clean checkout (`runs/run5.rst`), with every stage repeating the run
  before exactly. Its detailed routing took 112 minutes, as in run4 (115), against 41 in run3: every stage,
  one-thread synthesis included, took 2.4 to 2.8 times as long as in run3, so the time is the machine's.
- The ECO stage's hold pass slows SLVT cells to their LVT twins. It had swapped to RVT, whose masters the
  database lacks, and crashed the timer once it found a path; with a 10 ps margin on the run4 database it
  swapped 2 cells and finished. In the runs it found no path within its 1 ps margin.
- The test-mode reset bypass and the issue timing at the quad and fill ports are checked by the bench, and
  CI runs the Murphi models. A CI run of commit c766f85 in a fresh clone with an empty HOME passed every step
  in 37 minutes while `make signoff` shared the machine.
- Slew: inverters and buffers of constants become tie cells at their loads on the floorplan
  (`flow/constant_drivers.tcl`), and sign-off finds no slew, capacitance or fanout violation.
- RTL freeze, the outline at freeze, and coverage and mutants in CI.

Open:

- `core_clk` skew at FF is 45.3 ps against the specification's 40 ps. The registers alone spread over 41.4 ps
  at FF: the latest sit in lane 0 behind branch nets of its gated tree that drive up to 19 leaf buffers over
  94 um of wire, and the SRAM pins come 4 ps before the earliest register (`runs/clock.rst`). Two
  sink-clustering trials judged at global route made the spread worse (68.5 and 74.0 ps against 48.7), and
  no change was taken.
- The ECO stage of commit a1c90a8 has run only on the run4 database with a 10 ps margin, not yet within a
  whole `make signoff`.
- The deck of the sign-off command runs on 72 of the 360 windows that it draws, and 16 of 40,731 compare
  points of the rtl check rest on random simulation, not on proof.
- Bench weaknesses and mutant survivors are listed in `tb/pending`: a pixel held too long is seen only where
  the hold backs up to a port, one control mutant opens the lane 2 clock gate in idle cycles and changes
  nothing that is read, and two RTL assertions can fire before reset from a random start.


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
| `make ci` | the test command that CI runs: sign-off of the lock, design, bench, coverage and mutants, the model's arithmetic check, the four-state simulation and the Murphi models, beside the flow through placement, the early sign-off run and the floorplan check |
| `make signoff` | the flow from RTL to GDS, then the whole `signoff run`, the scan shift simulation, the four-state simulation and the own layout, clock and floorplan checks |
| `make model` | the Murphi models |
| `make units`, `make fma` | the unit benches |

`build/` holds every result and may be a link to a cache folder.
