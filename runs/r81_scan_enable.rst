=======================================================================
Runs r81 and r82: scan_en timed in mode shift
=======================================================================

1. Before the change
====================

Mode shift held scan_en at 1 by case analysis, as mode func holds it at 0,
so no path from scan_en was timed at sign-off and its 40 % input budget
constrained nothing. Trial r81-t1 rebuilt the 4.1 layout of dcu in the
project's build folder at eight threads (equal to its digest) and ran
``signoff --only slack,clocks,electrical`` with the released mode files.
Sign-off's timing facts of mode shift held no path that starts at scan_en
at any corner (0 of 12,833 setup endpoints at SS). The new own check,
``make scan-enable-paths`` (flow/scan_enable_paths.tcl), walks the repeater
tree of scan_en and asks for a timed path to each scan enable pin. On these
parasitics it failed at every corner:

::

   scan_en: 5937 scan enable pins (5827 scan flops, 110 clock gates) through 189 repeaters at SS
   FAIL  scan_en/setup/SS  5937 of 5937 scan enable pins have no timed setup path from scan_en, first {u_blend.g_pixel_delay[8].value[25]$_DFF_P_/SE} ...
   FAIL  scan_en/hold/SS  5937 of 5937 scan enable pins have no timed hold path from scan_en, first ...

2. The change
=============

Mode shift of dcu and dcu_m128 now holds scan_mode alone, so scan_en is
free. Its paths into the SE pins of the scan flip-flops and the clock gates
are timed at the 10 ns test clock with 4 ns outside the block, and the
capture paths into D are timed in the same mode. The comments of the flow
constraints now say what sign-off checks. Trial r81-t2 ran the timing
group of sign-off on the same layout with the new mode file: 8 of 8 checks
passed, sign-off's facts list 5,937 setup and 5,937 hold endpoints reached
from scan_en at each corner, and the own check passed.

.. table:: dcu 4.1, mode shift, before and after

   ================================= ================== ==================
   Item                              held at 1 (r81-t1) free (r81-t2)
   ================================= ================== ==================
   endpoints timed from scan_en      0                  5,937 at each corner
   shift setup, SS (worst path)      +5,643.8 ps        +4,749.6 ps
   shift hold, FF (worst path)       +8.5 ps            +8.5 ps
   scan_en setup, SS                 not timed          +4,749.6 ps
   scan_en hold, FF                  not timed          +26.4 ps
   make scan-enable-paths            FAIL at SS, TT, FF PASS
   ================================= ================== ==================

The worst shift setup is now the path from scan_en into the SE pin of the
gate of knot macro plane 1, bank 2, whose clock comes early. The worst
shift hold stays on the functional path from the gathered low half into
the table writer, which mode shift timed before too.

3. Run r81: the reset pins in capture
=====================================

Run r81, a clean ``make signoff`` of e27d18e in a fresh clone, stopped the
sign-off of dcu on the crossing check, which now follows the capture paths
of mode shift:

::

   FAIL  crossings    4 of 5 items passed, 147 s
           fail unlisted/shift: 296 crossings with no [[crossing]] entry: rst_axi_n (asynchronous) to u_reset_sync_axi.stage[0] (core_clk), rst_core_n (asynchronous) to u_table_writer.table_done (core_clk).
   SIGNOFF FAIL dcu (not signed off): 27 passed; failed: crossings

In scan_mode the reset synchronizers are bypassed, so each reset pin
reaches registers directly. With scan_en held at 1 the search had stopped
at the scan multiplexers and never saw it. Each configuration now lists
both pins for mode shift under scheme other, with the tester's rule that
holds them high through a pattern (integration notes, section 6); the
func entry is unchanged. ``signoff --only crossings`` on the same layout
then passed 6 of 6 items. Run r81 was stopped after the sign-off of dcu.

4. Run r82: sign-off of every level
===================================

Run r82 is a clean ``make signoff SIGNOFF_ARGS=--record``, ``make
handoff`` and ``make PRODUCT=dcu_m128 handoff`` of commit d00cd54 in a
fresh clone, with an empty build folder, on eight threads. It took
133 min 18 s, and the two hand-offs 17 min 41 s and 10 min 53 s.

::

   PASS  layout/digest  layout equal to dcu_4_1_layout.json (run r78, commit 99d31e0), 228 s
   SIGNOFF PASS dcu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: the command and every own check passed
   SIGNOFF PASS dcu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   signoff-eco: the command passed, own checks open: eco-floorplan-final (signoff/pending)
   PASS  layout/digest  layout equal to dcu_m128_4_0_layout.json (run r76, commit 3529c23), 204 s
   SIGNOFF PASS dcu_m128: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: the command passed, own checks open: clock-tree route-overflow (signoff/pending)

.. table:: Paths from scan_en in mode shift, sign-off's figures, run r82

   ========== ===== =========== =========== =========== ======== ======== ========
   Layout     Pins  Setup, SS   Setup, TT   Setup, FF   Hold, SS Hold, TT Hold, FF
   ========== ===== =========== =========== =========== ======== ======== ========
   dcu 4.1    5,937 +4,749.6 ps +5,100.9 ps +5,278.4 ps +69.4 ps +41.0 ps +26.4 ps
   dcu 4.2    5,938 +4,749.2 ps +5,099.5 ps +5,276.7 ps +69.5 ps +41.9 ps +26.5 ps
   dcu_m128   6,022 +4,481.9 ps +4,897.3 ps +5,099.1 ps +59.6 ps +33.6 ps +22.9 ps
   ========== ===== =========== =========== =========== ======== ======== ========

Every path from scan_en is met, so no ECO was needed and none was
written. The three layouts equal their digests, and the recorded figures
in runs/signoff.csv equal those of run r80 but two of each configuration:
exceptions from 8 to 7 (the case analysis on scan_en is gone) and timed
endpoints up by the scan enable pins (dcu 25,140 to 31,077). The own
check's slack figures are for reading only. On dcu they equal sign-off's
to 0.1 ps, on dcu_eco they differ by up to 2.0 ps and on dcu_m128 by up to
5.6 ps. On dcu_m128 the cause was read: the check's session takes another
register as the mean clock arrival at SS
(u_knot_store.g_plane[0].g_bank[1].word[24], against sign-off's
u_blend.g_pixel_delay[12].value[11]). On dcu_eco it was not read.

``make handoff`` built the views of the 4.2 layout. Every read-back check
passed, the self-test's 15 checks failed on their faulty views, the port
arcs lie within 1.5 ps, and its shift constraints hold scan_mode alone.
The 4.2 digest that it writes equals signoff/released/dcu_4_2_layout.json
but for the run and commit that it names. The hand-off of dcu_m128 passed
likewise.

The manifest that holds the design inputs of dcu_m128 in CI was rewritten
from 9a2740e, whose constraints and sign-off configuration differ from
release 4.0 only by this change. Its placed stage is still held to the 4.0
release run.

5. Not checked
==============

Sign-off takes the shift-mode crossing of the reset pins on its reason and
prints it as not verified, and no bench drives a reset pin in a capture
cycle. The tester's rule that holds the pins high through a pattern stands
in the integration notes alone. The cause of the check's 2.0 ps on dcu_eco
was not read, since the verdict rests on the paths and not on their slack.
