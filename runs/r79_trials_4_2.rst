=======================================================================
Run r79, trials 1 and 2: the table lock in metal on the 4.1 layout
=======================================================================

1. Starting point
=================

Both trials started from the 4.1 layout rebuilt in the build folder of the
project at eight threads, which ``make layout-digest`` found equal to the
released digest (80,814 instances of 169 masters, 44 layers, 10,652,877
shapes). The patched RTL was synthesized with the released script (35,705
cells against 35,601), and the patch was derived, applied and routed by
``make eco-layout``. The derivation takes about two minutes and the layout
stage one.

.. table:: Trials of the 4.2 change

   ===== ============================================== =============================================================
   Trial Patch                                          Result
   ===== ============================================== =============================================================
   1     10 listed endpoints, 5 as one gate on their    sign-off --only logic, timing and layout: 18 passed, frozen
         released net, 18 spare gates, 1 flop, 56       16 of 16, setup +22.6 ps SS, hold +8.5 ps FF; new paths at
         nets touched (3 as branches of nets held on    FF +10.0 ps; the floorplan check opens five masters' reach;
         M5)                                            bench, power, DRC and LVS not run
   2     the lock's inverter made once (16 spare        whole sign-off with the first version of the bench patch:
         gates, 1 flop, 54 nets touched)                29 passed, record failed (the 2.2 rows of dcu_eco in
                                                        runs/signoff.csv); 62.09 mW; setup +22.6 ps, hold +8.4 ps;
                                                        every own check passed or open as listed
   ===== ============================================== =============================================================

2. Derivation
=============

The first derivations mapped the resynthesized cones onto 65, then 44, 42
and 50 spare gates, up to 71 um from their logic, and took most of the
AO21, OA21 and AO22 of the north-west groups. The gathered address compare
has 26 leaves, beyond the exhaustive comparison of 24, so no existing net
was proven to carry it and its gates were copied. Two changes brought the
patch to 18 gates. Cones beyond 24 leaves now go to z3, which only an
unsat answer counts as equal. An endpoint whose new function equals its
released net while the lock is 0 becomes one gate on that net, the lock
and one or two existing nets, found over every net of the layout (a table
commit is about one pattern in 10,000, below the 64 that a proposed match
needs) and proven by z3. The RTL patch clears table_request on a refused
commit, a state that is clear already, so that its endpoint takes one
gate. In trial 2 the cover makes each gate of one master on the same
inputs once (fresh review, R1), which freed a NAND2x1 and a NOR2x1.

::

   eco_patch: endpoints: 10 listed, 10 of them found changed by the search, 0 on the list alone
   eco_patch: endpoint u_axi_slave.low_valid$_DFFE_PP_/D as one gate on its released net
   eco_patch: cones: 8 copied gates of the resynthesized netlist, 16 spare gates, every root equal for every value of its leaves
   eco_patch: endpoints rewired: 6, revision bits moved: 3, spare gates: 16, spare flops: 1, nets reused: 25

The list check was seen to fail. With axi_bresp[0] left out of
eco/endpoints.txt, the search found it changed (the gathered address is
drawn equal to axi_awaddr in half of the patterns) and the derivation
stopped:

::

   eco_patch: changed endpoints off the list: u_axi_slave.axi_bresp[0]$_DFFE_PP_/D

3. Layout
=========

The first layout stage stopped in the second branch session with a cut
short on V1 of _12882_, a net held on M5 that the first session had given
a branch. The branch ended on its anchor pin, the driver's output, with
the same VIA12 that the released wiring has there, and the splice had kept
both. The splice now drops a branch element that repeats one of the
released wiring, and every session then routed with no violation. No hold
buffer was needed: the new endpoints read 31.7 to 92.7 ps at FF on the
flow's extraction, the scan link into the new flop 18.9 ps.

4. Not run
==========

Trial 1 ran no bench, gate simulation, power, drop, DRC or LVS, since the
bench patch was not in place. Trial 2 ran the first version of the bench
patch; the committed version adds the lock steps and ran lock, design,
bench, coverage and mutants on its own (28 of 30 mutants caught, the two
of 4.1 surviving, control 20 of 20, coverage 100 % of 366 lines and 178
branches). The release run r80 runs it whole.
