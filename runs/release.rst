Release 1.0
===========

Release 1.0 of ``rop_slice`` is commit c7f6778, on the layout of run8 (``run8.rst``). That layout was built by
``make signoff`` in a clean clone of commit fc3b1a7 with an empty ``build`` folder. The clone was then
fast-forwarded to commit c7f6778, which removes the stale slew row from ``tb/pending`` and renews
``runs/signoff.csv``, the run record and the README, and changes no file that the flow reads. In that clone
``signoff run signoff/rop_slice.toml --release --out build/signoff/release -j 4`` ran for 90.5 minutes, beside
another flow run on the same machine, and gave::

   SIGNOFF PASS rop_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lock check ran in this run and passed (the locked limits equal the project's copy). The record check
compared 20 figures with ``runs/signoff.csv`` of run8 and passed.

==========================  ==========================================================  ==========
run                         verdict                                                     commit
==========================  ==========================================================  ==========
``make signoff`` (run8)     ``SIGNOFF FAIL``, 26 passed, only the stale pending row      fc3b1a7
                            failed; own checks 8 passed, 1 failed (that sign-off run)
``signoff run --release``   ``SIGNOFF PASS``, 29 passed                                  c7f6778
==========================  ==========================================================  ==========

Figures of the release run, the same as run8's:

==================================  ===========================================
figure                              value
==================================  ===========================================
setup at SS, ``func``               +19.80 ps
hold at FF                          +1.64 ps
worst slew, SS and FF               0.2766 ns, 0.2743 ns
IR drop, VDD and VSS                1.88%, 2.15% (estimate)
power at TT, workload               66.39 mW (estimate)
die                                 190.296 x 173.88 um, 33,089 um2
logic cells, buffers and ties aside 80,674
throughput                          1.00 of the LANES 3 peak
==================================  ===========================================

The power and IR drop rest on the SRAM's typical-only view, so both are estimates. The notes of the run stand
as in run8: the deck ran on 72 of the 360 windows that it draws, 14 of 38,899 compare points of the rtl check
rest on 20,000 random cycles, and the equivalence and rtl checks compare with ``scan_en`` and ``test_mode`` low.

The views of the release are those that ``make signoff`` of run8 wrote into ``build/views`` and checked
(``make views-check``, every port group within 20 ps at SS and FF). Nothing of them is committed. They are
rebuilt by ``make signoff`` from an empty ``build`` folder, or by ``make views`` from a finished flow.

A whole ``make signoff`` from a clean clone of commit a1f6a22 (run9, ``run9.rst``) gave the same layout and
figures, ``SIGNOFF PASS`` with 28 passed and every own check passing.
