diff -ruN orig/doc/interface.rst new/doc/interface.rst
--- orig/doc/interface.rst	2026-12-26 13:24:47.350027967 +0000
+++ new/doc/interface.rst	2026-12-26 13:24:47.354502290 +0000
@@ -60,7 +60,7 @@
    44:32   tile      0 to 4,799, row-major over 80 x 60 tiles of 16 x 16
    45      freq      modulation frequency, 0 or 1
    47:46   sensor    0 to 3
-   59:48   flags     forwarded unchanged, bit 48 read by SKIP_FLAGGED
+   59:48   flags     forwarded unchanged, bits 49:48 read by CONTROL[2:1]
    63:60   .         reserved, ignored
    ======= ========= =====================================================
 
@@ -82,8 +82,8 @@
    47:36   flags     input flags, unchanged
    ======= ========= =====================================================
 
-With correction disabled, or skipped for a flagged pixel (section 4.2), the
-phase leaves unchanged and clip is 0.
+With correction disabled, or skipped for a pixel by its flags (section 4.2),
+the phase leaves unchanged and clip is 0.
 
 3. Pixel stream
 ===============
@@ -150,12 +150,13 @@
 
 .. table:: Register map
 
-   ======= ============= ==== ============ ==========================================
+   ======= ============= ==== ============ ==============================================
    Offset  Name          Type Reset        Fields
-   ======= ============= ==== ============ ==========================================
-   0x000   ID            RO   0x44435502   block identifier and revision
+   ======= ============= ==== ============ ==============================================
+   0x000   ID            RO   0x44435503   block identifier and revision
    0x004   CONTROL       RW   0x00000000   [0] ENABLE: 1 applies the correction,
-                                           [1] SKIP_FLAGGED: 1 passes flagged pixels
+                                           [1] SKIP_FLAGGED: 1 passes flagged pixels,
+                                           [2] SKIP_SATURATED: 1 passes saturated pixels
    0x008   STATUS        RO   see text     [0] TABLE_BUSY, [1] CORE_RESET,
                                            [20:16] KNOT_WIDTH
    0x010   TEMP_WEIGHT0  RW   0x00000000   [8:0] plane 1 weight of sensor 0, 0 to 256
@@ -164,32 +165,51 @@
    0x01C   TEMP_WEIGHT3  RW   0x00000000   [8:0] the same, sensor 3
    0x020   LOG_BASE      RW   0x00000000   [11:0] log2 amplitude at window 0, Q4.8
    0x024   LOG_SCALE     RW   0x00000040   [11:0] windows per octave, Q4.8
-   ======= ============= ==== ============ ==========================================
+   ======= ============= ==== ============ ==============================================
 
 TABLE_BUSY is 1 from the acceptance of a high-half table write until its
 response. CORE_RESET is 1 while the core domain is held in reset.
 KNOT_WIDTH is the knot width K of the build (14 in this release).
-The low byte of ID is the revision, 0x02 for revision 1.1 of this manual
-(0x01 for 1.0).
+The low byte of ID is the revision, 0x03 for revision 2.2 of this manual
+(0x02 for releases 1.1 to 2.1, 0x01 for 1.0).
 
 With SKIP_FLAGGED at 1, a pixel whose flags bit 0 (pix_in_data[48]) is 1
-leaves with its input phase and clip 0, exactly as with ENABLE at 0. Every
-other pixel is corrected as ENABLE selects. SKIP_FLAGGED has no effect while
-ENABLE is 0.
+is passed, and with SKIP_SATURATED at 1 so is a pixel whose flags bit 1
+(pix_in_data[49]) is 1. A pixel that meets either condition is passed, and
+every other pixel is corrected as ENABLE selects. A passed pixel leaves with
+its input phase and clip 0, exactly as with ENABLE at 0, and with its flags
+unchanged. Neither skip bit has an effect while ENABLE is 0. SKIP_SATURATED
+reads the input flag only, not the block's own saturation, so a pixel with
+flags bit 1 at 0 is corrected and can clip.
+
+The pixels passed with ENABLE at 1 are listed below by the two skip bits
+and the two low flag bits.
+
+.. table:: Pixels passed with ENABLE at 1
+
+   ============ ============== ==========================================
+   SKIP_FLAGGED SKIP_SATURATED Pixels passed, by flags bits 1:0
+   ============ ============== ==========================================
+   0            0              none
+   1            0              0b01 and 0b11
+   0            1              0b10 and 0b11
+   1            1              0b01, 0b10 and 0b11
+   ============ ============== ==========================================
 
 A TEMP_WEIGHT write whose resulting 9-bit field exceeds 256 stores 256.
 Register writes honour axi_wstrb byte by byte, and a write with no strobe
-set changes nothing and answers OKAY. Any other offset in 0x0000 to 0x0FFF
-is unmapped.
-
-A pixel is corrected with the values of ENABLE, SKIP_FLAGGED, its sensor's
-TEMP_WEIGHT, LOG_BASE and LOG_SCALE in force at the edge at which it is
-accepted, and
-these travel with it. A register write is never in force for a pixel
-accepted at or before the edge at which the write's data is accepted, and is
-always in force for a pixel accepted after the edge at which its response is
-first presented. Between the two there is exactly one cut: every pixel
-before it sees the old value and every pixel after it the new one.
+set changes nothing and answers OKAY. The three bits of CONTROL lie in
+byte 0, so axi_wstrb[0] alone decides whether a write changes them. Any
+other offset in 0x0000 to 0x0FFF is unmapped.
+
+A pixel is corrected with the values of ENABLE, SKIP_FLAGGED,
+SKIP_SATURATED, its sensor's TEMP_WEIGHT, LOG_BASE and LOG_SCALE in force at
+the edge at which it is accepted, and these travel with it. A register write
+is never in force for a pixel accepted at or before the edge at which the
+write's data is accepted, and is always in force for a pixel accepted after
+the edge at which its response is first presented. Between the two there is
+exactly one cut: every pixel before it sees the old value and every pixel
+after it the new one.
 
 4.3 Responses
 -------------
diff -ruN orig/doc/plan.rst new/doc/plan.rst
--- orig/doc/plan.rst	2026-12-26 13:24:47.350436123 +0000
+++ new/doc/plan.rst	2026-12-26 13:24:47.353658127 +0000
@@ -11,12 +11,15 @@
 blended between two temperature planes by a per-sensor weight. The block
 serves up to four 1.2-megapixel sensors at two modulation frequencies and
 90 frames a second, 885 Mpx/s, and takes one pixel each core cycle. This
-specification is that of the 1.25 GHz grade, revision 2.1, whose core clock
+specification is that of the 1.25 GHz grade, revision 2.2, whose core clock
 is 800 ps at the slow corner. Revision 2.0 kept the function, the register
 map, the ports, the outline and the pin placement of revision 1.1, the
 1.1 GHz grade. Revision 2.1 is a new layout of revision 2.0 with a designed
 clock tree, fewer hold buffers, lower power, spare cells and tie cells for
-the revision code, and the same function, register map and pins.
+the revision code, and the same function, register map and pins. Revision
+2.2 adds CONTROL[2] SKIP_SATURATED, which passes a pixel whose flags bit 1
+is set, and the revision code 0x03. It is made in metal alone on the routed
+layout of release 2.1 (section 7.5).
 
 The block is one flat level, ``dcu``, in ASAP7 with eleven fakeram_256x64
 macros. Ports, registers, the address map and the behaviour seen from outside
@@ -168,10 +171,16 @@
    clip = 1 if y < 0 or y > 65535, else 0
    out  = min(max(y, 0), 65535)
 
-With ENABLE at 0 the output phase is p and clip is 0, and so it is with
-SKIP_FLAGGED at 1 for a pixel whose flags bit 0 is 1. ENABLE, SKIP_FLAGGED,
-tw, LOG_BASE and LOG_SCALE are the values in force when the pixel is
-accepted.
+A pixel is passed, with output phase p and clip 0, when
+
+::
+
+   ENABLE = 0
+   or SKIP_FLAGGED = 1 and flags[0] = 1
+   or SKIP_SATURATED = 1 and flags[1] = 1
+
+ENABLE, SKIP_FLAGGED, SKIP_SATURATED, tw, LOG_BASE and LOG_SCALE are the
+values in force when the pixel is accepted.
 
 3.6 Widths
 ----------
@@ -288,18 +297,27 @@
 
 ENABLE and the other settings are captured at edge 0 by the input
 register's gated clock. SKIP_FLAGGED (revision 1.1) was added to the routed
-layout of release 1.0 as an ECO and is kept so in the sources. It is
-sampled instead by one ungated register on every
-edge of clk_core and applied at edge 1, where the pixel's enable bit is
-formed as ENABLE and not (SKIP_FLAGGED and flags bit 0). The pipeline never
-stalls, so edge 1 of a pixel always follows its edge 0 by exactly one
-cycle, and the value that the ungated register holds between them is the
-one that it sampled at edge 0. The pixel therefore sees SKIP_FLAGGED as it
-stood at its acceptance, exactly as it sees ENABLE, and a write or an AXI
-reset makes one cut that is shared by both bits. The register takes no
-reset and follows CONTROL[1] one core edge later in every state, so a core
-reset alone keeps the bit, as it keeps every register, and an AXI reset
-clears it with the same cut as ENABLE.
+layout of release 1.0 as an ECO and is kept in that form in the sources.
+SKIP_SATURATED (revision 2.2) is written in the same form, because it is
+made in metal alone on the layout of release 2.1 (section 7.5). Each skip
+bit is sampled by an ungated register of its own on every edge of clk_core
+(skip_sample and saturated_sample) and applied at edge 1, where the pixel's
+enable bit is formed from the ENABLE of edge 0:
+
+::
+
+   enable = ENABLE and not (skip_sample and flags[0])
+                   and not (saturated_sample and flags[1])
+
+The pipeline never stalls, so edge 1 of a pixel always follows its edge 0
+by exactly one cycle, and the value that each ungated register holds
+between them is the one that it sampled at edge 0. The pixel therefore sees
+both skip bits as they stood at its acceptance, exactly as it sees ENABLE,
+and a write or an AXI reset makes one cut that is shared by the three bits.
+The two registers take no reset and follow CONTROL[1] and CONTROL[2] one
+core edge later in every state, so a core reset alone keeps the bits, as it
+keeps every register, and an AXI reset clears them with the same cut as
+ENABLE.
 
 The weights are formed in dcu_weight_gen from edge 4, from the fractions of
 edges 1 and 3, and meet the knot words at edges 8 and 10. dcu_rotator turns
@@ -642,7 +660,10 @@
 The core_clk chains differ in length by at most one flip-flop (374 and 375
 in revision 2.0, 310 and 311 in release 1.0), and the axi_clk chain holds
 184. The revision 1.1 ECO put each new flip-flop into the chain of the
-register beside it, chain 14 (312) and chain 15 (184). The axi_clk tree is
+register beside it, chain 14 (312) and chain 15 (184). Revision 2.2 puts
+its two flip-flops behind a register on the same clock leaf, on chain 5
+(376 flip-flops) and chain 15 (185), so that each of those chains is one
+longer and its scan output changes polarity (section 7.5). The axi_clk tree is
 a chain of BUFx2 from its pin, a BUFx24 and seven BUFx12f leaves. Every
 crossing path that needs hold buffers runs from axi_clk to core_clk, so
 the chain aims to clock the axi_clk crossing registers about 10 ps after
@@ -676,14 +697,55 @@
 own. The release layout holds 37 groups, 444 cells with their ties, 1.1 %
 of the logic cells, and its farthest logic cell lies 18.1 um from a group.
 The spare flip-flops have their clock tied, so they are no sinks of the
-tree and on no scan chain.
+tree and on no scan chain. The two that revision 2.2 takes are clocked
+and stand on chains 5 and 15, and 35 are left.
 
-Each bit of the revision byte of ID (0x02) is driven by one cell of a
-TIEHI and TIELO pair, whose other cell stands open beside it. The pairs
-stand behind the module dcu_revision_ties, which synthesis and the
+Each bit of the revision byte of ID (0x02 in release 2.1) is driven by one
+cell of a TIEHI and TIELO pair, whose other cell stands open beside it. The
+pairs stand behind the module dcu_revision_ties, which synthesis and the
 floorplan's tie repair keep, and a script sets each pair down beside the
 read multiplexer cell of its bit and fixes it there.
 
+7.5 Metal-only change of revision 2.2
+-------------------------------------
+
+Revision 2.2 is built on the routed and signed-off layout of release 2.1 by
+a change of wiring alone. Every cell, fill cell and tie of 2.1 keeps its
+master and its place, so no cell is added, removed, resized or moved. The
+logic of the change is taken from the spare groups and the revision tie
+pairs of section 7.4, as the table shows.
+
+.. table:: Cells of the revision 2.2 change
+
+   ============================= ============================================
+   Logic                         Taken from
+   ============================= ============================================
+   CONTROL[2] register (axi_clk) a spare scan flip-flop beside the AXI slave
+   its write merge and read path spare gates beside the AXI slave
+   saturated_sample (core_clk)   a spare scan flip-flop beside the front end
+   enable term at edge 1         spare gates beside the front end
+   ID bit 0                      its TIEHI partner in place of its TIELO
+   ============================= ============================================
+
+Each gate takes the nearest free spare of its master, and a cone that needs
+more of a master than the nearest groups hold takes the next groups. A
+taken flip-flop is clocked from a leaf net of an ungated branch of its own
+clock's tree, chosen by its arrival and added load at SS and FF, and so
+becomes a sink of that tree. It enters the scan chain directly after a
+register on the same leaf, so that its scan links share its clock, and
+takes its scan enable from the scan_en tree net that serves that register,
+never from the port net. The chains then hold 5,807 flip-flops. A hold miss
+on a touched path is mended by a spare BUFx2 or a longer route, never by a
+new cell. Each taken spare loses its dont_touch, and the spares left keep
+it, stay tied and keep every rule of section 7.4.
+
+The change is routed on M1 to M4 and their vias. M5 to M9 and V4 to V8,
+which carry the clock trunks, the long routes and the grid, stay as
+released, and where a tapped net has wiring on M5 or above, that wiring is
+kept and only the new branch is routed. The spares taken, their distances
+from the logic that they serve, the chains that change and the figures of
+the change are recorded in the ECO plan.
+
 8. Budgets
 ==========
 
