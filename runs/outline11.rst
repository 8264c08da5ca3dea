Outline of release 1.1
======================

Release 1.0 placed 11,578.3 um2 of standard cells (tap cells aside) in the 25,055 um2 of free area of the
190.296 x 173.88 um outline, 46.2%, because the outline had been sized before the timing changes to
``rop_issue``. Release 1.1 sizes it again from that placement on the same RTL, at 48% of the free area, which
gives 184.842 x 173.88 um (derivation in the specification's Outline section). The specification's limit on
the die is now 32,250 um2.

Where the area comes out
------------------------

The height stays at 636 rows, so the north banks stay on the M4 tracks and the west and east edges keep their
pin lengths. The 5.454 um of width come out of the east strip alone, which falls from 30 to 24.546 um, and
every bank keeps its place. The region densities at global placement chose the strip (``lanes3.rst`` at LANES
3, and release 1.0 below): the east strip was the least dense region after the north bank row, and the far
east was the least congested part of the LANES 3 congestion map (``congestion.png``). The north bank row cannot
give width without moving the banks. Narrowing the gap between the bank pairs would take area from the middle
band, the densest region, and from both bank rows. The west strip keeps its 30 um for the 512 quad port
registers at its pins, and the channels keep 12 um for the address registers, bank clock gates and SRAM hold
buffers of two banks each.

Trial
-----

The trial is the placement of the whole run of commit 88524fc (``release11.rst``), judged before its tree
was built. Both placements were read with ``scripts/region_density.tcl``, whose strips now run from the core
edges to the bank rows.

=================  ====================  ====================
region             release 1.0 (run9)    release 1.1 (run10)
=================  ====================  ====================
west strip         2,236 um2, 45.0%      2,368 um2, 47.7%
south bank row     832 um2, 40.0%        915 um2, 44.0%
middle band        5,968 um2, 54.4%      5,916 um2, 54.0%
north bank row     662 um2, 31.8%        833 um2, 40.1%
east strip         1,854 um2, 37.3%      1,513 um2, 37.6% (4,029 um2 free, was 4,965)
=================  ====================  ====================

The global placer moved about 340 um2 of lane, intake and tile cells out of the narrower east strip, mostly into
the north bank row and the west strip, and the middle band stayed as dense as before.

=======================================  ===================  ===================
figure                                   release 1.0 (run8)   release 1.1 (run10)
=======================================  ===================  ===================
outline, um                              190.296 x 173.88     184.842 x 173.88
placed cells, tap cells aside, um2       11,578.3             11,567.6
utilization of the free area             46.21%               47.96%
worst setup at placement, SS, ps         +65.11               +107.25
worst setup at global route, SS, ps      +28.69               +54.45
global route overflow                    not read             0
=======================================  ===================  ===================

Slacks are those of ideal clocks after placement repair, read on the legalized placement, the second after a
global route of that placement. The release 1.0 global route used the router's default layer settings and the
release 1.1 one those of ``flow/global_route.tcl``, so the two global-route figures are not compared. With the
flow's settings no layer overflowed, M2 was 47.2% in use and M3 42.6%, and the router's wire length was
699,130 um. The floorplan check passed all nine items on the trial, utilization at 47.96% within the 0.5 points. With the
same tolerance it fails the release 1.0 placement (``3_5_place_dp.odb`` of run9)::

   FAIL  utilization: 46.21% of 25055 um2 free (target 48% within 0.5 points)
   8 passed, 1 failed

The estimated congestion of the global placement (``congestion11.png``, ``scripts/picture.tcl`` with
``ROP_VIEW=congestion``) has its hotspot where the LANES 3 map had it, in the middle band west of the east bank
pair's channel, and the narrower east strip shows no new one.

The worst paths at placement end at the factor stage's ``out_fd`` and the issue unit's ``p1_src`` operand
registers, the channel packing paths of ``lanes3.rst``, now at +107 to +112 ps. Setup was met by more than 5%
of the period at both steps, so the floorplan was kept and the run went on to the tree.

The tree and the flow's global-route stage of the same run:

=======================================  ===================  ===================
figure                                   run9                 run10
=======================================  ===================  ===================
setup after the tree's repair, SS, ps    +18.63               +26.02
hold buffers at the tree stage           2,770                3,127
setup at global route before repair, ps  -19.37               -4.29
setup at global route after repair, ps   +11.35               +11.63
hold buffers at global route             118                  220
global route overflow                    0                    0
router's wire length, um                 736,322              728,004
=======================================  ===================  ===================

Run10 carries the hold margin at the SRAM inputs (``flow/sram_hold_margin.tcl``), so its hold buffers are not
those of the outline alone. The whole run went on to sign-off and passed (``run10.rst``).
