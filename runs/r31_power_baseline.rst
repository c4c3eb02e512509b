======================================================
R31: release 2.0's closure overhead, measured by cause
======================================================

The baseline of release 2.1: release 2.0's final layout (R29's build, routed
DEF sha256 cd9fb44cffb6e11d) read by the project's scripts, with sign-off's
extraction (SS, TT and FF SPEFs of R29) and its power table. Timing was read
one corner a session with the synthesis constraints on the built tree, as
sign-off reads it; the flow's own extraction matched sign-off's to 0.5 ps on
this layout.

1. Hold-repair cells by class
=============================

``make hold-census`` (``scripts/buffer_census.py`` with cell sizes and the
sign-off power table, commit eada1a9): 4,903 hold-repair cells in 2,421
chains, 400.91 um2, 1.773 mW (internal 1.411, switching 0.357, leakage
0.005). All are LVT buffers: 3,412 BUFx2 and 1,491 BUFx4. They came in after
the tree (2,828 cells, 1.222 mW), at global route (602, 0.150 mW) and in the
closing ECO (1,473, 0.400 mW).

==========================================  =====  ======  =====
Sink of the chain                           Cells  um2     mW
==========================================  =====  ======  =====
Fill registers, from the fill pins          2,388  199.13  1.280
Scan link within one clock gate             909    67.96   0.069
Decode F1, from the fill registers          488    38.67   0.205
Macro write data, through logic             434    37.09   0.048
Scan link across clock gates                246    20.27   0.015
Fill registers through logic                150    13.38   0.089
Queue registers, direct and through logic   162    13.41   0.023
Lookup registers                            61     5.50    0.033
Macro write data, direct                    27     2.17    0.007
Scan-in ports to chain starts               28     2.45    0.000
Other                                       36     1.87    0.004
All                                         4,903  400.91  1.773
==========================================  =====  ======  =====

The scan links hold 1,155 cells, 88.22 um2 and 0.083 mW. The fill pins alone
drive 2,334 of the chains' cells (195.66 um2, 1.265 mW): the fill data toggle
with the workload, so these buffers carry most of the hold-repair power.

2. Fill registers against the reference arrival
===============================================

``make register-offsets`` (``scripts/register_offsets.tcl``) gives each
register group's clock arrival less the registers' mean arrival, from which
the port budgets count. Halfway between each pin's early and late arrival,
least to most, in ps:

==================================  =============  =============  =============
Group (pins)                        FF             SS             TT
==================================  =============  =============  =============
Fill segment 0 (128)                -1.9 to +6.6   -3.5 to +5.9   -2.2 to +6.7
Fill segments 1 to 3 (384)          -7.7 to +0.7   -9.5 to -0.9   -8.0 to +0.2
Fill payload (slot, entry, 34)      +0.1 to +5.0   -3.4 to +5.4   -0.8 to +5.5
F1 byte registers (512)             -8.3 to -0.5   -9.3 to -3.3   -8.3 to -1.6
W1 write vector (256)               -7.4 to +5.6   -12.7 to +7.0  -9.3 to +6.6
Macro clock pins (16)               -6.5 to +1.1   -8.5 to +2.4   -7.3 to +1.3
==================================  =============  =============  =============

The fill registers are not late: every group lies within 10 ps of the
reference at each corner. The 25 to 28 ps that R28 read (for example
``fill_data[7]``: "mean 153.2 ps, register clock 181.3 ps") compared the
reference pin's early arrival (153.4 ps at FF) with the register's late
arrival (183.3 ps), and the difference is the derates' early-to-late spread,
not a late clock. R28's record is corrected to say so.

Why each fill bit still needs about 40 ps of delay at FF: the port data
leaves from the reference pin's early edge and is captured on the register's
late edge; the timer gives no common-path credit on a port path counted from
a reference pin (0.0 ps on every fill path), so the whole spread of 28.8 ps
stands, with 8 ps of uncertainty, about 5.6 ps of hold time and the 10 ps
margin, against about 12 ps of real path (the port wire and its input
buffer). The locked budget gives the fill inputs 0 ps of hold delay. The
cost follows from the budget and the reference method, not from the tree.

Clock-side edits were timed on a copy of the tree-stage database: segment
0's gate hung one level higher came 7.9 ps ahead of the reference at SS; its
leaf buffer hung one level higher brought segment 0 to +0.8 ps (FF) and
saved 183 fill hold buffers at the tree stage, but F1 and F2 of segment 0
moved with it and the full flow ended inside the spread that a 1 ps change
of the tree's skew limit gives (below). Resizing a gate moves its output by
1 to 2 ps. No clock edit was taken.

3. Macro write data
===================

The W1 registers are ungated and launch 1.7 ps after the macros' clock pins
at FF (-0.1 against -2.1 ps); 461 hold buffers sit on the write data (434
through logic, 27 direct), for the macros' 50 ps hold time from their
typical view. Without them the worst write-data pin would miss hold by 12.8
ps at FF, and 111 of 1,024 pins would be under the 10 ps margin; at TT only
3, at SS none. Clocking the macro pins 15 ps earlier at FF would leave 12
pins under the margin and 20 ps earlier 2; setup into W1, the queue's
critical path, forbids clocking W1 later. Hanging every macro gate one
level higher (-11 to -21 ps at FF) cut those buffers from 461 to 221, but
the flow's skew at SS reached 59.6 ps against the 60 ps limit. Not taken.

4. Clock gates in SLVT
======================

The 41 SLVT clock gates come from the tree builder, which sizes the gates
from every flavour that the flow loads: the same 41 cells stand right after
the tree, before any repair, and stay to the final layout. Every gate's
enable meets setup at SS as LVT: 111 to 154 ps on the fill segments, 213 to
300 on the macro gates, 253 to 314 on the queue entries and more elsewhere,
with the gate's clock 42 to 143 ps ahead of its registers'. An LVT gate
delays its gated clock by 3.2 to 7.1 ps at SS. Swapped back to LVT all
together on the final layout, setup at SS fell from 59.1 to 51.5 ps, on the
port paths through the moved reference, and hold stayed at 12.0 ps at FF.

Barring SLVT gates in the tree builder, or letting it clone gates, rebuilt
the tree, and the flow's setup landed at +29.1 and +21.9 ps; the same swap
right after the tree, +27.0 ps. The swap in the closing ECO, before its
constraints are read, kept +56.4 ps with all 66 gates LVT.

5. The spread of one flow run
=============================

The flow rebuilt from a copy of R29's placed database reproduced R29
exactly (tree-stage database sha1 887b409f, final setup +56.1 ps). With the
tree builder's skew limit 1 ps higher or lower, the final setup was +23.1
and +16.6 ps, and the hold buffers 4,526 and 4,879. A change of the tree is
therefore judged by its class counts and its cause, not by one run's setup.

6. SLVT count
=============

R29's power split counts 13,824 SLVT cells, 6,912 of them fill and decap.
The fill and decap cells are SLVT masters in the DEF (DECAPx1 to x10 and
FILLER, FILLERxp5 ``_SL``: 1,146, 639, 876, 473, 576, 1,338 and 1,864), which
the filler places only in gaps beside SLVT cells; no cell is counted twice.
That the SLVT logic cells number 6,912 too is a coincidence. The SLVT share
of the grade counts standard cells with a timing model: 6,912 of 62,184,
11.12%.

7. Leakage
==========

``make leakage-ss``: standard-cell leakage at SS 100 C 1.524 mW (LVT 0.879,
SLVT 0.645 mW), 3.586 mW with the macros' typical figure.
