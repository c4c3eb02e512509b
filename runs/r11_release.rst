=======================
R11: release 1.0 runs
=======================

A fresh clone of commit f67c80c, with an empty build folder, ran ``make
signoff`` (67 minutes). It rebuilt synthesis, the layout through the hold
ECO and the hand-off views, ran the project's own checks and the sign-off
command. The routed DEF is byte for byte that of R10, so every figure of
R10's record holds for it. The command's verdict::

    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the run's figures with those of R10 in
``runs/signoff.csv`` and found all 17 within their bounds. The project's own
checks passed in the same run::

    views-check: PASS
    scan shift: 16 chains, 1396 edges, 16 macros held, no errors
    four-state reset: no unknown control output
    ok    SLVT share 0.00% (0 of 61359 standard cells), limit 25.0%
    ok    insertion 308.6 ps at most, limit 380 ps
    ok    skew 40.6 ps, limit 60 ps

The flow check listed the two overflowing gcell edges as open under their
pending row ``flow_grt_overflow``, which is the project's own key and no
check of the sign-off command.

1. Main figures
===============

The main figures of the run are listed below.

===============================  ========================
Figure                           Value
===============================  ========================
Setup slack, func, SS            +73.8 ps
Hold slack, FF                   +12.3 ps
Static IR drop, VDD and VSS      1.01% and 0.88%
Power, workload                  54.1 mW (28.1 mW macros)
Placed cells                     61,359 and 16 macros
Wire length                      541,038 um
DRC markers judged               0 (69 of 345 windows)
===============================  ========================

2. Release run
==============

``signoff run signoff/lpd.toml --release -j 4`` then ran on the same clone
and build (64 minutes) and passed as well::

    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

3. What went unchecked
======================

The DRC deck ran on 69 of the die's 345 windows in both runs, as the command
draws them. The macro's figures rest on its typical-only view and are
estimates. No layout was made at 32 offsets, and the sign-off command's
testbench check ran at 64 offsets only. The global route's two overflowing
gcell edges stay open in the pending list.
