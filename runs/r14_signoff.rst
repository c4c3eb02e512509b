=========================================
R14: sign-off run against R13's figures
=========================================

A fresh clone of commit f2246dc, with an empty build folder, ran ``make
signoff`` (67 minutes, 8 flow threads, ``-j 4``), and no commit was made
while it ran. It rebuilt synthesis, the layout through the hold ECO and the
hand-off views, ran the project's own checks and the sign-off command. The
routed DEF is byte for byte that of R13 (sha256 422fe146b5e3d72c), so every
figure of R13's record holds for it. The command's verdict::

    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the run's figures with R13's in
``runs/signoff.csv`` and found all within their bounds. ``signoff/pending``
was empty. The project's own checks passed in the same run::

    views-check: PASS
    check_floorplan: floorplan checks passed
    check_floorplan: placed checks passed
    check_withdrawn: PASS, no fakeram_256x128 in 5 files
    PASS overflowing gcell edges 0
    PASS unrouted nets 0 of 63483
    bump_sources: signoff/lpd.bumps.toml matches build/flow/final/lpd.def
    equiv: PASS, the final netlist is equivalent to the RTL of lpd
    scan shift: 16 chains, 1396 edges, 16 macros held, no errors
    four-state reset: no unknown control output
    ok    SLVT share 0.00% (0 of 60960 standard cells), limit 25.0%
    ok    insertion 303.8 ps at most, limit 380 ps
    ok    skew 37.0 ps, limit 60 ps

As in R13, the DRC deck ran on 69 of the die's 345 windows, and the macro's
figures rest on its typical-only view.

1. Release run
==============

On the same clone and build, ``signoff run signoff/lpd.toml --release -j 4``
(with its own output folder, so that the sign-off run's reports stayed) ran
for 56 minutes and applied the release bars, under which an open item fails.
Its verdict::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.1 is commit f2246dc.
