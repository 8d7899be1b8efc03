=================================
Saumur-DCU design specification
=================================

1. Function
===========

Saumur-DCU removes the wiggling error and the amplitude-dependent offset from
the phase of every iToF depth pixel. The error is a bicubic uniform B-spline
over phase and log amplitude, taken from one of 32 calibration sets and
blended between two temperature planes by a per-sensor weight. The block
serves up to four 1.2-megapixel sensors at two modulation frequencies and
90 frames a second, 885 Mpx/s, and takes one pixel each core cycle. This
specification is that of the 1.25 GHz grade, revision 2.2, whose core clock
is 800 ps at the slow corner. Revision 2.0 kept the function, the register
map, the ports, the outline and the pin placement of revision 1.1, the
1.1 GHz grade. Revision 2.1 is a new layout of revision 2.0 with a designed
clock tree, fewer hold buffers, lower power, spare cells and tie cells for
the revision code, and the same function, register map and pins. Revision
2.2 adds CONTROL[2] SKIP_SATURATED, which passes a pixel whose flags bit 1
is set, and the revision code 0x03. It was made in metal alone on the
routed layout of release 2.1 (section 7.5). Revision 3.0 is a cost-down
derivative of 2.2 with the same function, register map, bank map, latency
and revision code, folded into the sources and laid out again on a die at
least 10 % smaller (section 7).

The block is one flat level, ``dcu``, in ASAP7 with eleven fakeram_256x64
macros. Ports, registers, the address map and the behaviour seen from outside
are given in the interface and register manual. This document defines the
arithmetic, the tables, the pipeline, the clocking and the floorplan.

2. Parameters
=============

The knot width K is the one sizing parameter of the design.

.. table:: Design parameters

   ============================ ========== ===============================
   Parameter                    Value      Notes
   ============================ ========== ===============================
   knot width K                 14         12 planned, 10 to 14 allowed
   phase knots a set and plane  8          periodic
   amplitude knots              7          windows w = 0 to 3
   calibration sets             32         8 sensor + 4 freq + group
   temperature planes           2          blended per sensor
   weight precision             13 bits    unsigned, 8192 = 1.0
   output queue                 20 beats   at least latency + 2
   latency                      17 cycles  limit 17
   ============================ ========== ===============================

3. Arithmetic
=============

All quantities below are integers. ``>>`` is an arithmetic shift right,
which rounds towards minus infinity, and every rounding point is written out
as an added constant ahead of a shift. The widths in section 3.6 are large
enough that no intermediate value overflows, so the result is exactly the
integer result of these formulas. The evaluation order is fixed: amplitude
within each bank, then phase across the four banks, then the two planes.

3.1 Phase split
---------------

The phase p (16 bits) gives the segment and its fraction.

::

   s = p >> 13            segment, 0 to 7
   u = p & 8191           fraction, 13 bits

Segment s uses the four periodic phase knots s - 1, s, s + 1 and s + 2,
taken modulo 8.

3.2 Log amplitude
-----------------

The amplitude a (16 bits) is mapped to a log2 value l in Q4.8 by
leading-one detection. The 8 bits below the leading one are taken as the
fraction, so log2(1 + f) is approximated by f.

::

   l = 0                                    if a = 0
   e = position of the leading one of a     0 to 15
   f = ((a << (15 - e)) >> 7) & 255
   l = 256 e + f

The window position x, in Q2.13, follows from the LOG_BASE and LOG_SCALE
registers (both 12 bits, Q4.8).

::

   d = max(l - LOG_BASE, 0)
   x = min((d * LOG_SCALE) >> 3, 32767)
   w = x >> 13            amplitude window, 0 to 3
   v = x & 8191           fraction, 13 bits

Window w uses the amplitude knots w to w + 3. The reset value of LOG_SCALE
(0.25) spreads the 16 octaves of the amplitude over the four windows.

3.3 B-spline weights
--------------------

The same function gives the four weights of a 13-bit fraction f, for the
phase (f = u, weights P0 to P3) and for the amplitude (f = v, weights A0
to A3). Weight i belongs to the i-th of the four knots in use.

::

   t2 = (f * f) >> 13
   t3 = (t2 * f) >> 13
   r  = 8192 - f
   r2 = (r * r) >> 13
   r3 = (r2 * r) >> 13
   W3 = (t3 * 10923 + 32768) >> 16
   W0 = (r3 * 10923 + 32768) >> 16
   W1 = 5461 - t2 + ((t3 + 1) >> 1)
   W2 = 8192 - W0 - W1 - W3

These follow the uniform cubic B-spline, (1 - t)^3 / 6, (3t^3 - 6t^2 + 4) / 6,
(-3t^3 + 3t^2 + 3t + 1) / 6 and t^3 / 6 with t = f / 8192, within 2 counts of
8192 at every f. W2 is formed as the remainder, so the four weights always
add up to exactly 8192. Each lies between 0 and 5462.

3.4 Calibration set
-------------------

The group g (0 to 3) of a pixel is its tile's entry in the group map
(section 4.1), or 0 for a tile index of 4,800 or more. The calibration set
is

::

   set = 8 * sensor + 4 * freq + g

3.5 Correction
--------------

Let c(z, k, j) be amplitude knot w + j (j = 0 to 3) of phase knot k in
plane z of the pixel's set, a signed K-bit value in phase counts. The four
phase knots in use are held by the four banks of each plane (section 4.2),
and bank b holds knot k_b, with weight index i_b.

::

   i_b = (b - s + 1) mod 4
   k_b = (s - 1 + i_b) mod 8

For each plane z and bank b, first along amplitude and then along phase:

::

   A(z,b) = c(z,k_b,0) * A0 + c(z,k_b,1) * A1 + c(z,k_b,2) * A2 + c(z,k_b,3) * A3
   R(z,b) = (A(z,b) + 32) >> 6
   M(z,b) = R(z,b) * P[i_b]
   Q(z,b) = (M(z,b) + 4096) >> 13

Then across the banks of each plane, and between the planes with the
pixel's temperature weight tw (the TEMP_WEIGHT register of its sensor,
0 to 256):

::

   S(z) = Q(z,0) + Q(z,1) + Q(z,2) + Q(z,3)
   E    = 256 * S(0) + (S(1) - S(0)) * tw
   err  = (E + 16384) >> 15

The error is subtracted from the phase with saturation:

::

   y    = p - err
   clip = 1 if y < 0 or y > 65535, else 0
   out  = min(max(y, 0), 65535)

A pixel is passed, with output phase p and clip 0, when

::

   ENABLE = 0
   or SKIP_FLAGGED = 1 and flags[0] = 1
   or SKIP_SATURATED = 1 and flags[1] = 1

ENABLE, SKIP_FLAGGED, SKIP_SATURATED, tw, LOG_BASE and LOG_SCALE are the
values in force when the pixel is accepted.

3.6 Widths
----------

The table gives the signed width that holds each quantity at K = 14 and in
general.

.. table:: Datapath widths

   ========= ======= ========= ==========================================
   Quantity  K = 14  General   Bound
   ========= ======= ========= ==========================================
   c         14      K         knot
   A         28      K + 14    abs(A) <= 2^(K-1) * 8192
   R         22      K + 8     abs(R) <= 2^(K+6) + 1
   M         35      K + 21    P below 2^13, unsigned
   Q         22      K + 8
   S         24      K + 10
   E         33      K + 19
   err       18      K + 4
   y         18      18
   ========= ======= ========= ==========================================

4. Tables and memories
======================

All eleven memories are fakeram_256x64 macros (256 words of 64 bits, one
port, no write mask), each behind the wrapper ``dcu_sram_256x64``. The
256x128 shape is not available to the flow, and a check fails if a netlist
instantiates one.

4.1 Group map
-------------

The group map holds a 2-bit group for each of 4 sensors x 4,800 tiles, which
is 38,400 bits or 600 words over the macros G0 to G2.

::

   entry  e   = 4800 * sensor + tile
   word   gw  = e >> 5,  bits 2 (e mod 32) + 1 to 2 (e mod 32)
   macro      = gw >> 8, row gw mod 256

4.2 Knot store
--------------

The knot store holds 2 planes x 32 sets x 8 phase knots x 4 amplitude
windows = 2,048 words. Each plane is split over four banks by phase knot
modulo 4, so each bank holds exactly one of the four knots that a pixel
needs, and one read in each bank gives both 4 x 4 neighbourhoods. A word
holds the four amplitude knots w to w + 3 of one phase knot.

::

   macro  K(z).(k mod 4)
   row    8 * set + 4 * (k >> 2) + w
   bits   K(j+1) - 1 to Kj hold amplitude knot w + j, j = 0 to 3
          bits 63 to 4K are stored as zero

Bank b reads row 8 set + 4 (k_b >> 2) + w, so bit 2 of the row is worked
out for each bank. It is the same in all four banks only for s = 1 (knots
0 to 3) and s = 5 (knots 4 to 7). Every cycle the
eight knot macros return 8 x 4 x K = 448 knot bits at K = 14.

Table writes arrive through the logical address map of the interface manual,
where knot word L = 1024z + 32 set + 4k + w goes to macro K(z).(k mod 4)
at row 8 set + 4 (k >> 2) + w. The bank map document lists every knot
index with its macro, word and bits.

5. Pipeline
===========

5.1 Stages
----------

The edge at which a beat is accepted is edge 0. The units follow the data
flow, one module a file.

.. table:: Stage plan

   ====== ===================================================== ================
   Edge   Stage                                                 Unit
   ====== ===================================================== ================
   0      input register, settings captured                     dcu_frontend
   1      phase split, log2 of amplitude, group entry address   dcu_frontend
   2      group macro read                                      dcu_group_lookup
   3      group bits registered, window position x              dcu_group_lookup
   4      bank rows registered beside each knot macro           dcu_knot_store
   5      knot macros read                                      dcu_knot_store
   6      knot words registered at the macros                   dcu_knot_store
   7      knot differences, copy of the amplitude weights       dcu_bank_mac
   8, 9   amplitude dot product A, R                            dcu_bank_mac
   9      copy of the phase weight                              dcu_bank_mac
   10, 11 phase product M, Q, in carry-save form at edge 10     dcu_bank_mac
   12     Q of the eight banks taken into the east strip        dcu_blend
   13     sum S of four banks a plane                           dcu_blend
   14, 15 temperature blend E and rounding to err               dcu_blend
   16     subtraction with saturation, written to the queue     dcu_blend
   17     first edge at which the beat can leave                dcu_out_fifo
   ====== ===================================================== ================

Revision 2.0 adds the stages of edges 7 and 12 to the pipeline of revision
1.1, which used 15 of the 17 cycles allowed. The amplitude weights are
registered by the weight generator in the west band at edge 6 and reach all
eight banks, and in revision 1.1 that fan-out and the knot subtraction
both lay on the path into the first amplitude stage. Each bank now forms
its knot differences and takes its own copy of the weights at edge 7, so
that the amplitude stage of edge 8 starts from local flip-flops. The phase
weight of each bank is copied at edge 9 from the rotator's register of
edge 8, which adds flip-flops but no cycle. The bank sums leave the middle
band at edge 12 into registers in the east strip, so that the four-way sum
of edge 13 starts there and not up to 100 um away. The latency is 17
cycles in every case.

ENABLE and the other settings are captured at edge 0 by the input
register's gated clock. SKIP_FLAGGED (revision 1.1) was added to the routed
layout of release 1.0 as an ECO and is kept in that form in the sources.
SKIP_SATURATED (revision 2.2) is written in the same form, because it is
made in metal alone on the layout of release 2.1 (section 7.5). Each skip
bit is sampled by an ungated register of its own on every edge of clk_core
(skip_sample and saturated_sample) and applied at edge 1, where the pixel's
enable bit is formed from the ENABLE of edge 0:

::

   enable = ENABLE and not (skip_sample and flags[0])
                   and not (saturated_sample and flags[1])

The pipeline never stalls, so edge 1 of a pixel always follows its edge 0
by exactly one cycle, and the value that each ungated register holds
between them is the one that it sampled at edge 0. The pixel therefore sees
both skip bits as they stood at its acceptance, exactly as it sees ENABLE,
and a write or an AXI reset makes one cut that is shared by the three bits.
The two registers take no reset and follow CONTROL[1] and CONTROL[2] one
core edge later in every state, so a core reset alone keeps the bits, as it
keeps every register, and an AXI reset clears them with the same cut as
ENABLE.

The weights are formed in dcu_weight_gen from edge 4, from the fractions of
edges 1 and 3, and meet the knot words at edges 8 and 10. dcu_rotator turns
the four phase weights, not the 448 knot bits, so that bank b receives
P[i_b]. Each bank then multiplies its own window where it is read, and only
Q, 22 bits at K = 14, leaves the bank.
Both multipliers of a bank span two edges, because a 20 x 13 product with a
33-bit final adder does not fit one 909 ps cycle at the slow corner within
the SLVT limit, and it fits 800 ps no better.

5.2 Flow control
----------------

pix_in_ready is driven from a register. It is high only while the output
queue has room for every beat in flight, so the pipeline never stalls and
pix_out_ready feeds only the queue. With a registered ready the queue needs
at least the latency plus two entries for full rate. 20 entries cover the
latency of 17 cycles with one to spare. Every register and clock-gate enable
of the queue that a pop changes takes one of two next values, both formed
from registers and the pixel input handshake, and pix_out_ready only
selects between them in one kept cell, so the port meets its flip-flops
and clock-gate enables through one gate. Stage registers are clock gated by
their stage's valid bit through ``dcu_clock_gate``.

5.3 Table writes
----------------

``dcu_axi_slave`` gathers the 64-bit word and hands it to
``dcu_table_writer`` in the core domain. The writer takes the first empty
input slot, or forces one by holding pix_in_ready low for one cycle at most
once in eight cycles. It drives the macro's address, write enable and data
from its own ungated registers through a multiplexer in dcu_sram_256x64 when
the empty slot reaches the macro's read stage (edge 2 for a group macro,
edge 5 for a knot macro). The gated stage registers of the empty slot keep
the previous pixel's address, so the write never travels through them.

The demand is 4 sensors x 1,228,800 pixels x 2 frequencies x 90 frames,
885 Mpx/s. One forced slot in eight leaves 1,250 x 7 / 8 = 1,094 Mpx/s, which
is the floor during a table load at full AXI rate.

6. Clocks, resets and modes
===========================

6.1 Clocks
----------

Two clocks enter on the north edge from one source. Every rising edge of
clk_axi coincides with a rising edge of clk_core at the pins, so paths
between the domains are timed as synchronous paths and need no
synchronizer.

.. table:: Clocks

   ========= ======== ========== ======== =========== ==========
   Clock     Port     func       shift    Setup unc.  Hold unc.
   ========= ======== ========== ======== =========== ==========
   core_clk  clk_core 800 ps     10 ns    27 ps       8 ps
   axi_clk   clk_axi  1,600 ps   10 ns    55 ps       8 ps
   ========= ======== ========== ======== =========== ==========

The two clock pins may differ by at most 20 ps at the block's edge. That
allowance is added to the setup and hold uncertainty of every path between
the domains, so a crossing that meets timing at the block still meets it
with the pins 20 ps apart. Chip integration must hold the pins within it.

The two trees are matched in insertion delay at the crossing registers.
All eleven macros are clocked from the register tree, about 40 ps ahead of
the registers that drive their inputs, so their 50 ps hold needs few
buffers while the 218 ps read still leaves over 500 ps to the read
register.

6.2 Resets
----------

Each domain has an active-low pin that reaches only the first stage of its
``dcu_reset_sync``. Assertion and release both pass through its two
synchronizer stages and one more register, and every flip-flop of the
domain takes a synchronous reset from that register, so every flip-flop is a
plain scan flip-flop. The port hold is formed from the second stage and that
register, so that the first stage feeds nothing but the second. The port
ready registers are held low from one cycle before the domain enters reset
until one cycle after it leaves. The minimum pulse of four clk_axi cycles gives the
core domain eight cycles of reset, in which the AXI side samples the core's
reset state at least three times and answers every outstanding table word.
In scan_mode the synchronizer is bypassed and the pin resets the domain
directly.

6.3 Modes
---------

In mode ``func`` scan_en and scan_mode are 0. In mode ``shift`` scan_mode
is 1, scan_en is 1 in shift cycles and 0 in capture cycles, and both clocks
run at 100 MHz. Sixteen scan chains, each within one clock domain, cover
every flip-flop, and no chain ends on a synchronizer's first stage. The
flow's constraints leave scan_en and scan_mode free, so that the shift
paths and the registers behind clock gates are timed and repaired. Sign-off
mode func holds both at 0 by case analysis. Mode shift holds scan_mode at 1
and leaves scan_en free, so that its paths into every scan enable pin of
the flip-flops and clock gates are timed at the 10 ns test clock, with 40 %
of the period outside the block, and the shift and capture paths are timed
together.

7. Floorplan
============

7.1 Outline
-----------

Releases 1.0 to 2.2 used a core of 3:2 sized for 56 % utilization of
standard cells and macros at RTL freeze (commit af72274), 182.304 x
121.500 um in a die of 186.624 x 125.820 um (23,481 um2). Their routed
layouts filled that core to 62.1 % without overflow, and the cells filled
the rows that the macros and their halos leave to 52 % (section 7.2).
Revision 3.0 sizes its outline from those rows instead, since die cost is
priced on density. The die is a rectangle of 1.45 to 1.55 : 1, wider
east-west, on the 0.432 um macro grid and the 0.27 um rows, and its area is
at most 21,100 um2, the goal of the locked limits.

.. table:: Outline of revision 3.0

   ================================ ==============================
   Quantity                         Value
   ================================ ==============================
   die                              175.824 x 119.880 um, 21,078 um2
   die aspect                       1.467 : 1
   core, inset 2.16 um              171.504 x 115.560 um, 19,819 um2
   macros with their halos          9,928 um2
   rows left to standard cells      9,891 um2
   cells of release 2.2, routed     6,027 um2, 60.9 % of those rows
   floorplan, scan flops swapped in 13,372 um2 with the macros, 67.5 %
   routed, expected                 about 69 % of the core
   placement density                0.72
   ================================ ==============================

The die is 10.2 % below that of 2.x. Its height is set by the middle band
that the bank MACs need (section 7.2), and the width then follows from the
area, so the die is taller than 3:2. The floorplan check holds the die and
core to the values above, the aspect and grid to their rules and the
utilization of the floorplan below the placement density. The density of
0.72 stands 4.5 points above the floorplan's 67.5 %, the figure that the
check judges, with room for the tree, the repairs and the spares, which
took the 2.2 layout from 60.4 % to 62.1 % of its core, and this layout to
69.4 % (run r73).

7.2 Placement
-------------

The floorplan follows the data flow from west to east.

::

              north pins: AXI, clocks, resets, scan
     +----+---------+-------------------------------------------+------+
     | G0>| AXI,    | K0.0>| MAC |<K0.1      K0.2>| MAC |<K0.3   |      |
     |    | table   |                                           | plane|
   W |    | writer  |                                           | sums,| E
     | front end,   | middle band: weights, rotator, bank MACs  | blend|
     | group lookup |                                           | queue|
     | G1>|   |<G2  | K1.0>| MAC |<K1.1      K1.2>| MAC |<K1.3   |      |
     +----+---+-----+-------------------------------------------+------+

The group macros stay in the west, with their pins facing the front end.
G0 stands alone in the north-west corner, mirrored so that its pins face
east. G1 and G2 form a facing pair in the south-west corner across a channel
of 8 um, G1 mirrored and G2 not. No column holds more than two group
macros. The west band between G0 and the pair holds the 66 pixel input
pins, the front end, the weights and the rotator. The north pins stand
over the AXI slave and the table writer, in the stretch between G0 and
K0.0 that no macro covers.

Plane 0 lies along the north edge and plane 1 along the south edge, east of
the group pair. Each pair of knot macros faces across a channel of 20 um,
one mirrored and one not, so that only R0 and MY are used and the M4 pins
keep their direction. Macro halos are 2 um. A macro whose pin column would
lie under an M5 strap pair of the grid is moved east by one 0.432 um step,
because the strap would take the pins' via access. This moves G0 and G1 off
the core edge by 0.432 um, and every macro east of them by as much. The macro
origins are given below in um from the die's lower left corner, as the
placement script computes them from the outline.

.. table:: Macro placement of revision 3.0

   ========= ==================== =============== ===========
   Macro     Instance             Origin x, y     Orientation
   ========= ==================== =============== ===========
   G0        g_macro[0]           2.592, 75.696   MY
   G1        g_macro[1]           2.592, 2.160    MY
   G2        g_macro[2]           27.216, 2.160   R0
   K0.0      g_plane[0].g_bank[0] 47.952, 75.696  MY
   K0.1      g_plane[0].g_bank[1] 84.672, 75.696  R0
   K0.2      g_plane[0].g_bank[2] 105.408, 75.696 MY
   K0.3      g_plane[0].g_bank[3] 142.128, 75.696 R0
   K1.b      g_plane[1].g_bank[b] K0.b x, 2.160   as K0.b
   ========= ==================== =============== ===========

Each knot channel holds the read and row registers, the write multiplexers,
the hold buffers and the first amplitude stage (edge 7) of its two banks.
The rest of the two dcu_bank_mac instances is placed in the half of the
middle band beside the channel, as a placement region, and the knot read
registers join their pair's region so that they stay at the macro pins. The
east strip of 12.9 um holds the plane sums, the blend and the output queue.

7.2.1 Row budget
~~~~~~~~~~~~~~~~

The row budget of revision 3.0 starts from the released layout of 2.2
(run r55), whose routed cells are measured by unit and by region with
``make row-budget`` (scripts/row_budget.tcl). A cell that synthesis named
without a path takes the unit of most of its neighbours. Of the 6,027 um2
of cells, taps included, the bank MACs take 3,417 um2, the blend 578, the
output queue 483, the weight generator 464, the front end 378, the knot
store 231 and the AXI slave 156. In one macro row, six macros (G1, G2 and
four knot macros) with their halos and channels take 162.7 um of the core's
width in 2.x, so a narrower core shortens the two knot channels, the group
channel or the east strip, and a lower core the middle band.

.. table:: Rows and cells by region, 2.2 layout (run r55) and 3.0 floorplan

   ============================== ========== ============ =========== ==========
   Region                         2.2 rows   2.2 cells    3.0 rows    planned
   ============================== ========== ============ =========== ==========
   knot channel, each             713 um2    422 um2      701 um2     60 %
   half band beside a pair, each  895 um2    515 um2      736 um2     70 %
   bank pair region, each         1,608 um2  937 um2 58 % 1,437 um2   65 %
   west band                      1,600 um2  653 um2 41 % 1,205 um2   54 %
   north-west (AXI corner)        1,260 um2  622 um2 49 % 1,081 um2   58 %
   south-west (group channel)     345 um2    106 um2 31 % 166 um2     64 %
   east strip beside the band     660 um2    120 um2 18 % 350 um2     34 %
   east strip, north and south    1,735 um2  726 um2 42 % 1,117 um2   65 %
   all rows                       11,669 um2 6,027 um2    9,891 um2   61 %
   ============================== ========== ============ =========== ==========

The planned density is the 2.2 cells of a region over its 3.0 rows. The
outline keeps the 2.x arrangement, with three changes that the budget
sets. The middle band is kept as high as the rows of a die of 21,100 um2
allow at an aspect near its lower bound, 27.5 um against 33.5 um, so that
the bank pair regions stay at about 65 %, below the placement density.
The group channel narrows from 12 to 8 um, since its rows were 31 % full,
and that width goes to the east strip. The east strip narrows from 19.8 to
12.9 um and holds the blend and the output queue at about 58 % over its
height. The blend's registers from edge 12 on get a region of their own in
the middle of the strip, sized to fill to 55 %, instead of the whole
height of the band as in 2.x, whose 660 um2 held 120 um2 of cells. The
west band and the AXI corner keep the front end, the weights, the AXI slave
and the table writer, and the parts of the blend's delay lines that follow
them, at 54 to 58 %.

The knot channels keep their width, because they carry the most wire. The
global route of the 2.2 layout used 42 to 51 % of the vertical tracks of M3,
M5 and M7 over each channel and 32 to 34 % of the horizontal ones, against
40 % of the horizontal tracks over the half bands and 22 to 24 % over the
west regions (guide lengths over the tracks of each direction). Each channel
ends the 278 signal pins of its two macros (128 read bits, 128 write data
bits, 16 address bits, the enables and two clocks), which leave the macros
on M4 and turn there. The first amplitude stage, the bank sums and the
clock leaves go out through the ends of the channel into the band. The
lower band carries the same east-west traffic on 18 % fewer tracks, so
its horizontal use is expected near 49 %.

Trials through global routing are judged by placed timing by pipeline
stage, the congestion of these regions, their placed densities, the drop
and the layout picture. The outline is frozen from the first trial that
has no overflow, placed timing within 5 % of the period and the drop
within 3 %. Trials r57 to r60 kept the outline and missed placed timing
by 64 to 127 ps, for causes of the placement flow rather than of the
outline (section 7.2.2). Trial r61 was the first to meet all three
(+23.8 ps, no overflow, and the drop of r57's grid read 1.9 and 1.8 % once
scaled), and the outline above was frozen from it. The floorplan check
holds it, and each region's placed density is held below the placement
density by the band budget check of ``make ci``.

7.2.2 Placement flow
~~~~~~~~~~~~~~~~~~~~

Three rules of the placement flow follow from the trials of the new
outline (runs r57 to r72).

- The blend's region covers the middle of the east strip only, sized so
  that its registers fill it to 55 %. A region holds no other cells, and
  over the whole band it left the output queue too few rows beside its
  pins (r57). At 65 % the global route overflowed inside it (r58).
- Global placement runs to an overflow of 5 %, and before every
  legalization of the flow each cell that stands in a region joins that
  region's group. Legalization keeps other cells out of a region, and it
  had moved the unnamed glue cells of the knot channels (the address
  multiplexers at the macro pins, the inverters behind the read registers)
  up to 53 um, which cost the table writer's address paths 116 ps (r59 to
  r61).
- The regions are lifted while the clock tree is built and set again
  before the repair behind it, since the tree builder keeps its own
  buffers out of every region (r66).

The pin plan fits its edges as follows. The north stretch of 24.6 um takes
the 152 AXI, clock, reset and scan pins, at 0.096 um at least, or 14.6 um.
The west band takes the 66 pixel input pins and the east edge the 50 output
pins. Every edge keeps the order, layer and size of its pins in release 1.1.
Each pin moves with the stretch of the floorplan that it stood in (the
north stretch between G0 and K0.0, the middle band, or the north macro row
beside the east strip). Between the first and the last pin of an edge the
1.1 gaps are kept, and where the edge is now shorter every gap wider than
two tracks gives up the same share of its width, so that neighbours stay
at least two M4 or M5 tracks apart.

7.3 Grid and clocks
-------------------

Signals use M1 to M7. The grid has M1 and M2 rails, M5 and M6 straps, thin
M7 straps that join M6 to M8 (both run east-west), and an M8 and M9 mesh
whose M9 straps are the block's supply pins. The macros join it through M5
straps over their M4 supply pins.

The M7 to M9 straps come in pairs, VSS then VDD, whose pitch is set from
the core so that the outer pairs stand 2 um inside both core edges, as a
multiple of 0.32 um, which holds whole M7, M8 and M9 tracks, and no coarser
than a cap. On the earlier outline a fixed pitch of 21.6 um left the last
pair 19 um short of the east edge, and the cells of the east strip reached
the mesh only along M6 (run r13).

The cap is derived from the drop budget. The 2.x mesh cell was 19.2 x
18.88 um, and the same power over a core 10.5 % smaller raises the current
density by 11.8 %. The mesh cell is therefore shrunk in proportion, to
about 324 um2, which a cap of 18.4 um gives as 18.24 um across and 17.92 um
up the 171.5 x 115.6 um core, ten VDD and ten VSS straps on M9 each way
(the 2.x cap of 21.6 um would give 20.48 x 17.92 um). At global route the
new mesh read 9 % less drop on VDD than the 2.2 layout, where the 2.x cap
read 2 % more (run r57), and sign-off read 1.42 % on VDD and 1.40 % on VSS
(run r64), within the 1.1 share of 2.23 and 2.39 %.

The clock trees are built as follows, from the floorplan of section 7.2.
Both clocks enter on the north edge, clk_core at x = 32.2 um and clk_axi at
x = 35.4 um, over the AXI corner. The tree builder of the layout flow
builds the levels and sizes each of them from the libraries' buffers by its
load, with the leaves aimed at 60 ps of slew at SS, within the Liberty
limit of 320 ps and the sign-off limit of 60 ps at TT. The flow's own
scripts place the clock gates, the common points, the input lead, the
macro feeds and the axi_clk chain around it, as the paragraphs below give.

.. table:: core_clk tree of revision 3.0 (run r73)

   ============== ======================================================== =================
   Level          Cells and where they stand                               Cells
   ============== ======================================================== =================
   1              BUFx12f beside the clk_core pin                          1
   2              BUFx16f at the north edge of the middle band, x = 97     1
   3 and 4        BUFx2 to BUFx16f towards the west band, the AXI corner,  100 buffers, 11
                  the middle band, the knot channels and the east strip,   gates
                  with the first clock gates
   5 and 6        clock gates (ICGx4DC to ICGx8DC) and leaves of BUFx2 to  295 buffers, 87
                  BUFx6f for most, BUFx10 to BUFx24 on the widest gates    gates
   7              one gate below a gate's leaf                             1 gate
   registers      core_clk registers, 218.6 to 236.6 ps at SS              5,622
   ============== ======================================================== =================

Release 2.0 built every level from BUFx12 (run r32), whose leaves alone
took 4.9 mW of its 6.5 mW of clock power, and reached 264.8 ps. Release 2.1
sized each level by its load and reached 238.3 ps with 47.8 ps of skew. The
3.0 tree is built with the placement regions lifted (section 7.2.2), so that
its buffers stand beside their gates and registers in the knot channels,
and it reaches 236.6 ps with 17.9 ps of skew on the smaller die (sign-off
parasitics).

The placer puts a clock gate between its enable logic and its registers. A
gate whose registers lie within 45 um of each other and whose centre it
misses by more than 10 um is moved to that centre before the tree is
built, 29 gates in all. Gates over wider spans, such as the blend's edge-12
gate over the pixel delay line, stay. The gates of the release layout lie
a median of 6.5 um from the centre of their registers.

The gates of the blend's pixel and beat delay chains (edges 4 to 11, in
the west band) shift data from one gated stage to the next. They hang on
one buffer, clock_blend_delay, placed at their centre and kept with its net
from the tree builder, which balances it as a sink. Launch and capture of
these shifts then share the tree down to that buffer, one level above the
gates. The bank sums' transfer into the east strip (each bank's edge 11 and
the blend's edge 12) has a buffer of its own, clock_east_transfer, but its
net is left to the builder, because its nine gates span 67 um and the
builder balanced the whole tree to it when it was kept (295 ps, trial
r48). The builder moved seven of its gates to other nets, so the transfer
has no common point above its gates, and its hold padding is left to the
trim of section 8.1. The chain's shifts from edge 3 to 4 and from 11 to 12
cross from one set to another, and a single point over the whole chain
took the tree to 332 ps (trial r43).

The pixel input registers (the input beat and the first valid bit) may be
clocked one tree level early: the clock gate of the input beat, and the
ungated valid register, take the net above their own buffer, unless one of
their registers would then lead the tree's mean by more than 35 ps at SS
or FF, 5 ps inside the 40 ps that sign-off allows port registers. The
pixel input delays count from the mean arrival, so the lead is hold margin
at the input register, and the port path, which has 440 ps inside the
block, pays the same time. In release 2.1 the input registers led by 14.7
to 31.7 ps at SS. The input gate also clocks the 61 settings registers,
which are crossing registers and must keep their time. In 2.1 they did so
on leaves of their own behind a BUFx2, but on the 3.0 floorplan every such
feed put them 22 to 41 ps later and the latest register past 240 ps (runs
r66 to r68), so a gate that clocks crossing registers now keeps its net.
The input registers then take their hold from padding, about 170 cells
(section 8.1). The tree meets the Liberty slew limits at every corner
(sign-off's electrical check) and sign-off's 60 ps at the register clock
pins at TT.

The clock pins of the macros are taken off before the tree is built. Each
macro then gets its own buffer, fed from the net of the register tree whose
arrival puts the macro about 40 ps ahead of the mean of the registers that
drive its address and control pins, whose hold is the one at stake (the
write data registers stand further from the root). Nets behind a clock gate are never used, because a gated
macro clock would miss the table writes, which use empty slots. Where no
net comes within 6 ps of that aim, the macro is fed from the net one or two
levels above, through BUFx2 delay buffers beside that net's driver. The
leads are measured again on the routed layout, and a macro outside 25 to
55 ps moves to a tap net within 30 um. On the even 3.0 tree no such net
came 40 ps ahead of K0.2 and K1.2, so a late macro climbs its own branch
one or two levels, behind a BUFx2 where that leads too far (runs r69 to
r72). The leads lie between 38.7 and 53.0 ps at SS on sign-off's
parasitics (run r73).

The scan chains are stitched by location after global placement and
stitched again once the tree is built, in the depth-first order of each
tree, so that neighbours on a chain share a leaf and their links need no
hold buffers (run r12). There are 15 chains on core_clk and one on axi_clk.
The core_clk chains differ in length by at most one flip-flop (374 and 375
in revisions 2.0 and 3.0, 310 and 311 in release 1.0), and the axi_clk
chain holds 185 in 3.0. The revision 1.1 ECO put each new flip-flop into
the chain of the register beside it, and revision 2.2 put its two behind a
register on the same clock leaf (section 7.5). Revision 3.0 stitches all
5,807 flip-flops again, so its chains are balanced. The axi_clk tree is
a chain of BUFx2 from its pin, a BUFx24 and seven BUFx12f leaves. Every
crossing path that needs hold buffers runs from axi_clk to core_clk, so
the chain aims to clock the axi_clk crossing registers about 10 ps after
those of core_clk at SS, inside the 20 ps that the constraints allow. The
scripted change on the routed layout sets the chain again on the extracted
trees, first of its edits, and moves macro buffers whose lead left the
window.

The clock-tree check holds each tree's skew at the registers to a tenth of
the core period and its insertion delay to a third of it, so that the port
budgets keep the mean arrival near the one that the plan assumes. At 800 ps
the limits are 80 ps of skew and 266.7 ps of insertion at each corner. The
tree of release 1.1 reached 275.4 ps at the slow corner, over the 2.0
limit, and that of release 2.0 reached 264.8 ps (run r32). Revision 2.1
aimed at 240 ps for its latest register, and revision 3.0 holds it to
that: the check judges the latest core_clk register at SS against 240 ps,
and the macro leads at SS against 20 to 60 ps, and reports the leads at
FF.

7.4 Spare cells and revision ties
---------------------------------

The layout carries spare cells and tie pairs for the revision code, so
that a later change can be made in metal alone (ECO plan,
section 6). The spares are placed after the repair behind the clock tree
in groups of ten gates (two NAND2, two NOR2, INV, BUF, AO21, OA21, XOR2 and
AO22) and one scan flip-flop on one TIELO each, sized from the revision 1.1
change, which added 11 gates and 2 flip-flops. Every logic cell must have a
group within 20 um, so the core is cut into 7 x 5 tiles of 24.5 x 23.1 um
on the 3.0 outline, at most 20 um x sqrt(2) a side, and a group stands at
the logic cell nearest the middle of its tile's logic. A placement region
that no tile's group reaches, and any cell still farther than 19 um, gets
a group of its own. The 3.0 layout holds 34 groups, 408 cells with their
ties, 374 spare gates and flip-flops or 1.0 % of the 37,553 logic cells
(run r73). Since 3.0 the floorplan check also holds every logic cell
within 20 um of a spare of each master, which 2.2 left open after its
change took 15 spares. The farthest logic cell lies 18.4 um from a group
and at most 19.6 um from a spare of any one master (AO21x1). The spare
flip-flops have their clock tied, so they are no sinks of the tree and on
no scan chain.

Each bit of the revision byte of ID (0x03 in revisions 2.2 and 3.0) is
driven by one cell of a TIEHI and TIELO pair, whose other cell stands open
beside it. The
pairs stand behind the module dcu_revision_ties, which synthesis and the
floorplan's tie repair keep, and a script sets each pair down beside the
read multiplexer cell of its bit and fixes it there.

7.5 Metal-only change of revision 2.2
-------------------------------------

Revision 2.2 was built on the routed and signed-off layout of release 2.1
by a change of wiring alone, and is folded into the sources of 3.0 (its
logic is now synthesized and placed as any other). The rest of this
section gives the change as it was made, which the next metal-only change
on the 3.0 layout follows. Every cell, fill cell and tie of 2.1 keeps its
master and its place, so no cell is added, removed, resized or moved. The
logic of the change is taken from the spare groups and the revision tie
pairs of section 7.4, as the table shows.

.. table:: Cells of the revision 2.2 change

   ============================= ============================================
   Logic                         Taken from
   ============================= ============================================
   CONTROL[2] register (axi_clk) a spare scan flip-flop beside the AXI slave
   its write merge and read path spare gates beside the AXI slave
   saturated_sample (core_clk)   a spare scan flip-flop beside the front end
   enable term at edge 1         spare gates beside the front end
   ID bit 0                      its TIEHI partner in place of its TIELO
   ============================= ============================================

Each gate takes the nearest free spare of its master, and a cone that needs
more of a master than the nearest groups hold takes the next groups. A
taken flip-flop is clocked from a leaf net of an ungated branch of its own
clock's tree, chosen by its arrival and added load at SS and FF, and so
becomes a sink of that tree. It enters the scan chain directly after a
register on the same leaf, so that its scan links share its clock, and
takes its scan enable from the scan_en tree net that serves that register,
never from the port net. The chains then hold 5,807 flip-flops. A hold miss
on a touched path is mended by a spare BUFx2 or a longer route, never by a
new cell. Each taken spare loses its dont_touch, and the spares left keep
it, stay tied and keep every rule of section 7.4.

The change is routed on M1 to M4 and their vias. M5 to M9 and V4 to V8,
which carry the clock trunks, the long routes and the grid, stay as
released, and where a tapped net has wiring on M5 or above, that wiring is
kept and only the new branch is routed. The spares taken, their distances
from the logic that they serve, the chains that change and the figures of
the change are recorded in the ECO plan.

8. Budgets
==========

The 800 ps period holds 27 ps of uncertainty and 5 % derates on cells and
nets, and 10 % on the macros, whose Liberty view is typical only. The
uncertainties, the 20 ps allowed between the clock pins and the port
delays are the absolute figures of release 1.x. A macro read costs 218 ps
plus 10 %, so each read word is registered at its macro. The pixel input
delay is 360 ps, the pixel output delay 410 ps and the AXI delays 900 ps,
which leave the pixel ports 440 and 390 ps inside the block. Each port is
meant to meet a register within one gate level. pix_out_ready does so
through the queue's port selects. pix_in_valid reaches the queue's credit
register through six levels, and pix_in_ready and pix_out_valid leave two
levels behind the reset synchronizer's port hold (run r28), as in release
1.x. Flip-flops and clock buffers are LVT, and SLVT is held to at most 25 %
of the cells.

Synthesis works to a setup margin of 160 ps on core_clk beyond the 27 ps of
uncertainty, because its estimate of the placed wires was about 200 ps
short at 800 ps and it then builds sums as ripple carries (run r28). The
margin binds synthesis alone.

The IR-drop analysis takes each macro at the energy of the 3 mW that the
requirements give at 1.1 GHz, 3 mW x 0.909 ns = 2.73 pJ a cycle, read on
every cycle. At 1.25 GHz that is 3.41 mW. The macro's own Liberty view
charges 2 x 1.345 pJ a cycle on its clock pin, 3.36 mW at 1.25 GHz, so
0.047 mW is added to each instance. The limit is 3 % on each rail. The
chip's grid share of release 1.1 asks the block for at most 2.23 % on VDD
and 2.39 % on VSS. The layout of run r28 kept within it (1.77 % and
1.66 %), and the release layout of run r32 reads 2.30 % on VDD, 0.07 % over,
and 1.88 % on VSS. The worst node lies at a clock leaf buffer in the knot
channel below K0.2 in every layout.

8.1 Hold buffers
----------------

Release 2.0 took 1,558 hold buffers (run r32). Revision 2.1 budgets them
class by class, as ``make hold-classes`` sorts them, each with the method
that removes its cause. The figures of the budget come from the FF hold
paths of the run r32 layout: the slack of each path without its buffers
for the input lead, the clock paths that launch and capture do not share
for the common points, and the extracted slack above the flow's 5 ps
margin for the trim.

.. table:: Hold buffer budget of revision 2.1

   ============== ===== ============================================== ======== =========
   Class          r32   Method                                         Budget   Run r53
   ============== ===== ============================================== ======== =========
   input port     358   pixel input lead (about 16 ps at FF), trim     150      126
   functional     605   common points above the gates, trim            450      94
   crossing       478   axi_clk matched late, trim after extraction    478      153
   macro input    55    leads counted from the address registers       55       28
   scan links     33    tree-order chains as in 2.0                    33       19
   scan ports     29    as in 2.0                                      29       11
   total          1,558                                                1,250    431
   ============== ===== ============================================== ======== =========

The flow's hold repair pads on placement and global-route estimates, and
the extracted layout has more margin at FF than those showed: the crossing
paths of run r32 lay a median of 23 ps over the 5 ps margin, and only 95 of
the 605 functional buffers were still needed for it. The scripted change
on the routed layout therefore takes out each hold buffer whose endpoints
all keep 7 ps of hold at the flow's extraction, the repair margin of 5 ps
and 2 ps for the wire that joins the buffer's two nets. Endpoints are
charged for each buffer taken off their paths, the smallest buffers go
first, and buffers that drive kept cells or a macro whose clock moves
stay. The change sets the axi_clk chain first, so that the crossing paths
are judged on the trees they keep. Sign-off reads about 3 ps less hold
than the flow's extraction (+2.9 ps at FF against +6.0 ps, run r53).

The hold repair after the tree may use the kit's delay cells (HB1xp67 to
HB4xp67), which the flow otherwise bars with the other weak cells, so that
one cell does the work of two or three BUFx4 at FF. In 2.1 the repair
after global routing read the flow's list of barred cells again and used
buffers alone, and of the 431 hold cells of release 2.1, 396 were delay
cells.

Revision 3.0 keeps the methods and changes the margins, so that sign-off
does not read hold thinner than in 2.2 (+3.4 ps at FF). The repairs pad
to 8 ps on their estimates, 3 ps more than in 2.x, and the repair after
global routing may use the delay cells too. The routed change pads every
endpoint that its own extraction reads below 10 ps with delay cells, and
then its trim keeps 10 ps (the margin and 2 ps) at every endpoint. The
count is judged against 1,250 in ``make signoff`` (the hold-buffers check).

.. table:: Hold buffers of revision 3.0 by class (run r73)

   ============== ========= ============ ==========================================
   Class          2.1 (r53) 3.0 (r73)    Cause of the change
   ============== ========= ============ ==========================================
   input port     126       173          no input lead, the gate clocks crossing
                                         registers (section 7.3)
   functional     94        107
   crossing       153       141
   macro input    28        30
   scan links     19        38           margin of 8 ps
   scan ports     11        12
   total          431       501          limit 1,250
   ============== ========= ============ ==========================================

The lead of the input registers takes hold margin from the paths that leave
them, the input beat into edge 1 above all, and those are counted in the
functional class. The shifts of the delay chain from edge 3 to 4 and from
edge 11 to 12 cross from one common point to another (section 7.3), and so
does the bank sums' transfer, whose point the builder took apart; their
padding is left to the trim. The AXI input registers that are also
crossing registers (the write data and address) cannot lead, and a branch
of the axi_clk tree for the others saved 9 buffers and cost the crossing
class 120 (trial r39), so the AXI inputs rely on the trim alone.

8.2 Power
---------

Total power on the workload at 800 ps (TT, sign-off's activity) was
74.2 mW in release 2.0 and is held to 72.0 mW in revision 2.1, a goal of
the sign-off configuration. The macros' group of 39.05 mW is the Liberty
view's clock-pin energy of 3.36 mW at 1.25 GHz, the 0.047 mW added to meet
the drop assumption of 3.41 mW, the view's leakage of 0.129 mW and about
0.01 mW of pin power, for each of the 11 macros, so the goal carries the
leakage on top of the assumption. Sequential power (5,805 flops, gating
unchanged) was taken to stay, so the 2.2 mW were to come from the clock
tree and the combinational logic.

.. table:: Power budget of revision 2.1 (mW)

   ============================== ========= ======================================= ======== =========
   Group                          r32       Method                                  Budget   Run r53
   ============================== ========= ======================================= ======== =========
   clock                          6.46      leaves sized by load (4.86 mW in        5.3      4.68
                                            BUFx12 leaves in r32)
   sequential                     12.68     SLVT flops back to LVT where setup      12.68    12.53
                                            allows
   combinational                  15.97     fewer hold buffers (0.44 mW in r32),    15.6     15.42
                                            downsizing on paths with slack
   macros                         39.05     none (drop assumption)                  39.05    39.05
   total                          74.16                                             72.0     71.68
   leakage, inside the groups     1.52                                                       1.49
   ============================== ========= ======================================= ======== =========

The layouts with the spare cells and the revision ties read 0.3 mW more,
mostly sequential and clock power, than those without them (72.01 mW in
trial r49 against 71.73 mW in trial r41), with the review's tree changes
between the two. Cell leakage
at TT is only about 0.1 mW, but an SLVT flop draws more internal energy on
each clock edge than an LVT one, so the routed change takes flops that the
repairs made SLVT back to LVT, fifty at a time, where their pins keep 30 ps
of setup slack and the block keeps 15 ps (350 of 402 in the release run,
0.3 mW). No downsizing step was added, because the goal was met without
one: power recovery by the repair on the r32 layout saved 0.5 mW at
placement estimates and read -16.1 ps of setup at SS once extracted. A
synthesis margin of 100 ps in place of 160 ps gave 4.5 % fewer cells but
no power (71.72 against 71.73 mW) and 8.5 ps less setup slack (run r35,
section 3), so the margin stays.

9. Derivative dcu_m128
======================

Release 4.0 adds ``dcu_m128``, a derivative of revision 3.0 that holds
every table in the kit's 128x64 macro (fakeram7_128x64, 16.72 x 21.6 um,
138 signal pins on one long edge, with the timing and clock-pin energy of
fakeram_256x64) and instantiates no fakeram_256x64. Its function, register
map, address map, revision code 0x03 (ID 0x44435503), latency, ports,
outline, pin positions and supply straps are those of 3.0, so it is a
drop-in footprint. Release 3.0 (``dcu``) is built and signed off beside
it, unchanged. Sections 1 to 8 hold for both products where this section
does not say otherwise.

9.1 Banking
-----------

Each knot macro and the group macros G0 and G1 of 3.0 become a pair of
halves split by depth: bit 7 of the 3.0 row selects the half and bits 6
to 0 are the row within it. G2 holds group words 512 to 599 in rows 0 to
87, and words from 600 answer DECERR, so it is a single half. The block
has 21 macros. In the knot store row bit 7 is bit 4 of the set, which is
bit 1 of the sensor, so sensors 0 and 1 read the low halves and sensors 2
and 3 the high halves. The logical bank map does not change; the bank map
of the derivative gives each word's half, row and bits. Each half is a
``dcu_sram_128x64`` wrapper, which holds the macro, its address
multiplexer and its clock gate.

.. table:: Knot pair, edge by edge

   ====== ===================================================================
   Edge   Action
   ====== ===================================================================
   3      The table writer launches the pair's write enable of a slot.
   4      The row register takes the pixel's row. In the pair's channel, two
          enable registers take stage_valid[3] and sensor[1], joined with
          the write enable and write_row[7], and two write registers take
          the write enable and write_row[7].
   5      The half whose enable is set is clocked and reads, or writes in
          the writer's slot. Seven half-select registers, one for every
          eight bits of the word, take row bit 7 with the read, because the
          row register takes the next pixel's row at this edge.
   6      The knot word register takes the read data of the half that the
          select registers hold.
   ====== ===================================================================

The group lookup reads at edge 2, as in 3.0. Its read enables, and with
them the enables of the group halves' clock gates, are decoded from the
stage-1 group word, which leaves the gates' setup 154 ps at SS, and a write
register in the group channel joins the writer's enable with write_row[7]
at edge 1, the writer having launched the enable at edge 0. The macro and half of the word are registered with the
read at edge 2. At edge 3 each half's word is cut to the pixel's two bits
at its own pins, and the half and macro select then chooses among ten
wires, not 320.

The table writer decodes the half when it captures the word, since
write_row[7] is part of the captured row. It launches the write enables
one edge earlier than in 3.0, and each pair's write controls and the
enable of its clock gates leave registers in the pair's own channel one
edge before the slot, with the read enable joined there. The writer's own
account of the write, which answers the AXI side, keeps its 3.0 timing.

A core reset gives the outcomes of the interface manual (section 6.2). A
write enable that a channel register has taken at the edge at which the
core enters reset writes its half at the next edge, one edge later than a
write of 3.0 can. The word then holds its new value and its high half is
answered with SLVERR, one of the two outcomes that the manual allows. The channel registers have no reset of
their own, since the writer's enables are low from the first edge in
reset, so they read zero from the second.

9.2 Macro clock gates
---------------------

Each half's clock is gated by its own ICGx4 at the macro's clock pin,
enabled by the half's enable register. The macro's Liberty view charges
2 x 1.345 pJ on its clock pin at every edge, read or not: 21 ungated
halves would draw about 74 mW with their leakage, against 39.06 mW for the
11 macros of 3.0, and the block about 106 mW against the goal of 72.0 mW.
A knot half's gate enable is a register output in the same channel, so it
meets the gate's setup with most of the cycle. In scan shift the gate passes
every edge (SE is scan_en), as the ungated macros of 3.0 were clocked in
shift; in capture the gates follow the enable registers, whose values
are shifted in. A gate that clocks its macro only when its half reads or
writes serves the table writes too, because the write is part of the
enable.

The tree builder balances each macro's pin with the registers through
its gate, so the macro gates stay on the tree while it is built. The gate
then moves up the tree, at most two drivers, while that brings the
macro's pin nearer to 40 ps ahead of the mean of the registers that drive
its address and control pins. The macro inputs keep 12 ps more hold in
the routed change, since sign-off reads them about 15 ps below its
extraction. Hanging the gates by buffers of their own,
as the 3.0 macros are hung, loaded the tree's first nets with twenty
buffers and made every register 80 ps later (trial t12).

9.3 Sources and builds
----------------------

The derivative is selected by its own design file, ``dcu_m128.json``,
with top module ``dcu``, because the locked testbench instantiates
``dcu`` without parameters. Its file list takes the 3.0 sources but for
the wrapper, the knot store, the group lookup and the table writer, whose
derivative versions stand in ``rtl/m128``, outside the 3.0 flow's
``rtl/*.sv``. ``make PRODUCT=dcu_m128`` selects its design file, sign-off
configuration (``signoff/dcu_m128.toml``, which includes the locked
limits), layout settings (``flow/dcu_m128.mk``), macro views, build folder
and hand-off views, all named ``dcu_m128``. Scripts that only the
derivative needs are its own (``flow/m128``) or switched by settings that
3.0 never sets (DCU_MACRO, DCU_BAND_HALO, DCU_STACK_GAP) or by structure
that 3.0 does not have (a macro with a clock gate of its own).

Release 4.0 of the derivative does not change. Its design inputs are
held byte-equal to those of commit e7556f9 by ``make PRODUCT=dcu_m128
check-release`` in CI: ``dcu_m128.json`` and every RTL file that it names,
``flow/dcu_m128.mk``, the 1.1 pin list, its sign-off configuration and
macro model, and the folders ``rtl/m128``, ``flow/m128``, ``constraints``,
``constraints/m128`` and ``tb/m128`` whole. The same check holds its
placed stage equal to that of run r76. Scripts that both products read are
judged by that stage and by the layout digest: ``make signoff`` signs off
``dcu``, compares the rebuilt derivative with its 4.0 digest, and signs
off the derivative only where the two are equal. The input and
placed-stage checks of release 3.0 were retired with revision 4.1, and
3.0 is built from its commit.

9.4 Floorplan
-------------

Each 3.0 macro site holds a stack of two halves in one column, their pins
on the same edge and facing the logic as in 3.0, so the channels and the
data flow stay; G2 is a single half at the foot of its site. The halves of
a stack stand 0.192 um apart: each has a pin 0.048 um from its short edge,
and abutted halves left the router that pin only across the other half's
metal (18 spacing faults and shorts at the ten joints, trial t11). A stack
is 43.392 um high against 42.0 um, so the edges that face the middle band
keep 0.608 um of halo, derived from the rows and the grid: the rows are
cut at the halo, the grid's M5 straps pass over the macros and the
router reaches no pin there, since the short edges have none. The long
edges keep 2 um. The middle band then ends at 46.16 and 73.696 um, as in
3.0, and the pins, whose positions follow the band's ends, stand exactly
where they stand in 3.0 (``make pin-order`` compares them with the 3.0
layout).

.. table:: Row budget of the derivative against release 3.0 (run r73)

   ============================== ========== =========== ========== ============ ===========
   Region                         3.0 rows   3.0 cells   rows       planned      routed, r76
   ============================== ========== =========== ========== ============ ===========
   knot channel, each             701 um2    453-462 um2 701 um2    69 %         66.1-67.8 %
   half band beside a pair, each  736 um2    474-485 um2 736 um2    65 %         65.5-66.8 %
   west band                      1,205 um2  700 um2     1,205 um2  58 %         51.9 %
   north-west (AXI corner)        1,081 um2  632 um2     1,081 um2  58 %         55.1 %
   south-west (group channel)     166 um2    68 um2      615 um2    13 %         48.4 % 
   east strip                     1,467 um2  832 um2     1,467 um2  57 %         50.5 %
   ============================== ========== =========== ========== ============ ===========

The planned density is the 3.0 routed cells of a region, with the cells
that the derivative adds, over the derivative's rows. Synthesis adds
113 um2 of cells, nearly all in the knot store. Each knot channel, which
ends two banks, gains 112 read selects, 14 half-select registers, eight
channel registers, 28 address multiplexer bits and four clock gates, about
25 um2. The routed layout holds 6,103 um2 of cells against 5,948 um2 in
3.0 (sign-off's cell area, runs r76 and r73), the rest of the growth
being repair and hold buffers. A
knot pair ends 276 signal pins, 138 a half at 0.144 um, and 224 read
wires of each bank pair (at knot width 14) converge on their selects and
the word registers in the knot channel. The group channel gains the rows
above G2, which is half as high as in 3.0, and the weight generator takes
most of them, so it is placed at 48 % against the 13 % planned. No bank
MAC stage had to move, since the band keeps its height. The queue-control
region (below) is 21 um2 of rows, under the band check's floor
of 100 um2, and is placed at 72 %.

Four placement rules of 3.0 changed for the derivative. The cells on each
half's read data, address and enable pins join the pair's region, since a
cell outside a region is kept out of it: left out, the read selects were
placed up to 100 um from their pins and the wire rose by 39 % (trial t2).
The scan chains are stitched on the placement with the pins, not on the
first one without them: stitched there, they held the output queue
130 um from its pins, where the placement without pins had left it
(trial t6), and the scan outputs then get port buffers of their own. The
output queue's pointers and port selects have a region at the north end
of the east strip, where the pin plan puts pix_out_ready, as 3.0 placed
them (left free, they went west with the credit count and pix_out_ready
reached the queue's clock gates 94 ps late, trial t8). The tree takes no
skew on purpose.

9.5 Power and drop
------------------

Sign-off's power counts each half's gated clock from the workload's
activity. A pair reads one half a pixel, so the 16 knot halves draw
about half of the clock-pin energy that eight ungated 256x64 macros drew,
and the group halves one in five. The goal stays 72.0 mW on the workload
at 800 ps. The drop is judged twice. Sign-off's ir check reads it at the
workload's power. ``make drop-assumption`` (an own check of dcu_m128)
reads it at the requirements' assumption, every one of the 21 macros read
every cycle at 3.41 mW plus its leakage whatever its gate does, about
74.5 mW of macros, with the rest of the block at the workload, and prints
the macro total. Both are held to 3 % on each rail and aimed at the 1.1
share (2.23 % on VDD, 2.39 % on VSS). The grid is that of 3.0.

9.6 Checks of the derivative
----------------------------

The project's own checks run for each product with its settings. For
dcu_m128 the withdrawn-macro check also refuses fakeram_256x64 in every
netlist. The floorplan check expects 21 fakeram7_128x64, ten stacks of
two halves 0.192 um apart in one column and G2 a single half at the foot
of its site, 2 um of halo on the long edges and 0.608 um on the short
ones, and judges the band budget, the spare reach by master and the pins
against the 3.0 positions. The clock-tree check accepts a macro clock
that passes the macro's own gate and measures the leads at the macro pins.
The locked bank-map bench reads the eleven 3.0 macros and runs for dcu
only; the derivative has its own, which reads every half, and its own
bench cases (sensors 1 and 2 alternating at full rate, group words 127 and
128, a table write into each half of a pair meeting reads of the other),
beside the locked testbench, which passes on it unchanged.

10. Revision 4.1: gated macro clocks on dcu
============================================

Revision 4.1 is a new layout of ``dcu`` in which each of the eleven
fakeram_256x64 takes its clock through a gate of its own, as the halves of
``dcu_m128`` do. The macro's Liberty view charges 2 x 1.345 pJ on its clock
pin at every edge, read or not, so the eleven macros of 3.0 draw 39.06 mW
of its 71.46 mW (run r73). The workload reads each knot macro on about 95 %
of the cycles and one group macro a pixel, about 8.55 of the 11 macros on
average, which gives about 8.55 x 3.36 + 11 x 0.19 = 30.8 mW of macros and
63.2 mW for the block before the gates, their enable registers and the
hold buffers that they add. The estimate counts one group read a pixel.
The workload's tiles 4800 to 4831 lie outside the map and read no group
macro, so sign-off sees the group macros clocked on 62.9 % of the cycles
(8.27 busy macros); with every pixel mapped they would add about 1.1 mW. Function, register and address maps, ID
0x44435503, latency, throughput, ports, outline, macro sites, halos, pin
positions and supply straps are those of 3.0, so 4.1 is a drop-in for
3.0 and for dcu_m128. The derivative does not change (section 10.5).
Sections 1 to 8 hold for 4.1 where this section does not say otherwise.

10.1 Macro clock gates
----------------------

Each 256x64 wrapper takes the macro's clock through ``dcu_sram_clock_gate``,
an ICGx4 sized for the macro's 25 fF clock pin (the ICGx1 of the stage
gates would take about 155 ps at SS to drive it), whose SE input is
scan_en, so that every macro is clocked on every edge in scan shift as in
3.0. The gate's enable is the macro's chip enable, set up one edge early,
and it stays in the units that the derivative replaces: the knot store,
the group lookup, the table writer and the wrapper. The top and every
other unit are byte-equal to 3.0.

The table below gives each enable by the edge at which the macro reads or
writes (edge numbers of section 5.1).

.. table:: Macro clock enables of revision 4.1

   ============ ============================================================== ========================
   Macro        Enable at the macro's edge                                     Launched from
   ============ ============================================================== ========================
   K0.0 to K1.3 stage-4 read of the pixel, or the writer's write of that bank  a register of the bank
                in its slot (edge 5)                                           in its knot channel,
                                                                               clocked at edge 4
   G0, G1, G2   the pixel whose group word lies in the macro (0 to 255, 256    the front end's stage-1
                to 511, 512 to 599, none from 600), or the writer's write of   registers (group word,
                that macro in its slot (edge 2)                                valid, mapped) and a
                                                                               write register of the
                                                                               lookup, clocked at edge 1
   ============ ============================================================== ========================

The writer's enables leave one edge earlier than in 3.0 and are registered
again beside the macros, so a knot macro's enable is a register output in
its channel. The group enable is decoded from the front end's group word.
Each macro's pin is clocked about 40 ps before the registers that drive
it, and the gate's own clock pin a further 60 to 70 ps earlier, the delay
of the ICGx4 (99 to 121 ps before the registers at SS in trial 6 of run
r77), so the enable paths are read on the built tree at SS (section 10.3)
and not only at placement, which uses ideal clocks.

10.2 Macro clock taps
---------------------

In release 3.0 every macro hangs on ``clknet_leaf_0_clk_core``, the net
below the tree's second buffer (BUFx16f at the north edge of the middle
band), by a BUFx4 of its own beside its clock pin. K0.2, K0.3 and K1.2
take a BUFx2 delay buffer beside that net's driver in front of their
BUFx4, because no tap net near them came into the lead window and fed
directly they would lead by about 54 ps (section 7.3). The plan for 4.1
put the macro's gate in the place of its BUFx4 beside the pin, fed as the
buffer was. A BUFx4 left beside the pin in front of the gate would add
about 24 ps at SS (13 ps at FF), the lead would fall to 15 to 29 ps, and
K0.2 and K1.2 would have no earlier net but the root,
whose loading made every register about 80 ps later in the derivative
(trial t12 of run r75). The ICGx4 drives the macro pin faster than the
BUFx4 did (68 against 81 ps at SS from a 105 ps input slew, 55 against 62
ps from a sharp one), so the macro comes earlier by that difference.

The table below gives the 3.0 tap of each macro on sign-off's parasitics
(the release 3.0 layout as rebuilt in run r76, equal to that of run r73),
the arrival at the cell beside the pin, the delay of the 3.0 BUFx4 and of
the ICGx4 that replaces it (Liberty tables at that input slew and 27 fF),
and the resulting lead over the mean of the macro's address and control
registers. The tap net's driver output is at 82.8 ps at SS and 48.0 ps at
FF for every macro.

.. table:: Macro clock taps of revision 4.1 (SS / FF, ps)

   ====== ==================== =============== ============= ============= ============= ==============
   Macro  Feed from the tap     Arrival at the  BUFx4 of 3.0  ICGx4         Lead in 3.0   Lead with the
          net                   gate                                                      gate
   ====== ==================== =============== ============= ============= ============= ==============
   G0     direct                107.3 / 72.6    81.5 / 42.4   68.3 / 34.6   52.9 / 33.6   66.2 / 41.3
   G1     direct                110.3 / 75.9    82.3 / 42.9   68.7 / 34.9   49.3 / 29.7   62.9 / 37.7
   G2     direct                110.2 / 75.9    82.3 / 42.9   68.7 / 34.9   49.8 / 30.0   63.4 / 38.0
   K0.0   direct                105.5 / 70.9    81.1 / 42.0   68.0 / 34.4   51.9 / 31.1   65.0 / 38.7
   K0.1   direct                104.7 / 70.1    80.9 / 41.9   67.9 / 34.3   52.2 / 31.8   65.2 / 39.3
   K0.2   BUFx2 delay buffer    138.4 / 87.9    61.9 / 31.7   55.3 / 27.5   38.7 / 25.0   45.3 / 29.2
   K0.3   BUFx2 delay buffer    138.8 / 88.4    61.8 / 31.6   55.2 / 27.4   41.4 / 25.5   48.0 / 29.7
   K1.0   direct                106.6 / 72.2    81.4 / 42.3   68.2 / 34.6   52.4 / 31.1   65.6 / 38.8
   K1.1   direct                106.9 / 72.5    81.4 / 42.4   68.2 / 34.6   49.0 / 28.2   62.2 / 35.9
   K1.2   BUFx2 delay buffer    140.3 / 90.1    61.8 / 31.7   55.2 / 27.5   39.6 / 24.0   46.2 / 28.2
   K1.3   direct                105.8 / 71.5    81.2 / 42.2   68.1 / 34.5   51.6 / 30.8   64.7 / 38.5
   ====== ==================== =============== ============= ============= ============= ==============

The eight macros fed directly would lead by 62 to 66 ps at SS, over the
60 ps limit, so each takes a later tap net or a BUFx2 delay buffer beside
the tap net's driver, as K0.2 does. K0.2 and K1.2 keep the source they have
in 3.0: the first net below the BUFx16f, through their BUFx2. The aim
stays 40 ps at SS, and the routed change moves a macro whose lead leaves
25 to 55 ps, as in 3.0.

The trials changed where the macro's own buffer stands, not the source.
With the gate fed from its tap net by a long wire of its own, as the 3.0
buffer was, the tree of the 4.1 netlist came out one level deeper than
that of 3.0, the nearest nets of the right arrival were second-level
nets, and five gate wires loaded one BUFx12f of that level to 44 fF and
61 ps, so that every register below it came later (latest 247.1 ps, trial
2 of run r77). Each gate therefore keeps its place beside the macro pin,
and a BUFx4 of its own stands beside the driver of the tap net, so that
the long wire loads that buffer and not the tree. The buffer's stage
(about 45 ps at SS) is taken up by an earlier tap, the first nets of the
tree, and a gate that then leads too far keeps its tap behind BUFx2 delay
buffers beside the same driver. The table below sets the leads that the
trials measured against the plan.

.. table:: Macro leads of revision 4.1 against the plan (sign-off's parasitics, ps)

   ============================== =============== =============== =================
   Layout                         SS              FF              Latest register
   ============================== =============== =============== =================
   plan, 3.0 taps with the gate   45.3 to 66.2    28.2 to 41.3    (3.0: 236.6)
   trial 1, gate fed by its pin   30.4 to 54.2    16.5 to 30.1    270.7
   trial 2, as trial 1            16.0 to 51.5    3.3 to 32.1     247.1
   trial 6, buffer at the tap     26.9 to 51.3    25.1 to 39.4    226.1
   ============================== =============== =============== =================

The scripts take this method from the setting DCU_MACRO_GATE_TAPS, which
only the ``dcu`` flow configuration sets. Without it (dcu_m128) a macro
behind its own gate keeps the method of section 9.2.

10.3 Hold and timing at the gates
---------------------------------

The macro inputs keep 12 ps more hold in the routed change
(DCU_MACRO_HOLD_MARGIN), since sign-off read the derivative's gated macro
address pins 12.5 to 15 ps below the flow's extraction, against about
4 ps on the ungated macros of 3.0. The macro input class of hold buffers
is budgeted against 30 in 3.0 and 180 in 4.0, within the total of 1,250.
The macro input class is budgeted at 180 buffers, the derivative's
figure. The margin was set from the derivative's gap before the first
trial, and dcu's own gap at its worst macro pin came to 5.7 ps (K1.2
address bit 5, +28.4 ps on the flow's extraction, +22.7 ps at sign-off,
trial 6 of run r77), so the 12 ps keep 6 ps beyond it. Placement is timed
with ideal clocks, so the gate enables are read again on the built tree
at SS, in particular the group enable from the front end and the writer's
enables to the far knot macros: sign-off's slack times every ENA pin in
both modes, and ``make gate-enables`` reports the worst setup into each.

10.4 Placement
--------------

The floorplan of 3.0 stays: outline, macro sites, halos, pins, grid and
regions. Three placement rules change for 4.1, each from a cause that a
trial showed (run r77). The scan chains are stitched on the placement with
the pins, as in dcu_m128: stitched on the first placement, without pins,
they held the output queue 126 um west of its pins and pix_out_ready
reached the queue's clock gates 99 ps late (trial 1). The queue's pointers
and port selects take the derivative's region at the north end of the
east strip (section 9.4). Setup is repaired once on the placement
estimate after the design repair, which mends slew and capacitance alone:
without it the placed timing read -82.8 and -90.7 ps at SS, from
synthesized drivers (SDFHx1, INVx1) left on 10 fF wires between the knot
channels and the middle band and inside the weight generator, and with it
+26.6 ps.

10.5 Sources, settings and builds
---------------------------------

The 4.1 RTL changes the knot store, the group lookup, the table writer and
the 256x64 wrapper, and adds the gate wrapper ``dcu_sram_clock_gate``; the
top and every other unit stay as in 3.0, and ``rtl/m128`` does not change.
The layout scripts that both products read take the 4.1 rules only from
settings that ``flow/config.mk`` alone sets, so that the derivative's
layout stays equal to its 4.0 digest (section 9.3).

.. table:: Settings of revision 4.1

   ===================== =================================== =================================
   Setting               Scripts that read it                Effect in dcu
   ===================== =================================== =================================
   DCU_MACRO_GATE_TAPS   macro_clock, pre_cts, clock_points, gates leave the tree while it is
                         post_cts                            built and hang on tap nets
                                                             through buffers (section 10.2)
   DCU_MACRO_HOLD_MARGIN eco                                 12 ps more hold at the macro
                                                             inputs (section 10.3)
   DCU_QUEUE_REGION      bank_regions                        the output queue's control
                                                             region (section 10.4)
   POST_RESIZE_TCL       place_repair (dcu only)             setup repair after the design
                                                             repair (section 10.4)
   ===================== =================================== =================================

10.6 Checks of revision 4.1
---------------------------

The total power goal of ``dcu``'s sign-off configuration is 64.0 mW on the
workload at 800 ps. The drop comparison at the requirements' assumption,
every macro read every cycle at 3.41 mW plus its leakage whatever its gate
does, is an own check of both products. ``make gate-enables`` is a report,
not a check: it gives the worst setup into every macro gate's enable on a
built tree at SS, and fails only where no macro has a gate of its own. The
own bench
of ``dcu`` beside the locked testbench crosses the group macro boundaries
at full rate (group words 255 and 256, 511 and 512, 599 and 600, and
off-map tiles), runs pixels on G0, G1 and G2 on consecutive edges in every
order, writes a word into each of the eleven macros while pixels read the
others, with the pixels on either side of the slot reading the written
row, and repeats the writes with input gaps and output stalls before, at
and after the slot. A pixel may see the old or the new word around a
table write, with one cut on an edge where no pixel was accepted. Its
reset run moves a core reset, an AXI reset and both, each at its minimum
length, across a group word into G0, G1 and G2 and a knot word into each
plane, one core cycle a case, and checks each response against the
outcomes of the interface manual (section 6.2), the ports held in reset,
and every loaded row read back through pixels.
