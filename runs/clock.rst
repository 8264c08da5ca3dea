Clock skew at FF
================

The ``core_clk`` skew of run4 is 45.3 ps at FF against the specification's 40 ps. The arrivals below were
read from the run4 layout with its extracted parasitics (``scripts/clock_arrivals.tcl`` at each corner,
compared by ``scripts/clock_stages.py``), grouped by the branch of the tree that clocks each sink.

=====================  ======  ================  ================
branch                 sinks   FF, ps            SS, ps
=====================  ======  ================  ================
free register tree     8,340   191.8 to 228.1    339.7 to 380.2
behind the lane gates  3,860   201.2 to 233.2    355.6 to 391.6
SRAM clock pins        8       187.9 to 199.1    356.8 to 376.0
``cfg_clk``            703     217.3 to 224.9    388.6 to 396.5
=====================  ======  ================  ================

The registers alone spread over 41.4 ps at FF, so a later SRAM clock would not meet 40 ps by itself. The latest
registers sit in lane 0, behind four branch nets of its gated tree that each drive 10 to 19 leaf buffers. The
widest of them (``clknet_2_2_0`` of lane 0) carries 48 um of M4 and 46 um of M5 to 19 loads, which see 13 to
36 ps of wire delay at FF. The tree builder judged these nets with placement parasitics, which put all 19 loads
within 1 ps. Between its estimate and the extraction, single sinks moved by -22 to +17 ps.

A global route of the tree stage's database, with the flow's layer settings and ``estimate_parasitics
-global_routing`` (``ROP_SPEF=global`` in ``scripts/clock_arrivals.tcl``), showed 14 to 36 ps within that net
and a spread of 48.7 ps at FF, against 45.3 ps extracted. Tree changes were judged that way.

Trials
------

Each trial rebuilt the tree from the run4 placement with the flow of commit cf1ff82 and one change in the
tree builder's sink clustering, and was routed globally for the figures at FF. Slack and hold buffers are
those of the tree stage.

===============================  ================  ==========  ==============  =========  ========  ============
tree                             clusters          FF spread   registers only  setup ps   hold ps   hold buffers
===============================  ================  ==========  ==============  =========  ========  ============
run4 (size and diameter free)    461 and 53 to 57  48.7        38.8            +15.8      +12.8     8,092
20 sinks within 30 um            426 and 49 to 52  68.5        63.2            +10.3      +14.8     9,042
10 sinks                         837 and 97        74.0        61.5            +10.3      +12.7     9,114
===============================  ================  ==========  ==============  =========  ========  ============

Clusters are those of the free register tree and of each lane's gated tree. Both settings made the late end
of the register trees later, and the flow keeps the builder's own choice of cluster size and diameter. The
causes left are the lane trees' wide branch nets and the SRAM pins, 4 ps ahead of the earliest register at
FF. Neither was changed in these trials, and no trial was taken through detailed routing.
