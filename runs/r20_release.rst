=====================================================
Run r20: first candidate of release 1.0, clean clone
=====================================================

This candidate was replaced by run r23 after its hand-off port arc check
failed (section 4 below, fixed in run r22).

1. Run
======

Commit 5b43775 was cloned into an empty folder beside the project, with an
empty build folder, and ``make signoff SIGNOFF_ARGS=--record`` was run,
followed by ``make handoff`` and ``make handoff-selftest``. The sign-off took
12 min 41 s on eight threads and the hand-off 1 min 53 s. The layout equals
that of run r19 (same worst paths, same hold buffers by class), because the
commits between them change no input of the flow.

::

   SIGNOFF PASS dcu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  vt_mix  6151 of 36057 cells SLVT, 17.1 % (limit 25 %)
   PASS  floorplan
   PASS  bank_map verilator: 2816 macro rows, K1.2 row 238 and G2 row 43 written
   PASS  scan_shift  16 chains, 711 shifts on 6_final.v
   PASS  xcheck_netlist  nine control outputs known in 737 core cycles of 6_final.v
   signoff: the command and every own check passed

The record check is not applicable in a run that records. The figures were
written to runs/signoff.csv and the lines of the run to signoff/reports.

2. Figures
==========

The worst slack of each mode and corner is given below in ps.

.. table:: Slack by mode and corner, run r20

   ====== ====== ======= ======
   Mode   Corner Setup   Hold
   ====== ====== ======= ======
   func   SS     +19.4   +20.8
   func   TT     +196.9  +11.6
   func   FF     +255.9  +6.0
   shift  SS     +5652.5 +20.8
   shift  TT     +5741.1 +11.6
   shift  FF     +5792.3 +6.0
   ====== ====== ======= ======

The other figures that the README quotes are listed below.

.. table:: Figures of run r20

   ============================== ===================================
   Figure                         Value
   ============================== ===================================
   die                            186.624 x 125.820 um, 23,481 um2
   core, utilization              182.304 x 121.500 um, 56.09 %
   cells placed, cell area        36,057, 5,497.1 um2
   hold buffers                   1,796
   SLVT share                     17.1 %
   power over the pixel stream    63.0 mW, macros 34.6 mW (estimate)
   static drop                    2.43 % VDD, 1.88 % VSS (estimate)
   core_clk skew, SS and FF       51.5 and 35.7 ps
   DRC, LVS, router violations    0 beyond stock, pass, 0
   throughput, latency            1,045 Mpx/s, 15 cycles
   ============================== ===================================

3. Worst paths
==============

``make worst-paths`` gives the five worst setup paths at SS, all on the
front end's log2 stage (edge 0 to 1), from u_frontend.beat[28] to
u_frontend.log_distance[0], [1], [3], [7] and [6] at +19.4 to +20.8 ps. The
five worst hold paths at FF are from axi_arvalid to
u_axi_slave.read_ready (+5.6 ps), a scan link in the weight generator
(+7.3 ps), axi_awaddr[8] to u_axi_slave.low_address[8] (+7.4 ps), a scan
link in the K1.2 read register (+7.9 ps) and axi_wdata[12] to
u_axi_slave.low_data[12] (+7.9 ps).

4. Hand-off
===========

Every view was written and read back. The table gives each check's line.

::

   PASS  handoff/gds  top cell dcu, 186.624 x 125.820 um, 11 fakeram_256x64 (empty cell), 190 cells
   PASS  handoff/lef  186.624 x 125.820 um, 268 signal pins, VDD and VSS on M9, obstructions on LVTN LVTP M1 M2 M3 M4 M5 M6 M7 M8 SLVTN SLVTP
   PASS  handoff/views  outline 186.624 x 125.820 um in LEF, DEF and GDS, 270 pins with equal names and 288 equal shapes on M4 M5 M9
   PASS  handoff/netlist  36068 instances, 11 macros, 4847 scan flops, 32 scan ports connected
   PASS  handoff/spef     0 loaded nets unannotated, 112 dangling drivers left out
   PASS  handoff/sdc      dcu_func.sdc read, self-contained, every name found
   PASS  handoff/sdc      dcu_shift.sdc read, self-contained, every name found
   PASS  handoff/ports    268 ports, 256 with a timed path
   PASS  handoff/liberty_SS  cell dcu, 268 pins, 403 arcs of timed paths, insertion axi_clk 235.4, core_clk 231.6 ps, 0.63 V 100 C
   PASS  handoff/liberty_TT  cell dcu, 268 pins, 403 arcs of timed paths, insertion axi_clk 174.0, core_clk 171.9 ps, 0.70 V 25 C
   PASS  handoff/liberty_FF  cell dcu, 268 pins, 403 arcs of timed paths, insertion axi_clk 137.9, core_clk 138.6 ps, 0.77 V 0 C
   PASS  handoff/port_arcs  16 hold arcs of dcu_FF.lib within 1.5 ps of the block's report
   FAIL  handoff/port_arcs  scan_in[6] rise: model -71.6 ps, block -84.2 ps, +12.5 ps beyond 1.5
   FAIL  handoff/port_arcs  scan_in[6] fall: model -76.0 ps, block -89.0 ps, +13.0 ps beyond 1.5

The setup arcs of the SS model against the block's own report at SS are
listed below in ps. The worst input and output of each interface are taken
by query.

.. table:: Setup arcs of the SS model against the block, run r20

   ============ ============== ====== ====== ====== ====== ======
   Interface    Port           Side   Budget Block  Model  Diff
   ============ ============== ====== ====== ====== ====== ======
   pixel input  pix_in_valid   input  360    102.3  102.3  +0.0
   pixel input  pix_in_ready   output 360    483.5  483.9  +0.4
   pixel output pix_out_ready  input  410    100.1  100.1  +0.0
   pixel output pix_out_valid  output 410    504.6  505.0  +0.3
   AXI4-Lite    axi_awaddr[13] input  900    202.9  203.0  +0.1
   AXI4-Lite    axi_awready    output 900    513.7  513.6  -0.1
   scan         scan_in[6]     input  364    -84.2  -71.6  +12.5
   scan         scan_out[11]   output 364    601.2  601.6  +0.3
   ============ ============== ====== ====== ====== ====== ======

The figures are rising edges. The model of scan_in[6] is 12.5 ps more
pessimistic than the block's report (13.0 ps falling), so the check fails
and ``make handoff`` stops there without writing the manifest. The error
is on the safe side for setup, and the hold arcs at FF agree within
0.2 ps. scan_in[6] drives an INVx1 about 100 um away in the middle band and
then the head of chain 6 in the K1.3 channel, which the scan re-stitch after
the clock tree placed there. Run r21 kept every input port buffer at its
port through the repairs (147 of them), but scan_in[6] has none, and the
difference grew to 21.6 ps, so that change was dropped. A timing run of
the block with the port driven by an ideal 58 ps transition, as the model is
written, in place of the BUFx4 driver of the constraints, gave 139.1 ps from
the pin to the SI pin against 125.6 ps with the driver, 13.5 ps apart. The
INVx1 at the end of the 100 um port net switches 11.9 ps later under the
ideal ramp. The difference is therefore the long port net, which a pin
model cannot carry, and a buffer at each scan input port after the
re-stitch is the fix that follows. Because ``make handoff`` fails, ``make handoff-selftest`` did not run
on this layout. It last ran on the layout of run r17a, where every one of
its 15 faulty views was caught.

5. Not checked
==============

The macro has a typical view only, so its timing, its power and the drop
are estimates. The chip-level use of the timing models was not tried
beyond the port comparison above.
