=========================================================
Run r28: RTL of revision 2.0, placement and first layout
=========================================================

1. Changes
==========

The trial of run r27 pointed at the edge-7 products, fed by the weight
fan-out and the knot subtraction, the phase weights into edge 9, and the
plane sum across the middle band. The RTL change spends the two reserved
edges and adds copies that cost no cycle:

.. table:: Pipeline changes of revision 2.0

   ============================ ============================================ ==========
   Change                       Paths it takes off                           Latency
   ============================ ============================================ ==========
   new edge 7 in each bank      weight fan-out and knot subtraction into A   +1
   phase weight copy, edge 9    rotator fan-out into the phase product       0
   new edge 12 in the blend     bank sums across the middle band into S      +1
   queue port selects           pix_out_ready through five gates             0
   ============================ ============================================ ==========

The latency is 17 cycles, the limit. Four steps of placement were needed
to reach the placed result below, each judged at placement:

- Synthesis estimated the placed wires about 200 ps short and built the
  sums as ripple carries. A setup margin on core_clk for synthesis alone
  (constraints/dcu_synth.sdc) of 100 ps left some of them, and 160 ps
  built them for the placed delays (36,038 cells against 33,829, +0.8 %
  area).
- With the knot subtraction moved ahead of the edge-6 registers at the
  macros, the macro read (240 ps) and the subtraction missed by 210 ps; the
  subtraction went back behind the edge-6 registers, into edge 7.
- The edge-12 registers were first placed beside the banks, which left the
  wire inside the four-way sum (-114 ps). A region over the whole east
  strip for every blend cell then crowded the strip (-342 ps). The region
  that stayed holds only the blend's sum and product registers, in the part
  of the east strip beside the middle band.
- scan_en was timed for setup at the functional period in the flow (-130
  ps into the bank registers). Its setup is signed off in mode shift at
  10 ns, so the flow no longer times it (constraints/dcu.sdc, with the
  reason).

.. table:: Placed timing at the slow corner, mode func

   ============================ ============ ============ =========== ===========
   Stage                        r27 WNS      r27 TNS      r28 WNS     r28 TNS
   ============================ ============ ============ =========== ===========
   global placement             -239.8 ps    -9,592 ps    +14.3 ps    0
   placement, repaired          -139.3 ps    -17,302 ps   +18.2 ps    0
   ============================ ============ ============ =========== ===========

2. Layout and sign-off
======================

The layout went to GDS in one pass (``make signoff``, 31 min on 8 threads
with a function run beside it). Sign-off passed 28 groups and failed only
record, whose figures are those of release 1.1.

::

   SIGNOFF FAIL dcu (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

.. table:: Sign-off figures of the first 2.0 layout

   ==================================== =====================
   Figure                               Value
   ==================================== =====================
   setup slack func SS / TT / FF        +40.6 / +159.6 / +201.8 ps
   hold slack func SS / TT / FF         +20.9 / +12.4 / +7.0 ps
   setup slack shift SS                 +5,731.6 ps
   throughput, latency                  1,187 Mpx/s, 17 cycles
   power (macros)                       74.3 mW (39.1 mW)
   static drop VDD / VSS                1.77 % / 1.66 %
   cells placed, cell area              38,962, 6,078 um2
   SLVT share                           12.9 %
   clock insertion core_clk SS          204.6 to 235.5 ps (limit 266.7)
   ==================================== =====================

The drop is below the share of release 1.1 (2.23 % VDD, 2.39 % VSS), so
the grid below M9 is unchanged. The worst node of both releases lies at
x = 128 um, y = 81 um, in the knot channel between K0.2 and K0.3, at the
pins of K0.2.

One own check failed: the repeater of pix_in_valid ended 26.9 um from its
pin, against 20 um allowed, after the repairs that follow the clock tree.
The repeaters are now kept out of those repairs and of legalization
(flow/post_cts.tcl).

3. Hold buffers
===============

.. table:: Hold buffers by class, against release 1.1

   ============== ============ ============
   Class          1.1          2.0 (r28)
   ============== ============ ============
   functional     1,093        786
   crossings      413          362
   input ports    150          210
   macro inputs   82           62
   scan links     32           41
   scan ports     21           18
   total          1,783        1,479
   ============== ============ ============

Of the 786 functional buffers, 381 sit in the blend's pixel delay chain,
83 in its beat delay chain and 88 between pixel_1 and pixel_2 of the front
end. These are register-to-register shifts with no logic between them,
each stage on its own gated clock, so the skew between two gate outputs
is the whole hold margin. The new copies add 91 (bank sums into the east
strip), 43 and 13 (knot words into edge 7), 22 (weights) and 19 (phase
weights).
