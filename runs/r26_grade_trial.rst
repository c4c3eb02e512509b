=======================================================
R26: trial of the 1.25 GHz grade, release 1.4 at 800 ps
=======================================================

The working checkout at commit 445fbf5, with the period at 800 ps (the
constraints and design file of commit a639f64) and release 1.4's flow
settings otherwise (LVT only, a setup aim of 10 ps, hold repair only on the
routed database), synthesized release 1.4's RTL and ran the flow on the
release's floorplan with scan flops, clock gates, spares, OCV and
uncertainty in, through routing and the hold ECO (8 flow threads, in 3
minutes 9 seconds). The sign-off command timed the routed layout with
``--only timing`` (``-j 4``, 12 minutes). Paths were read with ``make
path-classes-placed`` and ``path-classes-routed``.

1. Synthesis
============

==========================  ===============  ============
Item                        909 ps (R19,     800 ps (R26)
                            release 1.3)
==========================  ===============  ============
Standard cells              50,708           51,694
Flops                       11,037           11,037
Standard-cell area (um2)    7,501            7,620
Ideal-clock WNS (ps)        -64.9            -72.6
==========================  ===============  ============

Synthesis estimates wires from the LEF and does no placement-aware sizing,
so its ideal-clock figure is no guide: at 909 ps the same estimate read
-64.9 ps and the layout closed at +70.6 ps (R20). Its worst paths are the
write queue's pick (``entry_chosen`` to ``w1_vector``) and F1 to F2.

2. Paths by class
=================

Setup slack at SS in the func mode, in ps, with the endpoints under 30 ps,
the gate levels of the worst path and the share of its delay in wires. The
placed layout has ideal clocks and estimated wires; the routed one has the
built tree (port delays from the registers' mean arrival) and extracted
wires.

========================  ======  ======  ======  ======  ======  ======
Class                     Placed  < 30    Routed  < 30    Levels  Wire %
========================  ======  ======  ======  ======  ======  ======
Fill pins to F0           70.9    0       66.1    0       8       6.7
F0 to F1                  319.5   0       325.2   0       4       19.5
F1 to F2                  13.3    36      23.6    7       19      0.7
F2 to F3                  31.4    0       18.8    4       10      0.9
F3 to chains              68.2    0       53.2    0       11      3.4
Start chains              42.8    0       57.9    0       18      5.0
Chains to queue           369.1   0       226.6   0       4       13.5
Queue                     31.3    0       30.6    0       21      4.8
Queue to macros           156.0   0       141.6   0       6       16.6
Sweep to macros           137.5   0       118.0   0       9       15.9
Lookup pins to L0         199.5   0       90.1    0       6       4.7
Lookup to macros          278.6   0       224.6   0       3       18.1
Read data                 341.3   0       292.6   0       2       7.9
Pick                      109.6   0       97.3    0       14      3.1
Response to pins          113.7   0       63.2    0       2       10.1
Fill outputs to pins      156.7   0       159.6   0       2       11.2
rst_n to registers        13.5    62      24.9    1       11      15.6
Chain ends to scan_out    25.8    3       39.7    0       3       21.5
Clock gate enables        195.8   0       89.2    0       2       23.7
All paths                 13.3    112     18.8    17      10      0.9
========================  ======  ======  ======  ======  ======  ======

The decode stages are deep logic with almost no wire (under 1%): F1 to F2
takes 19 gate levels, and F2 to F3 and the queue's pick 10 to 21. ``rst_n``
is the one class with much wire: the pin is on the north edge, and its
registers (``fill_ready``, the fill acknowledge, ``response_valid`` and the
valid bits of F0 and L0) lie at the west and east edges, so the reset's
distribution takes five repeaters and then two AND levels before each D pin.
The chain ends reach ``scan_out`` with three gate levels.

By the port-arc table (run R18's layout, release 1.4's port paths), ``rst_n``
would have had about -41 ps and ``scan_out[13]`` about -61 ps at 800 ps.
The trial's routed layout gives ``rst_n`` +24.9 ps (to ``u_lookup.l0_valid``)
and ``scan_out[13]`` +45.4 ps (from ``u_lookup.g_lane[3].word[0]``; +39.7 ps
at ``scan_out[14]``, the worst chain end), and the lookup request +90.1 ps.
At 800 ps the repair works the reset's and chain ends' paths until they
meet, where at 909 ps it left them as they were; the table's figures came
from a layout that never aimed at 800 ps.

3. Routed timing and sign-off
=============================

====================================  ==============  ==============
Item                                  Flow            Sign-off
====================================  ==============  ==============
Setup WNS at SS (ps)                  +18.8           +24.1
Hold WNS at FF (ps)                   +12.6           +12.6
Standard cells                        63,697
Buffers                               8,449
Standard-cell area (um2)              9,740.9
Clock insertion at SS (ps)            262.8 to 303.7
Clock skew at SS (ps)                 40.9
Global-route overflow                 3 gcell edges
Router violations                     0
====================================  ==============  ==============

The sign-off command's slack check passed all 36 items in both modes, so the
trial meets 800 ps, but 17 endpoints lie under the 30 ps that specification
section 12 keeps, the worst at +24.1 ps by sign-off: F2 to F3, F1 to F2, one
``rst_n`` path and the queue.

4. Decode logic of start bytes 53 to 62
=======================================

``scripts/decode_sites.py`` gives the mean position of each start byte's F2
and F3 registers and the region it falls in, as specification section 13
draws them (the strip is the core's full width south of the macro array,
below y = 45.8 um). In the trial, as in R20's layout, the registers of start
bytes 0 to 47 lie in the west part and those of start bytes 48 to 63, the
last 16-byte group, at the west end of the strip, at x = 25 to 36 um and y
= 24 to 41 um, below the west part's south edge; none lies east of x = 52.1
um, where the array starts. The floorplan text's "the decode array fills the
west part" holds for three of the four groups. Timed on the trial's routed
layout, the last group is not the slow one:

=====================  ================  ================
Start bytes (group)    Worst into F2     Worst into F3
=====================  ================  ================
0 to 15                +23.6 ps          +18.8 ps
16 to 31               +29.7 ps          +24.1 ps
32 to 47               +27.1 ps          +41.1 ps
48 to 63 (strip)       +31.0 ps          +45.7 ps
=====================  ================  ================
