Runs
====

Figures are those of the flow's own reports at the stage reached: ideal clocks and placement parasitics up to
placement, propagated clocks after the tree, global-route parasitics at global routing and extracted
parasitics after detailed routing. WNS is the worst setup slack at the slow corner (positive when met) and
hold the worst hold slack at the fast corner. Area is the synthesized standard-cell area, without the SRAMs.
Overflow is the global placer's routing overflow (``GPL-0041``) up to placement and the global router's
after it. DRC is the detailed router's count. For the runs that reached sign-off, WNS and hold are
sign-off's own.
The commit is the one the RTL was taken from (a plus sign marks RTL files that were changed in the working tree
at the time), with the flow files as they were then. For an ECO it is the commit whose patches were applied,
and its area is that of the patched copy's synthesis.

=========================  ===================  ========  =========  ========  ========  ===  ==========  =======
run                        stage reached        WNS ps    TNS ps     hold ps   overflow  DRC  area um2    commit
=========================  ===================  ========  =========  ========  ========  ===  ==========  =======
`stand-in`_                global placement     n/a       n/a        n/a       2.0       n/a  n/a         6c43c55
`synth-area`_              synthesis            n/a       n/a        n/a       n/a       n/a  14,606.4    a65590e
`synth-speed`_             synthesis            n/a       n/a        n/a       n/a       n/a  13,861.1    a65590e
`place-202`_               global placement     -28.2     -335.7     -17.3     56.2      n/a  13,319.3    a65590e+
`place-186`_               detailed placement   +85.1     0          -18.6     57.4      n/a  11,515.0    8166843
`trial`_                   global route         -5.5      -130.2     met       0         n/a  11,442.7    7c702c5
`run1`_                    GDS, sign-off        +19.2     0          +4.1      0         0    11,442.7    e4d6f73
`run3`_                    ECO, sign-off        +8.6      0          +1.9      0         0    11,415.8    4550c77
`run4`_                    clean, sign-off      +6.4      0          +5.2      0         0    11,415.8    4550c77
`clock-trials`_            tree, global route   +10.3     n/a        +12.7     n/a       n/a  11,415.8    4550c77
`run5`_                    clean, one command   +6.4      0          +5.2      0         0    11,415.8    4550c77
`hold-reorder`_            tree                 +12.0     0          +13.2     n/a       n/a  11,415.8    4550c77
`synth-lanes`_             synthesis            n/a       n/a        n/a       n/a       n/a  11,211.7    768a917
`lanes3-first`_            detailed placement   -64.6     -4,673.0   n/a       62.5      n/a  11,211.7    768a917
`lanes3`_                  global route         -12.4     -29.1      met       0         n/a  11,211.7    3f54916
`lanes3-issue`_            global route         +10.8     0          +14.0     0         n/a  10,819.4    b7dd7b0
`run6`_                    clean, one command   +12.0     0          +2.8      0         0    11,211.7    768a917
`run7`_                    clean, one command   +6.1      0          +7.8      0         0    10,819.4    b7dd7b0
`run8`_                    clean, one command   +19.8     0          +1.6      0         0    10,819.4    fc3b1a7
`release-1.0`_             release sign-off     +19.8     0          +1.6      0         0    10,819.4    c7f6778
`run9`_                    clean, one command   +19.8     0          +1.6      0         0    10,819.4    a1f6a22
`outline11`_               global route         +11.6     0          met       0         n/a  10,819.4    88524fc
`run10`_                   clean, one command   +17.7     0          +5.0      0         0    10,819.4    88524fc
`release-1.1`_             release sign-off     +17.7     0          +5.0      0         0    10,819.4    8e33728
`minmax-trials`_           ECO trials           n/a       n/a        n/a       n/a       n/a  10,835.3    d3c1661+
`minmax`_                  ECO, one command     +17.4     0          +5.5      0         0    10,835.3    c3918f5
`power-trials`_            ECO trials           n/a       n/a        n/a       n/a       n/a  10,835.3    42a1014
`power2`_                  ECO, sign-off fail   +22.6     0          +6.8      0         0    10,835.3    42a1014
`power3`_                  ECO, routed          -2.4      n/a        n/a       0         0    10,835.3    94ad3e1
`power`_                   ECO, sign-off        +10.7     0          +5.4      0         0    10,835.3    662f455
`spare-trials`_            ECO trials           n/a       n/a        n/a       n/a       n/a  10,835.3    f63ecdb+
`spare`_                   ECO, sign-off        +11.1     0          +6.1      0         0    10,835.3    52af6aa
`spare-clean`_             clean, one command   +11.1     0          +6.1      0         0    10,835.3    e263260
=========================  ===================  ========  =========  ========  ========  ===  ==========  =======

.. _stand-in: floorplan.rst
.. _synth-area: synthesis.rst
.. _synth-speed: synthesis.rst
.. _place-202: placement.rst
.. _place-186: placement.rst
.. _trial: trial.rst
.. _run1: run1.rst
.. _run3: run3.rst
.. _run4: run4.rst
.. _clock-trials: clock.rst
.. _run5: run5.rst
.. _hold-reorder: hold.rst
.. _synth-lanes: synthesis.rst
.. _lanes3-first: lanes3.rst
.. _lanes3: lanes3.rst
.. _lanes3-issue: lanes3.rst
.. _run6: run6.rst
.. _run7: run7.rst
.. _run8: run8.rst
.. _release-1.0: release.rst
.. _run9: run9.rst
.. _outline11: outline11.rst
.. _run10: run10.rst
.. _release-1.1: release11.rst
.. _minmax-trials: minmax.rst
.. _minmax: minmax.rst
.. _power-trials: power.rst
.. _power2: power.rst
.. _power3: power.rst
.. _power: power.rst
.. _spare-trials: spare.rst
.. _spare: spare.rst
.. _spare-clean: spare.rst

The hand-off views of the run6 layout and their check are recorded in ``views.rst``.
