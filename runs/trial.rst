First pass to global routing
============================

The RTL of commit 7c702c5 was taken with scan, the clock tree and the after-tree timing repair through global
routing on the outline of 186.41 x 171.6 um (flow files as in the commit that adds this record, except the
changes named under Fixes). Eight threads were used. The run decided the frozen outline and three changes to
the flow.

=================================  ==================  ================  ================
figure                             detailed placement  clock tree        global route
=================================  ==================  ================  ================
worst setup slack, ps (SS)         +31.5               +0.9              -5.5
TNS, ps                            0                   0                 -130.2
worst hold slack, ps (FF)          n/a                 +11.2             met (0 paths)
routing overflow                   385 tiles (GPL)     n/a               0
standard cells                     88,819              102,103           102,641
=================================  ==================  ================  ================

Synthesis gave 92,487 cells and 11,442.7 um2 of standard cells. The scan swap rebuilt 12,893 flops as
``SDFHx*`` and left 10 reset synchronizer flops plain. The stitch made eight chains of 1,611 and 1,612 flops
with one lockup latch, in chain 7 ahead of ``regs/slot_ctrl[52]``. Leaving ``scan_en`` free in the flow removed
the slew violations of the earlier placement: repair found 15 and left one.

Global routing put 45.8% of M2 and 42.5% of M3 in use, 22.7% of M4 and under 17% above, with no overflow::

   M2              652267        298663           45.79%             0 /  0 /  0
   M3              905483        384496           42.46%             0 /  0 /  0
   M7              588304         21454            3.65%             0 /  0 /  0

Diagnosis
---------

Every setup miss at global routing ends on a flop's ``SE`` pin and starts at ``scan_en``::

   Startpoint: scan_en (input port clocked by core_clk)
   Endpoint: regs/slot_const[34]$_SDFFE_PN0P_
                                    -5.46   slack (VIOLATED)

The flow leaves ``scan_en`` free so that shift paths get hold repair, and so it also timed ``scan_en`` at the
core clock period, which no mode does. The worst functional path had +13.9 ps at detailed placement.

The clock tree was read at its sinks with placement parasitics (``scripts/check_clock.tcl``):

=================================  ==============  ==============  ========
figure                             SS              FF              target
=================================  ==============  ==============  ========
``core_clk`` skew                  49.3 ps         51.0 ps         60 / 40
``core_clk`` insertion             368.6-417.9     198.6-249.6     400 / 250
``cfg_clk`` middle from core_clk   233.0 ps        138.5 ps        30 / 20
=================================  ==============  ==============  ========

The ``cfg_clk`` tree has 703 sinks and is three levels deep, so it reaches them 233 ps before the
``core_clk`` tree reaches its own. Paths between the domains carry that skew. The tree builder also put the
twelve clock gates on a tree of their own and balanced the register tree to it with two delay buffers at the
root. Hold repair added 1,100 buffers.

The placed standard cells filled 50.7% of the free area, against 48% at synthesis, because scan flops and
repair buffers add area after the outline is sized. The chain trace of the floorplan check failed on its own
error: it did not follow the port buffers that the flow adds at ``scan_in``.

Fixes
-----

- The RTL is frozen and the outline is sized from this run's placed standard-cell area (12,168.5 um2), to
  192.024 x 173.88 um. The derivation is in the specification's outline section.
- ``cfg_clk`` gets delay buffers at its root after the tree (``flow/clock_tree_after.tcl``). On this run's
  tree, 14 ``BUFx4f`` stages of 17.8 ps each brought the middles within 0.1 ps at SS.
- With ``scan_en`` free, its paths to ``SE`` pins are timed for hold only in the flow's constraints. A first
  try gave them the shift period by a multicycle of 9 for setup and 8 for hold, which for paths into
  ``cfg_clk`` flops put the hold check eight ``core_clk`` cycles late (-8,702.9 ps at placement), because a
  hold multiplier counts launch cycles. That run was stopped before the tree was built.
- Global routing keeps more of M2 and M3 for pin access (adjustments 0.45 and 0.35, 0.2 above).
- The chain trace follows buffers and inverters.

Not checked
-----------

Detailed routing was not run on this outline. Skew and insertion were read with placement parasitics only.
