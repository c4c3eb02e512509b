===========================================================
R24: whole sign-off run of the metal-only ECO (release 1.4)
===========================================================

A fresh clone of commit eda46a1, with an empty build folder and an empty
home, ran ``make signoff`` with the sign-off command's ``--record`` added (8
flow threads, ``-j 4``), in 95 minutes. It synthesized the new RTL and the
frozen release 1.3 sources, rebuilt from the latter the base through the
hold ECO, the sign-off extraction of the base and the leakage ECO, applied
the entry fill edit list (``make metal``), wrote the hand-off views, ran the
project's own checks, and then ran the sign-off command on
``signoff/lpd_metal.toml``. The routed DEFs of the release 1.3 layout equal
R19's, and the ECO's equals R23's:

=====================  ==================  ==================
Routed DEF             R19                 R24
=====================  ==================  ==================
Base, hold ECO         665dd9a5328ff91f    665dd9a5328ff91f
Leakage ECO (1.3)      fd17b041348ecc28    fd17b041348ecc28
Metal-only ECO (1.4)   none                ceee1ec4e28ebb87
=====================  ==================  ==================

The command's verdict::

    OPEN  goals        7 of 8 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN lpd_metal (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

The open item is the leakage goal, 2.093 mW against at most 1.29, listed in
``signoff/pending`` with its cause, the macros' typical-view leakage, which
no metal change can touch. The frozen check passed all 13 items against the
release 1.3 layout (ports, pins, pin order, outline, placement, base layers,
clock tree, and V7 to Pad as wires), with no cell added, removed, resized or
moved and 100 nets rerouted. ``equiv`` against the new RTL's synthesis and
``rtl`` against the new RTL passed, and so did the testbench on RTL and
netlists (``gatesim``), coverage and mutants.

1. Figures
==========

The figures before (R19, release 1.3) and after (R24) are listed below, from
the sign-off command's report unless a project check is named.

===============================  ==================  ==================  ===============
Figure                           R19                 R24                 Limit
===============================  ==================  ==================  ===============
Setup slack, func, SS            +38.1 ps            +38.1 ps            0 (30 kept)
Setup slack, func, TT / FF       +160.1 / +218.9 ps  +159.2 / +219.0 ps  0
Hold slack, func, FF / TT / SS   +11.5 / +20.1 /     +11.5 / +20.1 /     0 (10 kept)
                                 +33.7 ps            +33.7 ps
Hold slack, shift, FF            +11.5 ps            +11.5 ps            0
Setup slack, shift, SS           +4.590 ns           +4.593 ns           0
Clock latency, SS                272.4 ps            272.4 ps            380 ps
Clock skew                       33.2 ps             33.2 ps             60 ps
Clock skew, SS (own check)       37.7 ps             37.7 ps             60 ps
Power, workload, typical         53.50 mW            53.52 mW            53.8 (goal)
Leakage power, typical           2.093 mW            2.093 mW            1.29 (goal)
Spare cells' power               0.100 mW            0.110 mW
Leakage at SS 100 C (own)        2.436 mW, -20.9%    2.436 mW, -20.9%    -40% (missed)
Static IR drop, VDD / VSS        1.11% / 0.78%       1.11% / 0.78%       3%
Wire length                      542,348 um          543,595 um
Timed endpoints                  46,742              46,746
Placed cells                     63,015              63,015
Registers                        11,037              11,038
Router violations                0                   0                   0
DRC markers judged               0 (69 of 345        0 (69 of 345        0
                                 windows)            windows)
Mutants caught, all / control    100% / 100%         96.7% / 100%        85% / 70%
Lines and branches covered       100% / 100%         100% / 100%         90%
Spare check (own)                6,637 items         6,549 items, 36     plan
                                                     in use
Scan chains (own)                13 of 690, 3 of     14 of 690, 2 of     equal
                                 689                 689
===============================  ==================  ==================  ===============

The worst slow-corner and fast-corner paths are those of release 1.3, and
the typical-corner setup slack moved by 0.9 ps: the metal change joins no
path within 250 ps of the limit. By the ECO stage's own timing on
the flow's extraction (R23), the worst setup slack through a net of the
change is +272 ps at the slow corner and the worst hold slack +36 ps at the
fast one, on the new flop's output and its scan link; the sign-off timing
of both modes, which takes the scan links in mode ``shift``, found no
endpoint below the block's +11.5 ps of hold. The new register's clock pin
was a sink of the tree already, so latency and skew are unchanged. The
spares' power grew 10 uW with the toggling of the used ones.

The project's own checks passed in the same run: the views' read-back (the
LEF equal to release 1.3's, sha256 3ef9bf2408855e89), the floorplan,
withdrawn-shape, flow, bump-source and spare checks (the spare list marks
the 36 used spares), equivalence of the final netlist with the register map
of the edit list, the scan shift simulation (16 chains, 1,396 edges, no
errors), the four-state reset simulation, the SLVT share and the clock tree
at five corners and modes. The leakage check at SS 100 C missed its 40% and
passed as listed.

2. What went unchecked
======================

The mutant check left one survivor, in the decoder's prefix run (mutant 6,
``u_decode.u_run.count2[62]`` stuck at 0), which R19's random run had
caught: the random run's traffic changed when it began to draw the entry
fill bit. A directed sweep of prefix runs in the corpus run followed this
run and catches it (section 3). The reset
value of entry fill cannot reach an output (review item DR-22) and rests on
the proofs. The DRC deck ran on 69 of the die's 345 windows, as the command
draws them, and the macros' figures rest on their typical-only view. The
slack of each path through the new logic is the ECO stage's, on the flow's
extraction; the sign-off command reports its worst paths, none of which
runs through the change.

3. R25: record run on the release commit
========================================

The same clone, brought to commit 6861dc0 (the recorded figures, the
records, the documents and the corpus run's prefix-run sweep), ran ``make
signoff`` without ``--record`` in 61 minutes. Every layout stage found its
inputs unchanged and rebuilt nothing; the sign-off command ran whole::

    OPEN  goals        7 of 8 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN lpd_metal (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, faults

The record check passed against R24's figures, and the one open item is
the listed leakage goal (2.093 mW). The mutant check caught 30 of 30 and 20
of 20 with the new corpus sweep (mutant 6 by the corpus run), coverage stayed
at 100% of lines and branches, and the timing, power and frozen figures
equal R24's (setup +38.1 ps, hold +11.5 ps, 53.52 mW, 100 nets rerouted).

