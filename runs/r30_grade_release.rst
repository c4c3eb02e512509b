=======================================================
R30: record check and release run of the 1.25 GHz grade
=======================================================

The clone of R29, with ``runs/signoff.csv`` reset and then brought to commit
032db93 (release 2.0), ran ``make signoff`` with the sign-off command's
``--release`` in place of ``--record`` (8 flow threads, ``-j 4``), in 70
minutes. Every layout stage found its inputs unchanged and rebuilt nothing;
the hand-off views were written and read back again (the abstract without
SLVT implant blockages equal to release 1.4's LEF, sha256
3ef9bf2408855e89), and the project's checks ran again: floorplan, withdrawn
shape, flow (the one listed gcell edge open), bump sources, leakage report,
spares, the project's equivalence proof with the register map hint, scan shift and
four-state simulations, the SLVT share (11.12%) and the clock tree. The
command's verdict, under the release bars::

    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lpd_1g25: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the 19 figures that R29 wrote with this run's and
found them equal within its bars. Every other check passed as in R29, with
the same figures: setup +59.3 ps at SS, hold +12.0 ps at FF, power 61.23 mW,
IR 1.26% on VDD, coverage 100% of lines and branches, and 30 of 30 and 20 of
20 mutants caught. The sign-off command took 65 minutes against R29's 57,
part of them beside R29's 909 ps timing run on the same machine.
