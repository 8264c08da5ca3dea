One command from a clean checkout
=================================

``make signoff`` was started once in a fresh clone of commit cf1ff82 (the frozen RTL of commit 4550c77 on
the frozen outline), with an empty ``build`` folder, on eight threads. It ran without a stop from synthesis
through routing, fill, the ECO stage and the GDS to the whole ``signoff run --record`` and the project's own
checks of the layout. The command ran for 299 minutes, and ended with ``6 passed, 1 failed``: the clock check at FF, on the
specification's skew target, which stays open (``clock.rst``).

Times: synthesis 7.1 minutes, floorplan 4.2, placement 27.2 (of which 15.9 global placement), the tree 36.1,
global routing 25.4, detailed routing 112 (of which 10.4 for pin access and 34.1 for the first iteration),
fill 0.8, the ECO 4, the final report and GDS 12, the whole sign-off run 55 and the own checks 14. The tree and global routing shared the machine with two
trial trees (``clock.rst``).

Every stage that can be compared repeated run4 exactly: the first routing iteration left the same 24,432
violations, routing ended with none, and the ECO swapped the same 26 cells to SLVT. The ECO stage of this
commit still held the hold pass that later proved unable to act (commit a1c90a8); it found no path within
1 ps of hold here, as in run4.

Routing time
------------

Detailed routing took 112 minutes here and 115 in run4, against 41 in run3. Every stage of these two runs
took 2.4 to 2.8 times as long as in run3, synthesis included, which runs on one thread (7.1 and 6.9 minutes
against 2.5), and run4's first routing iteration took 34 minutes both with a CI run beside it and, here,
alone. The longer routing comes from the machine these runs had, not from the layout.

=================================  ==================  ==============  ===============  ==============
figure                             detailed placement  clock tree      global route     ECO, extracted
=================================  ==================  ==============  ===============  ==============
worst setup slack, ps (SS)         n/a                 +15.8           +10.8            +6.35
TNS, ps                            n/a                 0               0                0
worst hold slack, ps (FF)          n/a                 +12.8           met              +5.17
overflow or DRC                    n/a                 n/a             0                0 (router)
=================================  ==================  ==============  ===============  ==============

Sign-off
--------

``signoff run --record`` gave::

   SIGNOFF PASS rop_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

It wrote the same ``runs/signoff.csv`` as run4. Its items::

   slack setup/func/SS pass 0.00635 ns (at least 0), lanes[2].lane/operand_fp16$_DFF_P_/QN to lanes[2].lane/fma/f1_sum[26]$_DFF_P_/D
   slack hold/func/FF pass 0.005175 ns (at least 0), tile/banks[5].bank/we$_SDFF_PN0_/QN to tile/banks[5].bank/sram/macro/we_in
   slack setup/shift/SS pass 4.312 ns (at least 0), axi_araddr[3] to regs/axi_rdata[0]$_SDFFE_PN0P_/D
   electrical slew/func/SS pass 0 pins over; worst tile/banks[4].bank/gate/gate/GCLK 0.3171 ns (at most 0.32)
   electrical slew/func/FF pass 0 pins over; worst lanes[3].lane/fma/_09989_/B 0.2991 ns (at most 0.32)
   ir drop/VSS pass 2.2917 % (at most 3), 16 mV at clkbuf_6_28_0_core_clk_regs (79.326, 130.14)
   ir drop/VDD pass 1.6829 % (at most 3), 11.8 mV at tile/banks[0].bank/sram/macro (39.44, 151.968)
   power total pass 69.81 mW on the run test=workload,seed=1, mode func, corner TT
   mutants all pass 100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 1 set aside)
   mutants control pass 90 % (at least 70), 18 of 20 caught (2 others proved equivalent)
   coverage lines pass 99.543 % (at least 90), 1088 of 1093 covered
   coverage branches pass 98.223 % (at least 90), 387 of 394 covered
   size cells pass 84606 cells (at most 1.56e+05), buffers and ties aside; 104000 planned

The deck ran on 72 of the die's 360 windows and found no violation of a judged rule; lvs, equiv, rtl (16 of
40,731 compare points on random simulation), gatesim (24 runs on both netlists), crossings, grid and
routing passed. The bench of this commit is the one before the test-mode phase and the issue-timing check.
With the bench of commit c766f85, CI gave 19 of 20 control mutants and 98.7% of branches, and gatesim on the
run4 layout passed all 24 runs.

Own checks
----------

The figures are those of the same ``make signoff``, on the ECO variant, and equal run4's.

==============================  ================================================  ===========
check                           result                                            target
==============================  ================================================  ===========
scan shift, 8 chains            ``SCAN PASS``, 1,028 bits; wrong length fails     pass
four-state simulation           8 of 8 control outputs known after reset          pass
SLVT share                      12,782 of 98,647 cells, 13.0%                      at most 25%
signal layers                   M1 to M7 only                                      M1 to M7
floorplan, placed               9 of 9 items, 47.9% of the free area               all
``core_clk`` skew, SS           51.9 ps                                            60 ps
``core_clk`` skew, FF           45.3 ps (fail)                                     40 ps
insertion, SS                   339.7 to 391.6 ps                                  400 ps
insertion, FF                   187.9 to 233.2 ps                                  250 ps
trees, SS                       26.9 ps                                            30 ps
trees, FF                       10.6 ps                                            20 ps
==============================  ================================================  ===========

Not checked: the deck's other 288 windows.
