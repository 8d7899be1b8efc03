=================================
Run s01: knot width at synthesis
=================================

1. Cause
========

The knot width K is the one sizing parameter of the design, planned at 12
bits and allowed from 10 to 14 at the same rate. It is set to the width
whose first full synthesis comes nearest the planned 52,000 cells.

2. Runs
=======

Both runs used the RTL of commit af72274 with only the parameter changed,
and the synthesis script of that commit at the slow corner, with the flow's
constraints, 8 threads, and LVT and SLVT cells. The count is of the
synthesized netlist, the eleven macros included, before scan, clock tree and
repair.

=========================  ============  ============
Figure                     K = 12        K = 14
=========================  ============  ============
Cells                      30,018        32,465
Buffers                    1             1
Tie cells                  25            25
Cells without both         29,992        32,439
Flip-flops                 4,645         4,847
Clock gates                89            89
Cell area, macros apart    4,208 um2     4,542 um2
=========================  ============  ============

3. Decision
===========

K = 14 is nearest the planned count and is used from commit af72274. The
design is still about 20,000 cells below the plan at the widest knot. The
plan's estimate assumed a larger datapath; the bank units here form only
three of the four amplitude products, because the four weights add up to
exactly 8192, and the weight generator works on 13-bit fractions. No logic
was added to reach the planned size.
