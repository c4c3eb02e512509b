=============================================
R13: whole sign-off run with the new channels
=============================================

A fresh clone of commit e48037c, with an empty build folder, ran ``make
signoff`` with the sign-off command's ``--record`` added (8 flow threads,
``-j 4``), in 71 minutes. It rebuilt synthesis, the layout with the 13.08 um
pin channels of R12 through the hold ECO and the hand-off views, ran the
project's own checks and then the sign-off command. The routed DEF is byte for
byte that of R12's layout in the project's build (sha256 422fe146b5e3d72c).

The command's verdict::

    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

With ``--record`` the record check writes the figures and compares none, so
this run is the recording run; the next run without it compares its figures
with these. Five of the 17 figures moved from R10's: setup and hold slack
by more than the record check's 2%, the rest by under 1%.

=======================  ===========  ===========
Figure                   R10          R13
=======================  ===========  ===========
Setup slack              +73.8 ps     +69.4 ps
Hold slack               +12.3 ps     +12.8 ps
Cell area                9,449.7 um2  9,409.4 um2
Power                    54.08 mW     53.83 mW
Wire length              541,038 um   543,916 um
=======================  ===========  ===========

1. Figures
==========

The main figures of the run are listed below, from the sign-off command's
report unless a project check is named.

===============================  =======================  ======================
Figure                           Value                    Limit
===============================  =======================  ======================
Setup slack, func, SS            +69.4 ps                 0
Hold slack, FF                   +12.8 ps                 0
Clock latency, SS                265.2 ps                 380 ps
Clock skew                       35.4 ps                  60 ps
Port skew                        16.5 ps
Clock-pin slew                   25.1 ps                  60 ps
Power, workload                  53.8 mW
Macro power                      28.1 mW
Clock power                      4.7 mW
Leakage power                    2.2 mW
Static IR drop, VDD              1.11% (7.77 mV)          3%
Static IR drop, VSS              0.86% (6.02 mV)          3%
DRC markers judged               0 (69 of 345 windows)    0
Router violations                0                        0
Global-route overflow (flow)     0 gcell edges            0
Lines and branches covered       100% and 100%            90%
Mutants caught                   100% and 100%            85% and 70%
Synthesized cells                50,708
Placed cells                     60,960
Utilization                      65.7%
Die area                         33,254.5 um2             33,255 um2 (goal)
===============================  =======================  ======================

The project's own checks passed in the same run: the hand-off views'
read-back, the floorplan and placed-layout check (macro array 95.182 by
174.480 um), the withdrawn-shape check, the flow check (no overflowing gcell
edge, no pending row), the bump-source check, equivalence with unknowns
strict, the scan shift simulation (16 chains, 1,396 edges, no errors), the
four-state reset simulation, the SLVT share (0.00% of 60,960 cells) and the
clock tree at five corners and modes. The clock check gave, in mode func:

=========  ==========  ===========  ==========  ==========
Corner     Min (ps)    Mean (ps)    Max (ps)    Skew (ps)
=========  ==========  ===========  ==========  ==========
Slow       266.8       283.4        303.8       37.0
Typical    195.6       213.9        233.2       37.5
Fast       155.7       175.0        193.6       37.9
=========  ==========  ===========  ==========  ==========

2. What went unchecked
======================

The DRC deck ran on 69 of the die's 345 windows, as the command draws them.
The macro's figures rest on its typical-only view. The record check compared
nothing in this run, by design of ``--record``.
