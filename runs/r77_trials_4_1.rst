=================================================================
Run r77, trials 1 to 6: gated macro clocks of dcu
=================================================================

1. Starting point
=================

Every trial ran the 4.1 sources (eleven fakeram_256x64, each behind its
own ICGx4) on the 3.0 outline, pins, grid and regions, at eight threads.
Synthesis to the final layout takes about three minutes, and the sign-off
command's slack and electrical checks five more. Each trial was judged by
placed timing by stage group (``make placed-timing``), the gate enables on
the tree (``make gate-enables``), the global route, the tree (``make
tree-report``, and ``make clock-tree`` on sign-off's parasitics), hold
buffers by class and the sign-off slack. Trial 6 then ran the whole
sign-off with every own check. Each trial ran in a build folder of its
own, and trial 3 repeated trial 2 with one setting.

.. table:: Trials of dcu 4.1 (setup at SS and hold at FF on sign-off's parasitics; latest is the latest core_clk register at SS)

   ===== ============================================== =============================================================
   Trial Change                                         Result
   ===== ============================================== =============================================================
   1     3.0 placement and tree rules; each gate in     placed -82.8 ps (weight generator); setup -47.6 ps, the
         the place of the 3.0 macro buffer, fed from    output queue 126 um west of its pins; latest 270.7 ps,
         its tap net by a wire of its own               skew 68.8 ps, leads 30.4 to 54.2 ps, hold +5.0 ps
   2     chains stitched on the placement with pins;    setup +29.3 ps; placed -90.7 ps (K1.0 words to the bank
         the derivative's queue control region          MACs); latest 247.1 ps, skew 48.9 ps, K0.1 lead 16.0 ps,
                                                        hold +2.2 ps (blend delay line, edge 11 to 12)
   3     trial 2 with no skew on purpose in the tree    the same layout, byte for byte: the builder had spent none
   4     each gate's buffer beside its tap's driver     latest 223.8 ps, skew 31.3 ps, leads 27.7 to 50.7 ps (FF
                                                        22.6 to 38.3), setup +25.6 ps, hold +7.0 ps, 597 hold
                                                        buffers; placed still -90.7 ps
   5     setup repaired once after the design repair    placed +26.6 ps, setup +23.0 ps, latest 226.3 ps; hold
         of the placement                               +3.4 ps (AXI to core crossings): the routed change moved
                                                        four macros to the root net and made core_clk 7 ps later
                                                        after it had set the axi_clk chain
   6     a gate that leads too far keeps its tap        placed +26.6 ps, setup +26.3 ps, hold +4.6 ps, latest
         behind BUFx2 delay buffers                     226.1 ps, skew 29.4 ps, leads 26.9 to 51.3 ps (FF 25.1 to
                                                        39.4), 747 hold buffers; whole sign-off: 28 passed, record
                                                        failed on the unrecorded power (62.05 mW), every own check
                                                        passed
   7     the buffer moves with its input when the tree  setup +22.6 ps, hold +8.5 ps, latest 223.0 ps, skew 30.6
         stage climbs or the routed change moves the    ps, leads 22.7 to 36.5 ps (FF 19.2 to 32.5), 730 hold
         macro                                          buffers; the routed change moved no macro; the release
                                                        candidate
   ===== ============================================== =============================================================

The global route had no overflow and the detailed route no violation in
any trial. The worst gate enable on the tree had 306.8 ps of setup at SS
(trial 1, G0 from the front end's stage-1 valid).

2. Causes and fixes
===================

The output queue. With the chains stitched on the first placement,
without pins, the queue's flops were chained with their neighbours where
that placement had left them, 126 um west of their pins, and
pix_out_ready reached the queue's clock gates 99 ps late (trial 1). The
3.0 floorplan had placed the queue east with the same rule; the gated
netlist did not. dcu now takes the derivative's two rules (run r75, t8
and t9): chains stitched with the pins and a region for the queue's
control at pix_out_ready.

The macro gates. Fed from their taps by long wires of their own, the
gates hung on second-level nets, which were the only ones of the right
arrival on the 4.1 tree, one level deeper than that of 3.0. Five gate
wires took one BUFx12f of that level to 44 fF and 61 ps, and every
register below it came later (trial 2, latest 247.1 ps). Taking no skew on
purpose changed nothing (trial 3, CTS-0911: the builder had spent none).
The gate stays beside the macro pin, and the macro's own BUFx4 stands
beside the driver of the tap net, so that the long wire loads that buffer
(trial 4). The buffer's stage moved the taps to the tree's first nets,
whose levels lie about 40 ps apart, and the macros fed from the earlier
one led by 58 to 69 ps after the tree, so that the routed change moved
four of them. A gate that leads too far now keeps its tap behind BUFx2
delay buffers beside the same driver (trial 6).

Placed timing. The design repair after placement mends slew and
capacitance alone, and the long wires between the knot channels and the
middle band and inside the weight generator kept their synthesized
drivers (an SDFHx1 and an INVx1 each on about 10.5 fF): -82.8 ps in trial
1 and -90.7 ps in trial 2. One setup repair after the design repair
(``flow/place_repair.tcl``) gives +26.6 ps.

Hold. The routed change sets the axi_clk delay chain before it moves
macros. In trial 5 four macros moved to the root net behind delay buffers
and made the core_clk crossing registers 7 ps later after the chain was
set, so the AXI to core crossings came to +3.4 ps at FF against the +4.2 ps
of 3.0. With the early gates delayed in the tree stage (trial 6) the
crossings come to +4.6 ps.

The buffers' places. In trial 6 the climb of a late macro to the net
above its tap and the routed change's moves reconnected five buffers
without moving them: G0's buffer stood beside the driver of its old tap,
took the root net there and ran 113 um back to its gate. Both now move the
buffer with its input, and a moved buffer leaves its region's group, to
which legalization would hold it (trial 7). The routed change then moved
no macro, and the crossings came to +8.5 ps.

3. The derivative
=================

``make PRODUCT=dcu_m128 final layout-digest`` on commit 9ca92c6, which
holds the shared-script changes of trials 4 to 6, rebuilt the derivative
equal to its 4.0 digest: ``PASS layout/digest layout equal to
dcu_m128_4_0_layout.json (run r76, commit 3529c23)``, 82,316 instances
of 168 masters and 44 layers of 11,064,612 flat shapes.
