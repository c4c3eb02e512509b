=================================
R01: first synthesis at full size
=================================

The whole RTL at commit 9806ec7 was synthesized at the slow corner onto the
LVT cells with every register kept (``make synth``, 4 threads, 20 s). The
counts below come from the synthesis cell report.

==========================  ===========
Figure                      Value
==========================  ===========
All cells                   50,367
Logic cells                 50,155
Flops                       11,037
Clock gates                 66
Macros                      16
Standard-cell area          7,473 um2
Macro area                  11,236 um2
Estimated worst slack       +4 ps
Ideal-clock worst slack     -47.9 ps
==========================  ===========

The size parameter was then set. At ``OFFSETS_PER_CYCLE`` = 64 the design
has 50,367 cells. The decode array alone synthesizes to 25,639 cells at 64
and 18,132 at 32, so the design at 32 comes to about 42,900 cells. The value
64 lies nearer the planned 80,000 instances and stays, and both counts are
well inside the 110,000 cells that sign-off fits on this machine. Scan,
the clock tree and repair later bring the placed count to about 69,700
standard cells (R03).

The estimated slack counts wires from the synthesis layout estimate. With an
ideal clock and fan-out wires the worst path is the decode stage F1 to F2
(``u_decode.g_f1[3].byte_q[74]`` to ``u_decode.g_f2[2].g_offsets.bad_q[12]``,
-47.9 ps), which placement repair closed (R02).

Equivalence of this netlist with the RTL passed (``make equiv``, 34 s). The
equivalence reference reports two unknown-value sources in the RTL, so the
job treats unknown reference values as don't-care, which is a weaker proof.
Their cause was not found.
