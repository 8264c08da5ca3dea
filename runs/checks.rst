Own checks on bad inputs
========================

Each of the project's own layout checks was run once on an input that it must reject, and failed as it must.
The databases came from the trial run (``trial.rst``).

=========================  ==========================================================  =========================
check                      bad input                                                   result
=========================  ==========================================================  =========================
``check_clock.tcl``        the trial's clock tree, before ``cfg_clk`` got its delay     FAIL on skew at FF and on
                                                                                       the trees at SS and FF
``check_layout.tcl``       ``tests/cases/layout_signal_on_m8.def``, a net routed on M8   FAIL on signal layers
``check_floorplan.tcl``    the trial's placement, with the ``SI`` pin of               FAIL on chains
                           ``intake/buffer_color[0][0]`` cut from its chain
``check_floorplan.tcl``    the trial's placement, filled to 50.7% of the free area      FAIL on utilization
``tests/scan/run.sh``      every run gives chain 0 one flop less than the stitch wrote   must print
                                                                                       ``SCAN FAIL``, else the
                                                                                       script fails
=========================  ==========================================================  =========================

The lines were::

   FAIL  signal layers: segments by layer: M8 1 quad_valid on M8
   FAIL  chains: lengths 1612 1612 1612 1612 1611 1611 1611, 1444 scan flops on no chain, 0 on two {chain 1 forks or stops after 168 flops: }
   FAIL  utilization: 50.7% of 23990 um2 free (target 48% within 2 points)

The scan shift simulation repeats its bad-input run every time it runs, so its record is with the final run.
