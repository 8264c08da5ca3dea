===========================
rop_slice integration notes
===========================

Design
======

The ``rop_slice`` block is placed in the GPU top as a hardened macro, 32 times.
Each copy is one flat ASAP7 layout with eight ``fakeram_256x64`` banks, two clocks (``core_clk`` at 1.111 ns and ``cfg_clk`` at 2.222 ns), two active-low resets, eight scan chains and one VDD and VSS pair on M9.
Its ports, registers and protocol are specified in the interface document of this block, and its floorplan, clock trees and power grid in the specification.

The figures here are those of run8, one whole ``make signoff`` in a clean clone of commit fc3b1a7 (``runs/run8.rst``).
Every table that holds figures names its run, so that the tables can be brought to a later run one at a time.
Run8 holds every change made since run6: the lockup latch of chain 7 on the leaf of the flop that launches into it, the twelve-run bench, the timing changes to ``rop_issue``, the fixed chain re-order, and the split of nets of more than 64 loads after placement repair (``flow/wide_nets.tcl``).

Run8 did not sign off, and it failed on one item only.
The pending row of run7's slew misses (``rop_slice:electrical:slew/*``) no longer had a failure under it, and sign-off fails such a row.
No pin of run8 is over the slew limit of 0.32 ns at any corner (worst 0.2766 ns at SS).
Every other check passed, among them equivalence, gate-level simulation, power and IR drop, which run7 had failed.
The row was removed in commit a1f6a22, after run8, and no whole run with it removed has finished yet.
The project's own checks in the same command all passed: scan shift, four-state simulation, layout, both clock checks, floorplan, connections and views.

A figure marked as an estimate rests on the SRAM's typical-only view or on a derivation that no top-level layout has tested.
The ``fakeram_256x64`` has a typical Liberty only, which the constraints derate by 10% each way in place of the slow and fast corners.

Outline and pins
================

Outline
-------

The outline was fixed at RTL freeze.
The core is inset 1.08 um from the die on every side, and the banks lie in two rows of four, flush with the north and south core edges.

.. list-table:: Outline, run8 (commit fc3b1a7)
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Value
   * - Die
     - 190.296 x 173.88 um (33,089 um2), origin at the south-west corner
   * - Core
     - x 1.08 to 189.216 um, y 1.08 to 172.8 um
   * - Banks 0 to 3, north row
     - y 130.8 to 172.8 um, west edges at x 31.08, 59.8, 113.776 and 142.496 um, orientations MY, R0, MY, R0
   * - Banks 4 to 7, south row
     - y 1.08 to 43.08 um, same x, orientations R180, MX, R180, MX
   * - Bank halos
     - 2.16 um beyond both long edges and 1.08 um beyond the inner short edge, placed as blockages and clipped at the core edge
   * - Bank to die edge
     - 1.08 um at the north and south edges
   * - Signal metal nearest the north edge
     - 1.29 um from it (M3)
   * - 32 copies
     - 1.059 mm2 of outline

Pins
----

Signal pins lie on three edges and the north edge has none.
The pins of the west and east edges are on M4 and those of the south edge on M5.
Each pin is a rectangle 0.024 um wide and 0.084 um deep from the die edge, centred on a track of its layer (M4 and M5 tracks start 0.012 um from the origin at a pitch of 0.048 um).
Neighbouring pins are mostly 0.096 um apart, on every second track.

.. list-table:: Signal pins, run8 (commit fc3b1a7)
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
     - y 81.996 to 91.212 um
   * - West
     - ``quad_color[255:0]`` (pixels 0 and 1)
     - 256
     - M4
     - y 91.980 to 164.748 um
   * - East
     - ``fill_*``
     - 140
     - M4
     - y 87.948 to 101.292 um
   * - East
     - ``evict_*``
     - 162
     - M4
     - y 1.548 to 34.092 um
   * - South
     - ``axi_*``, ``cfg_clk``, ``cfg_rst_n``
     - 108
     - M5
     - x 1.068 to 31.020 um
   * - South
     - ``core_clk``, ``core_rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 20
     - M5
     - x 76.524 to 113.772 um

.. list-table:: Clock, reset and test pins, run8 (commit fc3b1a7)
   :header-rows: 1
   :widths: 40 60

   * - Port
     - Centre on the south edge
   * - ``cfg_clk``
     - x 1.452 um
   * - ``cfg_rst_n``
     - x 20.748 um
   * - ``test_mode``
     - x 76.620 um
   * - ``core_rst_n``
     - x 77.292 um
   * - ``core_clk``
     - x 77.388 um
   * - ``scan_en``
     - x 77.484 um

Placing the copies
==================

Layers over the block
---------------------

The block routes signals on M2 to M7 and carries its supply grid on M1, M2 and M5 to M9, with via stacks through M3 and M4.
M8 straps cross the whole core and the M9 straps are the supply pins, so every routing layer from M1 to M9 is in use over the block.
The top must route no signal over a copy, and its supply reaches a copy only on the M9 pins (see Supply).

.. list-table:: Signal wire by layer, run8 (commit fc3b1a7)
   :header-rows: 1

   * - Layer
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - Wire, um
     - 115,969
     - 199,424
     - 122,944
     - 82,224
     - 45,785
     - 14,198

Halos and spacing
-----------------

Copies may abut at their north edges, one of the two mirrored about the x axis.
The north edge has no pin, no wire of the block lies within 1.05 um of it in run8 (the nearest is the supply grid's M5 at 1.057 um), and each bank keeps the 1.08 um halo of its short edge inside its own copy, so the banks of the two copies end up 2.16 um apart.
The M9 straps keep their x positions under that mirror, so both copies' VDD and VSS straps line up.
The die height is not a multiple of the M4 pitch, so the mirrored copy's origin must be chosen to put its west and east pins on the top's M4 tracks.
The width is not a multiple of the M5 pitch either, which matters in the same way for the south pins of a copy mirrored about y.

The top keeps its own cells 2.16 um from the west, east and south edges of a copy, the halo that the block keeps at the pin edges of a bank, so that the pins can be reached.
Each wire that leaves a pin edge then runs along the channel between copies.
A channel between west and east edges carries its wires on the vertical layers M3, M5 and M7 (1/0.036 + 1/0.048 + 1/0.064 = 64.2 tracks per um), and one below a south edge on the horizontal layers M2, M4 and M6, which give the same count.
Taking half of those tracks for signals and the rest for the top's supply straps and detours, a channel carries 32.1 wires per um of its width.
The spacing is then the two halos plus the wires of both faces at that density.

.. list-table:: Spacing between copies, from the run8 pin counts (estimate)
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

The supply pins are the 35 vertical M9 straps of the grid, 1.6 um wide, running from y 1.071 to 172.809 um.
VDD and VSS alternate every 5.4 um, so each rail has a strap every 10.8 um.
The block has no other supply pin, and the SRAMs' M4 supply stripes are joined to the grid inside the block by its M5 straps.

.. list-table:: M9 supply pins, run8 (commit fc3b1a7)
   :header-rows: 1
   :widths: 15 15 35 35

   * - Net
     - Straps
     - First strap, x
     - Last strap, x
   * - VSS
     - 18
     - 2.98 to 4.58 um
     - 186.58 to 188.18 um
   * - VDD
     - 17
     - 8.38 to 9.98 um
     - 181.18 to 182.78 um

The top connects its grid to these straps from above, or with M9 straps of its own at the same x positions that continue across the gap between copies.
The block's drop below holds only where the top feeds each rail at least as densely as the analysis did.
The analysis fed each rail at one point in every 40 um cell of the die, on the strap of that rail nearest the cell centre (``scripts/feed_points.tcl``), and each point is a square of 1.6 um on the strap.

.. list-table:: Feed points of the IR-drop analysis, run8 (commit fc3b1a7)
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

The static drop of run8 was computed at TT (0.7 V) on the workload's power, with ideal sources at the feed points.
Each of the eight SRAMs counts as active, at 3.0 mW on top of the 0.65 mW of its typical Liberty.
The limit of 3% applies to the whole path from the supply to a cell, so in the hierarchy the top's drop up to the M9 pins and the block's own drop add.
The top's grid must deliver each copy's current with no more than the share that the block leaves.

.. list-table:: IR drop and power, run8 (commit fc3b1a7, estimate)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - VDD
     - VSS
   * - Block's own static drop
     - 1.88% (13.2 mV)
     - 2.15% (15.0 mV)
   * - Worst point
     - ``clkload444`` (111.051, 132.03)
     - ``clkbuf_leaf_0_core_clk`` (133.272, 140.4)
   * - Share of the 3% limit left to the top
     - 1.12% (7.8 mV)
     - 0.85% (6.0 mV)
   * - Power of one copy at TT on the workload
     - 66.39 mW (94.8 mA at 0.7 V)
     -
   * - of which the eight SRAMs
     - 29.16 mW
     -
   * - 32 copies
     - 2.12 W (3.04 A)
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

.. list-table:: Paths between the clock domains, run8 (commit fc3b1a7)
   :header-rows: 1
   :widths: 30 20 20 30

   * - Paths
     - Setup at SS, ps
     - Hold at FF, ps
     - Allowed ``cfg_clk`` offset at the pin
   * - ``core_clk`` to ``cfg_clk``
     - +296.7
     - +36.8
     - at most 36.8 ps late
   * - ``cfg_clk`` to ``core_clk``
     - +333.0
     - +29.8
     - at most 29.8 ps early

These slacks already hold the constraints' uncertainty of 30 ps for setup and 8 ps for hold.
In run8 the worst setup path from ``core_clk`` to ``cfg_clk`` is the scan link from the lockup latch of chain 7 to ``regs/slot_const[317]``, and the worst one back is the last flop of chain 7 to ``scan_out[7]``, whose budget counts from ``core_clk``.
Both hold slacks are set by register paths of the command handshake and the tile base (``tile/cmd_ack`` to ``regs/cmd_req``, ``regs/tile_base[20]`` to ``tile/evict_base[20]``).
The constraints take ``core_clk`` at a 50% duty cycle, and the lockup latch of chain 7 uses its low phase (pulse-width slack +536.3 ps at SS in run8).

Insertion delay
---------------

The port budgets count from the mean clock arrival at the block's registers, so the top balances each copy's clock pins to that mean.
In sign-off the constraints name, at each corner, the register clock pin nearest the mean as the reference of every port delay (``/opt/signoff/sdc.tcl``).
Arrivals in the table are taken midway between the early and the late arrival, which carry the constraints' 5% derates, and count from the edge at the clock pin of the block.

.. list-table:: Clock arrival, run8 (commit fc3b1a7)
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - SS, ps
     - FF, ps
   * - ``core_clk``, mean over the registers (reference of the budgets)
     - 336.9
     - 192.0
   * - ``core_clk``, registers earliest to latest
     - 320.6 to 366.1
     - 179.8 to 214.1
   * - ``core_clk``, SRAM clock pins (estimate)
     - 337.4 to 361.5
     - 183.8 to 199.3
   * - ``core_clk``, lockup latch of chain 7 (falling edge)
     - 323.2
     - 199.6
   * - ``cfg_clk``, mean over the registers (reference of the budgets)
     - 355.1
     - 201.2
   * - ``cfg_clk``, registers earliest to latest
     - 351.5 to 359.5
     - 197.2 to 205.7
   * - ``cfg_clk`` mean less ``core_clk`` mean
     - 18.2
     - 9.1
   * - Port registers, furthest from the mean, ``core_clk`` and ``cfg_clk``
     - 20.1 and 4.4
     - 14.0 and 4.6
   * - Reference register, ``core_clk``
     - ``tile/banks[4].bank/addr[5]``
     - ``intake/buffer_color[3][278]``
   * - Reference register, ``cfg_clk``
     - ``regs/slot_const[347]``
     - ``regs/write_strobe[3]``
   * - Latest ``core_clk`` sink, late arrival (target 400 and 250 ps)
     - 396.0 at a register, 363.9 at the latch
     - 230.3 at a register, 208.0 at the latch

The last row is the block's own clock check, which reads late arrivals.
Run8 meets it at both corners, at SS by 4.0 ps on ``lanes[0].lane/fma/f1_sum[7]``, and the latch on its new leaf is no longer the latest sink.
The same check read a ``core_clk`` skew of 51.4 ps at SS and 37.9 ps at FF, against 60 and 40 ps.

The top delivers the edge to a copy's ``core_clk`` pin earlier than to its own registers by the mean (336.9 ps at SS and 192.0 ps at FF in run8), and to the ``cfg_clk`` pin by the ``cfg_clk`` mean.
In run8 the block's tree scales by 1.75 from FF to SS, so a top tree that scales differently can be balanced at one corner only, and the other corner must then be checked with the Liberty views.
Where the Liberty views record the block's tree (``min_clock_tree_path`` and ``max_clock_tree_path``), a tree builder that reads them balances the pins by itself.
Otherwise the means of the table are given to it as the insertion delay of each pin.

Resets
======

Each domain has an active-low reset, ``core_rst_n`` and ``cfg_rst_n``, asserted asynchronously and released through the ``rop_reset_sync`` of its own domain.
The two inputs can be asserted and released in any order, and each must be held for at least two cycles of its own clock.
The clock of a domain must run while its reset is asserted, because every flop behind the synchronizer takes its reset synchronously (the ASAP7 scan flops have no asynchronous reset).
The top needs no cycle count after a release, since every ready output stays low until the logic behind it has left reset and the first cycle in which it is high accepts a transfer normally.

At power-up the top asserts both resets with both clocks running and releases them in either order.
The reset pins are timed only up to the synchronizer (``set_max_delay`` of 1.111 ns, no hold check), and the recovery slack at the synchronizer was +1,066.3 ps at SS in run8.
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
     - Registers return to their reset values and a pending command is dropped. An AXI write or read in progress gets no response. Quads and fill beats are still accepted, with the reset blend state.
     - Resets its AXI master side with the slice or abandons the outstanding access, and writes the blend state again before sending quads that need it

Port budgets
============

Every port's budget counts from the mean clock arrival at the registers of its clock (see Insertion delay), with a ``BUFx2_ASAP7_75t_R`` driving each input and 4 fF on each port.
An input delay is the share of the period that the top uses before the data is valid at the pin, and an output delay the share that the top needs after the pin.
A minimum delay of 0 lets an input change as the edge reaches the block's mean register arrival, and holds every output unchanged until then.
The hold slack in the table is how far the top may depart from that.
Every output leaves a flop placed at its pin, and the quad and fill inputs are taken by port registers at their pins.

.. list-table:: Port budgets in func and their slack, run8 (commit fc3b1a7)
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
     - +25.1, +359.1
     - +9.4, +64.5
   * - ``fill_*`` and ``evict_*``
     - East
     - ``core_clk``
     - 0.445, 0
     - 0.445, 0
     - +112.3, +400.9
     - +10.5, +42.0
   * - ``axi_*``
     - South
     - ``cfg_clk``
     - 1.000, 0
     - 1.000, 0
     - +508.3, +992.7
     - +5.2, +46.9
   * - ``scan_in`` and ``scan_out``
     - South
     - ``core_clk``
     - 0.555, 0
     - 0.555, 0
     - +273.8, +248.4
     - +5.6, +59.9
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
     - +1,054.9
     - not checked

In shift every port has half the 10 ns period, 5.0 ns for the maximum and 0 for the minimum, and the setup slack of the shift mode was +4.29 ns at SS in run8.
The Liberty views give each port's timing as tables of slew and load, so the top times its paths with them and not against these budgets alone.

Scan
====

Chains
------

Scan is inserted after synthesis and stitched by placement into eight chains, re-ordered down the clock trees once the trees are built.
Each chain runs from ``scan_in[k]`` to ``scan_out[k]`` and ends in a buffer that drives its port.
Every scan flop is an ``SDFHx`` cell, which shifts out the complement of what it took in, so a chain of odd length returns the inverse of the bit shifted in and one of even length returns it unchanged.
The five flops of each reset synchronizer are on no chain.

.. list-table:: Scan chains, run8 (commit fc3b1a7)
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

The chains of run8 hold 12,613 flops.
Chain 7 is the only one that changes clock.
Its lockup latch (``scan_lockup_7``, a ``DLLx1_ASAP7_75t_L`` in run8) sits between ``lanes[2].lane/operand_a[29]`` and ``regs/slot_const[317]``.
It is clocked by ``core_clk`` and is transparent while the clock is low, so it holds the shifted bit for half a cycle and adds no shift cycle.
It hangs on the same clock leaf as the flop ahead of it and is placed 0.3 um from it in run8.
The scan shift simulation of the final netlist passed a pattern through all eight chains in run8 (1,027 bits compared).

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
     - Timing model of the func mode at SS and FF
   * - ``rop_slice.v``
     - Scan-inserted final netlist
   * - ``rop_slice_SS.spef``, ``rop_slice_FF.spef``
     - Parasitics of the final layout (ASAP7 has one set of extraction rules, so both hold the same extraction)
   * - ``rop_slice_func_SS.sdc``, ``rop_slice_func_FF.sdc``, ``rop_slice_shift_SS.sdc``, ``rop_slice_shift_FF.sdc``
     - The constraints of each mode, written out resolved by the timer, with every budget counted from the register of that corner
   * - ``model/``
     - The reference model sources and the command that builds and checks them
   * - ``check/``
     - The wrapper of the timing model and its clock-port constraints at each corner

Each Liberty file is written in a session with its corner alone, because with several corners loaded the fast view gets the slow clock-to-output.
The model is written without driving cells on the ports, since the timing model counts a port's driver into its arcs and a clock port's into every arc.
It carries no derates, because ``write_timing_model`` leaves them out.
A top that times the slice by the Liberty cell must add the block's derate margin, up to 66.74 ps at SS and 39.32 ps at FF on run8 (the axi setup at both corners).
The resolved func constraints name internal register pins as budget references and serve only with the netlist.
For the Liberty cell, the clock-port budgets of ``check/wrapper_func_SS.sdc`` and ``check/wrapper_func_FF.sdc`` apply.

``make views-check`` times the wrapper by the Liberty cell and the block on its own layout, at each corner, and compares the worst setup and hold slack of each port group.
They must agree within 20 ps, and on run8 they agreed within 13.03 ps (the resets at SS).
It also holds the abstract's pins to the database's ports and to the pin sides of the specification.

Sources and open points
=======================

The outline, pins, blockages, supply straps, track grids, wire by layer and the distance of the block's wiring from its edges were read from ``6_final.odb`` of run8 with ``scripts/integration_figures.tcl``.
The same script derived the feed points from the M9 straps, and they equal the sources that ``signoff/rop_slice.toml`` gives the analysis.
It traced the chains through the database from each ``scan_in`` port, and their lengths agree with ``scan_chains.txt``.
Clock arrivals, the pulse width of the lockup latch and the paths between the domains were read by the same script with OpenSTA on ``6_final.odb`` and ``6_final.spef`` at SS and FF, in one session a corner.
Its mean arrivals, reference registers and slacks between the domains are the same as sign-off's, and its wire lengths are within 1 um of the router's on every layer.
Port slacks, the spread of the port registers, the recovery and shift slacks, IR drop and power are sign-off's own, read from ``build/signoff/full`` of run8 (``report.json`` and the timing tables of func at SS and FF) with ``scripts/signoff_figures.py``.
The late arrivals of the last clock row and the skews below it are those of the block's own clock check in run8, whose late arrivals the script reads alike, and the figures of the Views section are those of run8's ``make views-check``.

Not measured:

* Any top reading the views. The views of run8 were built and checked against the block, not against a top.
* Any top-level layout. The spacing between copies is a derivation, and no DRC has been run across abutted copies or channels.
* The drop with the top's grid, and current density (sign-off does not judge it).
* Capture timing, and the paths from ``scan_en`` and ``test_mode``.
* A sign-off with the slew row removed from ``tb/pending`` (commit a1f6a22), which no whole run has finished yet.
