==========================================
Run r23: release 1.0 from a clean clone
==========================================

1. Run
======

Commit 3915007 was cloned into an empty folder beside the project, with an
empty build folder, and ``make signoff SIGNOFF_ARGS=--record`` was run,
followed by ``make handoff`` and ``make handoff-selftest``, then
``make worst-paths``, ``make hold-classes``, ``make pin-table RUN=r23`` and
``make readme-picture``. The sign-off took 14 min 5 s on eight threads, the
hand-off and its self-test 2 min 52 s. The layout equals that of run r22
(same slack, power, drop and cell count), because the only commit between
them changes a check and no input of the flow.

::

   SIGNOFF PASS dcu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  vt_mix  6824 of 36356 cells SLVT, 18.8 % (limit 25 %)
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

.. table:: Slack by mode and corner, run r23

   ====== ====== ======= ======
   Mode   Corner Setup   Hold
   ====== ====== ======= ======
   func   SS     +20.6   +22.9
   func   TT     +194.2  +12.7
   func   FF     +255.3  +7.4
   shift  SS     +5700.6 +22.9
   shift  TT     +5772.9 +12.7
   shift  FF     +5809.7 +7.4
   ====== ====== ======= ======

The other figures that the README quotes are listed below.

.. table:: Figures of run r23

   ============================== ===================================
   Figure                         Value
   ============================== ===================================
   die                            186.624 x 125.820 um, 23,481 um2
   core, utilization              182.304 x 121.500 um, 56.09 %
   cells placed, cell area        36,356, 5,526.7 um2
   hold buffers                   1,783
   SLVT share                     18.8 %
   power over the pixel stream    63.2 mW, macros 34.6 mW (estimate)
   static drop                    2.23 % VDD, 2.39 % VSS (estimate)
   core_clk skew, SS and FF       51.5 and 34.7 ps
   DRC, LVS, router violations    0 beyond stock, pass, 0
   throughput, latency            1,045 Mpx/s, 15 cycles
   ============================== ===================================

The placed design was timed on the flow's estimates at SS in mode func,
with the flow's constraints read afresh on the saved databases: -193.3 ps
(TNS -9,228 ps) after global placement and -134.1 ps (TNS -7,073 ps) after
repair and legalization. The aim is -45 ps, so this stays open.

3. Worst paths
==============

``make worst-paths`` gives the five worst setup paths at SS, all on the
front end's log2 stage, from u_frontend.beat[28] to
u_frontend.log_distance[2], [8], [3], [7] and [6] at +20.6 to +27.9 ps. The
five worst hold paths at FF are a link of the output queue's scan chain
into pix_out_data[32] (+7.4 ps), a scan link in the weight generator
(+7.5 ps), axi_wdata[5] to u_axi_slave.high_data[5] (+7.8 ps), a scan link
in the K1.3 read register (+7.8 ps) and axi_awaddr[5] to
u_axi_slave.low_address[5] (+8.2 ps).

Hold buffers by class (``make hold-classes``): scan links 33, scan ports
26, macro inputs 68, crossings 413, functional 1,093, input ports 150,
output ports 0, none without a class.

4. Hand-off
===========

Every view was written and read back, and the manifest was written.

::

   PASS  handoff/gds  top cell dcu, 186.624 x 125.820 um, 11 fakeram_256x64 (empty cell), 192 cells
   PASS  handoff/lef  186.624 x 125.820 um, 268 signal pins, VDD and VSS on M9, obstructions on LVTN LVTP M1 M2 M3 M4 M5 M6 M7 M8 SLVTN SLVTP
   PASS  handoff/views  outline 186.624 x 125.820 um in LEF, DEF and GDS, 270 pins with equal names and 288 equal shapes on M4 M5 M9
   PASS  handoff/netlist  36367 instances, 11 macros, 4847 scan flops, 32 scan ports connected
   PASS  handoff/spef     0 loaded nets unannotated, 170 dangling drivers left out
   PASS  handoff/sdc      dcu_func.sdc read, self-contained, every name found
   PASS  handoff/sdc      dcu_shift.sdc read, self-contained, every name found
   PASS  handoff/ports    268 ports, 256 with a timed path
   PASS  handoff/liberty_SS  cell dcu, 268 pins, 403 arcs of timed paths, insertion axi_clk 235.2, core_clk 231.5 ps, 0.63 V 100 C
   PASS  handoff/liberty_TT  cell dcu, 268 pins, 403 arcs of timed paths, insertion axi_clk 173.9, core_clk 171.7 ps, 0.70 V 25 C
   PASS  handoff/liberty_FF  cell dcu, 268 pins, 403 arcs of timed paths, insertion axi_clk 137.7, core_clk 138.2 ps, 0.77 V 0 C
   PASS  handoff/port_arcs  16 setup arcs of dcu_SS.lib within 1.5 ps of the block's report
   PASS  handoff/port_arcs  16 hold arcs of dcu_FF.lib within 1.5 ps of the block's report
   handoff-selftest: 15 checks failed on their faulty views, as they must

The setup arcs of the SS model against the block's own report at SS, for
the worst input and output of each interface, taken by query, are listed
below in ps (rising edges).

.. table:: Setup arcs of the SS model against the block, run r23

   ============ ============== ====== ====== ====== ====== ======
   Interface    Port           Side   Budget Block  Model  Diff
   ============ ============== ====== ====== ====== ====== ======
   pixel input  pix_in_valid   input  360    109.6  109.5  -0.1
   pixel input  pix_in_ready   output 360    495.1  495.6  +0.4
   pixel output pix_out_ready  input  410    92.4   92.6   +0.2
   pixel output pix_out_valid  output 410    517.3  517.3  +0.0
   AXI4-Lite    axi_awaddr[15] input  900    197.5  197.7  +0.1
   AXI4-Lite    axi_awready    output 900    515.4  515.3  -0.0
   scan         scan_in[6]     input  364    -22.5  -21.9  +0.6
   scan         scan_out[3]    output 364    559.6  559.9  +0.3
   ============ ============== ====== ====== ====== ====== ======

The hold arcs of the FF model agree with the block within 0.2 ps. The
self-test caught each of its 15 faulty views: a LEF without a pin, LEF and
GDS outlines 1 um off, a pin moved by 0.144 um, a GDS pin shape removed, a
dropped setup arc, an SS view labelled FF, setup arcs 10 ps late,
clock-to-output tables 5 % early, an SDC name that matches nothing, an SDC
that reads another file, a netlist without a macro, a cut scan output and
a SPEF without a net.

5. Not checked
==============

The macro has a typical view only, so its timing, its power and the drop
are estimates. The chip-level use of the timing models was not tried
beyond the port comparison above.
