Views of the run6 layout
========================

``make views`` was run on the database of run6 (``run6.rst``: a clean checkout of commit 3e5bffd and its
``build`` folder), with the views code of commit ac3208d: the ECO results and the sign-off parasitics were
linked into an empty ``build`` folder at their own paths. It ran seven writing sessions three at a time with one
thread each, then the checks, in 10.5 minutes. A session that reads the parasitics took 2.7 to 3.5 minutes and
1.7 GB, the abstract and netlist 22 seconds, a wrapper session 12 seconds. The whole ``make signoff`` was not
run. The model sources are those of the views commit, whose ``model/`` equals that of 3e5bffd.

==============================  =======  ===================================================================
file in ``build/views``         size     written by
==============================  =======  ===================================================================
``rop_slice.gds``               135 MB   copy of the ECO's ``6_final.gds``, the one sign-off reads
``rop_slice.lef``               152 kB   ``write_abstract_lef -bloat_occupied_layers``
``rop_slice.v``                 21.8 MB  ``write_verilog``, the scan-inserted netlist
``rop_slice_SS.lib``, ``_FF``   659 kB   ``write_timing_model``, func, one corner a session
``rop_slice_SS.spef``, ``_FF``  156 MB   the ECO's extraction, one file under two names
``rop_slice_func_SS.sdc``       475 kB   ``write_sdc`` of the func constraints; ``_FF`` alike
``rop_slice_shift_SS.sdc``      486 kB   ``write_sdc`` of the shift constraints; ``_FF`` alike
``model/``                      59 kB    ``model/`` sources and the command that builds the model
``check/``                      750 kB   the wrapper, its constraints at each corner and the block's figures
==============================  =======  ===================================================================

The parasitics are the ECO's own extraction. Its names are those of the ECO database, and read with it and the
constraints as sign-off reads them (before and after the constraints, ``ROP_VIEWS`` unset) it gives sign-off's
slacks exactly: +12.02 and +23.23 ps at SS, +157.22 and +2.79 ps at FF, with sign-off's reference registers.
Sign-off's own parasitics come from its copy of the layout, in which the tree's escaped names are renamed:
against the ECO database 368 pins of the lanes' clock buffers are not found in them, and 852 drivers are left
unannotated against 668. ASAP7 has one set of extraction rules, so both corners read the same file. The
libraries are the flow's ``SLOW_LIB_FILES`` and ``FAST_LIB_FILES`` (LVT and SLVT, the SRAM's only view and the
RVT buffers of the port drivers).

The abstract has 959 signal pins on their edges (529 west, 302 east, 128 south; the specification's table
counts 130 on the south edge), VDD and VSS on M9, and obstructions over the whole block on every layer from M1
to M9. The constraints hold no ``source`` and no ``/opt`` path, both clocks, 1,486 input and 424 output delays,
each counted from a register. The func constraints name sign-off's registers at both corners. The shift
constraints name others (``intake/port_quad_color[303]`` at SS, ``issue/write_fill_data[121]`` at FF), 1.4 and
0.5 ps later than sign-off's at the late edge: with the kit's clock-gate model OpenSTA passes no clock through a
gate whose test enable is held at 1, so in shift the registers behind the gates are not clocked and the mean
moves. Sign-off reads its own copy of the library, and there finds +23.23 and +2.79 ps of hold in shift, where
the writing sessions read +28.21 and +6.48 ps.

The M9 obstruction covered the supply pins, the only M9 shapes of the block, so ``scripts/write_views.tcl`` now
takes it out after writing and stops if it finds other than one rectangle there. That change was tried on the
run6 database alone: the abstract then passed the same six checks, with obstructions from M1 to M8.

Check of the timing model
-------------------------

``scripts/check_views.tcl`` times the block on the database with the func constraints, and a wrapper of the
Liberty cell with the written func constraints, at each corner in sessions of their own. ``write_timing_model``
leaves the derates out of the model, so both sides are compared without them. The block counts every budget
from a register's clock pin, late in setup and early in hold, and the model's arcs count from the clock port,
so the wrapper's budgets move by that register's arrivals (358.4 and 340.9 ps at SS, 203.5 and 195.1 ps at
FF). The mean arrivals of ``mean_clock_arrival``, 349.6 and 199.3 ps, are printed beside; counted from them,
every budget would have been 8.7 to 8.8 ps off at SS and 4.2 ps off at FF. The resets are bounded without
latency, so the wrapper releases each at its register's early arrival after the clock port. Slacks in ps,
without derates; the difference is the model's less the block's:

==========  ======  ===========  =================  ==========  ==============
group       corner  setup block  setup model        hold block  hold model
==========  ======  ===========  =================  ==========  ==============
quad        SS      +75.13       +76.04 (+0.91)     +78.33      +79.52 (+1.19)
fill/evict  SS      +177.21      +178.12 (+0.91)    +69.69      +70.47 (+0.78)
axi         SS      +596.82      +598.93 (+2.12)    +78.69      +78.08 (-0.61)
scan/test   SS      +235.92      +233.61 (-2.31)    +63.32      +62.92 (-0.40)
resets      SS      +1070.24     +1056.21 (-14.03)  none        none
quad        FF      +190.31      +196.51 (+6.20)    +35.27      +30.03 (-5.24)
fill/evict  FF      +376.89      +382.97 (+6.08)    +29.82      +24.43 (-5.39)
axi         FF      +850.23      +851.56 (+1.34)    +34.60      +33.82 (-0.78)
scan/test   FF      +354.67      +347.36 (-7.31)    +35.53      +30.46 (-5.07)
resets      FF      +1090.56     +1085.16 (-5.39)   none        none
==========  ======  ===========  =================  ==========  ==============

The tolerance is 20 ps, for the model's own error: its tables are interpolated, each port's load is lumped into
one capacitance, and its clock tree starts from an ideal edge where the block's starts from the 172 ps edge (SS)
of the clock port's driver. The largest difference was 14.0 ps, on the resets at SS, whose arcs hold the
synchronizer's clock latency from that ideal edge. Both corners passed.

With the derates, the model reads more slack than the signed-off block: up to 66.6 ps at SS (axi setup, +532.34
signed off) and 39.3 ps at FF (quad setup, +157.22 signed off). This is the block's on-chip variation, 5% on its
paths and between the reference register's late and the capture register's early arrival, which the model does
not carry. A top that times the slice by its Liberty cell has to add it.

Failing inputs
--------------

A model written from the constraints as signed off (``ROP_VIEWS=0``, every port driven, the clock ports too)
failed at both corners; the ``cfg_clk`` port drives a small tree, and its driver moved the axi group by 7.5 ps at
most::

   FAIL  SS quad       setup +75.13 block, +128.41 model, difference +53.27; hold +78.33 block, +19.93 model, difference -58.40 (tolerance 20 ps)
   FAIL  SS fill/evict setup +177.21 block, +230.05 model, difference +52.84; hold +69.69 block, +11.95 model, difference -57.74 (tolerance 20 ps)
   PASS  SS axi        setup +596.82 block, +597.89 model, difference +1.07; hold +78.69 block, +71.18 model, difference -7.51 (tolerance 20 ps)
   FAIL  SS scan/test  setup +235.92 block, +150.30 model, difference -85.62; hold +63.32 block, +5.60 model, difference -57.72 (tolerance 20 ps)
   PASS  SS resets     setup +1070.24 block, +1058.96 model, difference -11.27; hold none block, none model (none wanted) (tolerance 20 ps)
   views-check SS: FAIL, 3 of 5 groups beyond 20 ps, the model's own error: table interpolation, lumped port loads and the ideal clock edge
   FAIL  FF quad       setup +190.31 block, +214.32 model, difference +24.01; hold +35.27 block, +11.35 model, difference -23.93 (tolerance 20 ps)
   FAIL  FF fill/evict setup +376.89 block, +395.49 model, difference +18.60; hold +29.82 block, +6.21 model, difference -23.61 (tolerance 20 ps)
   PASS  FF axi        setup +850.23 block, +851.65 model, difference +1.42; hold +34.60 block, +33.93 model, difference -0.66 (tolerance 20 ps)
   FAIL  FF scan/test  setup +354.67 block, +317.46 model, difference -37.21; hold +35.53 block, +11.55 model, difference -23.98 (tolerance 20 ps)
   PASS  FF resets     setup +1090.56 block, +1086.34 model, difference -4.21; hold none block, none model (none wanted) (tolerance 20 ps)
   views-check FF: FAIL, 3 of 5 groups beyond 20 ps, the model's own error: table interpolation, lumped port loads and the ideal clock edge

The abstract with the pin ``quad_valid`` taken out failed::

   FAIL  abstract pins: 1 ports without a pin quad_valid, 0 pins without a port
   5 passed, 1 failed

A model step started without its block figures stopped with ``couldn't open ".../block_SS.tcl"`` and exit 1.

Views of the run7 layout
------------------------

``make views BUILD=...`` of commit ecada47 was run on the build folder of run7 (``run7.rst``) after its
``make signoff``, whose commit had no views target. It took 9.6 minutes and passed. Note that the run7 netlist
carries the chain re-order fault of that record, so these views show that the target and its check work on a
second layout and are not views to hand off. The M9 obstruction was taken out and the abstract passed the same
six checks. Slacks in ps, without derates; the difference is the model's less the block's:

==========  ======  ===========  =================  ==========  ==============
group       corner  setup block  setup model        hold block  hold model
==========  ======  ===========  =================  ==========  ==============
quad        SS      +86.53       +87.77 (+1.24)     +72.60      +72.83 (+0.23)
fill/evict  SS      +174.64      +183.87 (+9.23)    +67.31      +68.17 (+0.87)
axi         SS      +574.50      +576.45 (+1.94)    +63.49      +63.29 (-0.20)
scan/test   SS      +271.86      +259.88 (-11.98)   +60.76      +61.41 (+0.65)
resets      SS      +1067.44     +1056.54 (-10.90)  none        none
quad        FF      +235.46      +240.78 (+5.32)    +32.99      +27.63 (-5.35)
fill/evict  FF      +347.46      +354.30 (+6.84)    +31.23      +26.07 (-5.16)
axi         FF      +827.52      +828.83 (+1.31)    +30.31      +30.29 (-0.02)
scan/test   FF      +388.72      +378.08 (-10.65)   +35.07      +29.88 (-5.19)
resets      FF      +1089.55     +1084.90 (-4.65)   none        none
==========  ======  ===========  =================  ==========  ==============

The largest difference was 12.0 ps, under the tolerance of 20 ps that was set on run6.

Derated timing models
---------------------

The func constraints derate cell and net delays by 0.95 early and 1.05 late, and the SRAM's own delays by 0.90
and 1.10. ``write_timing_model`` leaves the derates out, so its model read up to 66.7 ps more setup slack at SS
and 39.3 ps at FF than the signed-off block, and a top timed from it would have been optimistic.

The liberty session of ``scripts/write_views.tcl`` now keeps the model that ``write_timing_model`` writes as
``check/rop_slice_SS_underated.lib`` (``_FF`` alike). On the same timing graph it writes each port's worst slack
and arrival, with the derates and without them, into ``check/derates_SS.txt``. ``scripts/derate_model.py``
derives a margin for every arc from these figures and writes two libraries a corner, which name the script in
a comment:

======================================================  =====================  ==========================================
file in ``build/views``                                 read with              clock-to-output arcs
======================================================  =====================  ==========================================
``rop_slice_SS.lib``, ``rop_slice_FF.lib``              ``read_liberty -max``  the latest derated arrival at the port
``rop_slice_SS_early.lib``, ``rop_slice_FF_early.lib``  ``read_liberty -min``  the earliest derated arrival at the port
======================================================  =====================  ==========================================

One table can't be late for a top's setup and early for its hold, so the clock-to-output arcs differ between
the two files. The setup and hold arcs are the same in both. A check arc grows by the slack that its port loses
to the derates, less the change of the port's own arrival, because that change is the reference register's
derate and belongs to the top's side of the budget. A margin below zero would be written as zero, and none was.
In commit 1b1dd22 each clock-to-output table was scaled by the ratio of the derated arrival to the model's own
value, which is the latest path without derates. Commit 08b45d2 pins the tables instead (see below). The
clock-tree arcs are scaled by that ratio. On run9 the margins were:

================================  ==================  ==================
arc                               SS                  FF
================================  ==================  ==================
setup, added                      1.2 to 43.6 ps      0.7 to 26.4 ps
hold, added                       15.0 to 25.2 ps     9.3 to 14.4 ps
clock to output, late library     x 1.050             x 1.050
clock to output, early library    x 0.897 to 0.916    x 0.905 to 0.922
clock tree, max and min           x 1.05, x 0.95      x 1.05, x 0.95
================================  ==================  ==================

The early factors are below 0.95 because the earliest path to an output is shorter than the latest even
without derates (447.5 against 470.9 ps at ``evict_valid``, SS). A top reads the pair at each corner, the late
file with ``-max`` and the early one with ``-min``, and leaves the slice's instances out of its own derates
(``set_timing_derate -early 1.0`` and ``-late 1.0``, with ``-cell_delay`` and ``-cell_check``), since the arcs
already hold the block's. A top that derates them again is pessimistic by 5% of each clock-to-output delay.
A top that reads the late file alone is optimistic in hold at the outputs. Read so, the check failed every
output group, by up to 78.7 ps at SS and 47.2 ps at FF (axi and quad outputs).

``make views-check`` now reads the pair in that way, with the derates of the written func constraints on and
the slice left out of them, and compares it with the block as signed off, derates included. The budgets move
by the reference register's derated arrival, late in setup and early in hold. Each group's inputs and outputs
are compared apart, because only the outputs' hold reads the early file. A group fails when the model reads
more slack than the block by over the tolerance, which was 15 ps in commit 1b1dd22 and is 10 ps from commit
08b45d2 on. Less slack is allowed and printed.

The 15 ps tolerance covered the model's own error. The clock-to-output tables of ``write_timing_model`` stand up to
14 ps above the block's own arrival at the 4 fF port load (about 483 against 470.9 ps at ``evict_valid``, SS),
so the outputs read up to 14.5 ps less setup slack and up to 12.8 ps more hold slack than the block. The inputs' error reached 9.2 ps on
run7, from interpolation, lumped port loads and the ideal clock edge. A copy of the check without derates on
either side, run once with the model that ``write_timing_model`` wrote, gave output setup differences of -11.0
to -13.8 ps at SS, so this error comes with that model and not with the derates.

``make views`` ran on the run9 build (its ``build/flow`` linked into an empty ``build`` folder) with the views
code of commit 17efb12 in 6.4 minutes and passed. A liberty session took 2.4 minutes and 1.5 GB. The block sessions of
the check gave sign-off's own figures, setup +19.80 ps at SS and hold +1.64 ps at FF. Slacks in ps with the
derates, the model read as a top must read it, before (``write_timing_model`` alone) and after; the difference
is the model's less the block's:

==============  ======  ========  =================  =================  =======  ================  ================
group           corner  setup     setup before       setup after        hold     hold before       hold after
                        block                                           block
==============  ======  ========  =================  =================  =======  ================  ================
quad in         SS      +25.08    +54.74 (+29.66)    +25.99 (+0.91)     +31.70   +46.79 (+15.09)   +31.53 (-0.17)
quad out        SS      +359.09   +367.63 (+8.54)    +346.03 (-13.06)   +130.12  +184.64 (+54.52)  +142.96 (+12.84)
fill/evict in   SS      +112.30   +148.17 (+35.87)   +119.14 (+6.84)    +28.80   +45.47 (+16.67)   +29.56 (+0.76)
fill/evict out  SS      +400.88   +414.13 (+13.24)   +389.35 (-11.53)   +88.69   +139.30 (+50.60)  +101.12 (+12.43)
axi in          SS      +508.30   +553.71 (+45.40)   +510.12 (+1.81)    +21.83   +41.88 (+20.06)   +21.58 (-0.25)
axi out         SS      +992.70   +1004.96 (+12.26)  +978.22 (-14.48)   +95.45   +151.29 (+55.83)  +106.94 (+11.48)
scan/test in    SS      +273.81   +293.25 (+19.44)   +274.77 (+0.96)    +6.10    +22.70 (+16.60)   +6.57 (+0.47)
scan/test out   SS      +248.43   +262.66 (+14.23)   +235.81 (-12.62)   +116.87  +170.87 (+54.00)  +128.73 (+11.86)
resets in       SS      +1066.28  +1054.41 (-11.88)  +1053.14 (-13.15)  none     none              none
quad in         FF      +208.20   +232.17 (+23.98)   +214.23 (+6.03)    +9.37    +14.15 (+4.77)    +3.46 (-5.91)
quad out        FF      +441.33   +441.50 (+0.17)    +428.89 (-12.44)   +64.52   +99.19 (+34.66)   +76.40 (+11.87)
fill/evict in   FF      +312.59   +336.53 (+23.94)   +317.08 (+4.49)    +10.46   +14.37 (+3.91)    +4.65 (-5.81)
fill/evict out  FF      +513.55   +515.29 (+1.74)    +500.87 (-12.67)   +41.96   +74.38 (+32.42)   +53.52 (+11.56)
axi in          FF      +783.27   +811.02 (+27.75)   +784.62 (+1.34)    +5.18    +17.01 (+11.84)   +5.06 (-0.11)
axi out         FF      +1092.87  +1100.63 (+7.76)   +1086.03 (-6.84)   +46.88   +76.05 (+29.17)   +53.19 (+6.31)
scan/test in    FF      +375.21   +393.11 (+17.90)   +381.31 (+6.11)    +5.56    +11.22 (+5.66)    -0.28 (-5.84)
scan/test out   FF      +373.91   +378.49 (+4.58)    +362.74 (-11.17)   +59.87   +93.41 (+33.54)   +70.54 (+10.68)
resets in       FF      +1088.68  +1083.67 (-5.02)   +1082.94 (-5.75)   none     none              none
==============  ======  ========  =================  =================  =======  ================  ================

The reset arcs grow only by the derate of the wire to the synchronizers, because the block bounds that wire
without the clock's latency. Note that the model reads the scan/test inputs' hold at FF as -0.28 ps, 5.84 ps
below the block's +5.56 ps, so a top that times the slice from the model sees a hold miss there that the block
does not have.

The model that ``write_timing_model`` wrote, read as both files
(``make views-timing-SS VIEW_LATE='$(VIEWS)/check/rop_slice_$*_underated.lib' VIEW_EARLY=...`` alike), failed at
both corners::

   FAIL  SS axi in         setup +508.30 block, +553.71 model, difference +45.40; hold +21.83 block, +41.88 model, difference +20.06 (tolerance 15 ps)
   FAIL  SS axi out        setup +992.70 block, +1004.96 model, difference +12.26; hold +95.45 block, +151.29 model, difference +55.83 (tolerance 15 ps)
   PASS  SS resets in      setup +1066.28 block, +1054.41 model, difference -11.88; hold none block, none model (none wanted) (tolerance 15 ps)
   views-check SS: FAIL, 8 of 9 groups optimistic beyond 15 ps; the model reads at most 55.83 ps more slack than the block (axi out hold)
   FAIL  FF quad in        setup +208.20 block, +232.17 model, difference +23.98; hold +9.37 block, +14.15 model, difference +4.77 (tolerance 15 ps)
   views-check FF: FAIL, 8 of 9 groups optimistic beyond 15 ps; the model reads at most 34.66 ps more slack than the block (quad out hold)

The check also stopped with exit 1 when the early library was missing, and when the constraints held no
derates. ``scripts/derate_model.py`` stopped without writing either file when a figure was missing or
unparsed.

Not checked: a top reading the pair, in OpenSTA or another timer (the check's wrapper holds the slice and its
port drivers only), and a top that leaves its derates on the slice. Whether another timer honours a separate
``-min`` library the way OpenSTA does was not looked at. The views were built on run9 alone, so the spread of
the model's own error over layouts rests on run6 and run7, which were measured without derates.

Pinned clock-to-output tables
-----------------------------

Scaled, the clock-to-output tables kept the offset that ``write_timing_model`` gives them. Read at the 4 fF of
the constraints, they stand 7.7 to 12.4 ps (SS) and 4.1 to 5.6 ps (FF) above the block's own latest arrival
without derates. At ``evict_valid`` (SS, rising) the early library read 435.8 ps where the block's earliest
derated arrival is 425.1 ps, and the late one 506.9 against 494.4 ps, so the outputs were optimistic in hold by
up to 12.8 ps.

Commit 08b45d2 pins the tables to the block. The liberty session records each output's load from the
constraints and, with the derates, its latest and earliest arrival at that load and at each of the seven loads
of the model's index (1.44 to 92.16 fF), in ``check/derates_SS.txt`` (``_FF`` alike). The parasitics are read
again after each change of load, because OpenSTA sees a load set after them only in part (1.0 ps short at
4 fF, and no change at all below the load they were read with). ``scripts/derate_model.py`` then sets each
``cell_rise`` and ``cell_fall`` table of an output to these arrivals, the latest in the late library and the
earliest in the early one, and keeps the table's own shape between them. A timer adds the model's pin
capacitance (0.28 fF at ``evict_valid``, 24.0 fF at ``evict_addr[15]``) to the load on the port, so the block's
arrival at a load is placed where the table is read for that load. The timer interpolates between the table's
own loads, which are not the measured ones, so each table is finally moved as a whole until it is nowhere
optimistic at a measured load: no earlier than the block in the late library and no later in the early one.
The transition tables are left as written.

A shift of each table by its difference at the port's load was not taken, because it keeps the model's slope
across the load, and that slope is not the block's. The derates scale the load-dependent delay of the port's
driver, which a shift leaves out, and at a pin of large capacitance the model's slope is less than half the
block's (``evict_addr[6]`` at FF, 13.0 fF). Shifted, the early library would have been later than the block at
other loads, which is optimistic in hold, and the late library earlier (the last two rows below). The script
prints its figures for each library::

   derate_model: late clock-to-output tables, 412: the model +7.74 to +12.42 ps off the block's latest arrival without derates, moved +7.29 to +17.90 ps at the port's load and read there 0.00 to 0.68 ps on the safe side of the block; a plain shift would have been up to 95.90 ps optimistic at another load
   derate_model: early clock-to-output tables, 412: the model +7.74 to +12.42 ps off the block's latest arrival without derates, moved -64.80 to -45.40 ps at the port's load and read there 0.00 to 0.80 ps on the safe side of the block; a plain shift would have been up to 7.69 ps optimistic at another load

===========================================  ===================  ===================
clock-to-output tables (412 a library)       SS                   FF
===========================================  ===================  ===================
late library, moved at the port's load       +7.29 to +17.90 ps   +5.73 to +11.42 ps
early library, moved at the port's load      -64.80 to -45.40 ps  -33.49 to -24.83 ps
late library, later than the block there     0.00 to 0.68 ps      0.00 to 0.34 ps
early library, earlier than the block there  0.00 to 0.80 ps      0.00 to 0.46 ps
shifted late table, optimistic at most       95.90 ps             133.04 ps
shifted early table, optimistic at most      7.69 ps              3.27 ps
===========================================  ===================  ===================

``make views`` ran on the run9 build with commit 08b45d2 in 10.5 minutes and passed. A liberty session took
about 7.5 minutes, against 2.4 before, most of it in the eight extra reads of the parasitics (about 45 seconds
each). The figures at the port's own load are those of the earlier run to the last digit, at both corners.
Slacks in ps with the derates, read as a top must, for the model of commit 17efb12 (scaled tables) and that of
commit 08b45d2 (pinned tables), against the block:

==============  ======  ========  =================  =================  =======  ================  ================
group           corner  setup     setup scaled       setup pinned       hold     hold scaled       hold pinned
                        block                                           block
==============  ======  ========  =================  =================  =======  ================  ================
quad in         SS      +25.08    +25.99 (+0.91)     +25.99 (+0.91)     +31.70   +31.53 (-0.17)    +31.53 (-0.17)
quad out        SS      +359.09   +346.03 (-13.06)   +358.33 (-0.76)    +130.12  +142.96 (+12.84)  +133.70 (+3.58)
fill/evict in   SS      +112.30   +119.14 (+6.84)    +119.14 (+6.84)    +28.80   +29.56 (+0.76)    +29.56 (+0.76)
fill/evict out  SS      +400.88   +389.35 (-11.53)   +400.11 (-0.77)    +88.69   +101.12 (+12.43)  +92.28 (+3.59)
axi in          SS      +508.30   +510.12 (+1.81)    +510.12 (+1.81)    +21.83   +21.58 (-0.25)    +21.58 (-0.25)
axi out         SS      +992.70   +978.22 (-14.48)   +990.66 (-2.04)    +95.45   +106.94 (+11.48)  +98.18 (+2.73)
scan/test in    SS      +273.81   +274.77 (+0.96)    +274.77 (+0.96)    +6.10    +6.57 (+0.47)     +6.57 (+0.47)
scan/test out   SS      +248.43   +235.81 (-12.62)   +246.35 (-2.08)    +116.87  +128.73 (+11.86)  +121.57 (+4.70)
resets in       SS      +1066.28  +1053.14 (-13.15)  +1053.14 (-13.15)  none     none              none
quad in         FF      +208.20   +214.23 (+6.03)    +214.23 (+6.03)    +9.37    +3.46 (-5.91)     +3.46 (-5.91)
quad out        FF      +441.33   +428.89 (-12.44)   +434.47 (-6.86)    +64.52   +76.40 (+11.87)   +71.42 (+6.90)
fill/evict in   FF      +312.59   +317.08 (+4.49)    +317.08 (+4.49)    +10.46   +4.65 (-5.81)     +4.65 (-5.81)
fill/evict out  FF      +513.55   +500.87 (-12.67)   +506.68 (-6.87)    +41.96   +53.52 (+11.56)   +48.88 (+6.92)
axi in          FF      +783.27   +784.62 (+1.34)    +784.62 (+1.34)    +5.18    +5.06 (-0.11)     +5.06 (-0.11)
axi out         FF      +1092.87  +1086.03 (-6.84)   +1091.51 (-1.36)   +46.88   +53.19 (+6.31)    +48.32 (+1.44)
scan/test in    FF      +375.21   +381.31 (+6.11)    +381.31 (+6.11)    +5.56    -0.28 (-5.84)     -0.28 (-5.84)
scan/test out   FF      +373.91   +362.74 (-11.17)   +367.02 (-6.89)    +59.87   +70.54 (+10.68)   +66.74 (+6.87)
resets in       FF      +1088.68  +1082.94 (-5.75)   +1082.94 (-5.75)   none     none              none
==============  ======  ========  =================  =================  =======  ================  ================

The inputs and the resets are unchanged, as the pinning touches only the clock-to-output tables. What remains
at the outputs comes from the clock's entry, which the model takes at an ideal edge into a lumped pin, where
the block takes it through the port's driver into its tree. At ``evict_valid`` (FF, hold) the wrapper's clock
driver sees 26.54 fF against 21.59 fF in the block and takes 34.56 against 31.50 ps. The model's pin
capacitance of ``core_clk`` (22.54 fF) is the block's whole clock net at the port, the 4 fF of the constraints
included, and the wrapper's constraints put those 4 fF on again. The pinned table then reads 251.26 ps, the
block's arrival from an ideal edge, where the block needs 247.41 ps after its driver. The port is reached at
285.82 against 278.91 ps, 6.9 ps late, which is more hold slack at the outputs and, through the same clock,
more setup slack at the inputs (up to 6.11 ps at FF).

The tolerance is 10 ps. With the outputs pinned, the model read at most 6.9 ps more slack than the block on
run9 (fill/evict outputs, hold at FF). The inputs' error reached 9.2 ps on run7 (fill/evict setup at SS,
without derates), and 10 ps covers both.

The scaled pair of commit 17efb12, kept from the earlier run, failed at both corners with the 10 ps tolerance
(``make views-timing-SS views-timing-FF VIEW_LATE=... VIEW_EARLY=...`` naming its two files)::

   FAIL  SS quad out       setup +359.09 block, +346.03 model, difference -13.06; hold +130.12 block, +142.96 model, difference +12.84 (tolerance 10 ps)
   FAIL  SS axi out        setup +992.70 block, +978.22 model, difference -14.48; hold +95.45 block, +106.94 model, difference +11.48 (tolerance 10 ps)
   views-check SS: FAIL, 4 of 9 groups optimistic beyond 10 ps; the model reads at most 12.84 ps more slack than the block (quad out hold)
   PASS  FF axi out        setup +1092.87 block, +1086.03 model, difference -6.84; hold +46.88 block, +53.19 model, difference +6.31 (tolerance 10 ps)
   FAIL  FF scan/test out  setup +373.91 block, +362.74 model, difference -11.17; hold +59.87 block, +70.54 model, difference +10.68 (tolerance 10 ps)
   views-check FF: FAIL, 3 of 9 groups optimistic beyond 10 ps; the model reads at most 11.87 ps more slack than the block (quad out hold)

``scripts/derate_model.py`` stopped with exit 1 and wrote neither library when one measured arrival was left
out of the figures (``derate_model: evict_valid has no min fall arrival at 46.08 fF``), when one was ``none``,
when a figure did not parse and when a line had four words.

Not checked: the tables between the measured loads. A separate session that timed the block at the same
loads, with two of them (11.52 and 46.08 fF) then left out of the pinning, found the tables up to 2.3 ps
optimistic at those two (early library, ``axi_rresp[1]`` falling, at 46.08 fF). Between loads twice as close
the error should be smaller, but it was not measured. Above 92.16 fF the timer extrapolates from the table's
last two loads, which was not checked either. The clock port's load counted twice in the check's wrapper was
left as it is, and a top that puts its own load on ``core_clk`` will count it twice as well.

Port loads counted once
-----------------------

``make views`` was run on the release 1.1 layout (run10's ``build/flow`` linked into an empty ``build`` folder),
once with the views code of commit a10a3d4 and once with that of commit fd3b4fa. Each run took about 8 minutes.
The first gave the run10 figures of the integration notes (section Views) to the last digit, with the model
reading at most 2.80 ps more slack than the block at SS and 5.66 ps at FF.

In that model every input pin held the 4 fF that the func constraints put on each port. ``write_timing_model``
takes an input pin's capacitance from the load on the port, the constraints' ``set_load`` included, and the
wrapper's constraints put the 4 fF on again, as a top puts its own load on. ``core_clk`` read 20.01 fF at SS, which
is its two ``BUFx12f_ASAP7_75t_L`` inputs (4.52 fF), 11.49 fF of wire and the 4 fF. 743 of the 747 inputs were
4.00 fF heavy. The other four (``axi_araddr[1:0]`` and ``axi_awaddr[1:0]``) have no net inside and were
written with none. The outputs' pin capacitance is the block's wire beyond the
output buffer and was right, but their raw clock-to-output tables kept the load through the parasitics, which
had been reduced with it on, and stood 7.76 to 12.75 ps above the block at SS before pinning. Taking the loads
off alone does not help, since the reduction keeps the load that was set when the parasitics were read.

Commit fd3b4fa takes every port's load off in the liberty session, reads the parasitics again, writes the model,
and puts the loads back with one more read. The port figures (``check/derates_SS.txt`` and ``_FF``) came out the
same to the last digit, and the raw tables now stand 0.15 to 5.31 ps below the block's latest arrival at SS
(0.15 to 6.75 ps at FF). ``make views-check`` also holds the net at each port of the wrapper to the block's net at
that port, loads included, within 0.01 fF::

   NOTE  SS core_clk: 20.01 fF at the port in the block, 4.00 fF of it the constraints' load; the model's pin 16.01 fF (late) and 16.01 fF (early), the wrapper's net 20.01 fF
   PASS  SS port loads      959 ports load the wrapper as the block, at most -0.0000 fF apart at axi_rdata[15] (tolerance 0.01 fF)
   PASS  FF port loads      959 ports load the wrapper as the block, at most -0.0001 fF apart at core_clk (tolerance 0.01 fF)

==========================  ==================  ==================
figure                      commit a10a3d4      commit fd3b4fa
==========================  ==================  ==================
``core_clk`` pin, SS        20.01 fF            16.01 fF
``core_clk`` pin, FF        20.92 fF            16.92 fF
``cfg_clk`` pin, SS         5.47 fF             1.47 fF
``cfg_clk`` pin, FF         5.62 fF             1.62 fF
wrapper's clock driver, SS  83.02 ps, 24.01 fF  69.52 ps, 20.01 fF
quad out, SS                +1.00, +2.31        +14.50, -9.89
fill/evict out, SS          +0.99, +2.31        +14.49, -9.90
axi out, SS                 -1.99, +2.80        +11.63, -9.52
scan/test out, SS           -1.20, +2.73        +12.29, -9.59
inputs, SS                  -0.88 to +2.15      +1.29 to +6.07
resets in, SS               -14.87              -1.22
quad out, FF                -5.36, +5.66        +0.20, +0.63
fill/evict out, FF          -5.34, +5.65        +0.21, +0.63
inputs, FF                  -4.65 to +5.28      -3.74 to +5.31
most optimistic, SS         +2.80 (PASS)        +14.50 (FAIL)
most optimistic, FF         +5.66 (PASS)        +5.31 (PASS)
==========================  ==================  ==================

Both pins are the same in the late and the early file. The group rows give the model's slack less the block's in
ps, setup then hold, and the driver row is the late path to ``evict_valid``.

FF now passes with the outputs within 0.63 ps, but SS fails the four output groups in setup::

   FAIL  SS quad out       setup +349.39 block, +363.89 model, difference +14.50; hold +135.23 block, +125.33 model, difference -9.89 (tolerance 10 ps)
   views-check SS: FAIL, 4 of 9 groups optimistic beyond 10 ps; the model reads at most 14.50 ps more slack than the block (quad out setup)

The model's clock arcs start from an ideal edge at the pin, where the block's clock comes from the constraints'
``BUFx2_ASAP7_75t_R`` with a 161.04 ps slew at SS. Timed as signed off, the path to ``evict_valid`` reaches
``delaybuf_1_core_clk/Y`` at 108.26 ps, 70.74 ps of it in the driver; from an ideal edge it is there at 25.85 ps,
where the block's figures for the model are measured. Behind the driver the model is 13.3 ps early, 11.7 ps of
it at that buffer and most of the rest at the next, and the wrapper's driver takes 1.2 ps less than the block's,
14.46 ps in all at ``evict_valid``. With the load counted twice the
wrapper's driver took 13.5 ps longer, which hid this error at SS; the check passed by that cancellation and not
by the model's accuracy.

The model of commit a10a3d4, checked with the new ``views-check`` (``make views-timing-SS views-timing-FF`` with
``VIEWS`` naming a copy of its views), failed the load check at both corners::

   FAIL  SS port loads      743 of 959 ports load the wrapper unlike the block, up to +4.00 fF at quad_color[474] (tolerance 0.01 fF)
   views-check SS: FAIL, 743 of 959 ports loaded unlike the block; the model reads at most 2.80 ps more slack than the block (axi out hold)
   FAIL  FF port loads      743 of 959 ports load the wrapper unlike the block, up to +4.00 fF at quad_color[232] (tolerance 0.01 fF)

Open: the clock's entry at an ideal edge, which fails the check at SS with the loads counted once. The views of
commit fd3b4fa are therefore not views to hand off, and ``make signoff`` fails its views step until the model's
clock arcs carry the slew at the pin. Not checked: the model's error for a top whose clock reaches ``core_clk``
with a sharper edge than the constraints' driver gives, and the first stage of ``cfg_clk`` at SS, whose share of
the axi outputs' +11.63 ps was not separated.

Clock entry
-----------

``write_timing_model`` writes the setup, hold and clock-tree arcs as scalars and indexes the clock-to-output
tables by the output's load alone, so no arc of the model depends on the slew at an input pin. The slew that
the wrapper's ``BUFx2_ASAP7_75t_R`` gives at ``core_clk`` changes nothing in the model, and its arcs hold the
edge that the port had in the liberty session. The command sets aside the port delays, loads, derates and clock
insertion while it works, but it keeps the ports' drive. Up to commit fd3b4fa the session read the constraints
with ``ROP_VIEWS=1``, which leaves every input undriven, so the model started from ideal edges.

Commit 0ce1c97 reads the func constraints in the liberty session as signed off, drivers and loads included,
measures the slew at every input port, and replaces each driver by an input transition of that slew (rise and
fall, min and max). OpenSTA has no command that removes a driving cell, and a driving cell overrides
``set_input_transition``, so the cell is cleared with ``sta::set_drive_cell_cmd``, the call under
``set_driving_cell``, and every edge is read back before the model is written. The session logs the clock
ports' edges::

   clock edge core_clk: rise min 152.46, rise max 161.04, fall min 112.45, fall max 119.15 ps
   clock edge cfg_clk: rise min 43.81, rise max 45.54, fall min 34.02, fall max 35.25 ps

A first try gave the edge to ``core_clk`` and ``cfg_clk`` alone. SS then failed at the inputs (quad in setup
+11.36 ps, scan/test in +10.23 ps), because the ideal edge at the data inputs had been optimistic by about as
much as the ideal clock edge was pessimistic there. Every input therefore takes its own driver's edge.

A second try kept the clock ports driven and took the driver's delay out of the clock arcs in
``scripts/derate_model.py``. It was given up after one SS session: ``write_timing_model`` sets the ports' loads
aside, so the clock driver saw 16.01 fF instead of the block's 20.01 fF while the model was written, and the
driver's delay is not the arrival at the port's own vertex, which read 0 ps.

What remains is OpenSTA's timing of the wire behind an undriven port. Measured once in a separate SS session,
without derates, the driver takes 67.37 ps to the port and the reference register is reached 285.22 ps after
the pin. From the undriven port at 161.04 ps it is reached at 291.61 ps, because the wire then takes 5.49 ps to
``delaybuf_1_core_clk/A`` (0 ps behind the driver) and degrades the edge to 178.44 ps (162.13 ps behind the
driver). From an ideal edge it was 272.56 ps. The model's ``core_clk`` is therefore 6.4 ps late at SS, which is
the +7.98 ps at the inputs in setup and the +7.99 ps at the outputs in hold below.

``make views`` ran on the release 1.1 layout (run10's ``build/flow`` linked into an empty ``build`` folder)
with commit 0ce1c97 in 8.9 minutes and passed at both corners. All 959 ports loaded the wrapper as in the
block, and the clock pins are those of commit fd3b4fa. Model less block in ps, setup then hold:

===================  ==================  ==================  ==================  ==================
ports                SS, fd3b4fa         SS, 0ce1c97         FF, fd3b4fa         FF, 0ce1c97
===================  ==================  ==================  ==================  ==================
quad in              +1.38, +6.07        +7.98, -5.11        +5.02, -3.52        +5.92, -5.41
quad out             +14.50, -9.89       -5.50, +7.99        +0.20, +0.63        -5.62, +5.95
fill/evict in        +2.27, +5.94        +7.91, -5.09        +5.31, -3.60        +5.75, -5.40
fill/evict out       +14.49, -9.90       -5.51, +7.99        +0.21, +0.63        -5.61, +5.94
axi in               +1.64, +3.05        +0.80, +0.38        +1.22, +0.57        +0.28, +0.19
axi out              +11.63, -9.52       -0.05, +0.82        +4.34, -3.61        -0.08, +0.34
scan/test in         +1.29, +3.78        +7.98, -3.01        +4.93, -3.74        +5.89, -3.71
scan/test out        +12.29, -9.59       -3.72, +0.75        -0.01, -3.61        -4.08, +0.34
resets in            -1.22               +0.35               +0.02               +0.20
``core_clk`` pin     16.01 fF            16.01 fF            16.92 fF            16.92 fF
``cfg_clk`` pin      1.47 fF             1.47 fF             1.62 fF             1.62 fF
most optimistic      +14.50 (FAIL)       +7.99 (PASS)        +5.31 (PASS)        +5.95 (PASS)
===================  ==================  ==================  ==================  ==================

The ``axi`` groups, whose clock ``cfg_clk`` has a short wire at its port, are now within 0.82 ps. At FF the
model leaves the scan and test inputs +1.34 ps of hold where the block has +5.05 ps. The clock-to-output tables
of ``write_timing_model`` stand 0.15 to 5.31 ps below the block's latest arrival at SS and 0.15 to 6.75 ps at
FF, as before.

The session also reads the reference register's arrival without derates at other rising edges at
``core_clk`` and ``cfg_clk`` (``check/clock_entry_SS.txt``, ``_FF`` alike), each from the undriven port:

===========================  ==========  ==========  ==========  ==========  ==========  ==========
``core_clk`` at SS, edge     0 ps        40.26 ps    80.52 ps    120.78 ps   161.04 ps   201.30 ps
reference register           272.56 ps   280.16 ps   284.95 ps   288.61 ps   291.61 ps   293.84 ps
``core_clk`` at FF, edge     0 ps        17.97 ps    35.93 ps    53.90 ps    71.86 ps    89.83 ps
reference register           171.47 ps   173.54 ps   174.90 ps   176.12 ps   177.01 ps   177.68 ps
``cfg_clk`` at SS, edge      0 ps        11.38 ps    22.77 ps    34.15 ps    45.54 ps    56.92 ps
reference register           352.24 ps   355.50 ps   358.66 ps   361.25 ps   363.36 ps   365.04 ps
``cfg_clk`` at FF, edge      0 ps        5.00 ps     9.99 ps     14.99 ps    19.98 ps    24.98 ps
reference register           202.74 ps   204.02 ps   205.25 ps   206.12 ps   206.96 ps   207.50 ps
===========================  ==========  ==========  ==========  ==========  ==========  ==========

Failing input
~~~~~~~~~~~~~

The model of commit fd3b4fa, kept from its run, failed the unchanged check at SS (``make views-timing-SS`` with
``VIEW_LATE`` and ``VIEW_EARLY`` naming its two files), with exit 2 from make::

   FAIL  SS quad out       setup +349.39 block, +363.89 model, difference +14.50; hold +135.23 block, +125.33 model, difference -9.89 (tolerance 10 ps)
   FAIL  SS axi out        setup +1022.67 block, +1034.30 model, difference +11.63; hold +96.52 block, +87.00 model, difference -9.52 (tolerance 10 ps)
   views-check SS: FAIL, 4 of 9 groups optimistic beyond 10 ps; the model reads at most 14.50 ps more slack than the block (quad out setup)

Not checked: a model written with ``ROP_VIEWS=1`` by the new code (it should equal that of commit fd3b4fa, but
was not run), a top reading the views, and the model's error for edges other than the constraints' driver,
which the table above gives for the block alone. The 6.4 ps of the undriven port was measured at SS only, on
the reference register's path. Whether a driven clock port with the loads kept through a
``write_timing_model`` run can be made to work was not pursued further.
