=======================
rop_slice design review
=======================

Each row is a fault that was shown by working a concrete case through the design.
The design was changed as the fix column says, and the last column names the testbench run, Murphi model or run record that covers the case.

Architecture
============

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 31 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two quads at one position are accepted in consecutive cycles. The same-pixel check was made when the second quad was written into the buffer, before any pixel of the first had issued, so it read the old destination and its write erased the first blend. A quad could also wait in the buffer longer than the entry it had matched lived.
     - high
     - The check is made at H, as the pixel enters the issue queue, against every in-flight entry that is assigned and not retired, whether its pixel still waits in the queue or has issued. Entries are assigned in acceptance order from a ring and freed at the last bank write, and an entry index can only be reassigned to a younger pixel, so the hit stays valid while the pixel waits.
     - dependent run, ``rop_pipeline`` and ``rop_pipeline_lanes3`` models
   * - R2
     - The result register was the only path from a result back to an operand, and it held each value for one cycle. A dependent pass 2 at a gap of 6 needed its own p and its producer's result from that register in the same cycle, so every hit fell back to the bank and started 15 cycles after its producer.
     - high
     - Each lane has a pass-1 store and a hold register, pass 2 runs 7 cycles after pass 1 in the same lane, and the result register serves only the destination forward.
     - RTL assertion of the dependent-blend bound, dependent run
   * - R3
     - Full quads at one position put each dependent pass 2 eight cycles behind its producer. Stalling cannot bring 8 down to 6, so every such pixel waited for the bank write and the stream ran at about half of peak.
     - high
     - A result is written to its bank in the cycle it reaches the result register, so a gap of 8 reads the bank and a gap of 6 takes the result register. A gap of 7 cannot occur because every lane alternates its passes.
     - workload run (at least 0.99 of peak)
   * - R4
     - The bank address register is loaded in the cycle before R and the SRAM samples it at the end of R. A read register loaded in R therefore held the previous read, and every destination was one cycle stale.
     - medium
     - The bank has no read register. SRAM data crosses the read crossbar in O2, and write data goes from the result register straight to the SRAM pins in W, so a pixel's read and write fall 7 cycles apart on opposite parity.
     - placed timing of the O2 and W paths at SS (placement run record), workload run
   * - R5
     - A fill beat and a quad to one pixel are accepted in the same cycle. The hazard check did not see fill beats, so the quad read the old value and the fill and the blend overwrote each other in either order.
     - medium
     - Fill beats are items in the same ordered stream as quads, taken fill first when both were accepted in one cycle. A fill beat writes its banks two cycles after it issues, before any younger pixel reads them, so the quad reads the fill data.
     - midtraffic run, ``rop_messages`` model
   * - R6
     - A flush is followed by a write of the next tile's base. The write waited only for pixels in flight, so it landed as the eviction started and most of the tile went to the new address. A format write during fill also changed the bank mapping of beats already accepted.
     - medium
     - A SLOT or TILE write pauses quad and fill intake and waits until every accepted quad and fill beat has been written. A TILE write also waits until no flush is active and the evict engine is idle. The evict engine captures base and format when the flush is taken.
     - midtraffic run
   * - R7
     - Commands crossed as a level toggle with a copy on the core side. After one flush both were 1, a core reset alone cleared the copy, and the core then ran a flush that nobody had written. A configuration reset did the same from the other side, and the parity decided whether a later write was seen.
     - high
     - Commands cross as a four-phase request and acknowledge, and each reset clears only its own side.
     - commands, core_reset and cfg_reset runs, ``rop_messages`` model
   * - R8
     - Ready and valid outputs came from synchronous-reset flops and stayed high until the first edge after the reset was asserted. A quad taken at that edge was cleared with the intake, and an AXI write taken at that edge never got a response.
     - high
     - The reset is staged. Handshake flops take it one edge before the logic behind them, so a transfer on that edge reaches logic that is not yet in reset and no port accepts a transfer while its logic is in reset.
     - core_reset and cfg_reset runs, with the reset asserted at several points within a cycle and the port protocols checked
   * - R9
     - An FP32 quad at (3, 17) wraps to the bank address of the quad at (3, 1), and a compare of quad positions would miss the hit between them.
     - medium
     - An FP32 quad with ``quad_y[4]`` set is accepted, dropped and recorded in QUAD_DROPPED, and the hazard compare uses bank address and bank.
     - dependent run
   * - R10
     - The lanes, operand network and factor stage hold about two thirds of the logic, while the middle band at the first outline is 38% of the free area. The band would sit near 67% local density, above 80% at the frozen 48% outline.
     - medium
     - Regions are sized from the per-unit area table of the first synthesis, the intake strip is kept to about 30 um, and the middle band is held near 60%.
     - per-region density and congestion map at global placement (placement run record)
   * - R11
     - The port constraints named the LVT buffer as driver, while the specification's limits name ``BUFx2_ASAP7_75t_R``, so every port would fail the constraint check.
     - low
     - Both name ``BUFx2_ASAP7_75t_R``, the weaker and therefore stricter driver, and the flow loads the RVT Liberty for it.
     - early sign-off run in CI

Ordering, reset and lane count
==============================

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 31 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R12
     - Fill writes were not ordered against older pixels. A fill beat accepted while an older pixel to the same word was in flight could be overwritten by that blend's write, and a quad waiting in the buffer behind others could blend on top of a younger fill. Had the fill waited for older quads instead, the fill and the quad could each wait for the other forever.
     - high
     - Fixed. Fill beats pass the sequencer and the issue queue in acceptance order with the quads. A fill beat issues only when no older pixel at its bank address and bank pair is in flight and no pixel writes its banks in its write cycle. Pixels never wait for fill beats, so every wait points from a fill beat to an older pixel.
     - midtraffic run, ``rop_messages``, ``rop_pipeline`` and ``rop_pipeline_lanes3`` models
   * - R13
     - The reset was asserted asynchronously straight into synchronous-reset flops. The port flop and the logic behind it could see the reset on different edges, so a quad could be accepted and lost.
     - high
     - Fixed. Assertion also passes through the plain flops, the port stage is taken from the second and the logic stage from the third.
     - core_reset and cfg_reset runs, with the reset asserted at several points within a cycle
   * - R14
     - With 3 or 5 lanes the channels of one bank word can finish in different cycles. The word cannot be written whole when its first channel is done, and a dependent pass 2 at a gap of 8 would read the bank before the word is complete.
     - high
     - Fixed. A split word is written when its last channel is done, the earlier channels wait in ``hold2_q``, and a dependent pass 2 at a gap of 8 takes them from there.
     - every testbench run at LANES 3, 4 and 5, ``rop_pipeline_lanes3`` model
   * - R15
     - The synchronous reset did not reach control flops behind a closed clock gate, so they left reset in an unknown or stale state.
     - high
     - Fixed. Every functional gate is forced open during the logic reset, which lasts at least two edges after the gates open, and valid bits are on the free-running clock.
     - sparse run (no datapath reset between tests), core_reset and cfg_reset runs, four-state simulation

Second review
=============

The second review raised the two cases below.
Neither shows a fault, so the design is unchanged, and each case now has a run of its own.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 31 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R16
     - Single-pixel quads (mask 0001) into an FP32 tile at the peak rate with four lanes. Every pixel is pixel 0, so banks 0 and 1 take a blend read in every cycle of one parity and a blend write in every cycle of the other. A fill beat for pixel 0 of another quad might never find a write cycle while the stream lasts, and once the fill queue is full ``fill_ready`` would stay low for the six idle banks too.
     - none
     - No change. The beat is an item of the ordered stream and younger pixels cannot issue past it, so the writes to banks 0 and 1 end 14 cycles after the last older pixel's last job, and the beat issues then, or 2 cycles later where that pixel is on the beat's own word. The fourth beat behind it is taken at most 2k(QUAD_DEPTH + ISSUE_DEPTH) + 14 cycles after it, 30 cycles at LANES 4 and 46 and 38 at LANES 3 and 5, and a beat offered behind a full fill queue is held at the fill port for at most 4 cycles less. The quads kept flowing at 368 pixels per 1000 cycles with one beat in eight on banks 0 and 1. The bound is stated under Fill ordering in the specification.
     - bank-pair phase of the midtraffic run, at LANES 3, 4 and 5
   * - R17
     - A TILE_FORMAT write from FP32 to FP16 while a fill beat is offered every cycle. The write might wait behind the fill stream while the beats take the old format, and a SLOT write in the same stream might keep ``quad_ready`` low until the stream ends.
     - none
     - No change. The write pauses both ports and waits only for the beats already taken, at most FILL_DEPTH of them. ``axi_bvalid`` rose 14 cycles after the write was taken in all five writes of the run with fill beats alone, with an OKAY response. ``quad_ready`` and ``fill_ready`` were low in its first cycle and high in the next, with more than 200 beats still to offer, and the beats taken after it were written in the new format. With quads taken as well the response came 44 to 60 cycles after the write over the three lane counts, and both ports opened the same way. The bound is now stated under Commands in the specification.
     - format phase of the commands run, at LANES 3, 4 and 5

Minimum and maximum numbers
===========================

Release 1.2 changes only the special result of Min and Max in ``rop_fma``. When exactly one of p and d is a NaN the other operand is returned, and two NaNs give the canonical NaN.
The cases below were worked by hand through the patched F1 select and by simulation of the patched ``rop_lane`` (Verilator), against the release 1.1 lane vectors with their Min and Max expectations recomputed, directed vectors, and a harness that forwards the result register into the destination at a gap of 6.
The slice testbench was also run on the patched RTL, with the release 1.1 reference model and with a corrected one.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 31 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R18
     - FP32 Min with source 0x7FC00001 and d = 0x3F400000. Pass 1 gives the canonical p = 0x7FC00000, ``c.nan`` selects ``in_a`` and the result is 0x3F400000. The case holds.
     - none
     - None.
     - ``tests/fma``
   * - R19
     - A fill beat stores the negative signalling NaN 0xFFA21EAB, and FP32 Max meets p = 0x3E800000. ``a.nan`` ignores sign and payload, so the result is 0x3E800000. FP16 Min with d = 0xFE55 and p = 0x3800 gives 0x3800. The case holds.
     - none
     - None.
     - ``+test=special``
   * - R20
     - Both operands are NaNs, FP32 Min with source 0x7FC00001 and d = 0xFFFFFFFF, FP16 Max with the lane operands 0x7E01 and 0x7C01. ``invalid`` gives 0x7FC00000 and 0x7E00, with sign 0, and clamp stores +0. The case holds.
     - none
     - None.
     - ``tests/fma``
   * - R21
     - Signalling NaNs as d (FP32 0x7F800001 against p = 0xBF800000, FP16 0xFC01 against p = 0x3400) return p unchanged. As a source (FP32 0x7F800001) the factor stage makes it the canonical NaN, so d is returned. The case holds, because the minimumNumber rule treats both kinds of NaN alike and the slice has no flags.
     - none
     - None.
     - ``tests/fma``
   * - R22
     - A NaN against a signed zero. FP32 Max with p = 0x80000000 and d = 0x7FC00000 gives 0x80000000, and 0x00000000 with clamp. p = 0x7FC00000 against d = 0x00000000 gives 0x00000000, and FP16 p = 0x8000 against d = 0x7E00 gives 0x8000. The case holds.
     - none
     - None.
     - ``tests/fma``
   * - R23
     - A subnormal against a NaN. FP32 p = 0x00000001 gives 0x00000001 with and without clamp, and p = 0x807FFFFF gives 0x807FFFFF, or +0 with clamp. FP16 0x0001 and 0x83FF behave the same way. Nothing is flushed. The case holds.
     - none
     - None.
     - ``tests/fma``
   * - R24
     - FP16 Max and Min with the FP32 source 0x477FF000, which the factor stage rounds to 0x7C00, and d = 0x7E01. Pass 1 keeps p = 0x7C00, the result is 0x7C00 and clamp stores 0x3C00. The source 0x7F800001 gives p = 0x7E00, so d is returned. The case holds.
     - none
     - None.
     - ``+test=special``
   * - R25
     - Pass 1 and the factors. The operand register clears the Min and Max bits in pass 1, so pass 1 is unchanged. A NaN factor Fd (0xFFC00000 from SrcAlpha) is ignored by Min and Max, and FP32 Max with p = 0x3F000000 and d = 0xFFA21EAB gives 0x3F000000. The case holds.
     - none
     - None.
     - ``tests/fma``
   * - R26
     - FP16 with bits 31:16 set. The lane returns ``in_a`` whole, so FP16 Max with p = 0x7E00 and an operand of 0xABCD3C00 gives 0xABCD3C00 in simulation. In the slice the read crossbar zero-extends an FP16 channel, and every FP16 result has zero upper bits, so the forward and hold paths carry zero there. ``unpack`` and ``below`` read bits 15:0 only, and the bank write takes bits 15:0. The case holds.
     - none
     - None.
     - ``+test=random``
   * - R27
     - The destination forward at a gap of 6. Seven chains of Min and Max (FP32 and FP16, clamp on and off) were run in one lane with the result register fed into ``p2_dst`` six cycles after each producer and two unrelated Add jobs between them. All 39 pass-2 results matched. The case holds.
     - none
     - None.
     - ``+test=dependent``
   * - R28
     - A Max chain on one FP32 pixel cleared to 0xFFA21EAB by fill beats, with sources 0x7FC00000, 0xBF800000, 0x7F800001, 0x3E800000, 0x80000000 and 0x3F400000. The stored values are 0x7FC00000, 0xBF800000, 0xBF800000, 0x3E800000, 0x3E800000 and 0x3F400000 as the rule requires. The dependent run fills with unit values only, so it never starts a chain from a NaN.
     - low
     - No design change. The dependent run gains Max chains over targets cleared to NaN payloads by fill beats, in both formats, at one pixel back to back and over whole quads, checked against an expected maximum kept apart from the model.
     - ``+test=dependent``
   * - R29
     - FP32 Min with clamp on a pixel cleared to 0x7FC00000. A first source of 0x7FC00000 gives two NaNs, so +0 is stored, and a second source of 0x3F000000 then gives 0x00000000 instead of the first number 0x3F000000. With Max the +0 is hidden, because clamping max(x, +0) gives the clamp of x. The RTL follows the clamp rule, so the statement that a NaN-cleared target takes the first number over any number of draws is only true for Max or without clamp.
     - low
     - The release 1.2 specification states the exception for Min with clamp.
     - ``+test=dependent``
   * - R30
     - The change patches only the RTL. The reference model and the lane vectors still give the canonical NaN, so the patched RTL fails them. The lane test fails 142 of 19,584 jobs (FP32 Min, source 0x7FC00000, d = 0x3F800000: obtained 0x3F800000, expected 0x7FC00000). Seed 1 of the special run stops after 20 errors, for example an evicted word 0x3FA21C14 where 0x7FC00000 was expected, seed 1 of the dependent run ends with 12 errors, and seed 1 of the random run stops after 20.
     - high
     - ``eco/minmax`` also patches ``rm_min`` and ``rm_max`` of the reference model, ``vmin`` and ``vmax`` of the arithmetic model and the 142 expected results of the lane vectors. With the corrected models the patched RTL passed all 19,584 lane vectors and seed 1 of the special, dependent and random runs and seed 2 of the random run.
     - ``+test=special``, ``+test=dependent``, ``+test=random``, ``tests/fma``
   * - R31
     - The 96 registers ``f1_special_value[31:0]`` of the three lanes are the only ones whose next state changes. ``f1_special`` stays 1 for every Min and Max, and ``f2_special_value`` depends on ``f1_special_value`` alone. The new select adds one AO21-class level after the 31-bit compare, because ``a.nan`` and ``c.nan`` settle earlier, against +156.48 ps at SS. The paths out of the registers keep their logic. The case holds.
     - none
     - None.
     - ``runs/minmax.rst``
   * - R32
     - Hold into the 96 registers. The change removes the hold buffers of the old cones and adds only logic cells, yet the shortest new path (``operand_a`` or ``operand_c`` through the select into D) is as short as the old one, which needed buffers at the flow's 14 ps margin. The FF hold of +31.81 ps was measured with those buffers and is unknown without them.
     - medium
     - The ECO script repairs hold on the new nets whenever a changed path is within the flow's 14 ps hold margin, and every buffer it adds counts in ``cells_added``. The hold at FF and SS of the 96 D pins before and after is in the run record.
     - ``runs/minmax.rst``

Power recovery
==============

Release 1.3 lowers the workload power by resizing cells in place on release 1.2's routed database: the ``core_clk`` leaf buffers and the dummy loads that the tree builder hung on early leaves, SLVT logic cells with setup slack to spare, and the drivers of nets near their slew limit.
The plan and the second attempt were worked through with one-corner timing sessions that reproduce sign-off's release 1.2 slacks (hold +5.55 ps at FF on ``scan_in[6]``, setup +17.36 ps at SS), with sign-off's frozen check on the routed database of that attempt, and with the clock check and the power estimate.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 31 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R33
     - Nets routed again. The frozen check of the second attempt's routed database read ``nets_rerouted=19288`` against the goal of 1,600, with 0 changes in every kept kind. Of the nets that changed, 10,883 carry only SLVT-to-LVT twin swaps and 7,660 no changed cell at all. The router's first pass started from 24,273 violations over every net's guides, so the threshold swaps, made inside the incremental routing window, had sent their nets to the router.
     - high
     - The threshold swaps are made before incremental routing starts, so only the nets of the resized leaves, dummy loads and slew drivers are routed again. The second attempt is not released. The third attempt's goals are set from its own estimate, about 1,100 nets.
     - ``runs/power.rst``, sign-off frozen and goals
   * - R34
     - Hold after routing. The ECO repairs hold before routing on release 1.2's wires, at a leaf margin of 4 ps and a repair margin of 2 ps. Between that estimate and the routed database of the second attempt, hold at FF moved by -4.10 to +3.68 ps over 20,872 endpoints (``intake/buffer_color[3][282]$_DFFE_PP_/SI`` from 20.24 to 16.14 ps). The worst hold at FF was 5.55, 5.84 and 6.82 ps (release 1.2, estimate, routed) on the same ``scan_in[6]`` path in func and shift, so nothing failed.
     - medium
     - No change to the ECO. The spread is recorded, and sign-off's slack check at FF in func and shift judges the routed layout. Taking the threshold swaps out of routing (R33) removes most of the rerouted nets that caused it.
     - sign-off slack, ``runs/power.rst``
   * - R35
     - The ``cfg_clk`` middle. The ``cfg_clk`` tree is unchanged, with its middle at 402.8 ps at SS, so the 30 ps target needs a ``core_clk`` middle of at least 372.8 ps. The SS window of 340.0 to 397.5 ps admits a middle of 368.75 ps, for example with an earliest sink at 344 ps and the latest at 396.5 ps, which would fail at 32.6 ps. The second attempt read 27.4 ps at SS and 13.1 ps at FF.
     - low
     - The ECO raises the early end of the SS window so that the ``core_clk`` middle stays within 30 ps less the margin of ``cfg_clk``'s.
     - ``scripts/check_clock.tcl`` at SS and FF
   * - R36
     - The threshold test. ``output_slack`` scaled ``get_property slack_max`` by 1e12, but the tool gives it in ps (1850.19 on ``regs/write_data[8]$_SDFFE_PN0P_/QN``), so every SLVT cell with positive slack passed the 40 ps test, and so did every cell without an output. ``23456 SLVT cells swapped`` held 13,017 fill and decap cells. Only 3 of 9,079 logic swaps lay under 40 ps before the ECO (least 27.82 ps).
     - low
     - The slack is read in ps, and cells without a signal output are skipped.
     - ECO log (``FLW-0620``, ``FLW-0622``)
   * - R37
     - The latest ``core_clk`` sink at SS. Insertion went from 399.8 to 396.5 ps (estimate) and 395.4 ps (routed), on ``lanes[0].lane/store[0][15]$_DFF_P_/CLK``, whose 17.4 ps of wire lies on rerouted nets and moved by -1.1 ps. Skew 47.9, 41.8 and 39.7 ps at SS, and 30.0 ps at FF with insertion 229.0 ps. The case holds.
     - none
     - None.
     - ``scripts/check_clock.tcl``
   * - R38
     - SRAM and gate clock pins. No rerouted net lies on the clock path of the eight SRAM pins or the eleven clock gates. The bank 4 SRAM clock arrives at 209.44 ps at FF before and 209.31 ps after. SRAM input hold at FF went from +23.70 ps (``tile/banks[4].bank/sram/macro/addr_in[7]``) to +24.96 ps, and the gate enables keep at least 372 ps of setup at SS and 100 ps of hold at FF. The case holds.
     - none
     - None.
     - sign-off slack, ``scripts/hold_slacks.tcl``
   * - R39
     - Clock slew on the shrunken leaves. The worst register clock pin at SS reads 54.08 ps routed (``clkbuf_leaf_13_lanes[0].lane/gated_clk``, 18 sinks), and the 27-sink ``BUFx4f`` leaf of lane 2 53.31 ps, against 60 ps. The SRAM clock pins read 118 to 121 ps at SS in both releases, behind their bank gates, which the 60 ps of the README's clock slew row does not cover. The case holds for the plan.
     - none
     - None. The README row names the register clock pins.
     - sign-off clocks
   * - R40
     - The lane gates. Their enables are high in 81.9% of the workload's cycles, and their gated clocks toggle at 1.475e9 edges a second against 1.800e9, so the 166 leaves behind them are not mostly idle, and the estimate charges each leaf at its own pin activity. The bank gates, open in 20.7% of cycles, drive only the SRAM clock stages, which keep their size. The case holds.
     - none
     - None.
     - sign-off power
   * - R41
     - The frozen table. On the second attempt's routed database ports, pins, pin order, outline, placement and logic read no change. Logic accepts the leaf sizes, the dummy loads going to ``INVx1`` or ``BUFx2`` (SLVT to LVT among them), the twins and ``BUFx2`` to ``BUFx3``. Placement passes with every start cell at its origin. The clock tree kind reads each leaf's change of master as a change of the tree (666 at the first attempt). The case holds, apart from R33.
     - none
     - None. The clock tree is not kept, and the table's reason says why.
     - sign-off frozen
   * - R42
     - The power budget. The estimate gave 42.93 mW for release 1.2, 39.39 mW for the second attempt at placement and 39.38 mW routed. Release 1.2's sign-off figure lay 24.14 mW above its estimate, so the routed attempt should read about 63.5 mW. Liberty and the activity give the main terms: the leaves' internal power from 3.41 to 1.20 mW, 770 fF of dummy load and 930 fF of leaf input taken off the clock nets (0.34 and 0.41 mW). The case holds, with 1.5 mW to spare.
     - none
     - None.
     - sign-off power

Spare cells
===========

Release 1.4 adds spare cells to release 1.3's routed database for metal-only fixes (the specification's Spare cells section).
The plan was worked through on the placement trial of the first plan (``6_0_placed.odb`` of the variant ``sparetrial``, with 63 logic clusters and 52 fast sets) and on release 1.3's routed database and extraction, with timing sessions at SS and FF, database queries and the sign-off command's help.
Rows R44, R47, R48, R50, R51, R55 and R56 were reasoned from the RTL, the routed netlist, the help and the checks' code, and were not run (R44 was then shown by the structure check). The added clock wire of R49 is estimated.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 31 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R43
     - Spare supplies. Every one of the 1,320 spare and tie cells of the trial had VDD and VSS open. The ECO set dont_touch on each cluster as it placed it, and ``global_connect`` then skipped them (ODB-0383), before routing and again after fill. Neither the connection check nor the floorplan check's tie item read supply pins.
     - high
     - The ECO sets no dont_touch, and the floorplan check's tie item holds every spare's supply pins on VDD and VSS.
     - ``scripts/check_floorplan.tcl`` with ROP_SPARES=1, sign-off grid and lvs
   * - R44
     - The ``[[allow]]`` of ``constant_output`` for ``spare_*``. The structure check lists constant outputs of top-level ports only, so the spares' open outputs never appear, and a name that matches nothing fails.
     - medium
     - The configuration has no such ``[[allow]]``, and says why. With it, the structure check on the second plan's trial failed with ``1 [[allow]] names that match no finding: constant_output spare_*``.
     - sign-off structure
   * - R45
     - Fast reach. Fast sets went only to squares where lane cells were the most, so 3,083 of the 23,009 lane cells lay more than 13 um from one, the worst 60.4 um. Lane 1's ``res_q`` lay up to 23.7 um and the operand registers, where the O2 forward select ends, up to 46 um from a fast set. The ECO's 12.7 um counted only the lane cells of lane squares.
     - medium
     - A fast set goes to every quarter that holds a lane cell, and the fast reach is measured over every lane cell (98 sets, 11.9 um on the second plan's trial).
     - ``scripts/check_floorplan.tcl`` with ROP_SPARES=1
   * - R46
     - Loop cost. The first plan's 14 + 1.4 x r ps left out the load on the driver, the spare's delay at the slews it sees and the register's longer setup at a slower edge. Spare NAND2 cells wired into lane register inputs on the trial, with wires estimated from placement, cost 38.4 ps at 5.5 um and 42.1 ps at 9.1 um from a fast set, and 43.3 to 55.5 ps at 6.7 to 12.4 um from a logic cluster. A fix 5.5 um from lane 2's ``f1_sum[17]`` (10.7 ps) would miss by about 28 ps.
     - medium
     - The specification gives about 30 + 1.4 x r ps from a fast set, and a loop fix is timed on its own path before the metal is cut.
     - sign-off setup of the fix's own release
   * - R47
     - The ID fix. ``axi_rdata[0]`` takes D from an OA211 whose inputs are its own state, ``ar_fire``, the read value folded with the hold term, and the reset, so no net carries the read value alone. An AO21 into D would set the bit whenever ``axi_araddr[11:2]`` is 0, also under a stalled R beat and in reset (a TILE_FORMAT read held by ``axi_rready`` low while AR presents address 0 would turn ``axi_rdata[1]`` to 1 for an ID of 0x524F5002).
     - medium
     - A bit that goes to 1 is ORed on the read-value input of that gate, and one that goes to 0 is ANDed there through an OA21 fed by a NAND2 of the select and ``ar_fire``. The STATUS bit follows the same rule.
     - the testbench's AXI read cases and equivalence, on the fix's own release
   * - R48
     - The sticky flop's clock. Joined to the leaf of a lane register, the flop would see edges only while the lane gate is open, and the core side of CLEAR lasts one cycle, normally with the lanes idle, so the bit would still read 1 after CLEAR's B response. ``tile/dropped`` itself is on a free-running leaf.
     - medium
     - The flop's CLK joins a free-running ``core_clk`` leaf, one behind no clock gate.
     - a testbench case on the fix's own release that sets the bit from a lane, idles the lanes, sends CLEAR and reads STATUS
   * - R49
     - Hold at FF of the sticky flop. On ``clknet_leaf_493_core_clk_regs`` (a ``BUFx4f`` with 19 sinks and 10.5 fF), ``tile/dropped`` is clocked at 178.0 ps early and 205.2 ps late, CRPR returns 27.2 ps, clock to QN is 32.6 ps, library hold 6.8 ps and uncertainty 8 ps, and the nearest spare flop lies 13.3 um away. A loop from QN through three gates to D holds with about 15 ps needed. Its CLK adds about 3 fF to the leaf (estimated), against a worst hold of 22.5 ps on the leaf. The case holds.
     - none
     - None.
     - sign-off hold at FF of the fix's own release
   * - R50
     - The sticky bit's cells. The core logic reset is active low and SDFHx1 has only QN, so the first recipe needed an inverted reset and one more INV for the read. CLEAR is folded into the D logic of ``tile/dropped``, so a new bit may need its own decode of ``cmd_req``, ``cmd_ack`` and the command kind. The path from ``core_clk`` to ``cfg_clk`` has one ``core_clk`` cycle, and QUAD_DROPPED's keeps 804.1 ps of it at SS.
     - low
     - The flop stores the inverse, so QN is the bit, with D = OAI21(set, QN, keep), keep = NOR2(clear, INV(reset)), and the decode of CLEAR counted.
     - the fix's own release
   * - R51
     - The tied spare flops through the checks. ``check_setup`` on the trial lists exactly the 63 spare clock pins as unclocked, each constant in the timer. Equivalence, crossings, gatesim, clocks and power take them as dead or constant registers, and the own clock, scan shift, connection and floorplan checks count them apart. The case holds.
     - none
     - None.
     - sign-off constrained, equiv, crossings, gatesim, clocks, power; ``scripts/check_clock.tcl``, ``tests/scan/run.sh``, ``scripts/check_connections.tcl``
   * - R52
     - The cluster rule. The first plan asked for 50 logic cells in a square, while the ECO and the check placed a cluster in every square with one, which gave 63 clusters where the specification said 60, and its table of squares did not follow its own rule.
     - low
     - The specification's rule is a cluster in every square that holds a logic cell, with its table from the ECO's count.
     - ``scripts/check_floorplan.tcl`` with ROP_SPARES=1 (spare plan)
   * - R53
     - A logic cluster is 7.18 um of row by the LEF widths, not 7.99 um.
     - low
     - Corrected.
     - None needed.
   * - R54
     - The F1 count. At SS with release 1.3's extraction 19 F1 registers have less than 32 ps of setup slack (lane 1 has 8, lane 2 has 11), not 14, and at the measured cost those under about 45 ps need a path with slack.
     - low
     - The specification gives 85 of 525 under 45 ps.
     - sign-off setup of release 1.3
   * - R55
     - The decode fix. Within 26 um of the 18 code registers five clusters hold 9 INV, 5 NAND3, 5 NOR3, 4 AO21, 5 OA21, 5 AO22 and 5 XOR2. A remap of 011 to 100 in four fields needs 4 AO21 and 8 OA21, and only 5 OA21 are in reach. An XOR2 of the bit and the match makes either change, so the 12 bits fit. The code registers have 489 ps of setup slack.
     - low
     - XOR2 is named as a substitute in the recipe.
     - the fix's own release
   * - R56
     - The frozen table. Placement compares only cells that have pins and are not physical, so removed fill and decap are not counted. Clock tree lists every instance with a clock pin, so it reads the spare flops as added, and logic reads every spare. ``except = ["spare_*"]`` allows both. ``nets_rerouted`` counts the new tie nets and every net that the router rips up near them, clock trunks included.
     - low
     - Goals on ``cells_added`` and ``nets_rerouted`` from the trial's estimate.
     - sign-off frozen and goals
   * - R57
     - dont_touch on a spare flop stops the tree builder (ODB-0370), and a fix would have to clear it first.
     - low
     - No spare is dont_touch (R43).
     - the fix's own ECO
