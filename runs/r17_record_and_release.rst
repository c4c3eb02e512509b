==============================================
R17: record check and release run of the ECO
==============================================

The clone of R16 was brought to commit 0571f8a, which adds only the figures
that R16 recorded and the pending rows' figures, and the sign-off command ran
again on ``signoff/lpd_eco.toml`` with R16's build (``-j 4``, own folder), in
56 minutes. Its verdict::

    OPEN  goals        7 of 8 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN lpd_eco (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, faults

Every recorded figure came out equal to R16's: setup slack +35.6 ps, hold
slack +12.5 ps, 52.891 mW, cell area 9,409.4 um2 and wire length 543,916 um
among them. The open item is again the leakage goal that
``signoff/pending`` lists.

The release run followed on the same clone and build (``signoff run
signoff/lpd_eco.toml --release``, own folder). It took 59 minutes and gave::

    FAIL  goals        7 of 8 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL lpd_eco (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults

The release bars allow no open item, so the listed leakage goal fails there.
Every other check passed, the record check included.

1. What went unchecked
======================

No ``make signoff`` ran from a fresh clone of 0571f8a itself. Its sources and
build differ from R16's commit e7a5d04 only in ``runs/signoff.csv`` and in
the reasons of the two rows of ``signoff/pending``, whose keys are unchanged. The DRC deck ran
on 69 of 345 windows, as in R16.
