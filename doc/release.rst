==============================
Saumur-DCU release 1.0
==============================

1. Release
==========

Version 1.0 of ``dcu`` is the 3:2 layout of the design frozen at commit
af72274 (knot width 14). Its figures come from run r23, a clean
``make signoff``, ``make handoff`` and ``make handoff-selftest`` of commit
3915007 in a fresh clone. The release commit adds only documents, the run
records and the recorded figures to that commit, so ``make signoff`` at the
release commit rebuilds the same layout. The sign-off gave the lines below.

::

   SIGNOFF PASS dcu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: the command and every own check passed
   handoff-selftest: 15 checks failed on their faulty views, as they must

An earlier candidate of this release, from run r20 (commit 5b43775), was
signed off too, but one hand-off check failed on it: the SS model's setup
arc of scan_in[6] lay 12.5 ps off the block's own report, because the pin
reached its first cell through about 100 um of wire. The layout flow now
puts a repeater beside every input pin after the clock tree (run r22), and
this release replaces that candidate.

2. Views
========

``make handoff`` builds the views in build/handoff from the final layout,
reads each one back and writes a manifest with the size and hash of each
file. The table gives each view with its check and the result of run r23.

.. table:: Hand-off views and checks, run r23

   ================= ====================== ==============================================
   View              Check                  Result
   ================= ====================== ==============================================
   dcu.gds           GDS check              pass, 186.624 x 125.820 um, 11 empty macros
   dcu.lef           LEF check              pass, 268 signal pins, VDD and VSS on M9
   LEF, DEF, GDS     views agree            pass, outline, 270 pins and 288 shapes equal
   dcu.v             netlist check          pass, 11 macros, 4,847 scan flops, 32 ports
   dcu.spef          parasitics check       pass, every loaded net annotated
   dcu_func.sdc      constraints check      pass, self-contained, every name found
   dcu_shift.sdc     constraints check      pass, self-contained, every name found
   dcu_SS.lib        Liberty check          pass, 268 pins, 403 arcs
   dcu_TT.lib        Liberty check          pass, 268 pins, 403 arcs
   dcu_FF.lib        Liberty check          pass, 268 pins, 403 arcs
   dcu_SS.lib        setup arcs             pass, 16 arcs within 0.6 ps of the block
   dcu_FF.lib        hold arcs              pass, 16 arcs within 0.2 ps of the block
   all checks        self-test              15 faulty views, each caught
   ================= ====================== ==============================================

The kit has no layout of fakeram_256x64, so its eleven instances are empty
cells in dcu.gds, and the macro's GDS must be merged at chip level. The
integration notes give the outline, the pins, the clocks, the resets, the
scan chains and the power, and the bank map gives each knot's place.

3. Open items
=============

The following items are open in this release.

- The placed design before repair misses the aim of 5 % of the period
  (-45 ps): the flow's estimate at SS read -134.1 ps after repair and
  legalization at placement (run r23). Repair after the clock tree closes
  it.
- The static drop uses 80 % of the 3 % limit on VSS and 74 % on VDD, which
  leaves 0.61 % and 0.77 % for the chip's grid.
- The macro has a typical view only, so its timing, power and the drop are
  estimates.
- One equivalent mutant survives, and the equivalence step of CI does not
  decide a deep multiplier fault within its time limit.
- The repeaters beside the input pins are placed by the legalizer, so their
  distance to the pin (at most 14.3 um here) is held by the final floorplan
  check, not by construction.
