========================================================================
R35 and R36: whole sign-off runs of release 2.1's head from fresh clones
========================================================================

Each run cloned the repository afresh, with an empty build folder and an
empty home, and ran ``make signoff`` with the sign-off command's
``--record`` added (8 flow threads, ``-j 4``): synthesis, the flow through
the closing ECO with the M7 change of R34, the leakage recovery, the
hand-off views written and read back, the project's own checks, and the
sign-off command on ``signoff/lpd_1g25.toml`` with the power goal at 60.0
mW.

1. R35: stopped in the leakage recovery's own check
====================================================

R35, a fresh clone of commit 5cd8600, stopped after 22 minutes in the
leakage recovery, whose check of its result read the flow's final report::

    leakage-check: FAIL: flow extraction, slow setup WNS ps 34.9 ps, below the floor of 35 ps

The stage's own session had left the path at +35.0 ps. The path runs from
``scan_enable`` through its buffers and the AND gate of a macro's write
enable to ``we_in`` of bank 0, lane 0. The stage had held every cell on
port paths but those of ``scan_enable`` (``LEAKAGE_FREE_PORTS``), on the
ground that that port reaches the scan flops with most of the period to
spare; but ``scan_enable`` also gates the macros' write enables, and the
stage had swapped that path's cells to RVT down to its floor. The port
budget of a session counts from a register clock pin near the mean arrival
that the session picks for itself: the final report, with two corners
loaded, picked ``u_chain.g_segment[1].u_segment.exit_q[190]`` (292.0 ps at
SS), while a session with the slow corner alone picked
``u_fill.side_entry_offset[3][15]`` (289.7 ps) and read +37.2 ps on the
same path. Sessions of the final layout with the slow corner alone read
+35.005 ps as the worst slack both with the base's extraction and with the
layout's own, so neither the extraction nor the swap's cells set the 0.1
ps; the reference pick did.

Commit 8da0507 holds the 563 cells between ``scan_enable`` and its
registers as well (the registers at the cone's ends may still swap). It
cost 0.016 mW of the stage's leakage gain (0.656 mW in R35's stage, 0.672
mW in R36's).

2. R36: verdict
===============

R36, a fresh clone of commit 8da0507, ran the whole ``make signoff`` in 92
minutes, 64 of them in the sign-off command. The command's verdict::

    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lpd_1g25: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every check passed: lock, design, size, structure, placement, grid, frozen
(the final layout against the closing ECO's, 27 items), equivalence and LVS,
macros, parasitics, electrical, slack (36 items: both modes at SS, TT and
FF), corners, crossings, power, the RTL check, the testbench on the RTL and
on the netlists (24 items), coverage 100% and 100%, mutants 30 of 30 and 20
of 20, IR, routing, DRC (0 judged markers on the deck's 69 windows),
clocks, constraints, exceptions and the goals. The project's own checks
before it passed: floorplan, withdrawn shape, flow (0 overflowing gcell
edges after global routing, 0 router violations), bump sources, spares
(6,637 items), views read back, the project's equivalence proof of the
final netlist, scan shift and four-state simulations, the SLVT share and the
clock tree. The figures are in ``runs/signoff.csv``.

Sign-off's figures read from its reports:

=====================================  ==================  ==================  ==================
Figure                                 Release 2.0 (R29)   R33                 R36
=====================================  ==================  ==================  ==================
Setup at SS, TT, FF (ps)               +59.3, +118.1,      +35.7, +119.0,      +38.0, +121.3,
                                       +149.6              +152.9              +154.3
Hold at FF, TT, SS (ps)                +12.0, +17.2,       +12.1, +15.3,       +12.1, +17.4,
                                       +28.5               +16.6               +16.9
Power, workload, typical (mW)          61.23               58.94               58.91
Energy a cycle (pJ)                    49.0                47.2                47.1
Hold-repair cells' power (mW)          1.773               0.382               0.397
Clock network power (mW)               5.57                5.49                5.48
Leakage, typical (mW)                  2.238               2.137               2.134
Static drop, VDD and VSS               1.26%, 1.01%        1.26%, 0.98%        1.26%, 0.98%
Clock skew, sign-off (ps)              n/a                 42.0                45.0
Port registers from the mean, SS (ps)  n/a                 n/a                 23.0 (limit 40)
=====================================  ==================  ==================  ==================

Power and its parts are summed from the command's power table by
``scripts/power_by_purpose.py``; timing is read from its worst paths at
each corner, and the drop from its IR reports.

3. Figures by the project's scripts
====================================

Release 2.0's figures are R29's, read by the same scripts (R31).

=========================================  ==================  ==================  ==================
Figure                                     Release 2.0 (R29)   R33                 R36
=========================================  ==================  ==================  ==================
Hold-repair cells (``make hold-census``)   4,903               2,043 (41.7%)       2,106 (43.0%)
Hold-repair area (um2)                     400.91              148.99 (37.2%)      152.64 (38.1%)
Hold-repair power (mW, sign-off table)     1.773               0.382 (21.5%)       0.397 (22.4%)
Fill registers from the fill pins          2,388               1,000               1,109
Scan links, cells and area (um2)           1,155, 88.22        234, 14.04 (15.9%)  231, 13.87 (15.7%)
Fill registers' clock at FF, middle,       -7.7 to +6.6        -5.0 to +10.2       -4.7 to +10.8
from the mean (ps)
F1 registers at FF (ps)                    -8.3 to -0.5        -6.0 to +2.0        -5.6 to +1.4
Standard-cell leakage at SS 100 C (mW)     1.524               0.690               0.672
SLVT share of standard cells               11.12%              4.77% (2,839 of     4.24% (2,525 of
                                                               59,530)             59,558)
Clock gates in SLVT                        41 of 66            0 of 66             0 of 66
Overflowing gcell edges after global       1 (M6)              5 (M7), listed      0
routing
Clock insertion at SS, own check (ps)      272.1 to 304.3      267.7 to 313.4      267.5 to 313.4
Clock skew at SS, own check (ps)           32.2                45.7                45.9
Setup at SS after the closing ECO, flow    +56.1               +50.1               +57.6
Hold at FF after the closing ECO, flow     +12.2               +13.0               +13.0
Setup at SS after the leakage recovery     n/a                 +35.0 (flow),       +35.0 (flow),
                                                               +35.9 (sign-off     +37.3 (sign-off
                                                               extraction)         extraction)
Decode fix 0F 0E on the final layout       140 spares, least   140 spares, least   138 spares, least
                                           +18.2 ps after      +0.7 ps after       +33.7 ps after
Port arcs, model against layout            n/a                 within 1.1 ps       within 0.7 ps
Standard cells, area (um2)                 62,184, 9,485.3     59,530, 9,246.9     59,558, 9,251.2
=========================================  ==================  ==================  ==================

The leakage recovery swapped 37,277 cells (31,678 LVT to RVT, 4,429 SLVT to
LVT, 1,170 SLVT to RVT) in 258 s at 8 threads and held 966 clock-network
cells, 3,396 cells on port paths (the 563 of ``scan_enable``'s cone among
them), 7,611 cells in the decode fix's cones and the spares.

Fill registers, target missed. The target of release 2.1 puts the fill
registers' clock within 10 ps of the reference arrival at FF. ``make
register-offsets`` on R36's extraction gives, halfway between each pin's
early and late arrival and from the registers' mean: fill segment 0 +2.1 to
+10.6 ps, segments 1 to 3 -4.7 to +2.3 ps, and the payload registers behind
the payload gate (``f0_entry_offset``, ``f0_entry_valid``, ``f0_mode``,
``f0_slot``) +5.8 to +10.8 ps. The payload gate drives its 40 registers
through five BUFx4 leaves; on the path read at FF, ``f0_entry_offset[0]``'s
leaf takes 24.9 ps, against 20.0 ps for segment 0's BUFx8 leaf. The same
script on R33's extraction gave +5.0 to +10.2 ps for the payload registers:
R33's record and the README listed the segments alone (-5.0 to +9.1 ps)
as the fill registers and called the target met; it was missed by 0.2 ps,
and that record is corrected here. Release 2.0's payload registers lay at
+0.1 to +5.0 ps (R31).

Decode fix. The fit chooses, among the ways that keep setup at 0 ps or
more, the one that uses the fewest spare cells; the least slack after it
is that choice's, not the room left. R33's +0.7 ps was start byte 12's
chosen way (a nand2, an and2 and an oai21 across clusters decode_16 and
decode_18), whose best way had +75.7 ps. In R36 the best way of every start
byte keeps at least +67.1 ps and the chosen ways at least +33.7 ps.

CI. The landing of R33's head passed CI in 1,176 s (19 min 36 s), which
builds the layout through the closing ECO and proves its netlist; the
leakage recovery runs in ``make signoff`` only.
