===========================================
R18: spare-cell clusters in the base layout
===========================================

Release 1.2 held no spare cells, so a change of logic after tape-out would
have needed every mask again. The specification's section on spare cells
plans 72 clusters of 16 LVT spares and two tie cells each over the
standard-cell area. In this run ``flow/spares.tcl`` placed them, fixed and
not to be touched, before global placement, and the base layout, the hold
ECO and the leakage ECO were rebuilt on it unchanged in method. The run used
the sources of commit 8bb217f in the working checkout, with 8 flow threads.
The flow to the hold ECO took 3 minutes and the leakage ECO 21.

1. The first try
================

The first layout (commit 300434d) had plain ``DFFHQNx1`` spare flops. It
routed with no overflow and no router violation, and its base kept +52.3 ps
of setup after routing. The whole sign-off run started on it stopped in the
view check, whose chain trace refused 72 flops that were not scan flops::

    FAIL  netlist trace of the chains failed: FAIL  72 flops are not scan
          flops, such as spare_chains_00_dff_0 (DFFHQNx1_ASAP7_75t_L), ...

The review of the plan then showed that a plain flop taken into use by a
metal-only change could never be scanned (DR-16 in the design review). The
spare flops became ``SDFHx1`` with D, SE and SI tied low and held off the
chains, and the stitching, the scan DEF and the chain checks leave them out
by name. The figures below are those of the second layout.

2. Placement of the clusters
============================

Every cluster found free sites near its grid point. The stage takes the pair
of rows nearest the point and steps out site by site past tap cells. The
placer packed the logic around the clusters, and the base routed with no
global-route overflow and no router violation.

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

The 1,152 spares take 143.8 um2 and the 144 tie cells 6.3 um2, 150.1 um2 in
all.

3. Distance to a cluster
========================

The largest Manhattan distance from the centre of a logic cell to the nearest
edge of a complete cluster is listed below by region, against the plan.

=============  ===========  ==========  ============  ================================
Region         Logic cells  Limit (um)  Largest (um)  Cell
=============  ===========  ==========  ============  ================================
Decode array   26,601       15          14.47         ``hold15864``
Start chains   8,510        15          13.82         ``_063373_``
Channel 0-1    4,734        15          10.91         ``_056609_``
Channel 2-3    4,311        15          10.91         ``hold11520``
Strip          17,062       19          18.17         ``rebuffer5214``
Pick fence     501          19          14.12         ``_086021_``
=============  ===========  ==========  ============  ================================

With one cluster of the decode array removed from the layout, the region's
largest distance rose only to 14.72 um, because the neighbouring clusters
across the column stand 16 um away.

4. Cells, area and timing
=========================

The cells by purpose are listed below before (R16, release 1.2) and after,
from the leakage ECO's census. Spares and their tie cells are LVT and are
not swapped.

==============  ==========  ==========  ==========  ==========
Purpose         R16 LVT     R16 RVT     R18 LVT     R18 RVT
==============  ==========  ==========  ==========  ==========
Logic           10,331      29,496      10,584      29,545
Registers       1,091       9,946       1,055       9,982
Hold buffers    68          4,974       45          5,520
Repair buffers  814         3,187       819         3,176
Clock tree      1,053       0           993         0
Spare cells     0           0           1,152       0
Spare ties      0           0           144         0
Total           13,357      47,603      14,792      48,223
==============  ==========  ==========  ==========  ==========

The standard-cell area grew from 9,409.4 to 9,623.4 um2 (+2.3%), of which
150.1 um2 are the spares and their ties and most of the rest 523 more hold
buffers, and the utilization of cells and macros rose from 65.3% to 65.9% of
the core. The clock tree reaches 11,125 sinks, the 72 spare flops among them.

Setup at the slow corner and hold at the fast corner at each stage are
listed below, from the flow's own reports.

==================  ==============  =============  ==============  =============
Stage               R16 setup (ps)  R16 hold (ps)  R18 setup (ps)  R18 hold (ps)
==================  ==============  =============  ==============  =============
Clock tree          +18.0           +10.0          +39.9           +10.0
Global route        +58.9           +10.0          +55.1           +10.0
Detailed route      +64.4           +9.2           +61.3           +7.1
Hold ECO            +64.3           +13.2          +61.3           +12.8
Leakage ECO         +33.0           +12.7          +33.0           +11.5
==================  ==============  =============  ==============  =============

The leakage ECO swapped 48,223 of 60,726 candidates (47,603 of 59,907 in
R16) down to its setup floor of 33 ps, and hold at the fast corner came to
11.5 ps against its floor of 11 ps.

5. Leakage at SS 100 C
======================

``make leakage-ss`` gave the figures below.

==================  =========  =========  =======
Part                Base (mW)  ECO (mW)   Fall
==================  =========  =========  =======
Block, with macros  3.079      2.436      20.9%
Standard cells      1.017      0.374      63.2%
==================  =========  =========  =======

Against the same ECO layout with the spare components taken out of the DEF,
the spares and ties leak 0.015 mW at SS 100 C, 4% of the standard cells'
0.374 mW and 0.6% of the block. The 40% target stays missed, for the cause
given in R15, and its row in ``signoff/pending`` carries these figures.

6. Checks run
=============

The own provision check passed all 6,637 items on the ECO's layout. On a copy
of that DEF with ``spare_decode_07_nand2_1`` removed it exited 1 with
``FAIL spare_decode_07_nand2_1: not in the DEF``, and on a copy with pin B1 of
``spare_strip_05_aoi22_0`` taken off its tie net it exited 1 with ``FAIL
spare_strip_05_aoi22_0/B1 input: floating, on no net``. On the first layout a
copy with a component removed but the DEF's component count left as it was
stopped the check with exit 2. The planted small cases of ``make
check-spares-selftest`` fail as planned.

The hand-off views and their read-back, the floorplan, withdrawn-shape,
flow, bump-source, scan shift, four-state, SLVT and clock-tree checks passed
on the ECO's layout in the working checkout. On the first layout, equivalence
of the base netlist with the RTL passed, and the sign-off command passed
``structure``, ``equiv``, ``rtl`` and ``placement`` on the base and
``frozen`` (27 of 27), ``slack`` (36 of 36) and ``electrical`` (13 of 13) on
the ECO, each run with ``--only``. The spares needed no entry in either
sign-off configuration. The whole runs on the second layout follow in R19
and later records.
