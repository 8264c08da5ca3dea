Whole run with the pending list cleared
=======================================

``make signoff`` was started once in a fresh clone of commit a1f6a22, with an empty ``build`` folder, on eight
threads. The commit differs from run8's (fc3b1a7) only in ``tb/pending``, from which the slew row is removed.
Nothing was fast-forwarded during the run. For most of its detailed routing and sign-off the release run of
run8 ran beside it on the same machine, so its times are longer than run8's and are not compared.

The run repeated run8. The router's counts matched at every iteration (24,248 violations at the start, none at
the end), and the sign-off figures written to ``runs/signoff.csv`` are equal to run8's in all 18 figures.

``signoff run --record`` gave::

   SIGNOFF PASS rop_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The command ran for 209 minutes and ended with ``9 passed, 0 failed``: the sign-off run, the scan shift
simulation (``SCAN PASS``, 1,027 bits), the four-state simulation, the layout, clock (SS and FF), floorplan and
connection checks, and the views with their check (5 port groups within 20 ps at each corner). The own figures
are run8's: ``core_clk`` skew 51.4 ps at SS and 37.9 ps at FF, insertion up to 396.0 ps at SS and 230.3 ps at FF.

The figures are those of run8 (``run8.rst``): setup +19.80 ps at SS, hold +1.64 ps at FF, worst slew 0.2766 ns,
IR drop 1.88% on VDD and 2.15% on VSS, and 66.39 mW on the workload at TT, the last two being estimates on the
SRAM's typical view. The lock check ran and passed. The record check is not applicable in a run with
``--record``, which writes the figures instead of comparing them.
