=====================================
Run r10: timing of the placed design
=====================================

1. Figures
==========

The layout of run r09 (commit b955fd2, K = 14) was timed at each stage at
the slow corner in mode func, with scan flops, clock gates, derates and
uncertainty, on the flow's own estimates. Placement has ideal clocks and no
setup repair, which first runs after the clock tree.

======================================  ===========  ============  ==========
Stage                                   Setup WNS    Setup TNS     Hold WNS
======================================  ===========  ============  ==========
Global placement                        -398.6 ps    -4,911 ps     -14.5 ps
Placement, repaired and legalized       -143.5 ps    -9,734 ps     -13.2 ps
Clock tree, before repair               -211.8 ps    -25,566 ps    .
Clock tree, after repair                +14.5 ps     0             .
Routed, sign-off                        +19.4 ps     0             +9.2 ps
======================================  ===========  ============  ==========

At K = 12 global placement had read -61.2 ps (run r00).

2. Paths
========

Every placed path over 5 % of the period ends at the first amplitude
multiplier stage of a bank unit (amplitude_kept), and starts at the
amplitude weights of the weight generator, which fan out to all eight banks.

::

   g_mac[5].u_bank_mac.amplitude_kept[9]$_DFF_P_/D   required 844.73   arrival 988.23   slack -143.50
   g_mac[5].u_bank_mac.amplitude_kept[15]$_DFF_P_/D  required 844.83   arrival 986.92   slack -142.08

3. Outcome
==========

Repair after the clock tree closes these paths by buffering the weight nets
and sizing the Booth selects, with 0.6 % more area, and the routed layout
meets setup by 19.4 ps at sign-off. The placed figure misses the aim of 5 %
of the period (-45 ps) by 98 ps. The RTL was not changed for it, because the
routed design meets every timing check. A copy of the amplitude weights for
each pair of planes would shorten these nets, should a later change of the
RTL be needed.
