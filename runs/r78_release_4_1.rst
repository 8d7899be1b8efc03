===============================================================
Run r78: release 4.1
===============================================================

1. Release run
==============

Run r78 is a clean ``make signoff SIGNOFF_ARGS=--record``, ``make
handoff`` and ``make PRODUCT=dcu_m128 handoff`` of commit 99d31e0 in a
fresh clone beside the project, with an empty build folder, on eight
threads. ``make signoff`` built and signed off dcu, then built dcu_m128,
compared its layout with the released 4.0 digest and signed it off. It
took 74 min 45 s, and the two hand-offs 6 min 21 s and 6 min 38 s. It gave

::

   SIGNOFF PASS dcu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: the command and every own check passed
   PASS  layout/digest  layout equal to dcu_m128_4_0_layout.json (run r76, commit 3529c23), 129 s
   SIGNOFF PASS dcu_m128: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  latest/core_clk/slow         240.3 ps (limit 240.0)
   FAIL  macro_lead/slow              21 macros clocked 11.9 to 37.9 ps ahead of their address registers, outside the limits: (eight halves, 11.9 to 20.0)
   OPEN  dcu_m128/clock_tree: latest/core_clk/slow,macro_lead/slow listed in signoff/pending
   FAIL  overflow  40 overflowed cells before detailed routing (M2 4, M6 36)
   OPEN  dcu_m128/route: overflow listed in signoff/pending
   signoff: the command passed, own checks open: clock-tree route-overflow (signoff/pending)

The final layout of dcu is byte-equal to that of trial 7 (run record
r77): its DEF has the same SHA-256. The sign-off excerpts are
signoff/reports/dcu_signoff_r78.txt and dcu_m128_signoff_r78.txt, the five
worst setup (SS) and hold (FF) paths of each product
signoff/reports/dcu_worst_paths_r78.txt and dcu_m128_worst_paths_r78.txt
(``make worst-paths`` and ``make PRODUCT=dcu_m128 worst-paths`` on the
clone's build). runs/signoff.csv holds the recorded figures of both
products, and signoff/released/dcu_4_1_layout.json the digest of the 4.1
layout (``make layout-digest-write``), which replaces that of 3.0 for a
later metal-only change.

2. Results of dcu
=================

.. table:: dcu 4.1 against 3.0 and 4.0 (sign-off's parasitics)

   ================================ ================ ================ ================
   Item                             dcu 3.0 (r73)    dcu_m128 (r76)   dcu 4.1 (r78)
   ================================ ================ ================ ================
   setup, func SS                   +27.6 ps         +20.5 ps         +22.6 ps
   hold, func FF                    +4.2 ps          +7.0 ps          +8.5 ps
   power                            71.46 mW         65.29 mW         62.08 mW
   clock / sequential               4.38 / 12.46     4.40 / 12.74     4.28 / 12.38
   combinational / macros           15.56 / 39.06    16.37 / 31.78    15.57 / 29.86
   drop, workload VDD / VSS         1.02 / 0.96 %    1.21 / 1.06 %    0.92 / 1.08 %
   drop, assumption VDD / VSS       as the workload  1.80 / 1.62 %    1.19 / 1.17 %
   core_clk at SS                   218.6 to 236.6   188.8 to 240.3   192.4 to 223.0
   core_clk at FF                   131.0 to 146.4   117.4 to 152.7   115.6 to 143.0
   macro leads SS                   38.7 to 53.0     11.9 to 37.9     22.7 to 36.5
   macro leads FF                   24.0 to 33.6     0.8 to 24.4      19.2 to 32.5
   crossings apart SS / FF          2.2 / 13.8 ps    2.5 / 14.0 ps    6.4 / 3.0 ps
   hold buffers                     501              837              730
   macro input hold buffers         30               180              99
   placed timing at SS              +23.8 ps         -27.0 ps         +26.6 ps
   SLVT                             11.6 %           12.7 %           11.7 %
   cells                            37,944           39,513           38,069
   ================================ ================ ================ ================

Hold buffers by class in 4.1: input port 166 (3.0: 173), functional 320
(107), crossing 94 (141), macro input 99 (30), scan links 40 (38), scan
ports 11 (12), output port 0. The functional class grew with the setup
repair after placement, whose upsized cells are faster on the short paths
too; the macro input class with the 12 ps margin.

3. Macro taps
=============

Every macro hangs on clknet_0_clk_core, the net of the tree's BUFx10 below
its root buffer (35.2 ps at SS and 18.7 ps at FF at the driver), through a
BUFx4 of its own and up to three BUFx2 delay buffers, all beside that
driver, and its gate beside its clock pin. The table gives each macro's
feed, the arrival at its gate and the gate's delay on sign-off's
parasitics (OpenSTA, midway between early and late), and the lead over
the mean of its address and control registers within four cells, against
the plan of the specification (section 10.2). The clock-tree check gives
22.7 to 36.5 ps at SS for the same leads, from its own list of registers.

.. table:: Macro taps of release 4.1 (SS / FF, ps)

   ====== ================== =============== ============= ============= ==============
   Macro  Feed               Gate input      ICGx4         Lead          Plan
   ====== ================== =============== ============= ============= ==============
   G0     3 BUFx2, BUFx4     130.7 / 72.4    55.3 / 26.8   34.8 / 32.5   66.2 / 41.3   
   G1     2 BUFx2, BUFx4     133.1 / 74.7    62.9 / 30.9   23.5 / 26.3   62.9 / 37.7   
   G2     2 BUFx2, BUFx4     130.7 / 73.1    62.8 / 31.2   26.1 / 27.8   63.4 / 38.0   
   K0.0   3 BUFx2, BUFx4     137.6 / 76.3    58.1 / 28.0   24.5 / 26.2   65.0 / 38.7   
   K0.1   3 BUFx2, BUFx4     139.9 / 77.6    60.0 / 29.9   21.8 / 24.3   65.2 / 39.3   
   K0.2   2 BUFx2, BUFx4     133.8 / 76.0    63.6 / 31.2   24.5 / 25.1   45.3 / 29.2   
   K0.3   1 BUFx2, BUFx4     120.8 / 69.4    64.8 / 31.7   36.6 / 31.6   48.0 / 29.7   
   K1.0   1 BUFx2, BUFx4     120.9 / 69.0    64.5 / 31.0   35.6 / 32.3   65.6 / 38.8   
   K1.1   1 BUFx2, BUFx4     121.4 / 69.6    65.4 / 32.1   33.1 / 28.1   62.2 / 35.9   
   K1.2   BUFx4              121.2 / 73.7    69.2 / 34.2   23.3 / 19.2   46.2 / 28.2   
   K1.3   BUFx4              124.0 / 76.3    69.6 / 34.1   25.3 / 20.5   64.7 / 38.5   
   ====== ================== =============== ============= ============= ==============

4. The derivative
=================

The derivative's rebuilt layout equals its 4.0 digest (82,316 instances
of 168 masters, 44 layers of 11,064,612 flat shapes), and its sign-off
gives the lines and figures of run r76: its five worst setup and hold
paths are those of r76, its recorded figures in runs/signoff.csv are
unchanged, and its three own items stand open as in 4.0. Every hand-off
view of dcu_m128 is byte-equal to that of r76 but the GDS, whose bytes
carry the write date and whose layers compare equal.

5. Hand-off
===========

``make handoff`` of dcu passed every read-back check: 11 empty
fakeram_256x64 in the GDS, 38,080 instances, 11 macros and 5,862 scan
flops in the netlist, every loaded net in the SPEF, both SDC files
self-contained, and the SS, TT and FF views each written with its corner
alone (core_clk insertion 222.6, 169.4 and 141.0 ps). The port arcs of the
models agree with the block within 1.0 ps for setup at SS (scan_out[3]
rise, +1.0 ps) and 0.2 ps for hold at FF, so the axi_wready fall arc that
release 3.0 left open (-4.5 ps) is closed, and its row leaves
signoff/pending. The self-test caught 15 of 15 faulty views. Every edge
keeps the 1.1 order, and each of the 268 signal pins stands at its 3.0
position, layer and size.

6. Not run or open
==================

- The own bench was refined after this run (commit 027c132); this run's
  bench, coverage and mutants used the one of 99d31e0, which passed (bench
  16 of 16, coverage 100 %, mutants 28 of 30 with both survivors proved
  equivalent, control 20 of 20). CI of db91014 in a clean clone with an
  empty HOME ran the refined bench in the function checks of both
  products, with the same survivors, and passed in 11 min 13 s.
- ``make proofs`` (the two mutant proofs and the queue proof) runs outside
  CI and outside ``make signoff``; make proof-gate passed on 88dc06e (56 s).
- The metal-only scripts were not run on the 4.1 layout.
- dcu_m128's three open items stand as in 4.0.
