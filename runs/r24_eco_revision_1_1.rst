=================================================
Run r24: revision 1.1 as an ECO on the 1.0 layout
=================================================

1. Patch
========

Revision 1.1 (CONTROL[1] SKIP_FLAGGED and ID 0x44435502) was synthesized
from the patched copy with the released script and built into the routed
layout of release 1.0 (the layout of runs r22 and r23) by the ECO stage.
The two synthesized netlists differ well away from the change (32,454
cells for 1.0 and 32,373 for 1.1), so a structural comparison flagged 2,868
endpoints. Simulation of 2^20 random patterns found exactly the five that
the RTL change touches.

.. table:: Changed endpoints

   ======================================= ==========================================
   Endpoint                                Change
   ======================================= ==========================================
   u_axi_slave.skip_flagged/D              new register, CONTROL[1]
   u_frontend.skip_sample/D                new register, ungated core-side sample
   u_frontend.pixel_1[9]/D                 the pixel's enable bit at edge 1
   u_axi_slave.axi_rdata[0]/D              read data bit 0 (ID revision code)
   u_axi_slave.axi_rdata[1]/D              read data bit 1 (ID, CONTROL[1])
   ======================================= ==========================================

With 2^12 patterns only the first three were found, because the decode of
one read address is hit about once in 2^16 patterns.

2. First ECO layout and its equivalence miss
============================================

The first layout took existing nets wherever their values over 2^18
patterns equalled those of the new netlist. Sign-off of dcu_eco then failed
equivalence on one register.

::

   FAIL  equiv        5 of 6 items passed
         fail registers: 1 of 4849 registers' next states differ from the
         synthesised netlist: u_axi_slave.skip_flagged

An exhaustive simulation of the register's cone over its 24 leaves found
42 of 2^24 leaf values that differ, the first of them a write to offset
0x024 (LOG_SCALE) with the write strobe of byte 0 clear. Two of the reused
nets agreed with the new netlist on every random pattern but not on those
values. Equal patterns now only propose a match, which is taken where both
cones are equal for every value of their leaves (at most 24 leaves), and
the derivation tried the next candidate or copied the gate. Four proposed
matches were refused on the second run.

3. Result
=========

The second layout passed every check that was run on it.

.. table:: ECO layout, sign-off items of configuration dcu_eco

   ================ ==================================================
   Item             Result
   ================ ==================================================
   equiv            pass, 6 of 6 items, against the 1.1 synthesis
   rtl              pass, 7 of 7 items, against the 1.1 RTL
   frozen           pass: ports, pins, pin_order, outline 0 changes;
                    placement 8 (the removed cells), clock_tree 2
                    (the new flip-flops), all listed
   slack            pass, 36 of 36 items; setup +20.4 ps (SS), hold
                    +7.4 ps (FF), as for 1.0 within 0.2 ps
   structure        pass
   goals (frozen)   cells_added 14, cells_removed 8, cells_resized 0,
                    cells_moved 0, nets_rerouted 110
   ================ ==================================================

The 14 added cells are 11 gates, the two flip-flops and one hold buffer.
Seven gates of the released read multiplexer were freed by the rewiring and
used again with their places kept, and eight were removed. The hold repair
found one endpoint short (skip_sample/D, -0.6 ps with the placement's wire
estimate) and gave it one BUFx2. The stage ran in about two minutes, with
no router violation.

Timing of the new paths on the parasitics that sign-off extracted, in mode
func, is given below. Hold at FF includes the 28 ps of uncertainty of the
crossing from axi_clk to core_clk.

.. table:: New paths, slack in ps

   ===================================== ========= =========
   Endpoint                              Hold, FF  Setup, SS
   ===================================== ========= =========
   u_frontend.skip_sample/D              +15.5     +642.3
   u_frontend.skip_sample/SI             +29.0     +754.2
   u_axi_slave.skip_flagged/D            +24.5     +567.2
   u_axi_slave.skip_flagged/SI           +15.5     +1,672.5
   u_frontend.pixel_1[9]/D               +18.3     +633.9
   u_axi_slave.axi_rdata[0]/D            +16.6     +483.3
   u_axi_slave.axi_rdata[1]/D            +25.0     +435.9
   ===================================== ========= =========

The project's own checks on the ECO layout passed: Vt mix (18.8 % SLVT of
36,362 cells), no 256x128 macro, the final floorplan check, the clock check
(151 core_clk and 99 axi_clk crossing registers) and the scan shift through
16 chains that hold all 4,849 flip-flops.

4. Hand-off
===========

``make handoff`` built every view from the ECO layout and read each back,
and the self-test caught all 15 faulty views. The LEF of 1.1 equals that of
1.0 byte for byte, and so does the pin table generated from both DEFs.
Both comparisons were seen to fail on bad inputs: a LEF with the pin shape
of axi_araddr[0] moved by 0.144 um, and a DEF with pix_in_valid moved by
2.16 um. The pin table lists each group's first and last pin and its
smallest spacing, so a pin moved within its group can leave the table
unchanged (axi_araddr[0] moved by 0.864 um did), and the LEF comparison is
the one that covers every pin shape.
