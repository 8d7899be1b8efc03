===============================================
Run r09: clean sign-off of the frozen design
===============================================

1. Run
======

``make signoff SIGNOFF_ARGS=--record`` was run in a fresh clone of commit
b955fd2 with an empty build folder. It rebuilt the platform, synthesis,
every layout stage and the clock ECO, ran the sign-off command on the whole
configuration, and then the project's own checks, the scan shift and the
four-state netlist simulations included.

::

   SIGNOFF PASS dcu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   FAIL  aspect                 1.366 : 1 (target 1.5 within 0.075)
   OPEN  floorplan: aspect listed in signoff/pending
   PASS  scan_shift  16 chains, 711 shifts on 6_final.v
   PASS  xcheck_netlist  nine control outputs known in 737 core cycles of 6_final.v

The lock check is not applicable in a clone that has no locked files beside
it. It passes in the project's own checkout. The recorded figures equal those
of run r05. signoff/reports holds the lines of this run and the figures of
its report.

2. Slack by mode and corner
===========================

The worst slack of each mode and corner is listed below in ps.

======  ======  =======  ======
Mode    Corner  Setup    Hold
======  ======  =======  ======
func    SS      +19.4    +15.6
func    TT      +194.4   +12.7
func    FF      +251.9   +9.2
shift   SS      +5661.4  +15.6
shift   TT      +5754.1  +12.7
shift   FF      +5807.2  +9.2
======  ======  =======  ======

3. Other figures
================

======================================  ==========================
Figure                                  Value
======================================  ==========================
Placed cells, standard-cell area        40,335, 5,874 um2
Synthesized cells, logic cells          32,454, 32,428
Router violations, DRC beyond stock     0, 0
Static drop                             1.25 % (8.7 mV)
Power, macro power                      48.9 mW, 34.0 mW
Clock latency, skew, port skew          263 ps, 54 ps, 23.5 ps
Clock pin slew, TT                      36.5 ps
Wire length, vias                       301,830 um, 359,869
======================================  ==========================

The whole run took 9 min 21 s on 8 threads. Nothing failed but the
outline aspect, which is open.
