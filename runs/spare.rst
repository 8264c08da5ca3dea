Spare cells (release 1.4)
=========================

Release 1.4 adds spare cells to release 1.3's routed database, so that a later change of function can be made in metal alone.
The plan is the specification's Spare cells section: a logic cluster of 15 LVT spares and a tie in every square of an 8 x 8 grid over the core that holds a logic cell, and a fast set of 5 SLVT spares and a tie in every quarter of a square that holds a lane cell.
``make eco-spare`` runs ``flow/spare_eco.tcl`` in the flow variant ``spare`` on ``6_final.odb`` of the variant ``power``.
The script finds free intervals of fill and decap in the rows of each square or quarter, places each cluster nearest the centre with every other cell fixed, ties every spare input to the cluster's ``TIELOx1``, leaves the outputs open, removes the fill and decap under the new cells, routes the new nets incrementally and fills again.
It stops with an error if the placement misses the plan's reach, and ``ROP_ECO_STOP=placement`` ends a trial before routing.

Placement trials
----------------

Each trial ran ``make spare-run SPARE_VARIANT=sparetrial ROP_ECO_STOP=placement`` in about 2.5 minutes, most of it in reading release 1.3's extraction for both corners.

.. list-table::
   :header-rows: 1

   * - Trial
     - Rule
     - Clusters and sets
     - Cells
     - Reach, logic and fast
     - Outcome
   * - 1
     - logic cluster where a square holds 50 logic cells, fast sets in lane squares
     - 60 and 52
     - 1,272
     - 27.0 and 12.7 um
     - misses 26 um at (54.1, 163.2), a cell in the channel between the north-west banks whose square had 3 logic cells and no cluster
   * - 2
     - logic cluster where a square holds a logic cell
     - 63 and 52
     - 1,320
     - 23.9 and 12.7 um
     - meets the first plan, reviewed (design review rows R43 to R57)
   * - 3
     - fast sets in every quarter with 20 lane cells, fast reach over every lane cell
     - 63 and 87
     - 1,530
     - 23.9 and 17.0 um
     - misses 13 um on lane cells in quarters with fewer than 20
   * - 4 and 5
     - fast sets in every quarter with a lane cell
     - 63 and 98
     - 1,596
     - 23.9 and 11.9 um
     - meets the plan

The review of trial 2 found that every spare had its supplies open (the script set dont_touch before ``global_connect``, row R43), and that 3,083 of the 23,009 lane cells lay more than 13 um from a fast set, the worst 60.4 um, because fast sets went only to squares where lane cells were the most (row R45).
The first routed run, started on the first plan, was stopped in its detailed routing for both.
The structure check of sign-off, run with ``--only structure`` on trial 4, failed to read the netlist, since each tie's net had the tie's own name (``Cannot add cell `\spare_f32b_tie' because a signal with the same name was already created``).
The second routed run, started on that plan, was stopped five minutes in, and the nets are now named ``spare_..._low``.
On trial 5 the check read the netlist and failed only on the ``[[allow]]`` of constant outputs for ``spare_*``, which matched no finding (row R44), so the configuration has none.

On trial 4, ``scripts/check_floorplan.tcl`` with ``ROP_SPARES=1`` passed every spare item: 161 clusters with the cells of their sets, every spare inside its square or quarter, every input on its tie, every output open and every supply on VDD or VSS, a cluster in every square and quarter of the plan, and reach 23.9 and 11.9 um.
With ``ROP_SPARE_DROP=f46c`` (one fast set taken out) its plan item failed (``FAIL  spare plan: ... f46c``), while the fast reach still read 11.9 um, since the neighbouring sets reach those cells.
On trial 1, before the tie cells were found among the cells of class ``CORE_TIELO``, its mix and tie items failed on every cluster.
``signoff run --early`` on trial 2 passed its taps, constraints, exceptions and constraint files (``placement``, ``constrained``, ``sdc``, ``exceptions``).

Estimate
--------

The routed run adds the 1,596 spare and tie cells (1,435 spares, 161 ties) and routes 161 new tie nets, each within its cluster.
Release 1.2's ECO routed 1.42 times as many nets again as it touched, so about 230 nets are expected to change.
The goals in ``signoff/rop_slice_spare.toml`` are about twice that: cells added at most 3,200, removed, moved and resized 0, and nets routed again at most 480, with the power goal of release 1.3 (65.0 mW).
The spares leak and switch nothing, so the workload power is expected to stay at release 1.3's 63.5 mW, and no clock net is touched, so the clock figures must read as before.

Routed run
----------

The third routed run (``make spare-run`` at commit 440c474 with the tie nets renamed, as committed in 52af6aa) took 37 minutes, with a peak of 33.7 GB.
Detailed routing took 24.5 minutes on 8 threads and 32.9 GB, and went from 795 violations after its first pass to none in seven.
The router routed the 161 tie nets and rerouted 279 existing nets near the new cells, among them 12 clock nets (``clknet_0_cfg_clk``, the ``core_clk_regs`` root and two of its branch nets, seven ``core_clk`` leaf nets and one delay-stage net), as the router does on any incremental route.
The ECO itself creates and changes no clock net.

A repeat of the ECO from the same start in a variant of its own (``make spare-run SPARE_VARIANT=sparecheck`` at commit c9092dc, whose flow files are 52af6aa's) took the same seven passes of detailed routing and wrote the same DEF, netlist and SPEF, dates aside.
Its GDS has the same size and differs only in the 187 records that hold dates (the library's and each cell's ``BGNLIB`` and ``BGNSTR``).

``signoff run signoff/rop_slice_spare.toml --record`` on that layout took 31 minutes at ``-j 12`` and printed::

   SIGNOFF PASS rop_slice-spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its frozen check read 0 changes in ports, pins, pin order, outline, placement, clock tree and logic (``frozen.except allows 63 changes`` in the clock tree and in logic, the spare flops), and ``cells_added=1596``, ``cells_removed=0``, ``cells_resized=0``, ``cells_moved=0`` and ``nets_rerouted=446``, within the goals of 3,200 and 480.
Nets routed again came to 1.9 times the estimate of 230, since the router also reworked wires next to the new cells that no tie net crosses.
The structure check passed with no ``[[allow]]`` for the spares, and constrained, equivalence, crossings, gatesim, clocks and power passed with the tied spare flops.
While it ran beside the own checks and ``make views``, the machine's use peaked at 26.7 GB, with 10.0 GB in one routing tile.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Setup at SS, ps
     - +10.72
     - +11.05
   * - Hold at FF, func and shift, ps
     - +5.40
     - +6.09
   * - Hold at SS, ps
     - +12.22
     - +10.82
   * - Hold at the SRAM inputs, FF (estimate), ps
     - +23.39
     - +23.43
   * - Worst slew at SS and FF, ns
     - 0.2694, 0.2765
     - 0.2694, 0.2770
   * - Clock slew at register pins (TT), ps
     - 40.3
     - 40.3
   * - ``core_clk`` skew SS and FF, ps
     - 46.0, 32.4
     - 45.7, 32.2
   * - ``core_clk`` insertion SS and FF, ps
     - 349.7 to 395.7, 196.7 to 229.1
     - 350.0 to 395.7, 197.0 to 229.2
   * - ``cfg_clk`` middle from ``core_clk``'s, SS and FF, ps
     - 29.9, 13.9
     - 29.9, 13.8
   * - IR drop VDD and VSS, %
     - 1.62, 1.99
     - 1.62, 1.99
   * - Workload power at TT (estimate), mW
     - 63.50
     - 63.51
   * - Clock network, sequential, combinational, mW
     - 7.16, 15.18, 12.00
     - 7.16, 15.18, 12.00
   * - Macros (estimate), leakage, mW
     - 29.17, 1.149
     - 29.17, 1.154
   * - Wire length, um, and vias
     - 582,731 and 948,086
     - 583,588 and 954,630
   * - Placed cells and cell area, um2
     - 89,977 and 12,059
     - 91,573 and 12,230
   * - Sign-off utilisation of the core, %
     - 56.84
     - 57.38
   * - Fill and decap, um2
     - 1,154.18 and 10,706.36
     - 1,157.64 and 10,532.15
   * - SLVT cells
     - 1,146 of 89,953
     - 1,636 of 91,388

The spares took 170.75 um2, which came out of decap (174.21 um2 less, 722 cells), and fill gained 3.46 um2 in the gaps.
The ``cfg_clk`` middle reads 29.9 ps at SS as in release 1.3, and the earliest ``core_clk`` sink moved by 0.3 ps, on the clock nets that the router reworked.
The clock figures are those of ``scripts/check_clock.tcl``, the SRAM hold those of ``scripts/hold_slacks.tcl`` on each release's own layout and extraction, the areas those of ``scripts/cell_area.tcl``, and the rest sign-off's.

Own checks
----------

Each ran alone, as ``make signoff-checks`` lists them, on the spare layout, and all passed.

* ``make floorplan-check-spare``: every floorplan item, the chains (1,577 or 1,576 flops each, no scan flop on no chain, the spare flops counted apart), and the spare items: 161 clusters with the cells of their sets, every spare inside its square or quarter, every input on its tie, every output open and every supply on VDD or VSS, a cluster in every square and quarter of the plan, and reach 23.9 um for the logic clusters over 80,967 logic cells and 11.9 um for the fast sets over 23,009 lane cells. Utilization is noted (50.67% of the free area in the routed layout) and judged on the legalized placement by ``make floorplan-check-final``.
* ``make connections-check`` against release 1.3's layout with ``ROP_ADDED='spare_*'``: ``PASS  connections: 0 of 86801 cells with other data sources``, 1,533 added cells (buffers aside) left out. With ``ROP_ADDED='spares_*'`` the same check failed, naming every spare as a cell with other data sources.
* ``make layout-check``: SLVT 1,636 of 91,388 cells (1.8%), signal wires on M1 to M7.
* ``make clock-check-slow`` and ``clock-check-fast``: the figures above, and ``63 spare flops with CLK on a spare TIELOx1, not counted as sinks``. The first run of both stopped with an error of the new spare test (``pin objects do not have a instance property``), which was mended.
* ``make scan-shift`` (eight chains, 1,027 bits) and ``make xprop-minmax``.
* ``make floorplan-check-final`` on release 1.1's legalized placement, which the ECOs keep.
* ``make views`` with ``make views-check``: within 7.99 ps at SS and 5.95 ps at FF, as in release 1.3, and ``rop_slice_spares.txt`` with 1,596 cells.

``make signoff``
----------------

A ``make signoff`` from a clean clone of b7868ae (release 1.3) failed where the kernel stopped a routing tile of one of its three sign-off runs, which ran side by side at ``-j 5`` with up to 42.7 GB of 47 GB in use (``runs/power.rst``, correction).
This release measured its parts in the build folder of the release 1.3 runs, with the spare ECO and its sign-off run each on its own: the spare ECO's detailed routing peaked at 32.9 GB, and the sign-off run at ``-j 12`` at 26.7 GB of the machine's use in 5-second samples (10.0 GB in its largest routing tile), with ``make views`` and a hold session beside it.
Two sign-off runs together could therefore reach about 50 GB, and one beside an ECO's routing about 60 GB.
``make signoff`` now runs the flow steps first (release 1.1's database, then the three ECOs), then the four sign-off runs one after another at ``-j 12``, with the own checks of the spare layout beside them, and keeps a log and verdict for each step in ``build/signoff-steps``.
By the measured parts that takes about five and a half hours: 86 minutes for release 1.1's flow, about 10, 35 and 45 for its ECO, the minmax and the power ECOs (release 1.3's records), 37 for the spare ECO, and four sign-off runs of about 31 minutes.
On a clean clone of e263260 (release 1.4's sources and flow, with later records only) with an empty build folder and no HOME, the whole command ran in 306 minutes and printed ``signoff: 9 passed, 0 failed``.
The flow steps took 96 minutes for release 1.1's database with its ECO, then 38, 36 and 38 for the minmax, power and spare ECOs, and the four sign-off runs 23, 26, 26 and 23 minutes, with the machine's use at most 33.3 GB in one-minute samples.

.. code-block:: text

   SIGNOFF PASS rop_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rop_slice-minmax: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rop_slice-power: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rop_slice-spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every figure of the spare run equals the record in ``runs/signoff.csv`` (setup +11.053 ps, hold +6.089 ps, 63.51 mW, 583,588 um), release 1.1's run gave its recorded +17.7 ps and +5.0 ps, and the own checks beside the runs (9 of 9) gave the clock, layout, scan and views figures of the table above.
In the same clone and build folder, ``signoff run signoff/rop_slice_spare.toml --release`` then printed ``SIGNOFF PASS rop_slice-spare: 30 passed; not applicable: antenna, rebuilt, levels, faults`` in 20 minutes, with the record check's 20 items passed.

Release run
-----------

At commit 52af6aa, which holds the recorded figures, ``signoff run signoff/rop_slice_spare.toml --release`` printed ``SIGNOFF PASS rop_slice-spare: 30 passed; not applicable: antenna, rebuilt, levels, faults``.
CI (``.ci/run``, with the lock of ``rop_slice-spare`` as a step of its own) passed on a fresh clone of that commit with no HOME, 15 of 15 steps in 12.6 minutes.

Layout rules
------------

The sign-off deck ran on 69 of the 342 windows of 10 um in the record and release runs (the same draw), and ``--only drc`` with seeds 2 to 14 drew others, 271 distinct windows in all, with no violation of a judged rule in any.
The 1,596 spare and tie cells lie in 150 windows, of which 140 were drawn, and ``runs/spare_drc_windows.txt`` (``scripts/drc_windows.py``) names the 10 never drawn.
The markers of rules that stock blocks also break came to 43,344 in 18 rules in the record run's windows, against 42,931 in 15 in release 1.3's, and they are not judged.
The same draws hold the power ECO's resized cells in their places, so the windows with those cells that were never drawn fell from 203 to 15 (``runs/power_drc_windows.txt``, now written from the draws of both layouts).

Not checked
-----------

* The 10 windows with spares and the 15 with the power ECO's resized cells that no draw reached.
* None of the four fixes has been made on the layout. The review wired spare NAND2 cells into lane paths in timing sessions on the placement trial, with wires estimated from placement, and the other cases are worked on the netlist.
* The clock nets that the router reworked were not held: the router moves them on any incremental route, and the clock figures above are the check of their effect.
