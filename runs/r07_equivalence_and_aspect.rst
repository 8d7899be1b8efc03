===========================================
Run r07: equivalence fault and outline aspect
===========================================

1. Equivalence on a bad netlist
===============================

The CI's equivalence step proves the netlist of global placement equal to the
RTL. It was run twice on a copy of that netlist (commit cfdc8c2, K = 14) with
one cell changed, to see it fail.

=====================================================  =========================  ========
Change in the copy                                     Verdict                    Time
=====================================================  =========================  ========
Port buffer of pix_out_data[3] made an inverter        not equivalent, exit 1     2 min
An XOR inside a bank multiplier made an XNOR           no answer in 900 s         15 min
=====================================================  =========================  ========

The first run named the output (``Found difference for PO: pix_out_data[3]``).
The second ended at its time limit, which the make target takes as a failure,
so neither fault passes. A fault deep in a multiplier tree is left to the
sign-off command's equivalence and RTL checks and to gate-level simulation.

2. Outline aspect
=================

The floorplan check held the aspect between 1.3 and 1.6, which let the
outline of r03 (1.366 : 1) pass. The target is a rectangle of about 3:2, so
the check now allows 1.5 within 5 % and fails on this outline::

   PASS  utilization            55.99 % of the core (target 56 % within 1)
   FAIL  aspect                 1.366 : 1 (target 1.5 within 0.075)

At 56 % of 12,424 um2 of cells and macros the core is 22,186 um2. A 3:2 core
of that area is 182.4 x 121.6 um, and the column of three 42 um group macros
with its halos needs 127.4 um. The utilization target is kept, because die
cost is priced on density, and the aspect stands as an open item in
signoff/pending (floorplan/aspect). With the row removed the check fails the
build, as it did once in this run.
