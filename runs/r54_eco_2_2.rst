=====================================================
Run r54: the first metal-only layouts of revision 2.2
=====================================================

1. Runs
=======

Three ECO layouts of revision 2.2 were built from the routed 2.1 layout of
the working tree (equal to that of run r53 but for the header date) with
``make eco-layout`` and judged with ``signoff run signoff/dcu_eco.toml
--only logic,timing,layout`` (r54a to r54c) and ``--only decks`` (r54b).
The testbench patch was not in place, so bench, gate simulation, power and
drop were not judged here, and power and drop stopped on the 2.1 ID that the
bench model still expected. The patch was the same in every run: 5 changed
endpoints, 9 gates of the resynthesized netlist mapped onto 11 spare gates
and 2 spare flip-flops, and revision bit 0 moved to its TIEHI.

.. table:: Layouts of run r54

   ===== ============================== ============ ============ ==========================
   Run   Hold of the new crossing       Hold, FF     Frozen       Result
         (sign-off, FF)                 worst
   ===== ============================== ============ ============ ==========================
   r54a  -6.0 ps, no buffer             -6.0 ps      failed       frozen.except matched no
                                                                  change; hold missed
   r54b  +27.7 ps, 2 buffers            +3.4 ps      passed       timing, frozen, DRC and
                                                                  LVS pass
   r54c  +20.4 ps, 2 buffers in order   +3.4 ps      passed       timing and frozen pass
   ===== ============================== ============ ============ ==========================

2. Findings
===========

Hold. Without buffers the new crossing (CONTROL[2] into saturated_sample,
axi_clk to core_clk with 28 ps of uncertainty) read -3.1 ps on the flow's
extraction and -6.0 ps at sign-off (r54a), so the gap between the two is
about 3 ps here too. The loop of flow/eco_hold.tcl first took four buffers
with an estimate of 8 ps a buffer, which gave +74 ps, and was set to 15 ps
a buffer. Two buffers were then taken (9.9 ps after the first, under the
10 ps aim). In r54b the second buffer went between the first and the flop,
and the data ran from x = 37.0 to 26.7, back to 38.6 and to 26.1 um. In
r54c a new buffer goes at the driver's end of those already there, and the
budget is ordered from the input outwards, so the path runs one way.

Frozen table. With ``except = ["spare_*"]`` the command failed its item
``listed``: "1 frozen.except names that match no change: spare_*". The
taken spares keep their masters and places, so base_layers and placement
do not change for them, and the table has no exception since r54b. Every
kept item then read 0 changes, M5 to M9 and V4 to V8 included, with
cells_added, cells_removed, cells_resized and cells_moved at 0 and 41 nets
rerouted.

Hand-off. The first ``make handoff`` of the ECO layout stopped in its
self-test: the SPEF fault removed the first loaded net of the SPEF, which in
the ECO layout is the port net axi_araddr[10], and the netlist check then
crashed on the port object instead of failing. The check now finds a
port's net by its name.

Checks seen to fail. ``make signoff SIGNOFF_ARGS="--only lock"`` with a
digest written from the 2.1 layout with FILLER_0_1559 moved by one site
(54 dbu) signed off dcu and then stopped before dcu_eco:

::

   FAIL  layout/instances  90860 instances (90860 in the digest), 1 differ
         FILLER_0_1559: FILLERxp5_ASAP7_75t_L PLACED 86346 2160 N, in the digest FILLERxp5_ASAP7_75t_L PLACED 86400 2160 N
   FAIL  layout/digest  layout differs from bad_digest.json (run scratch, commit none), 123 s
   signoff: the rebuilt 2.1 layout differs from the released one, dcu_eco not signed off

The final floorplan check on the ECO layout, with spare_1_4_ao21 left out of
the record of taken spares, failed:

::

   FAIL  spare_cells            {spare_1_4_ao21 has no dont_touch} {spare_1_4_ao21 drives eco_06796_n4}

3. Review
=========

A fresh review of the patches and of layout r54b gave the findings V1 to
V14 of the design review (section 7). Those fixed before the release run:
the integration notes and the specification's chain figures (V1), the hold
budget lookup of names with brackets (V3, seen to take spare_3_4_buf for
low_address[3]/SI with a 20 ps aim in a scratch run), the reach of each
spare master reported (V4), the dont_touch flags kept through the DEF
(V5, 742 cells and 266 nets after the change against 755 and 266), the
registers beside the change read for hold (V7, 73 of them, worst 6.8 ps on
the flow's extraction), ``make eco-paths`` as a judged check (V8), the
record of taken spares written after the hold loop and held to the layout
(V9), a chain end refused as a neighbour (V11), and the buffer order
(V12).

Sign-off's DRC deck runs on 50 of the die's 247 windows in a draw. On
layout r54c, which run r55 rebuilt byte for byte, two more draws passed
(``signoff run signoff/dcu_eco.toml --only drc --seed 2``, then 3), 0
markers beyond the stock ones in each. The windows that no draw took stay
unchecked by the deck (V2).
