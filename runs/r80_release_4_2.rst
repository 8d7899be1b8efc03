===============================================================
Run r80: release 4.2
===============================================================

1. Release run
==============

Run r80 is a clean ``make signoff SIGNOFF_ARGS=--record``, ``make
handoff`` and ``make PRODUCT=dcu_m128 handoff`` of commit d4f6a37 in a
fresh clone beside the project, with an empty build folder, on eight
threads. ``make signoff`` built the 4.1 layout of dcu, held it to its
released digest and signed it off, then synthesized the patched copy,
derived the patch, built the ECO layout on the routed 4.1 database and
signed it off as dcu_eco, and last built dcu_m128, held it to its 4.0
digest and signed it off. It took 116 min 39 s, and the two hand-offs 10 min 48 s and 7 min 3 s. It gave

::

   PASS  layout/digest  layout equal to dcu_4_1_layout.json (run r78, commit 99d31e0), 133 s
   SIGNOFF PASS dcu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: the command and every own check passed
   SIGNOFF PASS dcu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   OPEN  dcu_eco/floorplan: spare_reach/AO21x1,spare_reach/AO22x1,spare_reach/INVx1,spare_reach/OA21x2,spare_reach/SDFHx1 listed in signoff/pending
   signoff-eco: the command passed, own checks open: eco-floorplan-final (signoff/pending)
   PASS  layout/digest  layout equal to dcu_m128_4_0_layout.json (run r76, commit 3529c23), 152 s
   SIGNOFF PASS dcu_m128: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: the command passed, own checks open: clock-tree route-overflow (signoff/pending)

The sign-off excerpts are signoff/reports/dcu_signoff_r80.txt,
dcu_eco_signoff_r80.txt and dcu_m128_signoff_r80.txt, with the five worst
setup (SS) and hold (FF) paths of the 4.2 layout in
dcu_eco_worst_paths_r80.txt (``make BUILD_NAME=dcu_eco worst-paths`` on the
clone's build) and the report's figures, frozen items and goals in
dcu_eco_report_excerpt.json. runs/signoff.csv holds the recorded figures of
the three configurations, and signoff/released/dcu_4_2_layout.json the
digest of the 4.2 layout for a later change, written by
flow/layout_digest.py from the clone's ECO layout.

2. The change
=============

The patch was derived as in trial 2 of run r79: 10 listed endpoints, all
found changed by the search, 6 rewired, 1 new register and 3 revision
bits on their tie partners; 16 spare gates and 1 spare flop from groups
1_4, 0_4, 1_3, 0_3 and 2_4, 1.3 to 37.2 um from their logic; 54 nets
touched, 51 routed again on M1 to M4 and 3 (_12882_, _13103_, net1206)
kept on M5 with a branch. No hold buffer was needed. The frozen table read
0 changes on every kept item, with the four cell figures at 0 and 51 nets
rerouted.

.. table:: dcu 4.1 and 4.2 in run r80

   ============================== ================== ==================
   Item                           dcu 4.1 (rebuilt)  dcu 4.2 (ECO)
   ============================== ================== ==================
   setup, SS                      +22.6 ps           +22.6 ps
   hold, FF                       +8.5 ps            +8.4 ps
   power                          62.08 mW           62.09 mW
   drop, VDD / VSS                0.92 / 1.08 %      0.92 / 1.08 %
   latest core_clk register, SS   223.0 ps           223.1 ps
   macro leads, SS                22.7 to 36.5 ps    21.8 to 36.8 ps
   crossing registers apart       6.4 SS, 3.0 FF     6.3 SS, 3.1 FF
   flip-flops, chain 15           5,827, 185         5,828, 186
   spares, groups                 420, 35            403, 35
   revision                       0x03               0x04
   ============================== ================== ==================

The paths that the change feeds (61 endpoints) read +10.0 ps of hold at FF
in both modes and +148.6 ps of setup at SS on sign-off's parasitics. The
new flop's data input has +93.1 ps of hold, its scan input +18.7 ps and
the scan input that it drives +35.1 ps. The worst hold of the block stays
on the gathered low half into the table writer, 0.1 ps thinner than in
4.1.

3. Hand-off
===========

``make handoff`` ran ``make eco-handoff``: the views of the 4.2 layout
(dcu_eco.gds, .lef, .v, .spef, the two SDC files and the three timing
views) were read back by every check, with port arcs within 1.0 ps for
setup at SS and 0.2 ps for hold at FF, and the self-test caught all 15
faulty views. The pins stand at their 3.0 positions in the 1.1 order, and
the changed GDS layers are 19, 20, 21, 25, 30, 35 and 40, none at V4 or
above:

::

   PASS  handoff/port_arcs  16 setup arcs of dcu_eco_SS.lib within 1.5 ps of the block's report
   PASS  handoff/port_arcs  16 hold arcs of dcu_eco_FF.lib within 1.5 ps of the block's report
   PASS  pin_positions  each of 268 signal pins at its position, layer and size in pin_positions_3_0.tcl
   PASS  masks  GDS layers changed from the released layout: 19/0 20/0 21/0 25/0 30/0 35/0 40/0

The masks check prints the digest comparison that it reads, whose
geometry line fails by design: the change must differ from 4.1 in those
seven layers and in no other. The derivative's views are byte-equal to
those of run r78, but the GDS, whose bytes hold the write date.

4. Not run
==========

The proofs of the two surviving mutants were not run again on the patched
copy. The DRC deck ran on 44 of the 216 windows of each layout.
