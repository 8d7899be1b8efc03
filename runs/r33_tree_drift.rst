=======================================================
Run r33: the core_clk tree of runs r28 and r32 compared
=======================================================

1. Run
======

Between the first 2.0 layout (run r28) and the release (run r32, commit
19ad8e9) the latest core_clk register at SS moved from 235.5 to 264.8 ps
and the VDD drop from 1.77 to 2.30 %, with the same tree settings (one
BUFx12 tree, skew limit 45 ps). The r28 layout was no longer kept and its
record names no commit. Its layout sources are those of commit c3a4aaf,
the last before the three-term port selects (7c5100d, 4490b87) and the
fixed port repeaters (6bfba36) that followed it, and they equal those of
bb299c6. That commit was cloned afresh and built with ``make final`` on
four threads (2 min 15 s), then checked with ``make clock-tree`` and
``signoff run signoff/dcu.toml --only power,ir``. The rebuild gives run
r28's figures exactly, as the table below shows (run r28's column from its
record and its sign-off log).

.. table:: Run r28 and its rebuild from commit c3a4aaf

   ============================= ======================= ====================================
   Figure                        Run r28                 Rebuild
   ============================= ======================= ====================================
   core_clk insertion, SS        204.6 to 235.5 ps       204.6 to 235.5 ps, mean 221.7
   core_clk skew, SS / FF        31.0 / 24.6 ps          31.0 / 24.6 ps
   core_clk insertion, FF        116.9 to 141.5 ps       116.9 to 141.5 ps
   power, workload               74.3 mW                 74.26 mW
   static drop VDD / VSS         1.77 % / 1.66 %         1.77 % / 1.66 %
   worst VDD node                x = 128, y = 81 um      x = 128.57, y = 81.27 um
   ============================= ======================= ====================================

Both trees were read with ``make tree-report TREE_STAGE=6_final`` on each
build folder, and node by node from the clock nets of the final database.

2. The two trees
================

The release tree has one level more, and it is added at the top. In run
r28 the first BUFx12 stands in the middle band at (82.1, 81.0) um, 91 um
from the clk_core pin, and the port drives that wire alone (23.7 ps at
the buffer's input). In run r32 the tree builder has buffered the port
wire: the first BUFx12 stands beside the pin at (39.0, 123.4) um and
drives a single level-2 buffer at (106.3, 79.1) um over 112 um, reached at
41.4 ps. That buffer splits into west, middle and east branches as the
first buffer of run r28 does, so the rest of the tree stands one level
deeper. The mean arrival of every area of the floorplan rose by 10 to 28
ps, and by 19 ps over all registers.

.. table:: core_clk trees of the two layouts

   ================================= ============================= =============================
   Item                              Run r28 (rebuild)             Run r32
   ================================= ============================= =============================
   levels to a register              5                             6
   first buffer                      (82.1, 81.0), middle band     (39.0, 123.4), beside the pin
   BUFx12 / of them driving regs     497 / 441                     480 / 428
   registers per leaf, mean / max    12.2 / 25                     12.5 / 28
   clock gates (99) by level         3 to 5                        4 to 6
   insertion SS, min / mean / max    204.6 / 221.7 / 235.5 ps      227.7 / 240.6 / 264.8 ps
   insertion FF, min / max           116.9 / 141.5 ps              136.4 / 163.8 ps
   skew SS                           31.0 ps                       37.1 ps
   K0.2 row registers, SS            226.0 ps                      264.8 ps
   g_mac[7] amplitude weights, SS    235.5 ps (latest)             255.1 ps
   ================================= ============================= =============================

The latest register of run r32 is a K0.2 row register. Its clock path is
compared below with the same register's path in run r28 (tree report and
the final database, arrival at each cell's input at SS). The row gate
stands beside its eight registers in both layouts and is fed from a BUFx12
in the east strip, 37 um away. What is new is the level above it. In run
r28 that buffer was fed from the east branch at (136.9, 80.7) um, 65 um
away. In run r32 it hangs on a west leaf-level buffer at (75.4, 81.0) um,
whose three loads span 48.8 to 164.9 um, and the wire is 131 um long.

.. table:: Clock path of u_knot_store.g_plane[0].g_bank[2].row[0]

   ======= ================================ ======== ================================ ========
   Level   Run r28                          Arrival  Run r32                          Arrival
   ======= ================================ ======== ================================ ========
   1       BUFx12 (82.1, 81.0) middle band  23.7     BUFx12 (39.0, 123.4) north-west  2.8
   2       BUFx12 (142.1, 79.7) middle band 72.3     BUFx12 (106.3, 79.1) middle band 41.4
   3       BUFx12 (136.9, 80.7) middle band 115.4    BUFx12 (80.3, 80.2) middle band  91.6
   4       BUFx12 (164.9, 117.7) east strip 168.2    BUFx12 (75.4, 81.0) middle band  142.1
   5       ICGx8DC (128.1, 117.5) K0.2/3    209.4    BUFx12 (164.9, 122.0) east strip 199.9
   6                                                 ICGx8DC (128.5, 121.5) K0.2/3    247.1
   reg     row[0]                           226.0    row[0]                           264.8
   ======= ================================ ======== ================================ ========

Of the 38.8 ps on this register, 17.7 ps are spent before the level-2
buffer, where the port wire is driven through one more BUFx12. The other
21 ps are spread over the stages below, the largest parts on the level-3
net with eleven loads (7.4 ps), the 37 um wire into the gate (6.0 ps) and
the 131 um wire at level 4 (5.0 ps).

3. Cause
========

No tree setting changed, and neither did the sinks: both netlists have the
same 5,805 flops, 99 clock gates and 11 macros, and the registers per area
differ by a few percent.

.. table:: core_clk registers by area of the final layouts (tree report)

   ==================== ======= =======
   Area                 r28     r32
   ==================== ======= =======
   west band            733     712
   north-west           608     628
   south-west           35      32
   middle band          1,410   1,441
   knot channels        1,478   1,476
   east strip           1,038   996
   east strip, blend    319     336
   ==================== ======= =======

The change that flipped the tree is the first netlist change after run
r28. Commit 4490b87 (the sources of run r28 with the output queue's 39
port selects on AO222x2 in place of AO22x1, no flow change) was built the
same way. Synthesis then gave 35,997 cells against 36,038, and the tree
came out as in the release: first buffer beside the pin at (38.6, 123.4)
um, the single level-2 buffer at (105.3, 75.1) um, six levels, 223.6 to
256.0 ps at SS. The release netlist (35,602 cells, with the port AND cells
and buffers of 19ad8e9) keeps that shape.

To see what the builder follows, it was run again on the saved placement
(3_place) of each layout with the flow's tree settings, and its trees were
read without being saved (placement estimates, so later than routed).

.. table:: Tree builder on the saved placements

   ============================================= ====== ============================ ===============
   Input                                         Levels First buffer                 Latest, SS
   ============================================= ====== ============================ ===============
   r28 as placed                                 5      (81.9, 81.3) middle band     252.5 ps
   r32 as placed                                 6      (38.9, 123.4) at the pin     270.8 ps
   r32, every register and gate at its r28 place 7      (38.7, 123.4) at the pin     244.9 ps
   r28, every register and gate at its r32 place 5      (89.4, 79.1) middle band     241.9 ps
   r28, buffers at most 80 um apart              6      (48.8, 108.5), then (105.3,  279.1 ps
                                                        79.1) as in r32
   both, tree built without the data paths       8, 7   near the pin                 300.2, 295.0 ps
   ============================================= ====== ============================ ===============

Moving all 5,805 flops and 99 gates to the other layout's places does
not move the top of the tree, so the sink placement is not what changed
it. The top follows the netlist and its data-path timing, which the
builder weighs when it places the branch points and decides whether to
buffer the port wire. The r28 tree, with an unbuffered 91 um port wire
and five levels, is a marginal outcome of that choice: without the data
paths, or with a shorter buffer distance, the r28 placement gets the r32
top as well. A tree given only a cell type and a skew limit leaves its top
levels to the builder, and a change of 39 cells in the output queue was
enough to add a level. The insertion margin of 2.0 therefore rests on
that choice, not on the design, and the tree of 2.1 is to be fixed at its
structure.

4. VDD drop
===========

The worst VDD node of both layouts lies at the west end of the rows below
K0.2, at the mouth of channel K0.2/3. These rows run only east of the
macro edge (x = 126.0 um), and the builder puts the channel's leaf buffers
in them side by side, 35 BUFx12 in run r28 and 37 in run r32. Every leaf
is a BUFx12 and draws 16 to 24 uA at a gated net. On the four VDD rails of
that mouth both layouts draw the same 0.62 mW, 83 to 85 % of it in clock
cells, but run r32 packs more of it at the west end of one rail. On the
rail at y = 80.19 um the new tree put its level-3 buffer
clkbuf_leaf_0_clk_core at (128.3, 80.2) um, within 1.1 um of two gated
leaves. That buffer is ungated and drives seven branch nets (three level-4
buffers, two blend gates and the K0.2 and K0.3 macro clock buffers), so it
switches every cycle and draws 40 uA. The three cells draw 78 uA where run
r28 had a blend gate and one leaf (37 uA), and the r28 tree had its
ungated branch buffers 8 to 14 um further east.

.. table:: VDD rails at the mouth of channel K0.2/3 (x = 126 to 146 um, sign-off power)

   ================== ================================ ================================
   VDD rail           Run r28                          Run r32
   ================== ================================ ================================
   y = 80.19 um       0.137 mW (clock 0.119), 9.37 mV  0.200 mW (clock 0.177), 16.12 mV
   y = 81.27 um       0.220 mW (clock 0.179), 12.40 mV 0.221 mW (clock 0.188), 10.60 mV
   ================== ================================ ================================

The mean drop over the die is 3.73 mV in both layouts, so the extra 3.7
mV is local to these rail stubs. It rose most on the band edges beside
the knot macros (x = 120 to 140 um at y = 44 and 81 um, and x = 70 to 80
um at y = 81 um). At the mouth of channel K1.2/3 (rails at y = 44.55 to
45.63 um) the clock cells draw 0.50 mW against 0.40 mW, with nine BUFx12
in 6.4 um of the rail at y = 44.55 um (eight in run r28), and the worst
node there reads 15.51 mV against 12.24 mV. The sign-off ir report of run
r32 reads:

::

   Worstcase IR drop: 1.61e-02 V
   Percentage drop  : 2.30 %

The worst cells there are clkbuf_leaf_2_g_mac_2__u_bank_mac__0289_ at
(128.57, 80.19) um and clkbuf_leaf_0_clk_core beside it. ``make
drop-compare`` on the release layout with the sign-off activity, typical
corner and sign-off layer resistance gives 2.37 % at the same cell. The
drop therefore follows the number, activity and spacing of the BUFx12
that the builder places at the channel mouths, which no setting of the
flow holds.

5. Not checked
==============

- The rebuild was taken to the final layout, the clock-tree check and
  sign-off's power and ir only. Its timing, hold buffers and the other
  sign-off groups were not run again.
- Why the builder buffers the port wire in one netlist and not the other
  is not known beyond the trials above. A buffer distance of 120 or 150 um
  on the r32 placement kept the port buffer (six levels, 261.2 and 270.8
  ps).
- The trials time the tree on placement estimates and were not routed.
- ``make drop-compare`` on the r28 layout with the release activity gives
  1.95 % at (80.78, 81.27) um, but that activity matches only 129,874 of
  its pins (150,353 on the release), so the sign-off figure is used.
- The grid under the rail stubs at the mouth (their vias to M5 and above)
  was not traced, and the VSS drop (1.66 to 1.88 %) was not read node by
  node.
