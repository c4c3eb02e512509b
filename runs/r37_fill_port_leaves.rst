=============================================================
R37 and R38: clock leaves of the fill port registers sized up
=============================================================

R36's layout missed release 2.1's target on the fill registers' clock at FF
by 0.8 ps (``runs/r36_power_signoff_head.rst``): the payload registers
behind the fill link's payload gate lay +5.8 to +10.8 ps from the
registers' mean, and segment 0's far leaves up to +10.6 ps. The payload
gate drove its registers through five BUFx4 leaves, which the tree builder
sized by load alone.

1. Change
=========

``flow/port_leaves.tcl`` runs after the tree and the scan order, before
timing repair. It takes the registers that capture from the ``fill_*``
ports (``LPD_PORT_LEAF_PORTS``), groups them by their clock leaf, and reads
each leaf's registers at the fast corner, halfway between early and late
arrival, against the mean of every register and macro clock pin. A leaf
whose registers lie more than 4 ps after the mean (``LPD_PORT_LEAF_LATE``)
is sized up one step within the tree's own buffers (BUFx4, BUFx8, BUFx12f,
BUFx16f), and failing that the clock buffer above it, and the step is kept
only if the summed excess over 4 ps of the leaves under the same driver
falls by 0.1 ps or more; rounds repeat until no step is kept. No buffer is
added or sized down and no register changes its leaf or gate.

Two earlier forms were tried on the same tree-stage database and dropped:
sizing every late leaf up each round took segment 0's leaves from BUFx8 to
BUFx16f, and the second step made them later (from 4.2 to 6.3 ps up to 5.7
to 7.7 ps), since the larger leaves load the buffer above them; keeping a
step only if the latest leaf under the driver came earlier kept none of the
payload gate's five leaves, whose latest moved by less than 0.1 ps with
one leaf sized at a time.

At the tree stage the kept form sized the five payload leaves from BUFx4 to
BUFx8 (their summed excess under the gate from 6.5 to 0.0 ps) and segment
0's latest leaf from BUFx8 to BUFx12f (12.0 to 8.2 ps); segment 0's other
leaves stayed 5.2 to 6.9 ps after the mean, no larger step helping them.

2. Result
=========

A clone of commit 8da0507 with the change, with an empty build, ran the
flow through the closing ECO and the leakage recovery at 8 threads, then
the sign-off command's extraction of the final layout alone (``--only
parasitics``) and ``make register-offsets`` on it. No sign-off run, census
or decode-fix fit was made on it.

=========================================  ==================  ==================
Figure                                     R36                 R37
=========================================  ==================  ==================
Fill registers' clock at FF, middle,       -4.7 to +10.8       -5.2 to +7.5
from the mean (ps)
Fill payload registers at FF (ps)          +5.8 to +10.8       +5.1 to +7.5
Fill segment 0 at FF (ps)                  +2.1 to +10.6       +2.7 to +7.5
F1 registers at FF (ps)                    -5.6 to +1.4        -6.3 to +2.2
All offset groups, FF and SS (ps)          within 10.8, 16.1   within 8.9, 12.0
Setup at SS after the tree, flow (ps)      -26.0               -44.7
Setup at SS after global routing (ps)      +51.8               +42.8
Overflowing gcell edges                    0                   1 (M4), listed
Setup at SS after the closing ECO (ps)     +57.6               +39.7
Hold at FF after the closing ECO (ps)      +13.0               +13.1
After the leakage recovery, flow (ps)      +35.0, +12.3        +35.0, +12.3
After it, sign-off extraction, single      +37.3, +12.1        +36.6, +11.4
corner (ps)
Standard-cell leakage at SS 100 C (mW)     0.672               0.817
SLVT share of standard cells               4.24%               7.65%
Standard cells, area (um2)                 59,558, 9,251.2     59,635, 9,267.7
Clock skew at SS, flow (ps)                45.9                42.7
=========================================  ==================  ==================

The fill registers now lie within the target, and with them every group of
the offsets script within 8.9 ps at FF. Setup after the closing ECO came
out 18 ps lower than R36's: the worst paths after the tree run in the start
chains (``u_chain.f4_entry_byte`` to the chain vectors), which the sized
leaves do not clock, and the flow's spread from one tree to another is of
that order (in R31 a 1 ps change of the tree builder's skew limit took
R29's final setup from +56.1 ps to +23.1 and +16.6 ps). With less room the leakage recovery swapped fewer cells: 0.817 mW
at SS 100 C against R36's 0.672 mW, inside the target of 1.0 mW, and 7.65%
SLVT against the bar of 11.12%.

Global routing left one M4 edge over its adjusted capacity at x 117.4 to
119.7 um, y 83.2 to 85.5 um, in the pin channel of lanes 2 and 3, where M2
to M5 keep a quarter of their tracks for pin access; the router reports
free tracks under the reserve, and detailed routing ends with 0
violations. The sized leaves stand 80 um or more from it.
The edge stands in ``signoff/pending`` (``flow_grt_overflow``), and the
target of no overflow is open again on this layout.

3. R38: whole sign-off run of the head
======================================

R38, a fresh clone of commit 69cc511 (the change of R37 and its record),
with an empty build folder and an empty home, ran ``make signoff`` with
``--record`` (8 flow threads, ``-j 4``) in 86 minutes. Its final DEF equals
R37's byte for byte. The command's verdict::

    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lpd_1g25: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The project's own checks before it passed, the flow check with the listed
M4 edge open. ``runs/signoff.csv`` holds R38's figures.

=========================================  ==================  ==================
Figure                                     R36                 R38
=========================================  ==================  ==================
Setup at SS, TT, FF, sign-off (ps)         +38.0, +121.3,      +36.8, +121.9,
                                           +154.3              +152.8
Hold at FF, TT, SS, sign-off (ps)          +12.1, +17.4,       +11.4, +14.5,
                                           +16.9               +14.6
Power, workload, typical (mW)              58.91               59.17
Leakage, typical (mW)                      2.134               2.154
Clock network power (mW)                   5.48                5.50
Static drop, VDD and VSS                   1.26%, 0.98%        1.26%, 0.98%
Clock skew, sign-off (ps)                  45.0                41.4
Port registers from the mean, SS (ps)      23.0                17.6
Hold-repair cells, area (um2), power (mW)  2,106, 152.64,      2,106, 152.51,
                                           0.397               0.384
Fill registers from the fill pins          1,109               974
Scan links, cells and area (um2)           231, 13.87          237, 14.08
Fill registers' clock at FF (ps)           -4.7 to +10.8       -5.2 to +7.5
Standard-cell leakage at SS 100 C (mW)     0.672               0.817
SLVT share of standard cells               4.24%               7.65%
Clock insertion and skew at SS, own (ps)   267.5 to 313.4,     271.1 to 313.8,
                                           45.9                42.7
Overflowing gcell edges                    0                   1 (M4), listed
Decode fix 0F 0E on the final layout       138 spares, least   139 spares, least
                                           +33.7 ps after      +79.7 ps after
Standard cells, area (um2)                 59,558, 9,251.2     59,635, 9,267.7
=========================================  ==================  ==================

Against release 2.0 (R29, R31), R38's hold-repair cells are 43.0%, 38.0%
and 21.7% of its count, area and power, and its scan-link hold area 16.0%.
Every target of release 2.1 stands met on R38's layout but the one of no
global-route overflow.

4. Trial on the M4 edge
=======================

On R37's tree-stage database, global routing with M4's reserve lowered
from a quarter to a tenth over the rows of the two pin channels (x 69.9 to
80.8 um and 118.6 to 129.5 um) still left one M4 edge over its adjusted
capacity, one gcell higher (x 117.4 to 119.7 um, y 84.4 to 86.6 um). The
edge's gcell straddles the channel's west border at x 118.6 um, half over
lane 2's macro, as the M6 edges of R27 and R29 did before M6 was freed
across the channels. The trial was stopped after global routing and is not
in the flow.
