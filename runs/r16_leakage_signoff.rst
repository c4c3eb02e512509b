================================================
R16: whole sign-off run of the leakage ECO
================================================

A fresh clone of commit e7a5d04, with an empty build folder and an empty
home, ran ``make signoff`` with the sign-off command's ``--record`` added (8
flow threads, ``-j 4``), in 86 minutes. It rebuilt synthesis, the base layout
through the hold ECO, the sign-off extraction of the base, the leakage ECO
(13 minutes), the hand-off views, the project's own checks, and then ran the
sign-off command on ``signoff/lpd_eco.toml``. The base's routed DEF is byte
for byte R13's (sha256 422fe146b5e3d72c), and the ECO's is 9ad2a42477950133.

The command's verdict::

    OPEN  goals        7 of 8 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN lpd_eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

The open item is the leakage goal, 2.0914 mW against at most 1.29, which
``signoff/pending`` lists with its cause (run R15). The goal of less than
53.8 mW in all passed with 52.891 mW. The frozen check passed all 27 items:
ports, pins, pin order, outline, placement, clock tree, logic and each layer
from V0 to Pad, with 47,603 cells resized and none added, removed or moved.

1. Figures
==========

The main figures of the run are listed below, from the sign-off command's
report unless a project check is named.

===============================  =======================  ======================
Figure                           Value                    Limit
===============================  =======================  ======================
Setup slack, func, SS            +35.6 ps                 0 (30 ps kept)
Hold slack, FF                   +12.5 ps                 0 (10 ps kept)
Clock latency, SS                265.0 ps                 380 ps
Clock skew                       35.5 ps                  60 ps
Port skew                        16.6 ps
Clock-pin slew                   24.8 ps                  60 ps
Power, workload                  52.89 mW                 under 53.8 mW (goal)
Leakage power                    2.091 mW                 1.29 mW (goal, missed)
Macro power                      28.14 mW
Clock power                      4.64 mW
Leakage at SS 100 C (own)        2.419 mW, -20.7%         -40% (missed)
Static IR drop, VDD              1.11% (7.76 mV)          3%
Static IR drop, VSS              0.85% (5.93 mV)          3%
DRC markers judged               0 (69 of 345 windows)    0
Router violations                0                        0
Lines and branches covered       100% and 100%            90%
Mutants caught                   100% and 100%            85% and 70%
Placed cells                     60,960 (47,603 RVT)
SLVT share (own)                 0.00%                    25%
===============================  =======================  ======================

The project's own checks passed in the same run: the hand-off views'
read-back, with the base's abstract and the ECO's equal but for the RVT
implant layers, the ECO stage's comparison of DEF and SPEF with the base's
(equal but for thresholds, and 15 nets whose resistors the extractor numbers
in another order at the same totals), the floorplan, withdrawn-shape, flow
and bump-source checks, equivalence of the ECO's netlist with unknowns
strict, the scan shift simulation (16 chains, 1,396 edges, no errors), the
four-state reset simulation, the SLVT share and the clock tree at five
corners and modes. The leakage check at SS 100 C missed its 40% and passed
as listed in ``signoff/pending``. The clock check gave, in mode func:

=========  ==========  ===========  ==========  ==========
Corner     Min (ps)    Mean (ps)    Max (ps)    Skew (ps)
=========  ==========  ===========  ==========  ==========
Slow       266.7       283.3        303.6       36.9
Typical    195.6       213.8        233.0       37.4
Fast       155.5       174.9        193.5       37.9
=========  ==========  ===========  ==========  ==========

The flow's own report of the ECO reads +33.0 ps of setup at the slow corner
and +12.7 ps of hold at the fast one, from its own extraction.

2. What went unchecked
======================

The DRC deck ran on 69 of the die's 345 windows, as the command draws them.
The macro's figures rest on its typical-only view. The record check compared
nothing in this run, by design of ``--record``.
