Hold buffers
============

The run5 layout (commit cf1ff82, the same as run4 at every stage) carries 8,635 hold buffers: 8,092 from the
repair after the tree and 543 from the repair at global routing, all ``BUFx2_ASAP7_75t_L``. The trial before
the chains were stitched (``trial.rst``) needed about 1,100. The figures below were read from the run5
databases with the scripts named in each section, and every figure is that of run5 unless a section says
otherwise.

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
was corrected.
The hold buffers are 4.7% of sign-off's figure.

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
were compared endpoint by endpoint, for the 7,022 endpoints under 20 ps at the tree stage:

==================  =========  ==========  ==============  ======
endpoints           count      worst loss  99th percentile median
==================  =========  ==========  ==============  ======
scan inputs         6,070      8.3 ps      4.6 ps          0.2 ps
functional D        890        9.8 ps      7.6 ps          -0.3 ps
SRAM inputs         62         11.7 ps     11.7 ps         3.9 ps
==================  =========  ==========  ==============  ======

A loss is the tree-stage slack less the extracted slack. With a 15 ps margin the tree stage left 13
endpoints between 12.8 and 15 ps, and the worst endpoint at sign-off is the SRAM pin that lost 11.65 ps, from
16.82 to 5.17 ps. The margin bought 5.2 ps of sign-off slack beyond what the largest measured loss needed.

A margin of 13 ps covers the worst loss measured here with 1.3 ps to spare, and is proposed. It was not
trialled, and the number of buffers that the lower margin saves was not measured. The SRAM inputs lose the
most, and a larger margin for them alone would let the flops' margin come down further.
