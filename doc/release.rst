==============================
Saumur-DCU releases
==============================

1. Release 4.2
==============

1.1 Release
-----------

Version 4.2 changes the signed-off layout of ``dcu`` release 4.1 in its
wiring alone. CONTROL[3] TABLE_LOCK refuses every table write while it is
1, so that a stray write cannot alter the calibration tables under a
running sensor, and ID reads 0x44435504 (interface manual of the patched
copy, section 5.4; design specification of the patched copy, section 11).
Every cell, fill cell and tie of 4.1 keeps its master and place, and the
logic comes from the 4.1 spare groups and revision tie pairs. The
released sources stay those of 4.1, and the change is the set of patches
in eco/, applied by make to a copy. The derivative ``dcu_m128`` does not
change: its rebuilt layout equals its 4.0 digest, with function 2.2 and
ID 0x44435503. The figures come from run r80, a clean ``make signoff
SIGNOFF_ARGS=--record``, ``make handoff`` and ``make PRODUCT=dcu_m128
handoff`` of commit d4f6a37 in a fresh clone. Release 4.2 is that commit's
build (tag v4.2 on the commit that adds this section), and the commits
after d4f6a37 add documents, the run records, the recorded figures, the
digest of the 4.2 layout, the worst-path and sign-off excerpts and the
picture.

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

1.2 The change
--------------

The endpoints that the lock changes were named before the patch was
derived (eco/endpoints.txt): the lock flop's input, low_valid,
table_request, write_valid, axi_bresp[1] and [0], axi_rdata[3] and ID bits
0 to 2. axi_bresp[0] is not in the plan's list, but 4.1 holds axi_bresp
while a committed word is in flight, so a refused high half after a
DECERR answer must clear it (design review, P1). The derivation rebuilt
each listed endpoint and found none off the list, and it stopped when
axi_bresp[0] was left out (run r79). The table gives the patch.

.. table:: Patch of revision 4.2, run r80

   ============================ ===================================================
   Item                         Result
   ============================ ===================================================
   endpoints                    10 listed, 10 found changed by the search (half of
                                its patterns with the gathered address drawn equal
                                to the write's); 6 rewired, 1 new register, 3
                                revision bits on their tie partners
   one gate on the released net low_valid, table_request and axi_bresp[0] (OA21x2
                                on the lock's QN), write_valid and axi_bresp[1]
                                (AO21x1 with the lock, axi_bresp[1] with a second
                                AO21x1 joining two nets)
   cones                        the lock's input (5 gates) and the CONTROL read of
                                bit 3 (4 gates) from the resynthesized cones, 25
                                existing nets reused, every root proven equal
   spares taken                 17 of 385: OA21x2, AO21x1 and AO22x1 five each
                                (groups 1_4, 0_4, 1_3, 0_3 and 2_4), INVx1 and
                                SDFHx1 one each (group 1_4), 1.3 to 37.2 um from
                                the logic that each serves; every NAND2x1,
                                NOR2x1, XOR2x1 and BUFx2 left
   spare flop                   TABLE_LOCK on spare_1_4_flop, clock
                                clknet_leaf_0_clk_axi (26 sinks, 0.9 um of new
                                wire, arrival 219.8 ps SS, 125.4 ps FF, as its
                                reference's), chain 15 after temp_weight[1], scan
                                enable from that register's net
   nets                         54 touched: 51 routed again whole on M1 to M4, and
                                3 wired on M5 (_12882_, _13103_ and the scan
                                enable net1206) kept with a branch of their own
                                on M1 to M4
   layers                       new wiring on M1 to M4 and V1 to V3; GDS layers
                                19, 20, 21, 25, 30, 35 and 40 changed, none at V4
                                (45) or above
   hold buffers                 none taken; four BUFx2 budgeted for the scan links
   revision ties                bits 0 and 1 on their TIELO, bit 2 on its TIEHI;
                                the tie-pair check finds 0x04
   ============================ ===================================================

The cells, fill and ties keep their places: sign-off's frozen table,
which starts from the 4.1 final DEF of the same run, read 0 changes on
base layers, placement, ports, pins, pin order, outline and each of M5 to
M9 and V4 to V8, with cells_added, cells_removed, cells_resized and
cells_moved at 0 and 51 nets rerouted.

A group holds one spare of most masters, so each master that the change
takes leaves a gap in its reach. The floorplan check of the 4.2 layout
judges the group rule and every master not taken at 20 um on the 403
spares left, and each taken master's reach is open in signoff/pending.

.. table:: Spare reach by master, the farthest logic cell from a spare left (um, limit 20)

   ========= ============ ============ ======================================
   Master    4.1 (r78)    4.2 (r80)    Note
   ========= ============ ============ ======================================
   AO21x1    18.3         57.6         5 taken, open
   AO22x1    18.0         56.3         5 taken, open
   OA21x2    18.8         57.6         5 taken, open
   INVx1     18.6         23.6         1 taken, open
   SDFHx1    18.5         24.3         1 taken, open
   NAND2x1   17.7         17.7         none taken
   NOR2x1    18.0         18.0         none taken
   XOR2x1    17.2         17.2         none taken
   BUFx2     18.4         18.4         none taken
   groups    18.0         18.0         35 groups, 420 and 403 spares
   ========= ============ ============ ======================================

1.3 Timing and results
----------------------

.. table:: Results of dcu 4.2, run r80

   ================================ ==================================
   Item                             Result
   ================================ ==================================
   setup, func SS / TT / FF         +22.6 / +138.5 / +187.7 ps
   hold, func SS / TT / FF          +26.0 / +16.7 / +8.4 ps
   setup, shift SS / TT / FF        +5,643.9 / +5,741.1 / +5,796.3 ps
   hold, shift                      as func
   paths that the change feeds      61 endpoints: hold +10.0 ps at FF
                                    in both modes, setup +148.6 ps at
                                    SS; into the new flop +93.1 ps
                                    (D) and +18.7 ps (SI), out of it
                                    +35.1 ps, all at FF
   core_clk at SS (sign-off         192.6 to 223.1 ps, mean 211.0,
   parasitics)                      skew 30.5 ps
   core_clk at FF                   115.7 to 143.1 ps, skew 27.4 ps
   axi_clk at SS / FF               216.1 to 218.4 / 123.1 to 125.2 ps
   crossing registers apart         6.3 ps SS, 3.1 ps FF
   macro leads at SS                21.8 to 36.8 ps (4.1: 22.7 to
                                    36.5 ps)
   power (estimate)                 62.09 mW: clock 4.28, sequential
                                    12.38, combinational 15.58, macros
                                    29.86; leakage 1.49 inside
   static drop at the workload      VDD 0.92 %, VSS 1.08 % (estimate)
   drop at the assumption           VDD 1.19 % (8.34 mV), VSS 1.17 %
                                    (8.16 mV) at 38.93 mW of macros
   hold buffers                     730, as 4.1; none added
   SLVT share, cells                11.7 % (4,448 of 38,069); 38,069
   scan                             16 chains, 5,828 flip-flops, 777
                                    shifts; chain 15 186 flip-flops
   revision ties                    0x04: bits 0 and 1 on TIELO, bit 2
                                    on TIEHI, partners 0.16 to 0.49 um
   throughput, latency              1,187 Mpx/s, 17 cycles
   bench, gate simulation           16 of 16, 24 of 24 (the patched
                                    bench on the RTL, the synthesized
                                    and the final netlist)
   coverage, mutants                100 % of 366 lines and 178
                                    branches; 28 of 30, control 20 of
                                    20 (the two survivors of 4.1, each
                                    proved equivalent)
   DRC, LVS                         0 markers beyond stock, pass
   ================================ ==================================

The worst paths of the block are those of 4.1: setup in a bank MAC and
hold from the gathered low half into the table writer (+8.4 ps at FF
against +8.5 ps in 4.1, the low_data wires beside the rerouted nets).
The touched paths are judged on sign-off's parasitics by ``make
eco-paths``. The patched bench runs every 4.1 test with its stimulus; the
lock steps are added at the end of four runs (test=axi, settings, resets
and tables), since the bench already has the twelve runs that sign-off
allows. The table gives the table words that each run committed and
refused, a word being a high half.

.. table:: Table words by run of the bench, committed / refused (by the lock)

   ============== =============== ====================
   Run            4.1 bench       4.2 bench (r80)
   ============== =============== ====================
   workload       477 / 0         477 / 0 (0)
   vectors        2,648 / 0       2,648 / 0 (0)
   backpressure   37 / 0          37 / 0 (0)
   tables         130 / 0         147 / 16 (16)
   datapath       515 / 0         515 / 0 (0)
   settings       130 / 0         139 / 12 (12)
   resets         171 / 0         186 / 6 (6)
   axi            76 / 12         111 / 66 (25)
   random 1       486 / 18        404 / 146 (128)
   random 2       480 / 17        283 / 311 (302)
   random 3       478 / 24        381 / 149 (135)
   bank_map       49 / 0          49 / 0 (0)
   ============== =============== ====================

The 4.1 column is the released bench with only the count added, on the
4.1 RTL. The random runs leave the lock set much of the time, so they
commit 283 to 404 words against about 480, and each refused word is
checked against the model's unchanged rows through the pixels. The
checks that compared CONTROL with a fixed value take the bench model's
value, as the bench patch lists.

1.4 Views
---------

``make handoff`` (10 min 48 s), which runs ``make eco-handoff`` while eco/ holds
a change, wrote the GDS, LEF, netlist, SPEF, both SDC files and the SS,
TT and FF timing views of the 4.2 layout in build/handoff_dcu_eco, each
with the cell name dcu, and read every one back: the GDS and LEF outline
of 175.824 x 119.880 um with 11 empty fakeram_256x64 cells, 268 signal
pins with equal names and shapes in LEF, DEF and GDS, the netlist's 11
macros and 5,862 scan flops (34 spares), every loaded net in the SPEF, and
each view's insertion nearest its own corner (core_clk 222.6, 169.4 and
141.0 ps at SS, TT and FF). The models' port arcs agreed with the block's
report within 1.0 ps for setup at SS and 0.2 ps for hold at FF, and the
self-test caught all 15 of its faulty views. Every edge keeps the order of
release 1.1, and each of the 268 signal pins stands at its 3.0 position,
layer and size. The pin table, the chain list (chain 15 now 186
flip-flops), the bank map, the list of changed GDS layers (19, 20, 21,
25, 30, 35 and 40, that is M1 to M4 and V1 to V3) and the digest of the
4.2 layout stand beside the views; the digest is committed as
signoff/released/dcu_4_2_layout.json (80,814 instances, 44 layers,
10,655,074 flat shapes).

``make PRODUCT=dcu_m128 handoff`` (7 min 3 s) wrote and read back the
derivative's views as in release 4.0 (section 3.4): every check passed
and the self-test caught all 15 faulty views, and every view but the GDS
is byte-equal to that of run r78 (and so of r76). The GDS differs in its
bytes only, where the write date stands; its layers compare equal with
the 4.0 digest.

1.5 dcu 4.1 and dcu_m128 kept
-----------------------------

``make signoff`` rebuilds the 4.1 layout of dcu and compares it with
signoff/released/dcu_4_1_layout.json before it signs dcu off and builds
the change; a rebuilt layout that differs stops it before the change. It
then rebuilds the derivative and compares it with its 4.0 digest before
it signs it off. The rebuilt 4.1 layout is signed off with every own
check passing, and its figures equal those of run r78. In run r80 the
comparisons gave

::

   PASS  layout/digest  layout equal to dcu_4_1_layout.json (run r78, commit 99d31e0), 133 s
   PASS  layout/digest  layout equal to dcu_m128_4_0_layout.json (run r76, commit 3529c23), 152 s

The stop was seen to work: with a digest whose instance hashes were
changed (``make signoff LAYOUT_DIGEST=FILE``), make signoff gave
"signoff: the rebuilt dcu layout differs from ... dcu and dcu_eco not
signed off" and built no change. CI still checks the derivative's 41
design inputs against e7556f9 and its placed stage against run r76.

1.6 Open items
--------------

- The reach of the five spare masters that the change takes, open in
  signoff/pending as dcu_eco/floorplan/spare_reach: AO21x1, AO22x1 and
  OA21x2 at 57.6, 56.3 and 57.6 um (five of each taken from groups 1_4,
  0_4, 1_3, 0_3 and 2_4), INVx1 at 23.6 um and SDFHx1 at 24.3 um (group
  1_4), against 20 um. A later change in the north-west corner must take
  those masters from farther groups, or form them from NAND2x1 and NOR2x1,
  which keep their reach.
- dcu_m128: its three open items of release 4.0 stand as they were (the
  latest core_clk register at 240.3 ps, eight halves leading by less than
  20 ps, 40 overflowed global-route cells), since its layout is that of
  4.0 (section 3.6).
- Both products: pix_in_valid, pix_in_ready and pix_out_valid against the
  one-level port rule, the latency at its limit of 17 and no pixel input
  lead, as in 3.0.
- The patched bench adds its lock steps to four of the twelve runs that
  sign-off allows, so the lock has no run of its own; its "committed"
  words include those that a core reset then drops. A refused word that
  takes a pixel slot and writes nothing was not built as a fault of its
  own; the slot count of the locked load would show it.
- The proofs of the two surviving mutants (``make proofs``) were run on
  the 4.1 sources and not again on the patched copy, whose front end and
  gate wrapper are those of 4.1.
- Sign-off's RTL check of the change rests, as in 4.1, on 20,000 random
  cycles for 187 of its 18,411 compare points, all in the blend; the
  check of the final netlist against the synthesized one is a proof.
- Both macros have a typical Liberty view only, so macro timing, power and
  the drop are estimates. ASAP7 has no antenna rules and the platform no
  metal fill rules, and the DRC deck samples 44 of the die's 216 windows.
- duplicates (--change since c2e55b8): 4 pairs, kept. The picture of the
  change reads the LEFs and sets its frame as the README picture and the
  density map do, which stay as released; the change's drop at the
  assumption repeats the command of the block's own, since calling that
  target would rebuild the ECO layout through the block's flow rules; the
  hold report reads the record of taken spares as the floorplan check
  does.

2. Release 4.1
==============

2.1 Release
-----------

Version 4.1 is a new base layout of ``dcu`` in which each of the eleven
fakeram_256x64 takes its clock through a gate of its own (ICGx4), enabled
by the macro's read or write, as the halves of ``dcu_m128`` do (design
specification, section 10). Its function is that of revision 2.2, with
ID 0x44435503, the register and address maps, latency, throughput, ports,
outline, macro sites, halos, pin positions and supply straps of release
3.0, so it is a drop-in for 3.0 and for dcu_m128. The derivative does not
change: its rebuilt layout equals its 4.0 digest, and it is signed off
beside dcu. The figures come from run r78, a clean ``make signoff
SIGNOFF_ARGS=--record``, ``make handoff`` and ``make PRODUCT=dcu_m128
handoff`` of commit 99d31e0 in a fresh clone. Release 4.1 is that
commit's build (tag v4.1 on the commit that adds this section), and the
commits after 99d31e0 add documents, the run record, the recorded
figures, the digest of the 4.1 layout, the worst-path and sign-off
excerpts and the picture, and a refinement of the own bench (027c132: the
reset run's read-back from its first case, and a faster load of its group
words), which CI runs on the release commit and run r78 did not.

::

   SIGNOFF PASS dcu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: the command and every own check passed
   PASS  layout/digest  layout equal to dcu_m128_4_0_layout.json (run r76, commit 3529c23), 129 s
   SIGNOFF PASS dcu_m128: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: the command passed, own checks open: clock-tree route-overflow (signoff/pending)

2.2 The change
--------------

The RTL change stays in the knot store, the group lookup, the table
writer and the 256x64 wrapper, with their 3.0 ports, and a new gate
wrapper, ``dcu_sram_clock_gate``. Each knot bank registers its macro's
enable (the stage-4 read or the writer's write of the bank) and its write
in its own channel at edge 4; the group lookup decodes each group macro's
read from the front end's group word and registers the writer's write
once more at edge 1, since the writer's enables now leave one edge
earlier. A table word whose slot meets a core reset can then be written
one edge after the reset takes effect, which keeps an outcome that the
interface manual allows (section 6.2). In scan shift every gate passes
every edge (SE is scan_en).

The floorplan of 3.0 stays. The trials of run r77 (record r77) changed
three placement rules, each from a cause that a trial showed: the chains
are stitched on the placement with the pins and the output queue's
control has a region at pix_out_ready, as in the derivative, and setup is
repaired once after the placement's design repair. Each gate leaves the
tree while it is built and hangs on a tap net afterwards, through a BUFx4
of its own beside the tap net's driver, so that its long wire loads the
buffer and not the tree. The layout scripts that both products read take
these rules only from settings that dcu's flow configuration sets
(design specification, section 10.5).

.. table:: dcu 4.1 against 3.0 and 4.0

   ==================================== ================ ================ ================
   Item                                 dcu 3.0 (r73)    dcu_m128 4.0     dcu 4.1 (r78)
                                                         (r76)
   ==================================== ================ ================ ================
   macros                               11 256x64,       21 128x64, each  11 256x64, each
                                        clocked every    behind its own   behind its own
                                        edge             gate             gate
   die                                  175.824 x        the same         the same
                                        119.880 um
   placed timing at SS after repair     +23.8 ps         -27.0 ps         +26.6 ps
   global-route overflow                0                40 cells         0
   latest register at SS                236.6 ps         240.3 ps         223.0 ps
   macro leads at SS                    38.7 to 53.0 ps  11.9 to 37.9 ps  22.7 to 36.5 ps
   hold at FF                           +4.2 ps          +7.0 ps          +8.5 ps
   hold buffers                         501              837              730
   cells                                37,944           39,513           38,069
   power (estimate)                     71.46 mW         65.29 mW         62.08 mW
   ==================================== ================ ================ ================

2.3 Timing and results
----------------------

.. table:: Results of dcu 4.1, run r78

   ================================ ==================================
   Item                             Result
   ================================ ==================================
   setup, func SS / TT / FF         +22.6 / +137.7 / +187.8 ps
   hold, func SS / TT / FF          +26.0 / +16.7 / +8.5 ps
   setup, shift SS / TT / FF        +5,643.8 / +5,741.8 / +5,796.2 ps
   hold, shift                      as func
   core_clk at SS (sign-off         192.4 to 223.0 ps, mean 210.8,
   parasitics)                      skew 30.6 ps
   core_clk at FF                   115.6 to 143.0 ps, skew 27.4 ps
   axi_clk at SS / FF               216.0 to 217.8 / 123.0 to 124.7 ps
   crossing registers apart         6.4 ps SS, 3.0 ps FF
   macro leads at SS / FF           22.7 to 36.5 ps / 19.2 to 32.5 ps
                                    (FF not judged)
   gate enables                     every ENA timed in both modes by
                                    sign-off's slack
   placed timing at SS              +26.6 ps after the placement repair
   global route                     no overflow; detailed route 0
                                    violations
   power (estimate)                 62.08 mW: clock 4.28, sequential
                                    12.38, combinational 15.57, macros
                                    29.86; leakage 1.49 inside
   static drop at the workload      VDD 0.92 %, VSS 1.08 % (estimate)
   drop at the assumption           VDD 1.19 % (8.34 mV), VSS 1.17 %
                                    (8.16 mV) at 38.93 mW of macros
   hold buffers by class            input port 166, functional 320,
                                    crossing 94, macro input 99, scan
                                    links 40, scan ports 11, output
                                    port 0; 730 in all
   SLVT share                       11.7 % (4,448 of 38,069)
   cells                            38,069 (35,601 from synthesis)
   spares and ties                  35 groups, 420 spares (1.1 %),
                                    farthest logic cell 18.0 um from a
                                    group and 18.8 um from a spare of
                                    any master (OA21x2); 8 tie pairs at
                                    0x03, partners 0.16 to 0.49 um away
   scan                             16 chains, 5,827 flip-flops, 777
                                    shifts
   throughput, latency              1,187 Mpx/s, 17 cycles
   bench, gate simulation           16 of 16, 24 of 24; own bench
                                    dcu_macro_gate_tb in coverage and
                                    mutants
   coverage, mutants                100 % lines and branches; 28 of 30,
                                    control 20 of 20 (two survivors,
                                    each proved equivalent)
   DRC, LVS                         0 markers beyond stock, pass
   ================================ ==================================

Against 3.0, power fell by 9.38 mW, 9.20 mW of it at the macros (39.06
to 29.86 mW); the clock, sequential and combinational power each stayed
within 0.1 mW of 3.0's (4.38, 12.46 and 15.56 mW). The estimate of the
specification was 63.2 mW before the gates, their enable registers and
the added hold buffers. The table below gives each
macro's power from sign-off's instance report, without the 0.047 mW that
the configuration adds to every instance; the 4.0 column sums each pair of
halves.

.. table:: Macro power by instance, workload at 800 ps (mW, estimates)

   ========= ============= =============== =============
   Macro     dcu 3.0 (r73) dcu_m128 (r76)  dcu 4.1 (r78)
   ========= ============= =============== =============
   G0        3.50          1.02            0.90
   G1        3.50          1.32            1.19
   G2        3.49          0.42            0.42
   K0.0      3.51          3.52            3.36
   K0.1      3.51          3.51            3.35
   K0.2      3.51          3.50            3.34
   K0.3      3.51          3.50            3.36
   K1.0      3.50          3.50            3.35
   K1.1      3.51          3.50            3.35
   K1.2      3.50          3.51            3.36
   K1.3      3.50          3.50            3.35
   all       38.54         30.79           29.34
   ========= ============= =============== =============

A knot macro reads on about 95 % of the workload's cycles, so its gate
saves little; the group macros, of which a pixel reads at most one, save
the rest. The workload's tiles 4800 to 4831 lie outside the group map and
read no group macro, so sign-off sees the group macros clocked on 62.9 %
of the cycles; with every pixel mapped they would add about 1.1 mW.

2.4 Views
---------

``make handoff`` (6 min 21 s) wrote the GDS, LEF, netlist, SPEF, both SDC
files and the SS, TT and FF timing views of dcu in build/handoff and read
every one back: the GDS and LEF outline of 175.824 x 119.880 um with 11
empty fakeram_256x64 cells, 268 signal pins with equal names and shapes in
LEF, DEF and GDS, the netlist's 11 macros and 5,862 scan flops (35
spares), every loaded net in the SPEF, and each view's insertion nearest
its own corner (core_clk 222.6, 169.4 and 141.0 ps at SS, TT and FF). The
models' port arcs agreed with the block's report within 1.0 ps for setup
at SS and 0.2 ps for hold at FF, on every arc, so the fall arc of
axi_wready that stood open in 3.0 (section 4.6) is closed. The self-test
caught all 15 of its faulty views. The pin table and the chain list stand
beside the views; every edge keeps the order of release 1.1, and each of
the 268 signal pins stands at its 3.0 position, layer and size
(pin_positions_3_0.tcl). The digest of the released layout,
signoff/released/dcu_4_1_layout.json, was written from it (80,814
instances of 169 masters, 44 layers, 10,652,877 flat shapes), and the
layout compares equal to it.

``make PRODUCT=dcu_m128 handoff`` (6 min 38 s) wrote and read back the
derivative's views as in release 4.0 (section 3.4): every check passed
and the self-test caught all 15 faulty views, and every view but the GDS
is byte-equal to that of run r76. The GDS differs in its bytes only,
where the write date stands; its layers compare equal with the 4.0
digest. The bank map stands beside the views.

2.5 dcu_m128 kept
-----------------

``make signoff`` builds and signs off dcu first, then rebuilds the
derivative and compares it with signoff/released/dcu_m128_4_0_layout.json
before it signs the derivative off; in run r78 the comparison gave

::

   PASS  layout/digest  layout equal to dcu_m128_4_0_layout.json (run r76, commit 3529c23), 129 s

CI checks that the 41 design inputs of the derivative equal those of
e7556f9 and that its placed stage equals that of run r76; each check
failed once on a bad input (a changed byte, an extra file, a moved
component). The layout scripts that both products read take the 4.1
rules only from settings that dcu's flow configuration sets.

2.6 Open items
--------------

- dcu_m128: its three open items of release 4.0 stand as they were (the
  latest core_clk register at 240.3 ps, eight halves leading by less than
  20 ps, 40 overflowed global-route cells), since its layout is that of
  4.0 (section 3.6).
- Both products: pix_in_valid, pix_in_ready and pix_out_valid against the
  one-level port rule, the latency at its limit of 17 and no pixel input
  lead, as in 3.0.
- The metal-only scripts have not been run on the 4.1 layout; the digest
  of the 4.1 layout, signoff/released/dcu_4_1_layout.json, is committed for
  a later change and replaces that of 3.0.
- Two mutants survive the bench of dcu, each proved equivalent outside CI:
  the carry bit of the log-amplitude product in the front end (``make
  proof-mutant``, run r34) and the G0 gate's enable stuck at 1 (``make
  proof-gate``, which proves the 256x64 wrapper with its gate held open
  equal to the wrapper as written, by k-induction, and fails on the
  enable stuck at 0 and on the chip enable stuck at 1). The second proof
  covers the wrapper; its reach to the block's ports rests on every other
  unit being the same source in both.
- The macro leads at FF (19.2 to 32.5 ps) are reported, not judged; K1.2
  leads by 19.2 ps there, and hold at its inputs is met (+21.1 ps at the
  worst macro pin on the flow's extraction).
- ``make gate-enables`` is a report; the enables are judged by sign-off's
  slack alone.
- Both macros have a typical Liberty view only, so macro timing, power and
  the drop are estimates. The kit has no layout of either, so they are
  empty cells in the GDS.
- ASAP7 has no antenna rules and the platform no metal fill rules. The
  sign-off DRC deck samples windows of the die, and the windows not drawn
  are checked only by the routing check.
- duplicates (--change since e7556f9): 16 pairs, kept. The own bench of
  4.1 shares its harness with the locked testbench, the hold bench and the
  derivative's bench, which stay as they are; the gate wrapper and the
  table writer match the derivative's frozen ones; the two new reports
  and the gate proof's miter share their loading and port lists with the
  existing reports and miters.

3. Release 4.0
==============

3.1 Release
-----------

Version 4.0 holds two products built from one set of sources. ``dcu`` is
release 3.0, unchanged: its design inputs and placed stage equal those of
2a0aaec, and its rebuilt layout equals the released digest. ``dcu_m128``
is its drop-in derivative, which holds every table in 21 fakeram7_128x64
halves and instantiates no fakeram_256x64, on the 3.0 outline, pins and
supply straps, with the function of revision 2.2, ID 0x44435503, the
register and address maps, latency and resets unchanged (design
specification, section 9). The figures come from run r76, a clean
``make signoff SIGNOFF_ARGS=--record``, ``make handoff`` and
``make PRODUCT=dcu_m128 handoff`` of commit 3529c23 in a fresh clone.
Release 4.0 is that commit's build (tag v4.0 on the commit that adds this
section), and the commits after 3529c23 add the copy of the derivative's
bank map into its hand-off folder (d0e8725, section 3.4), documents, the
run records, the recorded figures, the derivative's layout digest, the
worst-path and sign-off excerpts and the picture.

::

   SIGNOFF PASS dcu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: the command and every own check passed
   PASS  layout/digest  layout equal to dcu_3_0_layout.json (run r73, commit 2a0aaec), 127 s
   SIGNOFF PASS dcu_m128: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: the command passed, own checks open: clock-tree route-overflow (signoff/pending)

3.2 The derivative
------------------

Each knot macro and G0 and G1 became a pair of halves split by row bit 7,
and G2, which holds group words 512 to 599 in rows 0 to 87, a single half.
Each half's clock comes from a clock gate of its own (ICGx4) at its clock
pin, enabled by its read or write, so a half that is not read is not
clocked. The half select is registered with the read at the read edge, in
seven copies a word, and the table writer decodes the half when it takes
the word and launches each pair's write controls and gate enable from
registers in its own channel one edge before the write slot, with the read
enable joined there (design review, Y2 and Y3). The derivative is chosen
by its own design file, dcu_m128.json, with top module ``dcu``, and has its
own flow configuration, constraints, build folder build/dcu_m128,
sign-off configuration and hand-off views named ``dcu_m128``.

The row budget of 3.0 was taken again before any trial (design
specification, section 9): stacked halves are 43.2 um high, so with the
3.0 halo on every edge the middle band would fall from 27.5 to 25.1 um,
and a half band would be about 77 % full. The halves of a stack stand 0.192 um
apart, and the halo on their pinless short edges is 0.608 um, so each stack
keeps the 3.0 macro's edges and the bands keep their 3.0 heights. Trials
t1 to t24 (run record r75) then changed the placement groups, the chain
stitching, the output queue's control region, the group halves' bit cut,
the tree's macro gates and the hold margin at the macro inputs, not the
outline.

.. table:: dcu_m128 against dcu

   ==================================== ========================== ==========================
   Item                                 dcu (run r73)              dcu_m128 (run r76)
   ==================================== ========================== ==========================
   macros                               11 fakeram_256x64          21 fakeram7_128x64, each
                                                                   behind its own clock gate
   die                                  175.824 x 119.880 um       the same
   utilization, floorplan / routed      67.5 / 69.4 %              67.4 / 69.5 %
   halo, long / short macro edges       2.0 um                     2.0 um long, 0.608 um short
   placed timing at SS after repair     +23.8 ps                   -27.0 ps
   global-route overflow                0                          40 cells (M6 36, M2 4)
   hold buffers                         501                        837
   cells                                37,944                     39,513
   power (estimate)                     71.46 mW                   65.29 mW
   ==================================== ========================== ==========================

3.3 Timing and results
----------------------

.. table:: Results of dcu_m128, run r76

   ================================ ==================================
   Item                             Result
   ================================ ==================================
   setup, func SS / TT / FF         +20.5 / +113.8 / +164.8 ps
   hold, func SS / TT / FF          +24.6 / +15.0 / +7.0 ps
   setup, shift SS / TT / FF        +5,661.7 / +5,742.4 / +5,784.1 ps
   hold, shift                      as func
   core_clk at SS (sign-off         188.8 to 240.3 ps, skew 51.4 ps;
   parasitics)                      latest register 0.3 ps over 240
   core_clk at FF                   117.4 to 152.7 ps, skew 35.3 ps
   axi_clk at SS / FF               215.0 to 216.4 / 120.8 to 122.3 ps
   crossing registers apart         2.5 ps SS, 14.0 ps FF
   macro leads at SS / FF           11.9 to 37.9 ps, eight halves below
                                    20 ps / 0.8 to 24.4 ps (not judged)
   placed timing at SS              -27.0 ps after the placement repair
                                    (3 endpoints, TNS -48.3 ps)
   global route                     40 overflowed cells (M6 36, M2 4);
                                    detailed route 0 violations
   power (estimate)                 65.29 mW: clock 4.40, sequential
                                    12.74, combinational 16.37, macros
                                    31.78; leakage 2.79 inside
   static drop at the workload      VDD 1.21 %, VSS 1.06 % (estimate)
   drop at the assumption           VDD 1.80 % (12.62 mV), VSS 1.62 %
                                    (11.36 mV) at 74.32 mW of macros
   hold buffers by class            input port 180, functional 269,
                                    crossing 151, macro input 180, scan
                                    links 43, scan ports 12, output
                                    port 2; 837 in all
   SLVT share                       12.7 % (5,001 of 39,513)
   cells                            39,513 (36,585 from synthesis)
   spares and ties                  36 groups, 396 spares (1.0 %),
                                    farthest logic cell 17.8 um from a
                                    group and 18.8 um from a spare of
                                    any master (OA21x2); 8 tie pairs at
                                    0x03, partners 0.16 to 0.54 um away
   scan                             16 chains, 5,902 flip-flops (381 or
                                    382 a core_clk chain, 185 on
                                    axi_clk), 782 shifts
   throughput, latency              1,187 Mpx/s, 17 cycles
   bench, gate simulation           16 of 16, 24 of 24
   coverage, mutants                100 % lines and branches; 29 of 30,
                                    control 20 of 20
   DRC, LVS                         0 markers beyond stock, pass
   ================================ ==================================

Against 3.0, power fell by 6.17 mW: the macros draw 7.28 mW less (39.06 to
31.78 mW), since a pair clocks only the half that it reads and the group
halves one in five, and the cells 1.11 mW more, from the 21 clock gates,
the half selects and 336 more hold buffers. The drop at the workload is
VDD 1.21 % and VSS 1.06 %, within the 1.1 share; at the requirements'
assumption, where every half is read every cycle, it is 1.80 % and 1.62 %,
also within it. The worst setup path at SS lies in the weight generator's
cube (in 3.0 in a bank MAC), and the worst hold path at FF between two
pipeline registers of the blend, 2.8 ps thicker than 3.0's +4.2 ps. The
macro inputs take 180 hold buffers against 30: the halves are clocked
through their own gates, 11.9 to 37.9 ps ahead of their address registers
at SS against 38.7 to 53.0 ps, so their inputs gain less hold from the
lead, and the routed change keeps 12 ps more hold on them (run record r75,
section 2). Placement after its repair stood at -27.0 ps, within the 5 %
of the period, and the tree and routing closed it to +20.5 ps.

3.4 Views
---------

``make PRODUCT=dcu_m128 handoff`` (6 min 4 s) wrote the derivative's GDS,
LEF, netlist, SPEF, both SDC files and the SS, TT and FF timing views in
build/handoff_dcu_m128, each named dcu_m128, and read every one back: the
GDS and LEF outline of 175.824 x 119.880 um with 21 empty fakeram7_128x64
cells, 268 signal pins with equal names and shapes in LEF, DEF and GDS,
the netlist's 21 macros and 5,938 scan flops (36 spares), every loaded net
in the SPEF, and each view's insertion nearest its own corner (core_clk
243.7, 185.2 and 154.5 ps at SS, TT and FF). The models' port arcs agreed
with the block's report within 1.0 ps for setup at SS and 0.3 ps for hold
at FF, on every arc. The self-test caught all 15 of its faulty views. The
pin table and the chain list stand beside the views; every edge keeps the
order of release 1.1, and each of the 268 signal pins stands at its 3.0
position, layer and size (pin_positions_3_0.tcl, written from the 3.0
layout). The hand-off of commit 3529c23 did not yet copy the bank map;
commit d0e8725 adds it as dcu_m128_bank_map.rst, and the derivative's
hand-off was run again on that commit in the same clone (4 s: every view
was up to date, and the map was copied beside them). The digest of the released layout, signoff/released/dcu_m128_4_0_layout.json,
was written from it (82,316 instances of 168 masters, 44 layers), and the
layout compares equal to it.

The 3.0 hand-off in run r76 (5 min 41 s) gave the lines and figures of
section 4.4 again, with the one open arc of axi_wready.

3.5 Release 3.0 kept
--------------------

``make signoff`` rebuilds the 3.0 layout, signs it off and compares it
with signoff/released/dcu_3_0_layout.json before it builds and signs off
the derivative; in run r76 the comparison gave

::

   PASS  layout/digest  layout equal to dcu_3_0_layout.json (run r73, commit 2a0aaec), 127 s

CI checks that the 31 design inputs of the 3.0 build (sources, constraints,
flow configuration and scripts) equal their release 3.0 digests and that
its placed stage equals signoff/released/dcu_3_0_placed.json; each check
failed once on a changed input. Scripts and constraints that both
products read are judged there by the placed stage, and the hooks after
placement by the digest of ``make signoff`` alone (design review, Z5).

3.6 Open items
--------------

- dcu_m128: the latest core_clk register comes at 240.3 ps at SS on
  sign-off's parasitics, 0.3 ps over the 240 ps aim (239.0 ps on the
  flow's extraction), a weight-generator leaf behind its clock gate in the
  west band. Lifting the macro gates further made the tree later (t14,
  t17, t19), and a tighter skew limit left it as it was (t15). It stands
  in signoff/pending.
- dcu_m128: eight halves lead their address registers by 11.9 to 20.0 ps
  at SS, below the clock-tree check's 20 ps; hold at the macro inputs,
  which the lead serves, is met at sign-off (+7.0 ps at FF is the worst
  hold of the block, and not at a macro). At FF the leads are 0.8 to
  24.4 ps, which the check does not judge. It stands in signoff/pending.
- dcu_m128: the global route overflows in 40 cells (M6 36, M2 4), a column
  over the west knot stacks where the wires from the west band to channel
  0 have M6 alone (capacity 6, demand 7). The detailed route leaves no
  violation. The group-bit cut, the queue entries' region and a capacity
  setting over the macros did not clear it (run record r75). It stands in
  signoff/pending.
- dcu_m128: placement after its repair stands at -27.0 ps at SS, within
  the 5 % of the period, against +23.8 ps for 3.0.
- dcu: the SS timing view reads the fall arc of axi_wready 4.5 ps below
  the block, as released (section 4.6); it stands in signoff/pending.
- Both products: pix_in_valid, pix_in_ready and pix_out_valid against the
  one-level port rule, the latency at its limit of 17, no pixel input
  lead, and the east-strip transfer point taken apart by the tree builder,
  as in 3.0 (section 4.6).
- The metal-only scripts have been run on the 3.0 layout with an empty
  change only (run r74), and not on the derivative's layout. Its digest is
  committed for a later change.
- One mutant survives the bench in each product, the same one: a carry
  bit of the log-amplitude product in the front end, which both products
  share unchanged, that only bit 0 sees. It is proved equivalent by
  ``make proof-mutant`` outside CI (run r34).
- Both macros have a typical Liberty view only, so macro timing, power and
  the drop are estimates. The kit has no layout of either, so they are
  empty cells in the GDS.
- ASAP7 has no antenna rules and the platform no metal fill rules. The
  sign-off DRC deck samples windows of the die, and the windows not drawn
  are checked only by the routing check.
- duplicates (--change since 4d51c36, the last 3.0 document): 43 pairs,
  kept. They are the derivative's versions of the knot store, group lookup
  and table writer and its 128x64 macro wrapper against the 3.0 units they
  replace (the 3.0 files stay byte-equal to 2a0aaec) and against units of
  the same shape; its benches against the 3.0 benches and port lists; the
  128x64 macro and ICGx4 simulation models against the 256x64 and ICGx1
  models; its flow settings, macro placement and clock file against the
  3.0 ones, which the frozen 3.0 inputs keep as they are; the 3.0 pin list
  against the 1.1 one, both generated; and same-shape blocks within three
  scripts.

4. Release 3.0
==============

4.1 Release
-----------

Version 3.0 of ``dcu`` is a cost-down derivative of release 2.2. It keeps
the function of 2.2 (CONTROL[2] SKIP_SATURATED, ID 0x44435503), the
1.25 GHz grade and every limit of 2.x, folds the 2.2 patches into the
sources, and lays the block out again on a die of 21,078 um2, 10.2 %
below the 23,481 um2 of 2.x, with a new floorplan, grid, clock trees,
spares and pin positions. The figures come from run r73, a clean
``make signoff SIGNOFF_ARGS=--record`` and ``make handoff`` of commit
2a0aaec in a fresh clone. Release 3.0 is that commit (tag v3.0), and the
commits after it add only documents, the run records, the recorded
figures, the layout digest and the pictures. The floorplan was frozen at
commit b904692.

::

   SIGNOFF PASS dcu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: the command and every own check passed
   handoff-selftest: 15 checks failed on their faulty views, as they must
   PASS  pin_order  every edge in the order of pin_positions_1_1.tcl (north 152, west 66, east 50), each pin's layer and size equal, neighbours at least 0.096 um apart
   OPEN  handoff/port_arcs  axi_wready fall: model 484.6 ps, block 489.1 ps, -4.5 ps beyond 1.5

4.2 The change
--------------

The fold came first (run r56): the four 2.2 patches were applied unchanged,
the folded sources equal the patched copy file for file, and the function
checks passed at 800 ps (bench 16 of 16, 1,187 Mpx/s, latency 17, coverage
100 %, mutants 29 of 30 with control 20 of 20). The 2.2 patches, its
sign-off configuration, the 2.1 layout digest and the r55 excerpts now
stand in runs/revision_2_2.

The outline was derived from the 2.2 layout before any trial (design
specification, section 7.2.1): 6,027 um2 of routed cells over the
9,891 um2 of rows that the macros and halos leave in the new core, 61 %,
with every region planned below the placement density of 0.72. Trials
r57 to r72 (run record r57) then changed the placement flow, not the
outline: the blend's region sized to its registers, global placement to
5 % overflow, the cells in a region joining it before every legalization,
the regions lifted while the tree is built, the input gate over crossing
registers kept on its net, hold padding and trim at 10 ps on the routed
layout, and late macros climbing their own branch.

.. table:: Release 3.0 against 2.2

   ==================================== ========================== ==========================
   Item                                 2.2 (run r55)              3.0 (run r73)
   ==================================== ========================== ==========================
   die                                  186.624 x 125.820 um,      175.824 x 119.880 um,
                                        23,481 um2                 21,078 um2
   utilization, floorplan / routed      60.4 / 62.1 %              67.5 / 69.4 %
   rows filled by standard cells        52 %                       61 %
   placed timing at SS after repair     -6.5 ps (2.1)              +23.8 ps
   global-route overflow                0                          0
   mesh pitch, M7/M9 x M8               19.20 x 18.88 um           18.24 x 17.92 um
   hold buffers                         431 (2.1)                  501
   spares                               37 groups, 392 left        34 groups, 374
   ==================================== ========================== ==========================

4.3 Timing and results
----------------------

The table gives the worst slack of each mode and corner, and the other
results of the sign-off run.

.. table:: Results of run r73

   ================================ ==================================
   Item                             Result
   ================================ ==================================
   setup, func SS / TT / FF         +27.6 / +129.8 / +179.4 ps
   hold, func SS / TT / FF          +26.9 / +16.2 / +4.2 ps
   setup, shift SS / TT / FF        +5,728.8 / +5,801.8 / +5,834.7 ps
   hold, shift                      as func
   core_clk at SS (sign-off         218.6 to 236.6 ps, skew 17.9 ps
   parasitics)
   core_clk at FF                   131.0 to 146.4 ps, skew 15.4 ps
   crossing registers apart         2.2 ps SS, 13.8 ps FF
   macro leads at SS / FF           38.7 to 53.0 / 24.0 to 33.6 ps
   power (estimate)                 71.46 mW: clock 4.38, sequential
                                    12.46, combinational 15.56, macros
                                    39.06; leakage 1.49 inside
   static drop (estimate)           VDD 1.02 %, VSS 0.96 %
   hold buffers by class            input port 173, functional 107,
                                    crossing 141, macro input 30, scan
                                    links 38, scan ports 12
   SLVT share                       11.6 % (4,388 of 37,944)
   cells                            37,944 (35,684 from synthesis)
   spares and ties                  34 groups, 374 spares (1.0 %),
                                    farthest logic cell 18.4 um from a
                                    group and 19.6 um from a spare of
                                    any master; 8 tie pairs at 0x03,
                                    partners 0.16 to 0.76 um away
   throughput, latency              1,187 Mpx/s, 17 cycles
   bench, gate simulation           16 of 16, 24 of 24
   coverage, mutants                100 % lines and branches; 29 of 30,
                                    control 20 of 20
   DRC, LVS                         0 markers beyond stock, pass
   ================================ ==================================

Against 2.2, power fell by 0.22 mW (clock 4.68 to 4.38 mW on the shorter
tree) and the drop by half, from a finer mesh over a smaller core. The
worst hold at FF is +4.2 ps against +3.4 ps in 2.2, on a crossing from
the AXI slave into the front end's settings registers.

4.4 Views
---------

``make handoff`` (5 min 51 s) wrote the GDS, LEF, netlist, SPEF, both
SDC files and the SS, TT and FF timing views, each in a session of its own
corner, and read every one back: the GDS and LEF outline of 175.824 x
119.880 um, 268 signal pins with equal names and shapes in LEF, DEF and
GDS, the netlist's 11 macros and 5,841 scan flops (34 spares), every loaded
net in the SPEF, and each view's insertion nearest its own corner (core_clk
233.4, 176.3 and 147.0 ps at SS, TT and FF). The models' port arcs agreed
with the block's report within 1.3 ps for setup at SS and 0.3 ps for hold
at FF, but for the fall of axi_wready (section 4.6). The self-test caught
all 15 of its faulty views. The pin table, with every edge in the order of
release 1.1, and the chain list stand beside the views, and the digest of
the released layout, signoff/released/dcu_3_0_layout.json, was written from
it (80,043 instances of 173 masters, 44 layers).

4.5 Earlier releases
--------------------

Releases are named by commit: 1.0 is ce44ae9, 1.1 is 37f37d9, 2.0 was
built from 19ad8e9 and released at 8b9e580, 2.1 is 4a4e55c and 2.2 is
a855bef. The locked testbench is now that of 2.2 folded, and the locked
limits carry the die goal of 21,100 um2, so on every earlier checkout the
sign-off command's lock check fails and every other group is not run. On a
checkout of a855bef, ``signoff run signoff/dcu.toml --only lock`` gives

::

   fail files: 3 of 12 locked files are missing or changed: signoff/dcu.limits.toml, tb/dcu_tb_model.svh, tb/dcu_tb_tests.svh

and the same for dcu_eco (run r73). The targets that do not call the
command remain: on that checkout ``make final`` builds the 2.1 layout, and
``make eco-layout`` and ``make handoff`` the 2.2 layout and its views, as
in run r55; the 2.x outline would also miss the die goal. The figures of
the earlier releases stand in the sections below and in the run records
r23 (1.0), r25 (1.1), r32 (2.0), r53 (2.1) and r55 (2.2).

4.6 Open items
--------------

- The SS timing view reads the fall arc of axi_wready 4.5 ps below the
  block (484.6 against 489.1 ps), beyond the hand-off's 1.5 ps; it stands
  in signoff/pending, and ``make handoff`` reports it open. The layout
  tool's model writer carries the path's own slew through NOR2 _14947_
  (27.5 ps), where the block's timer, as sign-off does, takes the worst
  slew of its inputs (44.5 ps), so the AND2 behind it reads 4.5 ps faster.
  BUFx4 port drivers, the open-source model writer and joint input timing
  did not mend it (run r73). The arc has 403.5 ps of slack.
- pix_in_valid reaches the queue's credit register through six gate
  levels, and pix_in_ready and pix_out_valid leave two levels behind the
  reset synchronizer's port hold, against the specification's port rule
  of one gate level. They meet their budgets (design review, F2 of
  section 5).
- The latency is 17 cycles, the limit, so no pipeline edge is left in
  reserve for a later change.
- The pixel input lead of 2.1 is not used: the input gate also clocks the
  61 settings registers, and every feed that kept their time made them 22
  to 41 ps later on this floorplan (runs r66 to r68). The input ports take
  173 hold buffers instead of 126.
- The tree builder takes apart the common point of the bank sums'
  transfer into the east strip, whose hold is left to the padding and trim.
- The mouth of the 8 um group channel is the tightest area of the global
  route, at 93 % of what detailed routing can fill, with no overflow and
  no router violation (design review, X5). A metal-only change there is
  held to M1 to M4.
- The metal-only scripts were run on the 3.0 layout with eco/ empty (run
  r74): the copy, its synthesis, the clock leaves, the patch (374 spares in
  34 groups found, no endpoint changed) and the patched database were
  made, and the routing step stopped on the empty change, as it is written
  to. No routed change has been made on 3.0.
- One mutant survives the testbench, a carry bit of the log-amplitude
  product that only bit 0 sees, proved equivalent by ``make proof-mutant``
  outside CI (run r34).
- The macro has a typical Liberty view only, so its timing carries a 10 %
  derate and its power and the drop are estimates.
- ASAP7 has no antenna rules and the platform no metal fill rules. The
  sign-off DRC deck runs on 44 of the die's 216 windows in each draw, and
  the windows not drawn are checked only by the routing check.
- The equivalence step of CI proves the placed netlist; the sign-off
  command proves the final netlist at every sign-off run.
- duplicates (--change since 2.2): 2 pairs, in the generated 1.1 pin list
  and in the model tests folded from 2.2, kept.

5. Release 2.2
==============

5.1 Release
-----------

Version 2.2 of ``dcu`` adds CONTROL[2] SKIP_SATURATED and the revision code
0x03 (ID 0x44435503) to release 2.1, in metal alone: every cell, fill cell
and tie of the 2.1 layout keeps its master and its place, the logic of the
change is taken from the spare cells and the revision tie pairs, and only
wiring on M1 to M4 and their vias changed (ECO plan, section 6). The
released sources stay those of 2.1, and revision 2.2 is the set of patches
in eco/. The figures come from run r55, a clean
``make signoff SIGNOFF_ARGS=--record`` and ``make handoff`` of commit
a855bef in a fresh clone. Release 2.2 is that commit (tag v2.2), and the
commits after it add only documents, the run records and the recorded
figures. Release 2.1 is commit 4a4e55c.

::

   SIGNOFF PASS dcu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: the command and every own check passed
   PASS  layout/digest  layout equal to dcu_2_1_layout.json (run r53, commit 4a4e55c)
   SIGNOFF PASS dcu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   signoff-eco: the command and every own check passed
   handoff-selftest: 15 checks failed on their faulty views, as they must
   PASS  pin_table_equal  the pin table, supply straps included, equals that of release 1.1
   PASS  pin_positions  each of 268 signal pins at its position, layer and size in pin_positions.tcl

``make signoff`` took 50 min 1 s on eight threads, with a CI run sharing
the machine for its first 15 minutes, and ``make handoff`` 6 min 49 s.

5.2 The change
--------------

The patch found five changed endpoints: the new CONTROL[2] register and its
core-side sample, the pixel's enable at edge 1, and the read data bits 2
and 0. Bit 0 takes its new value from the revision tie swap alone. The nine
gates that synthesis gave the new logic were mapped onto eleven spare
gates, after the released enable and read functions were found inside the
new ones, and the two registers onto spare flip-flops. The hold loop took
two spare buffers for the new crossing. The table gives every taken spare.

.. table:: Spare cells taken, run r55

   =================== ====== ======= ================================== ==========
   Spare               Master Group   Use                                Distance
   =================== ====== ======= ================================== ==========
   spare_1_4_flop      SDFHx1 1_4     CONTROL[2] (skip_saturated)        5.0 um
   spare_0_4_flop      SDFHx1 0_4     its core-side sample               10.9 um
   spare_1_4_nand2_1   NAND2  1_4     inverter of CONTROL[2]             5.0 um
   spare_1_4_ao22      AO22   1_4     read data bit 2                    8.9 um
   spare_1_4_oa21      OA21   1_4     read data bit 2                    8.9 um
   spare_1_4_ao21      AO21   1_4     read data bit 2                    9.5 um
   spare_0_4_oa21      OA21   0_4     read data bit 2                    15.6 um
   spare_0_3_oa21      OA21   0_3     pixel enable at edge 1             17.4 um
   spare_0_4_ao21      AO21   0_4     CONTROL[2] write merge             11.6 um
   spare_0_4_ao22      AO22   0_4     CONTROL[2] write merge             12.5 um
   spare_1_3_oa21      OA21   1_3     CONTROL[2] write merge             27.0 um
   spare_1_3_ao22      AO22   1_3     CONTROL[2] write merge             25.8 um
   spare_1_3_ao21      AO21   1_3     CONTROL[2] write merge             27.0 um
   spare_0_4_buf       BUFx2  0_4     hold of the sample's data input    0.6 um
   spare_1_4_buf       BUFx2  1_4     hold of the sample's data input    12.5 um
   =================== ====== ======= ================================== ==========

The distance is from the mean place of the logic that the gate serves. 392
spares are left: 73 NAND2, 74 NOR2, 37 INV, 35 BUFx2, 34 AO21, 33 OA21,
37 XOR2, 34 AO22 and 35 SDFHx1.

Each taken flip-flop was clocked from the ungated leaf whose arrival at SS
and FF was nearest to that of the register it stands beside, and put into
that register's chain right after it. The leaves' mean arrivals with the
flow's extraction are given below, before and after the change.

.. table:: Clock leaves of the taken flip-flops, ps

   ======================= ================================ =============== ===============
   Leaf                    Flip-flop, chain                 SS before/after FF before/after
   ======================= ================================ =============== ===============
   clknet_leaf_1_clk_axi   CONTROL[2], chain 15 after       233.1 / 233.7   132.3 / 132.9
                           LOG_BASE[11] (185 flops)
   clknet_leaf_77_clk_core sample, chain 5 after            230.4 / 233.5   137.4 / 138.9
                           skip_sample (376 flops)
   ======================= ================================ =============== ===============

Scan enable comes from the tree nets that serve those registers (net1274
and net1271), never from the port net. The core_clk leaf and those two
nets are wired above M4, so they kept their wiring and each got a branch
of 0.5 to 6.8 um. The other 39 touched nets, the axi_clk leaf among them,
are wired on M1 to M4 alone and were routed again on M2 to M4, two of them
left with one pin and no wire. Sign-off counts 41 nets rerouted: the 37
routed, the 3 branched, and the old net of read data bit 2, which lost its
wire. M5 to M9 and V4 to V8 are unchanged, and the GDS layers that
changed are those of M1 to M4 and V1 to V3.

5.3 Timing and results
----------------------

Worst slack by mode and corner, in ps, is given below, with the 2.1 layout
of the same run beside it.

.. table:: Slack, run r55, 2.2 (2.1 in brackets)

   ====== ====== ======================= ====================
   Mode   Corner Setup                   Hold
   ====== ====== ======================= ====================
   func   SS     +24.2 (+24.2)           +21.4 (+22.1)
   func   TT     +117.8 (+117.9)         +10.9 (+12.3)
   func   FF     +170.1 (+171.3)         +3.4 (+2.9)
   shift  SS     +5,679.8 (+5,684.4)     +21.4 (+22.1)
   shift  TT     +5,768.1 (+5,768.0)     +10.9 (+12.3)
   shift  FF     +5,814.5 (+5,813.3)     +3.4 (+2.9)
   ====== ====== ======================= ====================

axi_clk's worst setup slack at SS is +171.3 ps (+171.5) and its worst hold
slack at FF +6.4 ps (+7.3), from sign-off's reports. The new paths, read on
sign-off's parasitics with ``make eco-paths``, are given below.

.. table:: New paths at sign-off, run r55, ps

   =================================== ===================== ==========
   Path                                Check                 Slack
   =================================== ===================== ==========
   CONTROL[2] to its sample (crossing) hold, FF, func        +20.4
   skip_sample to the sample (SI)      hold, FF, func, shift +18.9
   LOG_BASE[11] to CONTROL[2] (SI)     hold, FF              +17.8
   CONTROL[2] to LOW_ADDRESS[3] (SI)   hold, FF              +17.3
   sample to WRITE_DATA[47] (SI)       hold, FF              +30.2
   pixel enable at edge 1              hold, FF              +22.4
   read data bit 2                     hold, FF              +37.4
   registers on the touched nets (73)  hold, FF              +6.4
   all 81 endpoints                    setup, SS             +210.9
   =================================== ===================== ==========

.. table:: Other results, run r55

   ================================ ==============================================
   Figure                           2.2 (2.1)
   ================================ ==============================================
   frozen table                     0 changes on every kept item; cells added,
                                    removed, resized and moved 0; 41 nets
                                    rerouted
   clock insertion, core_clk SS     190.5 to 238.3 ps, skew 47.8 ps
   clock insertion, axi_clk SS      231.9 to 234.4 ps, skew 2.5 ps (1.4)
   crossing registers apart         1.0 ps at SS, 7.7 ps at FF (0.7, 7.6)
   power, workload at 800 ps        71.68 mW: clock 4.68, sequential 12.54,
                                    combinational 15.42, macros 39.05
                                    (leakage 1.49 inside them)
   static drop VDD, VSS             2.10 %, 1.85 % (2.10 %, 1.85 %)
   throughput, latency              1,187 Mpx/s, 17 cycles, constant
   SLVT share                       11.1 %
   cells, placed                    37,917, equal to 2.1
   scan                             16 chains, 5,807 flops (5,805)
   revision tie pairs               ID 0x03: bit 0 on its TIEHI, partner
                                    0.16 um away; every bit within 0.49 um
   bench                            12 runs, 16 items; gate simulation 24
   mutants                          29 of 30, control 20 of 20
   coverage                         100 % of lines and branches
   equivalence                      ECO netlist against the patched RTL's
                                    synthesis: pass; RTL check: pass
   ================================ ==============================================

5.4 Views
---------

Every view was built from the 2.2 layout and read back by its check.
The timing views' port arcs agreed with the block's own report within
1.2 ps for setup at SS and 0.4 ps for hold at FF. The GDS layers that
changed from release 2.1 are 19/0, 20/0, 21/0, 25/0, 30/0, 35/0 and 40/0
(M1, M2, V1, V2, M3, V3 and M4), listed in dcu_masks_changed.txt beside
the views.
The pin table of the layout, supply straps included, and every signal
pin's position, layer and size equal those of release 1.1. The integration
notes give what changed for chip integration.

5.5 Open items
--------------

The open items are those of the README: the spare reach of some masters
after the change, the DRC windows that no draw took, the endpoint search
on random patterns, pix_in_valid, pix_in_ready and pix_out_valid against
the port rule of one gate level, the latency at its limit of 17 cycles, the
east-strip transfer without a common point, the latest register within
1.7 ps of the 240 ps aim, the buffers of the global-route repair, the hold
slack at FF of +3.4 ps, the survivor mutant of the log-amplitude product,
the typical macro view, and no antenna or fill rules on this kit.

6. Release 2.1
==============

6.1 Release
-----------

Version 2.1 of ``dcu`` is a new layout of the 1.25 GHz grade with the
function, register map (ID 0x44435502), ports, outline, macro placement and
pin table of release 2.0. It brings a clock tree sized by level with the
flow's own points around the tree builder, hold buffers budgeted by class
and trimmed on the extracted layout, lower power, spare cells and the
revision code of ID on tie-cell pairs. The figures come from run r53, a
clean ``make signoff SIGNOFF_ARGS=--record`` and ``make handoff`` of commit
4a4e55c in a fresh clone. Release 2.1 is that commit (tag v2.1), and the
commits after it add only documents, the run records, the recorded figures
and the pictures. No tag
reaches a clone, so the releases are named by commit: 1.0 is ce44ae9, 1.1
is 37f37d9 and 2.0 was built from 19ad8e9 and released at 8b9e580.

::

   SIGNOFF PASS dcu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: the command and every own check passed
   handoff-selftest: 15 checks failed on their faulty views, as they must
   PASS  pin_table_equal  the pin table, supply straps included, equals that of release 1.1
   PASS  pin_positions  each of 268 signal pins at its position, layer and size in pin_positions.tcl

``make signoff`` took 16 min 20 s on eight threads and ``make handoff``
4 min 39 s.

6.2 Timing and results
----------------------

Worst slack by mode and corner, in ps, is given below, with release 2.0
beside it.

.. table:: Slack, run r53 (run r32 in brackets)

   ====== ====== ======================= ====================
   Mode   Corner Setup                   Hold
   ====== ====== ======================= ====================
   func   SS     +24.2 (+31.5)           +22.1 (+12.2)
   func   TT     +117.9 (+127.7)         +12.3 (+11.5)
   func   FF     +171.3 (+175.8)         +2.9 (+6.4)
   shift  SS     +5,684.4 (+5,741.2)     +22.1 (+12.2)
   shift  TT     +5,768.0 (+5,802.6)     +12.3 (+11.5)
   shift  FF     +5,813.3 (+5,834.3)     +2.9 (+6.4)
   ====== ====== ======================= ====================

The clock trees of the release layout are given below. The insertion
ranges and the crossing means come from the project's clock check, the
skew at the port registers from the sign-off report.

.. table:: Clock insertion and skew, run r53, ps

   ======== ====== ============== ======= ============== =================
   Clock    Corner Insertion      Skew    Crossing, mean Port registers
   ======== ====== ============== ======= ============== =================
   core_clk SS     190.5 to 238.3 47.8    233.6          32.2 from the mean
   axi_clk  SS     232.2 to 233.6 1.4     233.0          0.7
   core_clk FF     118.1 to 152.1 34.0    140.0          19.0
   axi_clk  FF     131.7 to 133.1 1.4     132.4          0.7
   ======== ====== ============== ======= ============== =================

Power on the workload at 800 ps (TT) is given by sign-off's group, with
leakage inside the groups.

.. table:: Power, mW (estimates)

   ============== ========= =========
   Group          r32       r53
   ============== ========= =========
   clock          6.46      4.68
   sequential     12.68     12.53
   combinational  15.97     15.42
   macros         39.05     39.05
   total          74.16     71.68
   leakage        1.52      1.49
   ============== ========= =========

.. table:: Hold buffers by class

   ============== ===== =====
   Class          r32   r53
   ============== ===== =====
   input port     358   126
   functional     605   94
   crossing       478   153
   macro input    55    28
   scan links     33    19
   scan ports     29    11
   total          1,558 431
   ============== ===== =====

.. table:: Other results, run r53

   ================================ ==============================================
   Figure                           Result
   ================================ ==============================================
   throughput, latency              1,187 Mpx/s, 17 cycles, constant
   static drop VDD, VSS             2.10 %, 1.85 % (share of 1.1: 2.23 %, 2.39 %)
   placed timing at SS              +23.6 ps at global placement, -6.5 ps repaired
   utilization                      60.36 % at the floorplan, 62.1 % routed
   SLVT share                       11.1 %
   cells, placed                    37,917 (35,596 logic)
   spare cells                      37 groups of ten gates and a flip-flop on one
                                    tie, the farthest logic cell 18.0 um away
   revision tie pairs               8, partners 0.16 to 0.49 um from their ties
   mutants                          29 of 30, control 20 of 20
   coverage                         100 % of lines and branches
   ================================ ==============================================

6.3 Views
---------

Every view was built from the final layout and read back by its check.
The timing views' port arcs agreed with the block's own report within 1.2 ps for setup at SS and 0.4 ps for hold at FF. The pin table of the layout, supply straps included, and every
signal pin's position, layer and size equal those of release 1.1. The
integration notes give what changed for chip integration.

6.4 Open items
--------------

The open items are those of the README: pix_in_valid, pix_in_ready and
pix_out_valid against the port rule of one gate level, the latency at its
limit of 17 cycles, the east-strip transfer without a common point, the
latest register within 1.7 ps of the 240 ps aim, the buffers of the
global-route repair, the hold slack at FF of +2.9 ps, the survivor mutant
of the log-amplitude product, the typical macro view, and no antenna or
fill rules on this kit.

7. Release 2.0
==============

7.1 Release
-----------

Version 2.0 of ``dcu`` is the 1.25 GHz grade of revision 1.1: core_clk
800 ps and axi_clk 1,600 ps at SS, with the function, register map, ports,
outline, macro placement and pin table of release 1.1. Revision 1.1 is
folded into the sources, and the pipeline spends its two reserved edges,
so the latency is 17 cycles. The figures come from run r32, a clean
``make signoff SIGNOFF_ARGS=--record`` and ``make handoff`` of commit
19ad8e9 in a fresh clone, and the release commit is 8b9e580. The release
commit adds only documents, the run records and the recorded figures to
that commit. No tag reaches a clone, so the 1.x releases are named by
commit: release 1.0 is ce44ae9 and release 1.1 is 37f37d9. Their checkouts
keep the synthesis and layout targets, but the lock check of the sign-off command
stops their sign-off, because the locked testbench is now that of 2.0. The
figures of 1.x therefore stand in runs r23 and r25 and in sections 3 and 4
below.

::

   SIGNOFF PASS dcu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: the command and every own check passed
   handoff-selftest: 15 checks failed on their faulty views, as they must
   PASS  pin_table_equal  the pin table, supply straps included, equals that of release 1.1
   PASS  pin_positions  each of 268 signal pins at its position, layer and size in pin_positions.tcl

``make signoff`` took 23 min 47 s on eight threads and ``make handoff``
5 min 9 s.

7.2 Timing and results
----------------------

Worst slack by mode and corner, in ps, is given below.

.. table:: Slack, run r32

   ====== ====== ========== ==========
   Mode   Corner Setup      Hold
   ====== ====== ========== ==========
   func   SS     +31.5      +12.2
   func   TT     +127.7     +11.5
   func   FF     +175.8     +6.4
   shift  SS     +5,741.2   +12.2
   shift  TT     +5,802.6   +11.5
   shift  FF     +5,834.3   +6.4
   ====== ====== ========== ==========

The placed design meets its aim before any setup repair. The table gives
the flow's own estimate at SS in mode func, with scan flops, clock gates,
derates and uncertainty, before and after the RTL change.

.. table:: Placed timing at SS, ps

   ================================ ============== ================
   Stage                            1.1 RTL (r27)  2.0 RTL (r32)
   ================================ ============== ================
   global placement                 -239.8         +23.0
   placement, repaired              -139.3         +20.9
   ================================ ============== ================

.. table:: Other results, run r32

   ================================ ==============================================
   Figure                           Result
   ================================ ==============================================
   throughput, latency              1,187 Mpx/s, 17 cycles, constant
   static drop VDD, VSS             2.30 %, 1.88 % (share of 1.1: 2.23 %, 2.39 %)
   power, macros                    74.2 mW, 39.0 mW (estimates)
   utilization                      60.35 % at the floorplan, 62.6 % routed
   SLVT share                       13.2 %
   clock insertion, core_clk SS     227.7 to 264.8 ps (limit 266.7)
   cells, placed                    38,569
   hold buffers                     1,558 (functional 605, crossing 478, input port 358, macro input 55, scan link 33, scan port 29)
   mutants                          29 of 30, control 20 of 20 (19 of 20 by the testbench alone)
   coverage                         100 % of lines and branches
   ================================ ==============================================

7.3 Views
---------

Every view was built from the final layout and read back by its check. The
timing views' port arcs agreed with the block's own report within
1.0 ps for setup at SS and 0.3 ps for hold at FF. The pin table of the
layout, supply straps included, and every signal pin's position, layer and
size equal those of release 1.1. The integration notes give what changed
for chip integration.

7.4 Open items
--------------

The open items are those of the README: pix_in_valid, pix_in_ready and
pix_out_valid against the port rule of one gate level, the latency at its
limit of 17 cycles, the clock insertion at SS within 1.9 ps of its limit,
the survivor mutant of the log-amplitude product, the
VDD drop 0.07 % over the share of release 1.1, the synthesis margin,
the hold buffers of the delay chains and the input register, the typical
macro view, and no antenna or fill rules on this kit.

8. Release 1.1
==============

The sections below are the notes of release 1.1 (commit 37f37d9), as
released.

8.1 Release
-----------

Version 1.1 of ``dcu`` is revision 1.1 of the block (CONTROL[1]
SKIP_FLAGGED and the revision code 0x02 in ID) built into the routed layout
of version 1.0 by a functional ECO. The released sources are unchanged,
revision 1.1 is the set of patches in eco/, which the revision 1.1 ECO
plan describes. The figures come from run r25, a clean ``make signoff`` and
``make handoff`` of commit bd1663d in a fresh clone. The release commit adds
only documents, the run records and the recorded figures to that commit.
``make signoff`` rebuilt and signed off the 1.0 layout, built the ECO layout
from it and signed that off, and gave the lines below.

::

   SIGNOFF PASS dcu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: the command and every own check passed
   SIGNOFF PASS dcu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   signoff-eco: the command and every own check passed
   handoff-selftest: 15 checks failed on their faulty views, as they must
   PASS  lef_equal  the LEF of 1.1 equals that of 1.0
   PASS  pin_table_equal  the pin table of 1.1 equals that of 1.0

``make signoff`` took 43 min 42 s on eight threads, for both layouts and
both sign-offs, and ``make handoff`` took 5 min 32 s.

8.2 ECO record
--------------

The patch was derived from the synthesized netlist of the patched RTL
(ECO plan, section 3) and found five changed endpoints: the
data inputs of the new registers u_axi_slave.skip_flagged and u_frontend.skip_sample,
of the pixel's enable bit u_frontend.pixel_1[9] and of the read data bits
u_axi_slave.axi_rdata[1:0]. The table gives the size of the patch as the
frozen check of sign-off counted it.

.. table:: Size of the patch, run r25

   ============== ====== ====================================================
   Figure         Value  Cells
   ============== ====== ====================================================
   cells_added    14     two SDFHx1 flip-flops, 11 gates (OR5, OR2, OR3,
                         OA332, NOR2, two AO332, OR4, OA21, two AO32) and
                         one hold buffer (BUFx2) on skip_sample/D
   cells_removed  8      _14934_, _14947_, _14948_, _14962_, _14963_,
                         hold5875, rebuffer1321, rebuffer1337
   cells_resized  0
   cells_moved    0
   nets_rerouted  110    101 nets whose pins changed, and neighbours
   ============== ====== ====================================================

Seven gates of the released read multiplexer of axi_rdata[1:0] (_14941_,
_14946_, _14951_, _14961_, _14964_, _14968_ and rebuffer1453) were freed by
the rewiring and are used again in place, so the eight removed cells are
the rest of that multiplexer's old logic. patch.txt of the build lists
every cell, connection and reused net.

The frozen check compares the ECO layout with the routed 1.0 database.

.. table:: Frozen items, run r25

   ============ ======================================================
   Item         Result
   ============ ======================================================
   ports        pass, 0 changes
   pins         pass, 0 changes
   pin_order    pass, 0 changes
   outline      pass, 0 changes
   placement    pass, 8 changes, the removed cells, all listed
   clock_tree   pass, 2 changes, the new flip-flops, both listed
   ============ ======================================================

Worst slack of the ECO layout by mode and corner, in ps, is given below.

.. table:: Slack of the ECO layout, run r25

   ====== ====== ========= =======
   Mode   Corner Setup     Hold
   ====== ====== ========= =======
   func   SS     +20.4     +22.0
   func   TT     +194.7    +12.9
   func   FF     +255.2    +7.4
   shift  SS     +5,701.5  +22.0
   shift  TT     +5,772.4  +12.9
   shift  FF     +5,809.7  +7.4
   ====== ====== ========= =======

8.3 Views
---------

``make handoff`` builds the views in build/handoff from the ECO layout,
reads each one back, writes a manifest, runs the self-test and compares the
LEF and the pin table with those of 1.0. The chain report of the layout,
dcu_scan_chains.tsv, stands beside the views. The table gives each view
with its check and the result of run r25.

.. table:: Hand-off views and checks, run r25

   ================= ====================== ==============================================
   View              Check                  Result
   ================= ====================== ==============================================
   dcu.gds           GDS check              pass, 186.624 x 125.820 um, 11 empty macros
   dcu.lef           LEF check              pass, 268 signal pins, VDD and VSS on M9
   LEF, DEF, GDS     views agree            pass, outline, 270 pins and 288 shapes equal
   dcu.lef           equal to 1.0           pass, equal byte for byte
   pin table         equal to 1.0           pass, generated from both DEFs, equal
   dcu.v             netlist check          pass, 11 macros, 4,849 scan flops, 32 ports
   dcu.spef          parasitics check       pass, every loaded net annotated
   dcu_func.sdc      constraints check      pass, self-contained, every name found
   dcu_shift.sdc     constraints check      pass, self-contained, every name found
   dcu_SS.lib        Liberty check          pass, 268 pins, 403 arcs
   dcu_TT.lib        Liberty check          pass, 268 pins, 403 arcs
   dcu_FF.lib        Liberty check          pass, 268 pins, 403 arcs
   dcu_SS.lib        setup arcs             pass, 16 arcs within 0.6 ps of the block
   dcu_FF.lib        hold arcs              pass, 16 arcs within 0.2 ps of the block
   all checks        self-test              15 faulty views, each caught
   ================= ====================== ==============================================

The integration notes give what changed for chip integration.

8.4 Open items
--------------

The following items are open in this release.

- The ECO's search for changed endpoints compares random patterns and is
  no proof. Sign-off's equivalence check of the ECO netlist is.
- The tests of revision 1.1 do not cover a core reset while a CONTROL write
  is in flight, nor SKIP_FLAGGED in scan_mode.
- The Liberty models and SDC files of 1.1 were read back by their checks
  but not compared with those of 1.0. The LEF and the pin table were.
- The placed design before repair misses the aim of 5 % of the period
  (-45 ps): the flow's estimate at SS read -134.1 ps after repair and
  legalization at placement (run r23). Repair after the clock tree closes
  it.
- The static drop uses 80 % of the 3 % limit on VSS and 74 % on VDD, which
  leaves 0.61 % and 0.77 % for the chip's grid (run r25).
- The macro has a typical view only, so its timing, power and the drop are
  estimates.
- One equivalent mutant survives in each configuration, and the
  equivalence step of CI does not decide a deep multiplier fault within its
  time limit.
- The repeaters beside the input pins are placed by the legalizer, so their
  distance to the pin (at most 14.3 um) is held by the final floorplan
  check, not by construction.

9. Release 1.0
==============


Version 1.0 of ``dcu`` is the 3:2 layout of the design frozen at commit
af72274 (knot width 14). Its figures come from run r23, a clean
``make signoff``, ``make handoff`` and ``make handoff-selftest`` of commit
3915007 in a fresh clone. The release commit adds only documents, the run
records and the recorded figures to that commit, so ``make signoff`` at the
release commit rebuilds the same layout. The sign-off gave the lines below.

::

   SIGNOFF PASS dcu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: the command and every own check passed
   handoff-selftest: 15 checks failed on their faulty views, as they must

An earlier candidate of this release, from run r20 (commit 5b43775), was
signed off too, but one hand-off check failed on it: the SS model's setup
arc of scan_in[6] lay 12.5 ps off the block's own report, because the pin
reached its first cell through about 100 um of wire. The layout flow now
puts a repeater beside every input pin after the clock tree (run r22), and
this release replaces that candidate.

9.1 Views
---------

``make handoff`` builds the views in build/handoff from the final layout,
reads each one back and writes a manifest with the size and hash of each
file. The table gives each view with its check and the result of run r23.

.. table:: Hand-off views and checks, run r23

   ================= ====================== ==============================================
   View              Check                  Result
   ================= ====================== ==============================================
   dcu.gds           GDS check              pass, 186.624 x 125.820 um, 11 empty macros
   dcu.lef           LEF check              pass, 268 signal pins, VDD and VSS on M9
   LEF, DEF, GDS     views agree            pass, outline, 270 pins and 288 shapes equal
   dcu.v             netlist check          pass, 11 macros, 4,847 scan flops, 32 ports
   dcu.spef          parasitics check       pass, every loaded net annotated
   dcu_func.sdc      constraints check      pass, self-contained, every name found
   dcu_shift.sdc     constraints check      pass, self-contained, every name found
   dcu_SS.lib        Liberty check          pass, 268 pins, 403 arcs
   dcu_TT.lib        Liberty check          pass, 268 pins, 403 arcs
   dcu_FF.lib        Liberty check          pass, 268 pins, 403 arcs
   dcu_SS.lib        setup arcs             pass, 16 arcs within 0.6 ps of the block
   dcu_FF.lib        hold arcs              pass, 16 arcs within 0.2 ps of the block
   all checks        self-test              15 faulty views, each caught
   ================= ====================== ==============================================

The kit has no layout of fakeram_256x64, so its eleven instances are empty
cells in dcu.gds, and the macro's GDS must be merged at chip level. The
integration notes give the outline, the pins, the clocks, the resets, the
scan chains and the power, and the bank map gives each knot's place.

9.2 Open items
--------------

The following items are open in this release.

- The placed design before repair misses the aim of 5 % of the period
  (-45 ps): the flow's estimate at SS read -134.1 ps after repair and
  legalization at placement (run r23). Repair after the clock tree closes
  it.
- The static drop uses 80 % of the 3 % limit on VSS and 74 % on VDD, which
  leaves 0.61 % and 0.77 % for the chip's grid.
- The macro has a typical view only, so its timing, power and the drop are
  estimates.
- One equivalent mutant survives, and the equivalence step of CI does not
  decide a deep multiplier fault within its time limit.
- The repeaters beside the input pins are placed by the legalizer, so their
  distance to the pin (at most 14.3 um here) is held by the final floorplan
  check, not by construction.
