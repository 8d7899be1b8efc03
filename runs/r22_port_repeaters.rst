==============================================
Run r22: a repeater beside every input pin
==============================================

1. Cause
========

In run r20 the SS timing model's setup arc of scan_in[6] was 12.5 ps more
pessimistic than the block's own report, so ``make handoff`` failed. The
final layout of r20 had four input ports without a repeater near the pin,
all of them scan inputs. The repairs had removed their port buffers, at
placement (scan_in[5]) and in the setup repair after the clock tree
(scan_in[6]), and the hold repair had put its buffers for scan_in[10] and
scan_in[11] next to the chain heads, 77 to 101 um from the pins.

.. table:: Input pins of run r20 without a repeater within 10 um

   =========== ============================== ========
   Port        First cell                     Distance
   =========== ============================== ========
   scan_in[5]  rebuffer3269 (INVx2, SLVT)     146.6 um
   scan_in[6]  rebuffer3271 (INVx1)           98.9 um
   scan_in[10] hold4583 (BUFx4)               100.5 um
   scan_in[11] hold4434 (BUFx4)               77.2 um
   =========== ============================== ========

The timing view drives a pin with an ideal ramp, whereas the block's report
drives it through the constraints' BUFx4 driving cell. Across 100 um of
wire the two differ, which a pin model cannot carry.

2. Change
=========

After the scan re-stitch and before the repair that follows the clock
tree, the hook puts a BUFx4 just inside the core at each input pin that
does not drive one repeater within 10 um, and marks every input port's own
net dont_touch, so that no later repair removes the repeater or buffers the
pin's wire. The repeater itself may still be resized. Clock ports are left
out. The final floorplan check has a new item, ``port_repeaters``: each
input pin with loads drives exactly one repeater within 20 um.

3. Result
=========

Commit 3915007 in the project's own build folder, from the clock tree on
(the earlier stages were unchanged). The hook added repeaters at the four
scan inputs above and kept 147 port buffers. Repair and legalization then
moved and resized two of them, so the final distances are about 3 um
for scan_in[10] and scan_in[11], 12.2 um for scan_in[5] (BUFx2) and
14.3 um for scan_in[6] (BUFx3).

::

   SIGNOFF PASS dcu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  handoff/port_arcs  16 setup arcs of dcu_SS.lib within 1.5 ps of the block's report
   PASS  handoff/port_arcs  16 hold arcs of dcu_FF.lib within 1.5 ps of the block's report
   handoff-selftest: 15 checks failed on their faulty views, as they must

scan_in[6] is still the worst scan input, and its model arc now agrees with
the block within 0.6 ps (rise -22.5 ps in the block, -21.9 ps in the model).
Setup slack at SS rose from +19.4 to +20.6 ps and hold at FF from +6.0 to
+7.4 ps. The static drop moved to 2.23 % VDD and 2.39 % VSS, at the same
spot (x = 128.3 um, y = 80.7 um).

The first run of the floorplan check held the repeater within 10 um and
failed on three pins (scan_in[5] 12.2 um, scan_in[6] 14.3 um and
pix_out_ready 10.1 um, whose port buffer lies 10 um in from the east pin).
Since the arc at 14.3 um agrees within 0.6 ps and the one at 100 um did not,
the check allows 20 um. With that limit it fails on the final layout of
run r20 (4 of 151 pins) and passes on this one.

4. Open
=======

The repeaters are placed by the legalizer after repair, so the distance is
not held by construction; the check catches a layout where it grows past
20 um.
