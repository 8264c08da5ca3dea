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
use was 49.7% of M2, 44.8% of M3, 27.5% of M4 and under 20% above. The repair at global route started at
-31.3 ps with 445 endpoints short of the 10 ps margin, stalled near -15 ps for several hundred iterations, and
ended at +1.9 ps after 1,326 seconds, with 356 hold buffers. After the incremental route that follows, the
stage report read::

   tns max -29.11
   worst slack max -12.37
   Startpoint: issue/front0[1]$_SDFF_PN0_
   Endpoint: issue/p1_fs[25]$_DFF_P_

At LANES 4 the same report read +10.8 ps (run5). The miss is within 5% of the period, but the packing paths
are the ones that detailed routing and extraction then decide. The whole run was started before this figure
was known.
