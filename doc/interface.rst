==========================================
Saumur-DCU interface and register manual
==========================================

The depth-correction unit takes one depth pixel a core cycle on a 64-bit
valid/ready input, corrects its phase and returns it on a 48-bit valid/ready
output in arrival order. Firmware sets it up over a 32-bit AXI4-Lite slave,
which holds the registers and loads the calibration tables. This manual gives
what is seen at the ports, enough to verify the block from outside. The
arithmetic is defined in the design plan, section 3.

1. Ports
========

The ports are listed below by interface. All are active high except the two
reset pins.

.. table:: Port list

   ===================== ====== ===== ========= ========================================
   Port                  Dir    Width Clock     Function
   ===================== ====== ===== ========= ========================================
   clk_core              in     1     .         core clock, 1.25 GHz
   clk_axi               in     1     .         AXI clock, 625 MHz, rises with clk_core
   rst_core_n            in     1     .         core reset, active low
   rst_axi_n             in     1     .         AXI reset, active low
   pix_in_valid          in     1     core_clk  input beat valid
   pix_in_ready          out    1     core_clk  input beat accepted when both high
   pix_in_data           in     64    core_clk  input beat (section 2)
   pix_out_valid         out    1     core_clk  output beat valid
   pix_out_ready         in     1     core_clk  output beat taken when both high
   pix_out_data          out    48    core_clk  output beat (section 2)
   axi_aw*, axi_w*       both   .     axi_clk   write address and data channels
   axi_b*                both   .     axi_clk   write response channel
   axi_ar*, axi_r*       both   .     axi_clk   read channels
   scan_en               in     1     .         scan shift enable, 0 in functional use
   scan_mode             in     1     .         scan test mode, 0 in functional use
   scan_in               in     16    .         scan chain inputs
   scan_out              out    16    .         scan chain outputs
   ===================== ====== ===== ========= ========================================

The AXI4-Lite ports are axi_awaddr[15:0], axi_awvalid, axi_awready,
axi_wdata[31:0], axi_wstrb[3:0], axi_wvalid, axi_wready, axi_bresp[1:0],
axi_bvalid, axi_bready, axi_araddr[15:0], axi_arvalid, axi_arready,
axi_rdata[31:0], axi_rresp[1:0], axi_rvalid and axi_rready. AxPROT is not
used.

2. Beat formats
===============

The input beat carries these fields.

.. table:: Input beat, pix_in_data

   ======= ========= =====================================================
   Bits    Field     Meaning
   ======= ========= =====================================================
   15:0    phase     unsigned, 65,536 counts a modulation period
   31:16   amplitude unsigned
   44:32   tile      0 to 4,799, row-major over 80 x 60 tiles of 16 x 16
   45      freq      modulation frequency, 0 or 1
   47:46   sensor    0 to 3
   59:48   flags     forwarded unchanged, bits 49:48 read by CONTROL[2:1]
   63:60   .         reserved, ignored
   ======= ========= =====================================================

A tile index of 4,800 or more is not an error. Such a pixel reads no group
map entry and takes group 0.

The output beat carries these fields.

.. table:: Output beat, pix_out_data

   ======= ========= =====================================================
   Bits    Field     Meaning
   ======= ========= =====================================================
   15:0    phase     corrected phase
   31:16   amplitude input amplitude, unchanged
   32      freq      input frequency bit
   34:33   sensor    input sensor
   35      clip      1 when the corrected phase was saturated
   47:36   flags     input flags, unchanged
   ======= ========= =====================================================

With correction disabled, or skipped for a pixel by its flags (section 4.2),
the phase leaves unchanged and clip is 0.

3. Pixel stream
===============

3.1 Handshake
-------------

A beat is accepted at a rising edge of clk_core at which pix_in_valid and
pix_in_ready are both high, and leaves at an edge at which pix_out_valid and
pix_out_ready are both high. Beats leave in the order in which they were
accepted, and none is dropped or repeated outside a core reset.
pix_out_valid and pix_out_data are stable while pix_out_valid is high and
pix_out_ready is low. A beat that has not been accepted may be withdrawn
or changed. pix_in_ready does not depend combinationally on any input.

3.2 Latency and rate
--------------------

The edge at which a beat is accepted is edge 0. With the output queue empty
and pix_out_ready high, the beat is presented from edge 16 and leaves at
edge 17, so the latency is 17 core cycles. Table writes do not change it.
Release 1.x, the 1.1 GHz grade, has a latency of 15 core cycles.

pix_in_ready is high at an edge at which the core is out of reset, no
forced table slot is due (section 5.3) and fewer than 20 beats accepted
before that edge have not yet left. With
pix_out_ready held high the block therefore accepts one beat each cycle
(1,250 Mpx/s at 1.25 GHz) except for forced table slots, of which there is at
most one in any eight consecutive cycles. The output queue holds 20 beats.
When pix_out_ready is low for a long time, pix_in_ready falls before the
queue can overflow, and full rate resumes once pix_out_ready is high again.

4. Registers and tables
=======================

4.1 Address map
---------------

The AXI address space is logical and does not depend on how the tables are
banked. Bits 1:0 of every address are ignored.

.. table:: Address map

   =================== =========================== ========
   Byte address        Contents                    Access
   =================== =========================== ========
   0x0000 to 0x0FFF    registers (section 4.2)     both
   0x4000 to 0x52BF    group map word w at         write
                       0x4000 + 8w, w = 0 to 599
   0x52C0 to 0x5FFF    group map words 600 to      none
                       1023, unused
   0x8000 to 0xBFFF    knot word L at              write
                       0x8000 + 8L, L = 0 to 2047
   any other           unmapped                    none
   =================== =========================== ========

Knot word L holds plane z = L[10], calibration set L[9:5], phase knot
k = L[4:2] and amplitude window w = L[1:0], so L = 1024z + 32 set + 4k + w.
The layout of both kinds of table word is given in the design plan,
section 4.

4.2 Registers
-------------

The registers are 32 bits wide. Bits not listed read as 0 and ignore writes.

.. table:: Register map

   ======= ============= ==== ============ ==============================================
   Offset  Name          Type Reset        Fields
   ======= ============= ==== ============ ==============================================
   0x000   ID            RO   0x44435503   block identifier and revision
   0x004   CONTROL       RW   0x00000000   [0] ENABLE: 1 applies the correction,
                                           [1] SKIP_FLAGGED: 1 passes flagged pixels,
                                           [2] SKIP_SATURATED: 1 passes saturated pixels
   0x008   STATUS        RO   see text     [0] TABLE_BUSY, [1] CORE_RESET,
                                           [20:16] KNOT_WIDTH
   0x010   TEMP_WEIGHT0  RW   0x00000000   [8:0] plane 1 weight of sensor 0, 0 to 256
   0x014   TEMP_WEIGHT1  RW   0x00000000   [8:0] the same, sensor 1
   0x018   TEMP_WEIGHT2  RW   0x00000000   [8:0] the same, sensor 2
   0x01C   TEMP_WEIGHT3  RW   0x00000000   [8:0] the same, sensor 3
   0x020   LOG_BASE      RW   0x00000000   [11:0] log2 amplitude at window 0, Q4.8
   0x024   LOG_SCALE     RW   0x00000040   [11:0] windows per octave, Q4.8
   ======= ============= ==== ============ ==============================================

TABLE_BUSY is 1 from the acceptance of a high-half table write until that
half's response is first presented. CORE_RESET is 1 for a read accepted at
an edge at which the core domain is in reset (core edges r + 3 to q + 2,
section 6.1).
KNOT_WIDTH is the knot width K of the build (14 in this release).
The low byte of ID is the revision, 0x03 for revision 2.2 of this manual
(0x02 for releases 1.1 to 2.1, 0x01 for 1.0).

With SKIP_FLAGGED at 1, a pixel whose flags bit 0 (pix_in_data[48]) is 1
is passed, and with SKIP_SATURATED at 1 so is a pixel whose flags bit 1
(pix_in_data[49]) is 1. A pixel that meets either condition is passed, and
every other pixel is corrected as ENABLE selects. A passed pixel leaves with
its input phase and clip 0, exactly as with ENABLE at 0, and with its flags
unchanged. Neither skip bit has an effect while ENABLE is 0. SKIP_SATURATED
reads the input flag only, not the block's own saturation, so a pixel with
flags bit 1 at 0 is corrected and can clip.

The pixels passed with ENABLE at 1 are listed below by the two skip bits
and the two low flag bits.

.. table:: Pixels passed with ENABLE at 1

   ============ ============== ==========================================
   SKIP_FLAGGED SKIP_SATURATED Pixels passed, by flags bits 1:0
   ============ ============== ==========================================
   0            0              none
   1            0              0b01 and 0b11
   0            1              0b10 and 0b11
   1            1              0b01, 0b10 and 0b11
   ============ ============== ==========================================

A TEMP_WEIGHT write whose resulting 9-bit field exceeds 256 stores 256.
Register writes honour axi_wstrb byte by byte, and a write with no strobe
set to a RW register changes nothing and answers OKAY. The three bits of
CONTROL lie in byte 0, so axi_wstrb[0] alone decides whether a write changes
them. Any other offset in 0x0000 to 0x0FFF is unmapped.

A pixel is corrected with the values of ENABLE, SKIP_FLAGGED,
SKIP_SATURATED, its sensor's TEMP_WEIGHT, LOG_BASE and LOG_SCALE in force at
the edge at which it is accepted, and these travel with it. A register write
is never in force for a pixel accepted at or before the edge at which the
write's data is accepted, and is always in force for a pixel accepted after
the edge at which its response is first presented. Between the two there is
exactly one cut: every pixel before it sees the old value and every pixel
after it the new one.

4.3 Responses
-------------

Every request is answered with one of the codes below.

.. table:: Response codes

   =========== ===================================================================
   Code        Returned for
   =========== ===================================================================
   OKAY 0b00   a register read, a write to a RW register, a table low half,
               a table high half whose word was written into its macro
   SLVERR 0b10 a read of a table window, a write to ID or STATUS, whatever its
               strobe, a table write with axi_wstrb other than 0b1111, a high
               half without its matching low half, a table word dropped by a
               core reset
   DECERR 0b11 any access to an unmapped address, group map words 600 and above
   =========== ===================================================================

A read that does not answer OKAY returns zero data.

5. AXI4-Lite behaviour
======================

5.1 Transfers
-------------

The slave accepts a write once both axi_awvalid and axi_wvalid are high.
It then raises axi_awready and axi_wready together for one cycle, so the
address and data can arrive in either order or together. One write and one
read can be outstanding at a time. No new write is accepted until the
previous write response has been taken, and no new read until the previous
read data have been taken. axi_bvalid and axi_rvalid stay high, with their
data stable, until taken. Reads and writes proceed independently. A read
and a write of the same register that are both outstanding complete in
either order, and the read returns the old or the new value.

5.2 Table writes
----------------

A 64-bit table word is written as two 32-bit transfers, the low half at
the word's address +0 and then the high half at +4.

- A low half stores its data, its word address and a valid flag, replacing
  any earlier low half, and answers OKAY at once.
- A high half whose word address matches a valid low half commits the
  64-bit word. The response is withheld until the word is in its macro
  (OKAY) or has been dropped by a core reset (SLVERR).
- A high half with no valid low half, or with a low half of another word,
  writes nothing and answers SLVERR.
- Every high half, and every table write that answers SLVERR or DECERR,
  clears the valid flag. A retried word must therefore repeat both halves.
- Register writes and reads of any kind leave the gathered low half alone.
- The group map window above word 599 (0x52C0 to 0x5FFF) answers DECERR
  and clears the valid flag as well. A write to any other unmapped address
  answers DECERR and leaves the valid flag alone.

Bits 63 to 4K of a knot word are stored as zero whatever is written.

5.3 Table writes against the pixel stream
-----------------------------------------

A committed word takes one pixel slot. The core uses the first cycle in
which no beat is accepted. While pixels stream without a gap it forces one
by holding pix_in_ready low for one cycle, no more often than once in eight
cycles. Table words are therefore written at most once every eight core
cycles, and a full-rate load through AXI leaves at least 1,094 Mpx/s at
1.25 GHz (962 Mpx/s at 1.1 GHz in release 1.x).

A pixel accepted at or before the edge at which the high half's data is
accepted sees the old word, and a pixel accepted after the edge at which
its OKAY response is first presented sees the new one. Between the two there
is exactly one cut, the empty slot. Pixels that read other rows of the same
macro are not affected.

6. Resets
=========

6.1 Reset pins
--------------

Each domain has its own active-low reset pin. The pin may fall and rise at
any time. Both its assertion and its release pass through a synchronizer of
three flip-flops, so the domain enters reset at the third edge of its clock
that samples the pin low and leaves it at the third edge that samples it
high. A reset pulse must last at least four clk_axi cycles (eight clk_core
cycles), with both clocks running, for either pin.

The port ready signals of a domain are low from one cycle before the domain
enters reset until one cycle after it leaves, so no port accepts a transfer
while the logic behind it is in reset. Let r be the first edge of the
domain's clock at which its pin is sampled low and q the first at which it
is sampled high again.

.. table:: Reset timing at the ports, in edges of the domain's clock

   ============================================================ =============================
   Event                                                        Edge
   ============================================================ =============================
   ready outputs, pix_out_valid, axi_bvalid and axi_rvalid      after r + 1
   fall, last transfer r + 1
   domain in reset                                              after r + 2 until after q + 2
   ready outputs rise again                                     after q + 3
   a transfer that is waiting is accepted                       q + 4
   ============================================================ =============================

In scan_mode the synchronizers are bypassed, so a pin that is low resets its
domain at every edge and holds the readies and valids of that domain low.

6.2 Core reset alone
--------------------

A core reset clears the pipeline and the output queue. Beats accepted before
it are either delivered before the domain enters reset or dropped, and none
leaves after that. pix_in_ready and pix_out_valid are low while it lasts.
A beat on pix_out_data when the reset takes pix_out_valid low stays there
until pix_out_valid rises again with the next beat.
A table word not yet written into its macro is dropped, and the AXI side
answers its high half with SLVERR. The AXI side answers SLVERR for every
committed word whose completion it has not seen when it sees the core in
reset. Such a word holds either its old or its new value, since the macro
may be written as late as the first edge after the reset took effect. A high
half accepted at an edge at which the core domain is in reset (core edges
r + 3 to q + 2) answers SLVERR and writes nothing. Registers and a gathered
low half are kept.

6.3 AXI reset alone
-------------------

An AXI reset returns every register to its reset value, drops a gathered
low half and any response not yet taken, and holds axi_awready, axi_wready,
axi_arready, axi_bvalid and axi_rvalid low while it lasts. A word already
committed to the core is still written, and pixels accepted more than 8 core
cycles after the edge at which its high half is accepted see it. Its response
is not sent.
Pixels keep streaming, and the values of section 4.2 change to their reset
values with one cut, as for a register write.

6.4 Both resets
---------------

With both pins low the whole block returns to its reset state. The order in
which the pins fall and rise is free.

The tables keep their contents through either reset and both, but for a word
that section 6.2 leaves old or new.
