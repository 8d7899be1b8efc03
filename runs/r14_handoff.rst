==================================================
Run r14: hand-off views of the r09 layout, read back
==================================================

1. Run
======

The hand-off views were built from the final layout of run r09 (commit
b955fd2, outline 1.366 : 1) by ``make handoff`` at commit 08d0486, and
every check was then run on faulty copies by ``make handoff-selftest``.
Both ran from an empty hand-off folder, with two sessions of two threads,
in 2 min 48 s. Neither
target runs the layout flow, and a second ``make handoff`` ran no tool.
The sign-off command was not run, since no layout changed.

The views will be built again on the redesigned floorplan. Every check
finds the outline, pins, ports and reference registers, and the ports that
it compares, in the views and the DEF themselves.

2. Views and checks
===================

Each view was read back by its own check. The table gives the PASS line of
each, as the manifest lists it.

==============  ======================  =====================================================================
View            Check                   Result
==============  ======================  =====================================================================
dcu.gds         check_gds.py            top cell dcu, 178.416 x 131.760 um, 11 fakeram_256x64 (empty cell)
dcu.lef         check_lef.tcl           178.416 x 131.760 um, 268 signal pins, VDD and VSS on M9
LEF, GDS, DEF   check_views_agree.py    outline equal in all three, 270 pins, 284 equal shapes on M4 M5 M9
dcu.v           check_netlist.tcl       40,346 instances, 11 macros, 4,847 scan flops, 32 scan ports connected
dcu.spef        check_netlist.tcl       0 loaded nets unannotated, 154 dangling drivers left out
dcu_func.sdc    check_netlist.tcl       self-contained, every name found
dcu_shift.sdc   check_netlist.tcl       self-contained, every name found
dcu_SS.lib      check_liberty.tcl       268 pins, 403 arcs of timed paths, insertion 259.5 and 240.4 ps
dcu_TT.lib      check_liberty.tcl       268 pins, 403 arcs of timed paths, insertion 191.8 and 182.4 ps
dcu_FF.lib      check_liberty.tcl       268 pins, 403 arcs of timed paths, insertion 151.7 and 148.9 ps
dcu_SS.lib      check_port_models.tcl   16 setup arcs within 1.5 ps of the block's report
dcu_FF.lib      check_port_models.tcl   16 hold arcs within 1.5 ps of the block's report
==============  ======================  =====================================================================

The insertion figures are the midpoints of each model's clock tree delays
of axi_clk and core_clk. The Liberty check requires them to lie nearest the
block's own mean register arrival at the same corner (264.4 and 254.1 ps
at SS, 194.0 and 189.3 ps at TT, 151.8 and 151.5 ps at FF). The GDS holds
the eleven macros as empty cells, because the kit has no layout of
fakeram_256x64, so the macro's GDS must be merged at chip level.

3. Timing models
================

3.1 Sessions
------------

Each corner's view was already written by a session of its own that reads
only that corner's libraries, and this was kept. The FF session's log reads
ten FF libraries and the macro's typical view, and no SS or TT library.

::

   read platform/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib
   read platform/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz
   read platform/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_FF_nldm_211120.lib.gz

The views' SDC is the hand-off func SDC without its set_driving_cell lines,
and its make rule now fails if any such line is left.

3.2 Faults found and their fixes
--------------------------------

The first comparison of the r09 models with the block's own report found
the clock-to-output arcs 22 to 28 ps early at SS and the early ones 10 to
12 ps late at FF. A chip timer would have seen about 5 % more margin on
every output than the block was closed to, for setup and for hold. Models
written with late derates of 1.0, 1.05 and 1.2 in the SDC gave the same
clock-to-output tables, while their setup arcs moved, so the model writer
takes the derates into the checks only. flow/derate_outputs.tcl now scales
the clock-to-output delay tables by the SDC's late derate, and the early
tables (those with an sdf_cond) by its early derate. It stops if cells and
wires have different derates, since an arc is then not scaled as a whole.

The rise setup arc of pix_in_valid came out 5.5 ps above the block's
report at every slew, and the fall hold arc of pix_out_ready 2.0 ps. The
router's timer takes inputs of one gate that carry one signal as switching
together, while the block's report takes them one by one. The view sessions
now time them one by one (tools/hooks/view_settings.tcl).

A chip timer with ideal clocks takes the model's clock tree delay off its
clock-to-output arcs (177 ps in place of 460 ps on pix_in_ready of the r09
model). The
comparison therefore runs with propagated clocks, and the integration notes
require them.

The table gives, for the worst input and output of each interface, the
larger difference of the two edges between the model and the block's
report, in ps, before and after the two fixes. A negative setup difference
and a positive hold difference on an output are margin that the chip would
see and the block does not have.

=============  ======  ============  ===========  ===========  ==========
Interface      Side    Setup before  Setup after  Hold before  Hold after
=============  ======  ============  ===========  ===========  ==========
pixel input    input   +5.5          +0.5         -0.3         -0.3
pixel input    output  -22.6         +0.7         +12.0        +0.3
pixel output   input   +0.9          +0.9         +2.0         -0.6
pixel output   output  -27.0         +0.6         +11.3        +0.3
AXI4-Lite      input   +0.8          +0.1         0.0          0.0
AXI4-Lite      output  -25.8         +0.6         +10.7        -0.2
scan           input   -0.1          -0.1         0.0          0.0
scan           output  -27.9         +0.4         +10.2        -0.1
=============  ======  ============  ===========  ===========  ==========

3.3 Models against the block's report
-------------------------------------

The block was timed on dcu.v and dcu.spef with the hand-off func SDC, port
drivers and derates included, with one corner's libraries loaded. For the
worst input and output of each interface, the block's figure is the setup
or hold requirement at the pin, taken from the clock pin after its port
driver, or the arrival at the output after that driver, without clock
uncertainty. The model's figure is what a chip timer (OpenSTA) reads from
the model at the same pin slews, clock slew and load, with a propagated
clock. The limit is 1.5 ps. The table gives setup at SS in ps.

================  ======  ====  ======  =====  =====  =====  ====
Port              Side    Edge  Budget  Slack  Block  Model  Diff
================  ======  ====  ======  =====  =====  =====  ====
pix_in_valid      input   rise  360     178.0  68.7   69.2   +0.4
pix_in_valid      input   fall  360     201.8  45.3   45.8   +0.5
pix_in_ready      output  rise  360     307.9  483.1  483.6  +0.5
pix_in_ready      output  fall  360     303.4  487.6  488.3  +0.7
pix_out_ready     input   rise  410     101.0  94.5   95.3   +0.7
pix_out_ready     input   fall  410     82.8   113.2  114.1  +0.9
pix_out_data[21]  output  rise  410     165.1  576.0  576.5  +0.5
pix_out_data[21]  output  fall  410     171.2  569.9  570.6  +0.6
axi_awaddr[13]    input   rise  900     319.7  261.8  262.0  +0.1
axi_awaddr[13]    input   fall  900     313.9  267.8  267.9  +0.1
axi_awready       output  rise  900     601.8  540.6  540.6  -0.1
axi_awready       output  fall  900     607.8  534.7  535.4  +0.6
scan_in[11]       input   rise  364     274.4  -27.6  -27.7  -0.1
scan_in[11]       input   fall  364     268.4  -21.4  -21.5  -0.1
scan_out[2]       output  rise  364     197.1  590.4  590.8  +0.4
scan_out[2]       output  fall  364     192.4  595.0  595.5  +0.4
================  ======  ====  ======  =====  =====  =====  ====

The same comparison for hold at FF is given below in ps. Every hold budget
is 0 ps.

================  ======  ====  =====  =====  =====  ====
Port              Side    Edge  Slack  Block  Model  Diff
================  ======  ====  =====  =====  =====  ====
pix_in_data[16]   input   rise  30.1   107.7  107.4  -0.3
pix_in_data[16]   input   fall  21.9   115.7  115.4  -0.3
pix_in_ready      output  rise  73.1   224.4  224.7  +0.3
pix_in_ready      output  fall  73.4   224.8  225.0  +0.3
pix_out_ready     input   rise  55.1   82.9   82.5   -0.4
pix_out_ready     input   fall  47.8   90.1   89.6   -0.6
pix_out_data[6]   output  rise  58.4   209.8  210.1  +0.3
pix_out_data[6]   output  fall  58.9   210.2  210.5  +0.3
axi_wdata[9]      input   rise  21.2   115.8  115.8  0.0
axi_wdata[9]      input   fall  10.2   126.8  126.8  0.0
axi_rdata[25]     output  rise  51.6   203.8  203.7  0.0
axi_rdata[25]     output  fall  51.4   203.6  203.4  -0.2
scan_in[15]       input   rise  21.8   115.2  115.2  0.0
scan_in[15]       input   fall  15.3   121.6  121.6  0.0
scan_out[15]      output  rise  43.7   195.9  195.8  -0.1
scan_out[15]      output  fall  42.9   195.1  195.0  0.0
================  ======  ====  =====  =====  =====  ====

4. Faulty views
===============

Each check was run on a copy of its view with one fault, and each failed
with a line that names the fault. The table gives the fault and the
check's FAIL line.

=======================  =========================================  ==============================================================
Check                    Fault                                      FAIL line
=======================  =========================================  ==============================================================
check_lef.tcl            pin axi_araddr[0] removed                  1 ports without a pin: {axi_araddr[0]}
check_lef.tcl            LEF height 131.76 um made 132.76 um        size 178.416 x 132.76 um, die 178.416 x 131.76 um
check_gds.py             boundary shape 1 um above the outline      outline 178.416 x 132.760 um, die 178.416 x 131.760 um
check_views_agree.py     LEF height 131.76 um made 132.76 um        LEF size 178.416 x 132.76 um, DEF die 178.416 x 131.76 um
check_views_agree.py     pin axi_araddr[0] moved 0.144 um in LEF    1 pins with other shapes in LEF and DEF: axi_araddr[0]
check_views_agree.py     one pin shape removed from the GDS         1 DEF pin shapes missing from the GDS
check_liberty.tcl        setup arc of axi_arvalid removed           1 arcs of timed block paths missing: axi_arvalid:setup_rising
check_liberty.tcl        SS view labelled FF, with FF voltage       clock insertion of axi_clk is 259.5 ps, nearest the SS arrival
check_port_models.tcl    every setup arc 10 ps later                pix_in_valid rise: model 79.2 ps, block 68.7 ps
check_port_models.tcl    FF early clock-to-output 5 % later         pix_in_ready rise: model 235.9 ps, block 224.4 ps
check_netlist.tcl        pix_in_valid written one letter short      Warning 366: port 'pix_in_vali' not found
check_netlist.tcl        a source line in the SDC                   sdc_outside.sdc reaches outside itself on lines 23
check_netlist.tcl        one fakeram_256x64 instance removed        10 fakeram_256x64 instances, expected 11
check_netlist.tcl        driver of scan_out[0] cut                  1 scan ports not connected to a cell: {scan_out[0]}
check_netlist.tcl        parasitics of one loaded net removed       1 loaded nets without parasitics
=======================  =========================================  ==============================================================

Before this run the Liberty check counted only clock arcs against outputs,
so a dropped setup arc passed it, and a slow view labelled fast passed on
its voltage and temperature. The SPEF check allowed five loaded nets
without parasitics, and now allows none. An unreadable model in the port
check first stopped with Liberty warnings and no FAIL line, and the
self-test did not count it. Both Liberty checks now fail on any warning of
the Liberty reader.

5. Not checked
==============

The following was not run or not compared.

- Setup was compared at SS and hold at FF, for the worst input and output
  of each interface. Other ports, the TT model and the minimum period and
  pulse width arcs were checked for presence only.
- The clock-to-output tables are scaled by the design-wide derate. An output
  path through a macro would lack the macro's extra 5 %, and none of the
  compared paths has one. Arcs through a macro rest on its typical Liberty
  view and are estimates at SS and FF.
- The model gives rst_core_n and rst_axi_n a setup arc to their clock, with
  the clock's insertion, in place of the block's one-period bound without
  clock latency. It was not compared.
- The clock tree delays of the models carry no derate.
- The LEF obstructions were checked per layer only, not against the routing.
- The sign-off command and the layout flow were not run.
