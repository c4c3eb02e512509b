===================================================
R28: hold buffers by path class, and two tree tries
===================================================

``scripts/buffer_census.py`` counted the hold buffers of five routed layouts
by the pin that each chain of hold buffers ends on and by the cell that
drives it:

- R13, release 1.1 rebuilt from commit f2246dc in a scratch clone; the
  rebuild matches R13's record (5,042 hold buffers, 60,960 cells, setup
  +64.3 ps, hold +13.2 ps);
- R20, the release 1.3 base with spares (DEF 665dd9a5328ff91f);
- R27, the grade's first attempt at 800 ps;
- R28a and R28b, R27's settings with the fill and F1 registers clocked
  20 ps ahead of the others (below).

1. Counts by class
==================

=====================================  =====  =====  =====  =====  =====
Sink of the chain                      R13    R20    R27    R28a   R28b
=====================================  =====  =====  =====  =====  =====
Fill registers (D, from fill pins)     1,933  2,066  2,388  1,625  1,551
Fill registers through logic           241    117    150    111    86
Decode F1 (D, from the fill regs.)     430    1,039  488    552    662
Scan link within one clock gate        898    885    909    1,139  997
Scan link across clock gates           307    271    246    304    313
Macro write data, through logic        300    545    434    674    279
Macro write data, direct               21     33     27     61     6
Queue registers, direct                385    199    85     351    170
Queue registers, through logic         389    273    77     436    303
Lookup registers                       79     72     61     101    67
Scan-in ports to chain starts          28     32     28     35     30
Other                                  31     33     10     22     38
All                                    5,042  5,565  4,903  5,411  4,502
=====================================  =====  =====  =====  =====  =====

Scan links and scan enable hardly change from layout to layout, and no hold
buffer touches a spare.

2. Release 1.3's 523 buffers more than release 1.1
==================================================

R20's excess over R13 sits almost all on the fill link's registers to the
F1 byte registers (``u_fill.g_segment[].segment_data`` to
``u_decode.g_f1[].byte_q``): 430 buffers in R13, 1,039 in R20. Timed at the
fast corner on both routed layouts, the clock paths of the two groups share
common leaf buffers for 384 of the 512 pairs in R13, and the common part
credits back 15 to 17 ps of the 5% derates. In R20 those 384 pairs part
just after the tree's first level, and the credit falls to 6.7 ps, so the
gap that hold repair must cover grows from 9.3 ps on average (worst 15.1)
to 18.0 ps (worst 26.4): R13 buffered 391 pairs, mostly with one buffer,
and R20 501, mostly with two or three. The same clock change moved the
macros' clock 4.9 ps later against the W1 registers (+245 on the write
data) and took 3.8 ps off the chains-to-queue gap (-268). The only change
to the base layout between the two releases is the spare clusters, whose
72 flops are ungated sinks on the top of the tree beside the 66 clock
gates, and the fill link's clock gates moved (``u_fill.g_segment[0]``'s from
(3.9, 163) to (7.2, 185) um). That the spares caused the tree's new split
is inferred from this; no layout without spares was built to confirm it.

At 800 ps the tree of R27 puts the two groups on common branches again:
488 buffers on that path, and 4,903 in all, 662 fewer than R20 and 139
fewer than R13.

3. The largest class: the fill pins
===================================

In R27 the largest class is the fill link's own input registers, 2,334
buffers from the ``fill_data`` pins alone, about five a bit. The locked
budget gives the fill inputs a hold delay of 0 ps from the registers' mean
clock arrival, and the fill registers, behind the fill link's clock gates,
came 25 to 28 ps after that mean at the fast corner (for example
``fill_data[7]``: mean 153.2 ps, register clock 181.3 ps). With the 8 ps of
uncertainty, the flop's hold time and the 10 ps hold margin, each bit needs
about 45 ps of delay, five BUFx2 at the fast corner. The fix at its cause is
to clock those registers ahead of the mean.

Correction (R31): the two arrivals compared above are the reference pin's
early arrival and the register's late arrival, so the 25 to 28 ps are the
derates' early-to-late spread, not a late clock. Halfway between early and
late, the fill registers lie -7.7 to +6.6 ps from the reference at FF. The
buffers follow from the 0 ps hold budget and the missing common-path credit
on a port path counted from a reference pin (R31, section 2). Setup does not stand in the
way: the fill data pins have about 300 ps of setup slack to their
registers.

Two tries clocked the fill registers and the F1 registers that they feed 20
ps ahead of the others (1,207 clock pins), so that the fill-to-F1 hold
stays as it was and F1 to F2 gains 20 ps of setup. The tree builder built
the latency as skew, and the flow checks that no latency is left in the
constraints after the tree:

=====================================  ===============  ===============  ===============
Item                                   R27              R28a (skew 40)   R28b (skew 50)
=====================================  ===============  ===============  ===============
Hold buffers, fill registers           2,388            1,625            1,551
Hold buffers, all                      4,903            5,411            4,502
Clock buffers (leaf and others)        900              1,464            1,256
Clock insertion at SS, flow (ps)       272.1 to 304.3   302.2 to 347.1   295.4 to 347.4
Clock skew at SS, flow (ps)            32.2             44.9             51.9
Setup WNS at SS, flow (ps)             +56.1            +50.1            +7.1
Hold WNS at FF, flow (ps)              +12.2            +12.2            +12.2
=====================================  ===============  ===============  ===============

The tries saved 763 and 837 buffers at the fill pins, but with skew on
purpose the tree builder held back its whole skew limit as reserve and
built a deeper tree, about 40 ps more insertion. With the skew limit at 40 ps (R28a) the deeper
tree cost 508 hold buffers more in all, at the queue, the macros' write
data and the scan links; with 50 ps (R28b) it saved 401 in all but left the
start chains at +7.1 ps of setup, far under the 30 ps kept, and its skew of
51.9 ps at SS comes near the 60 ps limit. Neither was taken: the grade
keeps R27's tree, whose 4,903 hold buffers are the fewest of the layouts
that meet the setup margin. The fill pins' hold cost stays, listed with its
cause in the integration notes.
