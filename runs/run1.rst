First whole run to GDS
======================

The frozen RTL (commit e4d6f73) was taken from synthesis to GDS on the frozen outline of 192.024 x 173.88 um
with the flow of commit 5886230, on eight threads, and the whole sign-off command was run on the result. The
flow took 50 minutes: 1.5 for synthesis, 1 for the floorplan and grid, 5.5 for placement, 6 for the tree and
its repair, 6 for global routing, 27 for detailed routing and 4 for fill, GDS and the final report.

=================================  ==================  ==============  ===============  ==============
figure                             detailed placement  clock tree      global route     detailed route
=================================  ==================  ==============  ===============  ==============
worst setup slack, ps (SS)         +29.2               +11.5           +11.1            +19.2
TNS, ps                            0                   0               0                0
worst hold slack, ps (FF)          -7.9 (ideal)        +11.7           met              see sign-off
overflow or DRC                    479 tiles (GPL)     n/a             0                0 (router)
=================================  ==================  ==============  ===============  ==============

The placed cells filled 48.0% of the free area, and the floorplan check passed all nine items. The router
ended with no violation and no antenna violation::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

Sign-off
--------

``signoff run`` gave ``SIGNOFF FAIL`` with 21 checks passed. Among them, slack passed all 42 items in both
modes at SS, TT and FF, and gatesim passed all twelve runs on both netlists from every start::

   slack setup/func/SS pass 0.01921 ns (at least 0), issue/front0[0]$_SDFF_PN0_/QN to issue/fill_stage_data[30]$_DFFE_PP_/D
   slack hold/func/FF pass 0.004129 ns (at least 0), lanes[2].lane/fma/f2_magnitude[44]$_DFF_P_/QN to tile/banks[2].bank/we$_SDFF_PN0_/SI
   clocks port_skew/func/SS/core_clk pass 0.01959 ns (at most 0.05555), intake/port_quad_color[177]$_DFFE_PP_/CLK at 0.3627, mean 0.3431

Eight checks failed:

- structure: six constant outputs and four unread inputs were not listed. All are in the interface (the
  AXI responses are OKAY or SLVERR, evict addresses step by 16 bytes from a 16 KiB aligned base, and the low
  two address bits are ignored), so they are now listed under ``[[allow]]``.
- crossings: 1,331 paths between ``cfg_clk`` and ``core_clk`` were taken as asynchronous, because the
  configuration did not say that the two clocks keep a fixed phase, and the entry for ``test_mode`` in shift
  matched nothing, because the shift mode is not searched. The clocks are now related and the entry is gone.
- power and ir: the workload was named without its seed. A run of these four checks alone with the
  corrected configuration passed them all: 69.4 mW at TT on the workload run (29.6 mW in the SRAMs),
  and 1.71% and 1.94% static drop on VDD and VSS.
- electrical: 18 pins at SS (32 at FF) on one net in ``lanes[0].lane/fma`` were up to 0.3261 ns (0.3589 ns)
  against a 0.32 ns limit. Repair met the limit on global-route parasitics, so it now keeps a 10% margin.
- drc: the stacks from M5 to M8 left M6 pads 1.54 um tall (``M6.W.2``, 252 in 72 of 360 windows) and M7 pads
  with no enclosure (``V7.M7.EN.1``, 46). The grid now has M6 and M7 straps.
- rtl: 1,582 registers were not paired with the RTL and one was reported different. The cause is being
  traced, and the record of the next run gives it.
- record: no row was recorded, because the run was not made with ``--record``.

Own checks
----------

==============================  ================================================  ===========
check                           result                                            target
==============================  ================================================  ===========
scan shift, 8 chains            ``SCAN PASS``, wrong length fails as it must       pass
SLVT share                      9,667 of 99,378 cells, 9.7%                        at most 25%
signal layers                   M1 to M7 only                                      M1 to M7
floorplan, placed               9 of 9 items                                       all
``core_clk`` skew, SS           54.8 ps                                            60 ps
``core_clk`` skew, FF           64.4 ps (fail)                                     40 ps
insertion, SS                   343.8 to 398.6 ps                                  400 ps
insertion, FF                   185.1 to 249.5 ps                                  250 ps
trees, SS                       30.4 ps (fail)                                     30 ps
trees, FF                       8.5 ps                                             20 ps
==============================  ================================================  ===========

At FF the earliest sinks are the SRAM clock pins (185 ps) and the latest are ``lanes[0].lane/fma`` F1 flops
(249.5 ps). Their leaf buffer sits 56 ps of wire behind its parent, while the early leaf of the same lane is
close to its own. The tree builder balanced the branches at SS, where buffer delay dominates, so the wire
delay shows as skew at FF. Two trial trees on the same placement, with 40 um between buffers and with 40 um
and a 30 um cluster diameter, read 53.8 and 58.9 ps at FF with placement parasitics, against 53.8 ps for the
stock settings, so neither was taken.
