Layout at LANES 3
=================

``LANES`` was set to 3 by the sizing rule (``synthesis.rst``, Lane count), and the block was laid out again at
that size. The outline follows from the placed area as before, and the floorplan scripts are unchanged: the
banks, channels and strips are set by the ports and the bank pins, and no region depends on the lane count.

Outline
-------

A first placement ran on an outline of 189.378 x 173.88 um, sized from the synthesized area (11,211.7 um2) and
the ratio of placed to synthesized area at LANES 4 (1.066). It placed 12,027.8 um2 of standard cells, which
sets the outline at 48% of the free area to 190.296 x 173.88 um (derivation in the specification's Outline
section). The second placement, on that outline, is the one judged below. Both ran in clean checkouts of the
commits named in ``index.rst`` on six threads.

Placement
---------

=================================  ===================  ===================
figure                             LANES 4 (run5)       LANES 3
=================================  ===================  ===================
outline, um                        192.024 x 173.88     190.296 x 173.88
placed standard cells, um2         12,141.2             12,022.1
utilization of the free area       47.9%                48.0%
global placer's routing overflow   37.1                 44.9
worst setup slack at SS, ps        +53.1                -76.9
TNS at SS, ps                      0                    -4,566
=================================  ===================  ===================

Slack is that of ideal clocks with placement parasitics, before any timing repair. The floorplan check passed
on the legalized placement (outline, banks, orientation, channels, keep-outs, utilization, pins, layers and
chains of 1,577 and 1,576 flops).

The density of each region at global placement (``scripts/region_density.tcl``):

=================  ========  =========  =======  ============================================
region             free um2  cells um2  density  units by area, um2
=================  ========  =========  =======  ============================================
west strip         4,965     2,260      45.5%    intake 1,763, regs 447
south bank row     2,081     1,063      51.1%    lanes 747, tile 161, regs 92
middle band        10,963    5,929      54.1%    issue 2,491, lanes 1,404, intake 1,226, operand_net 674
north bank row     2,081     873        41.9%    issue 793, intake 45, tile 31
east strip         4,965     1,897      38.2%    lanes 1,187, tile 403, intake 237
=================  ========  =========  =======  ============================================

The worst paths at LANES 3 are new. They start at the front of the issue queue and pass the channel packing
of ``rop_issue`` (``lane_second``, which says which lane's job belongs to the second pixel of an issue
cycle) before they fan out to the 32 bits of each lane's operand registers (``p1_src``, ``p1_fs``,
``p1_fd``)::

   Startpoint: issue/front0[0]$_SDFF_PN0_
   Endpoint: issue/p1_fd[19]$_DFF_P_
   -76.94   slack (VIOLATED)

About 630 ps of each such path is logic up to ``lane_second``, and the rest is a buffer tree of fanout 17 to
32 that the placement's design repair built from ``BUFx2`` and ``BUFx3`` cells, with slews up to 114 ps. At
LANES 4 a pixel always fills the four lanes, and this logic does not exist.

The miss is outside 5% of the period (55.6 ps), so a setup repair was tried on the first placement, with
the flow's own ``repair_timing`` and a 10 ps margin, before the tree was built on it. It met the margin with
102 resizes (88 of them to SLVT) and one buffer::

   [INFO RSZ-0051] Resized 102 instances: 14 up, 0 up match, 0 down, 88 VT
   worst slack max 10.17
   tns max 0.00

The floorplan was therefore kept, and the repair after the tree is left to meet the paths as at LANES 4.

Clock tree
----------

The tree was built twice on the judged placement, on four and six threads: once with the flow of commit
3f54916 (the LANES 4 tree stage), and once with that of commit 3e5bffd, which adds the branch buffer moves and
bank gates of ``clock.rst``, the chain re-order of ``hold.rst`` and a hold margin of 14 ps. Arrivals were read
at global route (``scripts/clock_arrivals.tcl`` with ``ROP_SPEF=global``, ``scripts/clock_stages.py``).

==========================================  ==================  ==================
figure                                      3f54916             3e5bffd
==========================================  ==================  ==================
worst setup slack after repair, ps (SS)     +9.5                +8.8
worst hold slack after repair, ps (FF)      +14.7               +14.0
hold buffers                                6,495               2,569
branch buffers moved                        none                55 of 227
delay stages ahead of the bank gates        none                36
chain links within a leaf                   not counted         11,901 of 12,605
core_clk spread at FF, ps                   49.0                39.2
scan flops alone at FF, ps                  219.5 to 259.0      224.9 to 252.3
SRAM clock pins at FF, ps                   210.0 to 221.9      227.0 to 232.8
core_clk spread at SS, ps                   40.3                55.1
==========================================  ==================  ==================

With the new tree stage the scan flops spread 27.4 ps at FF. The spread of 39.2 ps and the SS spread of 55.1 ps
are set by one sink, the lockup latch of chain 7 (264.1 ps at FF, 462.3 ps at SS). The re-order moved it to
the core_clk end of chain 7 but left its clock pin on its old leaf, over 100 um of wire away. The re-order now
connects the latch to the leaf of the flop that launches into it and places it beside that flop (commit
345484c, tried alone on this tree database). The whole run that follows was started from commit 3e5bffd, before
that change, so its latch is still on the far leaf.

The setup repair needed 1,075 and 1,251 iterations at the tree stage to reach its 10 ps margin, against 59
endpoints and 30 resizes at LANES 4, because the packing paths above start 100 ps short once the clock is
propagated.

Global route
------------

The tree of commit 3f54916 was routed globally with the flow's layer settings. No layer overflowed, and the
use was 49.7% of M2, 44.8% of M3, 27.5% of M4 and under 20% above. The whole run was started before the
setup figure below was known.

Setup at global route
---------------------

The 3f54916 tree met its 10 ps margin at the tree stage, but the flow's own global-route stage on it started
at -38.2 ps with 445 endpoints to repair and ended at -12.4 ps (TNS -29.1 ps, 5 endpoints) after 602
resizes, 468 of them to SLVT. Both tree databases were therefore read at global route with the layer settings
of ``flow/global_route.tcl``, global-route parasitics and propagated clocks, without pin access and before
any repair at that stage. Such a read put the 3f54916 tree 20 ps below the flow's own start on it, so reads
are compared only with reads:

===========================  =============  =============
endpoints failing, worst     3f54916 tree   3e5bffd tree
===========================  =============  =============
``issue/p1_fs``              69, -58.2 ps   73, -32.5 ps
``issue/p1_fd``              46, -52.5 ps   47, -25.1 ps
``issue/p1_src``             55, -37.6 ps   55, -27.3 ps
``issue/p1_op``              3, -25.6 ps    1, -6.9 ps
``issue/record_hold``        2, -25.9 ps    2, -21.3 ps
``issue/record_source``      4, -20.3 ps    4, -21.5 ps
``issue/record_forward``     2, -17.1 ps    2, -21.7 ps
``issue/entry_lane``         58, -21.2 ps   83, -19.5 ps
``issue/fill_stage_data``    29, -21.3 ps   52, -40.8 ps
``tile/banks[*].bank/addr``  12, -14.3 ps   13, -16.3 ps
all                          280, -58.2 ps  332, -40.8 ps
===========================  =============  =============

All but the bank addresses start at ``front0`` or ``front1``. The worst path of the 3f54916 tree shows where
the time goes::

   Startpoint: issue/front0[1]$_SDFF_PN0_
   Endpoint: issue/p1_fd[47]$_DFF_P_
    5   5.5   30.3   32.6 1027.6 v issue/_27136_/Y (OA21x2_ASAP7_75t_SL)
   34  41.4   53.3   58.8 1169.2 v issue/place8604/Y (BUFx10_ASAP7_75t_L)
    1   6.2   83.9   46.1 1480.6 ^ issue/_33252_/Y (NAND2x1_ASAP7_75t_L)
   -52.5   slack (VIOLATED)

The lane select is ready 615 ps after the launching clock edge, after 15 logic levels of entry lookup,
ready test and take and count logic. Its buffer tree of fanout 11, 34 and 17 then takes 257 ps, of which
81 ps is wire, and five more levels of the operand select follow, 200 ps, because the select enters the
16-way choice of slot and channel before the data. The capture clock arrives 26.9 ps before the launch
clock once the common path is credited. Logic levels dominate, and the late select sitting in front of the
operand multiplexers is what the repair could not remove. The other groups have the same start. The fill
beat's slot came out of the packing (``done0``) before it indexed the fill queue, and the bank addresses
went through about 30 levels, because each lane request was ORed into a bank picked by a computed index.

Fix
---

Three changes to ``rop_issue`` keep its pipeline and the dependent-blend bound and only move logic:

* The lane picks are decoded once per lane into a one-hot form (first pixel, second pixel with its channel,
  or no job), and they select last among operands, job details and ``entry_lane`` write enables that were
  looked up from ``slot_a`` and ``slot_b`` alone (commit 8e833a2).
* The fill beat's slot is taken from ``queue_fill`` at ``front0`` (commit 3d9532d). A beat issues from
  ``front1`` only behind a pixel, so this is the packing's slot whenever ``fill_taken`` is high, and
  ``fill_read_index`` changes only in cycles whose read data is not loaded.
* Each bank ORs its read, write and fill requests directly (commit b7dd7b0).

Yosys proved ``rop_issue`` before and after equivalent at LANES 3 and at LANES 4, with every register as a
cut point and out-of-range table reads tied to zero on both sides: all outputs and register inputs are
equal when ``fill_taken`` is high, and all but ``fill_read_index`` are equal in every state. A deliberately
wrong operand select was caught by the same check. The sign-off bench passed 18 of 18 items at LANES 3 and
18 of 18 at LANES 4 (scratch copy with ``LANES`` 4). Synthesis gives 87,612 cells against 91,867, and the
issue unit 21,963 cells (2,706.0 um2) against 25,868 (3,057.0 um2).

Trial
-----

The flow of commit b7dd7b0, with the tree hooks of 3e5bffd and the latch fix of 345484c, ran from synthesis
to global route on three threads, and its tree database was also read at global route as above. The two older
trees are those of the placement judged above, from the RTL before the fix.

=============================================  ============  ============  ============
figure                                         3f54916 tree  3e5bffd tree  b7dd7b0
=============================================  ============  ============  ============
synthesized cells                              91,867        91,867        87,612
issue unit cells                               25,868        25,868        21,963
setup at detailed placement, ideal clocks, ps  -76.9         -76.9         +63.7
setup at the tree, before repair, ps           -100.0        -106.1        +5.9
endpoints under the 10 ps margin               458           495           3
setup repair iterations                        1,251         1,075         4
setup at the tree, after repair, ps            +9.5          +8.8          +11.0
hold at the tree, after repair, ps             +14.7         +14.0         +13.8
hold buffers                                   6,495         2,569         2,754
cells in the tree database                     97,308        93,409        88,592
SLVT share of those cells                      10.8%         11.1%         11.9%
setup at global route, read, ps                -58.2         -40.8         -52.0
endpoints failing at global route, read        280           332           154
TNS at global route, read, ps                  -3,731.6      -3,461.3      -2,005.7
=============================================  ============  ============  ============

The fix removed the logic problem as the placement and the tree stage see it. At placement the block now has
more margin than at LANES 4 (+53.1 ps), and the tree stage repaired one cell where it had needed over a
thousand iterations. At global route the record, bank address and ``entry_lane`` groups pass (worst
+4.7 ps), but the worst operand paths shortened much less, to 1,019 to 1,049 ps from clock pin to data pin
against 1,040 to 1,071 ps.

The read at global route still fails. Of the 154 endpoints, 98 are operand registers and 52 are the fill
stage registers, all from ``front0``, and four are intake registers behind the ``quad_valid`` port
(-4.9 ps). The lane pick now enters the last gate::

   Startpoint: issue/front0[1]$_SDFF_PN0_
   Endpoint: issue/p1_src[2]$_DFF_P_
   19  31.1  137.0   72.5 1245.6 ^ issue/place7511/Y (BUFx3_ASAP7_75t_L)
   37  38.3  110.8   71.7 1332.5 ^ issue/place7508/Y (BUFx5_ASAP7_75t_L)
                166.0   44.7 1377.3 ^ issue/_28756_/A1 (AO222x2_ASAP7_75t_L)
   -52.0   slack (VIOLATED)

On this tree the capture clocks of the operand and fill registers arrive 50 to 55 ps before that of
``front0`` after the common path is credited, against 24 to 32 ps on the older trees, and the pick's buffer
tree was sized for placement parasitics, so 60 ps of its 204 ps is wire that the tree-stage repair did not
see. The pick itself is ready only at 758 ps after the clock edge, because ``front0`` now also drives the
slot selects of every operand bit (fanout 80 on its first buffer, 72 fF). These now set the miss. From the
tree database to its read at global route the worst slack fell by 63 ps, against 68 and 50 ps on the older
trees.

The flow's own global-route stage, with pin access, met the margin on this run where it had stalled on the
3f54916 tree::

   [INFO RSZ-0094] Found 260 endpoints with setup violations.
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -48.354 | ...
       final |       0 |      28 |        0 |      0 |     3 |    +0.0% |   10.751 | ...
   [INFO RSZ-0051] Resized 28 instances: 3 up, 0 up match, 0 down, 25 VT
   [INFO RSZ-0032] Inserted 92 hold buffers.

=============================================  =================  =================
global-route stage of the flow                 3f54916 tree       b7dd7b0
=============================================  =================  =================
setup at the start of the setup repair, ps     -38.2              -48.4
endpoints under the 10 ps margin               445                260
setup after the setup repair, ps               +1.9               +10.8
cells resized, of them to SLVT                 602, 468           28, 25
buffers inserted, cells cloned                 33, 17             0, 0
hold buffers                                   356                92
setup at the end of the stage, ps              -12.4              +10.8
hold at the end of the stage, ps               +14.4              +14.0
standard cells with taps at the end            103,143            94,121
=============================================  =================  =================

Not run
-------

No flow setting was tried (``ABC_CLOCK_PERIOD_IN_PS``, timing-driven placement weights, a setup repair at
placement). The reads at global route skip pin access, and are more pessimistic than the flow's own stage. Nothing was
routed in detail or signed off, and the flow was not run at LANES 4 with the fix.

On the 3f54916 tree the stage lost 14 ps after its setup repair, in the hold and power steps. On this run it
lost nothing and ended at +10.8 ps with no setup or hold violation. A copy of the queue head register that drives only the slot
selects of the operands would give the pick logic ``front0`` to itself and is the next change to try.
