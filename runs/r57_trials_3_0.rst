===============================================================
Runs r57 to r72: floorplan and tree trials of revision 3.0
===============================================================

1. Starting point
=================

Every trial ran the flow of the folded 2.2 sources (run r56) on the
outline and row budget of the design specification, section 7.1 and
7.2.1: a die of 175.824 x 119.880 um, the 2.x macro arrangement with a
group channel of 8 um and knot channels of 20 um, an east strip of
12.9 um, the pins of release 1.1 in their order on the new edges, a
placement density of 0.72 and a mesh pitch of at most 18.4 um. Placement
to global route takes about a minute and a half on eight threads, and the
flow to the final layout three minutes. Each trial was judged by placed
timing by stage group (``make placed-timing``), the global route's
overflow, the placed densities and wire demand by region
(``make row-budget``), the trees (``make tree-report`` and
``make clock-tree``) and, for r64 and r72, the sign-off command.

.. table:: Trials of revision 3.0 (SS; placed timing after the placement repair, 3_5_place_dp)

   ===== ============================================ ========= ========= ======== ===============================================
   Run   Change                                       WNS, ps   TNS, ps   Overflow Worst group, or result
   ===== ============================================ ========= ========= ======== ===============================================
   r57   outline and row budget as specified          -65.5     -309.5    0        output queue write_lap to pix_out_data (9)
   r58   blend region sized to 65 % of its rows       -126.6    -390.5    1 (M5)   table writer to knot macro addresses
   r59   blend region at 55 %                         -92.6     -281.4    0        the same; +24.0 ps before legalization
   r60   global placement to 5 % overflow             -63.7     -196.7    0        the same; +34.1 ps before legalization
   r61   cells in a region join its group             +23.8     0         0        settings registers clocked at 302.5 ps
   r62   crossing leaves removed with a lead move     +23.8     0         0        875 hold buffers at global route (margin 8)
   r63   delay cells in the global-route repair       +23.8     0         0        latest register 255.9 ps, 584 hold buffers
   r64   crossing registers back onto their leaves    +23.8     0         0        latest register 239.8 ps, 605 hold buffers
   r65   hold padding in the routed ECO               +23.8     0         0        sign-off hold unchanged at +3.4 ps
   r66   regions lifted while the tree is built       +23.8     0         0        settings registers at 269.4 ps
   r67   crossing feed beside its gate                +23.8     0         0        latest register 265.1 ps
   r68   the builder's crossing leaves behind it      +23.8     0         0        latest register 262.1 ps (BUFx4: 256.2)
   r69   a gate over crossing registers stays         +23.8     0         0        215.3 to 234.2 ps; two macros lead 11.5 ps
   r70   macro feeds two levels up, taps to 60 um     +23.8     0         0        K0.2 still 11.4 ps ahead
   r71   late macros take far taps                    +23.8     0         0        K1.2 14.7 ps ahead
   r72   late macros climb their own branch           +23.8     0         0        core_clk 218.3 to 235.6 ps, leads 39.7 to 54.2
   ===== ============================================ ========= ========= ======== ===============================================

2. East strip (r57, r58, r59)
=============================

In r57 the output queue failed by 65.5 ps, and 100 of its cells stood in
the column between the bank pairs and in the west band, up to 110 um from
the strip. The blend's region covered the whole height of the band in the
east strip, 350 um2 of rows for 122 um2 of registers, and no other cell
may stand in a region, so the queue had only the north and south parts of
the strip. The region was cut to the rows that its registers fill at
65 % (r58, 13 um high). The queue then stayed in the strip, but the dense
region gave the global route one overflow on M5 at (166.4, 65.0) um,
inside it. At 55 % (r59, 15.3 um) the overflow was gone.

3. Legalization (r59, r60, r61)
===============================

r58 and r59 failed on other paths: the table writer's address to the knot
macros, 92.6 ps, and in r58 the core reset's port holds. Placed timing
read +24.0 ps right after the placement repair (3_4_place_resized) and
-92.6 ps after legalization, so legalization cost 116 ps. It moved 387
cells by more than 5 um, up to 53 um. Two kinds moved the furthest: the
address multiplexers of the macro wrappers, which global placement had
left over the knot macros beside their pins, and the inverters behind the
knot read registers at the foot of the channels, which went to the top of
the channel. Both are unnamed cells of synthesis, so they were not in the
bank pair's group, and legalization keeps every cell outside a region that
is not in its group. The 2.2 layout shows the same moves (403 cells over
5 um, up to 51.5 um), but there its paths had the slack to absorb them.

Global placement to an overflow of 5 % instead of 10 % (r60) left fewer
cells over the macros (245 moved over 5 um) but still lost 98 ps. In r61
every cell whose centre stands in a region joins the region's group before
each legalization of the flow (flow/region_members.tcl, 175 cells at
detailed placement). Placed timing after the placement repair then read
+23.8 ps with no failing endpoint.

4. Tree and hold (r61 to r64)
=============================

The pixel input gate, which also clocks the 61 settings registers, is
moved one level up the tree only where no input register would then lead
the tree's mean by more than 35 ps. On this floorplan the move was taken
back, but the leaves made for the settings registers stayed, and those
registers were clocked at 302.5 ps (placement estimate, r61). The take-back
then put them onto the gate's own output (r62), which loaded the gate with
61 registers beside its five leaves, and the input registers below it were
clocked at 255.9 ps on the routed layout (r63). Since r64 the take-back
returns each register to the leaf that it came from and removes the leaves
made for it, and the latest register is clocked at 239.8 ps.

The hold margin was raised from 5 to 8 ps, so that the 3 ps that sign-off
reads below the flow's extraction are covered. The repair after global
routing then padded with buffers alone, 875 of them (r62), since the
delay cells were free only behind the tree. With the delay cells free
there too, and the routed ECO's trim keeping 10 ps on extracted
parasitics, 605 hold buffers remain (r64). Sign-off still read +3.4 ps at
FF (r64), on the address of K0.2 from its row register, which the flow's
extraction put at 7.6 ps: the path had no hold buffer, so the trim's
margin did not reach it.

.. table:: Tree and hold of r64 (project checks on the flow's extraction)

   ============================== ==========================================
   Item                           r64
   ============================== ==========================================
   core_clk at SS                 196.6 to 239.8 ps, skew 43.2 ps
   core_clk at FF                 118.1 to 155.2 ps, skew 37.1 ps
   axi_clk at SS / FF             mean 229.5 ps / 131.0 ps
   crossing registers apart       -2.0 ps SS, 12.1 ps FF (limit 20)
   macro leads at SS              23.8 to 53.0 ps (limits 20 to 60)
   hold buffers by class          input port 177, functional 179, crossing
                                  176, macro input 32, scan links 27, scan
                                  ports 14; 605 in all
   ============================== ==========================================

5. Hold padding and the tree (r65 to r72)
=========================================

The routed ECO now pads every endpoint below the trim's 10 ps on its own
extraction with the kit's delay cells, before the trim reads the paths
(r65). Placed after the trim, the padding undid it: the trim's own
bookkeeping leaves endpoints near 10 ps, the timer then read many just
below, and 1,149 cells went in (1,754 hold buffers in all).

The tree builder keeps its buffers out of every placement region, and
legalizes them into the 2 um strips between a channel's box and its half
band. In r64 the leaf of the latest register, g_mac[7]'s base_7[5], stood
29 um from its clock gate in such a strip. The regions are now lifted while
the tree is built and set again, with every cell that stands in them,
before the repair behind it (r66). The channel registers then came to 230 ps
at most, but the pixel input gate now moved one level up, and the feed that
keeps its 61 crossing registers' time put them 22 to 41 ps later (r66 to
r68), whether it stood at their mean or beside the gate and whatever
leaves it drove. Since r69 a gate that also clocks crossing registers keeps
its net, and the tree runs from 215.3 to 234.2 ps with 18.9 ps of skew.

On so even a tree no net near K0.2 and K1.2 comes 40 ps before their
registers, and both led by about 11 ps, under the check's 20 ps. Neither
the feed two levels up in the tree step (r70) nor taps up to 60 um away in
the routed ECO helped (r70, r71: a far tap lost 13 ps on its wire). In r72
a late macro climbs its own branch in the routed ECO, one or two levels
up, with a delay buffer where that leads too far, and the leads are 39.7
to 54.2 ps at SS.

.. table:: Tree and hold of r72 (project checks on the flow's extraction)

   ============================== ==========================================
   Item                           r72
   ============================== ==========================================
   core_clk at SS                 218.3 to 235.6 ps, skew 17.3 ps
   core_clk at FF                 skew 14.3 ps
   crossing registers apart       -1.3 ps SS, 11.6 ps FF (limit 20)
   macro leads                    39.7 to 54.2 ps SS, 24.3 to 33.9 ps FF
   hold buffers by class          input port 173, functional 107, crossing
                                  141, macro input 30, scan links 38, scan
                                  ports 12; 501 in all
   ============================== ==========================================

6. Grid
=======

The drop of r57 was compared at global route with that of the 2.2 layout
and of a grid at the 2.x pitch rule on the new outline (r58m, the r58
placement with the mesh at most 21.6 um), each with placement parasitics,
the flow's default activity and 0.047 mW added to each macro
(``make drop-compare DROP_STAGE=5_1_grt DROP_MACRO_MW=0.047``). The
default activity gives about 185 mW, so the figures compare the grids with
each other and not with the limit.

.. table:: Drop at global route, default activity

   ===================================== ============= ======== ========
   Layout                                Mesh, um      VDD      VSS
   ===================================== ============= ======== ========
   2.2 (run r55)                         19.20 x 18.88 10.36 %  9.81 %
   3.0 at the 2.x rule (r58m)            20.48 x 17.92 10.61 %  10.55 %
   3.0 at the derived pitch (r57)        18.24 x 17.92 9.39 %   9.66 %
   ===================================== ============= ======== ========

The M7 to M9 pitch is the largest multiple of 0.32 um that puts the outer
pairs 2 um inside the core within the cap. On the 3.0 core the 2.x cap of
21.6 um gives 20.48 um across and 17.92 um up, so only the pitch across
is coarser than in 2.x. Scaled by the 2.2 sign-off figures (2.10 and
1.85 %), the derived mesh comes to about 1.9 and 1.8 %, within the 1.1
share, and the 2.x cap to about 2.2 and 2.0 %. Sign-off read 1.42 and
1.40 % on the derived mesh (r64).

7. Not checked
==============

Only r64 and r72 ran the sign-off command. The drop of r57 and r58m was read
with the flow's solver on placement parasitics only.
