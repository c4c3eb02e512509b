=================================================
R12: global-route overflow, pin channels and aim
=================================================

R09 and R10 ended global routing with two gcell edges one track over the
reduced capacity after the route stage's repairs: a vertical edge in the pin
channel of lanes 0 and 1 at the gap between banks 2 and 3 (79.2, 88.9 um) and
a horizontal one beside the pick fence south of lane 1 (94.1, 41.0 um). This
run found the cause, tried fixes in the placement guidance and the floorplan,
and keeps the one that ends global routing without overflow.

Every try took the synthesis netlist of commit 1de6669 (the RTL of R10, 50,724
cells) from the floorplan through detailed routing in a folder of its own,
with 4 placer threads. Results repeat exactly at 4 and 8 threads (the chosen
settings gave the same figures both ways). The chosen settings then ran
through the hold ECO in the project's build with 8 threads (commit c388234).

1. Cause
========

The guides of R10's global route were cut across the lane 0-1 channel at
several heights and every net crossing a cut was counted with its layers. At
the bank 2-3 gap 478 nets cross the channel's 12.0 um on M3, M5 and M7: 94
carry read data from a bank to its lane's bank multiplexer, 84 write data to
the banks above, 27 the L3 words south to the pick, 68 scan links, 52 clock
nets, 7 the scan enable and 139 logic between gates. Counted as guide boxes
on those layers, the crossings stand between 475 and 692 at every cut from
y = 60 um to bank 0 (y = 190 um), so the channel is full over most of its
height and an overflowing edge turns up wherever the placement is densest,
rather than at one spot.

More than half of the channel's cell area (512 of 917 um2) is the write
queue's entries: the placer spreads the 5,540 entry registers over the strip
(2,155), both channels (1,392 and 1,360) and the west part (633), drawn by
the write data's pins along the channels, and their W1 registers stand
anywhere from y = 10 to 208 um. At the bank 2-3 gap, 38 of the 68 crossing
scan links join entry registers, and 43 of the 52 crossing clock nets are
branches of the entries' gated clocks.

The placement's own route estimate ends with its top 1% of gcells at the
routing target (at 1.003 times the target in R10's placement). The clock
tree's 1,025 nets and the hold buffers of the tree and route stages (4,184 in
R10) come after it, and the route stage then reads 106% in its tightest area.

2. Tries
========

Each try's figures are listed below: gcell edges over capacity after the
route stage's repairs, the tightest area at the end, the wire length of the
global route and the setup slack there (slow corner). The first row is R10's
flow.

===========================================  =====  ========  ==========  ========
Try                                          Edges  Tightest  Wire (um)   Setup
===========================================  =====  ========  ==========  ========
R10's settings                               2      106%      680,438     +63.6
W1 fences at the channels' mouths            19     113%      724,253     +28.7
W1 fences at the channels' south ends        1      116%      732,847     +32.2
W1 fences with slot and valid, mouths        13     112%      730,769     +32.9
W1 fences with slot and valid, south ends    14     111%      723,292     +40.1
W1 fences and a pick fence twice as tall     2      116%      729,740     +29.7
Placement aimed at 90% of capacity           1      105%      680,057     +57.9
Placement aimed at 85% of capacity           3      105%      676,756     +52.2
Aim 90% and a pick fence twice as tall       2      103%      674,059     +58.0
Channels 13.08 um                            1      104%      679,730     +43.0
Channels 14.16 um                            1      112%      690,329     +50.7
Channels 13.08 um, aim 90%                   0      102%      686,198     +64.0
Same, placer seed 2                          1      105%      683,626     +32.6
Same, placer seed 3                          1      108%      688,354     +70.7
Channels 13.08 um, aim 85% (kept)            0      104%      681,097     +58.9
Same, placer seed 2                          0      103%      682,517     +48.3
Same, placer seed 3                          0      102%      671,769     +38.4
===========================================  =====  ========  ==========  ========

The W1 fences (128 registers of a lane pair in a box at half density) drew
the entries into the strip as the plan has them (1,349 of 2,021 um2 of entry
cells there against 684), but the queue's slot registers and the logic around them moved up
channel 2-3 towards bank 0, the wires grew by 7% and the channels
overflowed further north; fencing the W1 slot and valid registers as well
did not change that. They were dropped. A wider
channel alone or a lower aim alone left one to three edges. Both together
left none with the project's seed, and the 85% aim left none with two other
seeds as well, where 90% left one; the 85% aim is kept. The other seeds were
run only to judge the margin: the flow keeps the placer's default seed.

3. Fix
======

``flow/config.mk`` widens each pin channel from 12.0 to 13.08 um (20 sites),
which moves lanes 0 to 2 west and makes the array 95.182 um wide, the plan's
95 um, and passes ``-routability_target_rc_metric 0.85`` to global
placement, so that the placement leaves 15% of each gcell's capacity for the
tree and the repairs. The die and core are unchanged; the west part is 2.16
um narrower. The floorplan check and the specification (section 10) now give
13.08 um channels. The pending row ``flow_grt_overflow`` left the list, and
the flow check now fails on a pending row whose figure passes (seen to fail on
this layout while the row stood).

4. Before and after
===================

The figures below come from R10's routed layout (before) and from the new
layout through the hold ECO (after), on the routed and extracted layout at the
slow corner. Read-data slacks are those of ``make read-paths``.

=========================================  ==============  ==============
Figure                                     Before (R10)    After
=========================================  ==============  ==============
Gcell edges over capacity, route stage     2               0
Tightest area, route stage                 106%            104%
Rounds of the global route                 6               5
Global-route wire length                   680,438 um      681,097 um
Detailed-route wire length                 539,738 um      542,576 um
Read, lane 0                               +412.4 ps       +429.1 ps
Read, lane 1                               +406.3 ps       +437.0 ps
Read, lane 2                               +437.3 ps       +451.5 ps
Read, lane 3                               +441.1 ps       +456.2 ps
Pick, lane 0                               +165.5 ps       +174.6 ps
Pick, lane 1                               +182.5 ps       +175.6 ps
Pick, lane 2                               +194.1 ps       +198.8 ps
Pick, lane 3                               +167.0 ps       +185.7 ps
Response to the pins                       +242.5 ps       +226.3 ps
Setup WNS, final                           +69.4 ps        +64.3 ps
Hold WNS, fast, final                      +12.9 ps        +13.2 ps
Standard cells                             61,359          60,960
Buffers                                    9,022           8,746
Router violations                          0               0
=========================================  ==============  ==============

Across lane 0-1's channel, the largest count of vertical guide boxes over
seven cuts (the mouth, the bank gaps and mid-bank) fell from 692 to 620,
and the count at the bank 2-3 gap from 692 to 516, while the wider channel
has 9% more tracks.

The worst setup path of both layouts is in the decoder (F1 to F2), not in
the read data, whose paths keep 175 ps or more. Setup at the final stage is
5.1 ps lower than R10's; with placer seeds 2 and 3 it read 10 to 20 ps lower
again at global route, so the decoder's slack depends on the placer's draw by
that much.

5. Open
=======

- The write queue is not in the strip as the plan has it; it spreads as in
  R10. The W1 fences that would place it there cost more than they gave.
- The margin is small: 104% in the tightest area and 0.1% of the die above
  100% before the repairs, and the 90% aim left one edge with two seeds of
  three.
