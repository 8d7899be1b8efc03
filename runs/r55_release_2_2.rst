=====================================
Run r55: release run of revision 2.2
=====================================

1. Run
======

Commit a855bef was cloned afresh into an empty build folder and built with
``make signoff SIGNOFF_ARGS=--record`` and then ``make handoff``, on eight
threads, with a CI run of the same commit sharing the machine for its first
15 minutes. ``make signoff`` rebuilt the 2.1 layout and signed it off as
dcu, compared it with the digest of the released 2.1 layout, built the 2.2
layout from it and signed that off as dcu_eco, each with its own checks.
It took 50 min 1 s and ``make handoff`` 6 min 49 s. Both passed.

::

   SIGNOFF PASS dcu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: the command and every own check passed
   PASS  layout/instances  90860 instances of 164 masters equal
   PASS  layout/geometry  44 layers, 12099349 flat shapes and texts equal
   PASS  layout/digest  layout equal to dcu_2_1_layout.json (run r53, commit 4a4e55c), 141 s
   SIGNOFF PASS dcu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   signoff-eco: the command and every own check passed

The rebuilt 2.1 layout gave every figure of run r53 again (setup +24.2 ps
at SS, hold +2.9 ps at FF, 71.68 mW, drop 2.10 % and 1.85 %), and its DEF
and geometry equal the digest written from r53's layout.

2. The change
=============

The patch and the stage ran as in run r54c and gave the same layout: 5
changed endpoints, 11 spare gates and 2 spare flip-flops, revision bit 0 on
its TIEHI, and in the third pass of the stage two spare buffers on the new
crossing (flow's extraction: -3.1 ps with none, +9.9 ps with one and
+23.3 ps with two). The 73 registers on the touched nets kept at least
6.8 ps of hold on the flow's extraction, and the database came back with
dont_touch on 742 cells and 266 nets (755 and 266 in 2.1, less the 13
taken gates and buffers). The release notes list the taken spares.

The touched nets are given below with the layers of their new wiring, as
the router gave them. Branches were routed from each new pin to the
nearest old pin of a net wired above M4, whose wiring stayed as it was.

.. table:: Touched nets, run r55

   ============================== ======= ========= ========== ======================
   Net                            Routing Terminals Length, um Layers
   ============================== ======= ========= ========== ======================
   clknet_leaf_77_clk_core        branch  2         6.76       M1-M4, V1-V3
   net1271 (scan enable)          branch  2         0.52       M1-M3, V1-V2
   net1274 (scan enable)          branch  2         0.63       M2-M3, V2
   clknet_leaf_1_clk_axi          whole   30        25.32      M1-M4, V1-V3
   _05812_, _05843_               whole   17, 19    19.4, 19.5 M1-M4, V1-V3
   _05977_, _06010_               whole   12, 13    26.0, 36.7 M1-M4, V1-V3
   net181, net2287, net293        whole   4 to 13   15.2 to    M1-M4, V1-V3
                                                    29.5
   _00084_, _03423_, _03512_,     whole   2 to 5    2.3 to     M1-M4, V1-V3
   _05832_, _05860_, _05870_,                       33.1
   _14480_, _14667_, _14669_
   15 new nets of the patch       whole   2 to 5    0.7 to     M1-M4, V1-V3 (one
                                                    41.5       M1-M3, V1-V2)
   spare_0_3_low, spare_0_4_low,  whole   12 to 24  3.1 to 6.3 M1-M4, V1-V3 (one
   spare_1_3_low, spare_1_4_low                                M1-M3)
   u_axi_slave.revision[0]        whole   3         0.45       M1-M3, V1-V2
   _05871_, _14790_               whole   1         none       none
   ============================== ======= ========= ========== ======================

Sign-off's frozen check counted 41 nets rerouted and found every kept
item unchanged: base_layers, placement, ports, pins, pin_order, outline and
each of M5 to M9 and V4 to V8 with 0 changes, and cells added, removed,
resized and moved 0. The hand-off's comparison with the digest gave the
GDS layers that changed: 19/0, 20/0, 21/0, 25/0, 30/0, 35/0 and
40/0 (M1, M2, V1, V2, M3, V3 and M4), and no other.

3. Results
==========

.. table:: Results of the 2.2 layout, run r55 (2.1 of the same run)

   ================================ ==============================================
   Figure                           Result
   ================================ ==============================================
   setup, func SS / TT / FF         +24.2 / +117.8 / +170.1 ps (+24.2, +117.9,
                                    +171.3)
   hold, func SS / TT / FF          +21.4 / +10.9 / +3.4 ps (+22.1, +12.3, +2.9)
   shift setup SS, hold FF          +5,679.8 ps, +3.4 ps
   axi_clk setup SS, hold FF        +171.3 ps, +6.4 ps (+171.5, +7.3)
   new crossing, hold FF            +20.4 ps (sign-off parasitics)
   new scan links, hold FF          +17.3 to +30.2 ps
   power, workload at 800 ps        71.68 mW: clock 4.68, sequential 12.54,
                                    combinational 15.42, macros 39.05
   static drop                      VDD 2.10 %, VSS 1.85 %
   throughput, latency              1,187 Mpx/s, 17 cycles
   scan                             16 chains, 5,807 flops, 776 shifts; chain 5
                                    376 (direct), chain 15 185 (inverted)
   tie pairs                        bit 0 value 1 on its TIEHI, TIELO open at
                                    0.16 um; every bit within 0.49 um
   spares                           37 groups of 429 cells left with their ties,
                                    the farthest logic cell 18.0 um from a group
   clock check                      core_clk 190.5 to 238.3 ps, skew 47.8 ps;
                                    axi_clk 231.9 to 234.4 ps, skew 2.5 ps;
                                    crossing registers 1.0 ps apart (7.7 at FF)
   bench, gate simulation           16 of 16, 24 of 24
   mutants, coverage                29 of 30, control 20 of 20; 100 % of lines
                                    and branches
   equivalence, RTL check           pass, pass
   DRC, LVS                         0 (24,342 stock markers not judged), pass
   ================================ ==============================================

The surviving mutant is the carry bit of the log-amplitude product that
earlier releases list. It was proved equivalent at the outputs of the
patched front end in a scratch copy of the project's proof (469 s); the
committed ``make proof-mutant`` proves it on the 2.1 sources.

``make handoff`` built every view from the 2.2 layout and read it back,
and its self-test saw all 15 checks fail on their faulty views. The
timing views' port arcs agreed with the block's report within 1.2 ps for
setup at SS and 0.4 ps for hold at FF, and the models give core_clk
insertions of 203.3, 155.0 and 125.9 ps at SS, TT and FF.

::

   PASS  handoff/netlist  37928 instances, 11 macros, 5842 scan flops (35 spares with a tied clock), 32 scan ports connected
   PASS  handoff/spef     0 loaded nets unannotated, 519 dangling drivers left out
   PASS  pin_table_equal  the pin table, supply straps included, equals that of release 1.1
   PASS  pin_positions  each of 268 signal pins at its position, layer and size in pin_positions.tcl
   PASS  masks  GDS layers changed from release 2.1: 19/0 20/0 21/0 25/0 30/0 35/0 40/0

4. Not run
==========

The proofs (``make proofs``) were not rerun. Sign-off's DRC deck ran on 50
of the die's 247 windows; two more draws on the same layout (seeds 2 and
3, run r54) passed.
