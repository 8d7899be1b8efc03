================================
Saumur-DCU integration notes
================================

1. Block
========

Saumur-DCU is delivered as one hard block, ``dcu``, in ASAP7 with eleven
fakeram_256x64 macros inside it, each clocked through a gate of its own
from release 4.1 (section 10), with the table lock that release 4.2 makes
in metal on that layout (section 11), and from release 4.0 also as its
drop-in derivative ``dcu_m128`` with 21 fakeram7_128x64 macros (section 9).
Sections 2 to 8 give release 3.0's figures, which 4.1 and 4.2 change where
sections 10 and 11 say so. ``make handoff`` builds the views below
from the final layout, and each is read back before the target passes. The
table gives each view with the check that reads it.

.. table:: Hand-off views

   ================= ================================================== ==============================================
   View              Contents                                           Read back against
   ================= ================================================== ==============================================
   dcu.gds           layout with the kit's cells as instances           DEF die, macro count, DEF pin shapes
   dcu.lef           abstract: outline, pins, obstructions, M9 supplies DEF die, netlist ports, DEF pin shapes
   dcu_SS.lib        timing model at SS (0.63 V, 100 C)                 netlist ports and timed paths, block report
   dcu_TT.lib        timing model at TT (0.70 V, 25 C)                  netlist ports and timed paths
   dcu_FF.lib        timing model at FF (0.77 V, 0 C)                   netlist ports and timed paths, block report
   dcu.v             final netlist with scan chains                     kit libraries, macro count, scan ports
   dcu.spef          extracted parasitics of the final layout           every loaded net of the netlist
   dcu_func.sdc      functional constraints, self-contained             every object named in the netlist
   dcu_shift.sdc     scan shift constraints, self-contained             every object named in the netlist
   ================= ================================================== ==============================================

``make handoff-selftest`` runs each check on a copy of its view with one
fault and fails unless the check fails. Run r14 records both.

The kit has no layout for fakeram_256x64, so its eleven instances are empty
cells in dcu.gds, and the macro's own GDS must be merged at chip level.

The figures in sections 1 to 8 come from run r73, the release run of
version 3.0: a clean ``make signoff`` and ``make handoff`` of commit
2a0aaec, which gave SIGNOFF PASS with every check of the project's own and
every hand-off check passing. Release 4.0 rebuilt this layout equal to
its released digest (run r76) and adds the drop-in derivative
``dcu_m128`` on 21 fakeram7_128x64 macros, whose differences for chip
integration section 9 gives.

Release 3.0 is a cost-down derivative of 2.2 on a new die, so it takes a
new place in the chip floorplan. What software sees, the edges and the
order of the pins on each edge stay. The table gives what changed for
chip integration against release 2.2.

.. table:: Changes from release 2.2 to 3.0

   ==================== ==========================================================
   View or item         Release 3.0 against 2.2
   ==================== ==========================================================
   footprint            175.824 x 119.880 um, 21,078 um2, against 186.624 x
                        125.820 um (10.2 % smaller)
   pins                 same edges, layers, sizes and order on each edge as
                        1.1, at new positions (section 2)
   supply straps        ten VDD and ten VSS M9 straps at a pitch of 18.24 um,
                        against 19.2 um
   drop share           the block takes 1.02 % on VDD and 0.96 % on VSS, and
                        leaves the chip 1.98 % and 2.04 % (section 7)
   power                71.5 mW on the workload (71.7 mW in 2.2)
   dcu.gds, dcu.v,      new layout, netlist and parasitics; the 2.2 logic is
   dcu.spef             synthesized with the rest, and no spare is taken
   dcu_SS/TT/FF.lib     written anew, 268 pins (section 4)
   scan chains          5,807 flip-flops stitched anew, 374 or 375 on each
                        core_clk chain and 185 on the axi_clk chain (section 6)
   dcu_func/shift.sdc   unchanged
   function, registers  unchanged: CONTROL[2], ID 0x44435503, 17 cycles,
                        1,187 Mpx/s
   bank map, resets,    unchanged
   port budgets
   ==================== ==========================================================

The macro has a typical Liberty view only. Its power, every figure that
contains it (total power and static drop) and the timing of paths that
start or end at a macro are therefore estimates, and are marked as such.

2. Outline and pins
===================

The block is a rectangle of 1.467 : 1, wider east-west. The pixel input
is on the west edge and the pixel output on the east edge. The AXI4-Lite,
clock, reset and scan pins are on the north edge, in the stretch that no
macro covers. The south edge has no pins. Signals use M1 to M7, and M8 and
M9 carry only the supply mesh.

.. include:: pin_table.rst

The abstract obstructs M1 to M8 over the whole die. M9 is left open except
for the straps, so that the chip's own M9 straps of each net can land on
the block's straps at the positions above.

Every input is timed with a BUFx4_ASAP7_75t_L driver, and the budgets below
lie outside the block. They are counted from the clock at a register near
the mean arrival of the block's tree (section 3), so the chip's registers
at these ports should be clocked at about the same latency.

.. table:: Port budgets outside the block

   ========================================== ===== ======== ================== =====
   Pins                                       Edge  Clock    Budget             Load
   ========================================== ===== ======== ================== =====
   pix_in_valid, pix_in_ready, pix_in_data    west  core_clk 360 of 800 ps      4 fF
   pix_out_valid, pix_out_ready, pix_out_data east  core_clk 410 of 800 ps      4 fF
   axi_*                                      north axi_clk  900 of 1,600 ps    10 fF
   scan_en, scan_mode                         north core_clk 40 % of the period none
   scan_in, scan_out                          north by chain 40 % of the period 4 fF
   ========================================== ===== ======== ================== =====

Sign-off times scan_en in mode shift, at the 10 ns test clock, so its
budget is 4 ns. scan_mode is held in both modes, so it must be set before a
test and held, and its budget is not timed.

3. Clocks
=========

clk_core (1.25 GHz) and clk_axi (625 MHz) must come from one source, with
every rising edge of clk_axi on a rising edge of clk_core. The block times
every path between the two as a synchronous path and has no synchronizer
on them. Chip integration must hold the two clock pins within 20 ps of
each other at the block's edge, at every corner. The block's constraints
add these 20 ps to the uncertainty of every crossing, so a larger
difference is not covered by its sign-off.

The two trees are matched at the 152 core_clk and 101 axi_clk registers
that cross between the domains. The insertion delays of run r73 are given
below. The range over all registers of each tree and the mean at the
crossing registers come from the project's clock check on sign-off's
parasitics. The mean at the port registers is the clock arrival of the
sign-off report, from which the port budgets of section 2 are counted.

.. table:: Clock insertion delay, run r73, ps

   ======== ====== ============== ============= =================
   Clock    Corner All registers  Port, mean    Crossing, mean
   ======== ====== ============== ============= =================
   core_clk SS     218.6 to 236.6 228.1         232.2
   axi_clk  SS     228.8 to 230.5 229.8         230.0
   core_clk FF     131.0 to 146.4 139.9         143.5
   axi_clk  FF     128.7 to 130.3 129.6         129.7
   ======== ====== ============== ============= =================

The crossing registers of the two trees are 2.2 ps apart at SS and 13.8 ps
at FF, inside the block's own allowance of 20 ps. The macros are clocked
38.7 to 53.0 ps ahead of their address registers at SS. The timing views
are written with the propagated trees, so their port arcs include these
delays. In run r73 the worst setup slack was +27.6 ps at SS and the worst
hold slack +4.2 ps at FF, both in mode func. Paths to and from the macros
rest on the typical view with a 10 % derate, so their slack is an estimate.

4. Timing models
================

Each model is written from the final layout and its parasitics in a session
that holds only its own corner's libraries, from the functional constraints
without their port drivers. The models carry the block's own derates but no
clock uncertainty, so the chip's uncertainty and its drivers at the block's
pins apply on top. Timing arcs through a macro rest on its typical Liberty
view and are estimates at SS and FF.

The clocks must be propagated at the chip. With ideal clocks a timer takes
the model's clock tree delay (about the insertion delay given in section 3)
off every clock-to-output arc. The clock tree delays of each clock pin are
given for balancing the chip's tree and carry no derate.

The port budgets of section 2 count from a register clock pin inside the
block, listed in the header of each SDC. For the worst input and output of
each interface, the models' setup arcs at SS and hold arcs at FF were held to
the block's own timing report, within 1.5 ps (runs r14, r23, r25, r32, r53,
r55 and r73). Each input pin drives one repeater within 20 um, and each output
pin is driven by one cell within 20 um, so the model's pin timing sees the
same wire as the block (runs r22 and r31). pix_in_ready and pix_out_valid
leave through an AND cell and a buffer that the layout keeps, whose arcs do
not depend on the state of the other input.

5. Resets
=========

rst_core_n and rst_axi_n are active low and may change at any time. Each
reaches only the first stage of its domain's synchronizer, and the block
holds that path within one period of the domain's clock, so the pins need
no timing at chip level. The minimum pulse of each pin is given below from
the interface and register manual, section 6.1, which also gives the
outcome of each reset alone and of both together.

.. table:: Reset pins

   ========== ======== ====== ===============================================
   Pin        Domain   Active Minimum pulse, both clocks running
   ========== ======== ====== ===============================================
   rst_core_n core_clk low    4 clk_axi cycles (8 clk_core cycles), 6.4 ns
   rst_axi_n  axi_clk  low    4 clk_axi cycles (8 clk_core cycles), 6.4 ns
   ========== ======== ====== ===============================================

6. Test
=======

In functional use scan_en and scan_mode must be tied to 0. For a test
scan_mode is held at 1, scan_en is 1 in shift cycles and 0 in capture
cycles, and clk_core and clk_axi both run at 100 MHz with their rising
edges aligned as in functional use. scan_en may change after any edge of
the test clock within its budget of section 2, and sign-off times it into
every scan flip-flop and clock gate (section 12). In scan_mode the reset
synchronizers are bypassed and the pins reset the domains directly, so both
reset pins must be held high through the shift and capture cycles of a
pattern and changed only with the test clocks stopped.

Sixteen chains hold all 5,807 flip-flops, and chain i runs from scan_in[i]
to scan_out[i]. The lengths below are those of run r73, from the chain
report of the layout, which the hand-off carries as dcu_scan_chains.tsv.
Every scan flop (SDFH) passes its QN on, so a chain of odd length is
inverted. The scan shift simulation of the final netlist (776 shifts
through every chain) passed with these polarities. An inverted chain
returns at scan_out the complement of the bit shifted in. The chains follow
the clock tree's order, which the layout flow sets after the tree is built,
so test patterns must be made from the chain report of the released layout.
The 34 spare flip-flops (prefix spare\_) have their clock, data, scan input
and scan enable tied low and are on no chain.

.. table:: Scan chains, run r73

   ======= ============================ ======== ===== ==================
   Chain   Ports                        Clock    Flops Polarity
   ======= ============================ ======== ===== ==================
   0       scan_in[0] to scan_out[0]    core_clk 374   direct            
   1       scan_in[1] to scan_out[1]    core_clk 375   inverted          
   2       scan_in[2] to scan_out[2]    core_clk 375   inverted          
   3       scan_in[3] to scan_out[3]    core_clk 375   inverted          
   4       scan_in[4] to scan_out[4]    core_clk 375   inverted          
   5       scan_in[5] to scan_out[5]    core_clk 374   direct            
   6       scan_in[6] to scan_out[6]    core_clk 375   inverted          
   7       scan_in[7] to scan_out[7]    core_clk 375   inverted          
   8       scan_in[8] to scan_out[8]    core_clk 375   inverted          
   9       scan_in[9] to scan_out[9]    core_clk 375   inverted          
   10      scan_in[10] to scan_out[10]  core_clk 374   direct            
   11      scan_in[11] to scan_out[11]  core_clk 375   inverted          
   12      scan_in[12] to scan_out[12]  core_clk 375   inverted          
   13      scan_in[13] to scan_out[13]  core_clk 375   inverted          
   14      scan_in[14] to scan_out[14]  core_clk 375   inverted          
   15      scan_in[15] to scan_out[15]  axi_clk  185   inverted          
   ======= ============================ ======== ===== ==================

In mode shift the setup slack was +5,728.8 ps at SS and the hold slack
+4.2 ps at FF (run r73). The order of the flip-flops on each chain is in
the same chain report.

7. Power
========

The power below was taken over the pixel stream of the testbench's workload
run at 800 ps (mode func, typical corner, 0.7 V), in which a pixel enters on
nearly every cycle, and the static drop with the supplies held ideal at the
block's M9 pins, both in run r73. Each macro is taken at 2.73 pJ a read,
read on every cycle, which is 3.41 mW at 1.25 GHz: its Liberty view charges
3.36 mW on the clock pin, 0.047 mW is added, and its leakage comes on top.

.. table:: Power over the pixel stream, run r73

   ================================ ========= ===========================
   Part                             Power     Basis
   ================================ ========= ===========================
   macros, 11 x fakeram_256x64      39.1 mW   macro's view, estimate
   standard cells                   32.4 mW   kit's typical Liberty
   block                            71.5 mW   estimate
   ================================ ========= ===========================

The specification allows a static drop of 3 % on each rail for the whole
supply path. Drops add between levels, so the chip's own grid may take only
what the block leaves, measured from the supply to the block's M9 pins.
Release 1.1 left the chip 0.77 % on VDD and 0.61 % on VSS, and releases 2.1
and 2.2 left 0.90 % and 1.15 %. Release 3.0 leaves 1.98 % on VDD and
2.04 % on VSS, more than every earlier release on both rails: its mesh of
18.24 x 17.92 um was derived from the drop budget at the higher current
density of the smaller die (design specification, section 7.3), so a chip
grid laid out for release 1.1 serves it. The new straps need the chip's M9
straps of each net to land on the positions of the pin table.

.. table:: Static drop and share of the 3 % limit, run r73 (estimates)

   ==== ================ =============== ================================
   Rail Block's drop     Share of limit  Left for the chip's grid
   ==== ================ =============== ================================
   VDD  1.02 %, 7.1 mV   34 %            1.98 %, 13.9 mV
   VSS  0.96 %, 6.7 mV   32 %            2.04 %, 14.3 mV
   ==== ================ =============== ================================

The worst point of VDD lies at clkbuf_leaf_0_clk_core (97.58, 72.63) um,
the tree's second level at the north edge of the middle band, and that of
VSS at clkbuf_leaf_48_clk_core (69.34, 81.54) um, in the knot channel
beside K0.0.

8. Firmware
===========

Firmware loads the tables through the logical address map of the interface
and register manual, section 4, and the bank map gives each knot's place in
the macros. The correction stays off (CONTROL.ENABLE = 0) until the tables
and registers are loaded. Every table word is written low half first, and a
word whose high half answers SLVERR must be written again from its low half.
Firmware can tell the revisions apart by the revision code in the low byte
of ID (0x01 for 1.0, 0x02 for 1.1, 2.0 and 2.1, 0x03 for 2.2, 3.0 and
4.0). Releases 2.0, 2.1 and 3.0 and the derivative dcu_m128 of 4.0 change
nothing that software sees, so their ID is that of the release before,
and firmware cannot tell them apart by it. From 2.1 each bit of the revision
code is driven by one of a pair of tie cells, so that a later revision can
change it in metal alone, as 2.2 did for bit 0. Release 2.2 adds CONTROL[2]
SKIP_SATURATED, which passes a pixel whose flags bit 1 is set while ENABLE
is 1, as SKIP_FLAGGED does for bit 0 (interface and register manual,
revision 2.2, section 4.2). SKIP_FLAGGED and SKIP_SATURATED reset to 0, so
firmware written for 1.0 sees the behaviour of 1.0, and firmware written
for 1.1 to 2.1 that writes CONTROL[2] as 0 sees theirs.

9. The derivative dcu_m128
==========================

Release 4.0 adds ``dcu_m128``, a drop-in derivative of release 3.0 that
holds every table in 21 fakeram7_128x64 macros (128 rows of 64 bits) and
instantiates no fakeram_256x64 (design specification, section 9). It
takes the place of ``dcu`` in the chip floorplan without any change
there. ``make PRODUCT=dcu_m128 handoff`` writes its views in
build/handoff_dcu_m128 with the names of section 1 starting with
``dcu_m128`` (dcu_m128.gds, dcu_m128.lef, dcu_m128_SS.lib and so on), reads
each back with the checks of section 1, and puts the pin table, the scan
chain list and the bank map (dcu_m128_bank_map.rst) beside them. The top
module in dcu_m128.v is ``dcu``, as in 3.0. The figures of this section
come from run r76, the release run of version 4.0.

.. table:: dcu_m128 against release 3.0

   ==================== ==========================================================
   View or item         dcu_m128 against dcu of release 3.0
   ==================== ==========================================================
   macros               21 fakeram7_128x64, each knot macro and G0 and G1 as a
                        pair of halves split by row bit 7, G2 as one half;
                        each half behind a clock gate of its own
   dcu_m128.gds         21 empty fakeram7_128x64 cells, whose layout must be
                        merged at chip level as the 256x64 macro's is
   dcu_m128.v, .spef    new netlist and parasitics; 39,534 instances with the 21 macros cells
   dcu_m128_SS/TT/FF    written anew from the derivative's layout, the same 268
   .lib                 pins; port arcs agree with the block within 1.0 ps (setup, SS) and 0.3 ps (hold, FF)
   dcu_m128_func/       the derivative's own constraints (constraints/m128),
   shift.sdc            with the 3.0 clocks, port delays and budgets
   power                65.3 mW on the workload against 71.5 mW (section 7)
   drop share           VDD 1.21 % and VSS 1.06 % at the workload, which
                        leaves the chip 1.79 % and 1.94 %; 1.80 % and 1.62 %
                        with every macro read every cycle
   scan chains          5,902 flip-flops, 381 or 382 on each core_clk
                        chain and 185 on the axi_clk chain; chains 7 and 14
                        direct, the others inverted
   bank map             the logical map of the bank map is unchanged; each word's
                        half, row and bit are in the bank map of dcu_m128
   footprint, pins,     unchanged: 175.824 x 119.880 um, the 3.0 pin positions,
   straps               layers and sizes on every edge, the 3.0 M9 straps
   function, registers  unchanged: revision 2.2, ID 0x44435503, register and
                        address maps, 17 cycles, 1,187 Mpx/s
   clocks, resets,      unchanged: core_clk 800 ps, axi_clk divided by two and
   port budgets         phase aligned, the reset outcomes of section 5, the
                        port delays of section 4
   ==================== ==========================================================

Each half's clock passes a clock gate of its own (ICGx4) beside its clock
pin, enabled by the half's read or write, so a half is clocked only in the
cycles that use it. In scan shift the gates pass every edge (their SE is
scan_en), as the ungated macros of 3.0 were clocked; in capture they
follow their enable registers, which are on the chains. Chip integration
sees no new pin or mode. The macros are clocked 11.9 to 37.9 ps ahead of
their address registers at SS, against 38.7 to 53.0 ps in 3.0; eight halves
lead by less than the 20 ps that the project's clock check asks, and the
item stands open, with hold at the macro inputs met at sign-off.

.. table:: Clock insertion delay of dcu_m128, run r76, ps

   ======== ====== ============== ============= =================
   Clock    Corner All registers  Port, mean    Crossing, mean
   ======== ====== ============== ============= =================
   core_clk SS     188.8 to 240.3 222.5         218.4
   axi_clk  SS     215.0 to 216.4 215.8         215.9
   core_clk FF     117.4 to 152.7 137.6         135.7
   axi_clk  FF     120.8 to 122.3 121.6         121.7
   ======== ====== ============== ============= =================

The crossing registers of the two trees are 2.5 ps apart at SS and 14.0 ps
at FF, inside the block's own allowance of 20 ps, so the 20 ps that chip
integration must hold between the clock pins (section 3) stay as in 3.0.
The core_clk tree's latest register comes at 240.3 ps, 0.3 ps over the
project's aim of 240 ps; this is an open item of the block, covered by its
sign-off timing, and asks nothing of the chip. In run r76 the worst setup
slack was +20.5 ps at SS and the worst hold slack +7.0 ps at FF, both in
mode func, and in mode shift +5,661.7 ps at SS.

.. table:: Power over the pixel stream, dcu_m128, run r76

   ================================ ========= ===========================
   Part                             Power     Basis
   ================================ ========= ===========================
   macros, 21 x fakeram7_128x64     31.8 mW   macro's view, estimate
   standard cells                   33.5 mW   kit's typical Liberty
   block                            65.3 mW   estimate
   ================================ ========= ===========================

The power is taken as in section 7. A pair reads one half a pixel, so its
gates clock about half the macro edges of a 256x64 macro, and the group halves
one in five.

.. table:: Static drop of dcu_m128 and share of the 3 % limit, run r76 (estimates)

   ==== ====================== ============================ ===============================
   Rail Workload (block)       Every macro every cycle      Left for the chip's grid
   ==== ====================== ============================ ===============================
   VDD  1.21 %, 8.4 mV         1.80 %, 12.6 mV              1.79 % (workload), 1.20 % (all)
   VSS  1.06 %, 7.4 mV         1.62 %, 11.4 mV              1.94 % (workload), 1.38 % (all)
   ==== ====================== ============================ ===============================

The second column is the requirements' assumption, every one of the 21
macros read every cycle at 3.41 mW plus its leakage whatever its gate
does, 74.32 mW of macros in all, with the rest of the block at the
workload (``make PRODUCT=dcu_m128 drop-assumption``). A chip grid laid out
for release 1.1 (0.77 % on VDD and 0.61 % on VSS) serves the derivative at
both. The worst point of both rails at the workload lies at (82.30,
85.59) um, at the east edge of the north-west knot channel.

Firmware, the logical bank map, the register and address maps, the
resets and the test modes are those of release 3.0; the bank map of
dcu_m128 gives each word's half, row and bit for chip-level memory test
and failure analysis. The top module of every view is ``dcu``, so a
netlist that instantiates the block needs no change beyond the views it
reads.

10. Release 4.1 of dcu
======================

Release 4.1 is a new layout of ``dcu`` in which each of the eleven
fakeram_256x64 takes its clock through a gate of its own (ICGx4) beside
its clock pin, enabled by the macro's read or write (design specification,
section 10). It takes the place of release 3.0, or of dcu_m128, in the
chip floorplan without any change there, and it is delivered under the
names of section 1 (``make handoff`` writes dcu.gds, dcu.lef, dcu_SS.lib
and so on in build/handoff). The figures of this section come from run
r78, the release run of version 4.1.

.. table:: dcu 4.1 against release 3.0

   ==================== ==========================================================
   View or item         dcu 4.1 against dcu of release 3.0
   ==================== ==========================================================
   dcu.gds, dcu.lef     the same outline, 11 empty fakeram_256x64 cells on the
                        3.0 sites, the 3.0 pin positions, layers and sizes on
                        every edge, the 3.0 M9 straps
   dcu.v, dcu.spef      new netlist and parasitics: 38,080 instances, 11 macros,
                        each behind an ICGx4, 5,862 scan flops (35 spares)
   dcu_SS/TT/FF.lib     written anew from the 4.1 layout, the same 268 signal
                        pins; port arcs agree with the block within 1.0 ps
                        (setup, SS) and 0.2 ps (hold, FF), so 3.0's open
                        axi_wready arc is closed
   dcu_func/shift.sdc   unchanged constraints, the 3.0 clocks, port delays and
                        budgets
   clock insertion      core_clk 192.4 to 223.0 ps at SS (3.0: 218.6 to 236.6),
                        115.6 to 143.0 ps at FF; the views carry it
   power                62.1 mW on the workload against 71.5 mW (macros 29.9
                        against 39.1 mW)
   drop share           VDD 0.92 % and VSS 1.08 % at the workload; 1.19 % and
                        1.17 % with every macro read every cycle
   scan chains          5,827 flip-flops on 16 chains, rebuilt from the 4.1
                        layout (the chain list beside the views)
   function, registers  unchanged: revision 2.2, ID 0x44435503, register and
                        address maps, bank map, 17 cycles, 1,187 Mpx/s
   clocks, resets,      unchanged: core_clk 800 ps, axi_clk divided by two and
   test modes           phase aligned, the reset outcomes of section 5, scan
                        shift at 10 ns
   ==================== ==========================================================

Each macro's gate passes every edge in scan shift (its SE is scan_en), so
the macros are clocked in shift as in 3.0, and in capture it follows its
enable register, which is on a chain; chip integration sees no new pin or
mode. A table word whose slot meets a core reset may be written one edge
after the reset takes effect; the outcome is one that section 5 allows
(the word old or new, its high half answered SLVERR).

.. table:: Clock insertion delay of dcu 4.1, run r78, ps

   ======== ====== ============== ============= =================
   Clock    Corner All registers  Port, mean    Crossing, mean
   ======== ====== ============== ============= =================
   core_clk SS     192.4 to 223.0 210.8         210.7
   axi_clk  SS     216.0 to 217.8 217.0         217.1
   core_clk FF     115.6 to 143.0 128.5         127.1
   axi_clk  FF     123.0 to 124.7 124.1         124.1
   ======== ====== ============== ============= =================

The crossing registers of the two trees are 6.4 ps apart at SS and 3.0 ps
at FF, inside the block's own allowance of 20 ps, so the 20 ps that chip
integration must hold between the clock pins (section 3) stay. The
macros are clocked 22.7 to 36.5 ps ahead of their address registers at
SS. The core_clk tree of 4.1 is earlier than that of 3.0 (mean 210.8
against 228.2 ps at SS), so a chip tree balanced to the 3.0 views must be
balanced again to the 4.1 views. In run r78 the worst setup slack was
+22.6 ps at SS and the worst hold slack +8.5 ps at FF, both in mode func,
and in mode shift +5,643.8 ps at SS.

.. table:: Power over the pixel stream, dcu 4.1, run r78

   ================================ ========= ===========================
   Part                             Power     Basis
   ================================ ========= ===========================
   macros, 11 x fakeram_256x64      29.9 mW   macro's view, estimate
   standard cells                   32.2 mW   kit's typical Liberty
   block                            62.1 mW   estimate
   ================================ ========= ===========================

A knot macro is clocked on about 95 % of the workload's cycles and a group
macro only when a pixel's group word lies in it, so the gates save 9.2 mW
at the macros. A workload whose every pixel maps to a group word would
draw about 1.1 mW more.

.. table:: Static drop of dcu 4.1 and share of the 3 % limit, run r78 (estimates)

   ==== ====================== ============================ ===============================
   Rail Workload (block)       Every macro every cycle      Left for the chip's grid
   ==== ====================== ============================ ===============================
   VDD  0.92 %, 6.4 mV         1.19 %, 8.3 mV               2.08 % (workload), 1.81 % (all)
   VSS  1.08 %, 7.6 mV         1.17 %, 8.2 mV               1.92 % (workload), 1.83 % (all)
   ==== ====================== ============================ ===============================

The second column is the requirements' assumption, every one of the 11
macros read every cycle at 3.41 mW plus its leakage whatever its gate
does, 38.93 mW of macros, with the rest of the block at the workload
(``make drop-assumption``). Both are within the 1.1 share (2.23 % on VDD,
2.39 % on VSS), so a chip grid laid out for release 1.1 serves 4.1. Both
rails' worst point at the workload lies at clock_blend_delay (43.04,
79.65) um, the common point of the blend's delay chains in the west band.

11. Release 4.2 of dcu
======================

Release 4.2 is the 4.1 layout of ``dcu`` changed in its wiring alone: the
table lock CONTROL[3] and ID 0x44435504 (interface manual of the patched
copy, section 5.4). It takes the place of release 4.1 in the chip
floorplan without any change there. ``make handoff`` writes its views as
dcu_eco.gds, dcu_eco.lef, dcu_eco_SS.lib and so on in build/handoff_dcu_eco;
the cell in each view is ``dcu``, as before. The figures of this section
come from run r80, the release run of version 4.2.

.. table:: dcu 4.2 against release 4.1

   ==================== ==========================================================
   View or item         dcu 4.2 against dcu of release 4.1
   ==================== ==========================================================
   function, registers  CONTROL[3] TABLE_LOCK (RW, reset 0 by the AXI reset, kept
                        by a core reset); every table write refused with SLVERR
                        while it is 1; ID 0x44435504. The address map, the other
                        registers, the bank map, the latency of 17 cycles and
                        1,187 Mpx/s do not change
   masks                M1 to M4 and V1 to V3 (GDS layers 19, 20, 21, 25, 30, 35
                        and 40) against the 4.1 digest; the base layers, M5 to
                        M9 and V4 to V8 unchanged
   dcu_eco.gds,         the 4.1 outline, macro sites, pin positions, layers and
   dcu_eco.lef          sizes, M9 straps; the LEF equal in pins and outline
   dcu_eco.v,           the 4.1 instances, 17 spare cells now in use (16 gates,
   dcu_eco.spef         1 flip-flop), 54 nets touched; parasitics extracted anew
   dcu_eco_SS/TT/FF.lib written anew from the 4.2 layout, the same 268 pins;
                        port arcs agree with the block within 1.0 ps (setup,
                        SS) and 0.2 ps (hold, FF); core_clk insertion 222.6,
                        169.4 and 141.0 ps at SS, TT and FF, as in 4.1
   dcu_eco_func/shift   the 4.1 constraints, with mode shift as section 12
   .sdc                 gives
   scan chains          5,828 flip-flops on 16 chains; chain 15 (axi_clk) has 186
                        flip-flops in place of 185, and its scan_out, inverted in
                        4.1, now gives the shifted data unchanged, since each
                        SDFH drives its successor from QN (chain list beside the
                        views)
   clocks, power, drop  core_clk 192.6 to 223.1 ps at SS (4.1: 192.4 to 223.0),
                        axi_clk 216.1 to 218.4 ps; 62.09 mW on the workload
                        (4.1: 62.08); drop 0.92 and 1.08 % at the workload and
                        1.19 and 1.17 % at the assumption, as in 4.1
   not changed          footprint, pins, pin order, supply straps, drop share,
                        bank and address maps, latency, resets and their
                        outcomes, test modes, dcu_m128
   ==================== ==========================================================

A firmware that loads the tables and then sets TABLE_LOCK sees SLVERR on
any later table write until it clears the lock, and the pixel stream does
not stall for a refused write. A lock written between the two halves of a
word drops that word's low half on the next table write, so a loader that
is interrupted must repeat both halves (interface manual of the patched
copy, section 5.4). The two products now differ in function: dcu_m128
reads ID 0x44435503 and has no TABLE_LOCK (CONTROL[3] reads 0 and writes to
it are ignored).

12. Timing of scan_en
=====================

Up to release 4.2 the shift constraints held scan_en at 1, so sign-off
timed no path from it. The shift constraints of both products now leave it
free (dcu_shift.sdc, dcu_eco_shift.sdc and dcu_m128_shift.sdc of the
hand-offs), and sign-off times scan_en into every scan enable pin, the SE
pins of the scan flip-flops and of the clock gates, for setup and hold at
SS, TT and FF, at the 10 ns test clock with 4 ns outside the block
(section 2). The capture paths are timed in the same mode, with the reset
pins held as section 6 gives. The layouts, netlists, parasitics and timing
views do not change, and every path is met without an ECO.

The figures below are sign-off's, from run r82.

.. table:: Paths from scan_en in mode shift, run r82

   ========== ==================================== =========== ========
   Layout     Scan enable pins                     Setup, SS   Hold, FF
   ========== ==================================== =========== ========
   dcu 4.1    5,937 (5,827 flip-flops, 110 gates)  +4,749.6 ps +26.4 ps
   dcu 4.2    5,938 (5,828 flip-flops, 110 gates)  +4,749.2 ps +26.5 ps
   dcu_m128   6,022 (5,902 flip-flops, 120 gates)  +4,481.9 ps +22.9 ps
   ========== ==================================== =========== ========

The worst setup path of each layout ends at the scan enable of a macro
clock gate, whose clock comes early, and the worst hold path at a
flip-flop of the pixel pipeline. The slack lies beyond the 4 ns budget,
which chip integration must still meet.
