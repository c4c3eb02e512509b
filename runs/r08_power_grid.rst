=====================================
R08: power grid through M7, bump pads
=====================================

R04 failed the DRC deck in two rules at the power grid's via stacks from the
M5 straps to the M8 straps, and read a static drop of 2.93% on VDD against
the limit of 3%. This run replaced the stacks with M7 straps and modelled the
bumps as pads. It used the synthesis netlist of the RTL before the
equivalence fixes of R05, the grid script of this change and otherwise the
flow of R03, and ran to the final views (``make eco``, 6 threads, in a build
folder of its own). The drc and ir checks of the sign-off command then ran
alone on its views (``--only drc`` and ``--only ir``).

1. DRC
======

Each M5-to-M8 stack left an M6 pad 0.054 um wide and 1.536 um long across
the layer's direction, the width of the M8 strap, and V7 cuts with no M7
enclosure. The grid now has M7 straps 0.544 um wide at the M9 pitch, and
joins each layer only to the next one: M5 to M6, M6 to M7 (cuts 0.34 by
0.08 um apart), M7 to M8 and M8 to M9. The macro grid's stack to M8 was
removed, since its M5 straps reach M6. The drc check found no marker in the
two rules, and nothing else beyond what stock blocks give::

    FAIL  drc          3 of 5 items passed, 1404 s
            fail pending/rule/M6.W.2: nothing fails under the pending row lpd:drc:rule/M6.W.2: remove the row
            fail pending/rule/V7.M7.EN.1: nothing fails under the pending row lpd:drc:rule/V7.M7.EN.1: remove the row
            note: the deck ran on 69 of the die's 345 windows; --seed draws others

Both rows left the pending list. The deck ran on 69 of 345 windows, as in
R04, where both rules showed in every window that held a stack. Windows
other than those drawn were not checked.

2. Static IR drop
=================

R04 fed each rail at one point a bump, on the M9 strap nearest to it. The
IR analysis now stands each bump as a 16 um pad over the straps of its rail,
fed every 2 um along the part of each strap that the pad covers (195 points
for 15 VDD bumps, 200 for 20 VSS bumps). The points are written by
``scripts/bump_sources.tcl`` from the layout, and ``make
check-bump-sources`` fails when the committed file differs from what the
layout gives (seen to fail on a file with one line added). The old grid was
analysed again with the pad model to tell the two changes apart. Its layout
was built in a folder in which two flow runs overlapped, so that figure is
indicative only.

=================================  ===========  ===========  ==================
Grid and feed                      VDD          VSS          Worst place
=================================  ===========  ===========  ==================
R04: M5 to M8 stacks, one point    2.93%        2.15%        not kept
Stacks, pads (indicative)          0.98%        0.84%        clock root, north
M7 straps, pads (this run)         1.08%        0.76%        clock root, north
=================================  ===========  ===========  ==================

Most of R04's drop lay in the spreading from one point into the thin M9
strap. The M7 straps add about 0.1% to VDD. The worst place is the clock
root buffer at (128.79, 216.27) um, in the north rows, which lie furthest
from a row of pads. The drop now leaves half of the limit to the core's own
grid and bumps, as the specification asks.

3. Layout
=========

The run's own flow figures are listed below.

===========================  ==================
Figure                       Value
===========================  ==================
Setup WNS, slow, final       +81.0 ps
Hold WNS, fast, final        +11.9 ps
Overflow at global route     0 gcell edges
Router violations            0
Standard cells               69,507
Buffers                      17,543
===========================  ==================

The global route stage stopped at first: the router writes no congestion
report when no edge overflows, and the stage's summary took the missing file
for a fault. The summary now removes the report, routes once more
incrementally, and counts the overflow in the report if one is written.
