=============================
Run r05: sign-off at K = 14
=============================

1. Run
======

make signoff was run in a clean copy of the working tree, with an empty
build folder, and with --record. It rebuilt the platform, synthesis, every
layout stage and the ECO, ran the sign-off command on the whole
configuration, and then the project's own checks. It took 10 min 39 s on 8
threads, of which the sign-off command took about 9 minutes.

::

   SIGNOFF PASS dcu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  vt_mix  7360 of 40335 cells SLVT, 18.2 % (limit 25 %)
   PASS  crossing/slow                core_clk 255.1 ps, axi_clk 264.5 ps, apart -9.4 (limit 20.0)
   PASS  macro_lead/slow              11 macros clocked 29.6 to 49.0 ps ahead of their input registers (limits 20 to 60)
   PASS xcheck
   signoff: the command and every own check passed

The record check had no row before this run. Its figures are in
runs/signoff.csv.

2. Figures
==========

The sign-off figures of the routed layout are listed below. Timing is in mode
func; mode shift has the same hold and over 5.6 ns of setup.

=======================================  ==========================
Figure                                   Value
=======================================  ==========================
Setup slack, SS / TT / FF                +19.4 / +194.4 / +251.9 ps
Hold slack, SS / TT / FF                 +15.6 / +12.7 / +9.2 ps
Worst setup path                         u_weight_gen rest_4 to rest_cube_5
Clock latency, core_clk / axi_clk, SS    257.2 / 263.1 ps
Clock skew, port register skew           54.1 ps, 23.5 ps
Clock pin slew, TT                       36.5 ps
Router violations, DRC, LVS              0, 0, pass
Standard-cell area, placed cells         5,874 um2, 40,335
Hold buffers                             5,109
Power, test=workload, TT                 48.9 mW
Macro power, 11 macros                   34.0 mW
Static drop, VDD / VSS                   1.21 % / 1.25 %
Throughput, latency (testbench)          1,045 Mpx/s, 15 cycles
=======================================  ==========================

3. Stage times
==============

Each stage of the layout flow took the wall time below in the clean run.

=====================================  ==========
Stage                                  Time
=====================================  ==========
Floorplan, macros, taps, grid          4 s
Global placement (two passes)          12 s
Resize, legalization                   4 s
Clock trees, macro clocks, repair      23 s
Global route with repair               5 s
Detailed route, filler cells           4 s
Clock trim ECO                         6 s
Final report and GDS merge             8 s
=====================================  ==========

The stock flow and the saving of a DEF after each stage add about a minute
to these.

4. Caveats
==========

The macro's Liberty view is typical only, so its timing carries a 10 %
derate, and its power (3.09 mW each, no more added) and the drop rest on
that view and are estimates. The flow's own drop analysis in the final
report, with default activity at the slow corner, reads 7.5 %. Sign-off
reads 1.2 % at the workload's activity, fed over the M9 pins, and only the
latter is judged. ASAP7 has no antenna rules and the platform no metal fill
rules, so only filler cells were added. The scan shift simulation was not
part of this run.
