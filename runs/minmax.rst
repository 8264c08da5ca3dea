minmax: release 1.2 as an ECO on release 1.1
=============================================

Release 1.2 changes the special result of Min and Max (the specification's Blend passes section). The RTL
change is ``eco/minmax/rtl.patch``: in ``rop_fma``, ``invalid`` for Min and Max becomes ``a.nan && c.nan``,
and the selected operand is ``in_a`` when ``c`` is a NaN or when ``a`` is a number and ``pick_a`` holds. Release
1.1's layout is frozen, so the change is made on its routed database (``6_final.odb`` of the flow variant
``eco``, as ``make eco`` rebuilds it) in the flow variant ``minmax`` (``make eco-minmax``).

Method
------

The patched copy of the sources (``make minmax-source``) is synthesised with the flow's own settings into
``results/asap7/rop_slice/minmax/1_2_yosys.v``, which is the ECO's ``files.synth``. Synthesis of the patched
RTL does not give the unchanged modules the same structure as release 1.1's netlist (``rop_issue`` and every
``rop_fma`` differ gate by gate, since Yosys numbers its cells across modules), so gate names cannot be matched.

``scripts/eco_cones.py`` simulates the new netlist and the routed netlist on 4,096 random patterns, with every
register output, port and SRAM output given the same value in both (blocks of patterns with a 1 at
probabilities from 3% to 97%). A register changes when the signature of its D input differs. Its new cone is
copied gate for gate from the new netlist. An existing net is read in place of a copied gate only where buffers
and inverters alone join it, in both netlists, to the same register output or port with the same polarity,
and among such nets the script takes one that the old cones read, then the deepest buffered branch with the
fewest loads. A routed net that the new cones read more than twice gets one isolation buffer (``BUFx2``) for
all of them. The patch is simulated again on a second pattern set before it is written, and sign-off's
equivalence check proves the result against ``files.synth``.

``flow/minmax_eco.tcl`` then adds the cells, connects the changed D pins, and removes the old cones as far as
nothing else reads them. Each new cell starts at the middle of the cells it connects to, the fill within 2 um
of it is removed, and it is legalized with every other cell locked. Repair may only touch the new cells and
nets (all others are ``dont_touch``): capacitance and slew with 20% margin on capacitance, then setup and hold
where a changed path is within the flow's margins (10 ps setup, 14 ps hold). The touched nets lose their
wires, the global router routes them incrementally, the detailed router follows, and the fill is placed again.

The rows R18 to R32 of the design review were worked on the ECO plan and the drafted RTL patch before any
layout run of the ECO. Two of them changed the work: R30 (the model and lane vectors were missing from the
patches) and R32 (hold on the new cones), and R29 added the clamp case to the specification.

Estimate
--------

The estimate was made on run10's database, which is release 1.1's, before the ECO run that this record closes.

=====================================  ===========================================================
item                                   estimate
=====================================  ===========================================================
registers whose next state changes     96 (``lanes[0..2].lane/fma/f1_special_value[31:0]``)
cells added                            1,388: 1,178 copied (AND2 339, AO21 246, BUF 107, XNOR2 89,
                                       MAJ 64, others) and 210 isolation buffers
reads of existing nets                 489, at most two a net
cells removed                          619 (616 synthesis gates, 3 repair buffers)
cells moved                            0
nets routed again                      about 3,000 (touched nets and the router's neighbours)
registers added                        0
=====================================  ===========================================================

The goals of ``signoff/rop_slice_minmax.toml`` are about twice these figures (cells added 2,800, removed 1,250,
moved 0, nets routed again 6,000).

Slack of the changed paths in release 1.1 (run10, extracted, func constraints and 5% OCV, read by
``scripts/eco_paths.tcl``, which is not sign-off's reading):

=====================================  ==========  ==========
path                                   SS setup    FF hold
=====================================  ==========  ==========
into the 96 registers                  +156.48     +31.81
from the 96 registers (into F2)        +671.93     +13.96
whole design, same script              +20.33      -4.42
=====================================  ==========  ==========

The whole-design hold figure of the script is 9.5 ps below sign-off's (+5.05 ps) and its setup figure 2.6 ps
above it, so only its differences between runs are used here.

Trials
------

Four trials ran on run10's database before the final run. The first three read any existing net whose random
signature equalled a new net's.

The first trial read each matched net at its driver's own net (``lanes[1].lane/operand_fp16``, for example,
took six new loads on its QN pin) and added 488 cells. The worst setup path of the whole design then ran from
``lanes[1].lane/operand_fp16`` into ``lanes[1].lane/fma/f1_sum[29]``, whose first two stages were 89 ps slower
(QN at 12.33 fF and 159.5 ps of slew, against 3.07 fF and 50.4 ps), and the script's whole-design setup fell
from +20.33 to +1.20 ps at SS. The flow keeps critical loads next to a driver and moves the others behind
buffers, so the script now prefers nets that the old cones read and then deep buffered branches.

The second trial was judged at placement only. The third was routed and signed off (``signoff run
signoff/rop_slice_minmax.toml``, 462 cells added, 412 removed). Its whole-design figures were +19.93 ps setup at
SS and -4.30 ps hold at FF by the script, but sign-off failed two items:

* ``electrical``: ``capacitance/func/FF: 1 pins over; worst eco_minmax_343/Y 23.24 fF (at most 23.04)``, an
  ``AOI21x1`` driving the 32 select loads, whose buffers the script had passed through. The ECO now repairs
  the new nets for capacitance and slew with 20% margin on capacitance.
* ``equiv``: ``82 of 12632 registers' next states differ from the synthesised netlist:
  lanes[0].lane.fma.f1_special_value[15] ...``. Signatures from independent random bits almost never reach a
  case such as an exponent of all ones with a zero fraction, so two functions that differ only there (an
  infinity against a NaN) looked equal, and the patch read the wrong existing nets. Matching is now
  structural, as the method above gives.

The fourth trial, with structural matching, passed sign-off's equivalence check on its placed database
(``equiv 6 of 6 items passed``) and left the whole-design figures at placement unchanged.

==================================  ===========  ===========  ===========  =================
figure                              release 1.1  first trial  third trial  fourth, placement
==================================  ===========  ===========  ===========  =================
cells added                         n/a          488          462          1,388
cells removed                       n/a          419          412          619
cells moved                         n/a          0            0            0
nets routed again (frozen check)    n/a          1,448        not read     not routed
setup into the 96 registers, SS     +156.48      +140.80      +77.94       +103.90 (placed)
hold into the 96 registers, FF      +31.81       +42.12       +62.73       +49.90 (placed)
whole design setup, SS              +20.33       +1.20        +19.93       +44.07 (placed)
whole design hold, FF               -4.42        -4.42        -4.30        +3.73 (placed)
==================================  ===========  ===========  ===========  =================

At placement, release 1.1's own database reads +44.07 ps setup at SS and +3.73 ps hold at FF with the same
estimate. The first trial's detailed routing took 21 min 41 s of the ECO's 31 min, with 1,966 violations after
the first pass, 179 after the second and none at the end. The router starts from the existing wires, so most
nets keep them, but it passes over the whole die.

Model, bench and lane test
--------------------------

The reference model (``eco/minmax/model.patch``, with the exact reference ``model/exact.py`` and 1,252 more
directed vectors), the bench (``bench.patch``) and the lane test (``units.patch``, 2,240 directed and 2,400
random Min and Max jobs, ``fma_vectors.hex`` regenerated) were each run once against both RTL versions.

=============================================  ==============================  ============================
run                                            sign-off bench (12 runs)        lane test
=============================================  ==============================  ============================
release 1.2 bench and model, patched RTL       16 of 16 items, 12 BENCH PASS   24,224 passed, 0 failed
release 1.1 bench and model, patched RTL       FAIL, 10 runs fail              19,442 passed, 142 failed
release 1.2 bench and model, release 1.1 RTL   FAIL, 10 runs fail              21,757 passed, 2,467 failed
=============================================  ==============================  ============================

The two failing bench runs pass only ``workload`` and ``protocol``. The first failure of the release 1.1 bench
is ``random,seed=1``, ``ERROR cycle 4488: evict word 191``, and of the release 1.2 bench on release 1.1's RTL
``special``, ``ERROR cycle 3869: evict word 22: data 0x0...0, expected 0x000000003f0000000000000000000000``.
The model's arithmetic check on the patched copy gave 15,436 passed, and release 1.1's package against the new
reference 701 failed. ``signoff run signoff/rop_slice_minmax.toml --only lock,design,bench,coverage,mutants``
on the patched copy passed: 100% of lines (1,133) and branches (398), mutants 30 of 30 and 20 of 20 in control.
The draw put no mutant on the three new terms of ``rop_fma``. Each was inverted by hand and failed the lane
test (2,467, 625 and 623 jobs), and the sign-off bench was not run on those hand mutants.
Final run
---------

``make signoff`` ran in a clean clone of commit 92ff0f4 with an empty build folder. Its first part, ``make
eco``, rebuilt release 1.1's database in 86 minutes, and the netlist, DEF and threshold voltage swaps were
identical to run10's. The clone was then brought to commit c3918f5, which changes no file that the base flow
reads, and ``make signoff`` ran the base ECO step again, the ``minmax`` synthesis and ECO, sign-off of both
configurations side by side, the own checks on the ECO's layout and the views. The patch and the list of
removed cells were identical to the fourth trial's.

==================================  ==============================  ==============================
step                                time                            result
==================================  ==============================  ==============================
base flow from an empty build       86 min (make eco)               release 1.1, equal to run10
synthesis of the patched copy       2.5 min                         87,866 cells
ECO (cones, edits, routing, fill)   27 min, 19 of them routing      1,918 nets touched
final report and GDS                4 min                           ``6_final.*`` of ``minmax``
``signoff run``, both at once       34 and 38 min                   both ``SIGNOFF PASS``
==================================  ==============================  ==============================

The ECO from synthesis to GDS took 34 minutes, against 86 for the base flow and 160 for run10's whole
``make signoff``. The second ``make signoff`` took 92 minutes and ended with ``9 passed, 0 failed``: scan
shift on the ECO's netlist, the four-state simulation of the patched RTL, the layout, both clock, floorplan and
connection checks, and the views, whose check read the model pair within 8.00 ps at SS and 5.95 ps at FF.

Sign-off printed::

   SIGNOFF PASS rop_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rop_slice-minmax: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   frozen: ports, pins, pin_order, outline, clock_tree, placement 0 changes; 0 frozen.except names that match no change
   figures: cells_added=1388 cells_removed=619 cells_resized=0 cells_moved=0 nets_rerouted=2723
   equiv: 12632 of 12632 registers' next states proved equal to the synthesised netlist

Slack of the changed paths after the ECO, by the same script as the estimate:

=====================================  ==========  ==========  ==========  ==========
path                                   SS setup,   SS setup,   FF hold,    FF hold,
                                       release     release     release     release
                                       1.1         1.2         1.1         1.2
=====================================  ==========  ==========  ==========  ==========
into the 96 registers                  +156.48     +59.42      +31.81      +51.18
from the 96 registers (into F2)        +671.93     +672.44     +13.96      +13.95
whole design, same script              +20.33      +19.93      -4.42       -4.40
=====================================  ==========  ==========  ==========  ==========

The worst path into the changed registers runs from ``lanes[0].lane/operand_fp16`` through the isolation
buffer of the format select, which drives 72 new loads, into ``lanes[0].lane/fma/f1_special_value[9]``.
The dependent-blend loop beside the change was read on both databases by the same script: the destination
forward from ``res_q`` into ``operand_a``, and the F5 select into ``res_q``.

=====================================  ==========  ==========  ==========  ==========
path                                   SS setup,   SS setup,   FF hold,    FF hold,
                                       release     release     release     release
                                       1.1         1.2         1.1         1.2
=====================================  ==========  ==========  ==========  ==========
``res_q`` into ``operand_a``           +523.79     +523.91     +82.11      +82.73
F5 select into ``res_q``               +325.45     +324.86     +16.09      +16.14
=====================================  ==========  ==========  ==========  ==========

Sign-off's own figures against run10:

=================================  =============================  =============================
figure                             run10 (release 1.1)            minmax (release 1.2)
=================================  =============================  =============================
setup at SS                        +17.73 ps                      +17.36 ps (``quad_valid``)
hold at FF                         +5.05 ps                       +5.55 ps (``scan_in[6]``)
worst slew, SS and FF              0.2692 ns, 0.2765 ns           0.3109 ns (``eco_minmax_18/A1``), 0.2765 ns
IR drop, VDD and VSS               1.65%, 2.06%                   1.66%, 2.06%
power at TT, workload              66.76 mW                       67.07 mW
wire length                        572,503 um                     582,686 um
cell area                          12,117.1 um2                   12,184.5 um2
``core_clk`` skew, SS and FF       47.5 ps, 38.8 ps               47.9 ps, 38.9 ps
insertion, SS and FF               399.3 ps, 235.5 ps             399.8 ps, 235.7 ps
``cfg_clk`` middle from core_clk   27.1 ps                        26.9 ps
=================================  =============================  =============================

Skew and insertion are those of ``scripts/check_clock.tcl``. The ECO moved no clock cell, so their changes come
from the extraction of rerouted neighbours. The worst slew at SS is now on an input of a new cell behind the
format-select isolation buffer, at 97% of the 0.32 ns limit. The repair before routing saw it within its 10%
slew margin on placement estimates.

The connection check took the 96 changed registers as its only exception (``NOTE connections: 96 registers of
the ECO left out``, ``PASS connections: 0 of 85207 cells with other data sources``). Given a list that left out
one of them, on the third trial's layout, it failed as it must: ``changed
lanes\[2\].lane/fma/f1_special_value\[9\]$_DFF_P_: {lanes\[2\].lane/fma/_07292_/Y} -> eco_minmax_485/Y``,
``FAIL connections: 1 of 85407 cells with other data sources``.

Layout rules
------------

The sign-off deck ran on 69 of the 342 windows of 10 um, with no violation of a judged rule. The ECO's 1,388
cells lie in 30 windows, of which the run drew 7 (``scripts/drc_windows.py --cells``, with the list
``minmax_added.txt`` that the ECO writes). More draws with ``--seed`` followed on the same layout, as the
table below gives.

=====================  ====================  ===============================
draws                  distinct windows      windows with new cells drawn
=====================  ====================  ===============================
run (default seed)     69                    7 of 30
seeds 2 and 3          154                   20 of 30
seeds 2 to 9           246                   26 of 30
=====================  ====================  ===============================

Every draw passed (``drc 3 of 3 items passed``). Four windows that hold new cells were never drawn: column 10
row 11 (4 cells), column 13 row 13 (2), column 15 row 10 (4) and column 17 row 7 (3), 13 of the 1,388 cells.

Release run
-----------

At commit 2d4116b, with the clone's build folder, ``signoff run signoff/rop_slice_minmax.toml --release`` gave
``SIGNOFF PASS rop_slice-minmax: 30 passed; not applicable: antenna, rebuilt, levels, faults``, the record check
among them (``record 20 of 20 items passed``), in 33 minutes. CI (``.ci/run`` on a fresh clone of 2d4116b with
no HOME) passed in 29.1 minutes.

Open points
-----------

* The model and the exact reference were changed from one reading of the rule, and the lane vectors come from
  the same reference. The independent checks are the specification's table and the bench's own kept maximum,
  which covers Max without clamp only.
* A non-canonical NaN can reach ``rop_fma`` only as d, because pass 1 makes every NaN source canonical, so the
  ``c.nan`` term runs with the canonical NaN alone.
* The destination forward at a gap of 6 is inferred from the issue rate (14 draws in 84 cycles), since the bench
  may not look inside the slice. The new cases ran at ``LANES`` 3 only.
* The draw of mutants put none on the three new terms. They were inverted by hand against the lane test only.
* The worst slew at SS (0.3109 ns) is on a new cell, 3% inside the limit.
* The whole-design figures of ``scripts/eco_paths.tcl`` are not sign-off's (hold at FF reads 9.5 ps lower), and
  hold at the SRAM inputs was not read again for release 1.2. The ECO's edits touched no SRAM input net, and
  the nets that the router moved besides were not searched for one.
* The detailed router passes over the whole die and moved 2,723 nets' wires (``nets_rerouted``), 805 more than
  the 1,918 that the ECO touched.
