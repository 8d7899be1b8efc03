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
   R1   high     A reset pin dropping the synchronizer output Assertion and release both pass through the  Bench run resets (each reset alone in traffic,
                 at once gives every flip-flop an untimed     reset synchronizer. Port readies are         both together, minimum length, sweep across a
                 change, and a beat taken in that cycle is    low from one cycle before reset until one    table-word transfer, first access after
                 lost.                                        cycle after.                                 release). Sign-off crossings, reset scheme
                                                                                                           (run r05).
   R2   high     A table write travelling through clock-gated The writer drives address, enable and data   Bench run tables, a write to every macro
                 stage registers writes the previous pixel's  from its own ungated registers through the   between pixels reading other rows of it.
                 row.                                         multiplexer in the macro wrapper.
   R3   high     Rotating the weights by s mod 4 puts weight  Segment s uses knots s - 1 to s + 2, and     Model test of single-knot impulses at s = 0,
                 B(0) on bank 0 at s = 0, shifting the        bank b takes weight B((b - s + 1) mod 4).    6, 7 (worst 0.61 counts). Bench run datapath
                 correction by a knot.                                                                     at s = 0, 6 and 7 in both planes.
   R4   medium   A 16-entry queue with a registered ready     20 entries, and the rule that the queue      Bench workload, 1,045 Mpx/s. Bench run
                 loses full rate once latency exceeds 14.     holds at least the latency plus two.         backpressure with stalls of 200 and 300
                                                                                                           cycles.
   R5   high     A 20 x 13 product with a 33-bit adder does   Each multiplier spans two edges in carry-    Sign-off setup slack +19.4 ps at SS (run r05).
                 not fit one cycle at the slow corner.        save form, latency 15 of 17.                 Bench latency 15 cycles.
   R6   high     A 20 um channel between knot macros cannot   The channel holds only read and row          Global route with no overflow once the north
                 hold two whole bank slices.                  registers, write multiplexers, hold buffers  pins left the macros (run r03). Density view
                                                              and the first multiplier stage.              in runs/density.png.
   R7   medium   Macros on a separate clock tree arrive up to All macros are clocked from the register     Sign-off hold +9.2 ps at FF with 5,109 hold
                 150 ps from their registers, and their 50 ps tree, about 40 ps ahead of the registers     buffers, macros 29.6 to 49.0 ps ahead of their
                 hold needs many buffers.                     that drive them.                             registers (run r05).
   R8   medium   Settings read at several stages split a      Enable, temperature weight and log           Bench run settings, register writes and two
                 pixel between old and new values.            parameters are taken at edge 0 and travel.   AXI resets in full traffic, single cut
                                                                                                           checked.
   R9   medium   With scan_en held at 1 the clock gates pass  The flow's constraints leave scan_en and     Sign-off timing in mode shift at both corners
                 no edge in the timer, so shift paths go      scan_mode free, sign-off mode func holds     (run r05), with scan_en free and timed into
                 untimed and unrepaired.                      both, mode shift holds scan_mode alone, and  every scan enable pin (run r82). Scan shift
                                                              the clock gate cells are allowed.            simulation of all 16 chains.
   R10  low      Synchronizer flip-flops with an asynchronous No asynchronous reset, and no chain ends on  Floorplan check and scan shift simulation: 16
                 reset have no scan twin.                     a synchronizer's first stage.                chains hold all 4,847 flip-flops.
   R11  low      A full-rate table load empties a slot every  Empty input cycles are used first, and at    Bench workload with a table load at full AXI
                 4 cycles, leaving 825 Mpx/s.                 most one slot in eight is forced.            rate, 1,045 Mpx/s.
   R12  low      Adding 3 mW to the macro's Liberty power     Each macro is taken at 3 mW in total.        Sign-off power, 34.0 mW for the eleven macros
                 counts it twice.                                                                          with no power added (run r05).
   R13  low      42 + 48 + 42 um fills the 132 um core with   2 um halos, a middle band of about 44 um,    The floorplan check in CI (keep-outs, macro
                 no room for halos.                           the core set from the first synthesis.       orientation, pin sides).
   ==== ======== ============================================ ============================================ ==============================================

2. Second review
================

A second reading of the plan raised three more cases. Each held, and the
specification was settled as below.

.. table:: Second review findings

   ==== ======== ============================================ ============================================ ==============================================
   ID   Severity Failing case                                 Fix                                          Covered by
   ==== ======== ============================================ ============================================ ==============================================
   R14  high     Clock pins 30 ps apart turn a crossing that  At most 20 ps between the clock pins, a      The constraints' inter-clock uncertainty,
                 signs off with 5 ps of hold into a miss.     limit for chip integration, added to the     timed by sign-off at both corners (run r05).
                                                              setup and hold uncertainty of every          Clock check: crossing registers 9.4 ps apart
                                                              crossing.                                    at SS.
   R15  high     A high half after another word's complete    The low half keeps its word address and a    Bench run axi: interleaved word, high half
                 write commits that word's low half and       valid flag. A high half without its own low  without a low half, another word's low half.
                 answers OKAY.                                half answers SLVERR and writes nothing.
   R16  medium   A core reset just after a macro write clears The AXI side answers SLVERR for every word   Bench run resets: a core reset in each cycle
                 the completion, so the write is reported as  whose completion it has not seen when it     of a table-word transfer, old or new word
                 dropped or never answered.                   sees the core in reset. The word then holds  accepted.
                                                              its old or its new value.
   ==== ======== ============================================ ============================================ ==============================================

3. Floorplan at 3:2
===================

The 3:2 floorplan was read against the requirements and the specification
alone, after its first placement and sign-off run (run r15), by working pin
counts, band and channel areas, macro pin edges, the grid, the macro clock
taps and the paths across the floorplan. The pin counts, the band budgets,
the macro pin edges and the path budgets held. The other cases are listed
below.

.. table:: Floorplan review findings

   ==== ======== ============================================ ============================================ ==============================================
   ID   Severity Failing case                                 Fix                                          Covered by
   ==== ======== ============================================ ============================================ ==============================================
   R17  high     The four bank regions cover 3,579 of the     The weights and the rotator are placed in    Run r15: 108 of 118 um2 of weights in the
                 3,713 um2 of middle-band rows, so the        the west band beside the front end.          west band, legal placement, no cell in a
                 weights and rotator (111 um2) have a 4 um                                                 halo, setup met at sign-off.
                 column there.
   R18  high     A gated clock net can be chosen as a macro's Nets behind a clock gate are never taps.     Clock check macro_clock_buffers in make
                 tap. A table write in an empty slot then     A clock check fails any macro whose clock    signoff, seen to fail on a layout with G0's
                 gets no clock edge and is lost while AXI     does not reach clk_core through buffers      clock moved behind a gate (run r17).
                 answers OKAY.                                alone.
   R19  medium   The macro target is the mean of all its      None. Every input pin of the macro needs     Sign-off hold at FF on every macro pin (runs
                 input registers, of which the table writer   the same 50 ps of hold, so the mean of all   r15 and r17). Clock check macro_lead, 20 to
                 holds most, so the lead over the row         the registers that drive its inputs is the   60 ps.
                 registers alone can fall from 40 ps.         target.
   R20  medium   The tap is a net above the leaves, and the   The specification says so. The clock check   Clock check macro_lead on the routed layout,
                 leads are taken once, before the other       measures every lead again on the routed      27.3 to 35.5 ps (run r15).
                 macros are hung on the tree.                 layout.
   R21  low      An M5 strap pair of the grid covers the pin  A macro whose pin column lies under a strap  Floorplan check macro_pin_access in CI: 276
                 column of G0 and G1 at x = 18.86 um, so      pair moves east by 0.432 um steps until it   pins under a strap on the placement of run
                 their pins lose via access.                  is clear.                                    r15, none after the fix (run r17).
   R22  low      The specification said M6 and M8 run         Both corrected (section 7).                  This document.
                 north-south and that the north pins stand
                 four M5 tracks apart, where 3.9 fit.
   ==== ======== ============================================ ============================================ ==============================================

One case did not hold on this flow. It claimed that the tree builder rejects
``-max_skew`` in CTS_ARGS. The installed tree builder takes it and reports
the skew against it (run r15), so no change was made. The skew limit itself
is settled with the hold buffers (run r12).

4. Revision 1.1 change
======================

The change plan for revision 1.1 (a new register bit and a new revision
code, built into the routed layout of release 1.0) was worked through
concrete cases before it was written down, and five faults (E1 to E5) were
fixed in the plan. The written plan, the interface manual and the design
specification of revision 1.1, the RTL patch and the patch that the first
ECO layout produced were then read against the requirements alone, with
cases for the cut of the new bit under a write and under each reset, hold
of the new paths at FF, the clock branch and scan chain of each new flop,
the router, equivalence of the changed ID and of the new registers, the
1.0 rebuild and the patch derivation. Five more faults (E6 to E10) were
found. The cut, hold at FF, the clock branch, the scan links, the router's
reach, the 1.0 rebuild and the port repeaters held.

.. table:: Revision 1.1 review findings

   ==== ======== ============================================ ============================================ ==============================================
   ID   Severity Failing case                                 Fix                                          Covered by
   ==== ======== ============================================ ============================================ ==============================================
   E1   high     Spare cells in a new base change the         A functional ECO on the routed 1.0           Release run r25: make signoff from a clean
                 released flow, and one configuration cannot  database. dcu stays as released, and dcu_eco clone gives SIGNOFF PASS for dcu and for
                 judge both the 1.0 layout and the changed    includes locked limits equal to dcu's, a     dcu_eco, with frozen applicable.
                 one (new ID, other RTL).                     frozen table and its own goals.
   E2   high     ENABLE is taken on the gated stage clock, so The new bit is sampled by an ungated         Sign-off equivalence of dcu_eco (runs r24,
                 a copy of the new bit taken the same way     register and applied at edge 1. The          r25). Bench run settings: every CONTROL
                 needs a gated flop that the layout lacks.    specification (section 5.1) argues the cut.  change written twice into a stream of one
                                                                                                           pixel a cycle, each cut checked.
   E3   high     The axi_clk to core_clk path of the new bit  Hold is repaired on the new paths only, and  dcu_eco hold at FF in both modes, +7.4 ps
                 carries 28 ps of hold uncertainty against    the buffers count as added cells.            (run r25). New paths +15.5 ps or more, one
                 the 1.0 margin of +7.4 ps.                                                                hold buffer (run r24).
   E4   medium   The router moves neighbouring nets and clock The frozen table keeps placement, ports,     Frozen check, 7 of 7 items; nets_rerouted
                 trunks, so no plan can promise that only     pins, pin order, outline and the clock       110 (runs r24, r25).
                 touched nets change.                         tree, and nets_rerouted is reported.
   E5   medium   A core reset alone never clears the new bit; The tests name an AXI reset alone in         Bench runs settings (AXI reset alone with
                 a flagged pixel that would clip and flags    mid-stream, a core reset alone, both resets  both bits set, one shared cut), resets (core
                 with bit 0 clear were not tested.            at minimum length, a flagged pixel that      reset alone keeps the bit, both resets at
                                                              would clip and flags with bit 0 clear.       minimum length) and datapath (clipping
                                                                                                           flagged pixels, other flag bits alone).
   E6   high     Nets were reused where their values agreed   A proposed net is taken only where both      Equivalence failed on the first ECO layout
                 over 2^18 random patterns. Two of them were  cones are equal for every leaf value (at     and passed after the fix, with four matches
                 TEMP_WEIGHT1 and LOG_SCALE write decodes, so most 24 leaves). Otherwise the gate is       refused (run r24). The random runs, which
                 CONTROL = 3 read back 1 and a TEMP_WEIGHT1   copied.                                      write every register, also pass on the ECO
                 write set SKIP_FLAGGED.                                                                   netlist in gate simulation (run r25).
   E7   high     The patched copy kept the 1.0 testbench,     The testbench of revision 1.1 is a patch in  Bench of dcu_eco, 12 runs (run r25). Mutants
                 whose model expects ID 0x44435501 and a      eco/ (model with ID 0x44435502, CONTROL      of the patched RTL 29 of 30 caught, 20 of 20
                 one-bit CONTROL, and none of the E5 cases    bits 1:0, SKIP_FLAGGED taken at acceptance)  in control logic, the survivor outside the
                 existed.                                     with the E5 cases.                           change (run r25).
   E8   medium   The endpoint search compares random          The ECO plan says the search is not a proof. Sign-off equivalence of dcu_eco, which
                 patterns, in which a register write of one   Sign-off's equivalence against the           fails on any missed endpoint (runs r24,
                 address almost never occurs, so a change     synthesized netlist of the patched RTL is.   r25). Listed as open in the README.
                 seen only on a write (ENABLE taken on full
                 strobes, say) is not found.
   E9   medium   dcu_eco named the copy's design.json, whose  The sign-off command reads a design.json     dcu_eco bench reads ID 0x44435502 (run r24:
                 paths from the project's root are the 1.0    beside the copy, with every path from the    with the 1.0 testbench all 12 runs fail on
                 sources, so its bench and rtl check would    project's root into the copy.                it).
                 judge the 1.0 RTL.
   E10  medium   The new flip-flops lengthen chains 14 and 15 The integration notes give the 1.1 chains,   Scan shift simulation of the ECO netlist, 16
                 to 312 and 184 and flip their polarity,      and the specification (section 7.3) its      chains with 4,849 flip-flops (runs r24, r25).
                 while the notes still gave the 1.0 chains.   lengths. The chain report of the layout
                 The specification called the chains equal    goes with the hand-off.
                 in length, untrue in 1.0 already.
   ==== ======== ============================================ ============================================ ==============================================

No requirement was eased by this review.

5. Revision 2.0 change
======================

The plan for the 1.25 GHz grade was reviewed before it was filed, and five
faults (S1 to S5) were fixed in it. The specification with the 2.0 change,
the interface manual, the RTL change and the placed paths of the trial at
800 ps (run r27) were then read against the requirements and the locked
testbench, with cases for the new stages against the bench, the copies and
clock gates in shift mode, the queue's ports in four states, the crossings
at 625 MHz and 1.25 GHz, the clock tree, the drop at 3.41 mW a macro and
the fold. Six more faults (F1 to F6) were found. The locked bench was run
on the 2.0 RTL (1,187 Mpx/s, latency 17), as were the four-state and
random-start reset runs, and the reviewed queue was proved equal to the
1.1 queue cycle by cycle at its ports, from one power-up state through
reset with every input free (``make proof-queue``, run r34). The port
selects on kit cells that F1 and F2 brought compute the same functions. A
survivor of the mutant check (M1) was answered by a bench of its own.

The table gives each fault with its fix and the test or run that covers it.

.. table:: Revision 2.0 review findings

   ==== ======== ============================================ ============================================ ==============================================
   ID   Severity Failing case                                 Fix                                          Covered by
   ==== ======== ============================================ ============================================ ==============================================
   S1   high     At 3.41 mW a macro the power rises to about  The aim is the 1.x share, 2.23 % on VDD and  Sign-off ir at 800 ps with the grid of 1.1:
                 71 mW, and a drop scaled from 1.1 leaves the 2.39 % on VSS, with straps below M9 where    1.77 % VDD, 1.66 % VSS (run r28); 2.30 % VDD,
                 chip 0.30 % of its share on VSS.             needed. The limit stays 3 %.                 0.07 % over the aim, and 1.88 % VSS in the
                                                                                                           release (run r32). No strap was added; the
                                                                                                           integration notes give the new share. Pin
                                                                                                           table equal to 1.1's (make handoff).
   S2   high     The weights reach edge 7 of eight banks from Each bank registers its own copy of the      Placed timing at SS after placement repair:
                 one register in the west band, about -250 ps weights (and the knot differences) at a new  -139.3 ps (run r27), +18.2 ps (run r28), +22.7
                 at 800 ps.                                   edge 7. The rule against added logic is      ps (run r29), by stage in the records.
                                                              withdrawn.
   S3   medium   Only target_ns was set, so the workload and  design.json gives period_ns and target_ns of Bench throughput 1,187 Mpx/s against the goal
                 the power run would stay at 909 ps.          0.8 and 1.6, and the own benches read the    of 1,180, and the power run at 0.8 ns (sign-
                                                              period from it.                              off power, run r28).
   S4   medium   The clock check held insertion to 303 ps and The insertion limit is a third of the period Clock check: fails on the 1.1 layout at 800 ps
                 the floorplan check utilization to 56 +/- 1  (266.7 ps), and the floorplan check holds    (275.4 ps), passes on 2.0 (256.9 ps, run r29).
                 %, both from 1.x.                            the outline to 1.1's and the utilization     Floorplan check: fails on a core wider by one
                                                              below the placement density.                 step and on a density of 60 %.
   S5   medium   With revision 1.1 folded in, make test would The fold moves the patches out of eco/ and   CI of the fold commit; make signoff signs off
                 apply the eco/ patches a second time and     removes the targets that apply them. 1.x is  dcu alone (runs r26, r28).
                 fail.                                        named by commit (1.0 ce44ae9, 1.1 37f37d9),
                                                              and its checkouts stop at the lock check.
   F1   medium   pix_out_ready unknown through a core reset,  The port select is a three-term AND-OR cell  Output-port bench, case xready, in the four-
                 or for one cycle with the queue empty, left  whose third term is both choices, so the     state simulator (make bench-hold, in make
                 the queue's credit, ready and pointers       result stays known where they agree.         signoff). It fails on the two-term cell.
                 unknown in four-state RTL simulation, for
                 good where beats were offered.
   F2   medium   The queue's selects did not survive          The selects are kit cells in                 Port-level check in make signoff and in CI:
                 synthesis: pix_out_ready still met its       dcu_port_select, kept by synthesis and the   pix_out_ready one level (run r29), five levels
                 registers through five gates, and no target  layout flow. pix_in_valid cannot also get    on the 1.1 layout. pix_in_valid (six levels)
                 ran the port-level check.                    one level, since credit depends on both      stands as an open item.
                                                              ports through one binate function.
   F3   medium   The 1.1 tree reaches 279.5 ps against the    The specification derives the limit (section Clock check of runs r28 and r29: 235.5 and
                 266.7 ps limit, and 2.0 adds 956 registers   7.3). The 2.0 tree, built with the 1.1       256.9 ps at SS.
                 to the same tree.                            settings, stays below it.
   F4   medium   The drop, scaled with power from 1.1, would  The measured drop is judged, and the         Sign-off ir: 1.77 % VDD and 1.66 % VSS (run
                 reach about 2.70 % on VSS and 2.52 % on VDD, integration notes give the new share.        r28), 2.30 % VDD and 1.88 % VSS (run r32).
                 over the 1.x share.                                                                       The integration notes give the new share.
   F5   medium   The interface manual still gave latency 15,  The interface manual (sections 1, 3.2, 5.3   This document set. The bench's figures
                 1.1 GHz clocks, 1,100 and 962 Mpx/s, and the and 6.2) and the specification (sections 1,  (latency 17, 1,187 Mpx/s) in the records.
                 specification the 909 ps budget.             5, 6.1 and 8) are written for 2.0.
   F6   low      The budgets came from the 1.1 netlist, the   The budgets are derived from the 2.0 netlist Floorplan check in CI and make signoff: 60.5 %
                 blend region had none, and utilization was   (section 7.2), and utilization is judged on  on the floorplan (run r29).
                 judged before the scan swap (58.5 % against  the floorplan after the swap.
                 60.4 % placed).
   M1   low      A mutant that loads the queue's head while   None in the design. The interface manual     The output-port bench as an extra bench of
                 the port hold keeps pix_out_valid low        (section 6.2) states that the beat stays on  sign-off: control mutants 20 of 20 with it, 19
                 survives the testbench, which does not read  pix_out_data, and a bench of its own checks  of 20 with the testbench alone, which is what
                 pix_out_data while the port is held.         it.                                          a release counts.
   ==== ======== ============================================ ============================================ ==============================================

No requirement was eased by this review.

6. Revision 2.1 change
======================

The plan for revision 2.1 was reviewed before it was filed, and five
faults (T1 to T5) were fixed in it. The first layout of the change, run
r41, with the specification's 2.1 sections, the flow scripts and the spare
cells and revision ties as they stood, was then read against the
requirements, with cases for the tree against the skew, port-register and
crossing limits at SS and FF, the hold trim against sign-off's extraction,
the input lead against the 40 ps bound, the macro feeds, the delay cells,
the spares against scan and the own counts, the tie pairs through the flow,
and the power budget. Ten more faults (F1 to F10) were found. The trim was
checked on that layout: 123 delay cells of the tree stage were gone from
the final database, and their 126 endpoints all kept at least 7.8 ps of
hold at FF.

The table gives each fault with its fix and the test or run that covers it.

.. table:: Revision 2.1 review findings

   ==== ======== ============================================ ============================================ ==============================================
   ID   Severity Failing case                                 Fix                                          Covered by
   ==== ======== ============================================ ============================================ ==============================================
   T1   high     Synthesis keeps only the cells it is told to dcu_revision_ties gives each bit of the      make tie-pairs in make signoff: 8 bits driven
                 and places its own ties, the floorplan's tie revision byte a TIEHI and a TIELO, kept by   by their tie, partners 0.16 to 0.49 um away
                 repair makes a new tie at every load and     synthesis and under dont_touch in the        (limit 2 um), run r53. Fails on the 2.0 layout
                 deletes the original, and the open partner   floorplan ahead of the tie repair, and set   (no pair) and on a placed layout with partners
                 is deleted too. Nothing would show that the  down beside the read multiplexer by          109 to 115 um away. ID reads 0x44435502 in the
                 layout has no pair left.                     flow/revision_ties.tcl. Simulation models in locked bench.
                                                              sim/.
   T2   medium   1,558 to 1,200 hold buffers needs 358 fewer, Budget by class with its method (plan,       make hold-classes on the release layout (run
                 and neither the repair alone nor the         section 8.1): the pixel input lead, common   r53): 431 in all, input port 126, functional
                 regrouping of run r12h (skew 66.5 ps) could  points above the delay-chain gates, and a    94, crossing 153. Clock-tree check: skew 47.8
                 take them.                                   trim after extraction in the routed ECO. The ps at SS, crossing registers 0.7 ps apart.
                                                              45 ps skew target is withdrawn; the limit
                                                              stays 80 ps.
   T3   medium   Logic and clock must give 2.16 mW of 22.43   Budget by method from the 2.0 power by       Sign-off power on the workload at 800 ps:
                 mW, leakage at TT is 0.1 mW, and leakage as  instance (plan, section 8.2), with leakage   71.68 mW against the goal of 72.0 mW (run
                 a fifth group would count it twice.          inside the four groups. Setup may fall to    r53): clock 4.68, sequential 12.53,
                                                              +10 ps at SS.                                combinational 15.42, macros 39.05.
   T4   medium   Spare flops present when the tree-order      Spares go in after the repair behind the     Scan shift of the release layout: 16 chains,
                 restitch runs stop it (FLW 161), and scan    tree under the prefix ``spare_``, dont_touch 5,805 flops, 37 spares left out. A tied flop
                 stitching (FLW 131), and a dont_touch flop   on the gates only, clock tied. The scan      outside the prefix fails the floorplan, clock-
                 stops the tree builder.                      scripts and the own counts skip exactly that tree, hold-class, scan-chain and netlist
                                                              prefix with a tied clock.                    checks and stops both scan scripts.
   T5   low      The input registers' lead had no bound, and  The lead is one tree level, stated at SS and Sign-off port skew of the release layout,
                 sign-off holds port registers within 40 ps   FF, and a cell whose registers would lead by within 40 ps at SS, TT and FF (run r53). The
                 of the mean.                                 over 35 ps keeps its net.                    valid register stayed on its own net in trial
                                                                                                           r48.
   F1   high     A spare SDFHx1 with its clock tied reads as  None in the design. The spares stay          Sign-off constrained and clocks with 37 spare
                 an unclocked register in a timer's setup     unclocked, as the plan asks.                 flops: pass ("0 register clock pins have no
                 check, which sign-off's constrained check                                                 clock"), run r53.
                 runs.
   F2   medium   The common points did not survive the tree:  The point buffers are dont_touch. The        make tree-report of the release layout: what
                 the builder copied the blend's point into    blend's point keeps its net too and drives   each point drives (run r53). The east-strip
                 four buffers and built a subtree below the   its 8 gates directly. Kept whole, the east   transfer has no common point above its gates,
                 east one (trial r41).                        point took the tree to 295 ps (trial r48),   and its hold is left to the trim.
                                                              so its net is left to the builder, which
                                                              moved 7 of its 9 gates to other nets.
   F3   medium   The two point sets split the chain at their  One point over the whole chain and the       make hold-classes: functional 94 in all,
                 edges, 11 to 12 and 3 to 4, which took 52 of transfer took the tree to 332 ps (trial      within 450 (run r53).
                 127 functional buffers (trial r41).          r43), so the boundaries stay and are
                                                              budgeted in section 8.1.
   F4   medium   The input gate also clocks 61 settings       The crossing registers are named from the    post_cts log of the release run: 61 crossing
                 registers, which are crossing registers, and database, and those below a led gate take    registers at 232.7 ps against 222.4 ps before
                 leading it moved them 28 ps ahead of the     leaves of their own behind a BUFx2.          the lead. Clock-tree check: crossing registers
                 other crossing registers. A name mismatch                                                 0.7 ps apart at SS.
                 between the timer and the database hid them
                 from the exclusion.
   F5   medium   The macro lead was counted from every        Leads count from the registers of the        Clock-tree check: 27.6 to 42.8 ps at SS
                 register within four levels of the macro,    address and control pins in the flow, the    (limits 20 to 60), 16.9 to 34.7 ps at FF.
                 mostly write data, so the address registers  ECO and the clock-tree check, which reports  Macro-input class 28 (budget 55), run r53.
                 had about 19 ps of lead, and sign-off's      the FF lead too.
                 worst hold was K0.3 row[2] to addr_in[2].
   F6   low      Macros could be fed from a common-point net, The point nets are no taps in the flow or    make tree-report of the release layout: the
                 and a macro move in the ECO would then shift the ECO.                                     blend point drives its gates alone.
                 the transfer gates after their slacks were
                 read.
   F7   low      The delay cells are freed in the repair      None in the flow. The hold-class report      make hold-classes: 396 delay cells and 35
                 after the tree only; the global-route stage  counts the cells by kind.                    buffers of 431 (run r53).
                 reads the flow's dont-use list again and
                 adds BUFx2 and BUFx4.
   F8   low      The builder's skew limit of 45 ps stayed     The configuration gives the reason: the      Clock-tree check: skew 47.8 ps at SS (limit
                 after the target was withdrawn, and CTS_ARGS builder reserves about 19 ps for routing,    80).
                 drops the stock clustering and clock-net     and it clusters sinks and repairs clock nets
                 repair flags.                                always.
   F9   low      Nothing bounded the lead: the ungated valid  A cell whose registers would lead the mean   The valid register kept its net in trial r48;
                 register moved 36 ps and sat 35.0 of 40 ps   by over 35 ps at SS or FF goes back to its   sign-off port skew within 40 ps (run r53).
                 from the mean.                               own net.
   F10  low      The plan gave the macros' 39.05 mW as the    The plan gives what makes up the 39.05 mW:   This document set.
                 drop assumption, which is 37.5 mW.           the Liberty clock-pin energy at 1.25 GHz,
                                                              the 0.047 mW added, the view's leakage and
                                                              pin power.
   ==== ======== ============================================ ============================================ ==============================================

No requirement was eased by this review.

7. Revision 2.2 change
======================

The plan for revision 2.2, the metal-only change on the 2.1 layout, was
reviewed before it was filed, and five faults (U1 to U5) were fixed in it.
The patches, the scripts of the change and its first layout (run r54b),
with the partial sign-off reports of that layout, were then read against
the requirements, with cases for the spares against scan, equivalence, LVS
and the own counts, the new crossing and scan links at FF, the held layers,
the hold loop, the patch derivation and the digest. Fourteen more faults
(V1 to V14) were found. Equivalence had matched the taken spare flops to
their synthesized registers by function, under their spare names, and the
checks of chains, ties, held layers and pin access on that layout were
sound.

The table gives each fault with its fix and the test or run that covers it.

.. table:: Revision 2.2 review findings

   ==== ======== ============================================ ============================================ ==============================================
   ID   Severity Failing case                                 Fix                                          Covered by
   ==== ======== ============================================ ============================================ ==============================================
   U1   high     The control-cut test writes random upper     The testbench patch extends the bench model  Sign-off bench and gate simulation of dcu_eco,
                 bits into CONTROL and its beats carry random (settings, register read and write of bit    every 2.1 test and the new ones (run r55).
                 flags, so bit 2 and flags bit 1 would fail   2, the pass rule on flags bit 1); the 2.1    Mutants and coverage on the patched RTL
                 the 2.1 bench model on 2.2.                  tests keep their stimulus; new tests cover   (run r55).
                                                              the CONTROL[2] cut, its AXI reset and
                                                              strobe, both skip bits and ID.
   U2   medium   A frozen table that starts from the rebuild  A committed digest of the released layout    make signoff compares the rebuilt 2.1 layout
                 of the same run proves the change only       (signoff/released), made from run r53 by     with the digest before dcu_eco (run r55); a
                 against that rebuild.                        flow/layout_digest.py.                       filler moved by one site stops it (run r54).
   U3   medium   Scan enable from the port net would change   Scan enable from the tree net of the chain   Sign-off frozen layers M5 to M9 and V4 to V8:
                 M5 and V4, and a tapped net with M5 wiring   neighbour. A net wired above M4 keeps its    0 changes; electrical items pass; the routed
                 would lose it if routed on M1 to M4.         wiring and gets a branch routed alone.       nets with their layers (run r55).
   U4   medium   With 34 ps of core_clk skew at FF a scan     The leaf is chosen first; the flop follows a Shift hold at FF of the new links, +17.3 to
                 link to a late leaf misses shift hold, and   register on that leaf; the spare BUFx2s are  +30.2 ps (make eco-paths); scan shift of 16
                 each group has one BUFx2.                    budgeted before any is taken.                chains, 5,807 flops (run r55).
   U5   medium   Spare gates and ties are dont_touch, and the The edit clears dont_touch on each taken     ECO floorplan check; seen to fail with a taken
                 floorplan check fails a spare that drives a  spare and restores it on the tie nets; the   spare left out of the record (run r54).
                 net or is clocked.                           record lists the taken spares, which the
                                                              checks treat as logic.
   V1   high     The integration notes kept 2.1's chains and  Integration notes of 2.2 from the chain list Scan shift of the 2.2 netlist: chain 5 has
                 ID: chain 5 is now 376 long and direct,      and the tracer, and the specification patch  376 flops, chain 15 185 (run r55); the notes'
                 chain 15 185 and inverted, 5,807 flops.      gives the two chains.                        chain table of this document set.
   V2   medium   Sign-off's DRC deck draws 50 of the die's    None in the project: the deck is the         Sign-off DRC of run r55 and two more draws
                 247 windows, and only four of those held     command's. Its routing check holds the       (seeds 2 and 3) on the same layout; the
                 ECO wiring.                                  technology LEF's rules over the whole die.   windows not drawn stay unchecked.
   V3   medium   The hold budget was looked up with escaped   Backslashes are dropped on both sides.       A scratch run with a 20 ps aim took
                 names, so the links of low_address[3] and                                                 spare_3_4_buf for low_address[3]/SI
                 write_data[47] could never take a buffer.                                                 (run r54).
   V4   medium   After the change the spare rule still holds  The final floorplan check reports the reach  ECO floorplan check of run r55 (NOTE lines);
                 by group, but SDFH is 37 um from the         of each spare master left, which is not      the ECO plan, section 6.4.
                 farthest logic cell, AO21 40, OA21 49.       judged: the rule is the group's.
   V5   medium   The DEF round trip dropped dont_touch from   The patched database's flags are written     eco_import log: 742 cells and 266 nets (run
                 345 cells and every net, and the 2.2         beside the DEF and set again.                r55).
                 database starts the next change.
   V6   low      The endpoint search and the kept endpoint    None: stated in the ECO plan. Equivalence of Sign-off equivalence of dcu_eco (run r55).
                 of the tie swap rest on random patterns,     the final netlist is the proof.
                 which miss rare differences.
   V7   low      The hold loop read only the new endpoints,   The registers on every rerouted net and      eco_hold log: 73 registers, worst 6.8 ps on
                 not the other sinks of the rerouted nets and tapped leaf are read, and fail below 3       the flow's extraction (run r55).
                 tapped leaves.                               ps.
   V8   low      make eco-paths judged nothing.               It fails on negative slack and on an         Own check eco-paths (run r55).
                                                              untimed endpoint in func, and runs among
                                                              the own checks.
   V9   low      The record of taken spares missed the hold   The record is written after the hold loop    End of make eco-layout (run r55).
                 buffers.                                     and held to the layout's list.
   V10  low      The digest names run r53 but no r53 layout   The release run compares a clean rebuild of  make signoff of run r55.
                 is in the repository.                        4a4e55c's sources with it.
   V11  low      A neighbour at the end of its chain would    A chain's last register is no neighbour.     The patch of run r55.
                 leave scan_out on it.
   V12  low      The second hold buffer went between the      A new buffer goes at the driver's end, the   Crossing hold +20.4 ps at FF with two buffers
                 first and the flop, and the path ran back    budget ordered from the input outwards.      (run r54c).
                 and forth over 26 um.
   V13  low      Run r54 was cited but had no record.         Run record r54.                              This document set.
   V14  low      Column alignment of three new RTL lines.     None: the longer names would realign         This document set.
                                                              released lines.
   ==== ======== ============================================ ============================================ ==============================================

No requirement was eased by this review.

8. Revision 3.0 change
======================

The plan for revision 3.0, the cost-down die, was reviewed before it was
filed, and four faults (W1 to W4) were fixed in it. The specification with
the 3.0 change, its row budget, the fold of revision 2.2 and the trial
layouts up to run r64, with the sign-off report of r64, were then read
against the requirements in a fresh review, apart from their making, with
cases for the channel and band budgets against the knot bits, the pin fit on
each edge, the drop at the new density, hold at FF on the crossings, the
spare reach and the fold. Seven more faults (X1 to X7) were found. The
outline arithmetic, the region densities, the track use of the channels
and the band, the pin fit and order, the drop, power, setup and crossing
hold, the spare reach and the fold file for file were found sound.

The table gives each fault with its fix and the test or run that covers it.

.. table:: Revision 3.0 review findings

   ==== ======== ============================================ ============================================ ==============================================
   ID   Severity Failing case                                 Fix                                          Covered by
   ==== ======== ============================================ ============================================ ==============================================
   W1   high     One macro row holds six macros, 122.6 um of  The die target is set from the rows that     Row budget in the specification (section
                 fixed width, so at 20,600 um2 a bank pair's  the macros leave (21,100 um2, about 64 %),   7.2.1); trials r57 to r61 with placed timing,
                 region would be 74 to 78 % full and the      and the specification derives each region's  overflow and densities by region; the band
                 blend region would shrink from 661 to        density before any trial.                    budget check in make ci; run r73.
                 373 um2 for 297 flops.
   W2   medium   The floorplan check fails utilization unless The placement density is derived again at    Floorplan check in make ci and make signoff,
                 it is below the placement density of 0.64;   0.72, above the floorplan's 67.5 %.          seen to fail on the 2.x outline (run r64);
                 the 2.2 cells over the new core are 67 %.                                                 run r73.
   W3   medium   The new lock fails make test and make        The fold is the first landing; 3.0           CI of the fold commit (run r56); the README's
                 signoff on every 2.x checkout, so 2.2's      supersedes 2.2 for metal-only changes; the   account of the older releases, tried on a
                 sign-off could not be repeated.              README says how the older releases are       checkout of a855bef (run r73).
                                                              rebuilt and where their figures stand.
   W4   medium   The 2.x strap rule gives a coarser mesh on   The mesh pitch is capped at 18.4 um, from    make drop-compare at global route on the 2.2
                 the smaller core while the current density   the 2.x mesh cell shrunk by the rise in      layout, the 2.x cap and the new cap (runs r57,
                 rises, so the drop would near 3 %.           current density (section 7.3).               r58m); sign-off drop of run r73.
   X1   medium   No check held the hold buffers to 1,250: a   The hold-buffers check of make signoff       hold-buffers, seen to fail at a limit of 400
                 trial padded after the trim and left 1,754   judges the count; padding goes before the    on run r72's 501; run r73.
                 (run r65).                                   trim; the macro leads are mended by the
                                                              late macros' climb.
   X2   medium   The latest register read 239.8 ps on the     The clock-tree check reads sign-off's        Clock-tree check on sign-off's parasitics,
                 flow's extraction, 242.8 ps on sign-off's    parasitics in make signoff; the tree is      236.6 ps (run r72), seen to fail without
                 (run r64), over the 240 ps target.           built with the regions lifted and the input  them; run r73.
                                                              gate kept (218.3 to 235.6 ps, run r72).
   X3   medium   Section 7.3 kept the 2.x mesh and clock pin  Section 7.3 gives the cap, its derivation,   This document set; run r57 record corrected.
                 positions; the 2.x cap on the new core was   the pitches and the pin positions; the 2.x
                 reported as 20.48 x 21.12 um but gives       cap is reported as 20.48 x 17.92 um.
                 20.48 x 17.92 um.
   X4   low      Section 7.1 quoted 65.3 % for the floorplan  Section 7.1 quotes 67.5 %, the figure that   Floorplan check, 67.47 % (run r73).
                 utilization, without the scan swap.          the check judges, 4.5 points below 0.72.
   X5   low      The group channel was narrowed to 8 um on    None: its mouth is the tightest area of the  Global route without overflow and detailed
                 row density alone, and its mouth is the      global route at 93 % of what detailed        routing without violation (run r73); a later
                 die's tightest area (93 %).                  routing can fill, and no overflow or DRC     metal-only change there is held to M1 to M4.
                                                              marker stands there.
   X6   low      The pin order against 1.1 ran only in make   pin-order runs in make ci on the placed DEF  pin-order, seen to fail with a pin moved in
                 handoff.                                     and in make signoff on the final DEF.        the reference (run r57 record); run r73.
   X7   low      The specification named trials r57 to r59,   The specification names the trials, the      This document set; floorplan freeze at
                 none of which met the freeze rule, and the   placement rules they brought (section 7.2.2) commit b904692.
                 head built the 2.x outline.                  and the freeze from r61; the outline and its
                                                              flow land together.
   ==== ======== ============================================ ============================================ ==============================================

No requirement was eased by this review.

9. Revision 4.0 derivative
==========================

The plan for the derivative dcu_m128 was reviewed before it was filed, and
seven faults (Y1 to Y7) were fixed in it. The specification with the
derivative, its row budget, the derivative's sources and scripts and the
trial layouts up to t14, with the sign-off report of t14, were then read
against the requirements in a fresh review, apart from their making, with
cases for the half select and the write controls cycle by cycle, scan shift
and capture through the macro clock gates, the resets, the band and channel
budgets, the drop at the assumption, hold at FF on the crossings and the
macro inputs, and the equality of the 3.0 build. Seven more faults (Z1 to
Z7) were found. The half select and the write controls, scan, the reset
outcomes, the budgets as stated, the drop at the assumption (1.80 % and
1.62 %) and hold on the crossings were found sound.

The table gives each fault with its fix and the test or run that covers it.

.. table:: Revision 4.0 review findings

   ==== ======== ============================================ ============================================ ==============================================
   ID   Severity Failing case                                 Fix                                          Covered by
   ==== ======== ============================================ ============================================ ==============================================
   Y1   high     A top parameter cannot select the            Own design file dcu_m128.json with top dcu,  Sign-off of dcu_m128 (bench, coverage,
                 derivative: the locked testbench             derivative sources in rtl/m128, own          mutants, equiv, gatesim); make
                 instantiates dcu without parameters, the     settings, build folder and sign-off          PRODUCT=dcu_m128 bench-bank-map; check-
                 locked bank-map bench reads eleven 256-row   configuration; a written 128x64 model; an    release-30 refusing an extra file in rtl/; run
                 macros, the flow synthesizes every file in   own bank-map bench.                          r76.
                 rtl/ and the kit has no 128x64 model.
   Y2   high     A select from the row register picks the     The half is registered at the read edge with Locked testbench on dcu_m128; its sensors and
                 next pixel's half: a sensor-1 pixel followed the read, in seven copies a word             group_halves cases, which catch a select taken
                 by a sensor-2 pixel at full rate corrupts    (specification, section 9.1).                one edge late; run r76.
                 one pixel.
   Y3   high     The writer reaching a half decode and a      The writer launches its enables one edge     Placed timing of the trials (t23: -27.0 ps
                 gate's enable in the far pairs was the worst earlier; each pair registers its write       after repair); sign-off setup and hold; the
                 path of the 3.0 trials, about -35 to -75 ps  controls and gate enable in its channel with reset cases of the locked testbench; run r76.
                 with the gate's setup.                       the read enable joined; reset outcomes kept.
   Y4   medium   G2's high half would hold nothing: words 600 21 macros, G2 a single half.                 Floorplan check (21 macros, one single half);
                 and above answer DECERR.                                                                  the derivative's bank map and bank-map bench.
   Y5   medium   The drop comparison added its figure to      make drop-assumption sets every macro to     drop-assumption, an own check of dcu_m128,
                 fakeram_256x64 alone, so on the derivative   3.41 mW plus leakage whatever its gate does  seen to fail at a lower limit and a wrong
                 it would report the gated workload as the    and prints the macro total.                  count; run r76.
                 assumption.
   Y6   high     Stacked pairs leave a 25.1 um band, a half   Short-edge halo derived from the rows and    Row budget (specification, section 9.4);
                 band about 77 % full.                        grid (0.608 um with a 0.192 um gap), so the  floorplan check, seen to fail on a lifted
                                                              band keeps its 3.0 edges; the floorplan      half, a 2 um short-edge halo and a turned
                                                              check learns stacks and per-edge halos.      half; trials t1 to t23.
   Y7   medium   A second wrapper, a shared hook or a         check-release-30 in CI (design inputs and    check-release-30, seen to fail on a changed
                 constraint could change the 3.0 layout       constraints equal to 2a0aaec, placed stage   byte, an extra file and a moved component; the
                 unnoticed, and CI ran one chain after the    equal to r73); make signoff compares the 3.0 digest stop, seen with a moved filler; CI of
                 other.                                       layout digest before dcu_m128; the two       the release commit.
                                                              chains run side by side.
   Z1   high     Trial t14: hold -2.5 ps at FF on K0.1.1's    The macro clock pins keep 6 ps more hold in  Sign-off slack 36 of 36 (t20, r76); pending
                 address pins, a half whose gate led its      the routed change (DCU_MACRO_HOLD_MARGIN);   row dcu_m128/clock_tree/macro_lead/slow.
                 registers by less than 20 ps; the lead is    the lead stays measured as in 3.0, and its
                 measured against the mean of all address and miss is open.
                 control registers, which the write-row
                 registers pull late.
   Z2   high     Trial t14: insertion 271.3 ps, latest        Gates one driver up the tree only (t23:      Clock-tree check on sign-off's parasitics, run
                 register 271.3 ps, macro leads 19.5 to 80.8  latest 239.0 ps on the flow's extraction).   r76.
                 ps.
   Z3   medium   The derivative's bench, bank-map bench, bank Committed with the targets that call them.   CI of the release commit.
                 map and sign-off configuration were not
                 committed, so a clean checkout failed CI.
   Z4   medium   A shared macro derate changed the text of    constraints/clocks.tcl is that of 2a0aaec;   check-release-inputs (31 files), seen to fail
                 the 3.0 hand-off constraints, and its -quiet the derivative has its own clock file in     on a changed constraint and an extra file.
                 would drop the derate on no match;           constraints/m128 without -quiet; the inputs
                 constraints were outside the inputs check.   check takes every file in constraints/.
   Z5   low      Shared hooks after placement (tree, routed   Stated: CI stops at placement, and make      The 3.0 digest comparison of run r76 and of
                 change) are judged for 3.0 by make signoff's signoff compares the whole 3.0 layout before the rebuild after the last hook change.
                 digest alone, not in CI.                     it signs off dcu_m128.
   Z6   low      Section 9.4 mixed counts per channel and per Counts given per channel; the routed growth  make row-budget on the release layout (run
                 bank, gave 116 um2 of added cells against    and the placed densities of the release      r76).
                 200.5 um2 routed, planned the group channel  layout given; the group channel's rows taken
                 at 13 % and left the small queue-control     up by the weight generator stated.
                 region unjudged.
   Z7   low      A write enable registered in a channel at    Section 9.1 states the derivative's outcome  A reset at every edge of a write (review
                 the reset edge writes one edge later than    and the group enables; the manual's outcomes simulation); sign-off setup of the group gates
                 the interface manual's reason says; the      stand.                                       (+154 ps).
                 group halves' gate enables are combinational
                 from the stage-1 registers.
   ==== ======== ============================================ ============================================ ==============================================

No requirement was eased by this review.

10. Revision 4.1 change
=======================

The plan for revision 4.1, the gated macro clocks of dcu, was reviewed
before it was filed, and five faults (Z1 to Z5) were fixed in it. The
specification with its tap table, the 4.1 sources and tree scripts and
the reports of the trials of run r77 (the first trial and the candidate,
trial 6) were then read against the requirements in a fresh review, apart
from their making. It worked the gate enables cycle by cycle for reads and
writes of every macro, scan shift and capture through the gates, the taps,
leads and latest register, hold at FF at the macro inputs, power by group
and the derivative's equality, and found ten faults (Q1 to Q10), none in
the function, timing or power. The knot and group enables, the writer's
account, the reset outcomes as the manual states them, scan, the leads
(26.9 to 51.3 ps at SS), hold (+4.6 ps at FF), the drop at the assumption
(1.23 and 1.12 %) and the derivative's equality were found sound.

The table gives each fault with its fix and the test or run that covers it.

.. table:: Revision 4.1 review findings

   ==== ======== ============================================ ============================================ ==============================================
   ID   Severity Failing case                                 Fix                                          Covered by
   ==== ======== ============================================ ============================================ ==============================================
   Z1   high     Gated 256x64 macros would take the           The dcu method is switched by                Derivative rebuilt equal to its 4.0 digest
                 derivative's tree method by structure        DCU_MACRO_GATE_TAPS, which only dcu's flow   (run r77, commit 9ca92c6, and the release
                 (leads 11.9 to 37.9 ps, latest 240.3 ps),    configuration sets; the derivative's path    run r78); dcu leads 26.9 to 51.3 ps at SS
                 and an edit of the shared hooks would move   is unchanged. Every shared script that the   (trial 6).
                 the derivative's 21 gates.                   change edits is listed in its first commit.
   Z2   high     make signoff signed off the derivative only  The derivative's digest gates its            check-release in CI, seen to fail on a
                 after a 3.0 digest that 4.1 never gives; CI  sign-off; CI checks its inputs against       changed byte, an extra file and a moved
                 forbade any edit of the four units.          e7556f9 and its placed stage against r76;    component; the gating, seen to fail on a
                                                              the 3.0 checks are retired.                  changed digest; CI of the first commit.
   Z3   high     The gate adds about 23 ps at SS; K0.2 and    A tap table before the first trial (design   The tap table against the leads of trials 1,
                 K1.2 had no earlier net but the first,       specification, section 10.2). The gate       2 and 6 (section 10.2); the release run's
                 whose loading made the derivative's tree     stands at the pin and a buffer of its own    taps, leads and latest register (run r78).
                 80 ps later.                                 beside the tap's driver, so the long wire
                                                              loads the buffer and not the tree.
   Z4   high     The sized gate lay in the derivative's       rtl/dcu_sram_clock_gate.sv (ICGx4), read by  Synthesis, equivalence, bench, gate
                 folder; the ICGx1 would drive the 25 fF      the design file, file lists and benches;     simulation and bank-map bench of dcu in CI
                 clock pin.                                   the wrapper's scan enable port; u_macro      and sign-off (run r78).
                                                              keeps its name.
   Z5   medium   Sign-off reads gated macro address pins      12 ps more hold at the macro inputs in the   Hold at FF +4.6 ps (trial 6), worst macro pin
                 12.5 to 15 ps below the flow's extraction;   routed change from the first trial           +22.7 ps; hold classes by run (r77, r78).
                 3.0's padding would leave -2 to -5 ps.       (DCU_MACRO_HOLD_MARGIN).
   Q1   medium   Sign-off's mutant check leaves the G0 gate's The mutant is proved equal to the wrapper    make proof-gate: PASS by k-induction on z3
                 enable stuck at 1 undecided; a gate that     as written (the bench may not reach inside   (56 s); FAIL at step 1 on ENA stuck at 0 and
                 stays open changes no output.                the design), for every instance of the       on ce_in stuck at 1.
                                                              wrapper.
   Q2   medium   A table word whose slot meets a core reset   The manual's outcomes stand (section 6.2);   Own bench run write_resets (342 cases, run
                 is written one edge after the reset takes    the own bench sweeps core, AXI and both      r78), seen to fail on a late group write
                 effect (group word at E2); the locked bench  resets across group and knot words, each     enable and on the writer's row or data
                 sweeps knot words only.                      cycle of the transfer.                       register cleared by the core reset.
   Q3   low      Five tap buffers stood beside another net's  The tree stage and the routed change move    Trial 7 of run r77 and the release run r78.
                 driver than their input's: the climb to the  the buffer with its input to the new net's
                 net above and the routed change kept it in   driver.
                 place (G0: 113 um back to its gate).
   Q4   low      The taps of the candidate were written down  The taps of the release layout are given by  Run record r78.
                 nowhere, and differ from the plan.           macro in the release's run record.
   Q5   low      The gates' clock pins lead the registers by  Section 10.1 gives both the macro lead and   make gate-enables; sign-off slack.
                 99 to 121 ps, not the 40 ps stated.          the gate's stage.
   Q6   low      make gate-enables cannot fail on a thin      Stated as a report; sign-off's slack times   Sign-off slack, every ENA pin in both modes.
                 enable.                                      every ENA pin.
   Q7   low      The macro input class had no figure, and     Budget 180; dcu's own gap is 5.7 ps, so 12   Hold classes of the release run (r78).
                 the margin rested on the derivative's gap.   ps keep 6 ps beyond it (section 10.3).
   Q8   low      Trial 6's sign-off fails record (62.05 mW    The release run records both products.       The release run r78.
                 against 71.46 mW recorded).
   Q9   low      The first commit's list of shared scripts    The list corrected in that commit.           The first commit of the change.
                 named flow/eco.tcl and left out
                 flow/pin_positions.py.
   Q10  low      The power estimate counts one group read a   Section 10 states the basis: 8.27 busy       Power by instance of the release run (r78).
                 pixel; the workload's off-map tiles read     macros on the workload, about 1.1 mW more
                 none.                                        with every pixel mapped.
   ==== ======== ============================================ ============================================ ==============================================

No requirement was eased by this review.

11. Revision 4.2 change
=======================

The plan for revision 4.2, the table lock made in metal on the 4.1 layout
of dcu, was reviewed before it was filed, and five faults (AA1 to AA5) were
fixed in it. One more fault of the plan (P1) was found while the patch was
derived. The specification of 4.2, the patch record and the reports of the
first trial of run r79 were then read against the requirements in a fresh
review, apart from their making. It worked the lock cycle by cycle against
table halves and responses, simulated the refused commit on the ECO
netlist beside the patched RTL (directed cases, and 4 random seeds of
1,500 writes with pixels and resets), scan shift and capture through the
new flip-flop, hold at FF on the touched paths, the frozen layers net by
net and the spare reach left, and found four faults (R1 to R4), none in
the function, timing or layers. Everything else that it worked was found
sound, the figures of the floorplan check among them.

The table gives each fault with its fix and the test or run that covers it.

.. table:: Revision 4.2 review findings

   ==== ======== ============================================ ============================================ ==============================================
   ID   Severity Failing case                                 Fix                                          Covered by
   ==== ======== ============================================ ============================================ ==============================================
   AA1  high     Joined to the bad-strobe branch, the lock    The lock acts on low_valid, the commit into  Patch record of run r80: 10 endpoints, no
                 would change the inputs of 77 data           table_request and write_valid, and           data register among them; 16 spare gates and
                 registers, one spare multiplexer each,       axi_bresp; the data registers keep their     one flop; sign-off equivalence of dcu_eco
                 where the die holds 35 AO22.                 4.1 load conditions.                         (runs r79 and r80).
   AA2  high     A refused commit is about one random         The endpoints are named before the           The list check, seen to fail with axi_bresp[0]
                 pattern in 2^28, so a random search keeps    derivation (eco/endpoints.txt); the search   left out ("changed endpoints off the list");
                 table_request and write_valid at their 4.1   draws the gathered address equal to the      gate simulation of the lock steps on both
                 logic.                                       write address in half of its patterns and    netlists and equivalence (runs r79 and r80).
                                                              fails on a changed endpoint off the list.
   AA3  high     A group holds one spare of most masters, so  Every master not taken is judged at 20 um;   Floorplan check of the 4.2 layout: AO21x1,
                 each taken master leaves a hole in its       each taken master's reach is reported and    AO22x1 and OA21x2 at 57.6, 56.3 and 57.6 um,
                 reach.                                       open in signoff/pending.                     INVx1 23.6 um, SDFHx1 24.3 um, open (r80).
   AA4  medium   An exception for the taken spares matches    No exception; base layers, placement,        Frozen check of dcu_eco, 16 of 16 items, the
                 no change, and the command refuses it.       ports, pins, pin order, outline and M5 to    four cell figures 0 (runs r79 and r80).
                                                              M9 with V4 to V8 kept.
   AA5  medium   test=settings writes CONTROL with random     Those checks take the bench model's value;   The patched bench's runs with committed and
                 upper bits, so with bit 3 read back it       the bench patch lists each, and reports      refused table words by test against 4.1
                 passes once in 256.                          committed and refused table words by test.   (run r80, release notes, section 1).
   P1   high     The plan's list leaves out axi_bresp[0].     axi_bresp[0] is on the list; the             Bench step lSuhCh of test=axi, seen to fail on
                 4.1 holds axi_bresp while a committed word   specification and the manual give the        an RTL copy that keeps the stale response;
                 is in flight, so with a low half gathered,   case; the patch takes it as a one-gate       equivalence (runs r79 and r80).
                 the lock set and an unmapped register        form on its released net.
                 answered DECERR, the matching high half
                 would answer 0b11 where SLVERR (0b10) is
                 due.
   R1   low      The cover made an inverter of the lock's     A gate of one master on the same inputs is   Patch record of runs r79 (trial 2) and r80:
                 QN three times (INVx1, NAND2x1 and NOR2x1    made once for every root.                    16 gates in place of 18.
                 with joined inputs).
   R2   low      The manual left the group window's end       The address map and section 5.2 give words   The fresh review's case C12 on the RTL and the
                 open: a DECERR at 0x52C0 to 0x5FFF drops a   600 to 1023 (0x52C0 to 0x5FFF), and the      ECO netlist; two rows of the lock table.
                 gathered low half, one at 0x6000 keeps it.   lock table both cases.
   R3   low      "The last CONTROL write accepted" is wrong   "The last CONTROL write with axi_wstrb[0]    Strobe step of test=settings (wstrb 1110 keeps
                 for a CONTROL write without byte 0, which    set".                                        the lock).
                 leaves the lock.
   R4   low      No document gave chain 15's new length and   Specification, section 11.3, and the         The chain list of the hand-off and the scan
                 polarity (185 to 186 flip-flops, scan_out    integration notes, section 11.               shift run (run r80).
                 no longer inverted).
   ==== ======== ============================================ ============================================ ==============================================

No requirement was eased by this review.
