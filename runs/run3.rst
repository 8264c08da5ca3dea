Whole run on the frozen outline
===============================

The RTL of commit 4550c77 (the frozen RTL with packed job records) was taken from synthesis to GDS on the
frozen outline with the flow of commit ea4561a, on eight threads, and the whole sign-off command was run on
the base variant with ``--record``. Its stages up to global routing shared the machine with the detailed
routing of an earlier run, so their times are longer than the machine needs: 2.5 minutes for synthesis,
1.5 for the floorplan and grid, 11 for placement, 9 for the tree, 10 for global routing, then 41 for detailed
routing and 4.5 for fill, GDS and the final report.

A second run before this one, with the new grid, was stopped twice. The first time because the grid took the
kit's wide V5 cut (``M6_M5widePWR1p152``), which no earlier layout had put before the deck, and the second
time because a fresh clone of the repository still tracked the ``build`` link, so a CI run in the clone wrote
into the same flow folder. The link is no longer tracked.

=================================  ==================  ==============  ===============  ==============
figure                             detailed placement  clock tree      global route     detailed route
=================================  ==================  ==============  ===============  ==============
worst setup slack, ps (SS)         -0.4 (ideal)        +17.8           +10.8            -4.8
TNS, ps                            0                   0               0                -28.9
worst hold slack, ps (FF)          n/a                 +14.9           met              -2.9
overflow or DRC                    500 tiles (GPL)     n/a             0                0 (router)
slew violations                    0                   n/a             83 pins          99 pins
=================================  ==================  ==============  ===============  ==============

Synthesis gave 92,067 cells and 11,415.8 um2 of standard cells, 420 fewer cells than the unpacked records.
The placed cells filled 47.9% of the free area, and the floorplan check passed all nine items. The ``cfg_clk``
delay took 13 stages. Global routing used 48.9% of M2 and 43.7% of M3, with no overflow, and detailed
routing ended with no violation and no antenna violation.

Region density at global placement (``scripts/region_density.tcl``):

================  ========  =========  =======  =============================================
region            free um2  cells um2  density  largest units, um2
================  ========  =========  =======  =============================================
west strip        4,965     2,256      45.4%    intake 1,671, regs 539
south bank row    2,155     997        46.3%    issue 630, intake 162, tile 133
middle band       11,111    5,996      54.0%    lanes 2,449, issue 1,411, intake 1,049, operand_net 931
north bank row    2,155     937        43.5%    lanes 847, intake 68
east strip        4,965     1,967      39.6%    lanes 1,076, tile 439, intake 377
================  ========  =========  =======  =============================================

The densities were read on the placement of the run before, whose netlist differed only in the records.

Slew
----

The worst slew at global routing and after it is on one net of ``rop_operand_net``: an ``INVx1`` whose input is
a tie cell drives 36 loads at 490 ps (508 ps extracted). Synthesis keeps such an inverter where a constant
crosses a module boundary, and repair does not buffer a constant net. The ECO stage (``flow/eco.tcl``) turns
each inverter or buffer of a constant into tie cells at its loads (103 loads here), repairs the design and
timing on extracted parasitics and reroutes the changed nets. On this run its repair cleared every slew
violation, 22 setup endpoints and 23 hold endpoints, and then its detailed routing stopped with a
segmentation fault after open connections on repaired nets::

   [INFO FLW-0503] 103 loads of constant inverters or buffers got tie cells
   [INFO FLW-0501] 101 nets lost their wires to the repair
   Error: checkConnectivity break, net scan_out[0]

So sign-off read the base variant, with the slew and the few picoseconds of setup and hold that the ECO was
meant to remove. The cause of the open nets was not found in this session.

Own checks
----------

==============================  ================================================  ===========
check                           result                                            target
==============================  ================================================  ===========
scan shift, 8 chains            SCAN_RESULT                                       pass
SLVT share                      12,767 of 99,209 cells, 12.9%                      at most 25%
signal layers                   M1 to M7 only                                      M1 to M7
floorplan, placed               9 of 9 items                                       all
``core_clk`` skew, SS           55.7 ps                                            60 ps
``core_clk`` skew, FF           62.6 ps (fail)                                     40 ps
insertion, SS                   342.3 to 398.0 ps                                  400 ps
insertion, FF                   184.2 to 246.8 ps                                  250 ps
trees, SS                       16.5 ps                                            30 ps
trees, FF                       5.9 ps                                             20 ps
==============================  ================================================  ===========

Sign-off
--------

SIGNOFF_RESULT
