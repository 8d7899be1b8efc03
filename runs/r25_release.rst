==========================================
Run r25: release 1.1 from a clean clone
==========================================

1. Run
======

Commit bd1663d was cloned into an empty folder beside the project, with an
empty build folder, and ``make signoff SIGNOFF_ARGS=--record`` was run,
followed by ``make handoff``. The sign-off rebuilt the 1.0 layout and
signed it off (configuration dcu), synthesized the patched copy, derived
the patch, built the ECO layout and signed it off (configuration dcu_eco).
It took 43 min 42 s on eight threads, of which a CI run of the same commit
shared the machine for about 13 minutes. The hand-off took 5 min 32 s.

::

   SIGNOFF PASS dcu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: the command and every own check passed
   SIGNOFF PASS dcu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  vt_mix  6824 of 36362 cells SLVT, 18.8 % (limit 25 %)
   PASS  floorplan
   PASS  scan_chains  16 chains hold all 4849 flops, each chain in one clock domain
   PASS  scan_shift  16 chains, 712 shifts on 6_final.v
   PASS  xcheck_netlist  nine control outputs known in 737 core cycles of 6_final.v
   signoff-eco: the command and every own check passed

The 1.0 layout came out as in run r23: every figure that dcu records in
runs/signoff.csv was written again with the same value. The patch equals
that of run r24 line for line, and so do the ECO layout's figures. The
record check is not applicable in a run that records. The figures were
written to runs/signoff.csv, and the lines of both configurations, with
an excerpt of the ECO's report.json, stand in runs/revision_1_1
(dcu_signoff_r25.txt, dcu_eco_signoff_r25.txt and
dcu_eco_report_excerpt.json).

2. ECO layout
=============

The worst slack of each mode and corner of the ECO layout is given below
in ps, with that of the 1.0 layout in the same run.

.. table:: Slack by mode and corner, run r25

   ====== ====== ============ ============ ========== ==========
   Mode   Corner Setup, 1.1   Setup, 1.0   Hold, 1.1  Hold, 1.0
   ====== ====== ============ ============ ========== ==========
   func   SS     +20.4        +20.6        +22.0      +22.9
   func   TT     +194.7       +194.2       +12.9      +12.7
   func   FF     +255.2       +255.3       +7.4       +7.4
   shift  SS     +5,701.5     +5,700.6     +22.0      +22.9
   shift  TT     +5,772.4     +5,772.9     +12.9      +12.7
   shift  FF     +5,809.7     +5,809.7     +7.4       +7.4
   ====== ====== ============ ============ ========== ==========

The worst setup path is the front end's log2 stage in both layouts
(u_frontend.beat[28] to u_frontend.log_distance[2]). It lost 0.2 ps to the
rerouting of neighbouring nets. The worst hold paths at FF are those of
1.0 (axi_wdata[5] to u_axi_slave.high_data[5]).

.. table:: Frozen check and ECO figures, run r25

   ================ ==========================================================
   Item             Result
   ================ ==========================================================
   ports            0 changes
   pins             0 changes
   pin_order        0 changes
   outline          0 changes
   placement        8 changes (the removed cells, listed in the configuration)
   clock_tree       2 changes (the new flip-flops, listed)
   cells_added      14 (at most 60)
   cells_removed    8 (at most 10)
   cells_resized    0 (at most 10)
   cells_moved      0 (exactly 0)
   nets_rerouted    110
   ================ ==========================================================

The other figures of the ECO layout are listed below.

.. table:: Figures of the ECO layout, run r25

   ============================== ===================================
   Figure                         Value
   ============================== ===================================
   cells placed, cell area        36,362, 5,528.0 um2
   SLVT share                     18.8 %
   power over the pixel stream    63.2 mW, macros 34.6 mW (estimate)
   static drop                    2.23 % VDD, 2.39 % VSS (estimate)
   core_clk skew, SS and FF       51.5 and 34.7 ps
   DRC, LVS, router violations    0 beyond stock, pass, 0
   throughput, latency            1,045 Mpx/s, 15 cycles
   mutants, patched RTL           29 of 30, control 20 of 20
   coverage, patched RTL          100 % of lines and branches
   ============================== ===================================

The surviving mutant lies in the 1.0 logic of the front end
(dcu_frontend.sv line 203, a carry bit of the log-amplitude product stuck
at 1), which changes only bit 0 of the product, a bit that the window
position drops.

3. Hand-off
===========

``make handoff`` built every view from the ECO layout and read each back,
and its self-test caught all 15 faulty views. The LEF of 1.1 equals that of
1.0 byte for byte, and the pin table generated from the ECO layout's DEF
equals the one generated from the 1.0 DEF.

::

   PASS  handoff/gds  top cell dcu, 186.624 x 125.820 um, 11 fakeram_256x64 (empty cell), 192 cells
   PASS  handoff/lef  186.624 x 125.820 um, 268 signal pins, VDD and VSS on M9, obstructions on LVTN LVTP M1 M2 M3 M4 M5 M6 M7 M8 SLVTN SLVTP
   PASS  handoff/views  outline 186.624 x 125.820 um in LEF, DEF and GDS, 270 pins with equal names and 288 equal shapes on M4 M5 M9
   PASS  handoff/netlist  36373 instances, 11 macros, 4849 scan flops, 32 scan ports connected
   PASS  handoff/port_arcs  16 setup arcs of dcu_SS.lib within 1.5 ps of the block's report
   PASS  handoff/port_arcs  16 hold arcs of dcu_FF.lib within 1.5 ps of the block's report
   handoff-selftest: 15 checks failed on their faulty views, as they must
   PASS  lef_equal  the LEF of 1.1 equals that of 1.0
   PASS  pin_table_equal  the pin table of 1.1 equals that of 1.0

The setup arcs of the SS model agree with the block's report within
0.6 ps (scan_in[6], -22.4 ps in the block and -21.9 ps in the model) and
the hold arcs of the FF model within 0.2 ps. The README picture was drawn
from the ECO layout with ``make readme-picture BUILD_NAME=dcu_eco``.

4. Not run
==========

``make worst-paths`` and ``make hold-classes`` read the 1.0 layout and were
not run on the ECO layout. The placed timing of the 1.0 layout is that of
run r23, since the 1.0 layout is unchanged.
