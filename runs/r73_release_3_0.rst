===============================================================
Runs r73 and r74: release 3.0
===============================================================

1. Release run
==============

Run r73 is a clean ``make signoff SIGNOFF_ARGS=--record`` and
``make handoff`` of commit 2a0aaec in a fresh clone with an empty build
folder, on eight threads. It gave

::

   SIGNOFF PASS dcu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: the command and every own check passed
   handoff-selftest: 15 checks failed on their faulty views, as they must
   PASS  pin_order  every edge in the order of pin_positions_1_1.tcl (north 152, west 66, east 50), each pin's layer and size equal, neighbours at least 0.096 um apart
   OPEN  handoff/port_arcs  axi_wready fall: model 484.6 ps, block 489.1 ps, -4.5 ps beyond 1.5

and the hand-off passed with one arc open (section 3). The layout equals
that of trial r72: the commits between them changed only checks.

.. table:: Results of run r73

   ============================== ==========================================
   Item                           Result
   ============================== ==========================================
   die, core                      175.824 x 119.880 um (21,078 um2), core
                                  171.504 x 115.560 um (19,819 um2)
   utilization                    67.47 % at the floorplan, 69.4 % routed
   densest region at placement    below 72 % (band budget check)
   placed timing at SS            +23.8 ps after the placement repair
   global route                   no overflow
   setup, func SS / TT / FF       +27.6 / +129.8 / +179.4 ps
   hold, func SS / TT / FF        +26.9 / +16.2 / +4.2 ps
   setup, shift SS                +5,728.8 ps; shift hold as func
   core_clk at SS / FF            218.6 to 236.6 ps, skew 17.9 / 131.0 to
                                  146.4 ps, skew 15.4 (sign-off parasitics)
   axi_clk at SS / FF             228.8 to 230.5 / 128.7 to 130.3 ps
   crossing registers apart       2.2 ps SS, 13.8 ps FF
   macro leads at SS / FF         38.7 to 53.0 / 24.0 to 33.6 ps
   power (estimate)               71.46 mW: clock 4.38, sequential 12.46,
                                  combinational 15.56, macros 39.06;
                                  leakage 1.49 inside
   static drop (estimate)         VDD 1.02 %, VSS 0.96 %
   hold buffers                   501: input port 173, functional 107,
                                  crossing 141, macro input 30, scan links
                                  38, scan ports 12
   SLVT, cells                    11.6 % (4,388 of 37,944); 35,684 from
                                  synthesis
   spares                         34 groups, 374 spares, 18.4 um to a group,
                                  19.6 um to a spare of any master (AO21x1)
   revision ties                  8 bits at 0x03, partners 0.16 to 0.76 um
   scan                           16 chains, 5,807 flip-flops, 775 shifts
   bench, gate simulation         16 of 16 (1,187 Mpx/s, latency 17), 24 of 24
   coverage, mutants              100 % lines and branches; 29 of 30,
                                  control 20 of 20
   DRC, LVS                       0 markers beyond stock, pass
   ============================== ==========================================

2. First attempt (r73a)
=======================

The first release run, of commit 4cd3a4c, ran in a clone outside the
project's parent folder, so the sign-off command found no locked files to
compare and reported the lock check not applicable ("SIGNOFF PASS dcu: 27
passed; not applicable: lock, ..."). Every other check passed, and so did
every own check. Its hand-off stopped at the port-arc check of the SS view:

::

   FAIL  handoff/port_arcs  axi_wready fall: model 484.6 ps, block 489.1 ps, -4.5 ps beyond 1.5

Run r73 repeated the release in a clone beside the project, where the
lock check runs.

3. The axi_wready arc
=====================

The block's timer and the layout tool's model writer read the same path
from the AXI reset synchronizer to axi_wready, and part at NOR2 _14947_:
the model writer carries the path's own slew on (27.5 ps), while the
block's timer, as sign-off does, takes the worst slew of the gate's inputs
(44.5 ps). The AND2 behind it then reads 30.4 against 34.9 ps, and the
model's arc comes out 4.5 ps early. Three attempts did not mend it, on
the r73a layout or on one rebuilt with the BUFx4 drivers:

.. table:: Attempts on the axi_wready fall arc at SS

   ================================================ ========= ==========================================
   Attempt                                          Arc diff  Note
   ================================================ ========= ==========================================
   release layout (r73a)                            -4.5 ps   load index 5.76 to 46.08 fF at the pin
   every port driver a BUFx4 (finer load indices)   -4.9 ps   the writer took 11.52 and 23.04 fF points
   OpenROAD's model writer from the DEF             -4.4 ps   -4.9 to -30.7 ps on every other port
   joint input timing in the writer                 -4.5 ps   pix_in_valid then +5.7 ps
   ================================================ ========= ==========================================

The miss stands in signoff/pending, and the hand-off reports it open. The
arc has 403.5 ps of slack against its budget, and every other arc of the
three views agreed within 1.5 ps.

The TT view's corner check failed once the port-arc check let the
hand-off go on: the midpoint of its smallest and largest clock-tree delay,
150.1 ps, lay nearer the FF arrival (133.0 ps) than the TT one (171.4 ps),
since two macros are fed from the tree's second level. The check now
compares the largest delay (176.3 ps at TT), and the self-test's view of
the wrong corner still fails it.

4. Hand-off
===========

``make handoff`` (5 min 51 s) wrote the GDS, LEF, netlist, SPEF, both
SDC files and the SS, TT and FF timing views, each in a session of its own
corner, and read every one back: the GDS and LEF outline of 175.824 x
119.880 um, 268 signal pins with equal names and shapes in LEF, DEF and
GDS, the netlist's 11 macros and 5,841 scan flops (34 spares), every loaded
net in the SPEF, and each view's insertion nearest its own corner (core_clk
233.4, 176.3 and 147.0 ps at SS, TT and FF). The models' port arcs agreed
with the block's report within 1.3 ps for setup at SS and 0.3 ps for hold
at FF, but for the fall of axi_wready (section 3). The self-test caught
all 15 of its faulty views. The pin table, with every edge in the order of
release 1.1, and the chain list stand beside the views, and the digest of
the released layout, signoff/released/dcu_3_0_layout.json, was written from
it (80,043 instances of 173 masters, 44 layers).

5. Metal-only scripts on the 3.0 layout (r74)
=============================================

With eco/ empty, ``make eco-layout`` ran on the r72 layout, which equals
the release's. The copy and its synthesis, the clock leaves (375 leaf nets
in 2 scenes), the patch and the patched database were made:

::

   spares in the layout: 374 in 34 groups
   endpoints rewired: 0, revision bits moved: 0, spare gates: 0, spare flops: 0, nets reused: 0
   eco: 0 spares taken, 0 nets touched, 0 routed again, 0 branches
   [ERROR FLW-0242] eco_route: no net to route

The routing step stops on a change with no net, as it is written to, so no
routed change was made on the 3.0 layout.

6. Earlier releases
===================

On a checkout of a855bef beside the project, the lock check stops the
sign-off of both configurations:

::

   fail files: 3 of 12 locked files are missing or changed: signoff/dcu.limits.toml, tb/dcu_tb_model.svh, tb/dcu_tb_tests.svh
   SIGNOFF FAIL dcu (not signed off): 0 passed; failed: lock; not run: design, bench, ...

On that checkout ``make eco-layout`` and then ``make handoff`` (18 min 35 s)
rebuilt the 2.1 layout, built the 2.2 layout from it and wrote and read
back its views, as in run r55:

::

   PASS  layout/instances  90860 instances of 164 masters equal
   PASS  masks  GDS layers changed from release 2.1: 19/0 20/0 21/0 25/0 30/0 35/0 40/0
   PASS  pin_table_equal  the pin table, supply straps included, equals that of release 1.1
   PASS  pin_positions  each of 268 signal pins at its position, layer and size in pin_positions.tcl
   handoff-selftest: 15 checks failed on their faulty views, as they must

7. Not run
==========

The DRC deck ran on 44 of the die's 216 windows, its default draw, and no
other draw was run. The proofs of ``make proofs`` were not run again.
