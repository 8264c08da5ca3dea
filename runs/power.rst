Release 1.3: power recovery
===========================

Release 1.3 lowers the workload power of release 1.2 by an ECO on its routed database. The function is
release 1.2's. Cells change size or threshold voltage in place, every cell keeps its origin, and no cell is
added except hold buffers that a report asks for. The ECO is ``flow/power_eco.tcl`` in the flow variant
``power`` (``make eco-power``), and its sign-off configuration is ``signoff/rop_slice_power.toml`` with the
goal ``power_mw`` at most 65.0 beside the locked limits.

Where the power goes
--------------------

Sign-off's power check of release 1.2 (``signoff run signoff/rop_slice_minmax.toml --only power``, TT, the
workload run, extracted parasitics) gave ``power_mw=67.071``. ``scripts/power_estimate.tcl`` reads the same
activity (``activity/activity.tcl`` of that check's folder) on the same database and parasitics and splits it by
the role of each clock tree cell. It gives 42.93 mW, because the SRAMs carry only their Liberty power there and
sign-off adds 3 mW for each of the eight, so its figures below are compared with one another, not with
sign-off's.

=====================================  ======  =========
group (estimate, release 1.2)           cells   mW
=====================================  ======  =========
sequential                                       15.08
combinational                                    12.40
clock network                                    10.36
  leaf buffers (``BUFx12f``)              702     7.50
  branch buffers (``BUFx12f``)            127     2.02
  SRAM clock stages (``BUFx4f``)           49     0.10
  dummy loads                             581     0.70
macros (Liberty only)                             5.09
=====================================  ======  =========

The leaves drive 5 to 27 register clock pins (19 at the median). The tree builder also hung 581 dummy loads
on the early leaves of the ``core_clk`` tree to slow them: inverters up to ``CKINVDCx20`` and ``INVx13``,
``BUFx4f`` and ``BUFx12f`` cells whose outputs drive nothing. Their inputs add 1.6 pF to the leaf nets, which
switch at the full clock rate (about 0.7 mW of switching in the leaves' own figure, and 0.7 mW inside them).
Of the logic, 10,670 cells are SLVT, and 13,017 fill and decap cells are SLVT too.

Plan and estimate
-----------------

Three groups of change, each chosen by timing in the ECO's own session, which reads release 1.2's extracted
parasitics at SS and FF with the flow's constraints (scan enable free, 20 ps of extra hold at the SRAM
inputs). Every net keeps its wires until the touched nets are routed again, so those parasitics time the
resized design closely.

``core_clk`` leaves and dummy loads
  Every leaf of the ``core_clk`` tree goes to ``BUFx4f``, and every dummy load to ``INVx1`` or ``BUFx2``
  (an inverter stays an inverter and a buffer a buffer). Rounds then follow until nothing changes. A leaf
  grows one size (``BUFx4f``, ``BUFx6f``, ``BUFx12f``) when a sink arrives later than 397.5 ps at SS or
  later than the start's latest at FF, when its output slew passes 54 ps (the 60 ps clock slew target less
  the flow's 10% margin), when it clocks the end of a path under 4 ps of hold slack, or when it clocks the
  start of a path under 15 ps of setup slack. A leaf whose sinks arrive earlier than the start's earliest
  plus 2.5 ps at FF, or earlier than 340 ps at SS, gets one of its dummy loads back at its own size. A smaller
  leaf is slower, while its smaller input lightens the branch above it, so a branch whose leaves all shrink
  speeds up and its late sinks come in. The ``cfg_clk`` tree keeps its cells, because its middle is 26.9 ps
  from ``core_clk``'s at SS against 30 ps, and its sinks toggle at half the rate. Branch buffers, clock
  gates and the SRAM clock stages keep their size, so the SRAM clock arrivals move only with their branch.

Threshold voltage
  Every SLVT logic cell whose output has at least 40 ps of setup slack becomes its LVT twin. Twins share
  footprint and pins, so their wires stand. Swaps on any path that then falls under 15 ps of setup slack
  are taken back, in rounds. Flops, clock gates and clock buffers are not swapped.

Slew
  A driver whose net reaches 90% of its slew limit grows one drive step where the row to its right is free,
  or else takes its SLVT twin. Release 1.2's worst slew, 0.3109 ns at SS on ``eco_minmax_18/A1``, is such a
  net.

Hold buffers are added by ``repair_timing -hold`` only where a path then lies under 2 ps of hold slack, and
placed with every other cell locked. The touched nets are those of every cell whose footprint changed:
the ``core_clk`` leaf nets, their branch nets, and the nets of resized drivers.

The estimate rests on the first attempt below, at placement (release 1.2's parasitics, no routing).

=====================================  ============  ============
group                                   release 1.2   attempt 1
=====================================  ============  ============
total (estimate), mW                    42.93         39.30
clock network, mW                       10.36         7.08
combinational, mW                       12.40         11.95
sequential, mW                          15.08         15.18
leakage, mW                             1.25          1.15
=====================================  ============  ============

The 3.64 mW that it gives back puts sign-off's figure at about 63.4 mW against the goal of 65.0. The
registers' clock pins see slower edges from the smaller leaves, which costs 0.10 mW of sequential power.
The estimated counts are about 10,400 cells resized (9,200 threshold swaps of logic cells, 660 leaves, 580 dummy
loads),
no cell moved, few or no hold buffers, and about 1,300 nets routed again (the leaf and branch nets and the
nets of the slew fixes). The goals of ``signoff/rop_slice_power.toml`` are set at about twice that.

Attempts
--------

Each attempt ran ``flow/power_eco.tcl`` with ``ROP_ECO_STOP=placement`` in a variant of its own
(``make power-run POWER_VARIANT=trial1``), which writes the resized database before routing. It was judged
with release 1.2's parasitics by ``scripts/check_clock.tcl`` at SS and FF and by ``scripts/power_estimate.tcl``.

Attempt 1 took every leaf of both trees and judged the window over the sinks of both clocks. The session read
the latest sink at 406.4 ps at SS, against 399.8 ps from the clock check, because the latest sinks are those
of ``cfg_clk`` (399.1 to 406.4 ps), which the insertion target does not cover. Its 36 late leaves therefore
stayed at ``BUFx12f`` for no reason. It also read the FF arrivals 4 to 5% early against the clock check, so a
window taken from the 40 ps target did not bind at FF. Still, it gave back 3.64 mW in the estimate, with skew
46.1 and 33.5 ps and insertion 396.5 and 229.9 ps at SS and FF. The SLVT swaps left setup at +10.25 ps in the
session, and the slew fix found no room next to the drivers of 14 nets of the ``minmax`` cones, which stayed
at 292 to 306 ps.

Attempt 2 keeps the ``cfg_clk`` tree as it is, takes the window over the ``core_clk`` sinks only, keeps the FF
window inside the start's own (its early end raised by 2.5 ps), raises the setup margin of the swaps from 10
to 15 ps, and lets a driver with no room take its SLVT twin. Its estimate gave back 3.54 mW with skew 41.8
and 32.0 ps, insertion 396.5 and 229.9 ps, the ``cfg_clk`` middle 27.2 and 13.2 ps from ``core_clk``'s, setup
+16.42 ps and hold +4.91 ps in the session, and a worst slew of 276.5 ps. This attempt was routed.

=============================  ==============  ==============  ==============
estimate at placement           release 1.2     attempt 1       attempt 2
=============================  ==============  ==============  ==============
total, mW                       42.93           39.30           39.39
clock network, mW               10.36           7.08            7.16
combinational, mW               12.40           11.95           11.96
``core_clk`` skew SS / FF, ps   47.9 / 38.9     46.1 / 33.5     41.8 / 32.0
insertion SS / FF, ps           399.8 / 235.7   396.5 / 229.9   396.5 / 229.9
setup in the session, ps        +19.70          +10.25          +16.42
=============================  ==============  ==============  ==============

The second attempt, routed
--------------------------

``make power-run`` ran attempt 2 to the end in 50 minutes, 26 of them in detailed routing, which started from
24,273 violations in its first pass and ended clean::

   [INFO FLW-0608] 665 leaves and 549 dummy loads in the core_clk tree
   [INFO FLW-0606] core_clk sinks at 354.7 to 396.5 ps at SS and 188.5 to 219.7 ps at FF after the ECO
   [INFO FLW-0613] eco_minmax_18/A1 at 308.7 ps of 320.0: eco_minmax_1202 BUFx2_ASAP7_75t_L to BUFx3_ASAP7_75t_L
   [INFO FLW-0614] 0 hold buffers added
   [INFO FLW-0615] changes by kind: threshold 9083 size 1122
   [INFO FLW-0617] 747 nets routed again

Sign-off of that layout (``signoff run signoff/rop_slice_power.toml``) passed every check but one::

   FAIL  goals        7 of 8 items passed, 0 s
           fail nets_rerouted: 19288 (at most 1600)
   figures: ... power_mw=63.506 ... setup_slack_ns=0.022622 hold_slack_ns=0.006816 ...
   SIGNOFF FAIL rop_slice-power (not signed off): 28 passed; failed: goals

The power goal was met (63.51 mW), but the frozen check read 19,288 nets routed again against 747 that the
script had freed. Of the nets that changed, 10,883 carry only threshold swaps and 7,660 no changed cell. The
swaps were made after ``global_route -start_incremental``, which records every net of a cell whose master
changes, so the router took the nets of 9,081 swapped cells as changed and rerouted them with their
neighbours. The threshold swaps of the SLVT cells need no routing, and they now come before incremental
routing starts. The same test had read the slack property as seconds, although the tool gives ps, so its 40
ps bound passed every cell with positive slack, and it swapped 13,017 fill and decap cells as well, which the
script removes before it places fill again. Both are mended in attempt 3. This layout is not released.

The third attempt
-----------------

Attempt 3 made the threshold swaps before incremental routing, with the slack read in ps and fill and decap
cells left out (9,393 swaps of logic cells), and then shrank the leaves. Its first run stopped at placement,
where the session read the ``core_clk`` sinks from 349.1 ps at SS, which put their middle 29.95 ps from
``cfg_clk``'s: three leaves that had grown back to ``BUFx12f`` for setup kept their small dummy loads. A leaf
that grows back to its own size now takes its dummy loads back too. The second run was routed (744 nets freed,
0 violations after 26 minutes of detailed routing), and sign-off's frozen check read ``cells_resized=10513``, ``cells_moved=0``
and ``nets_rerouted=790``, against 19,288 in attempt 2. Its clock check found setup at SS of -2.40 ps, from ``lanes[2].lane/operand_fp16$_DFF_P_`` to
``lanes[2].lane/fma/f1_sum[13]$_DFF_P_``: the launching leaf ``clkbuf_leaf_31_lanes[2].lane/gated_clk`` had gone to
``BUFx4f`` (46.0 ps and a 53.1 ps edge) while the capturing leaf kept ``BUFx12f``. The session had read -1.65 ps
after the leaves, while the rule that grows a launching leaf found only three leaves short of setup, all back
at ``BUFx12f`` already. Why the launching leaf of the failing path was not among them was not found: the rule
took the first pin of each path as the launching register, and finding it as the first sequential cell other
than a clock gate instead gave the same three leaves and the same figures in the fourth attempt's session. In attempt 2 the
threshold swaps came after the leaves, and their take-back repaired the same paths. The middle of the
``core_clk`` sinks also came out 29.9 ps from ``cfg_clk``'s against 30. This layout is not released either.

The fourth attempt
------------------

Attempt 4 keeps the third's order and takes back, after the leaves, the threshold swaps on every path under the
flow's 10 ps setup margin. In the session that took back 35 swaps and raised setup at SS from -1.65 to +10.43
ps, with the leaves as in the third attempt::

   [INFO FLW-0622] 9393 SLVT cells left as LVT
   [INFO FLW-0606] core_clk sinks at 350.7 to 396.5 ps at SS and 188.2 to 219.7 ps at FF after the ECO
   [INFO FLW-0621] round 0: 35 swaps taken back
   [INFO FLW-0623] 9358 SLVT cells left as LVT after the leaves
   [INFO FLW-0614] 0 hold buffers added
   [INFO FLW-0615] changes by kind: threshold 9360 size 1118
   [INFO FLW-0617] 744 nets routed again

The routed run freed 744 nets and ended with no violation after detailed routing.

Sign-off
--------

``signoff run signoff/rop_slice_power.toml --record`` on the fourth attempt's layout printed::

   PASS  frozen       6 of 6 items passed, 252 s
   PASS  power        4 of 4 items passed, 1625 s
   PASS  goals        8 of 8 items passed, 0 s
   figures: ... cell_area_um2=12059 wire_length_um=5.8273e+05 power_mw=63.503 ... setup_slack_ns=0.010715 hold_slack_ns=0.005396 ...
   SIGNOFF PASS rop_slice-power: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its frozen check read ``cells_resized=10478``, ``cells_added=0``, ``cells_removed=0``, ``cells_moved=0`` and
``nets_rerouted=850``. In the same build folder, which was empty at commit db01043 when ``make eco-minmax``
rebuilt releases 1.1 and 1.2, sign-off gave ``SIGNOFF PASS rop_slice: 29 passed`` and ``SIGNOFF PASS
rop_slice-minmax: 30 passed``. The own checks ran one by one as ``make signoff-checks`` lists them, and all
passed: scan shift (8 chains, 1,027 bits), the four-state simulation of release 1.2's RTL, the layout check
(SLVT 1,146 of 89,953 cells), both clock checks, the floorplan check, the connection check against release
1.2's layout with no exception (``PASS connections: 0 of 200749 cells with other data sources``), and ``make
views`` with its check (7.99 ps at SS, 5.95 ps at FF). ``make signoff`` itself was not run in one piece: the
power ECO ran four times at later commits in that build folder, and the three sign-off runs did not run side by
side (one of them was stopped by the kernel for memory when all three ran beside a routing run).

Correction: a later ``make signoff`` from a clean clone of b7868ae with an empty build folder ran for 227
minutes, rebuilt releases 1.1, 1.2 and 1.3 with every figure of the table below equal, and gave ``SIGNOFF PASS
rop_slice: 29 passed`` and ``SIGNOFF PASS rop_slice-power: 29 passed``, with every own check passing. The
command failed only because the kernel stopped one tile of the routing check of ``rop_slice-minmax`` for memory
(``anon-rss:9530304kB``), while the three configurations ran side by side at ``-j 5`` with up to 42.7 GB of 47 GB
in use and no flow beside them. That check alone then passed in 8 minutes. Three sign-off runs side by side
therefore do not fit the machine on their own, and the routing run was not the cause. Release 1.4's ``make
signoff`` runs them one after another (``runs/spare.rst``).

=========================================  ================  ================
figure                                      release 1.2       release 1.3
=========================================  ================  ================
power at TT, workload (estimate), mW        67.07             63.50
clock network, mW                           10.36             7.16
sequential, mW                              15.07             15.18
combinational, mW                           12.47             12.00
macros (estimate), mW                       29.17             29.17
leakage, mW                                 1.25              1.15
setup at SS, ps                             +17.36            +10.72
hold at FF, func and shift, ps              +5.55             +5.40
hold at the SRAM inputs, FF (estimate), ps  +23.70            +23.39
worst slew at SS, ns                        0.3109            0.2694
clock slew at register pins (TT), ps        26.0              40.3
``core_clk`` skew SS / FF, ps               47.9 / 38.9       46.0 / 32.4
``core_clk`` insertion SS / FF, ps          399.8 / 235.7     395.7 / 229.1
``cfg_clk`` middle SS / FF, ps              26.9 / 10.8       29.9 / 13.9
IR drop VDD / VSS, %                        1.66 / 2.06       1.62 / 1.99
wire length, um                             582,686           582,731
cell area, um2                              12,184            12,059
hold buffers added                          n/a               0
=========================================  ================  ================

The flops' clock pins see slower edges from the smaller leaves (40.3 ps at TT against 26.0 ps), which costs
0.10 mW of sequential power. The SRAM figures rest on the SRAM's typical-only view.

Release run
-----------

At commit b8ae68b, which holds the recorded figures, ``signoff run signoff/rop_slice_power.toml --release``
printed ``SIGNOFF PASS rop_slice-power: 30 passed; not applicable: antenna, rebuilt, levels, faults``.

Layout rules
------------

The sign-off deck ran on 69 of the 342 windows of 10 um, with no violation of a judged rule. The ECO's 10,478
resized cells lie in 271 windows, of which the run drew 68; ``runs/power_drc_windows.txt`` names the 203 never
drawn. No further draw with ``--seed`` was run on this layout. One draw (``--seed 2``) ran on the second
attempt's layout and passed.

Release 1.4 keeps these cells in their places, and the draws on its layout (the record run and seeds 2 to 14,
``runs/spare.rst``) reached all but 15 of the 271 windows. ``runs/power_drc_windows.txt`` is now written from
the draws of both layouts and names those 15.

Not checked
-----------

* ``make signoff`` in one piece from a clean clone, as above.
* Hold after routing inside the ECO: the script reads hold only on release 1.2's wires, and sign-off's slack
  check is the only reading of the routed hold.
* 203 of the 271 rule-deck windows with resized cells on this layout (15 after the draws on release 1.4's).
* The reason why the third attempt's rule for launching leaves missed the failing path.
