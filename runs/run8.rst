Whole run with the wide-net split
=================================

``make signoff`` was started once in a fresh clone of commit fc3b1a7, with an empty ``build`` folder, on eight
threads. Against run7 it carries the chain re-order fix of commit 0412467 and the wide-net split of
``flow/wide_nets.tcl``, and the pending list without the rows of the re-order fault. Nothing was fast-forwarded
during the run, and no file of the clone was changed.

Times: synthesis 3.4 minutes, floorplan 2.7, placement 12.4 (6.5 of it global placement), the tree 13.8, global
routing 11.4, detailed routing 66.3, fill and ECO about 7, the sign-off run 49. This machine ran the flow in
about half of run7's time. The command ran for 189 minutes and ended with ``8 passed, 1 failed``, the sign-off run being the one that
failed.

Stages
------

=================================  ==================  ==============  ===============  ==============
figure                             detailed placement  clock tree      global route     ECO, extracted
=================================  ==================  ==============  ===============  ==============
worst setup slack, ps (SS)         +65.1 (ideal)       +18.6           +11.4            +19.8
worst hold slack, ps (FF)          n/a                 +11.9           met              +1.6
hold buffers added                 n/a                 2,770           118              none
overflow or DRC                    n/a                 n/a             0                0 (router)
=================================  ==================  ==============  ===============  ==============

The router started from 24,248 violations and ended with none after five iterations. The ECO stage read
+19.80 ps of setup and +1.64 ps of hold on its own extraction and swapped no cell.

Sign-off
--------

``signoff run --record`` gave::

   SIGNOFF FAIL rop_slice (not signed off): 26 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

   fail pending/slew/*: nothing fails under the pending row rop_slice:electrical:slew/*: remove the row
   slew/func/FF pass: 0 pins over; worst issue/_35240_/B 0.2743 ns (at most 0.32)
   slew/func/SS pass: 0 pins over; worst regs/slot_const[317]$_SDFFE_PN0P_/SI 0.2766 ns (at most 0.32)
   setup/func/SS pass: 0.0198 ns, issue/front0[0]$_SDFF_PN0_/QN to issue/p1_op[3]$_DFF_P_/D
   hold/func/FF pass: 0.001639 ns, issue/write_fill_data[67]$_DFF_P_/QN to tile/banks[7].bank/sram/macro/wd_in[3]
   drop/VSS pass: 2.1463 % (at most 3); drop/VDD pass: 1.8811 %

The only failure is the pending row of the slew misses of run7, which no longer had a miss under it. Every
other check passed, among them the five that the re-order fault had failed in run7 (equiv, rtl, gatesim, power
and IR drop). The row was removed in commit a1f6a22. The lock check was not applicable because the clone had no
copy of the locked limits beside it.

The rtl check proved all register next states but 14 compare points of ``issue.entry_late``, which rest on
20,000 random cycles. The deck again ran on 72 of the 360 windows that it draws.

The wide-net split
------------------

In run7 the slew misses lay on two nets of 85 and 89 loads, each driven by one BUFx10 over a cluster of about
20 um, which placement parasitics put at 142 ps and global-route parasitics at 225 ps on the worst pin while
extraction read 325 ps at SS and 352 ps at FF. ``flow/wide_nets.tcl`` runs after placement repair. It cuts every
signal net of more than 64 loads by position into groups of at most 40, keeps the group nearest the driver on
it and drives each other group from a ``BUFx12f`` at the group's centre. Both runs below start from the same
global placement (run8, and the same flow without the split in a clone of commit de2ecce stopped after
placement)::

   [INFO FLW-0510] 55 nets of more than 64 loads split by 94 buffers

=============================================  ==================  ==================
figure (detailed placement, ideal clocks)      without the split   with the split
=============================================  ==================  ==================
worst setup slack, placement parasitics        +63.67 ps           +65.11 ps
signal nets of more than 64 loads              55                  0
instances                                      89,812              89,906
=============================================  ==================  ==================

The split cost no placement slack. With global-route parasitics on the split placement the worst slew of the
block was 250.8 ps, on ``tile/banks[2].bank/place9708/A``. After extraction no pin lies over 0.32 ns at any
corner, and the worst is 0.2766 ns at SS. Global routing repaired two nets with six buffers.

Own checks
----------

==============================  ================================================  ===========
check                           result                                            target
==============================  ================================================  ===========
scan shift, 8 chains            ``SCAN PASS``, 1,027 bits                         pass
four-state simulation           8 of 8 control outputs known after reset          pass
SLVT share                      10,509 of 88,809 cells, 11.8%                     at most 25%
signal layers                   M1 to M7 only                                     M1 to M7
floorplan, placed               9 of 9 items, 46.2% of the free area              all
connections, placement to ECO   0 of 85,984 cells with other data sources         none
``core_clk`` skew, SS           51.4 ps                                           60 ps
``core_clk`` skew, FF           37.9 ps                                           40 ps
``core_clk`` insertion, SS      344.6 to 396.0 ps                                 400 ps
``core_clk`` insertion, FF      192.4 to 230.3 ps                                 250 ps
``cfg_clk`` against core_clk    11.6 ps SS, 4.1 ps FF                             30, 20 ps
views, SS and FF                5 port groups within 20 ps at each corner         20 ps
==============================  ================================================  ===========

Every own check passed. The connection check, part of ``make signoff`` from this run on, found no cell whose
data sources changed between placement and the ECO database, so the re-order fix holds on a routed layout.
The timing model reads up to 66.74 ps more slack than the signed-off block at SS and 39.32 ps at FF, because
``write_timing_model`` leaves the derates out.

Before and after
----------------

=======================================  ==================  ==================
figure                                   run7                run8
=======================================  ==================  ==================
synthesized cells                        87,604              87,604
logic cells, buffers and ties aside      80,674              80,674
hold buffers (tree and global route)     2,754 + 92          2,770 + 118
standard cells as sign-off counts them   12,060.7 um2        12,084.2 um2
setup at SS, sign-off                    +6.06 ps            +19.80 ps
hold at FF, sign-off                     +7.81 ps            +1.64 ps
wire length, um                          579,401             580,544
slew pins over 0.32 ns at FF             40                  0
worst slew, SS and FF                    0.3254, 0.3517 ns   0.2766, 0.2743 ns
IR drop, VDD and VSS                     none                1.88%, 2.15%
power at TT, workload                    none                66.39 mW
=======================================  ==================  ==================
