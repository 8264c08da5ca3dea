Placement of the integrated RTL
===============================

Two placements of the integrated RTL were run, both with the floorplan, pin regions and grid of ``flow/``. The
first used the outline sized from the speed-script netlist and showed that the outline must follow the RTL.
The second is the current state of the flow.

Outline of 202.5 x 182.4 um
---------------------------

The netlist of 111,760 cells reached global placement with setup met to within 28 ps on ideal clocks::

   tns max -335.73
   wns max -28.16
   Startpoint: issue/record_entry[0][222]$_DFF_P_
   Endpoint: tile/banks[5].bank/addr[2]$_DFFE_PP_

The global placer's routing estimate overflowed 385 tiles (0.34%) and stopped short of its target
(``GPL-0089``). The floorplan check then failed twice. The placed cells filled 45.6% of the free area, which is
outside the specification's 48% by more than the check's two points, because the RTL had shrunk by 4% since
the outline was sized. And 195 cells overlapped the bank halos, because the global placer treats the halo
blockages as density and not as walls. The outline was sized again from the next netlist (``synthesis.rst``),
and the check now judges keep-outs on the legalized placement.

Outline of 186.41 x 171.6 um
----------------------------

The netlist of 93,035 cells (11,515 um2) was placed and legalized on the outline sized from it.

=========================  ==================  ==================
figure                     global placement    detailed placement
=========================  ==================  ==================
worst setup slack, ps      +91.1               +85.1
TNS, ps                    0                   0
worst hold slack, ps       -18.5               -18.6
core_clk minimum period    1,019.9 ps          1,025.9 ps
routing overflow           57.4 (434 tiles)    n/a
max slew violations        n/a                 124
utilization of free area   46.8%               46.8%
=========================  ==================  ==================

Hold is on ideal clocks at the fast corner and is repaired after the clock tree. The worst hold paths run from
the bank ``we`` flops into the SRAMs, whose pins need about 50 ps.

The floorplan check passed all eight items on the legalized database, and the early sign-off run on the
globally placed database gave ``SIGNOFF PARTIAL`` with lock, taps, constrained, exceptions and sdc passed::

   PASS  constrained  19 of 19 items passed, 152 s
   PASS  sdc          21 of 21 items passed, 153 s

Stage times on eight cores were 5.8 minutes for synthesis, 3.6 for the floorplan and grid, 14.3 for global
placement and 9.4 for resizing and legalization.

Open items
----------

- ``repair_design`` at the resize step repaired no net, and 124 pins remain over the 320 ps slew limit at the
  slow corner. The worst are the twelve clock-gate ``SE`` pins on ``scan_en`` (up to 762 ps), which the flow
  holds constant, and 36-load select nets in ``rop_operand_net`` (up to 485 ps). A session with the slow
  corner alone, and one with ``set_max_transition 320``, repaired nothing either, so the cause is still open.
  Leaving ``scan_en`` free in the flow (``ROP_SCAN_EN_FREE = 1``) was not tried.
- The grid script removed 160 followpin vias (``PDN-0195``) on the M5 VDD strap at x = 107.67 um, which lies
  on the halo edge of banks 2 and 6. Both rails still passed ``check_power_grid``.
- ``make ci`` passed all six steps in a fresh clone in 27 minutes, against an aim of 20: the bench took 3
  minutes, synthesis 6, the flow through legalization 16 without its stage reports, and the early run 3.
  The lock check had no locked files beside the clone, so it was not applicable there.
- Timing was judged only with placement parasitics and ideal clocks. Global routing was not tried.
