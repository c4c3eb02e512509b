===================================================
R19: whole sign-off run of the layout with spares
===================================================

A fresh clone of commit 8bb217f, with an empty build folder and an empty
home, ran ``make signoff`` with the sign-off command's ``--record`` added (8
flow threads, ``-j 4``), in 88 minutes. It rebuilt synthesis, the base layout
with its 72 spare clusters through the hold ECO, the sign-off extraction of
the base, the leakage ECO, the hand-off views with the spare list, the
project's own checks, and then ran the sign-off command on
``signoff/lpd_eco.toml``. The base's routed DEF (sha256 665dd9a5328ff91f) and
the ECO's (fd17b041348ecc28) are byte for byte those of R18.

The command's verdict::

    OPEN  goals        7 of 8 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN lpd_eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

The open item is the leakage goal, 2.093 mW against at most 1.29, which
``signoff/pending`` lists with its cause. The goal of less than 53.8 mW in
all passed with 53.50 mW. The frozen check passed all 27 items against the
new base, with 48,223 cells resized and none added, removed or moved, and
no net rerouted. The spares needed no entry in the configuration.

1. Figures
==========

The main figures of the run are listed below, from the sign-off command's
report unless a project check is named.

===============================  =======================  ======================
Figure                           Value                    Limit
===============================  =======================  ======================
Setup slack, func, SS            +38.1 ps                 0 (30 ps kept)
Hold slack, FF                   +11.5 ps                 0 (10 ps kept)
Clock latency, SS                272.4 ps                 380 ps
Clock skew                       33.2 ps                  60 ps
Port skew                        12.3 ps
Clock-pin slew                   23.9 ps                  60 ps
Power, workload                  53.50 mW                 under 53.8 mW (goal)
Leakage power                    2.093 mW                 1.29 mW (goal, missed)
Macro power                      28.14 mW
Clock power                      4.81 mW
Leakage at SS 100 C (own)        2.436 mW, -20.9%         -40% (missed)
Static IR drop, VDD              1.11% (7.80 mV)          3%
Static IR drop, VSS              0.78% (5.43 mV)          3%
DRC markers judged               0 (69 of 345 windows)    0
Router violations                0                        0
Lines and branches covered       100% and 100%            90%
Mutants caught                   100% and 100%            85% and 70%
Placed cells                     63,015 (48,223 RVT)
SLVT share (own)                 0.00%                    25%
Spare provision (own)            6,637 items passed       plan
===============================  =======================  ======================

The project's own checks passed in the same run: the hand-off views'
read-back, the ECO stage's comparison of DEF and SPEF with the base's (equal
but for thresholds, and 16 nets whose resistors the extractor numbers in
another order at the same totals), the floorplan, withdrawn-shape, flow,
bump-source and spare-cell checks, equivalence of the ECO's netlist with
unknowns strict, the scan shift simulation (16 chains, 1,396 edges, no
errors), the four-state reset simulation, the SLVT share and the clock tree
at five corners and modes. The leakage check at SS 100 C missed its 40% and
passed as listed in ``signoff/pending``. The clock check, whose sinks include
the 72 spare flops, gave in mode func:

=========  ==========  ===========  ==========  ==========
Corner     Min (ps)    Mean (ps)    Max (ps)    Skew (ps)
=========  ==========  ===========  ==========  ==========
Slow       271.4       291.8        309.1       37.7
Typical    198.8       217.2        233.9       35.1
Fast       158.5       175.8        192.5       34.0
=========  ==========  ===========  ==========  ==========

The earliest sink at the slow corner is a spare flop, ``spare_chains_06_dff_0``.

2. Power by purpose
===================

The power check's instance table gives the split below at the typical
corner (``scripts/power_by_purpose.py``), against R16's.

==============  =======  ==========  =======  ==========  ============
Purpose         R16      R16 (mW)    R19      R19 (mW)    Of it leakage
==============  =======  ==========  =======  ==========  ============
Logic           39,827   6.544       40,129   6.580       0.0149
Registers       11,037   10.352      11,037   10.353      0.0063
Hold buffers    5,042    1.330       5,565    1.698       0.0007
Repair buffers  4,001    1.891       3,995    1.821       0.0019
Clock tree      1,053    4.636       993      4.812       0.0051
Spare cells     0        0           1,152    0.100       0.0014
Spare ties      0        0           144      0.000       0.0000
Macros          16       28.139      16       28.139      2.0624
Total                    52.891               53.504      2.0927
==============  =======  ==========  =======  ==========  ============

The spares cost 0.10 mW, nearly all of it the clock pins of the 72 spare
flops, and the clock tree that reaches them 0.18 mW more. The 523 more hold
buffers cost 0.37 mW.

3. What went unchecked
======================

The DRC deck ran on 69 of the die's 345 windows, as the command draws them.
The macros' figures rest on their typical-only view and are estimates. No
spare was taken into use, so the metal-only path (cutting a tie, wiring a
spare, passing a chain through a spare flop) is planned but not tried on this
layout.
