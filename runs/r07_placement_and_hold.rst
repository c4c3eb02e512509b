=============================================
R07: placement guidance and the hold buffers
=============================================

The synthesis netlist in ``build/synth`` (sha256 ``439e31c8``) was taken from
the floorplan through the hold ECO with the flow of commit 7b41858 and 4
threads, once as it stands (before) and once with ``flow/place_guide.tcl``
as the hook ahead of global placement (after). Both runs used the same
netlist and settings, took about 4 minutes each and peaked at 1.4 GB. The
netlist differs from that of R03, so R03's figures are not compared here.

1. Global route
===============

1.1 Cause
---------

In the unguided placement the pick and the L4 response registers stood in
the lane 2-3 channel at the level of banks 2 and 3 (mean at 127.2, 85.9 um),
and half of lane 1's word registers followed them (x from 77.5 to 121.6 um).
The words of lanes 0 and 1 then crossed lanes 1 and 2 through the gap
between banks 2 and 3. The routed flow's global route found its tightest
gcells at lane 1's side of that gap, at 116% of what detailed routing can
fill from (83.2, 90.1) to (85.5, 92.3) um, and its last overflowing edge, a
horizontal one, at lane 2's side from (120.84, 89.49) to (121.41, 90.06) um.

South of lane 2 the queue's choice logic, the cone of about 2,600 cells and
16,000 pins behind ``u_queue.entry_chosen``, is packed into a knot. With the
lookup fenced alone, the tightest gcells of the placement's route moved
there (108% at 114.0, 21.7).

1.2 Fix
-------

``flow/place_guide.tcl`` fences the pick cone with the ``l3_*`` and
``response_*`` registers (487 cells) in the strip under lanes 1 and 2, in a
box of 37.78 by 4.32 um sized for half density, and pads each cell of the
choice cone (2,047 cells, buffers left out) by two sites on either side.
The placer keeps every other cell out of a region, so the fence is kept
small. A first try with regions over the whole pin channels emptied the
channels of everything else and was dropped. With the pick in the strip,
each lane's words stay in the channel that its macros face (lane 1 at x
78.4 to 80.4 um) and the words of lanes 0 and 1 reach the pick through the
channel's mouth.

1.3 Results
-----------

The global-route figures of both runs are listed below. The placement's
route is the flow's ``grt`` target, with the platform's reserve and the
clock nets not yet buffered. A second route of the same placement leaves
out the nets of over 200 pins, which before the tree are the clock and the
20 gated clocks of the queue's entries (276 pins each). The last row routes
the database of the routed flow's global route afresh with up to 100 rounds.

=======================================  ==========================  ==========================
Figure                                   Before                      After
=======================================  ==========================  ==========================
Placement route, edges over at the end   0 (8 rounds)                2 (6 rounds)
Placement route, tightest area           107% at (123.1, 90.1)       100% at (78.7, 86.6)
Placement route, wire length             612,507 um                  618,794 um
Same without nets over 200 pins          1 edge, 105%                0 edges, 100%
Flow global route, after round 0         630 tracks on 583 edges     492 tracks on 483 edges
Flow global route, rounds                19                          6
Flow global route, tightest area         116% at (83.2, 90.1)        106% at (82.1, 73.0)
Flow global route, wire length           648,151 um                  656,791 um
Flow, edges over after the repairs       1                           1
Fresh route of that database             0 edges after 10 rounds     0 edges after 4 rounds
Router violations                        0                           0
=======================================  ==========================  ==========================

The guidance removes the crossing and lowers the worst gcells from 116% to
106%, but the flow's own summary still reads one overflowing edge after the
repairs (``overflowing gcell edges 1``), now at lane 1's side of the same gap
(80.37, 89.49). The nets on it are lane 1's bank multiplexer, its words, two
write-data drivers, one queue clock net and the scan-enable tree, all of the
channel itself. The two edges left in the placement's route carry the
unbuffered queue clock nets and vanish when those are left out. A padding of
one site on the bank multiplexers, tried next, left four edges and was
dropped.

The worst setup slacks through the macros' read data are listed below, at
the slow corner on the routed and extracted layout. Read is from each lane's
macros to its word registers, pick from the words to the response registers.

=======================  =============  =============
Path                     Before (ps)    After (ps)
=======================  =============  =============
Read, lane 0             +410.8         +416.3
Read, lane 1             +421.7         +405.6
Read, lane 2             +449.2         +445.2
Read, lane 3             +463.4         +450.9
Pick, worst lane         +174.2         +185.2
Response to the pins     +233.9         +231.5
=======================  =============  =============

The flow's slack at each stage is listed below (setup at the slow corner,
hold at the fast corner, both in ps). Hold before the tree is not repaired.

================  ===============  ===============  ===============  ===============
Stage             Setup before     Setup after      Hold before      Hold after
================  ===============  ===============  ===============  ===============
placement         +65.1            +35.2            -0.1             -0.1
cts               +33.7            +37.0            +10.0            +10.0
global route      +50.7            +57.5            +10.3            +10.0
detailed route    +51.5            +58.2            +8.9             +7.0
hold ECO, final   +51.5            +58.1            +11.7            +11.9
================  ===============  ===============  ===============  ===============

2. Buffers
==========

2.1 Breakdown
-------------

The buffers of the final layouts are broken down by purpose below. They are
counted from each stage's database by name (``clkbuf`` for the tree,
``input`` and ``output`` for the ports, ``rebuffer`` and ``load_slew`` for
the placement's repairs, ``hold`` for hold repair) and by the stage in which
each name first appears. The third column is the experiment of 2.3.

=============================  ========  ========  ==================
Purpose                        Before    After     Chains by gate
=============================  ========  ========  ==================
Clock tree                     890       980       958
Port buffers                   670       670       670
Scan port buffers              32        32        32
Placement repair               1,906     1,920     1,937
Hold, clock tree stage         9,467     10,083    3,018
Hold, global route stage       2,675     2,745     1,166
Hold, ECO                      929       1,462     1,241
Total                          16,569    17,892    9,022
Standard cells                 69,027    70,457    61,359
=============================  ========  ========  ==================

The hold buffers of all three stages are split below by the pin that each
chain of them ends on.

=================================  ========  ========  ==================
Endpoint                           Before    After     Chains by gate
=================================  ========  ========  ==================
Scan input of a queue register     9,529     10,025    936
Fill port into an F0 register      1,686     1,959     2,402
Other scan inputs                  798       855       274
Other                              1,058     1,451     1,813
=================================  ========  ========  ==================

2.2 The F0 clock gate
---------------------

No clock gate was found clocked 31 ps after the mean. The arrivals of two of
the payload gate's registers on the routed and extracted layout (before)
are listed below, each taken midway between its early and late arrival as
the port budgets take them, against the mean that the budgets use (163.1 ps
at the fast corner and 268.5 ps at the slow corner).

==================================  ============  ============
Register                            Fast (ps)     Slow (ps)
==================================  ============  ============
``u_fill.f0_slot[4]``               +3.8          +2.2
``u_fill.f0_entry_valid[3]``        +1.5          +0.8
==================================  ============  ============

The 31 ps of R03 is the gap that a port's hold check sees between the
reference register's early arrival and the capturing register's late one,
as in this path into ``u_fill.f0_entry_offset[20]`` at the clock tree
stage::

    155.3 ^ u_queue.g_entry[17].vector[176]$_DFF_P_/CLK (reference, early)
    183.2 ^ u_fill.f0_entry_offset[20]$_DFF_P_/CLK (capture, late)

The capturing register's own early and late arrivals lie 25.1 ps apart
(158.1 and 183.2 ps), which is the 5% derates, and its early arrival is
2.8 ps after the reference's. With the 8 ps of uncertainty and the 10 ps
margin, each fill input then needs about three BUFx2 whatever the tree
does. The tree was therefore left as it is, and the ECO keeps what remains.

2.3 Queue scan chains
---------------------

Most hold buffers sit on the scan links between queue registers. The chains
are stitched by location, so 56% of the links join registers behind
different clock gates, whose clock paths part near the root of the tree.
The derates on the rest of those paths (about 130 ps at the fast corner)
leave the link short of hold however well the tree is balanced. A tighter
``-max_skew`` of 20 ps, tried at the tree, gave more hold buffers (11,419
against 10,083) and a later tree (314 to 338 ps against 264 to 289 ps).

In an experiment that was not committed, the flops of each chain were taken
gate by gate, each gate's flops in the usual serpentine, so that 97% of the
links share their gate. The chains kept their regions and lengths (690).
With the guidance of 1.2, the final layout then held 9,022 buffers among
61,359 cells, with setup at +69.4 ps, hold at +12.9 ps, no router violation
and two overflowing edges after the global route's repairs. The chains' wire
doubled (24 to 52 mm).

3. Not checked
==============

The sign-off command's slack check alone was run on the guided layout, and
passed at every corner in both modes with setup at +72.0 ps and hold at
+11.4 ps. Its other checks, the equivalence check, the scan shift simulation
and the clock check were not run on either layout, and the experiment's
chains were not simulated. The flow's global route still ends one edge over
the reduced capacity after its repairs, and the placement's route two edges
over, from the unbuffered clock nets. The ECO's hold buffers rose from 929
to 1,462 with the guidance, 855 of them on the queue's scan links.
