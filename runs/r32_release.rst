=====================================
Run r32: release 2.0
=====================================

1. Run
======

Commit 19ad8e9 was cloned afresh, with an empty build folder, and built
with ``make signoff SIGNOFF_ARGS=--record`` and ``make handoff`` on eight
threads. The sign-off took 23 min 47 s and the hand-off 5 min 9 s. A CI run
(.ci/run, make test) of the same commit in a clean clone with an empty HOME
passed beside it in 10 min 18 s.

::

   SIGNOFF PASS dcu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: the command and every own check passed
   handoff-selftest: 15 checks failed on their faulty views, as they must
   PASS  pin_table_equal  the pin table, supply straps included, equals that of release 1.1
   PASS  pin_positions  each of 268 signal pins at its position, layer and size in pin_positions.tcl

The recorded figures are in runs/signoff.csv, and an excerpt of the lines
and of report.json in signoff/reports.

2. Figures
==========

.. table:: Slack of the release layout, ps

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

.. table:: Other figures of the release run

   ================================ ==============================================
   Figure                           Value
   ================================ ==============================================
   placed timing at SS              +23.0 ps at global placement, +20.9 ps after repair
   throughput, latency              1,187 Mpx/s, 17 cycles
   power, macros                    74.2 mW, 39.0 mW (estimates)
   static drop VDD, VSS             2.30 %, 1.88 % (estimates)
   clock insertion, core_clk SS     227.7 to 264.8 ps (limit 266.7)
   SLVT share                       13.2 %
   utilization                      60.35 % at the floorplan, 62.6 % routed
   hold buffers                     1,558 (functional 605, crossing 478, input port 358, macro input 55, scan link 33, scan port 29)
   port arcs, setup SS / hold FF    within 1.0 ps / 0.3 ps of the block
   ================================ ==============================================

3. Notes
========

The drop on VDD, 2.30 %, is 0.07 % over the share that release 1.1 left the
chip (2.23 %), against 1.77 % and 1.92 % on the layouts of runs r28 and
r30. The worst node of each lies at a clock leaf buffer in the knot channel
below K0.2 (about x = 128.6 um, y = 80.2 um), so the figure follows where
the tree puts its leaf buffers there. The limit of 3 % is met, and the
integration notes give the chip's new share.

Of the 1,558 hold buffers, 605 are functional: 297 in the blend's pixel
and beat delay chains, 170 on the bank sums' transfer into the east strip
and 72 on the knot words into edge 7, register-to-register paths with no
logic between two gated clocks. The 478 on crossings mostly hold the AXI
settings and table words into the core (28 ps of hold uncertainty), and 249
of the 358 on input ports sit on pix_in_data into the input register.

The clock insertion at SS reaches 264.8 ps of the 266.7 ps limit. The
tree was not changed for it, so the margin is small.
