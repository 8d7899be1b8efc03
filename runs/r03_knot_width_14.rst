=====================================
Run r03: knot width 14 and pin window
=====================================

1. Outline
==========

The RTL moved to K = 14. Synthesis gave 32,465 cells and 4,699 um2 of cell
area. The outline rule of the plan (56 % of cells and macros over the core,
height set by the column of three group macros) gives a core of
174.096 x 127.440 um, 1.37 : 1, which flow/config.mk now holds.

2. Congestion at the north edge
===============================

The first global route of the new outline left overflow. The congestion map
placed all of it in the 2 um strip above knot macro K0.0 and over the macro
itself on M6.

::

   [INFO GRT-9010] 60 gcell edges exceed the adjusted capacity by 62 tracks
   Total          2693897        535059           19.86%             4 /  0 / 62
   [INFO GRT-9011] Tightest area (45.6, 120.8) (47.9, 123.1) um: 106% of what detailed routing can fill
   srcs: net:axi_araddr[12] net:axi_awaddr[10] ... net:clk_axi net:rst_axi_n net:scan_in[4]   (y = 130.0 to 131.7 um)

The north pins stood at x = 10 to 60 um, a range drawn for the planned
198 um core, in which the knot macros start at 60 um. In the narrower core
K0.0 starts at 45.4 um and G0 ends at 18.9 um, so a third of the 152 north
pins stood over a macro and left along the die edge. The pin script now
finds the widest stretch of the north edge between x = 10 and 60 um that no
macro (with its halo) covers, 20.88 to 43.36 um here, above the AXI slave.
The floorplan check holds north pins clear of every macro along that edge.

3. Figures
==========

The table gives the global route before and after the change.

===============================  ===============  ===============
Figure                           Pins 10 to 60    Pins in window
===============================  ===============  ===============
Global route overflow            62 tracks        0
Tightest gcell                   106 %            95 %
Router violations                0                0
===============================  ===============  ===============

4. Clock trees at K = 14
========================

The core_clk tree came out with 72 ps of skew before repair (CTS-0912),
against 49 to 60 ps at K = 12, and a -max_skew of 45 ps in place of 30 ps
built the same tree. Hold repair then added 3,542 buffers after the tree and
1,567 at global route, most of them on the scan paths (QN to SI) between
registers of different leaf clusters. Sign-off on this layout passed slack,
electrical and clocks, with +19.5 ps of setup at SS and +8.6 ps of hold at
FF. The project's clock check failed on the routed layout, as r04 records.
