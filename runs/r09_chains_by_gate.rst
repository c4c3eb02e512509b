=======================================================
R09: scan chains by clock gate, and the overflow tries
=======================================================

R07 found that most hold buffers sit on scan links between registers behind
different clock gates. The chains are now stitched gate by gate: within each
chain's region the flops of one gate follow each other in the usual
serpentine, and the gates follow each other in the order in which the
serpentine first meets them. The regions and lengths are those of before
(16 chains, 0 to 12 of 690 flops and 13 to 15 of 689).

The synthesis netlist of commit cff4014 (strict-equivalence RTL, 50,724
cells) was taken through the hold ECO with the grid of R08 and the guidance
of R07 (8 threads). The scan shift simulation passed on its final netlist
(``scan shift: 16 chains, 1396 edges, 16 macros held, no errors``).

1. Buffers
==========

The final figures of R07's guided run and of this run are listed below.

=============================  ==============  ==============
Figure                         R07 (after)     R09
=============================  ==============  ==============
Standard cells                 70,457          61,359
Buffers                        17,892          9,022
Hold buffers, all stages       14,290          5,425
Setup WNS, slow, final         +58.1 ps        +69.4 ps
Hold WNS, fast, final          +11.9 ps        +12.9 ps
Router violations              0               0
Overflowing gcell edges        1               2
=============================  ==============  ==============

The chains' wire length doubles (24 to 52 mm), which costs less than the
8,800 hold buffers that it removes.

2. Global-route overflow
========================

The flow's global route ends with one or two gcell edges one track over the
reduced capacity after its repairs, with free tracks on each, and the
detailed router leaves no violation. Three fixes were tried after R07's
guidance, each on the layout above.

======================================================  ==========  ==========================
Try                                                     Edges       Where
======================================================  ==========  ==========================
Guidance of R07 and chains by gate (this run)           2           lane 1 channel at the bank
                                                                    2-3 gap; array's south
                                                                    edge at the lane 0-1 mouth
Full route of the repaired placement after the repairs  2           array's south edge, west
                                                                    corner and lane 0-1 mouth
Soft blockages under both channel mouths and the        3           south strip under lane 2
south-west corner, ten rows each
======================================================  ==========  ==========================

The full route gave the same count as the incremental one, so the edges
are not left over from the repairs. The soft blockages moved the edges into
the strip under lane 2, where the queue's choice logic stands, and cost
setup (+45.1 ps at global route against +57.5 ps). Both were dropped. The
strip south of the array holds the write queue, the lookup stages and the
pick on about 42 um of height, and each relief of one spot tightens a
neighbour. The best figure stays at one edge (R07), and the overflow is
listed in the pending list as ``flow_grt_overflow``. The flow's check now
reads the global route's summary and fails on any overflow that the pending
list does not name (seen to fail on this run's two edges before the row was
added).
