Hold buffers
============

The run5 layout (commit cf1ff82, the same as run4 at every stage) carries 8,635 hold buffers: 8,092 from the
repair after the tree and 543 from the repair at global routing, all ``BUFx2_ASAP7_75t_L``. The first pass
to global routing (``trial.rst``) needed about 1,100. That pass already had stitched chains, on an earlier
outline, tree and RTL, so the stitch alone does not explain the difference, and the two runs were not compared
further. The figures below were read from the run5 databases with the scripts named in each section, and every
figure is that of run5 unless a section says otherwise.

Where the buffers end
---------------------

The resizer names its hold buffers ``hold<n>``, and the RSZ lines of the two stages agree with the count::

   4_1_cts.log  [INFO RSZ-0046] Found 4607 endpoints with hold violations.
   4_1_cts.log  [INFO RSZ-0032] Inserted 8092 hold buffers.
   5_1_grt.log  [INFO RSZ-0046] Found 537 endpoints with hold violations.
   5_1_grt.log  [INFO RSZ-0032] Inserted 543 hold buffers.

``scripts/hold_endpoints.tcl`` follows each buffer forward through further hold buffers to the pins that its
chain drives. Many buffers sit ahead of a gate and not of the register itself, so the search goes on through up
to eight levels of logic, and the source of the path is found by walking back through buffers. A buffer whose
output reaches a scan input together with functional loads has a row of its own.

=============================================  =====  ============  =====  =========
endpoint                                       tree   global route  total  area um2
=============================================  =====  ============  =====  =========
scan input (SI) only                           5,396  325           5,721  417.06
scan input and functional loads on one net     540    44            584    42.57
functional D, launched at an input port        1,159  92            1,251  91.20
functional D, launched at a register or gate   757    78            835    60.87
SRAM inputs (``fakeram_256x64``)               234    4             238    17.35
output ports                                   0      0             0      0
other (``scan_en`` to SE, lockup latch D)      6      0             6      0.44
total                                          8,092  543           8,635  629.49
=============================================  =====  ============  =====  =========

Shift paths carry 6,305 of the buffers (73%). Of the 6,305, 6,162 sit on links between two flops on
different clock nets of the tree. ``scripts/scan_links.tcl`` counts the links of the tree-stage database::

   scan_links: 12883 links between scan flops, 6708 within a leaf
   scan_links: hold buffers on links within a leaf 51, across leaves 5874

The stitch cuts the chains by location before the tree exists, so half of the links join flops that the tree
builder later put on different leaves, and the skew between those leaves sets the shift hold. Before repair the
worst shift path stood at -44.0 ps at FF (``4_1_cts.log``), and links within a leaf needed almost nothing.

The input ports are the second group. 1,019 of the 1,251 port buffers start at ``quad_color``, whose minimum
input delay of 0 ps is counted from a register clock pin at the mean clock arrival, while the capturing flops
sit on leaves up to 40 ps later at FF. The port budgets were not changed here.

Two area figures
----------------

The flow's "Design area" and sign-off's ``cell_area_um2`` count different cells. ``scripts/cell_area.tcl`` on
``6_final.odb`` of the ECO variant, by the masters' LEF outlines:

=================================  =======  =========  ==================  ===================
cells                              count    area um2   flow, 19,030 um2    sign-off, 13,254 um2
=================================  =======  =========  ==================  ===================
logic, clock tree, repair buffers  90,012   12,462.88  counted             counted
hold buffers                       8,635    629.49     counted             counted
tie cells                          3,697    161.71     counted             counted
tap cells                          5,428    158.28     counted             not counted
fill cells                         59,960   1,247.98   not counted         not counted
decap cells                        61,831   10,646.11  not counted         not counted
SRAMs (``fakeram_256x64``)         8        5,617.92   counted             not counted
=================================  =======  =========  ==================  ===================

Sign-off's figure is the sum of the cells with signal pins (12,462.88 + 629.49 + 161.71 = 13,254.08 um2 over
102,344 cells, its ``placed_cells``), and it reports the SRAMs apart as ``macro_area_um2``. The flow's figure
adds the taps and the SRAMs (13,254.08 + 158.28 + 5,617.92 = 19,030.28 um2) and leaves out fill and decap.
The sentence in ``run4.rst`` that gave 19,030 um2 as standard cells had counted the SRAMs and the taps, and
was corrected. The hold buffers are 4.7% of sign-off's figure.

Hold margin
-----------

At the same stage the flow and sign-off agree at FF. The ECO stage reads the extracted parasitics for each
corner and reports +5.17 ps, and sign-off reports +5.175 ps on the same endpoint
(``tile/banks[5].bank/sram/macro/we_in``). ``scripts/hold_slacks.tcl`` on ``6_final.odb`` with
``6_final.spef`` and the constraints that the flow wrote also gives +5.17 ps. The flow's final report reads
-6.11 ps only because it reads the SPEF once without a corner, as noted in ``run4.rst`` (ECO).

The margin therefore has to cover only the change from the parasitics that the repair estimated to the
extracted ones. ``scripts/hold_slacks.tcl`` gave the FF hold slack of every endpoint within 50 ps at the tree
stage (placement parasitics, +12.82 ps worst, as the flow's log) and on the final layout (SPEF), and the two
were compared endpoint by endpoint, for the 7,022 endpoints under 20 ps at the tree stage. Both readings used
the constraints that the flow wrote with each database (``4_cts.sdc``, ``6_1_fill.sdc``). The functional
constraints read afresh put the tree stage at +8.11 ps instead. They set the port budgets from the clock
arrivals at the time they are read, which is the likely cause, but this was not checked.

==================  =========  ==========  ==============  ======
endpoints           count      worst loss  99th percentile median
==================  =========  ==========  ==============  ======
scan inputs         6,070      8.3 ps      4.6 ps          0.2 ps
functional D        890        9.8 ps      7.6 ps          -0.3 ps
SRAM inputs         62         11.7 ps     11.7 ps         3.9 ps
==================  =========  ==========  ==============  ======

A loss is the tree-stage slack less the extracted slack. With the 15 ps margin the tree stage left 13
endpoints between 12.8 and 15 ps, and the worst endpoint at sign-off is the SRAM pin that lost 11.65 ps, from
16.82 to 5.17 ps. So the margin buys 15 - 11.65 = 3.35 ps above the largest loss measured here, and the
+5.17 ps at sign-off is that plus the 1.8 ps by which this pin cleared the margin at the tree stage.

A margin of 13 ps covers the worst loss measured here with 1.3 ps to spare, and is proposed. At the tree
stage it saves 432 buffers on top of the re-order below, but it has not been taken to sign-off. The SRAM
inputs lose the most, and a larger margin for them alone would let the flops' margin come down further.

Chain order after the tree
--------------------------

``flow/scan_reorder.tcl`` orders the chains again once the tree is built, ahead of the hold repair in
``flow/clock_tree_after.tcl``. It walks down each clock tree from its port,
``core_clk`` first and then ``cfg_clk``, visiting the nearest child first and, under each leaf, the flops in
nearest-neighbour order. The walk is cut into eight chains of the stitch's lengths (1,611 and 1,612 flops),
each chain keeps its scan-in port, its scan-out port buffer and its entry in ``scan_chains.txt``, and the
lockup latch moves to the new place where the chains change from ``core_clk`` to ``cfg_clk`` (still chain 7,
now ahead of ``regs/slot_const[330]``). The stitch has no lockup latch where a chain changes gated branch, and
the re-order adds none. Since the walk keeps each branch together, a chain changes branch only where the walk
leaves one, and those links are left to hold repair. A chain may not end on the first stage of a synchroniser,
and none did, since the reset synchronisers stay off the chains.

The trial rebuilt the tree from run5's ``3_place.odb`` with the flow of this branch on four threads. The tree
itself came out the same as run5's (same skew report), so the difference below is the chain order alone::

   [INFO FLW-0224] lockup latch scan_lockup_7 in chain 7 ahead of regs/slot_const\[330\]$_SDFFE_PN0P_
   [INFO FLW-0225] scan chains re-ordered down the clock trees: 12161 of 12884 links within a leaf
   [INFO FLW-0226] 22 buffers without loads removed
   [INFO RSZ-0046] Found 1380 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2705 hold buffers.

=============================================  ================  ================  =================
figure at the tree stage                       run5              re-ordered        re-ordered, 13 ps
=============================================  ================  ================  =================
scan links within a leaf                       6,708 of 12,883   12,161 of 12,883  12,161 of 12,883
endpoints under the hold margin (RSZ-0046)     4,607             1,380             1,157
hold buffers                                   8,092             2,705             2,273
of which ending on scan inputs                 5,936             263               110
hold buffer area, um2                          589.91            197.19            165.70
standard cells as sign-off counts them, um2    13,213.87         12,819.64         12,788.15
worst setup slack, ps (SS)                     +15.80            +12.01            +11.45
worst hold slack, ps (FF)                      +12.82            +13.17            +11.83
wire length (HPWL) after repair, um            521,830           516,007           515,689
hold and setup repair, s                       360               106               113
=============================================  ================  ================  =================

The re-order took 5,387 buffers and 392.7 um2 out of the tree stage, which is 172,384 cells over the 32
copies. Of the buffers left on shift links, 222 sit on the 722 links that still join two leaves and 36 on links
within a leaf. The functional classes moved little (1,916 buffers on D pins and 234 on SRAM pins in run5,
2,169 and 263 here), and part of the rise is buffers that run5 had shared between a scan input and functional
loads.

Setup at the tree stage came out 3.8 ps lower, at +12.01 ps, still above the 10 ps setup margin. Before repair
the worst setup path was -17.6 ps against -12.1 ps in run5, on the same endpoint
(``issue/fill_stage_data[67]``), and the cause of the difference was not looked into.

The shift test (``tests/scan/run.sh``) ran on a netlist written from the trial's ``4_cts.odb``, with the
``scan_chains.txt`` that the hook wrote::

   SCAN PASS: 8 chains, 1028 bits compared
   wrong chain length fails, as it must
   2 passed, 0 failed

The floorplan check (``scripts/check_floorplan.tcl``) on the same database walked every chain from port to
port::

   PASS  chains: lengths 1612 1612 1612 1612 1611 1611 1611 1611, 0 scan flops on no chain, 0 on two

The hook that ran in this trial lacked a guard, added since, against visiting a net after it was removed. The
guarded hook gave the same order and removals on run5's ``4_cts.odb``.

A second tree was built the same way, with the guarded hook and ``HOLD_SLACK_MARGIN=13``, on three threads
(last column). The lower margin took another 432 buffers out, 16% of what the re-order left, and setup and
hold at the tree stage ended 0.6 and 1.3 ps lower.

Not run: global routing, detailed routing, the ECO and sign-off on either re-ordered tree, so the 543 buffers
of global routing and the sign-off hold and setup figures have no counterpart yet.

Taken into the flow
-------------------

The re-order is part of the tree stage from commit 3e5bffd, together with the branch buffer moves and the bank
gates of ``clock.rst``. The hold margin there is 14 ps, the worst loss measured above (11.7 ps) with 2 ps for
the changed tree, one more than the 13 ps trial. The whole run at LANES 3 is the first to take all three
through sign-off, so their effects are not separated there.
