==================================================
Run r11: netlist simulations and hand-off read-back
==================================================

1. Scan shift and four-state runs
=================================

make signoff runs two simulations of the final netlist, with cell models
built from the kit's Liberty at run time. The scan shift run gives each of
the 16 chains its own pseudo-random stream for 711 shifts with scan_en and
scan_mode at 1 and both clocks at 10 ns, and checks each scan_out after
exactly its chain's length (310 or 311 flip-flops, 183 on chain 15) with the
chain's polarity. Chain 0 returns its stream direct and chains 1 to 15
inverted. The four-state run checks that the nine control outputs are known
in every core cycle after both resets have acted.

Each was run on inputs made to break it (scratch copies of the netlist,
deleted afterwards), and failed every time.

=======================================  ==================================================
Bad input                                Result
=======================================  ==================================================
two scan links of chain 3 swapped        chain of 211 flops against 311 listed, 100 flops
                                         on no scan_out path; 196 of 401 bits wrong
scan input of one flop on chain 7 cut    flop with no scan input net; 401 of 401 bits wrong
chain 15 left out of the chain list      FAIL with the missing chain named
chain 15 listed as core_clk              FAIL on the traced clock
no netlist                               FAIL, missing file
D pin of the axi_bresp[1] flop cut       bresp x0 reported, bench fails
simulator not run                        FAIL, the simulation did not run
=======================================  ==================================================

2. Hand-off views
=================

make handoff reads each view back: the GDS in KLayout (one top cell,
outline, 11 macros), the LEF in OpenROAD (size and pins), the netlist with
its SPEF and both SDC files in OpenSTA (0 loaded nets unannotated), and each
Liberty file (cell dcu, 268 pins, the corner's voltage and temperature).
A Liberty file cut to 300 kB stopped the target with a syntax error at line
8049. A LEF with one pin removed and a lower outline, a SPEF of half its
length and an SDC that names a missing pin each failed their check.
