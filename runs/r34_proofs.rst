=====================================================
Run r34: proofs of the surviving mutant and the queue
=====================================================

1. Surviving mutant of the log-amplitude product
================================================

The mutant check of the 2.0 release run (r32) left one survivor, number 3
of its list, in the carry-save tree of the front end's product of the log
distance and LOG_SCALE.

::

   3,all,survived,,"rtl/dcu_frontend.sv:203: u_frontend.g_product_level[1].g_csa[0].c[0] stuck at 1 in 'a ^ b ^ c',
   in the logic of u_frontend.g_product_level[2].g_csa[0].a (Yosys's $xor, pin B, bit 0 of 17)"

In the mutated netlist of that run the forced bit feeds the exclusive-or
alone, and the majority of the same adder still reads c.
``make proof-mutant`` builds exactly that mutant at run time: formal/mutant.py
copies rtl/dcu_frontend.sv, renames the module and forces c[0] to 1 in the
sum of group 0 at level 1 only, and it fails if the RTL no longer holds the
line it edits. The miter drives the front end and the copy from the same
inputs, all of them free, and asserts each of the eight outputs equal at
every step. The datapath registers have no reset, so both copies start
from one arbitrary state, each register and clock-gate latch equal to its
twin. The clocks are modelled as signals, so the four stage clock gates and
their latches are part of the proof. Every other module of ``dcu`` is the
same source in both designs and reads only these outputs of the front end,
so equal outputs of the front end give equal outputs of the design.

The proof ran on SBY with ABC's pdr, whose traces are checked again on
z3, and a limit of 1,200 s. It is unbounded. The lines below are those of
``make proofs`` at commit 6d1f083, which took 7 min 57 s for both.

::

   SBY  9:31:25 [proof_mutant] summary: Elapsed clock time [H:MM:SS (secs)]: 0:06:49 (409)
   SBY  9:31:25 [proof_mutant] summary: engine_0 (abc pdr) returned PASS
   SBY  9:31:25 [proof_mutant] DONE (PASS, rc=0)
   PASS  proof_mutant

The miter was also given two other bits of c, each forced to 1 in the
sum only. Bit 3 (``make proof-mutant MUTANT_BIT=3``) is a real fault, and
the proof failed on it with a trace in which the front end gives
amplitude_fraction 3,657 and the copy 3,656 (the sums 27,212 and 27,204
with a carry row of 2,048). Bit 1, run on the same miter in a scratch
folder, turned out to be equivalent as well: the sum's bit 1 at that adder
equals bit 1 of the product, so the change of 2 only inverts that bit,
which the window position also drops. The table gives the three runs.

.. table:: Mutant proofs

   ===================================== ======================== ========== ==================
   Input                                 Command                  Time       Result
   ===================================== ======================== ========== ==================
   c[0] stuck at 1, sign-off's survivor  make proof-mutant        409 s      PASS
   c[3] stuck at 1, real fault           make proof-mutant        353 s      FAIL, step 3
                                         MUTANT_BIT=3
   c[1] stuck at 1                       the same miter, scratch  497 s      PASS
   ===================================== ======================== ========== ==================

2. Output queue against release 1.1
===================================

``make proof-queue`` holds the reviewed queue of 2.0 (rtl/dcu_out_fifo.sv
with rtl/dcu_port_select.sv and the models in sim/ of the kept AND, AND-OR,
buffer, inverter and clock-gate cells) against the queue of release 1.1,
which git takes from commit 37f37d9 at run time. Both queues get the same
inputs, free in every cycle after the first (reset, port hold, scan enable,
push, data, accept, forced slot and pix_out_ready), start from one
power-up state and are in reset in the first cycle. At every step the
miter asserts pix_in_ready, pix_out_valid and pix_out_data equal, and the
2.0 queue's in_ready equal to the pix_in_ready of 1.1, which the 1.1 front
end read. Each register and latch of one queue is also asserted equal to
its twin, which makes the property inductive.

The proof ran on SBY with smtbmc on z3 by k-induction over 20 steps (ten
clock cycles), with a limit of 600 s. Induction passed, so the proof is
unbounded. pdr on the port assertions alone gave no answer within 1,500 s
and is not used. The lines below are those of ``make proof-queue`` at
commit d5942d1, where the twins became one condition.

::

   SBY  9:37:22 [proof_queue] summary: Elapsed clock time [H:MM:SS (secs)]: 0:01:16 (76)
   SBY  9:37:22 [proof_queue] summary: engine_0 (smtbmc z3) returned pass for basecase
   SBY  9:37:22 [proof_queue] summary: engine_0 (smtbmc z3) returned pass for induction
   SBY  9:37:22 [proof_queue] summary: successful proof by k-induction.
   PASS  proof_queue

The proof was run once by hand on a faulty copy of the 2.0 queue, in which
a pop no longer waits for the port hold (can_pop = head_valid). It failed
in the base case at step 4 on the twins, and a bounded run of the port
assertions alone failed at step 5 on pix_out_data.

3. Not covered
==============

Both proofs start the two designs from one power-up state. A start from two
different states was not proved. Both read the RTL and the cells'
simulation models, not a netlist, and neither runs in CI. ``make proofs``
runs both.
