# Corncrake-ROP

`rop_slice` is the FP16/FP32 color blend slice of a GPU render backend. It takes 2x2 quads of FP32 source
colors, blends them in three blend lanes into one render-target tile held in eight `fakeram_256x64` banks, and
loads and writes back the tile through a fill port and an evict port. Blend state is programmed through an
AXI4-Lite register port on `cfg_clk`. The slice is one flat ASAP7 block at 900 MHz (`core_clk`, 1.111 ns) at
SS, and the GPU carries 32 of them.

![routed rop_slice](runs/layout.png)

The specification, the interface, the integration notes for the GPU top and the design review table are in
`doc/`. The run records are in `runs/`, with their table in `runs/index.rst`.

## Release 1.0

Release 1.0 is commit c7f6778 (`runs/release.rst`). Its layout is run8's, built by `make signoff` in a clean
clone of commit fc3b1a7 with an empty build folder. That command gave `SIGNOFF FAIL` on one item, the pending
row of run7's slew misses with no miss left under it, and all 8 own checks of the layout passed. The row was
removed and the clone fast-forwarded to c7f6778, which changes no file that the flow reads, and
`signoff run signoff/rop_slice.toml --release` gave `SIGNOFF PASS rop_slice: 29 passed; not applicable:
frozen, antenna, rebuilt, levels, faults`. The target table below is that of run8, and the release run read
the same figures.

The views (GDS, LEF abstract, SS and FF timing models, scan-inserted netlist, SPEF, resolved `func` and `shift`
constraints, and the reference model's sources) are written by `make signoff` into `build/views` and checked
there by `make views-check`. They are not committed: `make signoff` rebuilds them from an empty build folder,
and `make views` from a finished flow. A whole `make signoff` from a clean clone of commit a1f6a22, which has
the row removed from the start, then gave `SIGNOFF PASS rop_slice: 28 passed` and `9 passed, 0 failed` for the
whole command, with the same figures as run8 (run9, `runs/run9.rst`). The open items are listed at the end of
the status below.

## Status

`LANES` is 3, the count whose first synthesis came nearest the planned size (91,859 cells, against 92,059 at
4 and 148,445 at 5, `runs/synthesis.rst`). The RTL and the outline were frozen again at that count (commits
768a917 and 984decb), on an outline of 190.296 x 173.88 um (`runs/lanes3.rst`).

The layout figures below come from one uninterrupted `make signoff` in a clean clone of commit fc3b1a7
(`runs/run8.rst`). It gave `SIGNOFF FAIL rop_slice: 26 passed; failed: electrical`, and the one failed item is
the pending row of the slew misses of run7, which had no miss left under it. The row was removed in commit
a1f6a22, which changes nothing else, so run8 itself is not signed off. Every own check of the layout passed,
and the views were built and passed their check. Run8 is the first whole run with the chain re-order fix and
with the split of nets of more than 64 loads after placement repair (`flow/wide_nets.tcl`), which took the slew
misses from 40 pins to none. Run9, the same flow in a clean clone of a1f6a22, gave the same layout and
figures and `SIGNOFF PASS` with every own check passing (`runs/run9.rst`), so the block is signed off at the
figures below.

| target | specification | measured | source |
|---|---|---|---|
| `core_clk` at SS, setup | 1.111 ns, slack at least 0 | +19.80 ps (+4.29 ns in `shift`) | sign-off slack |
| hold at FF | slack at least 0 | +1.64 ps | sign-off slack |
| cells | at most 104,000 | 87,604 synthesized, 80,674 logic | sign-off size |
| throughput | at least 0.99 of peak | 1.00 (375 pixels a kilocycle at 3 lanes) | sign-off bench, goals |
| die area | at most 33,390 um2 | 33,089 um2 | sign-off goals |
| die aspect | at most 1.2 | 1.094 (190.296 x 173.88 um) | sign-off goals |
| RTL against netlist | proved | 38,885 of 38,899 compare points proved, 14 of `issue.entry_late` over 20,000 random cycles; final netlist equal to the synthesized one | sign-off rtl, equiv |
| gate-level simulation | pass | pass, synthesized and final netlist | sign-off gatesim |
| IR drop | at most 3% | 1.88% VDD, 2.15% VSS (estimate, SRAM power from its typical view) | sign-off ir |
| power at TT, workload | reported | 66.39 mW (estimate, as above) | sign-off power |
| slew | at most 0.32 ns | met, worst 0.2766 ns at SS and 0.2743 ns at FF | sign-off electrical |
| clock slew | at most 60 ps | met | sign-off clocks |
| layout rules | clean | no violation of a judged rule in the 72 of 360 windows that the deck drew | sign-off drc |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | sign-off mutants |
| coverage | 90% lines and branches | 100% lines, 100% branches | sign-off coverage |
| `core_clk` skew | 60 ps SS, 40 ps FF | 51.4 ps SS, 37.9 ps FF | `scripts/check_clock.tcl` |
| `core_clk` insertion | 400 ps SS, 250 ps FF | 396.0 ps SS, 230.3 ps FF | `scripts/check_clock.tcl` |
| hold buffers | as few as the margin allows | 2,888, against 8,635 in run5 at LANES 4 | `runs/run8.rst` |
| own checks | pass | 8 passed, 1 failed in run8 (the sign-off run, on the pending row); 9 passed, 0 failed in run9 | `make signoff` |
| dependent-blend bound | 6 cycles | held in every bench run (RTL assertion) | sign-off bench |

Closed:

- A whole `make signoff` from a clean checkout that passes: run9 from commit a1f6a22 gave `SIGNOFF PASS` and
  every own check passed (`runs/run9.rst`), repeating run8's layout and figures.
- Lane count by the sizing rule, with per-unit tables at 3, 4 and 5 lanes, and the planned size corrected in
  the specification (88,000 cells after the `rop_issue` timing changes).
- Outline derived again from the LANES 3 placed area, judged at placement and global route with no overflow.
- Clock tree: branch buffers moved to the centroid of their loads and `ICGx2` bank gates with delay stages
  ahead of them (`runs/clock.rst`). In run7 and run8 every own clock check passed at both corners, with the lockup latch
  beside the flop that launches into it. A root buffer at the `core_clk` pin was tried and not taken.
- Slew: nets of more than 64 loads are split by position after placement repair (`flow/wide_nets.tcl`, 55 nets
  and 94 buffers, at no cost in placement slack). Run8 has no pin over 0.32 ns at any corner, against 40 at FF in
  run7 (`runs/run8.rst`).
- Chain re-order fault of run7: fixed in commit 0412467, held by the connection check, and run8 passed equiv,
  rtl, gatesim, power and IR drop with it.
- Hold buffers accounted by endpoint class and the two area figures explained (`runs/hold.rst`). Chains are
  re-ordered down the clock tree before the hold repair, with a margin of 14 ps. run8 has 2,888 hold buffers
  against 8,635 in run5, and +1.64 ps of hold at sign-off.
- Review cases of the fill wait behind single-pixel quads on one bank pair and of a format write during a fill
  stream, rows R16 and R17, each with a directed phase in the bench.
- Control mutant 90 (`entry_lane` written outside issue cycles) is caught by the rotation phase of the dependent
  run, in which dependents take their destinations from the lanes of producers at every channel rotation.
- Hand-off views: `make views` writes the GDS, a LEF abstract, SS and FF timing models, the scan-inserted
  netlist, SPEF and resolved constraints, and the model sources, and checks the timing model against the block
  (`runs/views.rst`). The integration notes are in `doc/integration.rst`, with the figures of run8
  (`scripts/integration_figures.tcl`, `scripts/signoff_figures.py`).
- Specification, interface and review table; protocol models and issue-pipeline models at 3 and 4 lanes;
  reference model with its exact check; RTL at full size (4 and 5 lanes also pass the bench); testbench of
  twelve runs; constraints for `func` and `shift`; CI.

Open:

- Hold at FF is met by 1.64 ps in run8, on a data input of SRAM bank 7, so the margin is thin.
- The deck of the sign-off command runs on 72 of the 360 windows that it draws.
- The Liberty model of the block carries no derates, because `write_timing_model` leaves them out: it
  reads up to 66.7 ps more slack at SS than the signed-off block on run8 (39.3 ps at FF), which a top that times the
  slice by that model has to add (`runs/views.rst`). The written `shift` constraints count from other registers
  than sign-off's, 1.4 ps apart, because OpenSTA with the kit's clock-gate model leaves the gated registers
  unclocked in shift.
- Bench weaknesses are listed in `tb/pending`: a lane clock gate held open in idle cycles changes nothing a port
  shows (a survivor of an earlier mutant draw), a pixel held too long is seen only where the hold backs up to a
  port, and two RTL assertions can fire before reset from a random start.


## Repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file (`rop_pkg` sets `LANES`) |
| `sim/` | simulation models of the kit cells and of the SRAM that the wrappers instantiate |
| `model/` | the reference model and its check against exact rational arithmetic |
| `tb/` | the testbench of `rop_slice` and the list of open items, bench weaknesses and sign-off misses alike (`tb/pending`) |
| `tests/` | unit benches, the four-state simulation, the scan shift simulation, test inputs in `tests/cases/` |
| `formal/` | the Murphi models of the messages and of the issue pipeline |
| `constraints/` | one SDC for each mode (`func`, `shift`) |
| `flow/` | the flow configuration and its hook scripts, by stage |
| `scripts/` | the project's own checks and reports of the placed and routed design |
| `signoff/` | the sign-off configuration and the specification's limits |

## Tools

The project needs the `signoff` command, which is its sign-off, and OpenROAD with OpenROAD-flow-scripts
(`FLOW_HOME`), Yosys with `read_slang`, Icarus Verilog, Verilator, KLayout, rumur and Python 3.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command that CI runs: sign-off of the lock, design, bench, coverage and mutants, the model's arithmetic check, the four-state simulation and the Murphi models, beside the flow through placement, the early sign-off run and the floorplan check |
| `make signoff` | the flow from RTL to GDS, then the whole `signoff run`, the scan shift simulation, the four-state simulation and the own layout, clock, floorplan and connection checks, and `make views` |
| `make views` | the hand-off views of the final layout in `build/views` (GDS, LEF abstract, netlist, parasitics, and at SS and FF the Liberty model and the resolved `func` and `shift` constraints, with the reference model's sources), then `make views-check`, which holds the abstract to the ports and pin sides and times the Liberty model against the block (`runs/views.rst`) |
| `make model` | the Murphi models |
| `make units`, `make fma` | the unit benches |

`build/` holds every result and may be a link to a cache folder.
