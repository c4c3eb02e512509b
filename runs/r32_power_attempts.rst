====================================================
R32: hold repair, gates, scan order and global route
====================================================

Each change below was run in the working checkout through the closing ECO
(4 flow threads, the last at 6; the fresh clone of R33 at 8 threads gave the
last one's layout again, figure for figure), judged by the hold census by
class (``scripts/buffer_census.py``) against release 2.0's layout (R29) and
by the flow's timing after the tree, after global routing and after the
closing ECO. Setup is at SS and hold at FF, by the flow's own extraction.

1. Steps and results
====================

======================================  =======  =======  =======  =======  =========
Item                                    R29      HB2      E4       E5       E5 / R29
======================================  =======  =======  =======  =======  =========
Commit                                  454477b  aae114f  0c3dc22  6936f83
Hold-repair cells                       4,903    3,649    2,555    2,123    43%
Hold-repair area (um2)                  400.9    242.3    178.9    153.4    38%
Fill registers from the fill pins       2,388    1,248    1,093    1,028
Decode F1 from the fill registers       488      541      236      250
Scan links within one gate              909      964      380      112
Scan links across gates                 246      268      245      53
Scan links, area (um2)                  88.22    72.80    37.34    9.99     11%
Macro write data (both classes)         461      320      304      265
Queue registers (both classes)          162      196      201      310
SLVT clock gates                        41       41       0        0
Overflowing gcell edges                 1        1        0        0
Setup after global routing (ps)         +48.7    +42.4    +45.1    +21.3
Setup after the closing ECO (ps)        +56.1    +49.2    +53.0    +34.1
Hold after the closing ECO (ps)         +12.2    +10.5    +11.0    +10.3
Cell area (um2)                         9,485.3  9,321.9  9,265.5  9,245.8
======================================  =======  =======  =======  =======  =========

2. Delay cells in hold repair (HB2)
===================================

The flow bars the kit's weak and delay cells (``*xp*``) in every repair. At
the fast corner HB4xp67 gives about 31 ps for 0.102 um2 and HB1xp67 about
12 ps for 0.058 um2, against BUFx2's 14 ps for 0.073 um2. ``flow/repair.tcl``
now runs hold repair apart from setup repair, after the tree, after global
routing and in the closing ECO, with the four LVT delay cells freed for it
alone. The first try ran the hold repair without the stage's setup margin,
and it took setup after global routing from +42.5 to -1.4 ps (two HB1xp67 in
the queue's W1 path); with the margin passed on, setup stayed at +42.4.
The repair took HB1xp67 for most ends (2,478 of 3,649 cells). The final
layout has no slew, capacitance or fanout miss, and the router ended with
no violation.

3. Global-route overflow
========================

The last overflowing edge (x 118.6, y 95.2 um, R27 and R29) lay on M6
where the lane words that cross the array pass from a macro, whose M6 has
full capacity, into the pin channel of lanes 2 and 3, whose rows held a
quarter of M6 back. A try that started the reserve one gcell inside every
row area put 27 edges on M6 and M7 at the new edge of the reserve, at every
pin channel and at the west part's edge, which places the cause at the step
in capacity. With no M6 reserve over the two pin channels (M7 keeps its
reserve there, the wide row areas keep both), global routing ended with no
overflow.

The router writes a route's congestion report from the markers that it
keeps in the database, and a route that stores no marker writes those of an
earlier route there: the run with the channel change first read 2 edges
from the report, while the router's own final table gave none. The flow's
global-route summary now removes the old markers before its last route and
requires the report and the stored markers to agree. R29's edge was real:
its router's final table gives one on M6.

4. Closing ECO (E4)
===================

The 41 SLVT clock gates go back to LVT in the closing ECO before the
constraints are read (R31, section 4), and the ECO's hold repair pads only
the ends under its margin, which is 11 ps (release 2.0's ECO kept slack in
hand at every end near the margin and added 1,473 buffers for 8 ends under
it). Hold-repair cells fell by 1,094, most of them on scan links within a
gate and on the fill-to-F1 pairs.

5. Scan order by clock leaf (E5)
================================

``flow/scan_reorder.tcl`` orders each chain after the tree, before timing
repair: the flops of a chain are grouped by the tree's leaf net within their
clock gate, and each link is weighed by the hold gap that its two clock
paths leave after common-path credit (late arrival at the capture flop less
early arrival at the launch flop) against its wire, at 10 um a ps. The 16
chains keep their lengths (13 of 690 flops and 3 of 689), the scan ports and
the chains' regions, and the spare flops stay off them. The shift
simulation passes (16 chains, 1,396 edges, no errors). Scan-link hold cells
fell from 625 to 165. Setup after the closing ECO fell to +34.1 ps, on the
queue's W1 paths, within the spread that one change of the tree gives (R31,
section 5).

This layout is not equivalent to the RTL: the reorder moved a load buffer
that also fed functional logic onto the new last flop of some chains. No
equivalence proof was run on these tries; R33 found the fault and gives the
fixed order's figures.

6. Leakage recovery on release 2.0's layout
===========================================

``flow/leakage.tcl`` (commit 2f22684) was first run on a copy of release
2.0's final layout, with R29's sign-off extraction, at 4 threads, in 704 s:
41,891 cells swapped (37,180 LVT to RVT, 3,849 SLVT to LVT, 862 SLVT to
RVT), the clock network (966 cells), the spares and 7,613 cells in the
decode fix's cones held. Standard-cell leakage at SS 100 C fell from 1.524
to 0.639 mW and the SLVT share to 3.54%; setup at SS from +58.3 to +35.4 ps
(sign-off's extraction) and +35.0 (the flow's); hold at FF from +12.0 to
+11.6 ps; the decode fix's cones lost at most 0.5 ps. R33 runs it on the
new layout.

7. Not taken
============

- Clock edits for the fill registers (R31, section 2): they are within 10 ps
  of the reference already.
- Macro gates one level higher for the write data's hold (R31, section 3):
  skew at SS 59.6 ps against the limit of 60.
