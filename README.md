# Corncrake-ROP

`rop_slice` is the FP16/FP32 color blend slice of a GPU render backend. It takes 2x2 quads of FP32 source
colors, blends them in three blend lanes into one render-target tile held in eight `fakeram_256x64` banks, and
loads and writes back the tile through a fill port and an evict port. Blend state is programmed through an
AXI4-Lite register port on `cfg_clk`. The slice is one flat ASAP7 block at 900 MHz (`core_clk`, 1.111 ns) at
SS, and the GPU carries 32 of them.

![rop_slice with the spare cells of release 1.4 marked: logic clusters in green, fast sets of the lanes in yellow](runs/spare.png)

The specification, the interface, the integration notes for the GPU top and the design review table are in
`doc/`. The run records are in `runs/`, with their table in `runs/index.rst`.

## Release 1.4

Release 1.4 is commit 52af6aa (`runs/spare.rst`), the one that its release run ran on. It adds spare cells to release 1.3's layout, so that a later change of function can be made in metal
alone, and keeps release 1.2's function, RTL, bench and model. `make eco-spare` runs `flow/spare_eco.tcl` in the
flow variant `spare` on release 1.3's routed database: it places a logic cluster (15 LVT spares of 14 kinds,
the design's own scan flop among them) in every square of an 8 x 8 grid over the core that holds a logic cell,
and a fast set (5 SLVT spares for the lanes' dependent-blend loop) in every quarter of a square that holds a lane
cell, in free rows where fill and decap stood, with every other cell fixed. Each spare's inputs are tied to its
cluster's `TIELOx1` and its outputs are open, so a spare flop is no clock sink and no spare is on a scan chain.
The script routes the 161 tie nets incrementally and fills again. The plan, the four fixes that it is sized for,
its reach (26 um to a logic cluster from every logic cell, 13 um to a fast set from every lane cell) and the
cost of a loop fix are the specification's Spare cells section, and the integration notes say how a metal fix
uses the spares (`doc/integration.rst`, Spare cells). The views list them in `rop_slice_spares.txt`.

On the ECO's layout, `signoff run signoff/rop_slice_spare.toml --record` gave `SIGNOFF PASS rop_slice-spare: 29
passed; not applicable: antenna, rebuilt, levels, faults, record`, with the frozen check (0 changes in ports,
pins, pin order, outline, placement, clock tree and logic, the prefix `spare_` excepted) and every goal passed.
Every own check passed on it: scan shift (8 chains), the four-state simulation, the layout, clock (SS and FF),
floorplan (with the spares held to the plan) and connection checks (against release 1.3's layout, the spare
prefix the only exception), and `make views` with its check. The figures below are those of that run, whose
records are commit 52af6aa (`runs/spare.rst`). At that commit, `signoff run signoff/rop_slice_spare.toml
--release` gave `SIGNOFF PASS rop_slice-spare: 30 passed; not applicable: antenna, rebuilt, levels, faults`,
the lock and record checks among them, and CI (`.ci/run`) passed on a fresh clone of it with no HOME (15 of 15
steps, 12.6 minutes). The ECO took 37 minutes, and a repeat of it from the same start wrote the same DEF,
netlist and SPEF, and a GDS that differs only in its date records. In the same build folder, at commit 3f56c41, `signoff run
signoff/rop_slice_power.toml` on release 1.3's layout, which the ECO starts from, gave `SIGNOFF PASS
rop_slice-power: 30 passed; not applicable: antenna, rebuilt, levels, faults`. `rop_slice` and
`rop_slice-minmax`, whose layouts and configurations release 1.4 keeps, passed again with 29 and 30 in the
`make signoff` below.

| target | specification | release 1.4 (spare ECO) | release 1.3 | source |
|---|---|---|---|---|
| spare cells | a logic cluster in every square and a fast set in every lane quarter of the grid | 1,435 spares and 161 ties in 63 logic clusters and 98 fast sets, 1.8% of 80,967 logic cells | none | `flow/spare_eco.tcl` |
| reach to a logic cluster, to a fast set | 26 um, 13 um | 23.9 um, 11.9 um | n/a | `scripts/check_floorplan.tcl` |
| ECO cells added, removed, resized, moved; nets routed again | goals 3,200, 0, 0, 0; 480 | 1,596, 0, 0, 0; 446 | n/a | sign-off frozen, goals |
| frozen ports, pins, pin order, outline, placement, clock tree, logic | 0 changes | 0 changes, the spares excepted | n/a | sign-off frozen |
| workload power at TT | goal at most 65.0 mW | 63.51 mW (estimate) | 63.50 mW | sign-off power, goals |
| clock network, sequential, combinational power; leakage | reported | 7.16, 15.18, 12.00 mW; 1.154 mW | 7.16, 15.18, 12.00; 1.149 mW | sign-off power |
| `core_clk` at SS, setup | 1.111 ns, slack at least 0 | +11.05 ps | +10.72 ps | sign-off slack |
| hold at FF, func and shift | slack at least 0 | +6.09 ps | +5.40 ps | sign-off slack |
| hold at the SRAM inputs, FF | 20 ps margin in the flow | +23.43 ps (estimate) | +23.39 ps (estimate) | `scripts/hold_slacks.tcl` |
| slew | at most 0.32 ns | 0.2694 ns at SS, 0.2770 ns at FF | 0.2694, 0.2765 ns | sign-off electrical |
| clock slew at register pins | at most 60 ps | 40.3 ps at TT | 40.3 ps | sign-off clocks |
| `core_clk` skew | 60 ps SS, 40 ps FF | 45.7 ps, 32.2 ps | 46.0, 32.4 ps | `scripts/check_clock.tcl` |
| `core_clk` insertion | 400 ps SS, 250 ps FF | 395.7 ps, 229.2 ps | 395.7, 229.1 ps | `scripts/check_clock.tcl` |
| `cfg_clk` middle from `core_clk`'s | 30 ps SS, 20 ps FF | 29.9 ps, 13.8 ps | 29.9, 13.9 ps | `scripts/check_clock.tcl` |
| IR drop | at most 3% | 1.62% VDD, 1.99% VSS (estimate) | the same | sign-off ir |
| SLVT share | at most 25% | 1,636 of 91,388 cells, 1.8% | 1,146 of 89,953, 1.3% | `scripts/check_layout.tcl` |
| wire length | reported | 583,588 um | 582,731 um | sign-off |
| fill and decap given up | reported | 170.75 um2 of decap (0.71% of the free area) | n/a | `scripts/cell_area.tcl` |
| layout rules | clean | no violation in the 69 windows of the run, nor in 271 windows over 14 draws; 140 of the 150 windows with spares drawn | clean in 69 windows | sign-off drc |
| timing models | no port group more optimistic than the block by 10 ps | 7.99 ps at SS, 5.95 ps at FF | the same | `make views-check` |
| own checks | pass | 9 of 9 passed, one at a time | 9 passed | `make signoff-checks` steps |

`make signoff` ran in one piece on a clean clone of commit e263260 (release 1.4's sources and flow) with an
empty build folder and no HOME: 306 minutes, `signoff: 9 passed, 0 failed`, with `SIGNOFF PASS` for
`rop_slice` (29 passed), `rop_slice-minmax` (30), `rop_slice-power` (30) and `rop_slice-spare` (29), every own
check passing, and every figure of the spare run equal to the record (`runs/spare.rst`, `make signoff`). It
builds release 1.1's database, runs the three ECOs in turn and then the four sign-off runs one after another,
and its machine use peaked at 33.3 GB of 47 GB. In that clone and build folder, `signoff run
signoff/rop_slice_spare.toml --release` then gave `SIGNOFF PASS rop_slice-spare: 30 passed`.

## Release 1.3

Release 1.3 is commit b8ae68b (`runs/power.rst`), the one that its release run ran on. It lowers the workload
power at TT from 67.07 to 63.50 mW by an ECO on release 1.2's routed database, and keeps release 1.2's
function, RTL, bench and model: the frozen check holds ports, pins, pin order, outline, placement and logic.
`make eco-power` runs `flow/power_eco.tcl` in the flow variant `power`. Every cell keeps its origin, and no cell
is added. The leaf buffers of the `core_clk` tree go from `BUFx12f` to `BUFx4f` (or `BUFx6f` where their edge
is slow), within the start's arrival window at SS and FF, and the dummy loads that the tree builder hung on early
leaves go to `INVx1` or `BUFx2`, except where a leaf's sinks would then arrive early. SLVT logic cells with
40 ps of setup slack become their LVT twins before incremental routing starts, so that their wires stand, and
the drivers of three nets of the minmax cones near their slew limit grow or take their SLVT twin. The
`cfg_clk` tree, the branch buffers, the clock gates and the SRAM clock stages keep their cells.

`signoff run signoff/rop_slice_power.toml --record` on the ECO's layout gave `SIGNOFF PASS rop_slice-power: 29
passed; not applicable: antenna, rebuilt, levels, faults, record`, with the frozen check (0 changes in ports,
pins, pin order, outline, placement and logic) and every goal passed. In the same build folder, which started
empty at commit db01043, `make eco-minmax` had rebuilt releases 1.1 and 1.2, and `signoff run` gave `SIGNOFF PASS
rop_slice: 29 passed` and `SIGNOFF PASS rop_slice-minmax: 30 passed` on them, with the figures of their READMEs.
Every own check passed on the ECO's layout: scan shift (8 chains, 1,027 bits), the four-state simulation, the
layout, clock (SS and FF), floorplan and connection checks (no exception, 0 cells with other data sources), and
`make views` with its check (within 7.99 ps at SS and 5.95 ps at FF). At commit b8ae68b, `signoff run
signoff/rop_slice_power.toml --release` gave `SIGNOFF PASS rop_slice-power: 30 passed; not applicable: antenna,
rebuilt, levels, faults`, the lock and record checks among them, and CI (`.ci/run`) passed on a fresh clone of
commit 662f455, whose flow and checks are those of the release (14 of 14 steps, 13.1 minutes). `make signoff`
was not run in one piece for release 1.3: the ECO ran four times in that build folder at later commits, and the
three sign-off runs ran one after another (`runs/power.rst`). A later `make signoff` from a clean clone of
commit b7868ae rebuilt releases 1.1 to 1.3 in 227 minutes with every figure below equal, and failed only where
the kernel stopped a routing tile for memory with its three sign-off runs side by side and no flow beside them
(`runs/power.rst`, correction). The figures below are those of the
`--record` run on the release layout.

| target | specification | release 1.3 (power ECO) | release 1.2 | source |
|---|---|---|---|---|
| workload power at TT | goal at most 65.0 mW | 63.50 mW (estimate) | 67.07 mW | sign-off power, goals |
| clock network, sequential, combinational power | reported | 7.16, 15.18, 12.00 mW | 10.36, 15.07, 12.47 mW | sign-off power |
| leakage | reported | 1.15 mW | 1.25 mW | sign-off power |
| `core_clk` at SS, setup | 1.111 ns, slack at least 0 | +10.72 ps | +17.36 ps | sign-off slack |
| hold at FF, func and shift | slack at least 0 | +5.40 ps | +5.55 ps | sign-off slack |
| hold at the SRAM inputs, FF | 20 ps margin in the flow | +23.39 ps (estimate) | +23.70 ps (estimate) | `scripts/hold_slacks.tcl` |
| ECO cells resized, added, moved; nets routed again | goals 21,000, 50, 0; 2,200 | 10,478, 0, 0; 850 | n/a | sign-off frozen, goals |
| frozen ports, pins, pin order, outline, placement, logic | 0 changes | 0 changes | n/a | sign-off frozen |
| netlist against its synthesis | proved | proved (release 1.2's synthesis) | proved | sign-off equiv |
| slew | at most 0.32 ns | 0.2694 ns at SS, 0.2765 ns at FF | 0.3109, 0.2765 ns | sign-off electrical |
| clock slew at register pins | at most 60 ps | 40.3 ps at TT | 26.0 ps | sign-off clocks |
| `core_clk` skew | 60 ps SS, 40 ps FF | 46.0 ps, 32.4 ps | 47.9, 38.9 ps | `scripts/check_clock.tcl` |
| `core_clk` insertion | 400 ps SS, 250 ps FF | 395.7 ps, 229.1 ps | 399.8, 235.7 ps | `scripts/check_clock.tcl` |
| `cfg_clk` middle from `core_clk`'s | 30 ps SS, 20 ps FF | 29.9 ps, 13.9 ps | 26.9, 10.8 ps | `scripts/check_clock.tcl` |
| IR drop | at most 3% | 1.62% VDD, 1.99% VSS (estimate) | 1.66%, 2.06% | sign-off ir |
| SLVT share | at most 25% | 1,146 of 89,953 cells, 1.3% | 10,670, 11.9% | `scripts/check_layout.tcl` |
| wire length | reported | 582,731 um | 582,686 um | sign-off |
| layout rules | clean | no violation in the 69 windows of the run | clean | sign-off drc |
| hold buffers added | where a resize needs them | 0 | n/a | `flow/power_eco.tcl` |
| timing models | no port group more optimistic than the block by 10 ps | 7.99 ps at SS, 5.95 ps at FF | 8.00, 5.95 ps | `make views-check` |
| own checks | pass | 9 passed, 0 failed | 9 passed | `make signoff-checks` steps |

The ECO's own goals, set from the estimate before the routed run, are `power_mw` at most 65.0, cells resized at
most 21,000, added at most 50, moved 0 and nets routed again at most 2,200 (`signoff/rop_slice_power.toml`).
Three attempts preceded the release layout. The second met the power goal at 63.51 mW and failed the goal on
nets routed again (19,288), because its threshold swaps sent their nets to the router, and the third missed
setup by 2.40 ps at SS, because its rule for launching leaves never fired (`runs/power.rst`).

Release 1.3 is rebuilt by `make signoff` in a clean clone of commit b8ae68b with an empty build folder, which
rebuilds releases 1.1 and 1.2 and runs both ECOs, then `signoff run signoff/rop_slice_power.toml --release`.

## Release 1.2

Release 1.2 is commit 2d4116b (`runs/minmax.rst`), the one that its release run ran on. It changes the Min and Max blend operations to
minimumNumber and maximumNumber of IEEE 754-2019: when exactly one of p and d is a NaN, of any kind, the
result is the other operand bit for bit, and only two NaNs give the canonical NaN. Release 1.1 gave the
canonical NaN whenever either operand was a NaN. Every other rule is unchanged, and clamp still stores +0 for a
NaN result (the specification's Blend passes section, with a table of worked cases).

Release 1.1's layout is frozen, so the change is an ECO on its routed database. The RTL, bench, model and lane
test changes are patches in `eco/minmax/`, which `make minmax-source` applies to a copy in `build/minmax/source`,
so the checkout still builds release 1.1. `make eco-minmax` synthesises the patched copy with the flow's
settings, finds the 96 registers whose next state changes (`f1_special_value` of the three lanes), copies their
new cones into release 1.1's `6_final.odb`, removes the old cones, places the new cells with every other cell
locked, routes the touched nets and fills, in the flow variant `minmax`. The ECO added 1,388 cells, removed 619
and moved none, and took 34 minutes against 86 for the base flow from a clean build folder.

`make signoff` ran in a clean clone with an empty build folder (`runs/minmax.rst` gives how): it rebuilt
release 1.1's database, identical to run10's, ran the ECO, and gave `SIGNOFF PASS rop_slice: 29 passed` and `SIGNOFF PASS rop_slice-minmax: 29 passed; not applicable: antenna, rebuilt, levels, faults, record`, and every own check passed on the ECO's layout (`9 passed, 0 failed`).
At commit 2d4116b, `signoff run signoff/rop_slice_minmax.toml --release` with that clone's build folder gave
`SIGNOFF PASS rop_slice-minmax: 30 passed`, the lock and record checks among them, and CI passed on a fresh
clone (29.1 minutes). Release 1.2 is rebuilt by `make signoff` in a clean clone of commit 2d4116b with an empty
build folder, then `signoff run signoff/rop_slice_minmax.toml --release`. The figures below are those of that run.

| target | specification | release 1.2 (ECO) | release 1.1 (run10) | source |
|---|---|---|---|---|
| `core_clk` at SS, setup | 1.111 ns, slack at least 0 | +17.36 ps | +17.73 ps | sign-off slack |
| hold at FF | slack at least 0 | +5.55 ps (`scan_in[6]` to a scan input) | +5.05 ps | sign-off slack |
| ECO cells added, removed, moved | goals 2,800, 1,250, 0 | 1,388, 619, 0 (1,918 nets touched, 2,723 routed again) | n/a | sign-off frozen, goals |
| frozen ports, pins, pin order, outline, clock tree, placement | 0 changes | 0 changes, the 619 removed cells listed | n/a | sign-off frozen |
| netlist against its synthesis | proved | 12,632 of 12,632 registers | proved | sign-off equiv |
| RTL against netlist | proved | 12,799 of 12,813 registers proved, 14 over 20,000 random cycles | 14 on random cycles | sign-off rtl |
| gate-level simulation | pass | pass, synthesized and final netlist | pass | sign-off gatesim |
| cells | at most 104,000 | 87,866 synthesized, 80,922 logic | 87,604, 80,674 | sign-off size |
| throughput | at least 0.99 of peak | 1.00 | 1.00 | sign-off bench, goals |
| die area and aspect | at most 32,250 um2, 1.2 | 32,140 um2, 1.063 | the same | sign-off goals |
| IR drop | at most 3% | 1.66% VDD, 2.06% VSS (estimate) | 1.65%, 2.06% | sign-off ir |
| power at TT, workload | reported | 67.07 mW (estimate) | 66.76 mW | sign-off power |
| slew | at most 0.32 ns | 0.3109 ns at SS (a new cell), 0.2765 ns at FF | 0.2692, 0.2765 ns | sign-off electrical |
| wire length | reported | 582,686 um | 572,503 um | sign-off |
| layout rules | clean | no violation in the 69 windows of the run, nor in 246 over nine draws; 26 of the 30 windows with new cells drawn | clean in 274 windows | sign-off drc |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | the same | sign-off mutants |
| coverage | 90% lines and branches | 100%, 100% | the same | sign-off coverage |
| `core_clk` skew | 60 ps SS, 40 ps FF | 47.9 ps, 38.9 ps | 47.5, 38.8 ps | `scripts/check_clock.tcl` |
| `core_clk` insertion | 400 ps SS, 250 ps FF | 399.8 ps, 235.7 ps | 399.3, 235.5 ps | `scripts/check_clock.tcl` |
| timing models | no port group more optimistic than the block by 10 ps | 8.00 ps at SS, 5.95 ps at FF | 2.80, 5.66 ps (load counted twice) | `make views-check` |
| own checks | pass | 9 passed, 0 failed | 9 passed | `make signoff` |

The ECO's own goals, set from the estimate before the run, are cells added at most 2,800, removed at most
1,250, moved 0 and nets routed again at most 6,000 (`signoff/rop_slice_minmax.toml`).

## Release 1.1

Release 1.1 is commit 8e33728 (`runs/release11.rst`), the one that the release run below ran on. It keeps
the RTL of release 1.0 and sizes the outline again from the placed area of that netlist at 48% of the free
area: 184.842 x 173.88 um, 32,140 um2, where release 1.0 had 190.296 x 173.88 um and 33,089 um2
(`runs/outline11.rst`, and the specification's Outline section). The width came out of the east strip, and the
banks kept their places. The release also repairs the SRAM inputs to 20 ps more hold than the constraints ask,
and delivers timing models that carry the block's derates.

Its layout is run10's, built by `make signoff` in a clean clone of commit 88524fc with an empty build folder
(`runs/run10.rst`). That command gave `SIGNOFF PASS rop_slice: 28 passed` and `9 passed, 0 failed` for the whole
command. The commits after 88524fc change no file that the flow reads, only the views, the documents and the
records. On run10's database, `make views` at the release commit wrote the derated models and passed its check,
and `signoff run signoff/rop_slice.toml --release` at the release commit gave `SIGNOFF PASS rop_slice: 29
passed; not applicable: frozen, antenna, rebuilt, levels, faults`, the lock and record checks among them. CI
(`.ci/run`) passed on a fresh clone of the release commit.

Release 1.1 is rebuilt by `make signoff` in a clean clone of commit 8e33728 with an empty build folder. At later
commits `make eco` rebuilds the same database, which release 1.2 starts from.

The figures below are those of run10, and the release run read the same.

| target | specification | measured | source |
|---|---|---|---|
| `core_clk` at SS, setup | 1.111 ns, slack at least 0 | +17.73 ps (+4.32 ns in `shift`) | sign-off slack |
| hold at FF | slack at least 0 | +5.05 ps (`scan_in[6]` to a scan input) | sign-off slack |
| hold at the SRAM inputs, FF | slack at least 0 | +26.04 ps (estimate, typical-only SRAM view) | `runs/run10.rst` |
| cells | at most 104,000 | 87,604 synthesized, 80,674 logic | sign-off size |
| throughput | at least 0.99 of peak | 1.00 (375 pixels a kilocycle at 3 lanes) | sign-off bench, goals |
| die area | at most 32,250 um2 | 32,140 um2 | sign-off goals |
| die aspect | at most 1.2 | 1.063 (184.842 x 173.88 um) | sign-off goals |
| utilization of the free area | 48% | 47.96% (placed) | `scripts/check_floorplan.tcl` |
| RTL against netlist | proved | 38,885 of 38,899 compare points proved, 14 of `issue.entry_late` over 20,000 random cycles; final netlist equal to the synthesized one | sign-off rtl, equiv |
| gate-level simulation | pass | pass, synthesized and final netlist | sign-off gatesim |
| IR drop | at most 3% | 1.65% VDD, 2.06% VSS (estimate, SRAM power from its typical view) | sign-off ir |
| power at TT, workload | reported | 66.76 mW (estimate, as above) | sign-off power |
| slew | at most 0.32 ns | met, worst 0.2692 ns at SS and 0.2765 ns at FF | sign-off electrical |
| clock slew | at most 60 ps | met | sign-off clocks |
| layout rules | clean | no violation of a judged rule in the 69 of 342 windows of the release run, nor in 274 over 20 draws (`runs/release11.rst`) | sign-off drc |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | sign-off mutants |
| coverage | 90% lines and branches | 100% lines, 100% branches | sign-off coverage |
| `core_clk` skew | 60 ps SS, 40 ps FF | 47.5 ps SS, 38.8 ps FF | `scripts/check_clock.tcl` |
| `core_clk` insertion | 400 ps SS, 250 ps FF | 399.3 ps SS, 235.5 ps FF | `scripts/check_clock.tcl` |
| hold buffers | as few as the margin allows | 3,347, of which 882 end on SRAM inputs (412 in run8) | `runs/run10.rst` |
| timing models | no port group more optimistic than the block | within 2.80 ps at SS and 5.66 ps at FF (tolerance 10 ps) | `make views-check` |
| own checks | pass | 9 passed, 0 failed | `make signoff` |
| dependent-blend bound | 6 cycles | held in every bench run (RTL assertion) | sign-off bench |

Every hold figure at an SRAM pin rests on the SRAM's typical-only Liberty view and is an estimate. The flow
holds those pins 20 ps above the constraints (`flow/sram_hold_margin.tcl`, derived in the specification's
section on the hold margin at the SRAM inputs), which cost 470 hold buffers and 34.3 um2 against run9.

## Release 1.0

Release 1.0 is commit c7f6778 (`runs/release.rst`), on the layout of run8 (commit fc3b1a7), which run9 repeated
from commit a1f6a22 with `SIGNOFF PASS rop_slice: 28 passed`. It is rebuilt by `make signoff` in a clean clone
of commit a1f6a22 or c7f6778 with an empty build folder, and `signoff run signoff/rop_slice.toml --release` in
that clone. Its outline of 33,089 um2 is over the die limit of release 1.1, and its limits file differs from
the locked one, so a release run of it now would fail the lock item. That was not run again.

## Status

`LANES` is 3, the count whose first synthesis came nearest the planned size (91,859 cells, against 92,059 at
4 and 148,445 at 5, `runs/synthesis.rst`). The RTL is frozen as of commit 768a917 with the three timing changes
to `rop_issue` that followed, and the outline of release 1.1 is frozen as of commit 88524fc. The layout of
release 1.1 is frozen, and changes come as ECOs on the routed database, with their patches in `eco/` where
the sources change.

Closed:

- The specification and the interface state what the design does where they had it wrong or left it open:
  the fill beat behind a same-bank-pair stream (the fourth beat behind it taken within 2k(QUAD_DEPTH +
  ISSUE_DEPTH) + 14 cycles, 46, 30 and 38 at `LANES` 3, 4 and 5, and 16 cycles after a pixel on the beat's own
  word), the value that a slot stores with its reset state, a command that the core has taken when a
  configuration reset drops it, the banks across a format change, and the cycles of command requests, write
  responses, `axi_arready`, STATUS reads, quads with no covered pixel, the issue parity and the sequencer's
  credit, and the first issue cycle, the ready outputs and the first command request that the core sees
  after a core reset. The RTL, bench and layout are unchanged.
- Release 1.4, the spare ECO: 1,435 spares and 161 ties in 63 logic clusters and 98 fast sets, within 23.9 um
  of every logic cell and 11.9 um of every lane cell, with `SIGNOFF PASS rop_slice-spare` (frozen check and
  goals passed) and every own check passing on its layout, the figures of release 1.3 held (`runs/spare.rst`).
  The design review's rows R43 to R57 cover the plan, and the faults they found (spares without supplies,
  lane cells out of fast reach, the ID and STATUS recipes, the sticky flop's leaf, the loop cost, an
  `[[allow]]` that matched nothing) are mended.
- `make signoff` orders its sign-off runs by measured memory, after the last ECO and one after another, and
  ran in one piece from a clean clone in 306 minutes with all four configurations signed off. The Commands
  table gives each command of its release.
- Release 1.3, the power ECO: workload power at TT 63.50 mW against the goal of 65.0 (release 1.2: 67.07), with
  every limit of the lock and target of the specification held. The configuration's frozen check and ECO goals
  passed, releases 1.1 and 1.2 still pass, and every own check passed on the ECO's layout (`runs/power.rst`).
  The design review's rows R33 to R42 cover the plan and the second attempt, and the faults they found (nets
  routed again by the threshold swaps, the `cfg_clk` middle, the slack units of the threshold test) are mended.
- Release 1.2's worst slew at SS, 0.3109 ns on `eco_minmax_18/A1`, is back among the rest (0.2694 ns at SS, on a cell that release 1.1 already had at 0.2692 ns).
- CI runs release 1.1's sign-off of sources as three runs side by side and the early run beside legalization,
  and adds the lock of `rop_slice-power` (12.1 minutes on a fresh clone, against 31).
- Release 1.2, the minmax ECO: both configurations signed off, every own check passed on the ECO's layout, the
  frozen check and the ECO's goals passed (`runs/minmax.rst`). The patched bench fails on release 1.1's RTL and
  release 1.1's bench on the patched RTL, each run once. The design review's rows R18 to R32 cover the cases of
  the new rule, and the faults they found (the model and lane vectors, hold on the new cones) are mended.
- Timing models count every port's load once and carry the edge that the constraints' driver gives at each
  input, so a top that puts its own load on `core_clk` counts it once (`doc/integration.rst`, `runs/views.rst`).

- Release 1.1 at 32,140 um2, within the limit of 32,250 um2: run10 from a clean clone of commit 88524fc gave
  `SIGNOFF PASS` and every own check passed (`runs/run10.rst`). The outline was judged at placement (+107.25
  ps at SS) and global route (no overflow) before the tree (`runs/outline11.rst`).
- The floorplan check holds utilization within 0.5 points of 48% (the specification's Outline section), and
  fails the release 1.0 placement at 46.21%.
- Hold at the SRAM inputs: repaired with a 20 ps margin over the typical-only view, worst +26.04 ps at FF
  (estimate), where run8 had +1.64 ps.
- Timing models: a late and an early Liberty file a corner carry the block's derates (`scripts/derate_model.py`,
  named in each file as its generator). A top reads the late file with `read_liberty -max`, the early one with
  `-min`, and leaves the slice out of its own derates. `make views-check` fails where a port group of the pair
  reads more than 10 ps more slack than the signed-off block, and failed on the underated model (`runs/views.rst`).
- Lane count by the sizing rule, with per-unit tables at 3, 4 and 5 lanes.
- Clock tree: branch buffers moved to the centroid of their loads and `ICGx2` bank gates with delay stages
  ahead of them (`runs/clock.rst`), with the lockup latch beside the flop that launches into it.
- Slew: nets of more than 64 loads are split by position after placement repair (`flow/wide_nets.tcl`).
- Chain re-order fault of run7: fixed in commit 0412467 and held by the connection check.
- Hold buffers accounted by endpoint class (`runs/hold.rst`, `runs/run10.rst`).
- Review cases of the fill wait behind single-pixel quads on one bank pair and of a format write during a fill
  stream, rows R16 and R17, each with a directed phase in the bench.
- Hand-off views: `make views` writes the GDS, a LEF abstract, the SS and FF timing models, the scan-inserted
  netlist, SPEF and resolved constraints, and the model sources, and checks the abstract and the models
  (`runs/views.rst`). The integration notes are in `doc/integration.rst`, with the figures of run10.
- Specification, interface and review table; protocol models and issue-pipeline models at 3 and 4 lanes;
  reference model with its exact check; RTL at full size (4 and 5 lanes also pass the bench); testbench of
  twelve runs; constraints for `func` and `shift`; CI.

Open:

- Release 1.4: fourteen draws of the rule deck reached 140 of the 150 windows that hold spares, all clean, and
  `runs/spare_drc_windows.txt` names the 10 never drawn. Nets routed again came to 446 against the goal of 480, 1.9 times the estimate,
  because the router also reworked 279 wires near the new cells, 12 clock nets among them (the earliest
  `core_clk` sink moved by 0.3 ps). None of the four fixes has been made: they are worked to cell lists in the
  specification and by the review's timing sessions, and a loop fix into one of the 85 F1 registers with less
  than 45 ps of setup needs a path with slack. A spare flop put into use is on no scan chain. The `cfg_clk`
  middle still lies 29.9 ps from `core_clk`'s at SS against 30 ps, as in release 1.3.
- Release 1.3: the `cfg_clk` tree's middle is 29.9 ps from `core_clk`'s at SS against 30 ps. The ECO keeps
  `cfg_clk`'s cells, and three leaves that grew back to `BUFx12f` for setup put the earliest `core_clk` sinks
  at 349.7 ps, 3.3 ps ahead of the window that the script aims for. Setup at SS is +10.72 ps against +17.36 ps in
  release 1.2, since the threshold swaps spend slack down to the flow's 10 ps margin. Of the 271 rule-deck
  windows with resized cells, 15 were drawn on neither the release 1.3 layout nor the release 1.4 layout, which
  keeps those cells in place (`runs/power_drc_windows.txt`). The ECO times hold only before routing, on release 1.2's wires, where routing
  moved hold at FF by up to 4.1 ps in the second attempt (review row R34). The SRAM input hold (+23.39 ps at FF)
  is an estimate. Why the third attempt's rule for launching leaves missed the failing path was not found.
- Hold at FF is met by 5.55 ps in release 1.2 (5.05 ps in release 1.1) on a scan input path (`scan_in[6]`), and
  every SRAM hold figure is an estimate.
- The latest `core_clk` sink at SS is 0.2 ps inside its 400 ps target in release 1.2 (0.7 ps in release 1.1),
  and the `cfg_clk` tree's middle is 26.9 ps from `core_clk`'s at SS against 30 ps, because its last delay stage
  overshot.
- The deck of the sign-off command runs on 69 of the 342 windows a draw. Twenty draws on the release layout
  reached 274 windows, all clean, and the 68 never drawn lie mostly over the SRAMs (`runs/release11.rst`).
- The timing models were checked against the block, not read by a top. They assume the constraints' driver
  edge at every input (161 ps at `core_clk` at SS), and read `core_clk` about 6 ps late against the block; a top
  with a sharper edge must allow for the table in the integration notes. The output tables were not checked
  between the measured loads or above 92.16 fF (`runs/views.rst`). The comment on `ROP_VIEWS` in the func
  constraints still describes the release 1.1 models, because the constraints are frozen. The written `shift`
  constraints count from other registers than sign-off's, because OpenSTA with the kit's clock-gate model leaves
  the gated registers unclocked in shift.
- Release 1.2: four windows of the rule deck that hold 13 new cells were never drawn in nine draws, the worst slew at SS on
  a new cell 3% inside its limit, the model and lane vectors changed from one reading of the rule, the new
  cases run at `LANES` 3 only, and the other open points of `runs/minmax.rst`.
- Bench weaknesses are listed in `tb/pending`: a lane clock gate held open in idle cycles changes nothing a port
  shows (a survivor of an earlier mutant draw), a pixel held too long is seen only where the hold backs up to a
  port, two RTL assertions can fire before reset from a random start, and the bank-pair phase holds the fill
  wait to 3 cycles under the specification's bound, a figure that its stream reaches on its one issue parity,
  so a change that moves the stream to the other parity fails it although the slice meets the specification.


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
| `signoff/` | the sign-off configurations (`rop_slice`, `rop_slice-minmax`, `rop_slice-power`, `rop_slice-spare` and their common part) and the specification's limits |
| `eco/` | the patches of each ECO to the frozen sources (`eco/minmax`; the power and spare ECOs change no source) |

## Tools

The project needs the `signoff` command, which is its sign-off, and OpenROAD with OpenROAD-flow-scripts
(`FLOW_HOME`), Yosys with `read_slang`, Icarus Verilog, Verilator, KLayout, rumur and Python 3.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command that CI runs, as steps side by side with a log and verdict each in `build/ci`: the flow to global placement, the early sign-off run on it, then legalization and the floorplan check; the lock, design and bench of release 1.1, its coverage and its mutants as three sign-off runs; the model's arithmetic check, the four-state simulation and the Murphi models; the lock, design and bench of release 1.2 with its arithmetic check and lane test on the patched copy; and the locks of `rop_slice-power` and `rop_slice-spare`, whose design and bench are release 1.2's |
| `make signoff` | release 1.1's flow from RTL to GDS, then the minmax, power and spare ECOs in turn, each on the database of the one before; once the last has ended, `signoff run` of the four configurations one after another (`SIGNOFF_PARALLEL=2` runs two at a time on a larger machine), and beside them, on the spare ECO's layout, the scan shift simulation, the four-state simulation of the patched RTL, the own layout, clock, floorplan and connection checks, and `make views`; a log and verdict for each step in `build/signoff-steps` |
| `make signoff-checks` | the same sign-off runs, one after another, and own checks on layouts already built |
| `make eco-spare` | the spare ECO alone after the earlier ones (`make spare-run` for the ECO by itself: `flow/spare_eco.tcl` on release 1.3's routed database, then the final report and GDS of the flow variant `spare`); `SPARE_VARIANT=name` and `ROP_ECO_STOP=placement` run a trial that stops before routing |
| `make eco-power` | the power ECO after the earlier ones (`make power-run` for the ECO by itself on release 1.2's routed database, in the flow variant `power`); `POWER_VARIANT=name` and `ROP_ECO_STOP=placement` run a trial that stops before routing |
| `make eco-minmax` | the ECO alone: `make minmax-source` (the patched copy in `build/minmax/source`), its synthesis, `scripts/eco_cones.py` and `flow/minmax_eco.tcl` on release 1.1's routed database, then the final report and GDS of the flow variant `minmax` |
| `make sign-lock-minmax`, `make arith-minmax`, `make fma-minmax` | the lock, design and bench of `rop_slice-minmax`, the model's arithmetic check and the lane test, on the patched copy |
| `make views` | the hand-off views of the final layout in `build/views` (GDS, LEF abstract, netlist, the spare cell list, parasitics, and at SS and FF the late and early Liberty models and the resolved `func` and `shift` constraints, with the reference model's sources), then `make views-check`, which holds the abstract to the ports and pin sides and times the Liberty models against the signed-off block with its derates (`runs/views.rst`) |
| `make model` | the Murphi models |
| `make units`, `make fma` | the unit benches |

`build/` holds every result and may be a link to a cache folder.
