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
The second routed run, started on that plan, was stopped at once, and the nets are now named ``spare_..._low``.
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
