diff -ruN orig/doc/interface.rst new/doc/interface.rst
--- orig/doc/interface.rst	2026-12-27 20:49:02.825478262 +0000
+++ new/doc/interface.rst	2026-12-27 20:49:02.829777244 +0000
@@ -155,10 +155,11 @@
    ======= ============= ==== ============ ==============================================
    Offset  Name          Type Reset        Fields
    ======= ============= ==== ============ ==============================================
-   0x000   ID            RO   0x44435503   block identifier and revision
+   0x000   ID            RO   0x44435504   block identifier and revision
    0x004   CONTROL       RW   0x00000000   [0] ENABLE: 1 applies the correction,
                                            [1] SKIP_FLAGGED: 1 passes flagged pixels,
-                                           [2] SKIP_SATURATED: 1 passes saturated pixels
+                                           [2] SKIP_SATURATED: 1 passes saturated pixels,
+                                           [3] TABLE_LOCK: 1 refuses every table write
    0x008   STATUS        RO   see text     [0] TABLE_BUSY, [1] CORE_RESET,
                                            [20:16] KNOT_WIDTH
    0x010   TEMP_WEIGHT0  RW   0x00000000   [8:0] plane 1 weight of sensor 0, 0 to 256
@@ -169,13 +170,15 @@
    0x024   LOG_SCALE     RW   0x00000040   [11:0] windows per octave, Q4.8
    ======= ============= ==== ============ ==============================================
 
-TABLE_BUSY is 1 from the acceptance of a high-half table write until that
-half's response is first presented. CORE_RESET is 1 for a read accepted at
-an edge at which the core domain is in reset (core edges r + 3 to q + 2,
-section 6.1).
+TABLE_BUSY is 1 from the acceptance of a high half that commits its word
+until that half's response is first presented, and stays 0 for a high half
+that is refused. CORE_RESET is 1 for a read accepted at an edge at which the
+core domain is in reset (core edges r + 3 to q + 2, section 6.1).
 KNOT_WIDTH is the knot width K of the build (14 in this release).
-The low byte of ID is the revision, 0x03 for revision 2.2 of this manual
-(0x02 for releases 1.1 to 2.1, 0x01 for 1.0).
+The low byte of ID is the revision, 0x04 for revision 4.2 of this manual
+(0x03 for releases 2.2 to 4.1, 0x02 for releases 1.1 to 2.1, 0x01 for 1.0).
+The derivative dcu_m128 follows revision 2.2 of this manual. Its ID reads
+0x44435503, and its CONTROL[3] reads 0 and ignores writes.
 
 With SKIP_FLAGGED at 1, a pixel whose flags bit 0 (pix_in_data[48]) is 1
 is passed, and with SKIP_SATURATED at 1 so is a pixel whose flags bit 1
@@ -202,10 +205,16 @@
 
 A TEMP_WEIGHT write whose resulting 9-bit field exceeds 256 stores 256.
 Register writes honour axi_wstrb byte by byte, and a write with no strobe
-set to a RW register changes nothing and answers OKAY. The three bits of
+set to a RW register changes nothing and answers OKAY. The four bits of
 CONTROL lie in byte 0, so axi_wstrb[0] alone decides whether a write changes
 them. Any other offset in 0x0000 to 0x0FFF is unmapped.
 
+TABLE_LOCK protects the calibration tables while the block streams.
+Firmware sets it once its tables are loaded, so that a stray table write
+cannot change them under a running sensor. While it is 1 every table write
+is refused (section 5.4). It has no effect on the pixels, on the other
+registers or on register accesses.
+
 A pixel is corrected with the values of ENABLE, SKIP_FLAGGED,
 SKIP_SATURATED, its sensor's TEMP_WEIGHT, LOG_BASE and LOG_SCALE in force at
 the edge at which it is accepted, and these travel with it. A register write
@@ -213,7 +222,9 @@
 write's data is accepted, and is always in force for a pixel accepted after
 the edge at which its response is first presented. Between the two there is
 exactly one cut: every pixel before it sees the old value and every pixel
-after it the new one.
+after it the new one. TABLE_LOCK is in force for a table half by the same
+rule, with the acceptance of the half's data in place of the pixel's
+(section 5.4).
 
 4.3 Responses
 -------------
@@ -225,13 +236,15 @@
    =========== ===================================================================
    Code        Returned for
    =========== ===================================================================
-   OKAY 0b00   a register read, a write to a RW register, a table low half,
-               a table high half whose word was written into its macro
+   OKAY 0b00   a register read, a write to a RW register, and with TABLE_LOCK
+               at 0 a table low half or a table high half whose word was
+               written into its macro
    SLVERR 0b10 a read of a table window, a write to ID or STATUS, whatever its
                strobe, a table write with axi_wstrb other than 0b1111, a high
                half without its matching low half, a table word dropped by a
-               core reset
-   DECERR 0b11 any access to an unmapped address, group map words 600 and above
+               core reset, any table write while TABLE_LOCK is 1
+   DECERR 0b11 any access to an unmapped address, group map words 600 and above,
+               whatever TABLE_LOCK holds
    =========== ===================================================================
 
 A read that does not answer OKAY returns zero data.
@@ -256,7 +269,8 @@
 ----------------
 
 A 64-bit table word is written as two 32-bit transfers, the low half at
-the word's address +0 and then the high half at +4.
+the word's address +0 and then the high half at +4. The rules below hold
+with TABLE_LOCK at 0, and section 5.4 gives those of the lock.
 
 - A low half stores its data, its word address and a valid flag, replacing
   any earlier low half, and answers OKAY at once.
@@ -277,7 +291,8 @@
 5.3 Table writes against the pixel stream
 -----------------------------------------
 
-A committed word takes one pixel slot. The core uses the first cycle in
+A committed word takes one pixel slot, and a word refused by TABLE_LOCK
+takes none. The core uses the first cycle in
 which no beat is accepted. While pixels stream without a gap it forces one
 by holding pix_in_ready low for one cycle, no more often than once in eight
 cycles. Table words are therefore written at most once every eight core
@@ -290,6 +305,62 @@
 is exactly one cut, the empty slot. Pixels that read other rows of the same
 macro are not affected.
 
+5.4 Table lock
+--------------
+
+While TABLE_LOCK is 1, every table write is refused, whether it is a low or
+a high half and whether it addresses the group map or the knot window. A
+refused half answers SLVERR at once and has the outcome of a table write
+with axi_wstrb other than 0b1111: nothing is written into a macro, no pixel
+slot is taken, TABLE_BUSY stays 0 and a gathered low half is dropped.
+Register writes and reads, reads of the table windows, the pixel stream and
+the DECERR of unmapped addresses and of group map words 600 and above are
+the same as with the lock at 0. Setting or clearing the lock is a register
+write and leaves a gathered low half alone. A low half gathered before the
+lock is therefore kept until the next table write, which drops it while
+the lock is 1 and completes or replaces it once the lock is 0 again.
+
+The CONTROL write that sets or clears the lock is in force for every table
+half accepted after its response is first presented, and for none accepted
+at or before the edge at which its data is accepted. The slave accepts no
+write between those two edges, so each table half is judged by the last
+CONTROL write with axi_wstrb[0] set that was accepted before it, or by the
+AXI reset where no such write has followed that reset. No committed word can be in flight when the
+lock is written, because the slave accepts no write while a committed word
+awaits its response. A lock write therefore always follows the response of
+the word before it, and that word is written or dropped as section 5.2
+gives.
+
+The outcomes below follow from these rules where a lock write and the
+halves of one word meet. Each row lists the writes in the order in which
+the slave accepts them, with their responses.
+
+.. table:: Table halves and TABLE_LOCK
+
+   ====================================== ============================== ==========================================
+   Writes in order                        Responses                      Outcome
+   ====================================== ============================== ==========================================
+   low half, high half, lock set          OKAY, OKAY, OKAY               the word is written before the lock
+   low half, lock set, high half          OKAY, OKAY, SLVERR             nothing written, the low half is dropped
+   low half, lock set, high half, lock    OKAY, OKAY, SLVERR, OKAY,      nothing written, since the refused high
+   cleared, high half                     SLVERR                         half dropped the low half
+   low half, lock set, lock cleared,      OKAY, OKAY, OKAY, OKAY         the word is written, since no table write
+   high half                                                             came while the lock was 1
+   lock set, low half, lock cleared,      OKAY, SLVERR, OKAY, SLVERR     nothing written, since the refused low
+   high half                                                             half was not gathered
+   low half, lock set, unmapped register  OKAY, OKAY, DECERR, SLVERR     nothing written, the low half is dropped
+   write, high half                                                      by the high half
+   lock set, group map word 600 or above  OKAY, DECERR                   as with the lock at 0
+   low half, lock set, group map word     OKAY, OKAY, DECERR, OKAY,      nothing written, since words 600 and above
+   600 or above, lock cleared, high half  SLVERR                         drop the low half (section 5.2)
+   low half, lock set, unmapped address   OKAY, OKAY, DECERR, OKAY, OKAY the word is written, since an unmapped
+   outside the group window, lock                                        address leaves the low half and no table
+   cleared, high half                                                    write came while the lock was 1
+   ====================================== ============================== ==========================================
+
+An AXI reset clears the lock (section 6.3), and a core reset keeps it
+(section 6.2).
+
 6. Resets
 =========
 
@@ -338,14 +409,15 @@
 reset. Such a word holds either its old or its new value, since the macro
 may be written as late as the first edge after the reset took effect. A high
 half accepted at an edge at which the core domain is in reset (core edges
-r + 3 to q + 2) answers SLVERR and writes nothing. Registers and a gathered
-low half are kept.
+r + 3 to q + 2) answers SLVERR and writes nothing. Registers, TABLE_LOCK
+among them, and a gathered low half are kept.
 
 6.3 AXI reset alone
 -------------------
 
-An AXI reset returns every register to its reset value, drops a gathered
-low half and any response not yet taken, and holds axi_awready, axi_wready,
+An AXI reset returns every register to its reset value, so TABLE_LOCK is 0
+after it and table writes are accepted again. It also drops a gathered low
+half and any response not yet taken, and holds axi_awready, axi_wready,
 axi_arready, axi_bvalid and axi_rvalid low while it lasts. A word already
 committed to the core is still written, and pixels accepted more than 8 core
 cycles after the edge at which its high half is accepted see it. Its response
diff -ruN orig/doc/plan.rst new/doc/plan.rst
--- orig/doc/plan.rst	2026-12-27 20:49:02.825602450 +0000
+++ new/doc/plan.rst	2026-12-27 20:49:02.829596284 +0000
@@ -11,10 +11,10 @@
 blended between two temperature planes by a per-sensor weight. The block
 serves up to four 1.2-megapixel sensors at two modulation frequencies and
 90 frames a second, 885 Mpx/s, and takes one pixel each core cycle. This
-specification is that of the 1.25 GHz grade, revision 2.2, whose core clock
-is 800 ps at the slow corner. Revision 2.0 kept the function, the register
-map, the ports, the outline and the pin placement of revision 1.1, the
-1.1 GHz grade. Revision 2.1 is a new layout of revision 2.0 with a designed
+specification is that of the 1.25 GHz grade, revision 4.2 of ``dcu``, whose
+core clock is 800 ps at the slow corner. Revision 2.0 kept the function, the
+register map, the ports, the outline and the pin placement of revision 1.1,
+the 1.1 GHz grade. Revision 2.1 is a new layout of revision 2.0 with a designed
 clock tree, fewer hold buffers, lower power, spare cells and tie cells for
 the revision code, and the same function, register map and pins. Revision
 2.2 adds CONTROL[2] SKIP_SATURATED, which passes a pixel whose flags bit 1
@@ -22,7 +22,12 @@
 routed layout of release 2.1 (section 7.5). Revision 3.0 is a cost-down
 derivative of 2.2 with the same function, register map, bank map, latency
 and revision code, folded into the sources and laid out again on a die at
-least 10 % smaller (section 7).
+least 10 % smaller (section 7). Release 4.0 adds the derivative
+``dcu_m128`` on the 128x64 macro (section 9), which keeps the function of
+2.2 and the revision code 0x03, and revision 4.1 gates the macro clocks of
+``dcu`` (section 10). Revision 4.2 adds CONTROL[3] TABLE_LOCK, which
+refuses table writes, and the revision code 0x04 to ``dcu``. It is made in
+metal alone on the routed layout of release 4.1 (section 11).
 
 The block is one flat level, ``dcu``, in ASAP7 with eleven fakeram_256x64
 macros. Ports, registers, the address map and the behaviour seen from outside
@@ -357,6 +362,9 @@
 edge 5 for a knot macro). The gated stage registers of the empty slot keep
 the previous pixel's address, so the write never travels through them.
 
+While TABLE_LOCK is 1 the slave hands no word to the writer, so a refused
+word takes no slot (section 11.1).
+
 The demand is 4 sensors x 1,228,800 pixels x 2 frequencies x 90 frames,
 885 Mpx/s. One forced slot in eight leaves 1,250 x 7 / 8 = 1,094 Mpx/s, which
 is the floor during a table load at full AXI rate.
@@ -788,12 +796,12 @@
 flip-flops have their clock tied, so they are no sinks of the tree and on
 no scan chain.
 
-Each bit of the revision byte of ID (0x03 in revisions 2.2 and 3.0) is
-driven by one cell of a TIEHI and TIELO pair, whose other cell stands open
-beside it. The
-pairs stand behind the module dcu_revision_ties, which synthesis and the
-floorplan's tie repair keep, and a script sets each pair down beside the
-read multiplexer cell of its bit and fixes it there.
+Each bit of the revision byte of ID (0x03 from revision 2.2 to 4.1 and in
+``dcu_m128``, 0x04 in revision 4.2) is driven by one cell of a TIEHI and
+TIELO pair, whose other cell stands open beside it. The pairs stand behind
+the module dcu_revision_ties, which synthesis and the floorplan's tie repair
+keep, and a script sets each pair down beside the read multiplexer cell of
+its bit and fixes it there.
 
 7.5 Metal-only change of revision 2.2
 -------------------------------------
@@ -801,8 +809,8 @@
 Revision 2.2 was built on the routed and signed-off layout of release 2.1
 by a change of wiring alone, and is folded into the sources of 3.0 (its
 logic is now synthesized and placed as any other). The rest of this
-section gives the change as it was made, which the next metal-only change
-on the 3.0 layout follows. Every cell, fill cell and tie of 2.1 keeps its
+section gives the change as it was made, which revision 4.2 follows on
+the 4.1 layout (section 11). Every cell, fill cell and tie of 2.1 keeps its
 master and its place, so no cell is added, removed, resized or moved. The
 logic of the change is taken from the spare groups and the revision tie
 pairs of section 7.4, as the table shows.
@@ -1435,3 +1443,200 @@
 plane, one core cycle a case, and checks each response against the
 outcomes of the interface manual (section 6.2), the ports held in reset,
 and every loaded row read back through pixels.
+
+11. Revision 4.2: table lock on dcu
+===================================
+
+Revision 4.2 adds CONTROL[3] TABLE_LOCK and the revision code 0x04 (ID
+0x44435504) to ``dcu``. It is made in metal alone on the routed and
+signed-off layout of release 4.1, as revision 2.2 was made on 2.1
+(section 7.5). Every cell, fill cell and tie of 4.1 keeps its master and
+its place, and the logic of the change comes from the 4.1 spare groups and
+revision tie pairs. ``dcu_m128`` does not change, and keeps the function of
+2.2 and ID 0x44435503. Sections 1 to 10 hold for 4.2 where this section
+does not say otherwise.
+
+11.1 Function
+-------------
+
+Firmware sets TABLE_LOCK once its tables are loaded, so that a stray table
+write cannot alter them under a running sensor. The bit is RW and reset to
+0 by the AXI reset. It lies in byte 0 with the other CONTROL bits, so it is
+written under axi_wstrb[0] and read back on axi_rdata[3]. While it is 1,
+every table write (low or high half, group map or knot window) answers
+SLVERR with the outcome that a table write with a strobe other than 0b1111
+has in 4.1. Nothing is written into a macro, the writer takes no pixel slot
+and a gathered low half is dropped. Register accesses, the pixel stream and
+DECERR for unmapped addresses and for group words 600 and above do not
+change. The interface manual (section 5.4) gives the outcome wherever a
+lock write and the halves of a word meet.
+
+The lock is held and applied in the AXI domain alone, when a table half is
+accepted, so the change makes no new crossing to the core domain. It is in
+force for a table half by the cut of every register (interface manual,
+section 4.2). The slave takes no write while a committed word awaits its
+response, so a lock write always follows the response of the word before
+it and never meets a word in flight. A core reset leaves the lock as it
+is.
+
+11.2 RTL form
+-------------
+
+``table_lock`` stands beside the other CONTROL bits in ``dcu_axi_slave``
+with the same write enable, strobe merge and reset, and is read back on
+bit 3. The revision parameter becomes 0x04. The lock acts on the control
+state of the write path alone: the set of low_valid, the commit into
+table_request and write_valid, and axi_bresp. Each term below acts on an
+accepted write.
+
+::
+
+   table_refused = table_lock and (low_store or write_commit)
+   commit_taken  = write_commit and not table_lock
+
+   low_valid     set by low_store and not table_lock,
+                 cleared by low_clear or table_refused
+   table_request set by commit_taken
+   write_valid   set at once unless commit_taken
+   axi_bresp     SLVERR if table_refused, else the response of 4.1
+
+The data registers of the gathered word (low_address, low_data and
+high_data) keep the load conditions of 4.1, so a refused low half still
+loads low_address and low_data and a refused high half still loads
+high_data. Their contents are never used once low_valid is 0 and no commit
+follows. Joined to the branch of a bad strobe instead, the lock would clear
+low_store and write_commit and so change the input of every one of the 77
+data registers (13 address bits and 64 data bits), each needing a spare
+multiplexer, where the 4.1 layout holds 35 AO22 in all.
+
+11.3 Endpoints and cells
+------------------------
+
+The endpoints that the change alters are named before the patch is
+derived, and the patch record is held to this list. A refused commit needs
+a high half whose address matches the gathered one while the lock is 1,
+about one random pattern in 2^28, so a search by random patterns alone
+would leave table_request and write_valid with their 4.1 logic.
+
+.. table:: Endpoints of revision 4.2
+
+   ==================== ===================================================
+   Endpoint             Change
+   ==================== ===================================================
+   TABLE_LOCK, D input  new register, the CONTROL write of bit 3
+   low_valid            not set by a refused low half, cleared by every
+                        refused half
+   table_request        not set by a refused high half
+   write_valid          set at once for a refused high half
+   axi_bresp[1]         1 for every refused half
+   axi_bresp[0]         0 for a refused high half
+   axi_rdata[3]         TABLE_LOCK on a CONTROL read
+   ID bits 0, 1 and 2   revision byte 0x03 to 0x04
+   ==================== ===================================================
+
+axi_bresp[0] changes because 4.1 holds axi_bresp on a commit until the
+core answers, so the register keeps the previous response. With a low half
+gathered, the lock set and then a write to an unmapped register answered
+DECERR (0b11), the matching high half must answer SLVERR (0b10), where the
+4.1 logic would leave bit 0 at 1.
+
+The cells of the change are taken as the table shows.
+
+.. table:: Cells of the revision 4.2 change
+
+   ======================================= ======================================
+   Logic                                   Taken from
+   ======================================= ======================================
+   TABLE_LOCK register (axi_clk)           a spare scan flip-flop beside the AXI
+                                           slave
+   its write merge and read path           spare gates beside the AXI slave
+   refusal terms of low_valid,             spare gates beside the AXI slave
+   table_request, write_valid, axi_bresp
+   ID bits 0 and 1                         their TIELO partners in place of their
+                                           TIEHI
+   ID bit 2                                its TIEHI partner in place of its TIELO
+   ======================================= ======================================
+
+Each gate takes the nearest free spare of its master, as in section 7.5.
+The change takes 16 spare gates (five each of OA21x2, AO21x1 and AO22x1,
+and one INVx1) from groups 1_4, 0_4, 1_3, 0_3 and 2_4 beside the AXI
+slave, and the spare flip-flop of group 1_4. Five endpoints become one gate on
+their released net, the lock and one existing net (two for axi_bresp[1],
+joined by one more gate), with one inverter of the lock shared by all. The
+lock's own input takes five gates and the CONTROL read of bit 3 four.
+The flip-flop is clocked from an ungated leaf of the axi_clk tree, chosen
+by its arrival and added load at SS and FF, and enters the axi_clk chain
+directly after a register on that leaf, whose scan enable net it takes.
+The chains then hold 5,828 flip-flops. Chain 15 (axi_clk) grows from 185
+to 186, and since every SDFH flip-flop drives its successor from QN, its
+scan_out, inverted in 4.1, now gives the shifted data unchanged. The
+crossing registers stay within 20 ps of each other. A group holds one spare of most masters, so
+every master taken leaves a gap in its reach. The group rule and the reach
+of every master not taken are judged at 20 um on the spares left, and the
+new reach of each taken master is reported with its figure as an open item
+of the change.
+
+The change is routed on M1 to M4 and V1 to V3, with M5 to M9 and V4 to V8
+held. The worst hold path of 4.1 (+8.5 ps at FF) starts at the gathered
+low half, beside the logic that the change rewires, so the touched paths
+are judged on sign-off's parasitics. A hold miss is mended by a spare
+BUFx2 or a longer route, never by a new cell. The change is signed off
+from the 4.1 final DEF of the same run, which is first held to the 4.1
+digest, with no exception in its frozen table, since the taken spares keep
+their masters and places. cells_added, cells_removed, cells_resized and
+cells_moved are 0.
+
+11.4 Verification
+-----------------
+
+The reference model keeps four CONTROL bits (mask 0x00F) and reads ID
+0x44435504. A table word written to it while the lock is 1 changes nothing,
+and the call reports it as refused. Its tests cover the refusal of group
+and knot words, the read-back, the strobe, the reset value, the unlock, and
+pixels that refused words leave unchanged. ``make eco-model`` runs them on
+the patched copy.
+
+Every test of the 4.1 testbench keeps its stimulus and runs against the
+bench model extended for CONTROL[3] and ID 0x04. The 4.1 checks that
+compare CONTROL with a fixed value take their expected value from the
+bench model instead, and the bench patch lists each (test=settings writes
+random upper bits and in 4.1 expected only the low three back). The random
+CONTROL writes of test=random leave the lock set about half the time, so
+about half of its table words are refused. The bench therefore reports the
+committed and refused table words of each test, and every table path that
+a test checked in 4.1 must still be checked. The new cases are listed
+below.
+
+.. table:: Testbench cases of revision 4.2
+
+   ============================== ==================================================
+   Case                           Checked
+   ============================== ==================================================
+   cut against table halves       halves just before and after a lock write and an
+                                  unlock write, in both windows, with each response
+                                  and the rows read back through pixels
+   strobe                         a CONTROL write without axi_wstrb[0] leaves the
+                                  lock, one with axi_wstrb[0] alone sets or clears it
+   AXI reset                      an AXI reset under the lock clears it, and the
+                                  next word is written
+   core reset under the lock      the lock is kept, and halves after the core leaves
+                                  reset are still refused
+   low half across the lock       a low half gathered before the lock and its high
+                                  half after it (SLVERR, nothing written), then a
+                                  lone high half after the unlock (SLVERR)
+   lock after a committed word    a lock written right after the word's response,
+                                  the word written and the next word refused
+   DECERR beside the lock         unmapped addresses and group word 600 answer
+                                  DECERR under the lock, and a DECERR between the
+                                  lock and a high half leaves that half SLVERR
+                                  (0b10)
+   locked load                    pixels streaming at full rate through a table load
+                                  under the lock, no slot taken, every pixel
+                                  bit-exact to the model with the old tables
+   ID                             ID reads 0x44435504
+   ============================== ==================================================
+
+The testbench runs on the patched RTL and on the netlists of the change,
+and sign-off's equivalence compares the change's netlist with the patched
+RTL. Together with the list of endpoints these cover the refused commit,
+which random patterns rarely reach.
