============================================
Run r27: trial of revision 1.1 at 800 ps
============================================

1. Run
======

The sources with revision 1.1 folded in (commit 6badaf5, the period of
commit 6badaf5 at 800 ps and 1,600 ps) were synthesized with the release
1.1 recipe and placed in the 1.1 outline with the 1.1 pins, through
placement repair and the clock tree. Synthesis gave 33,204 cells, 4,849 of
them flip-flops, and 12,347 um2 with the macros. Its own estimate missed
800 ps by only 14 ps. The setup paths were read with ``make placed-timing``
at the slow corner in mode func, with ideal clocks, scan flops, clock gates,
derates and uncertainty.

.. table:: Placed timing at 800 ps, before any change of the RTL

   ================================ ========== =========== =========
   Stage                            Setup WNS  Setup TNS   Endpoints
   ================================ ========== =========== =========
   global placement                 -239.8 ps  -9,592 ps   289
   placement, repaired (3_5)        -139.3 ps  -17,302 ps  530
   ================================ ========== =========== =========

Utilization at global placement was 59.4 %, with an overflow of 0.099.

2. Paths by stage
=================

The failing endpoints of the repaired placement fall into these groups,
by start and end register, with the eight banks taken together.

::

   worst ps endpoints  start group -> end group
     -139.3        13  u_weight_gen.g_fraction[*].fraction_4[*] -> u_weight_gen.g_fraction[*].cube_5[*]
      -95.8         8  u_rotator.bank_weight[*] -> g_mac[*].u_bank_mac.low_carry
      -93.0       269  u_knot_store.g_plane[*].g_bank[*].word[*] -> g_mac[*].u_bank_mac.amplitude_kept[*]
      -79.8        92  u_weight_gen.weight_0[*] -> g_mac[*].u_bank_mac.amplitude_kept[*]
      -63.2         2  g_mac[*].u_bank_mac.high_sum[*] -> g_mac[*].u_bank_mac.partial_sum[*]
      -62.3         4  g_mac[*].u_bank_mac.partial_sum[*] -> u_blend.plane_sum[*]
      -39.6        54  u_rotator.bank_weight[*] -> g_mac[*].u_bank_mac.high_sum[*]
      -33.6         1  u_frontend.product_sum[*] -> u_frontend.amplitude_fraction[*]
      -28.7        17  scan_en -> u_knot_store.g_plane[*].g_bank[*].word[*]
      -24.9         3  pix_out_ready -> u_out_fifo.credit[*]
      -20.7         1  pix_out_ready -> u_out_fifo.write_lap

Three causes stand out in the worst paths:

- The knot words and the amplitude weights meet at edge 7 of every bank.
  The weights leave one register in the west band and are buffered out to
  all eight banks (340 ps of wire and buffers on the worst one), and the
  knot side spends 170 ps in the subtraction c_i - c2 ahead of the Booth
  selects and five carry-save levels.
- The rotator's phase weights reach the phase products of edge 9 in all
  eight banks the same way, through a fan-out tree of 270 ps.
- Synthesis built the sums as ripple carries (full-adder chains of 20 and
  more cells): the cube of the weight generator, the bank's final sum Q
  and the plane sum of the blend. Its wire estimate was short by about
  200 ps against the placed design, so it saw time for them. The plane
  sum also spans the middle band, from the banks to the blend in the east
  strip.

pix_out_ready reaches the queue's registers and clock gates through five
gate levels (port-level check on the 1.1 layout: 5 levels to a store
word's clock gate).

3. Outcome
==========

The RTL change of revision 2.0 follows these paths: a copy of the amplitude
weights and the knot differences at a new edge 7 in each bank, a copy of
the phase weight at edge 9, the bank sums taken into the east strip at a
new edge 12, and a queue in which pix_out_ready only selects between next
values. Synthesis gets a setup margin of its own on core_clk (run r28).
