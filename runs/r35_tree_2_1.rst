===============================================================
Runs r35 to r52: the clock tree, hold and power of revision 2.1
===============================================================

1. Trees built on the release placement
=======================================

The tree was first judged on the placed database of release 2.0 (run r32),
in scratch sessions that built only the tree and timed it on placement
estimates. The release settings gave 231 to 276 ps at SS there, against
227.7 to 264.8 ps on the routed layout, so the estimate is slightly
pessimistic. A trunk of the project's own (root at the pin, a centre
buffer, two half buffers and a tap in each of 16 areas, the builder below
the taps) reached 300 to 393 ps. Every cell of the tree costs about 30 ps
at SS, and the builder put up to three more levels below each tap and each
clock gate, placing them where rows had room rather than beside their
sinks. Clock gates copied for each area of a spread gate and sized by
load did not change that.

.. table:: Tree builder settings on the placement of run r32 (SS, placement estimate)

   ======================================================== ================ ========
   Settings                                                 core_clk, ps     Skew, ps
   ======================================================== ================ ========
   BUFx12 only, skew 45 ps (release 2.0)                    231.4 to 276.4   45.1
   BUFx4 to BUFx12, root BUFx16f                            218.4 to 265.5   47.2
   own trunk, 16 area taps, builder below the taps          243.6 to 392.9   149
   library's buffers, leaf slew 60 ps                       206.6 to 230.5   24.2
   the same, clock gates moved to their registers' centre   202.0 to 253.2   44.1
   library's buffers, leaf slew 60 ps, two common points    202.6 to 229.1   25.6
   ======================================================== ================ ========

The builder's own sizing from all of the library's buffers, with the leaves
aimed at 60 ps of slew, was the first setting below 240 ps, and it kept
that with the two common points above the blend's delay-chain gates and
the east-strip transfer gates. The flow took that setting.

2. Layout trials
================

Each trial ran the flow from the tree to the final database (one minute to
a minute and a half on eight threads), followed by ``make clock-tree`` and
``make hold-classes``, and some by the sign-off command on timing, power,
drop and clocks alone. Trials r35 to r42 ran on the 2.0 netlist, r44 on,
with the spare cells and revision ties.

.. table:: Layout trials of revision 2.1 (SS unless stated)

   ===== ============================================== =============== ===== ===== ===== ===== ===== =====
   Run   Change                                         core_clk, ps    Skew  Hold  Input Func. Cross Macro
   ===== ============================================== =============== ===== ===== ===== ===== ===== =====
   r32   release 2.0                                    227.7 to 264.8  37.1  1558  358   605   478   55
   r35   library's buffers, common points, input        171.6 to 244.9  73.3  1512  349   490   413   189
         registers moved onto their gate's net
   r36   gate and register one level up (pixel, AXI)    173.4 to 239.9  66.5  1558  223   729   320   222
   r37   pixel only; macro feeds; hold trim in the ECO  173.9 to 226.0  52.1  560   165   120   154   84
   r38   AXI inputs one level up                        174.5 to 225.4  50.9  529   210   131   60    91
   r39   AXI inputs on a branch before the last chain   174.1 to 225.4  51.3  695   165   121   275   81
         buffer
   r40   r39 with the trees matched again               175.3 to 226.0  50.7  572   165   120   155   83
   r41   no AXI branch; delay cells for the hold repair 173.7 to 226.8  53.1  483   141   127   130   61
   r42   clock gates moved to their registers           187.8 to 229.1  41.3  609   139   160   258   27
   r43   one common point over the whole chain          240.9 to 332.2  91.2  -     151   854   342   37
   r44   r42 with spares and ties; gates moved again    181.9 to 238.6  56.7  596   139   114   273   43
   r46   review fixes; axi_clk matched 10 ps late       182.5 to 236.4  53.9  454   131   112   143   38
   r47   crossing registers below the input gate keep   178.6 to 245.5  67.0  430   124   105   134   38
         their time
   r48   both common points kept with their nets        220.6 to 295.4  74.8  839   129   509   129   27
   r49   the blend's point kept with its net, leads     187.3 to 236.3  49.0  423   125   97    140   28
         bounded to 35 ps
   r52   SLVT flops back to LVT in the ECO; settings    190.5 to 238.3  47.8  431   126   94    153   28
         leaves of 16 behind a BUFx2
   ===== ============================================== =============== ===== ===== ===== ===== ===== =====

Some trials decided more than their figures show:

- r35 and r36: a register moved onto its gate's output loaded the gate
  with 61 more clock pins and took its stage from 32 to 56 ps, and AXI
  registers moved one by one onto the tree's upper net loaded it with 150
  pins (axi_clk skew 43 ps). Both were dropped. The macro leads fell to
  0.3 to 27 ps, under the check's 20 ps, because no tap net near the
  macros arrives one lead ahead of their registers. Macros are since fed
  from one level higher through BUFx2 delay buffers.
- r37: sign-off read 4 nets without parasitics, a delay buffer and its net
  having the same name. The names were made distinct.
- r37 to r41: the ECO's hold trim took out 886 to 1,062 of 1,370 to 1,760
  hold buffers, and sign-off read +4.1 and +5.0 ps of hold at FF (r37, r41)
  against the flow's 5.3 ps. In r40 the ECO took a buffer off the axi_clk
  chain after the trim had been judged, and hold fell to -5.2 ps. The chain
  is since changed first and the trim judged after.
- r39: the AXI inputs' branch made the tree's own leaves lighter, so the
  crossing registers moved 21 ps earlier and the crossing class rose to
  275. The AXI input registers that are crossing registers (axi_wdata,
  axi_awaddr) cannot lead, so the branch saved only 9 buffers. It was
  dropped.
- r41: the delay cells HB1xp67 to HB4xp67, which the flow bars with the
  kit's other weak cells, were freed for the repair after the tree. 392 of
  the 483 hold buffers are delay cells.
- r43: one kept buffer over all 21 gates of the chain and the transfer
  spans 140 um, and the builder balanced the whole tree to it (mean 311
  ps). Two points stay.
- r46 and r47: the review of trial r41 (design review notes, section 6)
  found the input gate's 61 settings registers, which are crossing
  registers, led with it. A name mismatch between the timer and the
  database had hidden them from the flow's exclusion. r46 was signed off
  in full in the working folder: 27 checks passed and the power goal
  failed at 72.156 mW (the record check also failed, on figures of 2.0).
- r48: both points kept whole with their nets drove their gates directly,
  but the builder balanced the tree to the east point, whose nine gates
  span 67 um, and the valid register would have led by 47 ps, which the
  new bound refused. Only the blend's point keeps its net.
- r49: the settings registers' own leaf, one BUFx4 over 61 registers, gave
  81.4 ps of clock slew at TT against sign-off's 60 ps, and power read
  72.006 mW. Leaves of at most 16 registers followed.
- r50 to r52: flip-flops that the repairs made SLVT went back to LVT in the
  routed ECO. Judged on their pin slacks alone, 785 swaps left +5.1 ps of
  setup (r50); in batches of fifty under a floor of 15 ps, and with the
  settings leaves behind a BUFx2 in place of a BUFx4, 350 of 402 went and
  setup stayed at +17.1 ps in the flow, +24.2 ps at sign-off (r52).
  Sequential power fell from 12.84 to 12.53 mW.

3. Power and drop of the trials
===============================

The sign-off command was run with ``--only timing,power,ir,clocks`` on
trials r41, r42, r49 and r52 and on r41's flow with a synthesis margin of
100 ps in place of 160 ps, and in full on r46.

.. table:: Sign-off figures of the trials (power on the workload at TT)

   ============================= ========= ========= ========= ========= ======== ======== ======= =======
   Run                           Total, mW Clock     Seq.      Comb.     VDD, %   VSS, %   Setup   Hold
   ============================= ========= ========= ========= ========= ======== ======== ======= =======
   r32, release 2.0              74.16     6.46      12.68     15.97     2.30     1.88     +31.5   +6.4
   r41                           71.73     4.41      12.71     15.56     1.74     1.70     +30.8   +5.0
   r42                           71.74     4.46      12.69     15.54     1.69     1.80     +24.8   +6.1
   r46, with spares and ties     72.16     4.63      12.95     15.52     2.58     1.62     +32.8   +3.4
   r49                           72.01     4.66      12.84     15.46     2.01     1.88     +26.9   +4.7
   r52                           71.68     4.68      12.53     15.42     2.10     1.85     +24.2   +2.9
   r41, synthesis margin 100 ps  71.72     -         -         -         -        -        +22.3   -9.3
   ============================= ========= ========= ========= ========= ======== ======== ======= =======

The tree's leaves sized by load took 2.0 mW off the clock group, and the
LVT flops 0.3 mW off the sequential group. The drop moves with the tree
cells at the mouth of channel K0.2/3 (x = 128 um, y = 80 um), where the
worst node of every layout lies: 2.58 % on VDD in r46, 2.10 % in r52. The
smaller synthesis margin gave 33,991 cells against 35,591 and -23.2 ps
of placed timing, but no power (71.72 against 71.73 mW) and 8.5 ps less
setup slack, so the margin stays at 160 ps. That trial's hold miss came
from a chain change in its ECO after the trim had been judged, the fault
that r46 fixed. No downsizing step was added, because the goal was met
without one. A trial of power recovery by the repair on the r32 layout
(4,677 cells swapped at placement estimates) saved 0.5 mW but read -16.1
ps of setup at SS once extracted.
