=====================================================
Run r26: revision 1.1 folded into the sources
=====================================================

1. Fold
=======

The four patches of revision 1.1 (RTL, documents, model and testbench)
were applied unchanged to rtl/, doc/, model/ and tb/ with ``patch -p1``.
They now stand in runs/revision_1_1/ as the record of the ECO, and the
targets that applied them to a copy (the copy's function run in
``make test``, the ECO layout and its sign-off in ``make signoff``, and the
hand-off comparison with release 1.0) were taken out of the Makefile. The
ECO scripts stay, and with eco/ empty ``make signoff`` signs off dcu alone.

The folded sources were compared with the patched copy that
``make eco-source`` builds from release 1.1 (commit 37f37d9). rtl/, tb/,
model/, doc/, tests/ and sim/ are equal, file for file (``diff -r``). The testbench files and
the bench data equal those of the locked release 1.1 bench byte for byte.

2. Function at 909 ps
=====================

The function run of ``make test`` (lock, design, bench, coverage, mutants)
and the model tests were run on the folded sources, before any change of
the period. It took 6 min 50 s on 8 threads.

.. table:: Function of the folded sources

   ============ ==============================================================
   Check        Result
   ============ ==============================================================
   lock         3 of 3 items passed
   design       14 of 14 items passed
   bench        16 of 16 items passed, 1,045 Mpx/s, latency 15 cycles
   coverage     100 % of 350 lines, 100 % of 166 branches
   mutants      29 of 30 caught, control 20 of 20
   model        20 tests passed
   ============ ==============================================================

The survivor is the one of release 1.1, a carry bit of the log-amplitude
product tree stuck at 1 (dcu_frontend.sv line 203), which changes only
bit 0, and the window position drops that bit.
