Release 1.1
===========

Release 1.1 of ``rop_slice`` is commit 8e33728, on the layout of run10 (``run10.rst``). It keeps the RTL of
release 1.0, sizes the outline again from the placed area of that netlist (184.842 x 173.88 um, 32,140 um2,
``outline11.rst``), repairs the SRAM inputs to 20 ps more hold than the constraints ask, and delivers timing
models that carry the block's derates (``views.rst``).

The layout was built by ``make signoff`` in a clean clone of commit 88524fc with an empty ``build`` folder.
The commits from 88524fc to 8e33728 change the views code, the documents and the records, and no file that
the flow or sign-off's checks of the layout read (``flow/``, ``constraints/``, ``rtl/``, ``tb/``, ``model/``,
``signoff/`` and the flow's part of the ``Makefile`` are equal). In a clean clone of 8e33728, with run10's
flow results linked into its ``build`` folder, ``make views`` wrote the views and passed its check, and
``signoff run signoff/rop_slice.toml --release --out build/signoff/release -j 8`` ran for 37 minutes,
beside the CI run of the same commit, and gave::

   SIGNOFF PASS rop_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lock check ran in this run and passed (the locked limits equal the project's copy, with the die bounded at
32,250 um2). The record check compared 20 figures with ``runs/signoff.csv`` of run10 and passed, and every figure below
equals run10's.

==========================  ==========================================================  ==========
run                         verdict                                                     commit
==========================  ==========================================================  ==========
``make signoff`` (run10)    ``SIGNOFF PASS``, 28 passed, own checks 9 passed, 0 failed   88524fc
``make views``              ``views-check: PASS``, derated pair within 2.80 ps (SS)      8e33728
                            and 5.66 ps (FF) of the block
``signoff run --release``   ``SIGNOFF PASS``, 29 passed                                  8e33728
==========================  ==========================================================  ==========

Figures of the release run, the same as run10's:

==================================  ===========================================
figure                              value
==================================  ===========================================
setup at SS, ``func``               +17.73 ps
hold at FF                          +5.05 ps
hold at the SRAM inputs, FF         +26.04 ps (estimate, read on run10)
worst slew, SS and FF               0.2692 ns, 0.2765 ns
IR drop, VDD and VSS                1.65%, 2.06% (estimate)
power at TT, workload               66.76 mW (estimate)
die                                 184.842 x 173.88 um, 32,140 um2
logic cells, buffers and ties aside 80,674
throughput                          1.00 of the LANES 3 peak
==================================  ===========================================

The power, the IR drop and every hold figure at an SRAM pin rest on the SRAM's typical-only view, so they are
estimates. The deck ran on 69 of the 342 windows that it draws, 14 of 38,899 compare points of the rtl check
rest on 20,000 random cycles, and the equivalence and rtl checks compare with ``scan_en`` and ``test_mode`` low.

The views of the release are those that ``make views`` wrote from run10's database at commit 8e33728, with
the late and early Liberty files of each corner. Nothing of them is committed. They are rebuilt by
``make signoff`` from an empty ``build`` folder, or by ``make views`` from a finished flow. The views step of
run10's own ``make signoff`` ran the code of commit 88524fc, whose model carries no derates, and those views
are not the release's.

``.ci/run`` passed on a fresh clone of 8e33728 with no ``HOME`` set, in 26.8 minutes beside the release run
(``ci: all steps passed``).

Layout rules over more draws
----------------------------

The deck of the sign-off command runs on 69 of the 342 windows of about 10 um that it cuts the die into, and
``--seed`` draws others. On run10's GDS, in the clone of the release commit, ``signoff run --only drc --seed
N`` ran for the seeds 2 to 17 and 19 to 21, beside the release run's own draw, each on eight or six threads
for 6 to 13 minutes. Every draw passed, with no violation of a judged rule. ``scripts/drc_windows.py`` counted
the distinct windows from the windows' GDS files (it exits non-zero on a folder with no window, as tried):

==============================  =================
draws                           distinct windows
==============================  =================
release run                     69
release run and seeds 2 to 5    200
and seeds 6 to 10               252
and seeds 11 to 14              271
and seeds 15 to 17, 19 to 21    274
==============================  =================

The last six draws added three windows, so 274 is close to all that the draws reach. Of the 68 windows never
drawn, 50 lie more than half over an SRAM and its halo (68% on average, against 12% for the windows drawn),
where the deck sees only the black box's LEF pins. Those 68 windows were not checked. Seed 18 was stopped before
it ended.
