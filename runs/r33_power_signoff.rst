=======================================================
R33: whole sign-off run of release 2.1's layout
=======================================================

A fresh clone of commit 3236319, with an empty build folder and an empty
home, ran ``make signoff`` with the sign-off command's ``--record`` added (8
flow threads, ``-j 4``). It stopped in the leakage recovery at the SPEF
comparison with the base (section 1); the clone then took commits d58c99e
(the comparison dropped) and 2251c19 (the pending row of the M7 edges) and
ran ``make signoff --record`` again in the same build, which kept the flow
stages whose inputs were unchanged and redid the leakage recovery and every
step after it, in 87 minutes. It synthesized the RTL, ran the flow through
the closing ECO and the leakage recovery, wrote and read back the hand-off
views, ran the project's own checks, and then ran the sign-off command on
``signoff/lpd_1g25.toml`` with the power goal at 60.0 mW.

1. Starts before it
===================

A fresh clone of commit 2fee584 stopped in the leakage recovery, which
refused a layout under its floors before any swap: the closing ECO, aimed
at 35 ps of setup and 11 ps of hold, ended at +34.1 and +10.3 ps by the
flow's extraction and at +39.5 and +9.0 ps by sign-off's. The ECO's repairs
time the wires of the cells that they add only by estimate, and sign-off's
extraction read a write-data pin of a macro (``wd_in[16]`` of bank 2, lane
0, after ``u_queue.w1_vector[16]``) 3.2 ps worse than the flow's. Three
changes followed, each run in the working checkout through the recovery:

- the ECO aims at 37 ps of setup and 13 ps of hold; the base then stood at
  +37.3 and +13.1 ps by the flow and +39.5 and +9.9 ps by sign-off's
  extraction, the 9.9 ps on the same macro pin;
- a layout that starts under a floor keeps its own worst slack as that
  floor, since a slower cell on a short path can only lift hold; the swap
  then took hold at sign-off's extraction from +9.9 to +12.3 ps;
- the stage's own check of its result (``flow/leakage_check.tcl``) then
  read +22.0 ps at ``scan_out[13]`` in
  the flow's final report, against +35.0 ps in the stage's session. The
  port budgets count from a register clock pin near the mean arrival that
  each session picks anew, so the stage holds the cells on port paths; but
  it matched them by the timer's names, which leave out the escapes of
  bracketed names, and chain 13's last flop (``u_queue.g_entry[16].vector
  [83]``, a chain end since the scan order of R32) went from SLVT to RVT,
  111.5 ps from clock to output at SS. Matched by database names, with the
  registers that launch to an output or capture from an input added, the
  check passed: +35.0 and +12.6 ps by the flow, +37.4 and +11.3 ps as
  sign-off times a corner.

A fresh clone of commit 72186b3, with those changes, then passed the flow,
the recovery and its checks, the views and the project's checks, and
stopped at the project's equivalence proof of the final netlist:
NOT-EQUIVALENT at ``response_vector[8]``, through the write enable of bank
0, lane 0. The netlist of the tree stage already differed and that of the
placed layout did not; the scan order of R32 alone, applied to release
2.0's tree-stage database, reproduced the difference. The reorder moved the
input of the buffer nearest the last flop on the way to ``scan_out``, and
where that buffer was a repair's load buffer that also fed functional
logic, the new last flop took over those loads (14 load buffers and 2
``scan_out`` buffers in that test). The shift simulation and the scan DEF
check cannot see that. The tail is now the input of the buffer furthest
back whose output leads to ``scan_out`` alone (commit 3236319); the same
test then proved equivalent. R32's figures of the scan order came from the
faulty tail and are superseded by this run's.

The fresh clone of commit 3236319 then stopped at the leakage recovery's
comparison of its SPEF with the base's: the flavours' cell views differ in
some pin shapes, so the new extraction put a coupling capacitance on a
swapped flop's SE pin that a wire node had held, and the files' lines
parted although no wire moved. The DEF comparison, which covers every
place and wire, stays, and the SPEF comparison is left out (commit
d58c99e).

2. Verdict
==========

The command's verdict::

    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lpd_1g25: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every check passed: lock, design, size, structure, placement, grid, frozen
(the final layout against the closing ECO's, 27 items), equivalence and LVS,
macros, parasitics, electrical, slack (36 items: both modes at SS, TT and
FF), corners, crossings, power, the RTL check, the testbench on the RTL and
on the netlists (24 items), coverage 100% and 100%, mutants 30 of 30 and 20
of 20, IR, routing, DRC (0 judged markers), clocks, constraints, exceptions
and the goals, among them the period of 0.800 ns and the power of at most
60.0 mW. The sign-off command took 64 minutes of the run. The project's own
checks before it passed, but for the flow check's 5 gcell edges after global
routing, which stand listed: floorplan, withdrawn shape, bump sources,
spares (6,637 items), views read back (the LEF equal to release 1.4's but
for SLVT and RVT implant blockages), the project's equivalence proof of the
final netlist, scan shift and four-state simulations, the SLVT share and the
clock tree. The figures are in ``runs/signoff.csv``.

Sign-off's figures read from its reports:

=====================================  ==================  ==================
Figure                                 Release 2.0 (R29)   R33
=====================================  ==================  ==================
Setup at SS, TT, FF (ps)               +59.3, +118.1,      +35.7, +119.0,
                                       +149.6              +152.9
Hold at FF, TT, SS (ps)                +12.0, +17.2,       +12.1, +15.3,
                                       +28.5               +16.6
Power, workload, typical (mW)          61.23               58.94
Energy a cycle (pJ)                    49.0                47.2
Hold-repair cells' power (mW)          1.773               0.382
Leakage, typical (mW)                  2.238               2.137
Static drop, VDD and VSS               1.26%, 1.01%        1.26%, 0.98%
=====================================  ==================  ==================

Power (58.94 mW, as the command's own figure) and its parts are summed from
the command's power table by ``scripts/power_by_purpose.py``; timing is read
from its worst paths at each corner, and the drop from its IR reports. Clock
skew by sign-off is 42.0 ps.

3. Figures by the project's scripts
====================================

Release 2.0's figures are R29's, read by the same scripts (R31).

=========================================  ==================  ==================
Figure                                     Release 2.0 (R29)   R33
=========================================  ==================  ==================
Hold-repair cells (``make hold-census``)   4,903               2,043 (41.7%)
Hold-repair area (um2)                     400.91              148.99 (37.2%)
Hold-repair power (mW, sign-off table)     1.773               0.382 (21.5%)
Fill registers from the fill pins          2,388               1,000
Scan links, cells and area (um2)           1,155, 88.22        234, 14.04 (15.9%)
Macro write data, both classes             461                 286
Fill registers' clock at FF, middle,       -7.7 to +6.6        -5.0 to +10.2
from the reference (ps)                                        (corrected)
F1 registers at FF (ps)                    -8.3 to -0.5        -6.0 to +2.0
Standard-cell leakage at SS 100 C (mW)     1.524               0.690 (1.509
                                                               before the swap)
SLVT share of standard cells               11.12%              4.77% (2,839 of
                                                               59,530)
Clock gates in SLVT                        41 of 66            0 of 66
Overflowing gcell edges after global       1 (M6)              5 (M7), listed
routing
Clock insertion at SS, own check (ps)      272.1 to 304.3      267.7 to 313.4
Clock skew at SS, own check (ps)           32.2                45.7
Setup at SS after the closing ECO, flow    +56.1               +50.1
Hold at FF after the closing ECO, flow     +12.2               +13.0
Setup at SS after the leakage recovery     n/a                 +35.0 (flow),
                                                               +35.9 (sign-off
                                                               extraction)
Decode fix 0F 0E on the final layout       140 spares, least   140 spares, least
                                           +18.2 ps after      +0.7 ps after
Standard cells, area (um2)                 62,184, 9,485.3     59,530, 9,246.9
=========================================  ==================  ==================

The leakage recovery swapped 36,942 cells (31,753 LVT to RVT, 4,135 SLVT to
LVT, 1,054 SLVT to RVT) and held 966 clock-network cells, 2,726 cells on
port paths, 7,592 cells in the decode fix's cones and the spares, in 370 s
at 8 threads (the stage with its sign-off extraction, the decode fix's nets
pass, the report and the GDS about 17 minutes). Its own session read hold
at FF at +10.4 ps with sign-off's extraction, and the single-corner check
+12.1 ps; setup +35.9 and +35.9 ps.

The register offsets of the fill, F1 and W1 groups and the macros' clock
pins lie within 10.2 ps of the reference at FF and 15.5 ps at SS (``make
register-offsets`` on this run's extraction).

Correction (R36's record): this record first gave the fill registers as
-5.0 to +9.1 ps, the four data segments alone. The payload registers behind
the payload gate lay at +5.0 to +10.2 ps, so the target of 10 ps was missed
by 0.2 ps on this layout, not met.
