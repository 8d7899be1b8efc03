=================
RTL freeze of dcu
=================

1. Freeze
=========

The RTL is frozen at commit af72274, with the knot width at 14. The first
full pass through routing and sign-off (runs r03 to r05) called for no RTL
change: setup and hold met at every corner, and the bench, coverage and
mutant checks passed. Any later change to rtl/ needs a reason from a report,
a review or a failing test, and is recorded here.

2. Outline from the frozen netlist
==================================

The frozen netlist has 4,699 um2 of standard cells and 7,725 um2 of macros.
The table gives the outline that 56 % utilization gives at 3:2 and the one
that the floorplan uses.

==========================  =========================  =========================
Figure                      3:2 at 56 %                Floorplan
==========================  =========================  =========================
Core                        182.43 x 121.62 um         174.096 x 127.440 um
Core area                   22,187 um2                 22,187 um2
Die, core inset 2.16 um     186.75 x 125.94 um         178.416 x 131.760 um
Die area                    23,519 um2                 23,508 um2
Aspect                      1.5 : 1                    1.366 : 1
==========================  =========================  =========================

The 3:2 core is 5.8 um lower than the column of the three group macros
(127.44 um with their spacing), so it cannot hold the floorplan of the
specification. The floorplan keeps 56 % and lets the column set the height.
The die area differs by 11 um2. The aspect stands open in signoff/pending.

3. Coverage
===========

From the freeze on, CI runs the coverage check with the bench. It reported
100 % of the RTL's lines (346) and branches (166) at commit 3414672.
