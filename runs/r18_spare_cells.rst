===========================================
R18: spare-cell clusters in the base layout
===========================================

Release 1.2 held no spare cells, so a change of logic after tape-out would
have needed every mask again. The specification's section on spare cells
plans 72 clusters of 16 LVT spares and two tie cells each over the
standard-cell area. In this run ``flow/spares.tcl`` placed them, fixed and
not to be touched, before global placement, and the base layout, the hold
ECO and the leakage ECO were rebuilt on it unchanged in method. The run
used the sources of commit 300434d in the working checkout, 8 flow threads.
The whole flow to the hold ECO took 3 minutes and the leakage ECO 21.

1. Placement of the clusters
============================

Every cluster found free sites near its grid point. The stage takes the
pair of rows nearest the point and steps out site by site past tap cells. The placer packed the logic around the clusters, and
the base routed with no global-route overflow and no router violation. The
leakage ECO's floors held, and its frozen check passed all 27 items against
the new base.

The clusters, spares and tie cells by region are listed below, from ``make
check-spares``. Every cluster holds two each of INVx2, NAND2x1 and NOR2x1 and
one each of the other kinds, so the count of a kind in a region is its
cluster count or twice it.

=============  ========  ============  ===========  ===========  ========  ======
Figure         Decode    Start chains  Channel 0-1  Channel 2-3  Strip     Pick
=============  ========  ============  ===========  ===========  ========  ======
Clusters       22        11            11           11           16        1
Spare cells    352       176           176          176          256       16
Tie cells      44        22            22           22           32        2
=============  ========  ============  ===========  ===========  ========  ======

The 1,152 spares take 138.6 um2 and the 144 tie cells 6.3 um2.

2. Distance to a cluster
========================

The largest Manhattan distance from the centre of a logic cell to the box of
the nearest complete cluster is listed below by region, against the plan.

=============  ===========  ==========  ============  ================================
Region         Logic cells  Limit (um)  Largest (um)  Cell
=============  ===========  ==========  ============  ================================
Decode array   26,164       15          14.58         ``scan_in_buffer_9``
Start chains   8,353        15          13.80         ``_078798_``
Channel 0-1    4,632        15          10.85         ``hold10631``
Channel 2-3    4,223        15          10.91         ``rebuffer4565``
Strip          17,109       19          18.28         ``_076386_``
Pick fence     558          19          13.88         ``_076008_``
=============  ===========  ==========  ============  ================================

The decode array's worst cell is a scan-in buffer at the north edge, where
the grid's first row lies 8 um inside the core. With one cluster of the
decode array removed from the layout, the region's largest distance rose
only to 14.72 um, because its neighbours across the column stand 16 um away.

3. Cells, area and timing
=========================

The cells by purpose are listed below before (R16, release 1.2) and after,
from the leakage ECO's census. Spares and their tie cells are LVT and are
not swapped.

==============  ==========  ==========  ==========  ==========
Purpose         R16 LVT     R16 RVT     R18 LVT     R18 RVT
==============  ==========  ==========  ==========  ==========
Logic           10,331      29,496      11,074      29,138
Registers       1,091       9,946       1,049       9,988
Hold buffers    68          4,974       24          4,709
Repair buffers  814         3,187       876         3,154
Clock tree      1,053       0           1,027       0
Spare cells     0           0           1,152       0
Spare ties      0           0           144         0
Total           13,357      47,603      15,346      46,989
==============  ==========  ==========  ==========  ==========

The standard-cell area grew from 9,409.4 to 9,550.5 um2 (+1.5%), and the
utilization of cells and macros from 65.3% to 65.7% of the core. The clock
tree reaches 11,125 sinks, the 72 spare flip-flops among them.

Setup at the slow corner and hold at the fast corner at each stage are
listed below, from the flow's own reports.

==================  ==============  =============  ==============  =============
Stage               R16 setup (ps)  R16 hold (ps)  R18 setup (ps)  R18 hold (ps)
==================  ==============  =============  ==============  =============
Clock tree          +18.0           +10.0          +48.4           +10.1
Global route        +58.9           +10.0          +47.1           +10.0
Detailed route      +64.4           +9.2           +52.3           +8.5
Hold ECO            +64.3           +13.2          +52.1           +12.7
Leakage ECO         +33.0           +12.7          +33.0           +12.9
==================  ==============  =============  ==============  =============

The worst setup path is the decoder's F1 to F2 path of segment 2 in both
layouts. The base lost 12 ps of setup at detailed routing, in the region
that holds the most clusters. The placement differs throughout, so the
share of the clusters in that loss was not isolated. The leakage ECO then
swapped 46,989 of 60,012 candidates (47,603 of 59,907 in R16) down to its
floor of 33 ps.

4. Leakage at SS 100 C
======================

``make leakage-ss`` gave the figures below.

==================  =========  =========  =======
Part                Base (mW)  ECO (mW)   Fall
==================  =========  =========  =======
Block, with macros  3.062      2.436      20.5%
Standard cells      1.000      0.373      62.7%
==================  =========  =========  =======

Against the same ECO layout with the spare components taken out of the DEF,
the spares and ties leak 0.015 mW at SS 100 C, 4% of the standard cells'
0.373 mW and 0.6% of the block. The 40% target stays missed, for the cause
given in R15, and its row in ``signoff/pending`` carries these figures.

5. Checks run
=============

The own provision check passed all 6,493 items on the ECO's layout. On a copy
of that DEF with ``spare_decode_07_nand2_1`` removed it exited 1 with
``FAIL spare_decode_07_nand2_1: not in the DEF``, and on a copy with pin B1 of
``spare_strip_05_aoi22_0`` taken off its tie net it exited 1 with ``FAIL
spare_strip_05_aoi22_0/B1 input: floating, on no net``. A copy with a
component removed but the DEF's component count left as it was stopped the
check with exit 2. The planted small cases of ``make check-spares-selftest``
fail as planned.

Equivalence of the base netlist with the RTL passed (``make equiv``), and
the sign-off command passed ``structure``, ``equiv``, ``rtl`` and
``placement`` on the base and ``frozen`` (27 of 27), ``slack`` (36 of 36)
and ``electrical`` (13 of 13) on the ECO, each run with ``--only``. The spares
needed no entry in either sign-off configuration. The whole runs follow in
R19 and later records.
