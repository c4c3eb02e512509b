=====================================================
R15: leakage recovery by threshold swap on release 1.1
=====================================================

Release 1.1 closed timing with every standard cell in LVT and kept 69.4 ps of
setup slack at the slow corner, most of it on paths that need far less. The
leakage ECO swaps LVT cells of the routed database to the RVT cell of the same
footprint and pins where the slack allows (``make vt``, ``eco/vt_swap.tcl``).
This record gives the base's power and cells, the ECO's tries, the figures
before and after, and what limits further recovery. The after figures are
those of the whole sign-off run R16, which rebuilt base and ECO from a fresh
clone of commit e7a5d04.

1. The base
===========

The base database is rebuilt by ``make eco`` unchanged: its routed DEF is
byte for byte that of R13 (sha256 422fe146b5e3d72c). The sign-off command's
power check on it (``signoff run signoff/lpd.toml --only power``, typical
corner, workload run) gave the figures below, which equal R13's to the
microwatt. Power by purpose comes from the check's per-instance table through
``scripts/power_by_purpose.py``.

================  =======  ============  =============  ===========  ==========
Purpose           Cells    Internal mW   Switching mW   Leakage mW   Total mW
================  =======  ============  =============  ===========  ==========
Logic             39,827   2.473         4.344          0.0408       6.857
Registers         11,037   9.425         1.274          0.0314       10.731
Hold buffers      5,042    1.177         0.291          0.0058       1.475
Repair buffers    4,001    0.468         1.478          0.0065       1.953
Clock tree        1,053    1.915         2.750          0.0049       4.670
Macros            16       26.016        0.061          2.0624       28.139
Total             60,976   41.475        10.198         2.1518       53.825
================  =======  ============  =============  ===========  ==========

The sixteen ``fakeram_256x64`` macros leak 2.062 mW by their typical view,
96% of the block's 2.15 mW. The standard cells leak 0.089 mW at the typical
corner. At SS 100 C the slow Liberty gives them 0.989 mW
(``scripts/leakage_ss.py``, mean over each cell's listed states), eleven
times their typical figure, and with the macros' typical figure, the only one
the kit has, the block leaks 3.05 mW. Every standard cell is LVT, the
clock tree included, and no cell is SLVT.

2. The swap
===========

The ECO reads the released database, the sign-off command's extraction of it
(``signoff run signoff/lpd.toml --only parasitics``) and the flow's own
extraction, and times every swap at the slow and fast corners with both. The
candidates are the 59,907 LVT cells outside the clock tree, taken from the most
slack down in groups of 256. A group is kept if setup at the slow corner stays
at 33 ps or more (30 ps of margin and a guard of 3 ps), hold at the fast corner
at 11 ps or more (10 ps and 1 ps), and no slew, capacitance or fanout limit is
newly broken. A group that misses the setup floor gives back the cells on the
worst path until it holds, and one that breaks another limit is tried in
halves. A cell whose slack, read again before its group, lies less than 3 ps
above the floor is left in LVT. The clock tree's 1,053 buffers and gates stay
LVT, because the insertion and skew limits rest on them.

Three tries were made, each from the same database:

====  ==========================================  =======  =========  ========  =========
Try   Floors held under                           Swapped  Setup ps   Hold ps   Run time
====  ==========================================  =======  =========  ========  =========
1     sign-off extraction only, halving groups    51,095   +33.0      +11.7     5 min
2     both extractions, halving groups            50,365   +33.3      +12.4     32 min
3     both extractions, worst paths given back    47,603   +35.3      +12.6     15 min
====  ==========================================  =======  =========  ========  =========

Setup and hold are those of the sign-off extraction. Try 1 left the flow's
extraction, which the hand-off SPEF and timing models carry, at +12.9 ps: on
the swapped paths it reads about 10 ps less slack than sign-off's, and up to
24 ps less on the worst 2,000 endpoints, because its wire capacitance is about
5% higher and RVT cells drive it more slowly. The floors are therefore held
under both. Try 2 kept 2,762 cells more than try 3 but took twice as long,
since a group with one bad cell was halved down to it. Those cells leak
about 0.004 mW at the typical corner, so try 3 is the ECO. A trial sign-off
run on try 2's layout passed frozen, equiv, lvs, slack, electrical and power
(52.88 mW in all, 2.090 mW of leakage).

The RVT fast Liberty of the kit gives the XOR2 and XNOR2 cells one arc more
than the slow one. The timer passes it by, with a warning, and times those
cells by their conditional arcs, as sign-off does.

3. Before and after
===================

The figures below are the base's (R13 and the power check above) and the
ECO's from R16, the sign-off command's unless a project script is named.

==================================  ==============  ==============  =========
Figure                              Base (R13)      ECO (R16)       Change
==================================  ==============  ==============  =========
Power, workload, typical            53.825 mW       52.891 mW       -1.7%
Internal power                      41.475 mW       40.774 mW       -1.7%
Switching power                     10.198 mW       10.026 mW       -1.7%
Leakage power                       2.152 mW        2.091 mW        -2.8%
Leakage of standard cells           0.089 mW        0.029 mW        -68%
Clock network power                 4.670 mW        4.636 mW        -0.7%
Sequential power                    10.731 mW       10.352 mW       -3.5%
Combinational power                 10.285 mW       9.764 mW        -5.1%
Macro power                         28.139 mW       28.139 mW       0
Leakage at SS 100 C (own script)    3.051 mW        2.419 mW        -20.7%
Same, standard cells alone          0.989 mW        0.357 mW        -64%
Setup slack, func, SS               +69.4 ps        +35.6 ps
Hold slack, FF                      +12.8 ps        +12.5 ps
Setup slack, flow extraction        +64.3 ps        +33.0 ps
Clock skew (sign-off)               35.4 ps         35.5 ps
Static IR drop, VDD and VSS         1.11%, 0.86%    1.11%, 0.85%
Cells, LVT and RVT                  60,960 and 0    13,357, 47,603
==================================  ==============  ==============  =========

The leakage goal (1.29 mW) and the 40% fall at SS 100 C are missed, and the
goal of less than 53.8 mW in all is met. Internal power fell as much as
leakage did in absolute terms, because the RVT cells' internal energy is
lower. The sign-off command's frozen check found no cell added, removed or
moved, no net rerouted and 47,603 cells resized, with ports, pins, outline,
placement, clock tree, logic and every layer unchanged.

4. Cells by threshold and slack
===============================

The cells by purpose and threshold, and each cell's worst setup slack at the
slow corner under either extraction, are listed below from the ECO's reports
(``vt_census_*.rpt``, ``vt_slack_*.rpt``) in R16.

The cells by purpose and threshold are listed below, before and after.

==============  ==========  ==========  ==========
Purpose         Before LVT  After LVT   After RVT
==============  ==========  ==========  ==========
Logic           39,827      10,331      29,496
Registers       11,037      1,091       9,946
Hold buffers    5,042       68          4,974
Repair buffers  4,001       814         3,187
Clock tree      1,053       1,053       0
Total           60,960      13,357      47,603
==============  ==========  ==========  ==========

No cell is SLVT before or after. The histogram below counts each cell by the
worst setup slack through it, the lower bound of each bin in ps.

==============  ======  ======  ======  ======  ======  ======  ======  ======
Purpose, when   30      50      100     150     200     300     500     untimed
==============  ======  ======  ======  ======  ======  ======  ======  ======
Logic, before   0       8,245   13,451  7,229   5,485   3,666   1,689   62
Logic, after    14,485  13,837  3,950   2,208   2,753   1,399   1,133   62
Registers, b.   0       1,059   1,441   800     1,113   6,016   608     0
Registers, a.   2,050   1,348   551     538     1,874   4,635   41      0
Hold, before    0       58      31      11      487     2,100   2,355   0
Hold, after     70      27      64      61      1,951   790     2,079   0
Repair, before  0       604     1,031   266     701     1,162   233     4
Repair, after   1,155   793     270     328     813     526     112     4
Clock, before   0       143     70      30      65      95      650     0
Clock, after    197     43      16      37      32      183     545     0
==============  ======  ======  ======  ======  ======  ======  ======  ======

No cell lies below 30 ps before or after. Before the swap half of the logic
had 100 ps or more to spare. After it, 70% of the logic and most repair
buffers lie between 30 and 100 ps, and the hold buffers keep their large
slack because their paths are short. The clock tree's cells did not change,
but 197 of them now clock paths that the swap brought near the floor.

5. What limits further recovery
===============================

The targets are out of reach of any threshold swap. At the typical corner the
macros' 2.062 mW alone lie 60% above the 1.29 mW goal. With every standard
cell in RVT, timing aside, the standard cells' 0.089 mW would fall about
tenfold (an RVT inverter leaks 49 pW at the typical corner, the LVT one 486 pW),
and the block would still leak about 2.07 mW. At SS
100 C the macros' typical figure keeps the block's fall under 32% even if the
standard cells leaked nothing. Both misses stand in ``signoff/pending``. The
swap itself is limited by timing: the 12,304 candidates left in LVT lie on
paths that the swap brought to within a few picoseconds of the floor, and the
clock tree stays LVT by rule. Together they leak 0.022 mW at the typical corner.

The largest consumers after the ECO, for the next power job, are the macros
(28.1 mW, of which 26.0 mW is the internal power of their accesses in the
workload and 2.06 mW leakage), the registers (10.4 mW, of which 9.1 mW is the
scan flops' internal power), the logic (6.5 mW) and the clock tree (4.6 mW). A macro view with
its own leakage at the slow corner, or a memory with a retention or
light-sleep mode, is where leakage can fall further. Clock gating by enable
at a finer grain would cut the register and clock-tree shares.

6. What went unchecked
======================

The macros' leakage at SS 100 C is not known: the kit has only their typical
view, so the slow-corner totals carry the typical figure. The standard cells'
slow-corner leakage is the mean over each cell's listed states, not weighted
by the workload. Decap, filler and tap cells have no model and count as zero.
