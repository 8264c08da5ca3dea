First synthesis and the outline
===============================

The first synthesis of the integrated RTL (``LANES`` = 4) ran with LVT then SLVT, the slow corner, hierarchy
kept down to the smallest module, no adder map, ``-noabc`` and ABC's area script (``ABC_AREA = 1``).
``DFFHQx4`` was excluded on make's command line.

Area by unit
------------

Cells and area are those of the Yosys report (``synth_stat.txt``), summed over the instances of each module.
The share is of the standard-cell area, without the SRAMs (5,503.8 um2).

==================  =========  =======  =========  =====
module              instances  cells    area um2   share
==================  =========  =======  =========  =====
rop_fma             4          42,673   4,617.2    31.6%
rop_issue           1          34,212   3,797.8    26.0%
rop_intake          1          16,883   2,195.3    15.0%
rop_operand_net     1          13,302   1,354.9    9.3%
rop_factor          1          6,818    748.2      5.1%
rop_lane            4          4,316    691.4      4.7%
rop_regs            1          4,980    598.2      4.1%
rop_tile            1          4,342    549.8      3.8%
rop_bank            8          320      45.5       0.3%
rop_reset_sync      2          22       4.3        0.0%
rop_clock_gate      12         12       3.1        0.0%
rop_slice           1          9        0.6        0.0%
total                          127,889  14,606.4
==================  =========  =======  =========  =====

SLVT cells were 19.8% of the total (25,272 of 127,889), inside the specification's 25%. The count is 2.5
times the planned 52,000 cells. The issue unit alone is a quarter of the area, and the lanes, operand network
and factor stage together are 51%, where the plan expected about two thirds.

ABC script
----------

ORFS's area script maps for delay. With the speed script (``ABC_AREA = 0``) the same RTL gave 8% fewer cells
and 5% less area, so the speed script was kept.

===============  =========  =========  ======
ABC script       cells      area um2   SLVT
===============  =========  =========  ======
area             127,889    14,606.4   19.8%
speed            117,545    13,861.1   19.1%
===============  =========  =========  ======

Two later changes of the RTL (a hand-built multiplier in ``rop_fma`` and an issue queue of eight entries) brought
the netlist that was placed to 93,035 cells and 11,515.0 um2, with 19.7% SLVT.

==================  =========  =======  =========  =====
module              instances  cells    area um2   share
==================  =========  =======  =========  =====
rop_fma             4          29,116   3,560.5    30.9%
rop_intake          1          18,309   2,352.5    20.4%
rop_issue           1          15,109   1,954.7    17.0%
rop_operand_net     1          9,790    1,026.7    8.9%
rop_factor          1          6,007    725.9      6.3%
rop_lane            4          4,348    686.4      6.0%
rop_regs            1          5,249    596.9      5.2%
rop_tile            1          4,740    560.0      4.9%
rop_bank            8          320      43.3       0.4%
total                          93,035   11,515.0
==================  =========  =======  =========  =====

Outline
-------

At the first outline of 165 x 150 um the free core area (the core less the banks and their halos, 7,251 um2)
is 16,850 um2, which the first netlist would fill to 87%. The outline is therefore sized to the specification's
48% from the synthesized area A:

- free area A / 0.48, core area the free area plus 7,251 um2;
- an aspect of 1.1, rounded to whole rows (0.27 um) and sites (0.054 um);
- the core top on a row edge whose distance to the north bank row is a multiple of the M4 pitch (0.048 um), so
  the north banks are flush with it and on track, which holds for every row count of 4 modulo 8.

==============  =========  =================  ====================  ==================
netlist         A um2      free area um2      core um               die um
==============  =========  =================  ====================  ==================
speed script    13,861.1   28,877             200.34 x 180.36       202.5 x 182.4
placed RTL      11,515.0   23,990             184.25 x 169.56       186.41 x 171.6
==============  =========  =================  ====================  ==================

The die in use is 186.41 x 171.6 um (aspect 1.086). The outline follows the RTL until the RTL is frozen, and is
fixed from then on. The widths that are not derived from area stay: the intake strip of 30 um, the bank channel
of 12 um and the east strip of 30 um. What is left of the width goes to the gap between the bank pairs at the
centre of each row, which joins the middle band above and below the lanes (33 um on the placed outline).

Lane count
----------

The frozen RTL of commit 4550c77 was synthesized at ``LANES`` 3, 4 and 5 with the flow's own settings (those
above, ``ABC_AREA = 0``), each in a checkout of commit 08e447f with only ``LANES`` changed. The LANES 4 netlist
is that of run5. The tables were made by ``scripts/unit_area.py`` from each run's ``synth_stat.txt``, and cells
and area leave out the SRAMs.

LANES 3:

==================  =========  =======  =========  =====
module              instances  cells    area um2   share
==================  =========  =======  =========  =====
rop_issue           1          25,868   3,057.0    27.3%
rop_fma             3          22,155   2,697.8    24.1%
rop_intake          1          18,318   2,353.6    21.0%
rop_factor          1          6,103    736.8      6.6%
rop_operand_net     1          6,770    725.5      6.5%
rop_tile            1          4,740    560.1      5.0%
rop_lane            3          3,261    515.0      4.6%
rop_regs            1          4,278    514.6      4.6%
rop_bank            8          320      43.3       0.4%
rop_reset_sync      2          26       4.4        0.0%
rop_clock_gate      11         11       2.9        0.0%
rop_slice           1          9        0.6        0.0%
total                          91,859   11,211.7
==================  =========  =======  =========  =====

LANES 4:

==================  =========  =======  =========  =====
module              instances  cells    area um2   share
==================  =========  =======  =========  =====
rop_fma             4          29,156   3,552.9    31.1%
rop_intake          1          18,309   2,352.5    20.6%
rop_issue           1          15,024   1,948.6    17.1%
rop_operand_net     1          9,785    1,020.9    8.9%
rop_factor          1          6,053    727.1      6.4%
rop_lane            4          4,347    687.6      6.0%
rop_tile            1          4,740    560.1      4.9%
rop_regs            1          4,278    514.6      4.5%
rop_bank            8          320      43.3       0.4%
rop_reset_sync      2          26       4.4        0.0%
rop_clock_gate      12         12       3.1        0.0%
rop_slice           1          9        0.6        0.0%
total                          92,059   11,415.8
==================  =========  =======  =========  =====

LANES 5:

==================  =========  =======  =========  =====
module              instances  cells    area um2   share
==================  =========  =======  =========  =====
rop_issue           1          61,646   6,883.1    39.0%
rop_fma             5          36,121   4,429.0    25.1%
rop_intake          1          18,344   2,356.1    13.4%
rop_operand_net     1          11,622   1,271.2    7.2%
rop_lane            5          5,435    856.7      4.9%
rop_factor          1          5,891    711.7      4.0%
rop_tile            1          4,740    560.1      3.2%
rop_regs            1          4,278    514.6      2.9%
rop_bank            8          320      43.3       0.2%
rop_reset_sync      2          26       4.4        0.0%
rop_clock_gate      13         13       3.4        0.0%
rop_slice           1          9        0.6        0.0%
total                          148,445  17,634.1
==================  =========  =======  =========  =====

===========  =======  =========  ======  =====================
LANES        cells    area um2   SLVT    flops and latches
===========  =======  =========  ======  =====================
3            91,859   11,211.7   17.1%   12,643
4            92,059   11,415.8   19.7%   12,928
5            148,445  17,634.1   18.3%   not counted
===========  =======  =========  ======  =====================

One lane with its FMA is about 8,400 cells, but the issue unit does not shrink with the lanes. With three or
five lanes the channels of a pixel rotate over the lanes and a pixel can span two issue cycles, so job packing,
the split-word write selects and the ``hold2_q`` forwarding add 10,844 cells and 700 flops to ``rop_issue`` at
LANES 3. At LANES 5 the issue queue also doubles to eight entries, and ``rop_issue`` grows to 61,646 cells. The
operand network follows the lane count at all three sizes.

LANES 3 is nearest the planned 52,000 cells, by 200 cells (0.2%) ahead of LANES 4, and is taken. Its peak rate is
3/8 pixel a cycle, and the throughput goal is measured against that peak.

After the freeze at LANES 3, three timing changes to ``rop_issue`` (``lanes3.rst``) took the issue unit to
21,963 cells (2,706.0 um2) and the block to 87,604 cells and 10,819.4 um2 at LANES 3.
