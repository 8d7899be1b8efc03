=====================================
Run r01: first route and sign-off
=====================================

1. Run
======

The K = 12 netlist of the placement run (r00) was taken through the clock
trees, global and detailed routing, fill cells and the GDS merge, and the
whole sign-off was run on it. This run set the clock structure that later
runs keep.

2. Clock trees
==============

The tree builder put both trees on BUFx12 cells. Left alone it clocks the
AXI registers far earlier than the core registers, which costs hold buffers
at every path from the AXI slave into the table writer.

::

   [INFO CTS-0901]  Latency 246.1 - 306.1 ps, skew 60.0 ps   (core_clk)
   [INFO CTS-0901]  Latency 73.7 - 75.6 ps, skew 1.9 ps      (axi_clk)
   u_axi_slave.low_data[23] -> u_table_writer.write_data[23]   -108.22 slack (VIOLATED), hold, fast

The SRAM clock pins are now taken off the clock net before the tree is built
and each macro gets a buffer of its own, fed from the core_clk tree net whose
arrival puts it about 40 ps ahead of the registers that drive its inputs.
axi_clk gets a chain of delay buffers at its root until its crossing
registers are clocked with those of core_clk. The table compares the tree
alone with the tree after these steps, on placement estimates at the slow
corner.

=====================================  ===============  ===============
Figure                                 Tree alone       Matched
=====================================  ===============  ===============
Crossing registers, core_clk           263 ps           263 ps
Crossing registers, axi_clk            73 ps            266 ps
Macro lead over its input registers    not clocked      20 to 65 ps
Worst hold, AXI to core, fast          -108 ps          -12 ps
=====================================  ===============  ===============

3. Sign-off
===========

Timing, electrical, clocks, routing, DRC, LVS, equivalence and the gate
simulations passed. Four checks failed on the configuration, not on the
layout.

::

   FAIL  structure    unread_input: axi_araddr[0], axi_araddr[1], axi_awaddr[0], axi_awaddr[1]
   FAIL  crossings    other/rst_core_n: rst_axi_n matches no crossing that an earlier entry has not taken
   ERROR power, ir    power.macro_mw: fakeram_256x64 must be a macro of the layout, with a power above zero
   ERROR record       runs/signoff.csv has no row for dcu

The low address bits are ignored by the interface and register manual
(section 4.1) and are now listed under [[allow]]. Shift mode is not searched
for crossings, so its reset entry matched nothing and was removed. The macro
power of 0 mW was removed: the Liberty view gives each macro 3.09 mW, above
the 3 mW of the drop analysis. With these changes the power and drop checks
gave the figures below.

===============================  =================
Figure                           Value
===============================  =================
Setup slack, func, SS            +37.4 ps
Hold slack, func, FF             +5.9 ps
Global route overflow            0
Router violations, DRC           0, 0
Power, test=workload, TT         47.4 mW
Macro power, 11 macros           34.1 mW
Static drop, VDD and VSS         1.66 %, 1.30 %
===============================  =================

4. Not checked
==============

The record check had no row yet. The read registers of the knot macros were
found outside the channels, which r02 deals with.
