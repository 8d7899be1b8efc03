=========================================
Run r08: surviving mutants of the datapath
=========================================

1. Survivors
============

The mutant check of the sign-off command passed at 28 of 30 with two
survivors, both in carry-save trees.

::

   survivor 3 (all): rtl/dcu_frontend.sv:193: u_frontend.g_product_level[1].g_csa[0].c[0] stuck at 1
   survivor 5 (all): rtl/dcu_bank_mac.sv:236: bit 4 of 'a ^ b' stuck at 0, g_mac[4].u_bank_mac.g_phase_level[3]

2. Phase product tree
=====================

Survivor 5 changes the phase product M by a few counts only when the
partial products meet in one pattern. A model of the tree showed that every
phase weight P with P mod 4 = 2 exposes it when R = 2048. The datapath run
now sets all four knots of a word to 16, which gives R = 2048 at any
amplitude, chooses a fraction whose weight puts R P + 4096 on a multiple of
8192, and lets a knot of a second bank bring S to 64 mod 128, so that one
count lost in Q changes the output phase at a temperature weight of 0 or
256. These 16 pixels, two a bank and plane, catch the mutant. The bench's
own model gives their expectations.

3. Log-amplitude product
========================

Survivor 3 is equivalent. c is the carry-save sum of rows 3 to 5 of the
d x LOG_SCALE product, so its bit 0 is always 0. Forcing it to 1 inverts one
input of bit 0 of the tree, which keeps the total exact, so the product comes
out as the product with bit 0 inverted. Bit 0 is dropped by the shift of x
(product[17:3]), and the clamp reads only bits 23 to 18. A simulation of the RTL against a copy with
the mutant, over all 2^24 pairs of d and LOG_SCALE, found no difference. The
same harness found 1,021,893 differences with bit 3 stuck in place of bit 0.

4. Result
=========

The check with the new cases (its own output folder, 4 threads) gave 49
caught, 2 proved equivalent, 2 set aside and 1 survivor, which is survivor
3 above.
