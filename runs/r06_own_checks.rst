================================
Run r06: own checks on bad input
================================

1. Checks
=========

make signoff runs the project's own checks after the sign-off command. Each
was run once on an input made to break it, and once on an input that it
cannot read, and failed both times. The table lists the inputs and what the
check printed.

=======================  ======================================  ===================================================================
Check                    Bad input                               Output
=======================  ======================================  ===================================================================
vt-mix                   final netlist with every _L cell        FAIL  vt_mix  36190 of 36190 cells SLVT, 100.0 % (limit 25 %)
                         renamed to _SL
vt-mix                   a netlist that does not exist           FAIL  vt_mix  /nonexist is missing or empty
no-256x128               a netlist with one fakeram_256x128      FAIL /tmp/x/bad/bad.v: 1 instances of fakeram_256x128
no-256x128               a netlist that does not exist           FAIL /tmp/x/bad/none.v: missing or empty
floorplan (1_synth)      CORE_AREA widened to 2.16 ... 200.016   FAIL  utilization            47.95 % of the core (target 56 % within 1)
floorplan (6_final)      MAX_ROUTING_LAYER = M9                  FAIL  routing_layers         signals on M2 to M9
floorplan (6_final)      pix_out_valid moved to the north edge   FAIL  pin_sides              1 pins, such as {pix_out_valid (north, x 80.0)}
floorplan                a stage that was not saved              Error: check_floorplan.tcl, 10 ORD-0007
clock-tree               axi_clk delay chain bypassed            FAIL  crossing/slow          core_clk 225.7 ps, axi_clk 68.5 ps, apart 157.1
clock-tree               a database that does not exist          Error: check_clock_tree.tcl, 9 ORD-0007
=======================  ======================================  ===================================================================

The broken databases were made from the K = 12 final layout by a scratch
script that moved one pin and reconnected the axi_clk tree to its port, and
were deleted afterwards.

2. Limits
=========

The clock check holds each tree's skew at the register clock pins to a tenth
of the core period (90.9 ps) and its insertion to a third of it (303 ps) at
both corners. The crossing registers of the two trees may part by the 20 ps
that the constraints allow between the two clock pins, and each macro is
clocked 20 to 60 ps ahead of the registers that drive its inputs. The SDC
sets no slew limit on clock paths, so no clock slew check of the project's
own is needed.
