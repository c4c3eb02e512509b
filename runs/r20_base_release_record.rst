==========================================================
R20 to R22: base sign-off, release and record runs
==========================================================

These runs used the clone of R19 with its build folder, so each rebuilt
nothing and ran the sign-off command on the same layouts (8 flow threads,
``-j 4``, empty home).

1. R20: the base
================

``make signoff-base`` with ``--record`` judged the base database, with its 72
spare clusters and the hold ECO, on ``signoff/lpd.toml``. It took 57 minutes
and gave::

    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its main figures are listed below against R13's, the base of release 1.1.

===========================  ============  ============
Figure                       R13           R20
===========================  ============  ============
Setup slack, func, SS        +69.4 ps      +70.6 ps
Hold slack, FF               +12.8 ps      +12.6 ps
Clock skew                   35.4 ps       33.4 ps
Power, workload              53.83 mW      54.51 mW
Leakage power                2.152 mW      2.154 mW
Static IR drop, VDD          1.11%         1.12% (7.81 mV)
Static IR drop, VSS          0.86%         0.79% (5.51 mV)
Cell area                    9,409.4 um2   9,623.4 um2
Wire length                  543,916 um    542,348 um
===========================  ============  ============

Every target of the specification is thus signed off on the layout that
carries the spares. The base's power by purpose (``scripts/power_by_purpose.py``
on the check's instance table) gives the spare cells 0.100 mW, nearly all of
it the clock pins of the spare flops, and their tie cells nothing.

2. R21: release run of the base
===============================

``signoff run signoff/lpd.toml --release`` on the same clone, with the
figures of R20 in ``runs/signoff.csv`` and its own output folder, took 52
minutes and gave::

    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the run's figures with R20's and found all 19
within 2%, and the release bars found nothing open.

3. R22: second run of the leakage ECO
=====================================

The same clone, checked out at commit a3c61c4, which adds R19's and R20's
figures to ``runs/signoff.csv`` and R19's figures to the pending reasons,
ran ``make signoff`` again without ``--record``. Every stage of the flow and
both ECOs found its inputs unchanged, the views and the project's own checks
ran again and passed, and the command took the rest of the 62 minutes::

    OPEN  goals        7 of 8 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN lpd_eco (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, faults

The record check found all 19 figures within 2% of R19's, and the one open
item is again the listed leakage goal. The release run of the leakage ECO was
not made this time, since its bars allow no open item and the goal stays
open, as R17 showed for release 1.2.
