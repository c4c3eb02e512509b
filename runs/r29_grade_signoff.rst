=============================================
R29: whole sign-off run of the 1.25 GHz grade
=============================================

A fresh clone of commit 454477b, with an empty build folder and an empty
home, ran ``make signoff`` with the sign-off command's ``--record`` added (8
flow threads, ``-j 4``), in 66 minutes. It synthesized the RTL at 800 ps,
ran the flow through the closing ECO, wrote and read back the hand-off views,
ran the project's own checks, and then ran the sign-off command on
``signoff/lpd_1g25.toml``.

1. Three earlier starts
=======================

Three starts of the same run from fresh clones stopped before the sign-off
command, each on a check of the project's, and each was fixed before the
next:

- commit f8edbc2: the read-back check of ``lpd_func.sdc`` still compared the
  clock with 909 ps (fixed in 0eaaecd);
- commit 0eaaecd: the flow check found one gcell edge over capacity after
  global routing, the one that R27 had left (section 4);
- commit b4ccb44: the equivalence proof of the routed netlist got no answer
  in 13 minutes (section 3).

Their layouts equal this run's: the routed DEF of every start and of R27 has
sha256 cd9fb44cffb6e11d.

2. Verdict
==========

The command's verdict::

    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lpd_1g25: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed: timing in modes ``func`` and ``shift`` at SS, TT and FF
(36 slack items), clocks, electrical, constraints and exceptions; ``equiv``
against the synthesis and ``rtl`` against the RTL; the testbench on the RTL
and on the netlists (``gatesim``, 24 items), coverage and mutants; power,
IR, routing, DRC and LVS; the goals, among them the period of 0.800 ns and
the power of at most 64.0 mW. The project's own checks before it passed but
for the flow check's one global-route gcell edge, which stands listed
(section 4): floorplan, withdrawn shape, bump sources, spares (6,637 items),
views read back (the LEF equal to release 1.4's but for SLVT implant
blockages, sha256 3ef9bf2408855e89 without them), the project's equivalence proof,
scan shift and four-state simulations, the SLVT share and the clock tree.

3. Equivalence
==============

The project's equivalence proof took about a minute on the synthesized netlist
with the synthesis stages as hints, but gave no answer on the routed
netlist in 13 minutes, nor on netlists written from the placed and the
tree-stage databases in 25 (budget 1,500 s each), and none either on the
LVT-only routed netlist of R26 or on a routed netlist whose repair was kept
from rebuilding cones (both stopped by hand, without an answer, after 6 and
11 minutes). The repair
rebuilds cones and swaps thresholds from placement on, and the stages
describe the synthesized structure, not the repaired one. With the synthesis
register map alone as the hint, as release 1.4's metal-only ECO needed, the
routed netlist proved in 43 seconds (``EQUIV_HINT=map``, now set for the
final netlist), and the sign-off command's own ``equiv`` check passed its 6
items in 79 seconds on the same netlist. The kept-cone try (repair without
pin swaps or rebuilt cones) also lost 45 ps of setup at ``rst_n`` (+11.3 ps
by the flow, 65 endpoints under 30 ps) and was not taken.

4. Global-route overflow
========================

R27's layout ends global routing with one horizontal gcell edge over
capacity at x = 118.6 um, y = 95.2 um, the first column of the pin channel
of lanes 2 and 3 beside lane 2's macro pins on M4, where a clock net and
three signals cross; detailed routing ends with no violation. The
congestion reports of R26 and R27 put every overflowing edge on that
column of one of the two channels, beside the macros' pins. Three changes
of the global router's capacity were tried, each from those reports, on
the working checkout (8 flow threads but for two runs at 6):

=======================================================  ================  ==============
Change                                                   Overflowing       Setup WNS at
                                                         edges             SS, flow (ps)
=======================================================  ================  ==============
None (R27)                                               1                 +56.1
M6 and M7 reserve over the rows 0.20, and 0.15           13, 17            +42.7, +43.9
M6 and M7 reserve over the rows 0.30, and 0.35           3, 3              +51.4, +51.4
Full capacity on M2 to M5 over each macro's pin column,  34                +42.5
the halo and the channel's first column
=======================================================  ================  ==============

More capacity on the rows' M6 and M7 drew more wires across the channel's
edge, and full capacity at the pin columns drew them to the pins; none
removed the edge. The layout keeps R27's settings, and the edge stands in
``signoff/pending`` (``flow_grt_overflow``) with its cause, which the
project's flow check reads as open.

5. Figures
==========

=====================================  ===================  ===================
Figure                                 R29, 800 ps          R24, release 1.4
=====================================  ===================  ===================
Setup WNS at SS, TT, FF (ps)           +59.3, +118.1,       +38.1 at SS
                                       +149.6
Hold WNS at FF, TT, SS (ps)            +12.0, +17.2, +28.5  +11.5 at FF
Clock latency, skew, port skew (ps)    267.1, 32.1, 13.3
Clock slew at TT (ps)                  24.9
Power, workload, typical (mW)          61.23                53.52
Internal, switching, leakage (mW)      47.43, 11.56, 2.24
Macros, clock network (mW)             31.69, 5.57          28.1, 4.8
Static drop VDD, VSS (%)               1.26, 1.01           1.11, 0.78
Standard cells placed                  62,184               61,719
Cell area (um2), utilization           9,485.3, 65.9%
Wire length (um), vias                 538,815, 705,087
Router violations, DRC judged          0, 0 (69 of 345      0, 0
                                       windows)
Coverage, lines and branches           100%, 100%           100%, 100%
Mutants, all and control               30 of 30, 20 of 20   30 of 30, 20 of 20
                                                            (R25)
SLVT share (own check)                 11.12%               0%
Leakage at SS 100 C (own report, mW)   3.59                 2.44
=====================================  ===================  ===================

Power by purpose (``scripts/power_by_purpose.py`` on the command's instance
table): registers 12.05 mW, logic 7.87, clock tree 5.57, repair buffers
2.17, hold buffers 1.77, spare cells 0.11 and the macros 31.69; the 13,824
SLVT cells (6,912 of them fill and decap) draw 3.60 mW, 0.097 mW of it
leakage.

The clock-tree check gave insertion at SS of 272.1 to 304.3 ps (mean 286.3)
and 32.2 ps of skew, 204.8 to 233.2 ps at TT and 164.9 to 193.4 ps at FF.
The scan shift simulation passed on 16 chains (13 of 690 flops, 3 of 689).

6. Continuous integration
=========================

A fresh clone of commit 454477b ran ``.ci/run`` with an empty home, beside
this run on the same machine, in 15 minutes 17 seconds: the testbench,
coverage and mutants under the sign-off command (5 of 5 checks), the
testbench at 32 offsets, the write-order fault and the 14 entry fill
faults, the corpus and planted-case checks, synthesis, the flow through the
closing ECO with its checks, the early sign-off on the placed layout, and
the final netlist's equivalence (43 s). A start on commit 59f97b2 had
stopped on that equivalence after 27 minutes, no answer with the stage
hints (section 3).

7. The same layout at 909 ps
============================

``make signoff-909`` then ran the sign-off command's timing group alone on
R29's layout with the period at 909 ps (``-D period=909``, 42 minutes):

=====================================  =====================
Figure                                 909 ps
=====================================  =====================
Setup WNS at SS, TT, FF (ps)           +168.3, +227.1,
                                       +258.6
Hold WNS at FF, TT, SS (ps)            +12.0, +17.2, +28.5
=====================================  =====================

Slack (36 items), clocks, electrical, corners, constraints and exceptions
passed. The one failure is the ``sdc`` check's ``target/clk``, which asks
that some mode meet the design file's target of 0.8 ns; at 909 ps no mode
can, so ``make signoff-909`` exits with that one failure by construction.
The layout therefore serves the 1.1 GHz grade with 168 ps of setup at SS.
