# Corncrake-ROP

`rop_slice` is the FP16/FP32 color blend slice of a GPU render backend. It takes 2x2 quads of FP32 source
colors, blends them in three blend lanes into one render-target tile held in eight `fakeram_256x64` banks, and
loads and writes back the tile through a fill port and an evict port. Blend state is programmed through an
AXI4-Lite register port on `cfg_clk`. The slice is one flat ASAP7 block at 900 MHz (`core_clk`, 1.111 ns) at
SS, and the GPU carries 32 of them.

![routed rop_slice](runs/layout.png)

The specification, the interface and the design review table are in `doc/`. The run records are in `runs/`,
with their table in `runs/index.rst`.

## Status

`LANES` is 3, the count whose first synthesis comes nearest the planned size (91,859 cells, against 92,059 at
4 and 148,445 at 5, `runs/synthesis.rst`). The RTL and the outline were frozen again at that count (commits
768a917 and 984decb), and the block is being laid out again on the outline of 190.296 x 173.88 um
(`runs/lanes3.rst`). No layout at LANES 3 has reached sign-off yet. The layout figures in the table are those of
the last whole run at LANES 4 (`runs/run5.rst`, commit cf1ff82, RTL 4550c77, outline 192.024 x 173.88 um,
`SIGNOFF PASS rop_slice: 27 passed`). The source figures are those of LANES 3: `make sign-lock` at commit
768a917, the bench and mutants again with the bench of commit 201fe8c, and the unit benches and four-state
simulation at commit 0c98edf.

| target | specification | measured | source |
|---|---|---|---|
| `core_clk` at SS, setup | 1.111 ns, slack at least 0 | LANES 4: +6.35 ps. LANES 3: +8.8 ps at the tree stage, no routed figure yet | sign-off slack; flow log |
| hold at FF | slack at least 0 | LANES 4: +5.2 ps | sign-off slack |
| cells | at most 104,000 | LANES 3: 87,612 synthesized (91,859 before the `rop_issue` timing changes) | synthesis |
| throughput | at least 0.99 of peak | 1.00 at LANES 3 (375 pixels a kilocycle) | sign-off bench, goals |
| die area | at most 33,390 um2 | LANES 3 outline: 33,089 um2 | `flow/config.mk` |
| die aspect | at most 1.2 | LANES 3 outline: 1.094 (190.296 x 173.88 um) | `scripts/check_floorplan.tcl` |
| IR drop | at most 3% | LANES 4: 1.68% VDD, 2.29% VSS | sign-off ir |
| power at TT, workload | reported | LANES 4: 69.8 mW | sign-off power |
| slew | at most 0.32 ns | LANES 4: worst 0.3171 ns at SS | sign-off electrical |
| mutants | 26 of 30, 14 of 20 in control | LANES 3: 30 of 30, 19 of 20 | sign-off mutants |
| coverage | 90% lines and branches | LANES 3: passed (`make sign-lock`) | sign-off coverage |
| `core_clk` skew | 60 ps SS, 40 ps FF | LANES 4: 51.9 ps SS, 45.3 ps FF (open). LANES 3 tree at global route: 55.1 ps SS, 39.2 ps FF | `scripts/check_clock.tcl`; `scripts/clock_stages.py` |
| hold buffers | as few as the margin allows | LANES 4: 8,635. LANES 3 tree stage: 2,569 with the chain re-order, 6,495 without | `runs/hold.rst`, `runs/lanes3.rst` |
| dependent-blend bound | 6 cycles | held in every bench run at LANES 3 (RTL assertion) | sign-off bench |

Closed:

- Specification, interface and review table, with rows for the fill wait behind single-pixel quads on one bank
  pair and for a format write during a fill stream (R16, R17), each with a directed run; protocol models and
  a model of the issue pipeline at LANES 3 beside the LANES 4 one; reference model with its exact check; RTL
  at full size with `LANES` 3 (4 and 5 also pass the bench); testbench of twelve runs; constraints for
  `func` and `shift`; CI.
- Lane count by the sizing rule, with per-unit tables at 3, 4 and 5 lanes and the planned size corrected in
  the specification.
- LANES 4: whole runs with `SIGNOFF PASS` (`runs/run4.rst`, `runs/run5.rst`), `make signoff` as one command
  from a clean checkout.
- Hold buffers accounted by endpoint class, and the two area figures explained (`runs/hold.rst`). Chains are
  re-ordered down the clock tree before the hold repair, and the hold margin is 14 ps from the measured loss.
- Clock tree: branch buffers at the centroid of their loads, `ICGx2` bank gates with delay stages ahead of
  them (`runs/clock.rst`).

Open:

- The whole run at LANES 3 (`make signoff` from a clean checkout of commit 3e5bffd) is in progress. Its
  lockup latch is still clocked from its old leaf, fixed in commit 345484c after the run started.
- Setup at LANES 3. The job packing of `rop_issue` added paths that started 100 ps short at the tree stage,
  and the first LANES 3 layout ended global routing at -12.4 ps. Three timing changes to `rop_issue` (commits
  8e833a2, 3d9532d, b7dd7b0, proved equivalent by Yosys and passing the bench at 3 and 4 lanes) brought a run
  from synthesis to +10.8 ps at the end of global routing (`runs/lanes3.rst`). They have not yet been routed
  in detail or signed off, and the whole run below predates them.
- The deck of the sign-off command runs on 72 of the 360 windows that it draws, and 16 of 40,731 compare
  points of the rtl check rested on random simulation at LANES 4.
- Bench weaknesses and mutant survivors are listed in `tb/pending`: a pixel held too long is seen only where
  the hold backs up to a port, one control mutant opens the lane 2 clock gate in idle cycles and changes
  nothing that a port shows, and two RTL assertions can fire before reset from a random start.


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
