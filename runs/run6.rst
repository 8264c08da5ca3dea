Whole run at LANES 3
====================

``make signoff`` was started once in a fresh clone of commit 3e5bffd, with an empty ``build`` folder, on eight
threads: ``LANES`` 3, the outline of 190.296 x 173.88 um, and the tree stage with the branch buffer moves, the
bank gates, the chain re-order and a hold margin of 14 ps. The RTL is that of commit 768a917, before the timing
changes to ``rop_issue``, and the lockup latch of chain 7 is still clocked from its old leaf (both came later,
``lanes3.rst``). The machine was shared with the LANES 3 trials of ``lanes3.rst`` up to global routing.

Times: synthesis 5.8 minutes, floorplan 4.2, placement 24.3 (13.0 of it global placement), the tree 41.5,
global routing 38.3, detailed routing 124, fill and ECO about 6, the final report and GDS 12, the whole sign-off run 61 and the own checks 15. The
command ran for 332 minutes and ended with ``4 passed, 3 failed``.

Stages
------

=================================  ==================  ==============  ===============  ==============
figure                             detailed placement  clock tree      global route     ECO, extracted
=================================  ==================  ==============  ===============  ==============
worst setup slack, ps (SS)         -76.9               +8.8            -2.9             +12.0
TNS, ps                            -4,566              0               -2.9             0
worst hold slack, ps (FF)          n/a                 +14.0           +14.0            +2.8
hold buffers added                 n/a                 2,569           174              none
overflow or DRC                    44.9 (placer)       n/a             0                0 (router)
=================================  ==================  ==============  ===============  ==============

The first routing iteration left 26,082 violations and the router ended with none after 124 minutes. After
extraction the ECO stage read +4.52 ps of setup and +2.79 ps of hold, swapped seven cells of ``rop_issue``
on the packing paths to SLVT and ended at +12.02 ps. Its hold pass, which now runs inside the whole run for the
first time, found no cell within its 1 ps margin and swapped none.

Clock
-----

The own clock check at FF failed on the skew, 44.9 ps against 40, with insertion 203.1 to 248.0 ps (at most
250). The arrivals of the extracted layout (``scripts/clock_arrivals.tcl``, ``scripts/clock_stages.py``) show
that one sink sets both ends of the miss:

=======================  ======  ==================  ==================
sinks                    count   FF, ps              SS, ps
=======================  ======  ==================  ==================
scan flops               12,613  203.1 to 228.6      363.1 to 402.6
SRAM clock pins          8       204.0 to 209.6      376.1 to 382.3
``cfg_clk``              703     214.7 to 227.2      384.7 to 399.3
lockup latch of chain 7  1       248.0               423.1
=======================  ======  ==================  ==================

Without the latch the ``core_clk`` sinks spread 25.5 ps at FF and 39.5 ps at SS, against 45.3 and 51.9 ps in
run5. The latch hangs on a leaf 106 um away (25 ps of wire at FF). This is the fault of the chain re-order that
commit 345484c fixed after this run had started, so the figure stands for this run and the fix has not yet been
through a whole run. The SRAM pins, which came 4 ps before the earliest register in run5, now sit inside the
register spread, and their rising slew at SS is judged by sign-off below.

Sign-off
--------

``signoff run --record`` gave::

   SIGNOFF FAIL rop_slice (not signed off): 24 passed; failed: design, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

   fail bench/runs: 14 runs (at most 12)
   fail slew/func/TT: 80.842 ps (at most 60), scan_lockup_7/CLK; 1 of 12624 pins over
   fail slew/func/FF: 1 pins over; worst issue/place9147/A 0.3203 ns (at most 0.32)
   slack setup/func/SS pass 0.012023 ns (at least 0), issue/record_second[36]$_DFF_P_/QN to tile/banks[5].bank/addr[5]$_DFFE_PP_/D
   slack hold/func/FF pass 0.002788 ns (at least 0), tile/banks[1].bank/ce$_SDFF_PN0_/QN to tile/banks[1].bank/sram/macro/ce_in
   ir drop/VSS pass 2.1439 % (at most 3), 15 mV at clkbuf_6_63__f_core_clk_regs (133.272, 155.52)
   ir drop/VDD pass 1.6721 % (at most 3), 11.7 mV at tile/banks[2].bank/sram/macro (122.136, 151.968)
   power total pass 68.39 mW on the run test=workload,seed=1, mode func, corner TT
   size cells pass 84326 cells (at most 1.56e+05), buffers and ties aside; 104000 planned

The three failures have known causes, and two are fixed in later commits:

- The bench of this commit had fourteen runs, and sign-off accepts twelve. Commit 388b4e2 runs the two
  directed cases as second phases of the midtraffic and commands runs.
- The clock slew at the lockup latch of chain 7 is the long wire to its old leaf (Clock, below), fixed in
  commit 345484c.
- One input at FF, ``issue/place9147/A``, a buffer of the placement's design repair in the packing logic,
  reached 0.3203 ns against 0.32 ns, where SS read 0.3062 ns. The flow's design repair keeps its 10% slew
  margin at the slow corner only, and this pin is slower at FF. It stays open. The ``rop_issue`` timing changes since rebuild this logic, so the net does not exist in
  the same form there.

Everything else passed: slack in both modes and at every corner, the deck (72 of 360 windows, no judged
rule broken), LVS, equivalence, rtl (14 of 38,898 compare points on random simulation), gatesim (28 runs),
crossings, grid, routing, IR drop, power, coverage (100% of lines and branches), mutants (30 of 30, 19 of 20
in control, survivor 108 as listed in ``tb/pending``) and the goals (throughput 1.00 of the LANES 3 peak, die
aspect 1.094, die area 33,089 um2 against at most 33,390).

Before and after
----------------

=======================================  ==================  ==================
figure                                   run5 (LANES 4)      run6 (LANES 3)
=======================================  ==================  ==================
synthesized cells                        92,059              91,859
die, um                                  192.024 x 173.88    190.296 x 173.88
die area, um2                            33,389              33,089
hold buffers (tree and global route)     8,092 + 543         2,569 + 174
standard cells as sign-off counts them   13,254.1 um2        12,556.5 um2
logic cells, buffers and ties aside      84,606              84,326
power at TT, workload                    69.81 mW            68.39 mW
setup at SS, sign-off                    +6.35 ps            +12.02 ps
hold at FF, sign-off                     +5.18 ps            +2.79 ps
IR drop, VDD and VSS                     1.68%, 2.29%        1.67%, 2.14%
wire length, um                          617,505             613,259
=======================================  ==================  ==================

The hold buffers fell by 5,892, which is 188,544 cells over the 32 copies, and the standard-cell area by
697.6 um2 (5.3%). The share of the area change that comes from the lane count and the share from the
re-order were not separated. The hold margin of 14 ps left +2.79 ps at sign-off on an SRAM input.

Own checks
----------

==============================  ================================================  ===========
check                           result                                            target
==============================  ================================================  ===========
scan shift, 8 chains            ``SCAN PASS``, 1,027 bits; wrong length fails     pass
four-state simulation           8 of 8 control outputs known after reset          pass
SLVT share                      10,859 of 93,618 cells, 11.6%                     at most 25%
signal layers                   M1 to M7 only                                     M1 to M7
floorplan, placed               9 of 9 items, 48.0% of the free area              all
``core_clk`` skew, SS           60.0 ps                                           60 ps
``core_clk`` skew, FF           44.9 ps (fail)                                    40 ps
``core_clk`` insertion, SS      363.1 to 423.1 ps (fail)                          400 ps
``core_clk`` insertion, FF      203.1 to 248.0 ps                                 250 ps
``cfg_clk`` against core_clk    1.2 ps SS, 4.6 ps FF                              30, 20 ps
==============================  ================================================  ===========

The latch sets the FF skew, the SS skew at its limit and the SS insertion. Without it the latest scan flop at
SS is still at 402.6 ps, 2.6 ps over the insertion target, against 391.6 ps in run5. That miss is not caused by
the latch, was not looked into, and stays open.
