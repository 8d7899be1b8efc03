======================
Saumur-DCU ECO plan
======================

Revision 1.1 adds one control bit, CONTROL[1] SKIP_FLAGGED, and the revision
code 0x02 in ID. It is built into the routed layout of release 1.0 as a
functional ECO, so that the released floorplan, pins, clock trees and
routing stay as they were signed off. The behaviour is given in the
interface and register manual, revision 1.1, sections 4.2 and 6, and the
cut of the new bit in the design specification, revision 1.1, section 5.1.

Sections 1 to 5 describe release 1.1 as it was built, at commit 37f37d9,
with the scripts of that commit. Revision 2.0 folds the four patches into
the sources, which then equal the patched copy file for file (run r26). The
patches and the sign-off excerpts of run r25 stand in runs/revision_1_1 as
the record of that ECO. Section 6 gives the metal-only changes: the spares
and revision ties of the 3.0 layout, on which the next change is made, and
the change of revision 2.2 on the layout of release 2.1 as it was built.
Revision 3.0 folds the 2.2 patches into the sources (run r56), and they
stand in runs/revision_2_2 with that change's sign-off configuration, the
digest of the 2.1 layout and the sign-off excerpts of run r55. Section 6.5
gives revision 4.2, the table lock made on the layout of release 4.1,
whose patches stand in eco/. The scripts carry the names of flow/eco.mk.

1. Form of the change
=====================

The released sources are not edited. Every change of revision 1.1 is a
patch in eco/, applied by make to a copy of the sources in the build
folder.

.. table:: Patches of revision 1.1

   ============ ================================================================
   Patch        Contents
   ============ ================================================================
   rtl.patch    CONTROL[1] in the AXI slave, its ungated copy in the front end,
                the pixel's enable at edge 1, ID 0x44435502
   doc.patch    interface and register manual and design specification,
                revision 1.1
   model.patch  reference model and its test of SKIP_FLAGGED
   tb.patch     testbench model and the tests of revision 1.1
   ============ ================================================================

``make signoff`` first rebuilds and signs off the 1.0 layout (configuration
dcu) exactly as released. It then synthesizes the patched copy with the
released synthesis script, builds the ECO layout from the routed 1.0
database and signs it off as configuration dcu_eco.

2. RTL form
===========

The new bit is written so that the patch needs few cells and no new clock
gate. The AXI slave holds SKIP_FLAGGED beside ENABLE, with the same write
enable, strobe and reset. The front end samples it into one ungated
register on every core edge (skip_sample) and applies it at edge 1, where
the pixel's enable bit is formed as ENABLE and not (SKIP_FLAGGED and flags
bit 0). ENABLE is captured at edge 0 on the gated stage clock. A copy of
the new bit captured the same way would need a gated register that the
layout does not have, and equivalence compares registers with their clocks
and enables. The specification, section 5.1, shows that both forms give a
pixel the value at its acceptance.

3. Patch derivation
===================

No tool computes a functional patch, so flow/eco_patch.py derives it from
three netlists: the released synthesized netlist, the synthesized netlist of
the patched RTL and the released final netlist.

1. Endpoints. Register data inputs, clock-gate enables, macro inputs and
   output ports of the two synthesized netlists are compared by simulation
   of 2^20 random patterns, with registers, macros and ports as shared
   inputs. Synthesis restructures logic well away from the change, so
   structure alone cannot be compared. An endpoint whose values differ, or
   that is new, is changed. Every endpoint of the released netlist must
   still exist, and only register inputs may change. This step is a search,
   not a proof. A register read of one address is taken in only a handful
   of those patterns, and a register write of one address in almost none,
   so a change that shows only on a register write can be missed here. The
   proof is sign-off's equivalence check of the ECO netlist against the
   synthesized netlist of the patched RTL, which fails on any endpoint that
   this step misses.
2. Cones. The fan-in of each changed endpoint in the new netlist is built
   into the layout from its leaves. A net of the layout with the same values
   over 2^18 patterns, each value taken in at least 64 of them, is proposed
   for a net of the new netlist. It is taken only where both cones are equal
   for every value of their leaves, by exhaustive simulation over at most
   24 leaves, because nets that agree on every random pattern can still
   differ on a register write (run r24). A larger cone, or a net with no
   proposal, is built by copying its gate with its master from the new
   netlist. Input port nets and clock nets are never taken.
3. Freed cells. Gates of the released layout that drive nothing after the
   rewiring are freed. A copied gate takes a freed cell of the same master
   where there is one, the nearest to its place, and the rest are removed.
4. New registers. A new register becomes the SDFH scan twin of its
   synthesized flip-flop under the same name. Its clock and scan enable
   come from the nearest existing register that the new netlist clocks from
   the same net, so that it joins an ungated branch of the right tree, and
   it enters that register's scan chain right after it.

The result is patch.tcl, a list of odb edits, patch.txt, the record of the
patch, and the scan chain list with the new flip-flops. The equivalence
check of sign-off then proves the ECO netlist equal, register by register,
to the synthesized netlist of the patched RTL, so a fault of the derivation
cannot pass unseen.

4. Layout stage
===============

flow/eco_apply.tcl starts from the routed and filled 1.0 database and saves
its result as the filled stage of the ECO's own flow folder. Finishing,
extraction and the GDS then run as for the released layout.

1. The fill cells are removed, an incremental global route is opened, and
   every placed cell is locked.
2. The patch is applied. A new cell starts at the mean of the existing pins
   that it connects to, and the legalizer moves only new cells.
3. Hold is repaired on the new paths only: the data inputs of the rewired
   and new registers and the scan inputs that the new flip-flops drive.
   Each endpoint under 5 ps of hold slack at the fast corner, with the
   placement's wire estimate, gets a BUFx2 in front of it, for up to six
   rounds. The crossing from axi_clk to core_clk carries 28 ps of hold
   uncertainty (8 ps and the 20 ps between the clock pins).
4. The wires of every net whose pins changed are removed, the incremental
   global route is closed, and detailed routing completes those nets. The
   router may also move neighbouring wires, which sign-off counts as
   nets_rerouted.
5. Fill is placed again, and the stage fails if a cell of the released
   layout moved.

5. Sign-off of the ECO
======================

Configuration dcu_eco includes locked limits equal to those of dcu. Its
design, bench, synthesized netlist and macro model are those of the
patched copy, and its layout is the ECO layout. Its frozen table starts
from the routed 1.0 database and keeps ports, pins, pin order, outline,
placement and the clock tree. The cells that the patch removes and the
flip-flops that it adds to the clock tree are listed as exceptions, each
with its reason.

.. table:: Targets of the ECO

   ============== ====================================================
   Figure         Target
   ============== ====================================================
   cells_moved    0
   cells_resized  at most 10
   cells_removed  at most 10, the replaced cells, listed
   cells_added    at most 60, hold buffers included
   nets_rerouted  reported
   ============== ====================================================

Every limit of the specification holds for the ECO layout in both modes at
every corner, as for release 1.0.

6. Metal-only changes
=====================

From release 2.1 the layout carries spare cells and the revision code's
tie pairs, so that a small change can be made in the wiring alone, with
every cell and fill cell left where it stands. Release 3.0 lays them out
again on its own floorplan, and a later change is made on the 3.0 layout.

6.1 Spare cells
---------------

The spares are placed after the repair behind the clock tree, so neither
the tree nor the repair sees them. Every spare cell's name starts with
``spare_``, followed by the group and the cell's kind (for example
``spare_3_2_nand2_1``). Each group holds the cells below, all LVT, with
every input on the group's TIELO (net ``spare_*_low``) and every output
open.

.. table:: Cells of one spare group

   ========================= ======= ======================================
   Cell                      Count   Note
   ========================= ======= ======================================
   NAND2x1, NOR2x1           2 each
   INVx1, BUFx2              1 each  the buffer also serves a hold repair
   AO21x1, OA21x2            1 each
   XOR2x1, AO22x1            1 each  AO22 stands in for a multiplexer
   SDFHx1                    1       clock, scan and data inputs tied low
   TIELOx1                   1       the group's tie
   ========================= ======= ======================================

Revision 1.1 added 11 gates, 2 flip-flops and a hold buffer in one corner of
the block, which two neighbouring groups hold. Every logic cell must have a
group within 20 um, so the core is cut into tiles of at most 20 um x
sqrt(2) = 28.3 um a side. On the 3.0 core (171.5 x 115.6 um) that gives
7 x 5 tiles of 24.5 x 23.1 um whose points lie within 16.8 um of their
middle. A group stands at the logic cell nearest to the middle of its
tile's logic. A placement region that no tile's group reaches gets a group
among its own cells, and a logic cell still farther than 19 um from every
group gets one of its own, which leaves 1 um for legalization. A group
inside a placement region joins its group. The 3.0 layout holds 34 groups,
374 spare gates and flip-flops with their 34 ties, 1.0 % of the logic
cells (run r73). The final floorplan check holds every logic cell within
20 um of a group and, since 3.0, within 20 um of a spare of each master
left: the farthest logic cell lies 18.4 um from a group and at most
19.6 um from a spare of any master (AO21x1). A change that takes spares
lists them in its record (section 6.4), and the check then judges the
spares left, so that a master taken out of reach fails it.

Gates and ties are kept under dont_touch. The flops are not, because the
tree builder stops at a flip-flop under dont_touch, and their clock is tied
so that they are no sinks of a tree. The scan scripts and the project's
checks that count flip-flops leave out exactly the flops that carry the
prefix and whose clock pin is on a net driven by a tie cell alone. Any
other flip-flop without a clock still fails them.

6.2 Revision code
-----------------

Each bit of ID[7:0] is driven by one of two tie cells,
``u_axi_slave.u_revision.g_bit[N].u_high`` (TIEHI) and ``.u_low``
(TIELO), which stand abutting beside the read multiplexer cell of the bit
and are fixed there. The tie of the bit's value drives it, and the other
is open. A new revision moves the wire of each changed bit to the partner,
within 2 um, on the lowest layers. The tie-pair check of the final layout
(``make tie-pairs``) finds every bit on the tie of its value in the RTL,
with its partner open beside it.

6.3 Making the change
---------------------

A metal-only change takes its gates from the groups nearest to the logic
that it changes. Each input of a taken gate is moved from the tie net to
its signal, and each unused input stays tied. A taken flip-flop gets its
clock from a leaf net of an ungated branch of its clock's tree, as the
flip-flops of revision 1.1 did, its scan enable from the scan_en tree, and
a place in the scan chain of that branch, and the chain list of the hand-off
changes with it. The change is a patch in eco/ with its own sign-off
configuration, as in section 5, and only the routing of the touched nets is
redone.

Its frozen table starts from the final DEF of the release and holds the
items below. The clock tree and the netlist are not held, since a taken
flip-flop joins the tree and taken gates change their connections.

.. table:: Frozen table of a metal-only change

   ============ ===============================================================
   Entry        Held
   ============ ===============================================================
   keep         base_layers (every cell and fill cell in its place), placement,
                ports, pins, pin_order, outline
   layers       the metal and via layers that the change does not use, with
                their wires, vias and fill
   except       none: the taken spares keep their masters and places
   ============ ===============================================================

The figures cells_added, cells_removed, cells_resized and cells_moved must
then be 0, and nets_rerouted is reported.

A change on release 4.1 starts from its committed digest,
signoff/released/dcu_4_1_layout.json, written by flow/layout_digest.py
from the layout of run r78 (``make layout-digest`` compares a rebuild with
it); the digest of 3.0 stands at its commit, 2a0aaec. Its ``make signoff``
rebuilds and signs off the 4.1 layout, holds it to that digest, and only
then builds and signs off the change under its own configuration, as
revision 2.2 did (section 6.4); the configuration of 2.2 in
runs/revision_2_2 is the pattern. The targets of flow/eco.mk take the
patches from eco/. Revision 4.2 is the first change made this way on the
4.1 layout (section 6.5).

6.4 Revision 2.2 as built
-------------------------

Revision 2.2 is the first change made this way. ``make signoff`` rebuilds
and signs off the 2.1 layout as configuration dcu, compares it with the
committed digest of the released layout (signoff/released), and only then
builds and signs off the change as configuration dcu_eco. The digest holds
every instance with its master, place and orientation, fill included, and
the flattened geometry of each GDS layer, written by flow/layout_digest.py
from the layout of run r53. A rebuilt layout with one filler moved by one
site stops ``make signoff`` before dcu_eco (run r54).

The patch is derived by flow/eco_patch.py in the steps below.

1. Endpoints. The changed endpoints are found as in section 3, by random
   patterns on the two synthesized netlists. Where the patched RTL takes
   the other tie of a revision bit, the two tie outputs swap nets, so the
   bit's loads keep their net. An endpoint that the swap alone gives its
   new function (axi_rdata[0]) keeps its cone. That cone is too wide to be
   compared for every leaf value, so this rests on the random patterns,
   and sign-off's equivalence check is the proof.
2. Cones. Each cone is built from existing nets where they carry its
   function (section 3). The kit's Liberty functions are sums of products,
   so each copied gate is taken in the factored form that its name gives
   (AO332 is three ANDs into an OR), checked against its Liberty function
   for every input value. Every group of two or more terms of an AND or OR
   is then looked for among the layout's nets, in either polarity, and
   taken where both cones are equal for every value of their leaves. This
   finds the released function inside the new one: the pixel's enable
   becomes the released enable net ANDed with one new term.
3. Mapping. The expressions are covered by the spare masters. AND2 and OR2
   have no spare of their own and take an AO21, OA21 or AO22 with an input
   left on the tie or two inputs joined. Each root is checked against its
   cone for every value of its leaves, and each gate goes to the nearest
   free spare of a master that forms it.
4. Flops. The clock leaf is chosen first, among the ungated leaf nets of
   the reference register's tree, where the reference is the nearest
   register that the new netlist clocks alike and feeds from the same
   clocks (skip_flagged for CONTROL[2], skip_sample for its sample). A leaf
   is judged by its mean arrival at SS and FF against the reference's, and
   by the new clock wire and the distance from the spare flop to its logic
   (0.3 ps and 0.1 ps a um). The flop enters the chain directly after the
   register of that leaf nearest to it, takes that register's scan enable
   net, and the link that fed the register's successor.
5. Budget. Before any buffer is taken, the spare BUFx2s nearest to the new
   crossing register's data input (four) and to each new scan link (two
   each) are kept for hold. No buffer serves logic.

flow/eco_apply.tcl applies the patch to the routed 2.1 database. It clears
dont_touch on each taken spare, and on each tie net for the edit, and
restores it on the tie nets, so the spares left keep it. A net wired on M1
to M4 alone is routed again as a whole. A net wired above M4 keeps its
wiring and may only gain pins, and a branch is routed from each new pin to
the nearest of its old pins. The router moves regular wires of other nets,
fixed ones too, so flow/eco_route.tcl reads the patched DEF in a session of
its own, makes every other net special with its shapes copied one to one,
and routes on M2 to M4 only. A branched net's own wiring is out of its
session, so each such net gets a session of its own after the others.
flow/eco_splice.py puts the routed entries into the patched DEF, adding a
branch to its net's released wiring, and refuses any wiring above M4 or
V3. The result is the ECO's 6_1_fill, finished, extracted and streamed as
the released layout was.

Hold of every endpoint that the change feeds is read at FF in both modes
on the flow's extraction (flow/eco_hold.tcl). An endpoint under 10 ps (the
7 ps that the released layout keeps and about 3 ps between the flow and
sign-off) gets buffers of its budget, about 15 ps each, and the stage runs
again, three passes at most. Timing, hold and slew of the new paths are
then judged on sign-off's parasitics (``make eco-paths``).

The frozen table of signoff/dcu_eco.toml starts from the 2.1 final DEF of
the same run, which the digest holds to the released one, and keeps
base_layers, placement, ports, pins, pin order, outline and layers M5 to M9
and V4 to V8. The taken spares keep their masters and places, so no kept
item changes for them, and they need no exception: the command refuses an
exception that matches no change (run r54). The figures cells_added,
cells_removed, cells_resized and cells_moved are held to 0.

6.5 Revision 4.2 as built
-------------------------

Revision 4.2 adds CONTROL[3] TABLE_LOCK and ID 0x44435504 to dcu in metal
on the 4.1 layout (design specification of the patched copy, section 11).
Its patches are eco/rtl.patch, doc.patch, model.patch and tb.patch, and
signoff/dcu_eco.toml is its sign-off configuration. ``make signoff``
rebuilds the 4.1 layout, compares it with signoff/released/dcu_4_1_layout.json
and stops before the change where they differ, signs off dcu, and then
builds and signs off the change.

The derivation of section 6.4 is kept, with four additions.

1. Named endpoints. eco/endpoints.txt lists the endpoints that the change
   alters, each an instance and pin of the synthesized netlist of the
   patched RTL, before the patch is derived. Every listed endpoint is
   rebuilt, and the derivation stops on a changed endpoint that the list
   leaves out. A refused commit needs a gathered low half whose address
   matches the write, so half of the search's patterns draw the gathered
   address equal to axi_awaddr (the list's ``equal`` line). With
   axi_bresp[0] left out of the list, the search found it and the
   derivation stopped (run r79).
2. One gate on the released net. An endpoint whose new function equals its
   released net D while the new register is 0 becomes one gate on D, the
   register and one existing net X (or two, joined by one more gate): an
   OA21 on the register's QN for D and X, an AO21 for D or X, an AO22 for
   the register selecting X. X is sought among every net of the layout,
   rare ones included, and the form is taken only where z3 proves it
   equal to the new cone. Five of the six rewired endpoints of 4.2 take
   this form.
3. Wide cones. A cone of more than 24 leaves, which exhaustive simulation
   cannot compare, goes to z3 as SMT-LIB. Only an unsat answer counts as
   equal, so a time-out or a missing solver leaves the match untaken.
4. Shared gates. A gate of one master on the same inputs is made once for
   every root that asks for it.

The RTL patch is written so that the lock gates each released function
with one term: a refused commit also clears table_request, which is clear
then already, since the slave takes no write while a word is in flight.

The layout stage is that of section 6.4. A net with wiring above M4 keeps
it and gains a branch; a branch that ends on a pin of its net's released
wiring no longer repeats that pin's via, which the next routing session
reported as a cut short. No hold buffer of the budget was needed. The
hand-off of the change (``make eco-handoff``, which ``make handoff`` of dcu
runs while eco/ holds a change) writes the views of the ECO layout with
their read-back checks and self-test, the pin comparison, the chain list,
the bank map, the GDS layers that changed against the 4.1 digest, and the
digest of the 4.2 layout for a later change.

