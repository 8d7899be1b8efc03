===================================================
Run r29: own checks of 2.0 and their failing inputs
===================================================

1. Changes since run r28
========================

The layout of run r28 was built again from the clock tree on, with the
queue's port selects on three-term cells (design review, F1) and the input
pins' repeaters fixed in place before the repair after the tree. In run
r28 that repair had moved the repeater of pix_in_valid from 3.6 um to
28.7 um east of its pin, towards the output queue that the port also
feeds. Fixing the repeaters before they were legalized broke the placement
(DPL-0033 at global route), so they are now legalized first and fixed
afterwards.

.. table:: Own checks of the layout, runs r28 and r29

   ==================== ====================================== ======================================
   Check                Run r28                                Run r29
   ==================== ====================================== ======================================
   port_repeaters       fail, pix_in_valid at 26.9 um          pass, every input within 20 um
   port_levels          not run by make signoff                pass, pix_out_ready one level
   clock insertion, SS  204.6 to 235.5 ps                      222.0 to 256.9 ps (limit 266.7)
   utilization          58.6 % of the netlist                  60.5 % of the floorplan
   placed timing, SS    +18.2 ps after placement repair        +22.7 ps after placement repair
   ==================== ====================================== ======================================

2. Checks restated for 2.0, each on a bad input
===============================================

Each check whose limit changed with the period or with the fixed outline
was run on an input that it must refuse.

.. table:: Restated checks on bad inputs

   =================== ================================= =======================================================
   Check               Bad input                         Result
   =================== ================================= =======================================================
   clock insertion     the 1.1 layout, at 800 ps         FAIL insertion/core_clk/slow 218.1 to 275.4 ps (limit 266.7)
   outline             core widened by one 0.432 um step FAIL outline, core 184.896 against 184.464 um
   utilization         placement density set to 60 %     FAIL utilization 60.54 % of the core
   port_levels         the 1.1 layout                    FAIL pix_out_ready 5 levels to a queue clock gate
   pin_table_equal     scan_in[10] moved by one track    table differs from that of release 1.1
   pin_positions       scan_in[10] moved by one track    FAIL 1 moved of 268 signal pins
   =================== ================================= =======================================================

The port-level check reports the other pixel ports without judging them:
pix_in_valid meets the queue's credit register through six levels, and
pix_in_ready and pix_out_valid leave two levels behind the reset
synchronizer's port hold, as in release 1.x (five and two).
