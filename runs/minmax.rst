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
``rop_fma`` differ gate by gate), so registers and nets are matched by function. ``scripts/eco_cones.py``
simulates the new netlist and the routed netlist on 4,096 random patterns, with every register output, port
and SRAM output given the same value in both (blocks of patterns with a 1 at probabilities from 3% to 97%, so
that exponent fields of all ones occur often). A register changes when the signature of its D input differs.
Its new cone is copied from the new netlist down to the first nets whose signature an existing net of the
routed database carries, and those nets are read there. The patch is simulated again on a second pattern set
before it is written, and sign-off's equivalence check proves the result against ``files.synth``.

``flow/minmax_eco.tcl`` then adds the cells, connects the changed D pins, and removes the old cones as far as
nothing else reads them. Each new cell starts at the middle of the cells it connects to, the fill within 2 um
of it is removed, and it is legalized with every other cell locked. Repair may only touch the new cells and
nets (all others are ``dont_touch``), and runs only when a changed path is within the flow's margins (10 ps
setup, 14 ps hold). The touched nets lose their wires, the global router routes them incrementally, the
detailed router follows, and the fill is placed again.

Estimate
--------

The estimate was made on run10's database before the ECO run that this record closes.

=====================================  ===========================================================
item                                   estimate
=====================================  ===========================================================
registers whose next state changes     96 (``lanes[0..2].lane/fma/f1_special_value[31:0]``)
cells added                            462 (AND2 153, AO21 125, OA21 31, MAJ 22, XNOR2 15, others)
reads of existing nets                 534, on 344 nets
cells removed                          412 (409 synthesis gates, 3 repair buffers)
cells moved                            0
nets routed again                      about 1,450 (touched nets and the router's neighbours)
registers added                        0
=====================================  ===========================================================

The goals of ``signoff/rop_slice_minmax.toml`` are twice these figures (cells added 950, removed 850, moved 0,
nets routed again 2,900).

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

The first trial read each matched signal at its driver's own net (``lanes[1].lane/operand_fp16``, for example,
took six new loads on its QN pin), and added 488 cells, 26 of them buffers copied from the new netlist. The
worst setup path of the whole design then ran from ``lanes[1].lane/operand_fp16`` into
``lanes[1].lane/fma/f1_sum[29]``, whose first two stages were 89 ps slower (QN at 12.33 fF and 159.5 ps of slew,
against 3.07 fF and 50.4 ps), and the script's whole-design setup fell from +20.33 to +1.20 ps at SS. The flow
keeps critical loads next to a driver and moves the others behind buffers, so ``scripts/eco_cones.py`` now
reads a net that the old cones read where one has the signature, then the deepest buffered branch with the
fewest loads, and passes the new netlist's buffers through. The second trial, judged at placement with
placement parasitics on both databases, left the whole-design figures unchanged (+44.07 ps setup at SS,
+3.73 ps hold at FF) and added 462 cells.

==================================  ===========  ===========  ==========================
figure                              release 1.1  first trial  second trial, placement
==================================  ===========  ===========  ==========================
cells added                         n/a          488          462
cells removed                       n/a          419          412
cells moved                         n/a          0            0
nets routed again (frozen check)    n/a          1,448        not routed
setup into the 96 registers, SS     +156.48      +140.80      +107.50 (placement)
hold into the 96 registers, FF      +31.81       +42.12       +59.78 (placement)
whole design setup, SS              +20.33       +1.20        +44.07 (placement, +44.07 before)
==================================  ===========  ===========  ==========================

The first trial's detailed routing took 21 min 41 s of the ECO's 31 min, with 1,966 violations after the first
pass, 179 after the second and none at the end. The router starts from the existing wires, so most nets keep them, but it still
passes over the whole die.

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
