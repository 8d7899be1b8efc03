=======================================
Run r02: knot read registers in channel
=======================================

1. Cause
========

The placement regions of the bank MACs cover each pair's channel, and
global placement keeps every other cell out of a region. The read and row
registers of the knot store, which the plan puts at the macro pins, were
therefore placed on the far side of their macro, about 20 um from its pins.
A macro clock buffer placed beside the pins was pushed out of the channel in
the same way.

::

   u_knot_store.g_plane[0].g_bank[0].word[0]   PLACED ( 37530 93150 )    pins of K0.0 at x = 57.76 um

2. Fix
======

The registers of each knot bank (u_knot_store.g_plane[z].g_bank[b].*) join
the group of their pair's region, 116 cells a region, and a clock buffer
that is placed inside a region joins its group. The read registers now lie
within 3 um of the pins.

::

   u_knot_store.g_plane[0].g_bank[0].word[0]   PLACED ( 56268 83430 )

3. Figures
==========

Both runs are at K = 12 and were read by sign-off at every corner.

=======================================  ===========  ===========
Figure                                   r01          r02
=======================================  ===========  ===========
Setup slack, func, SS                    +37.4 ps     +25.3 ps
Hold slack, func, FF                     +5.9 ps      +6.0 ps
Hold buffers                             3,684        3,451
Standard-cell area                       5,360 um2    5,317 um2
Macro lead, slow                         28 to 47 ps  29 to 36 ps
Crossing registers apart, slow           20.2 ps      16.0 ps
=======================================  ===========  ===========

The worst setup path in r02 ends at a bank MAC's partial sum
(g_mac[4].u_bank_mac.partial_sum[18]), not on the read path from the macros.
