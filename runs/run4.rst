Run from a clean checkout
=========================

``make signoff`` was started in a fresh clone of commit 2f8a8a0 (the frozen RTL of commit 4550c77), with
an empty ``build`` folder, on eight threads. It built every stage from the committed files, synthesis to
the routed and filled database, and then stopped twice in the ECO stage, on faults of that stage alone:

- the ``eco`` target asked the flow only for ``6_1_fill.odb``, and the flow writes ``6_1_fill.sdc`` as a
  target of its own (fixed in 8a0c177);
- the threshold-voltage swap met a clock buffer on a setup path, whose timing name
  (``clkbuf_leaf_33_lanes[1].lane/gated_clk``) ``replace_cell`` could not find, and then the swap list
  named cells under ``lanes[1]`` by timing names that the routed database does not know (fixed in
  27832ba and ba78cab).

After each fix, the commit was pulled into the same clone and ``make signoff`` was run again. The flow's
stages up to fill were up to date and were not run again; the ECO stage and everything after it ran in full
on commit ba78cab. ``make signoff`` has therefore not yet run as one uninterrupted command from a clean
checkout.

Times: synthesis 6.9 minutes, floorplan 3.2, global placement 16.8, resizing and legalization 10, the tree
25.2, global routing 23.8, detailed routing 115 (of which 9.5 for pin access, 34 and 41 for the first two
iterations). Detailed routing shared the machine with a CI run during its first iteration only; the run on
the same outline before (``run3.rst``) routed in 41 minutes, and the cause of the longer routing here was
not established. The first iteration left 24,432 violations, 8,412 of them end-of-line keep-outs on M2.

=================================  ==================  ==============  ===============  ==============
figure                             detailed placement  clock tree      global route     ECO, extracted
=================================  ==================  ==============  ===============  ==============
worst setup slack, ps (SS)         n/a                 +15.8           +10.8            +6.35
TNS, ps                            n/a                 0               0                0
worst hold slack, ps (FF)          n/a                 +12.8           met              +5.17
overflow or DRC                    n/a                 n/a             0                0 (router)
=================================  ==================  ==============  ===============  ==============

The tree's figures are those after the hook's repair, on placement parasitics; the flow's tree report shows
the slack before it (-68.9 ps). The hook added 14 ``cfg_clk`` delay stages and 8,092 hold buffers, and
global routing's repair 543 more. Global routing used 49.3% of M2 and 45.1% of M3 with no overflow, and
detailed routing ended with no violation. The flow's design area after routing is 19,030 um2, which counts
the eight SRAMs and the tap cells as well as the standard cells. Sign-off's 13,254 um2 counts the standard
cells alone (``hold.rst``, Two area figures).

Constant drivers
----------------

The floorplan hook (``flow/constant_drivers.tcl``) found 457 inverters and buffers behind tie cells and gave
their 3,928 loads tie cells of their own, before placement::

   [INFO FLW-0512] 457 inverters or buffers of constants removed, 3928 loads got tie cells

In the run before, repair had buffered most of those nets and left one inverter with 36 loads at 0.5085 ns.
Here sign-off read no slew, capacitance or fanout violation in either mode at any corner; its worst slew at
FF was 0.2991 ns against 0.32. The electrical row was taken off ``tb/pending``, since sign-off fails a
pending row with nothing failing under it.

ECO
---

The ECO stage now reads the extracted parasitics once for each corner. Read once without a corner, they had
put hold at -6.11 ps; read for each corner, hold was +5.17 ps. 26 cells on paths within 5 ps of setup were
swapped to SLVT, which took setup from +0.97 to +6.35 ps; no flop, clock gate or clock buffer is swapped.
The hold swap to RVT found no path within 1 ps of hold and changed nothing, so it has not yet been seen to
act.

Clock tree
----------

``scripts/clock_arrivals.tcl`` and ``scripts/clock_stages.py`` on the final database and its SPEF, at SS
and FF, both clocks' sinks::

   DFFASRHQNx1_ASAP7_75t_L       4 sinks  FF   207.6 to   219.8  SS   362.6 to   391.1
   SDFHx1_ASAP7_75t_L        12892 sinks  FF   191.8 to   233.2  SS   339.7 to   396.5
   fakeram_256x64                8 sinks  FF   187.9 to   199.1  SS   356.8 to   376.0

The earliest sinks at FF are the SRAM clock pins. The bank gate is an ``ICGx1``, which drives the SRAM pin
over 40 um and takes 149 ps at SS and 67 ps at FF (a ratio of 0.45, against about 0.55 for a ``BUFx12f``
stage), so a branch balanced at SS arrives early at FF. The latest flops at FF are those of a lane tree
whose leaf buffer sits 32 ps (SS) and 35 ps (FF) of wire behind its parent, a delay that does not shrink at
FF. Two trial trees were built on the same placement with an uncommitted hook, outside the flow. Both
swapped the eight bank gates for ``ICGx4`` before the tree, and the second also gave the tree builder
``-balance_levels``; the two databases came out identical, so that option changes nothing here. With the
larger gate, the gate took 55 ps at SS, the tree builder delayed the branch to match, and the SRAM pins
moved from 199.8 to 213.8 ps at FF on placement parasitics, within the flops' range. The swap was not taken
into the flow: the gate's size is set in the RTL (``rop_clock_gate``), and the leaf wires would still need a
tree topology that the flow does not yet build.

Own checks
----------

The figures are those of ``make signoff`` on the ECO variant.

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

``make signoff`` ended with ``5 passed, 2 failed``: the sign-off run (on the pending row below) and the
clock check at FF.

Sign-off
--------

``signoff run`` with ``--record`` on the ECO variant gave::

   SIGNOFF FAIL rop_slice (not signed off): 26 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   fail pending/*: nothing fails under the pending row rop_slice:electrical: remove the row

Every other item of electrical passed, in both modes at SS, TT and FF. With the row removed (commit
dd2306e), ``signoff run --only electrical`` on the same layout passed 13 of 13 items. A whole ``signoff run --record`` on the same
layout, from a clone of that commit, then gave::

   SIGNOFF PASS rop_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The figures of the recorded run are in ``runs/signoff.csv``::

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

The worst slew at SS is the bank gate's output into its SRAM clock pin, 3 ps under the limit. The deck ran
on 72 of the 360 windows that it drew and found no violation of a judged rule; lvs, equiv, rtl (7 of 7, of
which 16 of 40,731 compare points rest on random simulation), gatesim (24 runs on both netlists),
crossings, grid and routing passed.

Not checked: the deck's other 288 windows; ``make signoff`` as one uninterrupted command from a clean
checkout.
