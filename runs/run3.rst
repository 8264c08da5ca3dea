Whole run on the frozen outline
===============================

The RTL of commit 4550c77 (the frozen RTL with packed job records) was taken from synthesis to GDS on the
frozen outline with the flow of commit ea4561a, on eight threads. The ECO stage of commit ab1af0f then swapped
cells to SLVT on the routed database, and the whole sign-off command was run on the ECO variant with
``--record``. Its stages up to global routing shared the machine with the detailed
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

The cause of the open nets was not found. That rerouting ECO was kept outside the flow as
``flow/eco_reroute.tcl`` from commit ab1af0f and removed for release 1.1, and this record is what remains of it.
A sign-off run of the base variant then missed setup by 0.17 ps at
one endpoint (``quad_valid`` to ``intake/port_quad_color[280]``), with hold met, and failed on slew.

The ECO in the chain is therefore a threshold-voltage swap (``flow/eco.tcl`` and ``flow/eco_apply.tcl``).
It extracts the routed database, swaps every LVT cell on a path within 5 ps of its setup requirement to its
SLVT twin, and applies the list to the routed database as it was, because extraction reorders the wires of
the session's own database (a first try wrote that database and lost 88% of the wire segments of its DEF,
which the signal-layer count showed before sign-off read it). 36 cells were swapped, and the flow's final
report went from -4.81 ps to +8.60 ps of setup.

Own checks
----------

The figures are those of the ECO variant.

==============================  ================================================  ===========
check                           result                                            target
==============================  ================================================  ===========
scan shift, 8 chains            ``SCAN PASS``, wrong length fails as it must                                       pass
SLVT share                      12,803 of 99,209 cells, 12.9%                      at most 25%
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

``signoff run`` on the ECO variant with ``--record`` gave ``SIGNOFF FAIL`` with 27 checks passed and
electrical failed. With the electrical row in ``tb/pending``, a second whole run on the same database gave
``SIGNOFF OPEN rop_slice (not signed off): 28 passed; open: electrical``, its record check within 2% of
``runs/signoff.csv``. The rtl check passed all
seven items with the packed records. The deck ran on 72 of the 360 windows and found no violation of a rule
that stock blocks keep, so the M6 and M7 straps cured ``M6.W.2`` and ``V7.M7.EN.1``::

   slack setup/func/SS pass 0.008597 ns (at least 0), issue/front0[0]$_SDFF_PN0_/QN to issue/fill_stage_data[64]$_DFFE_PP_/D
   slack hold/func/FF pass 0.001921 ns (at least 0), lanes[2].lane/fma/f3_magnitude[25]$_DFF_P_/QN to lanes[3].lane/fma/f3_magnitude[14]$_DFF_P_/SI
   ir drop/VSS pass 2.334 % (at most 3), 16.3 mV at clkbuf_6_22_0_core_clk_regs (28.296, 133.38)
   power total pass 69.89 mW on the run test=workload,seed=1, mode func, corner TT
   fail slew/func/SS: 99 pins over; worst operand_net/_14035_/A 0.5085 ns (at most 0.32)

Worst setup path at SS and worst hold path at FF (``timing/func/*/setup.rpt`` and ``hold.rpt``)::

   Startpoint: issue/front0[0]$_SDFF_PN0_
   Endpoint: issue/fill_stage_data[64]$_DFFE_PP_
                                           1.3831   data arrival time
                                -0.0300    1.3845   clock uncertainty
                                 0.0256    1.4102   clock reconvergence pessimism
                                           1.3917   data required time

   Startpoint: lanes[2].lane/fma/f3_magnitude[25]$_DFF_P_
   Endpoint: lanes[3].lane/fma/f3_magnitude[14]$_DFF_P_ (SI)
                                           0.2406   data arrival time
                                           0.2386   data required time

Mutants caught 30 of 30 and 18 of 20 in control, coverage reached 99.5% of lines and 98.2% of branches, and
gatesim passed all twelve runs on both netlists. The figures were recorded in ``runs/signoff.csv``.

Not checked: the deck ran on a fifth of the windows, as the command draws them; the GDS of the rerouting ECO
was never made; ``make signoff`` was not run as one command from a clean checkout, but as its stages in
order on this checkout.
