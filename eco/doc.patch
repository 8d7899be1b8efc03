diff -ruN orig/doc/interface.rst new/doc/interface.rst
--- orig/doc/interface.rst	2026-12-26 01:18:09.000000000 +0000
+++ new/doc/interface.rst	2026-12-26 01:18:55.791230861 +0000
@@ -60,7 +60,7 @@
    44:32   tile      0 to 4,799, row-major over 80 x 60 tiles of 16 x 16
    45      freq      modulation frequency, 0 or 1
    47:46   sensor    0 to 3
-   59:48   flags     forwarded unchanged
+   59:48   flags     forwarded unchanged, bit 48 read by SKIP_FLAGGED
    63:60   .         reserved, ignored
    ======= ========= =====================================================
 
@@ -82,7 +82,8 @@
    47:36   flags     input flags, unchanged
    ======= ========= =====================================================
 
-With correction disabled the phase leaves unchanged and clip is 0.
+With correction disabled, or skipped for a flagged pixel (section 4.2), the
+phase leaves unchanged and clip is 0.
 
 3. Pixel stream
 ===============
@@ -151,8 +152,9 @@
    ======= ============= ==== ============ ==========================================
    Offset  Name          Type Reset        Fields
    ======= ============= ==== ============ ==========================================
-   0x000   ID            RO   0x44435501   block identifier and revision
-   0x004   CONTROL       RW   0x00000000   [0] ENABLE: 1 applies the correction
+   0x000   ID            RO   0x44435502   block identifier and revision
+   0x004   CONTROL       RW   0x00000000   [0] ENABLE: 1 applies the correction,
+                                           [1] SKIP_FLAGGED: 1 passes flagged pixels
    0x008   STATUS        RO   see text     [0] TABLE_BUSY, [1] CORE_RESET,
                                            [20:16] KNOT_WIDTH
    0x010   TEMP_WEIGHT0  RW   0x00000000   [8:0] plane 1 weight of sensor 0, 0 to 256
@@ -166,14 +168,22 @@
 TABLE_BUSY is 1 from the acceptance of a high-half table write until its
 response. CORE_RESET is 1 while the core domain is held in reset.
 KNOT_WIDTH is the knot width K of the build (14 in this release).
+The low byte of ID is the revision, 0x02 for revision 1.1 of this manual
+(0x01 for 1.0).
+
+With SKIP_FLAGGED at 1, a pixel whose flags bit 0 (pix_in_data[48]) is 1
+leaves with its input phase and clip 0, exactly as with ENABLE at 0. Every
+other pixel is corrected as ENABLE selects. SKIP_FLAGGED has no effect while
+ENABLE is 0.
 
 A TEMP_WEIGHT write whose resulting 9-bit field exceeds 256 stores 256.
 Register writes honour axi_wstrb byte by byte, and a write with no strobe
 set changes nothing and answers OKAY. Any other offset in 0x0000 to 0x0FFF
 is unmapped.
 
-A pixel is corrected with the values of ENABLE, its sensor's TEMP_WEIGHT,
-LOG_BASE and LOG_SCALE in force at the edge at which it is accepted, and
+A pixel is corrected with the values of ENABLE, SKIP_FLAGGED, its sensor's
+TEMP_WEIGHT, LOG_BASE and LOG_SCALE in force at the edge at which it is
+accepted, and
 these travel with it. A register write is never in force for a pixel
 accepted at or before the edge at which the write's data is accepted, and is
 always in force for a pixel accepted after the edge at which its response is
diff -ruN orig/doc/plan.rst new/doc/plan.rst
--- orig/doc/plan.rst	2026-12-26 01:18:09.000000000 +0000
+++ new/doc/plan.rst	2026-12-26 02:06:19.050124567 +0000
@@ -163,8 +163,10 @@
    clip = 1 if y < 0 or y > 65535, else 0
    out  = min(max(y, 0), 65535)
 
-With ENABLE at 0 the output phase is p and clip is 0. ENABLE, tw,
-LOG_BASE and LOG_SCALE are the values in force when the pixel is accepted.
+With ENABLE at 0 the output phase is p and clip is 0, and so it is with
+SKIP_FLAGGED at 1 for a pixel whose flags bit 0 is 1. ENABLE, SKIP_FLAGGED,
+tw, LOG_BASE and LOG_SCALE are the values in force when the pixel is
+accepted.
 
 3.6 Widths
 ----------
@@ -263,6 +265,20 @@
    15     first edge at which the beat can leave                dcu_out_fifo
    ====== ===================================================== ================
 
+ENABLE and the other settings are captured at edge 0 by the input
+register's gated clock. SKIP_FLAGGED (revision 1.1) is added to the routed
+layout as an ECO, so it is sampled instead by one ungated register on every
+edge of clk_core and applied at edge 1, where the pixel's enable bit is
+formed as ENABLE and not (SKIP_FLAGGED and flags bit 0). The pipeline never
+stalls, so edge 1 of a pixel always follows its edge 0 by exactly one
+cycle, and the value that the ungated register holds between them is the
+one that it sampled at edge 0. The pixel therefore sees SKIP_FLAGGED as it
+stood at its acceptance, exactly as it sees ENABLE, and a write or an AXI
+reset makes one cut that is shared by both bits. The register takes no
+reset and follows CONTROL[1] one core edge later in every state, so a core
+reset alone keeps the bit, as it keeps every register, and an AXI reset
+clears it with the same cut as ENABLE.
+
 The weights are formed in dcu_weight_gen from edge 1 and meet the knot words
 at edges 7 and 9. dcu_rotator turns the four phase weights, not the
 448 knot bits, so that bank b receives P[i_b]. Each bank then multiplies its
@@ -503,8 +519,11 @@
 The scan chains are stitched by location after global placement and
 stitched again once the tree is built, in the depth-first order of each
 tree, so that neighbours on a chain share a leaf and their links need no
-hold buffers (run r12). There are 15 chains on core_clk and one on axi_clk,
-of equal length within each clock. The axi_clk tree is delayed by
+hold buffers (run r12). There are 15 chains on core_clk and one on axi_clk.
+The core_clk chains differ in length by at most one flip-flop (310 and 311
+in release 1.0). The revision 1.1 ECO puts each new flip-flop into the chain
+of the register beside it, chain 14 (312) and chain 15 (184), so both of
+these chains change polarity. The axi_clk tree is delayed by
 a buffer chain so that the crossing registers of both trees are clocked
 within the 20 ps that the constraints allow, and a scripted change on the
 routed layout trims that chain and the macro buffers after extraction.
