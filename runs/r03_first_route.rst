=============================================
R03: clock tree, routing and the hold ECO
=============================================

The netlist of R01 was taken from placement through the clock tree,
routing, fill and a hold ECO on the routed database with the flow of
commit 7699671 (8 threads). The whole flow from floorplan to the final
views took about 3 minutes and at most 1.5 GB. It was run twice from a
changed setting and gave the same figures both times.

===============  ==========  ==========  ==============  =========  ======  =======
Stage            Setup (ps)  Hold (ps)   Insertion (ps)  Skew (ps)  Cells   Buffers
===============  ==========  ==========  ==============  =========  ======  =======
cts              +31.3 slow  +10.0 fast  312.1           35.5       65,544  13,299
global route     +65.9 slow  +10.1 fast  344.5           55.7       68,430  16,223
detailed route   +71.7 slow  +7.3 fast   315.4           47.6       68,430  16,223
hold ECO, final  +71.6 slow  +11.9 fast  315.4           47.6       69,652  17,445
===============  ==========  ==========  ==============  =========  ======  =======

Insertion and skew are at the slow corner over all 11,053 register and
macro clock pins. Four attempts decided the flow.

**Macros on the register tree.** With the macros' clock pins taken off for
the tree and joined to it afterwards, the macros arrived at 429 to 457 ps
against the registers' 270 to 295 ps (187 ps of skew), because each macro's
clock gate was balanced as a leaf and its delay came on top. The macro pins
now stay connected while the tree is built, and the tree balances the gated
branches itself: skew fell to 36.5 ps with the macros at 266 to 285 ps, and
1,484 fewer buffers were needed.

**Routing reserve over the macros.** With the platform's uniform 25% reserve
the global route left 5 edges over capacity on M6 over lanes 1 and 2, the
only horizontal layer between the grid straps over the macros. The lookup's
lane registers and pick logic were placed around the lane 2 and 3 channel,
so their wires cross the macros. M6 and M7 now keep the reserve only over
the cell rows. One to four edges stay one track over the reduced capacity,
at the channel mouths and south of lane 2, and the router reports free
tracks on all of them. Detailed routing ends with no violation.

**Clock trunk rule.** A rule of double width and spacing was written as
minimum-width wire, because the kit's LEF has no cuts for the wider wire.
The trunk now has a spacing-only rule.

**Hold ECO.** The first sign-off of the routed layout read hold at -5.9 ps
(fast) and -2.6 ps (typical) from ``fill_slot[4]`` and ``fill_slot[7]``
into ``u_fill.f0_slot``, whose registers sit behind a clock gate and are
clocked about 31 ps after the mean. The 10 ps margin of the earlier repairs
was used up by the extracted wires. A scripted ECO on the routed database
(``make eco``) extracts, reads the constraints again, repairs hold to the
same margin, places only new and resized cells and reroutes the touched
nets: 1,222 hold buffers and 3,002 rerouted nets, with no router violation.
Sign-off's slack, electrical and clock checks then passed, with hold at
+11.7 ps at the fast corner.

Not met: the global route keeps 1 to 4 edges over the reduced capacity.
