=====================================================
Runs r30 and r31: hand-off timing views of 2.0
=====================================================

1. Release candidate, run r30
=============================

A clean ``make signoff SIGNOFF_ARGS=--record`` of commit 54a0106 in a fresh
clone gave SIGNOFF PASS, with every own check passing, in 25 min 2 s on 8
threads beside a CI run.

::

   SIGNOFF PASS dcu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: the command and every own check passed

``make handoff`` then stopped at the check of the FF model's hold arcs:

::

   FAIL  handoff/port_arcs  pix_in_ready rise: model 199.2 ps, block 197.6 ps, +1.5 ps beyond 1.5

The other 15 hold arcs and all 16 setup arcs agreed within 0.3 ps and 0.9
ps. The port buffer of pix_in_ready stood 47 um from its pin, and 52 of the
107 output pins were driven from more than 10 um away. Moving every output
port's buffer beside its pin (run r31, first layout) left the arc 1.6 ps
off, and a BUFx4 in place of the BUFx3 there 3.4 ps.

2. Cause
========

The block's report and the model agree on every output that leaves through
buffers and inverters. pix_in_ready was formed as ready and not port_hold
on an OAI21x1, with the ready register on its input B. The kit gives B
three arcs that depend on the state of A1 and A2, besides the default one.
The block's timer takes the arc of the state at hand, and the model, which
holds one arc a pin pair, came out 1.6 to 3.4 ps later at FF. The reset
synchronizer's paths to the same pin arrive about 50 ps later and do not
set the hold arc.

3. Fix, run r31
===============

pix_in_ready and pix_out_valid are now formed on AND cells and driven by
buffers that the RTL places and synthesis and the layout keep
(rtl/dcu_out_fifo.sv). The front end takes the ready signal from inside
the queue, so that each port buffer drives its pin alone. Every output
pin's driver is placed beside its pin and fixed there with the input
repeaters (flow/post_cts.tcl), and the final floorplan check holds each
output pin to one driver within 20 um. That check fails on the layout of
run r30 (14 of 107 outputs, such as pix_out_data[10] at 23.9 um).

.. table:: Hold arc of pix_in_ready in the FF model against the block

   ============================== ========= ========= =========
   Layout                         Block     Model     Difference
   ============================== ========= ========= =========
   r30, OAI21, buffer at 47 um    197.6 ps  199.2 ps  +1.6 ps
   r31, OAI21, BUFx3 at the pin   201.9 ps  203.5 ps  +1.6 ps
   r31, OAI21, BUFx4 at the pin   211.1 ps  214.5 ps  +3.4 ps
   r31, AND2 and BUFx4, kept      235.1 ps  235.4 ps  +0.3 ps
   ============================== ========= ========= =========

The last layout passed ``make handoff`` with every read-back check, the
self-test of 15 faulty views and the pin comparison with release 1.1. The
bench, coverage and mutants passed on the changed RTL.
