=====================================================
Run r56: revision 2.2 folded into the sources
=====================================================

1. Fold
=======

The four patches of revision 2.2 (RTL, documents, model and testbench)
were applied unchanged to rtl/, doc/, model/ and tb/ with ``patch -p1``.
They now stand in runs/revision_2_2/ as the record of the metal-only
change, beside its sign-off configuration, the digest of the 2.1 layout
and the sign-off excerpts of run r55. The targets that applied them to a
copy or built on the 2.1 layout were taken out: the copy's function run in
``make test``, the layout digest comparison and the ECO layout's sign-off
in ``make signoff``, and the ECO hand-off with its changed-mask list. The
metal-only scripts stay for the next change, which starts from the 3.0
layout. ``make signoff`` now signs off dcu alone and ``make handoff``
builds the views of the dcu layout.

The folded sources were compared with the patched copy that
``make eco-source`` builds from the parent commit (d7720b8, whose rtl/,
tb/, model/, tests/ and sim/ equal those of release 2.2, a855bef). rtl/,
tb/, model/, doc/, tests/ and sim/ are equal file for file (``diff -r``),
and so are design.json and the spare rule. The locked limits were taken
in with the die goal of 21,100 um2, and the lock check passes:

.. code-block:: text

   pass files: 0 of 12 locked files are missing or changed
   pass pending: 0 pending rows are not on the locked list
   LOCK PASS

2. Function at 800 ps
=====================

The function run of ``make test`` (lock, design, bench, coverage, mutants)
and the model tests ran on the folded sources before any layout change,
in 6 min 32 s on 8 threads.

.. table:: Function of the folded sources

   ============ ==============================================================
   Check        Result
   ============ ==============================================================
   lock         3 of 3 items passed
   design       14 of 14 items passed
   bench        16 of 16 items passed, 1,187 Mpx/s, latency 17 cycles
   coverage     100 % of 353 lines, 100 % of 174 branches
   mutants      29 of 30 caught, control 20 of 20
   model        24 tests passed
   ============ ==============================================================

The survivor is the one of earlier releases, a carry bit of the
log-amplitude product tree stuck at 1 (front end, line 207), which changes
only bit 0 of a sum that the window position drops.

3. Not run
==========

The flow was not run on the fold, since the floorplan of 3.0 follows. The
sign-off of the 2.x layouts now stops at the lock check and at the die
goal, and their figures stand in runs r53 and r55.
