========================================
Run r53: release 2.1, sign-off and views
========================================

1. Run
======

Commit 4a4e55c was cloned afresh, with an empty build folder, and built
with ``make signoff SIGNOFF_ARGS=--record`` and ``make handoff`` on eight
threads (16 min 20 s and 4 min 39 s). CI (.ci/run, make test) of the same
commit in a clean clone with an empty HOME passed in 7 min 22 s. The layout
equals that of trial r52 figure for figure: the flow gives the same result
on four and on eight threads, and the trial ran the same sources.

::

   SIGNOFF PASS dcu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: the command and every own check passed
   handoff-selftest: 15 checks failed on their faulty views, as they must
   PASS  pin_table_equal  the pin table, supply straps included, equals that of release 1.1
   PASS  pin_positions  each of 268 signal pins at its position, layer and size in pin_positions.tcl

signoff/pending is empty and tb/pending does not exist. The figures were
recorded in runs/signoff.csv, and an excerpt of the lines and the report's
figures stand in signoff/reports, with the five worst setup paths at SS and
hold paths at FF (``make worst-paths``).

2. Results against release 2.0
==============================

.. table:: Release 2.1 (run r53) against release 2.0 (run r32)

   ================================ ======================== ========================
   Figure                           Run r32                  Run r53
   ================================ ======================== ========================
   setup, func SS / TT / FF         +31.5 / +127.7 / +175.8  +24.2 / +117.9 / +171.3
   hold, func SS / TT / FF          +12.2 / +11.5 / +6.4     +22.1 / +12.3 / +2.9
   setup, shift SS                  +5,741.2                 +5,684.4
   core_clk insertion, SS           227.7 to 264.8 ps        190.5 to 238.3 ps
   core_clk skew, SS / FF           37.1 / 27.4 ps           47.8 / 34.0 ps
   crossing registers apart, SS/FF  2.3 / 6.8 ps             0.7 / 7.6 ps
   macro leads, SS                  21.7 to 52.1 ps          27.6 to 42.8 ps
   power (clock, seq., comb.)       74.16 (6.46, 12.68,      71.68 (4.68, 12.53,
                                    15.97) mW                15.42) mW
   hold buffers                     1,558                    431
   static drop VDD / VSS            2.30 / 1.88 %            2.10 / 1.85 %
   cells placed / logic             38,569 / 35,563          37,917 / 35,596
   utilization, floorplan / routed  60.35 / 62.6 %           60.36 / 62.1 %
   SLVT share                       13.2 %                   11.1 %
   placed timing, SS, repaired      +20.9 ps                 -6.5 ps
   spare groups, tie pairs          none                     37 (444 cells), 8
   ================================ ======================== ========================

The hold buffers by class (``make hold-classes``): input port 126 (358),
functional 94 (605), crossing 153 (478), macro input 28 (55), scan links
19 (33), scan ports 11 (29); 396 of the 431 are delay cells. The tie-pair
check found every revision bit on the tie of its value with the partner
0.16 to 0.49 um away, and the floorplan check every logic cell within
18.0 um of a spare group. Sign-off's constrained check read no register
clock pin without a clock: the 37 spare flip-flops, whose clock is tied,
are not counted as registers. The port arcs of the timing views agreed with
the block within 1.2 ps (setup, SS) and 0.4 ps (hold, FF).

3. What is thin
===============

The worst hold path at FF is +2.9 ps, from the AXI settings registers into
the front end's settings registers (u_axi_slave.log_base[8] to
u_frontend.setting_base[8]), which are crossing registers below the led
input gate and sit 10 ps later than before the lead on their own leaves.
The flow's extraction read 6.0 ps there, so sign-off reads about 3 ps less
than the 7 ps that the trim keeps. The latest core_clk register is 1.7 ps
inside the 240 ps aim. Placed timing after the placement repair fell from
+20.9 to -6.5 ps (one endpoint) with the new netlist, inside the -40 ps
aim, and the repair after the tree closes it.

Not run: the formal proofs (``make proofs``, run r34, on sources whose
front end and queue are unchanged since), the drop by one assumption at a
time (``make drop-compare``) and the 1.x and 2.0 sign-off on their own
commits.
