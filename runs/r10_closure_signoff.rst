=====================================
R10: whole sign-off run after closure
=====================================

``make signoff`` ran on commit cee5e59 in the working tree with an emptied
build folder, with the sign-off command's ``--record`` added (8 flow
threads, ``-j 4``). It rebuilt synthesis, the layout through the hold ECO
and the hand-off views, ran the project's own checks and then the sign-off
command, which took 57 minutes. The layout equals that of R09: the same
61,359 cells, +69.4 ps of setup and +12.9 ps of hold in the flow's reports.

The command passed every check but record, whose only miss was its own
pending row::

    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row lpd:record: remove the row
            note: 17 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL lpd (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The 17 figures were committed as ``runs/signoff.csv`` and the row left the
pending list (commit f67c80c), so that the next run compares its figures
with these.

1. Figures
==========

The main figures of the run are listed below.

===============================  =======================  ======================
Figure                           Value                    Limit
===============================  =======================  ======================
Setup slack, func, SS            +73.8 ps                 0
Hold slack, FF                   +12.3 ps                 0
Clock latency, SS                265.1 ps                 380 ps
Clock skew                       39.1 ps                  60 ps
Port skew                        12.6 ps
Clock-pin slew                   23.9 ps                  60 ps
Power, workload                  54.1 mW
Macro power                      28.1 mW
Leakage power                    2.2 mW
Static IR drop, VDD              1.01% (7.07 mV)          3%
Static IR drop, VSS              0.88% (6.17 mV)          3%
DRC markers judged               0 (69 of 345 windows) 0
Router violations                0                        0
Lines and branches covered       100% and 100%            90%
Mutants caught                   100% and 100%            85% and 70%
Synthesized cells                50,708
Placed cells                     61,359
Utilization                      65.8%
Die area                         33,254.5 um2             33,255 um2 (goal)
===============================  =======================  ======================

The project's own checks passed on the same layout: the floorplan and
placed-layout check, the withdrawn-shape check, the flow check (the two
overflowing gcell edges stand in the pending list), the bump-source check,
equivalence with unknowns strict, the scan shift simulation through all 16
chains, the four-state reset simulation, the SLVT share (0.00%), the clock
tree at five corners and modes (insertion at most 308.6 ps, skew 40.6 ps at
the slow corner) and the hand-off views' read-back.

2. What went unchecked
======================

The DRC deck ran on 69 of the die's 345 windows, as the command draws them.
The macro's figures rest on its typical-only view. The view check first
crashed the timer in its abstract part, because it read a timing path that a
second path search had freed. The check was mended (commit cee5e59) before
this run.

3. Buffers by purpose
=====================

The layout's buffers are counted by purpose below, from the stage databases
of the same layout in R09 (names as in R07).

=============================  ========
Purpose                        Buffers
=============================  ========
Clock tree                     958
Port buffers                   670
Scan port buffers              32
Placement repair               1,937
Hold, clock tree stage         3,018
Hold, global route stage       1,166
Hold, ECO                      1,241
Total                          9,022
=============================  ========
