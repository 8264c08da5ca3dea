===========================
rop_slice integration notes
===========================

Design
======

The ``rop_slice`` block is placed in the GPU top as a hardened macro, 32 times.
Each copy is one flat ASAP7 layout with eight ``fakeram_256x64`` banks, two clocks (``core_clk`` at 1.111 ns and ``cfg_clk`` at 2.222 ns), two active-low resets, eight scan chains and one VDD and VSS pair on M9.
Its ports, registers and protocol are specified in the interface document of this block, and its floorplan, clock trees and power grid in the specification.

The figures here are those of run10, one whole ``make signoff`` in a clean clone of commit 88524fc.
Every table that holds figures names its run, so that the tables can be brought to a later run one at a time.
Against run8, whose layout is that of release 1.0, run10 carries the outline of release 1.1 (see Outline), the hold margin at the SRAM inputs, and the pending list without the slew row of run7 (commit a1f6a22).

Release 1.2 is an ECO on run10's database that changes the Min and Max results inside the three lanes (see the run record ``minmax.rst``).
Its frozen check holds run10's ports, pins, pin order, outline, clock tree and placement, so the tables of pins, outline, supply and clock below stand for release 1.2 as well.
The figures that the ECO moves are given in the README and the run record: setup +17.36 ps at SS and hold +5.55 ps at FF, 67.07 mW, and views-check within 8.00 ps at SS and 5.95 ps at FF on the views of the ECO's layout.
A top takes release 1.2's views from ``make views`` at the release commit, which writes them from the ``minmax`` database with the patched reference model.

Release 1.3 is an ECO on release 1.2's database that lowers the workload power (see the run record ``power.rst``).
It keeps the function, ports, pins, outline and placement, so the tables of pins, outline and supply below stand for it as well.
Its clock tree has the same cells in the same places, with smaller ``core_clk`` leaf buffers and dummy loads, so its arrivals differ from the clock tables below, which are run10's.
On release 1.3's layout the block's own clock check reads ``core_clk`` sinks at 349.7 to 395.7 ps at SS and 196.7 to 229.1 ps at FF (skew 46.0 and 32.4 ps), and ``cfg_clk`` sinks at 399.1 to 406.2 ps and 223.2 to 230.5 ps, so the middle of ``cfg_clk``'s lies 29.9 and 13.9 ps after ``core_clk``'s.
Sign-off reads the port registers' mean arrival at 345.2 ps (``core_clk``) and 374.3 ps (``cfg_clk``) at SS, and the workload power of one copy at TT at 63.50 mW (estimate, with each SRAM at 3 mW as below), where release 1.2 read 67.07 mW.
The IR drop at that power is 1.62% on VDD and 1.99% on VSS (estimate).
A top takes release 1.3's views from ``make views`` at the release commit, which writes them from the ``power`` database with release 1.2's reference model.

Release 1.4 is an ECO on release 1.3's database that adds spare cells for metal-only fixes (see Spare cells and the run record ``spare.rst``).
It keeps the function, ports, pins, outline, placement and clock tree, so the tables below stand for it as release 1.3's do.
On its layout the clock check reads ``core_clk`` sinks at 350.0 to 395.7 ps at SS and 197.0 to 229.2 ps at FF (skew 45.7 and 32.2 ps), and the middle of ``cfg_clk``'s lies 29.9 and 13.8 ps after ``core_clk``'s, since the router reworked 12 clock nets near the new cells.
Sign-off reads the workload power at 63.51 mW and the IR drop at 1.62% on VDD and 1.99% on VSS (estimates), and the views check within 7.99 ps at SS and 5.95 ps at FF, as for release 1.3.
A top takes release 1.4's views from ``make views`` at the release commit, which writes them from the ``spare`` database.

Run10 signed off, and it is the sign-off of release 1.1.
``signoff run --record`` printed::

   SIGNOFF PASS rop_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst setup slack is +17.73 ps at SS, from ``quad_valid`` into a quad port register, and the worst hold slack +5.05 ps at FF, from ``scan_in[6]`` into a scan input.
The whole command ended with ``9 passed, 0 failed``, so the project's own checks passed as well: scan shift, four-state simulation, layout, both clock checks, floorplan, connections and views.

A figure marked as an estimate rests on the SRAM's typical-only view or on a derivation that no top-level layout has tested.
The ``fakeram_256x64`` has a typical Liberty only, which the constraints derate by 10% each way in place of the slow and fast corners.
Its hold requirement is a flat 50 ps at every slew and corner, so the flow repairs hold at the SRAM inputs to 20 ps more slack than the constraints ask (``flow/sram_hold_margin.tcl``, a hold uncertainty of 28 ps on the SRAM clock pins that only the flow reads).
Sign-off reads the constraints without that margin, and every hold slack at an SRAM pin is an estimate.

Outline and pins
================

Outline
-------

Release 1.1 derived the outline again from the placed area of the frozen netlist, which fills 48% of the area that the SRAMs and their halos leave free (see Outline in the specification).
It is 184.842 x 173.88 um (32,140 um2), where release 1.0 had 190.296 x 173.88 um (33,089 um2).
The width came out of the east strip, which fell from 30 to 24.546 um between the east banks and the core edge, and the banks are where they were.
The outline is frozen as of commit 88524fc.

The core is inset 1.08 um from the die on every side, and the banks lie in two rows of four, flush with the north and south core edges.

.. list-table:: Outline, run10 (commit 88524fc)
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Value
   * - Die
     - 184.842 x 173.88 um (32,140 um2), origin at the south-west corner
   * - Core
     - x 1.08 to 183.762 um, y 1.08 to 172.8 um
   * - Banks 0 to 3, north row
     - y 130.8 to 172.8 um, west edges at x 31.08, 59.8, 113.776 and 142.496 um, orientations MY, R0, MY, R0
   * - Banks 4 to 7, south row
     - y 1.08 to 43.08 um, same x, orientations R180, MX, R180, MX
   * - Bank halos
     - 2.16 um beyond both long edges and 1.08 um beyond the inner short edge, placed as blockages and clipped at the core edge
   * - Bank to die edge
     - 1.08 um at the north and south edges
   * - Signal metal nearest the north edge
     - 1.387 um from it (M3)
   * - 32 copies
     - 1.028 mm2 of outline

Pins
----

Signal pins lie on three edges and the north edge has none.
The pins of the west and east edges are on M4 and those of the south edge on M5.
Each pin is a rectangle 0.024 um wide and 0.084 um deep from the die edge, centred on a track of its layer (M4 and M5 tracks start 0.012 um from the origin at a pitch of 0.048 um).
Neighbouring pins are mostly 0.096 um apart, on every second track.

.. list-table:: Signal pins, run10 (commit 88524fc)
   :header-rows: 1
   :widths: 10 44 8 8 30

   * - Edge
     - Ports
     - Pins
     - Layer
     - Pin centres along the edge
   * - West
     - ``quad_color[511:256]`` (pixels 2 and 3)
     - 256
     - M4
     - y 57.420 to 81.900 um
   * - West
     - ``quad_valid``, ``quad_ready``, ``quad_mask``, ``quad_x``, ``quad_y``, ``quad_slot``
     - 17
     - M4
     - y 89.580 to 91.884 um
   * - West
     - ``quad_color[255:0]`` (pixels 0 and 1)
     - 256
     - M4
     - y 91.980 to 168.108 um
   * - East
     - ``fill_*``
     - 140
     - M4
     - y 87.948 to 101.292 um
   * - East
     - ``evict_*``
     - 162
     - M4
     - y 1.068 to 35.052 um
   * - South
     - ``axi_*``, ``cfg_clk``, ``cfg_rst_n``
     - 108
     - M5
     - x 1.068 to 28.140 um
   * - South
     - ``core_clk``, ``core_rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 20
     - M5
     - x 76.524 to 113.772 um

.. list-table:: Clock, reset and test pins, run10 (commit 88524fc)
   :header-rows: 1
   :widths: 40 60

   * - Port
     - Centre on the south edge
   * - ``cfg_clk``
     - x 1.260 um
   * - ``cfg_rst_n``
     - x 2.604 um
   * - ``test_mode``
     - x 76.908 um
   * - ``core_rst_n``
     - x 77.388 um
   * - ``core_clk``
     - x 77.484 um
   * - ``scan_en``
     - x 77.580 um

Placing the copies
==================

Layers over the block
---------------------

The block routes signals on M2 to M7 and carries its supply grid on M1, M2 and M5 to M9, with via stacks through M3 and M4.
M8 straps cross the whole core and the M9 straps are the supply pins, so every routing layer from M1 to M9 is in use over the block.
The top must route no signal over a copy, and its supply reaches a copy only on the M9 pins (see Supply).

.. list-table:: Signal wire by layer, run10 (commit 88524fc)
   :header-rows: 1

   * - Layer
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - Wire, um
     - 115,649
     - 202,984
     - 121,872
     - 81,295
     - 40,167
     - 10,537

Halos and spacing
-----------------

Copies may abut at their north edges, one of the two mirrored about the x axis.
The north edge has no pin, no wire of the block lies within 1.05 um of it in run10 (the nearest is the supply grid's M5 at 1.057 um), and each bank keeps the 1.08 um halo of its short edge inside its own copy, so the banks of the two copies end up 2.16 um apart.
The M9 straps keep their x positions under that mirror, so both copies' VDD and VSS straps line up.
The die height is not a multiple of the M4 pitch, so the mirrored copy's origin must be chosen to put its west and east pins on the top's M4 tracks.
The width is not a multiple of the M5 pitch either, which matters in the same way for the south pins of a copy mirrored about y.

The top keeps its own cells 2.16 um from the west, east and south edges of a copy, the halo that the block keeps at the pin edges of a bank, so that the pins can be reached.
Each wire that leaves a pin edge then runs along the channel between copies.
A channel between west and east edges carries its wires on the vertical layers M3, M5 and M7 (1/0.036 + 1/0.048 + 1/0.064 = 64.2 tracks per um), and one below a south edge on the horizontal layers M2, M4 and M6, which give the same count.
Taking half of those tracks for signals and the rest for the top's supply straps and detours, a channel carries 32.1 wires per um of its width.
The spacing is then the two halos plus the wires of both faces at that density.

.. list-table:: Spacing between copies, from the run10 pin counts (estimate)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Facing edges
     - Wires in the gap
     - Channel, um
     - Spacing, um
   * - North and north (pair mirrored about x)
     - 0
     - 0
     - 0
   * - South and north
     - 128
     - 4.0
     - 6.2
   * - South and south
     - 256
     - 8.0
     - 12.3
   * - East and east (pair mirrored about y)
     - 604
     - 18.8
     - 23.1
   * - East and west
     - 831
     - 25.9
     - 30.2
   * - West and west (pair mirrored about y)
     - 1,058
     - 33.0
     - 37.3

The channel widths assume that every wire runs along the whole channel, which overstates a channel whose wires leave it at both ends.
A pair abutted at the north edges is 347.76 um high.

Supply
======

Supply pins
-----------

The supply pins are the 34 vertical M9 straps of the grid, 1.6 um wide, running from y 1.071 to 172.809 um.
VDD and VSS alternate every 5.4 um, so each rail has a strap every 10.8 um.
The block has no other supply pin, and the SRAMs' M4 supply stripes are joined to the grid inside the block by its M5 straps.

.. list-table:: M9 supply pins, run10 (commit 88524fc)
   :header-rows: 1
   :widths: 15 15 35 35

   * - Net
     - Straps
     - First strap, x
     - Last strap, x
   * - VSS
     - 17
     - 2.98 to 4.58 um
     - 175.78 to 177.38 um
   * - VDD
     - 17
     - 8.38 to 9.98 um
     - 181.18 to 182.78 um

The top connects its grid to these straps from above, or with M9 straps of its own at the same x positions that continue across the gap between copies.
The block's drop below holds only where the top feeds each rail at least as densely as the analysis did.
The analysis fed each rail at one point in every 40 um cell of the die, on the strap of that rail nearest the cell centre (``scripts/feed_points.tcl``), and each point is a square of 1.6 um on the strap.

.. list-table:: Feed points of the IR-drop analysis, run10 (commit 88524fc)
   :header-rows: 1
   :widths: 15 45 40

   * - Net
     - Strap centres, x
     - Heights, y
   * - VDD
     - 19.98, 63.18, 95.58, 138.78, 171.18 um
     - 20.0, 60.0, 100.0, 146.94 um on every strap
   * - VSS
     - 25.38, 57.78, 100.98, 144.18, 176.58 um
     - 20.0, 60.0, 100.0, 146.94 um on every strap

IR drop and power
-----------------

The static drop of run10 was computed at TT (0.7 V) on the workload's power, with ideal sources at the feed points.
Each of the eight SRAMs counts as active, at 3.0 mW on top of the 0.65 mW of its typical Liberty.
The limit of 3% applies to the whole path from the supply to a cell, so in the hierarchy the top's drop up to the M9 pins and the block's own drop add.
The top's grid must deliver each copy's current with no more than the share that the block leaves.

.. list-table:: IR drop and power, run10 (commit 88524fc, estimate)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - VDD
     - VSS
   * - Block's own static drop
     - 1.65% (11.5 mV)
     - 2.06% (14.4 mV)
   * - Worst point
     - ``tile/banks[2].bank/sram/macro`` (122.136, 151.968)
     - ``clkbuf_6_42__f_core_clk_regs`` (133.272, 8.1)
   * - Share of the 3% limit left to the top
     - 1.35% (9.5 mV)
     - 0.94% (6.6 mV)
   * - Power of one copy at TT on the workload
     - 66.76 mW (95.4 mA at 0.7 V)
     -
   * - of which the eight SRAMs
     - 29.17 mW
     -
   * - 32 copies
     - 2.14 W (3.05 A)
     -

Power and drop rest on the SRAM's typical-only view and on the 3 mW assumed for each active SRAM.
The power is that of the bench's workload run, sustained FP32 traffic at the peak rate.

Clocks
======

Clock relation
--------------

``cfg_clk`` is ``core_clk`` divided by two at the top.
Its rising edges coincide with every other rising edge of ``core_clk`` at the block's pins, and it stays high for one ``core_clk`` period after each of them.
The block times the two clocks together as synchronous clocks and has no synchronizer between them, so the top must deliver them in that phase.
The divider's own delay must be balanced out in the top's tree.

How far the two pins may drift apart follows from the slack of the paths between the domains.
A ``cfg_clk`` edge that arrives late at its pin takes hold slack from the paths from ``core_clk`` to ``cfg_clk``, and one that arrives early takes it from the paths the other way.

.. list-table:: Paths between the clock domains, run10 (commit 88524fc)
   :header-rows: 1
   :widths: 30 20 20 30

   * - Paths
     - Setup at SS, ps
     - Hold at FF, ps
     - Allowed ``cfg_clk`` offset at the pin
   * - ``core_clk`` to ``cfg_clk``
     - +339.8
     - +28.1
     - at most 28.1 ps late
   * - ``cfg_clk`` to ``core_clk``
     - +343.1
     - +42.4
     - at most 42.4 ps early

These slacks already hold the constraints' uncertainty of 30 ps for setup and 8 ps for hold.
In run10 the worst setup path from ``core_clk`` to ``cfg_clk`` is the scan link from the lockup latch of chain 7 to ``regs/slot_const[267]``, and the worst one back is the last flop of chain 7 (``regs/slot_const[95]``) to ``scan_out[7]``, whose budget counts from ``core_clk``.
The hold slacks are set by register paths, the command acknowledge into the AXI write response one way (``tile/cmd_ack`` to ``regs/axi_bresp[1]``) and a slot constant into the factor stage the other (``regs/slot_const[459]`` to ``intake/factor/mid_const[75]``).
The constraints take ``core_clk`` at a 50% duty cycle, and the lockup latch of chain 7 uses its low phase (pulse-width slack +531.4 ps at SS in run10).

Insertion delay
---------------

The port budgets count from the mean clock arrival at the block's registers, so the top balances each copy's clock pins to that mean.
In sign-off the constraints name, at each corner, the register clock pin nearest the mean as the reference of every port delay (``/opt/signoff/sdc.tcl``).
Arrivals in the table are taken midway between the early and the late arrival, which carry the constraints' 5% derates, and count from the edge at the clock pin of the block.

.. list-table:: Clock arrival, run10 (commit 88524fc)
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - SS, ps
     - FF, ps
   * - ``core_clk``, mean over the registers (reference of the budgets)
     - 343.7
     - 196.6
   * - ``core_clk``, registers earliest to latest
     - 325.7 to 369.2
     - 183.9 to 218.8
   * - ``core_clk``, SRAM clock pins (estimate)
     - 350.8 to 365.7
     - 190.1 to 204.8
   * - ``core_clk``, lockup latch of chain 7 (falling edge)
     - 324.1
     - 198.7
   * - ``cfg_clk``, mean over the registers (reference of the budgets)
     - 374.3
     - 211.7
   * - ``cfg_clk``, registers earliest to latest
     - 371.6 to 378.2
     - 209.0 to 215.6
   * - ``cfg_clk`` mean less ``core_clk`` mean
     - 30.6
     - 15.2
   * - Port registers, furthest from the mean, ``core_clk`` and ``cfg_clk``
     - 15.2 and 3.4
     - 11.2 and 3.3
   * - Reference register, ``core_clk``
     - ``intake/buffer_color[3][313]``
     - ``issue/queue_fs[0][98]``
   * - Reference register, ``cfg_clk``
     - ``regs/slot_const[217]``
     - ``regs/slot_const[34]``
   * - Latest ``core_clk`` sink, late arrival (target 400 and 250 ps)
     - 399.3 at a register, 364.0 at the latch
     - 235.5 at a register, 206.9 at the latch

The last row is the block's own clock check, which reads late arrivals.
Run10 meets it at both corners, at SS by 0.7 ps on ``lanes[0].lane/store[0][15]``, and the latch is not the latest sink.
The same check read a ``core_clk`` skew of 47.5 ps at SS and 38.8 ps at FF, against 60 and 40 ps.

The top delivers the edge to a copy's ``core_clk`` pin earlier than to its own registers by the mean (343.7 ps at SS and 196.6 ps at FF in run10), and to the ``cfg_clk`` pin by the ``cfg_clk`` mean.
In run10 the block's tree scales by 1.75 from FF to SS, so a top tree that scales differently can be balanced at one corner only, and the other corner must then be checked with the Liberty views.
Where the Liberty views record the block's tree (``min_clock_tree_path`` and ``max_clock_tree_path``), a tree builder that reads them balances the pins by itself.
Otherwise the means of the table are given to it as the insertion delay of each pin.

Resets
======

Each domain has an active-low reset, ``core_rst_n`` and ``cfg_rst_n``, asserted asynchronously and released through the ``rop_reset_sync`` of its own domain.
The two inputs can be asserted and released in any order, and each must be held for at least two cycles of its own clock.
The clock of a domain must run while its reset is asserted, because every flop behind the synchronizer takes its reset synchronously (the ASAP7 scan flops have no asynchronous reset).
The top needs no cycle count after a release, since every ready output stays low until the logic behind it has left reset and the first cycle in which it is high accepts a transfer normally.

At power-up the top asserts both resets with both clocks running and releases them in either order.
The reset pins are timed only up to the synchronizer (``set_max_delay`` of 1.111 ns, no hold check), and the recovery slack at the synchronizer was +1,068.0 ps at SS in run10.
With ``test_mode`` set the inputs bypass the synchronizers and reach the flops directly (see Test protocol).

A reset of one domain alone affects that domain only.
The Resets section of the interface document gives its whole effect, and the cases in the table below matter to the top.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Reset
     - Effect seen at the ports
     - What the top does
   * - ``core_rst_n`` alone
     - Quads and fill beats in flight are discarded and tile words they could touch are undefined. A flush stops and the words in the evict queue are lost. Registers keep their values, and a pending command is taken again after the reset.
     - Refills or discards the tile after the reset if its contents matter, and allows for a pending flush to run twice
   * - ``cfg_rst_n`` alone
     - Registers return to their reset values and a pending command is dropped, unless the core has already taken it, in which case a FLUSH runs to its end and a CLEAR has acted. An AXI write or read in progress gets no response. Quads and fill beats are still accepted, with the reset blend state.
     - Resets its AXI master side with the slice or abandons the outstanding access, and writes the blend state again before sending quads that need it

Port budgets
============

Every port's budget counts from the mean clock arrival at the registers of its clock (see Insertion delay), with a ``BUFx2_ASAP7_75t_R`` driving each input and 4 fF on each port.
An input delay is the share of the period that the top uses before the data is valid at the pin, and an output delay the share that the top needs after the pin.
A minimum delay of 0 lets an input change as the edge reaches the block's mean register arrival, and holds every output unchanged until then.
The hold slack in the table is how far the top may depart from that.
Every output leaves a flop placed at its pin, and the quad and fill inputs are taken by port registers at their pins.

.. list-table:: Port budgets in func and their slack, run10 (commit 88524fc)
   :header-rows: 1
   :widths: 26 8 10 14 14 14 14

   * - Ports
     - Edge
     - Clock
     - Input delay, max and min, ns
     - Output delay, max and min, ns
     - Setup slack at SS, in and out, ps
     - Hold slack at FF, in and out, ps
   * - ``quad_*`` inputs and ``quad_ready``
     - West
     - ``core_clk``
     - 0.610, 0
     - 0.555, 0
     - +17.7, +349.4
     - +12.0, +69.4
   * - ``fill_*`` and ``evict_*``
     - East
     - ``core_clk``
     - 0.445, 0
     - 0.445, 0
     - +96.6, +319.0
     - +12.6, +46.0
   * - ``axi_*``
     - South
     - ``cfg_clk``
     - 1.000, 0
     - 1.000, 0
     - +539.1, +1,022.7
     - +9.2, +47.4
   * - ``scan_in`` and ``scan_out``
     - South
     - ``core_clk``
     - 0.555, 0
     - 0.555, 0
     - +295.4, +235.2
     - +5.0, +76.5
   * - ``scan_en``, ``test_mode``
     - South
     - ``core_clk``
     - 0.555, 0
     -
     - held at 0
     - held at 0
   * - ``core_rst_n``, ``cfg_rst_n``
     - South
     -
     - ``set_max_delay`` 1.111 to the synchronizer
     -
     - +1,055.9
     - not checked

In shift every port has half the 10 ns period, 5.0 ns for the maximum and 0 for the minimum, and the setup slack of the shift mode was +4.32 ns at SS in run10.
The Liberty views give each output's timing as tables of load and each input's as fixed values at the edge of the constraints' driver (see Clock edge at the pins), so the top times its paths with them and not against these budgets alone.

Scan
====

Chains
------

Scan is inserted after synthesis and stitched by placement into eight chains, re-ordered down the clock trees once the trees are built.
Each chain runs from ``scan_in[k]`` to ``scan_out[k]`` and ends in a buffer that drives its port.
Every scan flop is an ``SDFHx`` cell, which shifts out the complement of what it took in, so a chain of odd length returns the inverse of the bit shifted in and one of even length returns it unchanged.
The five flops of each reset synchronizer are on no chain.

.. list-table:: Scan chains, run10 (commit 88524fc)
   :header-rows: 1
   :widths: 15 15 35 35

   * - Chains
     - Flops each
     - Clocks
     - Bit at ``scan_out``
   * - 0 to 4
     - 1,577
     - ``core_clk``
     - inverted
   * - 5 and 6
     - 1,576
     - ``core_clk``
     - as shifted in
   * - 7
     - 1,576
     - 878 on ``core_clk``, the lockup latch, then 698 on ``cfg_clk``
     - as shifted in

The chains of run10 hold 12,613 flops.
Chain 7 is the only one that changes clock.
Its lockup latch (``scan_lockup_7``, a ``DLLx2_ASAP7_75t_L`` in run10) sits between ``lanes[2].lane/fma/f1_sum[13]`` and ``regs/slot_const[267]``.
It is clocked by ``core_clk`` and is transparent while the clock is low, so it holds the shifted bit for half a cycle and adds no shift cycle.
It hangs on the same clock leaf as the flop ahead of it and is placed 0.27 um from it in run10.
The scan shift simulation of the final netlist passed a pattern through all eight chains in run10 (1,027 bits compared).

Test protocol
-------------

``test_mode`` stays set for the whole of a test, and ``scan_en`` selects shift or capture.
``scan_en`` is also the test enable of every clock gate, so all gated clocks run while shifting.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 32 30

   * - Phase
     - ``test_mode``
     - ``scan_en``
     - Clocks
     - Resets
   * - Function
     - 0
     - 0
     - ``core_clk`` 1.111 ns, ``cfg_clk`` 2.222 ns
     - Through the synchronizers
   * - Shift
     - 1
     - 1
     - Both at 10 ns (100 MHz), rising together
     - Held inactive (high)
   * - Capture
     - 1
     - 0
     - From the tester
     - Act on the flops directly, as the tester drives them

Both ``scan_en`` and ``test_mode`` are constant in each timed mode, so no path from them is timed.
The tester must therefore change ``scan_en`` only between shift and capture, at least one shift period (10 ns) ahead of the next clock edge.
Capture has no mode of its own in the constraints and was not timed.

Views
=====

``make views`` writes the block's views into ``build/views/`` from the final ECO database, and ``make signoff`` runs it last.
Every file of one run comes from the same database, and the target fails on any missing or empty file.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File
     - Contents
   * - ``rop_slice.gds``
     - The GDS that sign-off reads
   * - ``rop_slice.lef``
     - Abstract with the outline, the signal pins on their edges and layers, the M9 supply pins, and obstructions over the whole block on M1 to M8
   * - ``rop_slice_SS.lib``, ``rop_slice_FF.lib``
     - Late timing model of the func mode at SS and FF, read with ``read_liberty -max``
   * - ``rop_slice_SS_early.lib``, ``rop_slice_FF_early.lib``
     - Early timing model of the func mode at SS and FF, read with ``read_liberty -min``
   * - ``rop_slice.v``
     - Scan-inserted final netlist
   * - ``rop_slice_SS.spef``, ``rop_slice_FF.spef``
     - Parasitics of the final layout (ASAP7 has one set of extraction rules, so both hold the same extraction)
   * - ``rop_slice_func_SS.sdc``, ``rop_slice_func_FF.sdc``, ``rop_slice_shift_SS.sdc``, ``rop_slice_shift_FF.sdc``
     - The constraints of each mode, written out resolved by the timer, with every budget counted from the register of that corner
   * - ``model/``
     - The reference model sources and the command that builds and checks them
   * - ``check/``
     - The wrapper of the timing model and its constraints at each corner, the model as ``write_timing_model`` wrote it (``rop_slice_SS_underated.lib``, ``_FF`` alike), the port figures that derate it (``derates_SS.txt``, ``_FF`` alike) and the reference registers' arrivals against the clock edge (``clock_entry_SS.txt``, ``_FF`` alike)

Each model is written in a session with its corner alone, because with several corners loaded the fast view gets the slow clock-to-output.
The arcs of the model do not depend on the slew at an input pin (its setup, hold and clock-tree arcs are scalars, and its clock-to-output tables are indexed by the output's load alone), so each arc holds the edge that its input had when the model was written.
The constraints' ``BUFx2_ASAP7_75t_R`` on each input is therefore replaced by the edge it gives at that port in sign-off, and the first cells inside are timed at that edge.
The driver itself is left out, because the top drives the pins.
It is also written without the constraints' loads on the ports, and the parasitics are read again once they are off.
``write_timing_model`` counts the load on an input into the pin's capacitance, so with the loads on, every input pin of the model carried the 4 fF that a top puts on the port itself.
``write_timing_model`` leaves the derates out, so ``scripts/derate_model.py`` writes the late and the early file of a corner from its model and the block's own port figures, and names itself in both files as their generator.
Both files carry the block's on-chip variation.
A setup or hold arc of an input grows by the slack that the port loses to the derates, less the change in the port's own arrival.
Each clock-to-output table is pinned to the block's derated arrivals at every load of the model's index (1.44 to 92.16 fF), the latest in the late file and the earliest in the early one, and is then moved to the safe side of the block.

A top reads the pair at each corner, the late file with ``read_liberty -max`` and the early one with ``read_liberty -min``.
It leaves the slice's instances out of its own derates (``set_timing_derate -early 1.0`` and ``-late 1.0``, with ``-cell_delay`` and ``-cell_check``, on those instances), because the arcs already hold the block's.
A top that reads the late file alone is optimistic for hold at the outputs.

The pin capacitance of each input is the block's own load at the port, which is its wire and the first cells inside, and that of each output is the block's own load on the output's net beyond its buffer.
A top counts its own load on a port once, as the sum of that pin capacitance and its own wire and pins.
With the 4 fF of the constraints on ``core_clk``, for example, the top's clock driver sees the 20.01 fF at SS that the block's port sees in sign-off.

.. list-table:: Pin capacitance of the clock inputs in both files of a corner, run10 (views of commits fd3b4fa and 0ce1c97)
   :header-rows: 1
   :widths: 20 20 20 40

   * - Pin
     - SS
     - FF
     - Load inside the block
   * - ``core_clk``
     - 16.01 fF
     - 16.92 fF
     - ``clkbuf_0_core_clk`` and ``delaybuf_1_core_clk`` (``BUFx12f_ASAP7_75t_L``) and 11.49 fF of wire
   * - ``cfg_clk``
     - 1.47 fF
     - 1.62 fF
     - ``cfg_clk_delay_14`` (``BUFx4f_ASAP7_75t_L``) and 0.50 fF of wire

The resolved func constraints name internal register pins as budget references and serve only with the netlist.
For the Liberty cell, the clock-port budgets of ``check/wrapper_func_SS.sdc`` and ``check/wrapper_func_FF.sdc`` apply.

``make views-check`` reads the pair as a top must, with the derates of the written func constraints on and the slice left out of them.
At each corner it compares the worst setup and hold slack of each port group, inputs and outputs apart, with the block's signed-off timing, derates included.
A group fails where the model reads more than 10 ps more slack than the block, and less slack is allowed.
The tolerance covers the model's own error, which reached 9.2 ps at the inputs on run7 and 7.99 ps at the outputs on run10 (see Clock edge at the pins).
The check also fails a port of the wrapper whose net differs from the block's net at that port by more than 0.01 fF, the constraints' load included in both, so a model or a wrapper that counts a port's load twice or leaves it out does not pass.
The 0.01 fF allows for the four decimals of the model's capacitance.
The check also holds the abstract's pins to the database's ports and to the pin sides of the specification.

The views of the table below were written from ``6_final.odb`` and ``6_final.spef`` of run10 with the views code of commit e625c48, and checked with its ``make views-check``.
The views step of run10's own ``make signoff`` ran the code of commit 88524fc, which writes one Liberty file a corner without derates.
That step passed its own check (20 ps, without derates), and its model read up to 65.56 ps more slack than the signed-off block at SS and 39.79 ps at FF, so a top takes the derated pair.

.. list-table:: Views check, run10 (``6_final.odb`` of run10, views of commit e625c48), slacks in ps, block and model (model less block)
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Ports
     - Setup at SS
     - Hold at SS
     - Setup at FF
     - Hold at FF
   * - ``quad`` in
     - +17.73, +17.60 (-0.13)
     - +33.24, +35.10 (+1.85)
     - +199.01, +203.86 (+4.86)
     - +11.95, +7.57 (-4.38)
   * - ``quad`` out
     - +349.39, +350.40 (+1.00)
     - +135.23, +137.54 (+2.31)
     - +434.13, +428.78 (-5.36)
     - +69.38, +75.04 (+5.66)
   * - ``fill`` and ``evict`` in
     - +96.64, +97.56 (+0.92)
     - +34.21, +36.35 (+2.15)
     - +330.76, +336.04 (+5.28)
     - +12.60, +8.11 (-4.49)
   * - ``fill`` and ``evict`` out
     - +318.97, +319.97 (+0.99)
     - +94.05, +96.36 (+2.31)
     - +483.67, +478.32 (-5.34)
     - +45.95, +51.61 (+5.65)
   * - ``axi`` in
     - +539.08, +539.37 (+0.29)
     - +31.28, +30.40 (-0.88)
     - +789.74, +790.96 (+1.23)
     - +9.15, +8.71 (-0.44)
   * - ``axi`` out
     - +1,022.67, +1,020.69 (-1.99)
     - +96.52, +99.32 (+2.80)
     - +1,106.69, +1,105.36 (-1.33)
     - +47.41, +48.93 (+1.52)
   * - Scan and test in
     - +295.37, +295.18 (-0.19)
     - +16.34, +16.28 (-0.06)
     - +392.43, +397.22 (+4.79)
     - +5.05, +0.39 (-4.65)
   * - Scan and test out
     - +235.17, +233.97 (-1.20)
     - +152.01, +154.74 (+2.73)
     - +369.88, +364.32 (-5.56)
     - +76.54, +78.06 (+1.52)
   * - Resets in
     - +1,067.95, +1,053.08 (-14.87)
     - none
     - +1,089.67, +1,083.98 (-5.69)
     - none

Both corners passed, with the model reading at most 2.80 ps more slack than the block at SS (axi outputs, hold) and 5.66 ps at FF (quad outputs, hold).
Where the model reads less, a top timed from it is pessimistic.
The largest such case is the resets at SS, 14.87 ps, whose arcs hold the synchronizers' clock latency from an ideal edge.
Note that at FF the model leaves the scan and test inputs +0.39 ps of hold where the block has +5.05 ps.

In those views every input pin carried the constraints' 4 fF in its capacitance, and the wrapper put the 4 fF on again.
The views of commit fd3b4fa count each load once, but their model started from ideal edges at the inputs, and they failed at SS with the model up to 14.50 ps optimistic at the outputs in setup.
The views of commit 0ce1c97 count each load once and take each input at its driver's edge.
``make views`` on run10's layout with that commit passed at both corners, with all 959 ports loading the wrapper as in the block (within 0.0001 fF).

.. list-table:: Views check, run10 (``6_final.odb`` of run10, views of commit 0ce1c97), model less block in ps
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Ports
     - Setup at SS
     - Hold at SS
     - Setup at FF
     - Hold at FF
   * - ``quad`` in
     - +7.98
     - -5.11
     - +5.92
     - -5.41
   * - ``quad`` out
     - -5.50
     - +7.99
     - -5.62
     - +5.95
   * - ``fill`` and ``evict`` in
     - +7.91
     - -5.09
     - +5.75
     - -5.40
   * - ``fill`` and ``evict`` out
     - -5.51
     - +7.99
     - -5.61
     - +5.94
   * - ``axi`` in
     - +0.80
     - +0.38
     - +0.28
     - +0.19
   * - ``axi`` out
     - -0.05
     - +0.82
     - -0.08
     - +0.34
   * - Scan and test in
     - +7.98
     - -3.01
     - +5.89
     - -3.71
   * - Scan and test out
     - -3.72
     - +0.75
     - -4.08
     - +0.34
   * - Resets in
     - +0.35
     - none
     - +0.20
     - none

The block's own slacks are those of the table above.
The model reads at most 7.99 ps more slack than the block at SS and 5.95 ps at FF, both at the outputs in hold.
Note that at FF the model leaves the scan and test inputs +1.34 ps of hold where the block has +5.05 ps.

Clock edge at the pins
----------------------

The model's clock arcs count from the 50% crossing at ``core_clk`` and ``cfg_clk`` and assume the edge that the constraints' driver gives there in sign-off.

.. list-table:: Clock edge assumed by the timing model, rise and fall, earliest to latest, run10 (views of commit 0ce1c97)
   :header-rows: 1
   :widths: 20 40 40

   * - Pin
     - SS, ps
     - FF, ps
   * - ``core_clk``
     - 152.46 to 161.04, 112.45 to 119.15
     - 68.63 to 71.86, 58.88 to 61.89
   * - ``cfg_clk``
     - 43.81 to 45.54, 34.02 to 35.25
     - 19.33 to 19.98, 16.95 to 17.47

OpenSTA gives the wire behind an undriven port more delay and slew than behind a driver, so the model's ``core_clk`` reaches the registers 6.4 ps later than the block's at SS.
This is the largest part of the error in the table above, and it reads as more setup slack at the inputs and more hold slack at the outputs.

A top whose edge at a clock pin differs from the assumed one reaches the block's registers at another time, and the model does not show it.
A sharper edge brings the clock earlier, which takes hold slack from the outputs and setup slack from the inputs against the model, and a slower edge does the reverse.
The top must allow for the difference, for example as extra hold uncertainty at the outputs and setup uncertainty at the inputs.
The table gives the reference register's arrival without derates at other rising edges, read on the block from the undriven port.

.. list-table:: Reference register's arrival after the pin against the rising edge at the pin, run10 (views of commit 0ce1c97)
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Pin and corner
     - Ideal edge
     - Half the assumed edge
     - Assumed edge
     - Change per ps of edge near the assumed one
   * - ``core_clk``, SS
     - 272.56 ps
     - 284.95 ps (80.52 ps)
     - 291.61 ps (161.04 ps)
     - 0.075 ps below it, 0.055 ps above it
   * - ``core_clk``, FF
     - 171.47 ps
     - 174.90 ps (35.93 ps)
     - 177.01 ps (71.86 ps)
     - 0.050 ps below it, 0.037 ps above it
   * - ``cfg_clk``, SS
     - 352.24 ps
     - 358.66 ps (22.77 ps)
     - 363.36 ps (45.54 ps)
     - 0.19 ps below it, 0.15 ps above it
   * - ``cfg_clk``, FF
     - 202.74 ps
     - 205.25 ps (9.99 ps)
     - 206.96 ps (19.98 ps)
     - 0.17 ps below it, 0.11 ps above it

A top that drives ``core_clk`` at SS with a 40.26 ps edge, for example, reaches the block's registers about 11.5 ps earlier than the model assumes (280.16 against 291.61 ps).
The change is not linear, so a top reads its own edge from the table and not from the rate alone.

Spare cells
===========

From release 1.4 every copy carries spare cells for metal-only fixes (the specification's Spare cells section).
``make views`` lists them in ``rop_slice_spares.txt``, one line a cell with its instance, master, cluster and lower-left corner in um, written from the database.
A cluster ``lCR`` is the logic cluster of the square in column C and row R of an 8 x 8 grid over the core, and ``fCRq`` a fast set of SLVT cells in quarter q of that square (a south-west, b south-east, c north-west, d north-east).
Every spare input is on its cluster's ``TIELOx1`` (instance ``spare_..._tie``, net ``spare_..._low``), and every spare output is open.

A metal fix on a copy changes wires and vias from M1 up and no base layer.
It cuts the pins that it uses from the tie net, routes the new connections, and leaves every other spare tied.
A spare flop's CLK is held low, so it is no clock sink in the views, and a fix that uses one joins CLK to a free-running ``core_clk`` leaf near the signal that it samples.
Such a fix changes the block's own timing, so its release comes with new views, and a top reads the fix's views, not release 1.4's.
Because the fix changes the slice and not the top, every one of the 32 copies takes the same metal masks, and no top wiring is touched, since the top routes no signal over a copy (see Layers over the block).

A top must not remove, resize or move the spares, their ties or the fill around them, and must not take a spare output as a driver.
Top-level fill, decap or a top's own spare cells never go inside the block's outline.
A top-level LVS or netlist reads the spares as ordinary cells with constant inputs, and the block's netlist view holds them.
The timing views have no arc through a spare, since no spare connects to a port.

Sources and open points
=======================

The outline, pins, blockages, supply straps, track grids, wire by layer and the distance of the block's wiring from its edges were read from ``6_final.odb`` of run10 with ``scripts/integration_figures.tcl``.
The same script derived the feed points from the M9 straps, and they equal the sources that ``signoff/rop_slice.toml`` gives the analysis.
It traced the chains through the database from each ``scan_in`` port, and their lengths agree with ``scan_chains.txt``.
Clock arrivals, the pulse width of the lockup latch and the paths between the domains were read by the same script with OpenSTA on ``6_final.odb`` and ``6_final.spef`` at SS and FF, in one session a corner.
Its mean arrivals, reference registers, slacks between the domains and reset slacks are the same as sign-off's, and its wire lengths are within 1 um of the router's on every layer.
The latch's pulse width was not compared, because sign-off reports the worst pin only (+500.3 ps at SS, at a flop).
Port slacks, the spread of the port registers, the recovery and shift slacks, IR drop and power are sign-off's own, read from ``build/signoff/full`` of run10 (``report.json`` and the timing tables of func at SS and FF) with ``scripts/signoff_figures.py``.
The late arrivals of the last clock row and the skews below it are those of the block's own clock check in run10, whose late arrivals the script reads alike, and the figures of the Views section are those of ``make views-check`` on the views described there.
The assumed clock edges and the arrivals against them were written by the liberty sessions of ``make views`` with commit 0ce1c97 (its log and ``check/clock_entry_SS.txt``, ``_FF`` alike), and the 6.4 ps that the undriven ``core_clk`` port adds at SS was read once in a separate OpenSTA session on ``6_final.odb`` and ``6_final.spef`` of run10.

Not measured:

* Any top reading the views. The views of run10 were built and checked against the block, not against a top, and no top has read the late and early files as a pair.
* The timing model at clock edges other than the assumed ones. The arrivals against the edge were read on the block only, since the model's arcs do not depend on the edge, and the 6.4 ps that the undriven ``core_clk`` port adds at SS was measured on the reference register's path alone.
* The clock-to-output tables between the measured loads, and above 92.16 fF, where the timer extrapolates.
* Any top-level layout. The spacing between copies is a derivation, and no DRC has been run across abutted copies or channels.
* The drop with the top's grid, and current density (sign-off does not judge it).
* Capture timing, and the paths from ``scan_en`` and ``test_mode``.
