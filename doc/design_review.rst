====================================
Saumur-DCU design review of the plan
====================================

The plan was worked through concrete cases for ordinary operation, for
limits, errors and mode changes, and for its budgets. Each fault below was
shown by a failing case and fixed in the plan before design work began. The
last column names the test or run that covers the fix, and says where that
coverage is still open. No requirement was eased.

1. Findings
===========

The table lists each finding with its fix and its coverage.

.. table:: Review findings

   ==== ======== ============================================ ============================================ ==============================================
   ID   Severity Failing case                                 Fix                                          Covered by
   ==== ======== ============================================ ============================================ ==============================================
   R1   high     A reset pin dropping the synchronizer         Assertion and release both pass through      Bench runs with each reset alone in traffic,
                 output at once gives every flip-flop an       the three-stage synchronizer. Port readies   both together, at minimum length, and an
                 untimed change, and a beat taken in that      are low from one cycle before reset until    access in the first cycle after release.
                 cycle is lost.                                one cycle after.                             Sign-off crossings (reset scheme).
   R2   high     A table write travelling through clock-gated  The writer drives address, enable and data   Bench run with table writes to every macro
                 stage registers writes the previous pixel's   from its own ungated registers through the   between pixels reading other rows of it.
                 row.                                          multiplexer in the macro wrapper.
   R3   high     Rotating the weights by s mod 4 puts weight   Segment s uses knots s - 1 to s + 2, and     Model test against a direct B-spline sum on
                 B(0) on bank 0 at s = 0, shifting the         bank b takes weight B((b - s + 1) mod 4).    single-knot impulses at s = 0, 6, 7. Bench
                 correction by a knot.                                                                      run at s = 0, 6 and 7 in both planes.
   R4   medium   A 16-entry queue with a registered ready      20 entries, and the rule that the queue      Bench workload throughput figure, and a
                 loses full rate once latency exceeds 14.      holds at least the latency plus two.         backpressure run with long stalls.
   R5   high     A 20 x 13 product with a 33-bit adder does    Each multiplier spans two edges in           Placed timing at the slow corner in runs/,
                 not fit one cycle at the slow corner.         carry-save form, latency 15 of 17.           bench latency figure.
   R6   high     A 20 um channel between knot macros cannot    The channel holds only read and row          Placement and global route density and
                 hold two whole bank slices.                   registers, write multiplexers, hold          congestion views in runs/.
                                                               buffers and the first multiplier stage.
   R7   medium   Macros on a separate clock tree arrive up to  All macros are clocked from the register     Hold at the fast corner after the clock tree
                 150 ps from their registers, and their 50 ps  tree, about 40 ps ahead of the registers     and at sign-off, with the hold buffer count
                 hold needs many buffers.                      that drive them.                             (open until the clock tree is built).
   R8   medium   Settings read at several stages split a       Enable, temperature weight and log           Bench run with register writes and an AXI
                 pixel between old and new values.             parameters are taken at edge 0 and travel.   reset in full traffic, single cut checked.
   R9   medium   With scan_en held at 1 the clock gates pass   The flow's constraints leave scan_en and     Sign-off timing in mode shift at the fast
                 no edge in the timer, so shift paths go       scan_mode free, sign-off modes hold them,    corner, and the scan shift simulation (open
                 untimed and unrepaired.                       and the clock gate cells are allowed.        until the layout is routed).
   R10  low      Synchronizer flip-flops with an asynchronous  No asynchronous reset, and no chain ends     The floorplan and scan check of the placed
                 reset have no scan twin.                      on a synchronizer's first stage.             design (16 chains, no flip-flop left out).
   R11  low      A full-rate table load empties a slot every   Empty input cycles are used first, and at    Bench workload with a table load at full AXI
                 4 cycles, leaving 825 Mpx/s.                  most one slot in eight is forced.            rate, throughput figure at least 860.
   R12  low      Adding 3 mW to the macro's Liberty power      Each macro is taken at 3 mW in total.        Sign-off power report showing about 33 mW of
                 counts it twice.                                                                           macro power (open until sign-off).
   R13  low      42 + 48 + 42 um fills the 132 um core with    2 um halos, a middle band of about 44 um,    The floorplan check in CI (keep-outs, macro
                 no room for halos.                            the core set from the first synthesis.       orientation, pin sides).
   ==== ======== ============================================ ============================================ ==============================================

2. Second review
================

A second reading of the plan raised three more cases. Each held, and the
specification was settled as below.

.. table:: Second review findings

   ==== ======== ============================================ ============================================ ==============================================
   ID   Severity Failing case                                 Fix                                          Covered by
   ==== ======== ============================================ ============================================ ==============================================
   R14  high     Clock pins 30 ps apart turn a crossing that   At most 20 ps between the clock pins, a      The constraints' inter-clock uncertainty,
                 signs off with 5 ps of hold into a miss.      limit for chip integration, added to the     timed by sign-off at both corners.
                                                               setup and hold uncertainty of every
                                                               crossing.
   R15  high     A high half after another word's complete     The low half keeps its word address and a    Bench AXI error run with an interleaved
                 write commits that word's low half and        valid flag. A high half without its own      word and a high half without a low half.
                 answers OKAY.                                 low half answers SLVERR and writes nothing.
   R16  medium   A core reset just after a macro write clears The AXI side answers SLVERR for every word   Bench run with a core reset in each cycle of
                 the completion, so the write is reported as  whose completion it has not seen when it     a table-word transfer, accepting the old or
                 dropped or never answered.                   sees the core in reset. The word then holds  the new word.
                                                              its old or its new value.
   ==== ======== ============================================ ============================================ ==============================================
