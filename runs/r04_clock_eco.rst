==================================
Run r04: clock trim on the routes
==================================

1. Cause
========

The axi_clk delay chain and the macro clock taps are chosen after the tree
is built, on placement estimates. Extraction of the routed layout at K = 14
read the long core_clk trunks about 20 ps earlier than those estimates, and
the chain, which is mostly cell delay, as estimated. The project's clock
check then failed on the crossing registers and on one macro.

::

   FAIL  crossing/slow      core_clk 253.8 ps, axi_clk 289.0 ps, apart -35.3 (limit 20.0)
   PASS  crossing/fast      core_clk 159.1 ps, axi_clk 168.7 ps, apart -9.6 (limit 20.0)
   FAIL  macro_lead/slow    11 macros clocked 29.2 to 62.5 ps ahead of their input registers (limits 20 to 60)

2. Fix
======

A scripted ECO stage (flow/eco.tcl, make eco) now runs on the filled route.
It extracts the layout, measures the crossing registers at both corners and
the lead of every macro, and then takes buffers out of the chain or adds
them, so that the larger gap of the two corners is least. A macro whose lead
lies outside 25 to 55 ps moves its buffer to another tap net within 30 um,
or gets a BUFx2 in front of its buffer where no tap serves. Only the changed
nets are routed again. The stage ends with fill cells and the grid
connections, and finishing reads its result.

::

   eco: slow, crossing registers core_clk 253.8 ps, axi_clk 288.9 ps, apart -35.2; chain of 9, 24.7 ps a buffer
   eco: fast, crossing registers core_clk 159.1 ps, axi_clk 168.5 ps, apart -9.4; chain of 9, 14.3 ps a buffer
   eco: +1 buffers off the axi_clk chain, for at most 10.5 ps apart
   eco: u_group_lookup.g_macro\[0\].u_sram.u_macro lead 62.5 ps; no tap net within 30 um serves, so a buffer goes in front of its own

3. Figures
==========

The table gives the project's clock check before and after the ECO, on the
flow's own extraction.

======================================  ===============  ===============
Figure                                  Before           After
======================================  ===============  ===============
Crossing registers apart, slow          -35.3 ps         -9.4 ps
Crossing registers apart, fast          -9.6 ps          +5.5 ps
Macro lead, slow                        29.2 to 62.5 ps  29.6 to 49.0 ps
core_clk skew, slow                     51.7 ps          51.0 ps
Router violations after the ECO         0                0
ECO run time                            6 s
======================================  ===============  ===============

The first sign-off of this layout failed to read the netlist, because the
new buffer and its net had the same name. They now differ (_delay and
_delay_net).
