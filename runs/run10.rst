Whole run on the outline of release 1.1
=======================================

``make signoff`` was started once in a fresh clone of commit 88524fc, with an empty ``build`` folder, on eight
threads. The commit holds the outline of release 1.1 (184.842 x 173.88 um, ``outline11.rst``) and the hold
margin of 20 ps at the SRAM inputs (``flow/sram_hold_margin.tcl``), on the RTL of run8. Nothing was
fast-forwarded during the run. The flow from synthesis to the ECO's GDS took 111 minutes, 56 of them in
detailed routing (80 in run9), whose seven iterations went from 23,968 violations to none.

``signoff run --record`` gave::

   SIGNOFF PASS rop_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lock check ran and passed against the limits that bound the die at 32,250 um2, and the goals check read
32,140 um2. The whole command ran for 160 minutes and ended with ``9 passed, 0 failed``: the sign-off run, the
scan shift simulation, the four-state simulation, the layout, clock (SS and FF), floorplan and connection
checks, and the views with their check.

Hold at the SRAM inputs
-----------------------

The tree stage's hook set a hold uncertainty of 28 ps on the eight SRAM clock pins::

   [INFO FLW-0412] hold uncertainty 28.0 ps at the eight SRAM clock pins (8.0 ps for core_clk and 20 ps of margin)

The flow wrote it into the constraints of every later stage, and the ECO read it in ``6_1_fill.sdc``. Timed
with the sign-off constraints, which do not hold it, on ``6_final.odb`` and ``6_final.spef`` at FF, the worst
SRAM input is now ``tile/banks[6].bank/sram/macro/wd_in[41]`` at +26.04 ps, where run9's was bank 7's
``wd_in[3]`` at +1.64 ps. No SRAM input lies under 20 ps, against 139 of them in run9. Both figures rest on
the SRAM's typical view and are estimates.

``scripts/hold_endpoints.tcl`` classes each hold buffer by the pins that its chain ends on:

=================================  =================  =================
hold buffers                       run9               run10
=================================  =================  =================
ending on SRAM inputs only         408, 29.75 um2     873, 63.64 um2
ending on SRAM inputs and others   4, 0.29 um2        9, 0.66 um2
all others                         2,476, 180.50 um2  2,465, 179.70 um2
total                              2,888, 210.54 um2  3,347, 244.00 um2
=================================  =================  =================

The margin therefore cost 470 buffers and 34.3 um2, 0.3% of the standard-cell area, and every other class
stayed within 11 buffers of run9. The worst hold of the block moved from the SRAM to the scan input path
``scan_in[6]`` to ``lanes[0].lane/fma/f3_special_value[28]`` (SI), +5.05 ps at FF.

Own checks
----------

==============================  ================================================  ===========
check                           result                                            target
==============================  ================================================  ===========
scan shift, 8 chains            ``SCAN PASS``, 1,027 bits                         pass
four-state simulation           8 of 8 control outputs known after reset          pass
SLVT share                      10,552 of 89,184 cells, 11.8%                     at most 25%
signal layers                   M1 to M7 only                                     M1 to M7
floorplan, placed               9 of 9 items, 47.96% of the free area             48% within 0.5
connections, placement to ECO   0 of 85,823 cells with other data sources         none
``core_clk`` skew, SS           47.5 ps                                           60 ps
``core_clk`` skew, FF           38.8 ps                                           40 ps
``core_clk`` insertion, SS      351.8 to 399.3 ps                                 400 ps
``core_clk`` insertion, FF      196.7 to 235.5 ps                                 250 ps
``cfg_clk`` against core_clk    27.1 ps SS, 10.8 ps FF                            30, 20 ps
==============================  ================================================  ===========

The ``cfg_clk`` tree is balanced by delay stages at its root (``flow/clock_tree_after.tcl``). Run10 took 15
stages where run9 took 13, and the last one overshot by 6.7 ps at SS, which leaves the middles 27.1 ps apart
against 11.6 ps in run8. The latest ``core_clk`` sink at SS is 0.7 ps inside its target.

Before and after
----------------

=======================================  ==================  ==================
figure                                   run8                run10
=======================================  ==================  ==================
die, um                                  190.296 x 173.88    184.842 x 173.88
die area, um2                            33,089              32,140
utilization of the free area, placed     46.21%              47.96%
synthesized cells                        87,604              87,604
logic cells, buffers and ties aside      80,674              80,674
standard cells as sign-off counts them   12,084.2 um2        12,117.1 um2
hold buffers (tree and global route)     2,770 + 118         3,127 + 220
setup at SS, sign-off                    +19.80 ps           +17.73 ps
hold at FF, sign-off                     +1.64 ps            +5.05 ps
worst SRAM input hold at FF (estimate)   +1.64 ps            +26.04 ps
worst slew, SS and FF                    0.2766, 0.2743 ns   0.2692, 0.2765 ns
IR drop, VDD and VSS (estimate)          1.88%, 2.15%        1.65%, 2.06%
power at TT, workload (estimate)         66.39 mW            66.76 mW
wire length, um                          580,544             572,503
``core_clk`` skew, SS and FF             51.4, 37.9 ps       47.5, 38.8 ps
``core_clk`` insertion, SS and FF        396.0, 230.3 ps     399.3, 235.5 ps
=======================================  ==================  ==================

The setup path of run10 is a port budget, ``quad_valid`` to ``intake/port_quad_color[498]``, and hold at
every corner is set by the scan input above. The east strip's logic lost no slack to the narrower strip.

Views
-----

The views step of the command built the views with the code of commit 88524fc, whose timing model carries no
derates, and its check passed. That model read up to 65.56 ps more slack than the signed-off block at SS and
39.79 ps at FF (the axi setup at both corners). The derated models came later (``views.rst``) and were built on the same
database with the code of commit e625c48, whose check passed at both corners with the model at most 2.80 ps
(SS) and 5.66 ps (FF) more optimistic than the block in any port group.

Not checked
-----------

The deck ran on 69 of the 342 windows that it drew. Of the rtl check's 38,899 compare points, 14 of
``issue.entry_late`` rest on 20,000 random cycles. The power and IR drop rest on the SRAM's typical view.
