============================================================
R27: first attempt at the grade, SLVT repair and a 40 ps aim
============================================================

The working checkout ran the flow from synthesis through the closing ECO
with the settings of commit 0156b35 (8 flow threads, 4 minutes), and the
sign-off command timed the routed layout with ``--only timing`` (``-j 4``,
10 minutes). The synthesis netlist is R26's.

1. Paths read, cause and fix
============================

R26 left 17 endpoints under the specification's 30 ps, in four classes:

- F2 to F3 (+18.8 ps by the flow) and F1 to F2 (+23.6 ps): 10 and 19 gate
  levels with under 1% of the delay in wires. The cause is logic depth in
  LVT, which neither placement nor buffering shortens. Moving logic between
  the decode stages does not serve, since F1 to F2, F2 to F3 and F3 to the
  chains are all deep (the next stage, F3 to chains, had +53 ps), and the
  plan holds the decode at about 22 LVT levels a stage. Fix: timing repair
  may swap a cell of a failing path to SLVT, the flavour that specification
  section 12 allows up to 25% and plans under 15%; flops and clock buffers
  stay LVT unless repair swaps them.
- ``rst_n`` to its port registers (+24.9 ps): 11 levels with 16% of the
  delay in wires, the distribution from the north pin to registers at the
  west and east edges. Fix: the same repair, aimed higher, buffers and sizes
  the distribution; no exception against the locked budgets.
- The queue's pick (+30.6 ps): 21 levels. Fix: as for the decode.
- All classes: the flow aimed at 10 ps of setup slack, and routing left
  R26 about 8 ps above that. The aim of the repairs after the tree and after
  global routing is now 40 ps (placement's stays at 0 ps, see the correction
  below), and the closing ECO repairs setup to 35 ps on the extracted routed
  database before its hold repair.

2. Result
=========

====================================  ===============  ===============
Item                                  R26              R27
====================================  ===============  ===============
Setup WNS at SS, sign-off (ps)        +24.1            +59.3
Hold WNS at FF, sign-off (ps)         +12.6            +12.0
Setup WNS at TT, FF (ps)              +98.8, +141.9    +118.1, +149.6
Hold WNS at SS, TT (ps)               +34.7, +19.5     +28.5, +17.2
Setup WNS at SS, flow (ps)            +18.8            +56.1
Endpoints under 30 ps, flow           17               0
Standard cells                        63,697           62,184
Buffers                               8,449            8,022
Standard-cell area (um2)              9,740.9          9,485.3
SLVT cells                            0                6,912 (11.12%)
Clock insertion at SS, flow (ps)      262.8 to 303.7   272.1 to 304.3
Clock skew at SS, flow (ps)           40.9             32.2
Global-route overflow                 3 gcell edges    1 gcell edge
Router violations                     0                0
====================================  ===============  ===============

Sign-off's slack check passed all 36 items. Every class now has at least
56 ps by the flow's timing on the routed layout:

========================  ======  ======  ======
Class                     Routed  Levels  Wire %
========================  ======  ======  ======
F1 to F2                  56.1    20      0.4
F2 to F3                  62.7    13      0.8
Queue                     65.6    19      5.7
rst_n to registers        60.6    10      21.2
Chain ends to scan_out    70.2    3       16.5
Start chains              80.5    17      8.4
F3 to chains              95.8    12      3.8
Lookup pins to L0         107.4   5       1.4
Fill pins to F0           111.4   3       15.7
Response to pins          112.0   2       11.7
Pick                      127.8   14      3.2
Sweep to macros           152.3   7       9.8
========================  ======  ======  ======

The SLVT swaps came in the placement stage's repair (9,354 swaps, many
taken back later), the tree's repair (4,090) and the global route's repair
(4,731); 6,912 SLVT cells remain, mostly in the decode cones. Area is 2.6%
below R26's, since SLVT cells let repair drop buffers and upsizing.

The placed layout read worse than R26's (-19.1 ps with ideal clocks, 248
endpoints under 30 ps); the repairs of the tree and of the global route then
closed it. Judging this attempt at placement alone would have rejected it.

Correction: this record first gave the cause as placement's repair aiming at
40 ps and giving up early. Placement's repair takes no setup margin and aims
at 0 ps (the 40 ps aim reaches only the repairs after the tree and after
global routing), so that cause was never applied and the placed figure
stays unexplained.

The port paths that R26 read as weak: ``rst_n`` +60.6 ps (to
``u_fill.f0_packet``), ``scan_out[13]`` +70.2 ps (the worst chain end), the
lookup request +107.4 ps, the response +112.0 ps, the fill link +111.4 ps in
and +186.8 ps out, all by the flow's timing at SS.

Global routing left one gcell edge over capacity, beside lane 2's macro pins
at the west edge of the pin channel of lanes 2 and 3 (x 118.6 um, y 95.2
um), where a clock net and three signals cross; detailed routing ended with
no violation. R29 records the tries against it.
