Floorplan and grid on a stand-in netlist
========================================

The floorplan, pin regions, power grid and flow checks were first built on a stand-in netlist with the
slice's top ports, eight ``fakeram_256x64`` banks and about 1,500 port and bank registers, on the first
outline of 165 x 150 um. It reached global placement and the early sign-off run.

Bank channels and halos
-----------------------

A bank has its 139 signal pins on one 42 um edge, on M4 at a pitch of 0.288 um: 64 read data, 64 write data,
eight address bits, ``ce_in``, ``we_in`` and ``clk``. Each channel serves the two banks of one pixel, so 256
data wires leave it towards the middle band. M3, M5 and M7 offer 64 vertical tracks per micron. With half of
them left to through-routes after cell wiring and the M5 straps, a 12 um channel carries the 256 wires at about
70% of that share. Its 7.7 um of rows between the halos hold the bank address registers and the bank clock
gate (about 40 cells a bank).

The side halo of 2.16 um (40 sites) gives the pins room to turn from M4 to M3 or M5 ahead of the first row. The
halo of 1.08 um (four rows) on the edges towards the middle band carries no pins and only keeps the rows clear
of the bank edge. The bank rows are flush with the core edges, so no short rows are left outside them.

Macro snapping
--------------

``place_macro`` moves a macro so that its M4 pins sit on tracks. With the core top at 148.77 um the north
row moved up by 0.03 um and left the core, which the floorplan check reported::

   [WARNING FLW-0206] g_bank\[0\].u_bank/u_ram lies outside the core

The pins of an unflipped bank are on track when its bottom edge is a multiple of 0.048 um. The core top was
moved to a row boundary that meets this (149.04 um), so the north row is flush with the core edge and on
track. The south row, flipped about x, is on track at the core bottom of 1.08 um.

Supplies of port buffers
------------------------

The flow buffers the ports at global placement and connects the new cells to the supplies only later. The
check after global placement failed on every port buffer::

   [WARNING FLW-0209] input307/VDD is not on a POWER net

The placement hook now runs ``global_connect`` before it checks, so new cells are joined by the rules that the
grid script stored.

Keep-outs at global placement
-----------------------------

Rows are cut around the banks only at tap insertion, so the global placer put 406 cells inside the bank halos.
The macro script now also places a hard blockage over each halo.

Ports without a budget
----------------------

The early run failed ``sdc`` on the clocks, resets and test ports, whose driver and load the specification's
limits do not name, and on every port in shift mode::

   fail driver/func: cfg_clk, cfg_rst_n, core_clk and 1 more: driven by BUFx2_ASAP7_75t_R, and no [[timing.port]] gives its driver

The sign-off configuration now gives those ports the same driver and load. In shift every port carries half
the 10 ns period as its budget, and in function the scan and test ports carry half the core clock period.

Results
-------

=====================  ==========  ==========
item                   before      after
=====================  ==========  ==========
floorplan check        5 faults    clean
placement check        failed      clean
early sign-off         FAIL (sdc)  PARTIAL
=====================  ==========  ==========

Timing was not judged on the stand-in netlist.
