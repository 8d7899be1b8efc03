=====================
Saumur-DCU bank map
=====================

1. Knot words
=============

A knot is named by its plane z (0, 1), calibration set (0 to 31), phase knot
k (0 to 7) and amplitude knot a (0 to 6). The calibration set is
8 sensor + 4 freq + group. Each 64-bit word holds the four amplitude knots
of one window w (0 to 3), so amplitude knot a is stored in every window
with w <= a <= w + 3. Firmware writes the same value into each of these
copies. The hardware reads only the copy of the window that the pixel
selects.

The word, macro and bits of each copy follow from these rules, with K the
knot width (14).

.. table:: Knot placement

   ================ =================================================
   Item             Value
   ================ =================================================
   logical word L   1024 z + 32 set + 4 k + w
   AXI address      0x8000 + 8 L (low half), 0x8000 + 8 L + 4 (high)
   macro            K z.(k mod 4), instance g_plane[z].g_bank[k mod 4]
   row              8 set + 4 (k div 4) + w
   bits             K (a - w + 1) - 1 down to K (a - w)
   unused bits      63 down to 4 K, stored as zero
   ================ =================================================

2. One set
==========

The rows of one set and plane lie in eight consecutive rows of each of
the four banks of that plane, starting at row 8 set. The table shows the
row offset within those eight rows and the offset of L within the set.

.. table:: Rows of one calibration set and plane

   ========== ======== ========== ============= ==================
   Phase knot Macro    Row offset L offset      Windows w
   ========== ======== ========== ============= ==================
   0      K        z.0      0        to       3        0        to       3        0,       1,       2,       3
   1      K        z.1      0        to       3        4        to       7        0,       1,       2,       3
   2      K        z.2      0        to       3        8        to       11       0,       1,       2,       3
   3      K        z.3      0        to       3        12       to       15       0,       1,       2,       3
   4      K        z.0      4        to       7        16       to       19       0,       1,       2,       3
   5      K        z.1      4        to       7        20       to       23       0,       1,       2,       3
   6      K        z.2      4        to       7        24       to       27       0,       1,       2,       3
   7          K z.3    4 to 7     28 to 31      0, 1, 2, 3
   ========== ======== ========== ============= ==================

The bits of amplitude knot a within the word of window w are listed below
for K = 14. The window marked none does not hold the knot.

.. table:: Bits of amplitude knot a at K = 14

   ====== ======== ======== ======== ========
   Knot a w = 0    w = 1    w = 2    w = 3
   ====== ======== ======== ======== ========
   0      13:0     none     none     none
   1      27:14    13:0     none     none
   2      41:28    27:14    13:0     none
   3      55:42    41:28    27:14    13:0
   4      none     55:42    41:28    27:14
   5      none     none     55:42    41:28
   6      none     none     none     55:42
   ====== ======== ======== ======== ========

A pixel in phase segment s reads knots s - 1 to s + 2 modulo 8, one in each
bank. For s = 0 banks 0 to 2 read knots 0, 1 and 2 at row offsets 0 to 3,
and bank 3 reads knot 7 at row offsets 4 to 7, so bit 2 of the row differs
between banks when the knots wrap (s = 0, 6 and 7).

3. Group map
============

The group of tile t of a sensor is entry e = 4800 sensor + t. It lies in
logical word e div 32 at bits 2 (e mod 32) + 1 down to 2 (e mod 32), which
is at AXI address 0x4000 + 8 (e div 32). Word gw is stored in macro G(gw div
256), instance g_macro[gw div 256], at row gw mod 256.
