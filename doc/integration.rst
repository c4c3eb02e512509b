====================================
Phyllite-LPD core integration notes
====================================

The ``lpd`` block is hardened as one flat level and placed in the core between
the L1 instruction cache fill buffer on its west side and the fetch unit on
its east side. These notes give what the core needs to place, connect, power,
clock, time and test it. Each figure names the run that gave it. Runs are
recorded in ``runs/``.

1. Views
========

``make views`` writes the hand-off views of the routed block of the 1.25
GHz grade, after its closing ECO and leakage recovery, into
``build/flow/leakage/final/views`` and then
reads each of them back (``make views-check``): the LEF and each Liberty model are linked in the timing tool,
the GDS is read in KLayout with the withdrawn-shape check, the netlist's ports
are compared with the LEF's pins, both SDC files and the scan DEF are read
with the netlist. A missing or unreadable view fails the target. The views are
listed below.

========================  ===============================================================
View                      Content
========================  ===============================================================
``lpd.odb``, ``lpd.def``  routed database
``lpd.gds``               layout; ``fakeram_256x64`` is an empty cell (section 9)
``lpd.lef``               abstract: outline, pins and blockages
``lpd_slow.lib``          timing model at SS, 0.63 V, 100 C
``lpd_typical.lib``       timing model at TT
``lpd_fast.lib``          timing model at FF
``lpd.v``                 final netlist with the scan chains stitched
``lpd.spef``              extracted parasitics (one set of RC rules for every corner)
``lpd_func.sdc``          constraints of mode ``func``, resolved on the routed block
``lpd_shift.sdc``         constraints of mode ``shift``, resolved on the routed block
``lpd_scan.def``          scan chains in shift order (section 8)
``memory_list.mk``        memory list generated from the kit, without ``fakeram_256x128``
``lpd_spares.csv``        spare cells with their places and tie nets (section 11)
========================  ===============================================================

Every view is written anew from its own layout (run R42). The grade
keeps release 1.4's outline, pins and macros, and ``make views`` checks that
its LEF equals release 1.4's byte for byte once the full-die blockages on
the SLVT and RVT implant layers, which no router reads, are left out (sha256
3ef9bf2408855e89, run R42). Standard cells are RVT, LVT and SLVT (section
3.2); the clock network and the spare cells are LVT.

Each timing model is written in a session with only its own corner loaded,
from constraints without a driving cell on the ports, so that the model's arcs
do not count the clock port's driver. The models carry the clock tree's
latency, so the core must time them with a propagated clock. The port delays
of the SDC files name register clock pins, so they apply with the netlist.

2. Outline and pins
===================

The die is 149.472 by 222.480 um and the core 145.152 by 218.160 um, 1.5
times as tall as wide, fixed at RTL freeze. The pins are placed by edge as
listed below.

=====  ====================================================  ==========  =====
Edge   Ports                                                 Layer       Pins
=====  ====================================================  ==========  =====
West   ``fill_*``, ``fill_ready`` and ``fill_ack_*``         M4          594
East   ``lookup_*`` and ``response_*``                       M4          83
North  ``clk``, ``rst_n`` and ``scan_*``                     M5          35
=====  ====================================================  ==========  =====

``fill_data`` runs in byte order from north to south along the west edge.
Signals use M1 to M7 inside the block. M8 and M9 carry the supply mesh, and
nothing of the core may route over the block on M1 to M9.

3. Supply
=========

3.1 Grid and bumps
------------------

The supply pins ``VDD`` and ``VSS`` are the block's M9 straps, 1.6 um wide,
which run north to south every 10.8 um for each rail. The VDD straps are
centred at x = 7.46 + 10.8 n um and the VSS straps at x = 4.86 + 10.8 n um
from the die's west edge, and all run from y = 2.151 to 220.329 um. The
grid below them is given in the *Phyllite-LPD predecode engine datasheet*,
section 11.

The IR figures below assume the bumps listed in the next table, which the
core must provide over the block. Each bump's pad lands on every M9 strap of
its rail that it covers.

======================  ================================================
Item                    Requirement
======================  ================================================
Bump pitch, each rail   50 um in x and in y
VDD bump centres        (25 + 50 i, 25 + 50 j) um from the die's origin
VSS bump centres        (50 i, 50 j) um, half a pitch from VDD in x and y
Pad                     16 by 16 um, over the M9 straps of its rail
Bumps over the block    15 VDD and 20 VSS, counting pads at the edges
======================  ================================================

3.2 Power and drop
------------------

The block's power in the workload run (a lookup every cycle and a line every
cycle on other banks, at 800 ps) and its static drop at the typical corner
are listed below, from the sign-off command in run R42 (its power table, by
``scripts/power_by_purpose.py``), beside release 2.0's (run R29). Each macro
draws its Liberty power in the workload, which covers the 2.27 mW while
accessed and 0.1 mW idle that the 1.25 GHz grade asks of the IR analysis.

==========================  ==============  ==============
Figure                      R42, 800 ps     R29, 800 ps
==========================  ==============  ==============
Total power                 58.89 mW        61.23 mW
Energy a cycle              47.1 pJ         49.0 pJ
Macros (typical view)       30.24 mW        31.69 mW
Clock network               6.03 mW         5.57 mW
Registers                   12.51 mW        12.05 mW
Hold-repair cells           0.41 mW         1.77 mW
Spare cells                 0.11 mW         0.11 mW
Leakage                     2.17 mW         2.24 mW
Leakage of the macros       2.06 mW         2.06 mW
Static drop, VDD            0.98% (6.8 mV)  1.26% (8.8 mV)
Static drop, VSS            0.89% (6.2 mV)  1.01% (7.1 mV)
==========================  ==============  ==============

The drop is the block's own, from the M9 straps down. The core's grid and
bumps add theirs, and the sum must stay within 3% of the supply. Each macro's
power is the typical Liberty view's, so the macro part is an estimate. The
power goal of the grade is at most 60.0 mW from release 2.1 on (64.0 mW for
release 2.0).

Leakage at the slow corner (SS, 0.63 V, 100 C) is 3.00 mW by the project's
leakage report (run R42), against 3.59 mW for release 2.0 (run R29): 0.94
mW of standard cells from the slow Liberty (release 2.0: 1.52 mW), and the
macros' 2.06 mW from their typical view, since the kit has no slow one. The
real macro figure at 100 C will be higher. Of the standard cells, 52% are
RVT (35,642, 0.07 mW), 41% LVT (27,901, 0.44 mW) and 6.6% SLVT (4,516, 0.43
mW), after the leakage recovery's threshold swap; the clock network, the
spare cells and the cells on port paths keep their flavours from the
closing ECO.

4. Clock
========

``clk`` enters at the north edge and drives one tree over every register and
all sixteen macros, at 800 ps in mode ``func`` (the 1.25 GHz grade). The
insertion delay from the clock pin to the registers and macros in mode
``func`` is listed below, from the project's clock-tree check on the final
layout of run R42 (release 2.0, run R29: 272.1 to 304.3 ps and 32.2 ps of
skew at SS). The L1 and fetch trees must be built to the same insertion at
each corner, because the port budgets below carry no skew allowance.

=========  ==========  ===========  ==========  ==========
Corner     Min (ps)    Mean (ps)    Max (ps)    Skew (ps)
=========  ==========  ===========  ==========  ==========
Slow       271.1       295.9        323.6       52.5
Typical    201.0       219.8        242.1       41.1
Fast       161.6       177.7        197.8       36.2
=========  ==========  ===========  ==========  ==========

The specification allows at most 380 ps of insertion and 60 ps of skew at the
slow corner. The whole clock network is LVT, buffers and gates (release 2.0
had 41 of its 66 gates in SLVT). The macro's clock pin timing rests on its
typical-only view.

The port registers' clocks lie close to the mean arrival from which the port
budgets count. Halfway between early and late arrival, the fill registers
and the F1 registers that they feed lie within 9.3 ps of it at FF, and the
macros' clock pins and the W1 write registers of port 0 within 12.8 ps
(``make register-offsets``, run R42). The gated W1 registers of ports 1 and
2 lie up to 15.6 ps after it. The sign-off command's clocks check reads the
port registers within 26.0 ps of the mean at SS against its window of
40 ps.

5. Reset and store sweep
========================

``rst_n`` is synchronous, active low, and must be low at 4 or more
consecutive clock edges. From the first edge that samples it low,
``fill_ready``, ``fill_ack_valid`` and ``response_valid`` are low and stay
low while it is low. Lines in flight and in the write queue are dropped
without an acknowledge, lookups registered during reset get no response, and
the configuration returns to its reset values.

After reset the block writes zero into every row of all sixteen macros, which
takes 256 cycles. ``fill_ready`` rises at the end of the sweep, at most 264
edges after the first edge that samples ``rst_n`` high. Lookups are answered
during the sweep, four cycles after each request, with a miss and a zero
vector. The *Phyllite-LPD interface specification*, section 5, gives the
exact edges.

6. Lookup and fill
==================

A lookup registered at edge e is answered at edge e + 4 with no
back-pressure, which is 4 cycles from request port to registered response
against the limit of 5. A lookup misses when a line for the same slot
completed at or before its edge and has not yet committed, when the enable is
clear, during the sweep, or when none of the slot's vectors contains the
target. The block takes one lookup and one line in every cycle, on different
line banks, at 64 offsets per cycle, however lines and lookups move between
banks, as long as no lookup names a slot in flight. The write queue writes up
to three lines a cycle, one in each bank that the lookup leaves free, and
commits one a cycle, which the acknowledge port carries. The workload run
of the testbench, which ends with two patterns of moving banks, measured the
figures below in run R42 at 800 ps, and at 32 offsets with ``make
sim-offsets32`` on commit 92230f0.

=================================  ===========  ===========
Figure                             Measured     Target
=================================  ===========  ===========
Lookup latency                     4 cycles     at most 5
Lookups per 1,000 cycles           1,000        1,000
Lines per 1,000 cycles, 64         1,000        1,000
Lines per 1,000 cycles, 32         500          500
=================================  ===========  ===========

A line commits 8 cycles after it completes at the earliest, and is
acknowledged with its spill-in offsets at its commit. Its vectors may be
written some cycles before, while lookups of its slot still miss. The outcomes where requests meet on
one slot or bank are given in the *Phyllite-LPD interface specification*,
section 6.

6.1 Configuration
-----------------

A configuration packet (a beat with ``fill_type`` 1) writes the registers
below; it is never acknowledged and takes no queue entry. A packet that
completes at edge a applies to every line that completes after edge a and to
every lookup registered at edge a or later.

============  ===================  ===========  ===============================================
Register      Packet field         Reset value  Function
============  ===================  ===========  ===============================================
enable        ``fill_data[0]``     1            lookups can hit
policy        ``fill_data[1]``     0            offset 0 may be taken as an entry
entry fill    ``fill_data[2]``     0            with policy 1, offset 0 fills the lowest
                                                invalid entry (new in release 1.4)
prefix limit  ``fill_data[7:4]``   14           most legacy prefixes in a decode
============  ===================  ===========  ===============================================

With policy 1 and entry fill 0, a line with no valid entry gets offset 0 as
entry 0, as in release 1.3. With both at 1, a line with at least one invalid
entry gets offset 0 as its lowest-numbered invalid entry k, which is then an
entry like the others: its vector is stored as vector k, lookups can hit on
it, and its spill-in valid and offset return on the acknowledge as entry k.
A line with four valid entries is unchanged, and with policy 0 entry fill
changes nothing. ``fill_data[3]`` and the other bits stay ignored. The fetch
unit sets entry fill to get a chain from byte 0 in every line that it enters
by fall-through. Since entry fill is 0 after reset, a core that never sets it
sees the release 1.3 behaviour. The *Phyllite-LPD interface specification*,
sections 2, 3.1 and 3.2, gives the exact rules.

7. Port budgets
===============

The port delays below are counted from the mean clock arrival at the block's
registers, in mode ``func`` at 800 ps. They are the specification's in
picoseconds, as at 909 ps, so the block keeps 800 ps less the delay and the
27 ps of uncertainty.

=====================================  =============  ==============
Ports                                  Delay outside  Block's share
=====================================  =============  ==============
``fill_*`` inputs                      365 ps         408 ps
``fill_ready``, ``fill_ack_*``         365 ps         408 ps
``lookup_*`` inputs                    455 ps         318 ps
``response_*`` outputs                 410 ps         363 ps
``rst_n``, ``scan_*``                  455 ps         318 ps
=====================================  =============  ==============

Every input is registered at its pin and every output comes straight from a
register, so the block's own part of each port path is one cell and its
wire, but for ``rst_n``, which feeds the next state of the port registers
directly (section 5) through the reset's distribution from the north edge.

The slow timing model's port arcs agree with the flat timing of the routed
block within 2.0 ps on every interface (run R42), as the *Phyllite-LPD port
arcs* table gives in full. The longest response clock to output is 495.7 ps
(508.5 ps in release 2.0), the longest ``scan_out`` clock to output 517.2 ps
at ``scan_out[11]`` (513.0 ps) and the ``rst_n`` setup -22.6 ps (-28.4 ps),
each meeting its budget with at least 30 ps of setup slack. The core must
apply its 5% derates to the models too, since their clock-to-output arcs
carry none. The block asks for up to 192 ps of input hold at ``clk``
(``scan_in``, and 190 ps at ``fill_*``), because its clock reaches the input
registers about 271 to 324 ps after the edge at ``clk``. The core's tree
must match that insertion (section 4).

The fill pins' hold budget of 0 ps from the mean arrival costs about 40 ps
of delay at the fast corner for each ``fill_data`` bit, although the fill
link's registers lie within 10 ps of the mean (run R42): a port path counted
from the reference register pin takes no common-path credit, so the clock's
early-to-late spread (about 29 ps at FF) stands in full beside the
uncertainty, the hold time and the margin. The kit's delay cells carry it in
about 1,450 cells, 107 um2 (release 2.0: 2,388 buffers, 199 um2, about five a
bit; run R42). A core
that can give the fill inputs some hold delay outside would save them.

8. Test mode
============

Mode ``shift`` holds ``scan_enable`` at 1 and shifts the scan chains at
100 MHz on ``clk``. Chain 0 holds 646 scan flops and chains 1 to 15 hold
645, each from ``scan_in[i]`` to ``scan_out[i]`` (run R42; the write queue
of releases up to 2.0 gave chains of 689 and 690). ``lpd_scan.def`` lists every chain in its SCANCHAINS section with
its flops in shift order, each entered at SI and left at QN. Each scan flop
drives QN, the complement of its stored bit, so the chain of 646 flops does
not invert from ``scan_in`` to ``scan_out`` and the fifteen chains of 645
do.
Within each chain the flops behind one clock gate follow each other, ordered
by the clock tree's leaf nets once the tree stands (specification, section
9). The
store's chip and write enables are held low while ``scan_enable`` is high,
so shifting never writes the macros, and the macros are not on any chain.
The chains are stitched by placement and ordered after the tree, so their
order is given by the scan DEF of the views. The 72 spare flops are scan flops held off the chains with
SE and SI tied low (section 11).

In mode ``func`` each chain's last flop drives its ``scan_out`` pin on the
north edge within the 318 ps that the 455 ps output delay leaves at 800 ps.
Since the chains are ordered after the tree, a chain may end on a flop far
from the north edge (chains 8 to 15 on a queue entry's or a W1 register's
flop in run R42); every endpoint, the chain ends included, keeps at least
+35.0 ps of setup by the flow's timing after the leakage recovery, which
leaves the cells on port paths alone (run R42).

9. Store macro
==============

The kit ships no layout of ``fakeram_256x64``, so the block's GDS holds it as
an empty cell of that name. The core's GDS merge must supply its layout.
The macro has a typical Liberty view only, which the flow and the sign-off
command also use at the slow and fast corners. Every timing figure through
the macros (read data, hold into their inputs, clock pin arrival in the
timing models) and the macro part of the power are estimates.

10. The 32-offset build
=======================

The size parameter ``OFFSETS_PER_CYCLE`` in the package ``lpd_pkg`` takes 32
or 64. The 64-offset build is the one laid out. At 32 the ports stay the
same, with the whole line in one beat, but the decoders take a line over two
cycles, so ``fill_ready`` is low in the cycle after each line completes and
the line rate halves to 500 per 1,000 cycles. A line commits at 9 cycles
at the earliest instead of 8. The lookup path does not change. The whole
testbench passes at 32 offsets (``make sim-offsets32``), and synthesis of
commit 92230f0 gives the standard cells below (run R41 at 64 offsets, and
the same commit with the size parameter at 32).

===============================  ===========  ===========
Figure                           64 offsets   32 offsets
===============================  ===========  ===========
Standard cells                   57,939       50,255
Registers                        10,321       9,928
Standard-cell area (um2)         8,246.2      7,419.1
===============================  ===========  ===========

No layout has been made at 32 offsets.

11. Metal-only ECOs
===================

The layout carries 72 clusters of spare cells for changes of logic after
tape-out, as the specification's section on spare cells plans them. A
metal-only change may add and remove signal wires and vias on M2 to M7 and
V1 to V7. It keeps every cell in its place with its master and threshold,
the cells' own M1 shapes, V0 and the layers below, and the grid on M5 to M9
with its vias. A spare is taken into use by cutting its input from the
cluster's tie net and wiring it to the logic. Inputs that the change does not
use stay tied.

``make views`` writes ``lpd_spares.csv`` from the routed DEF with
``scripts/check_spares.py``, which also checks the provision. It lists every
spare and tie cell with its master, kind, region, cluster, placement and the
nets on its inputs and output. Every cluster holds two inverters, two NAND2,
two NOR2, one each of AND2, OR2, AOI21, OAI21, AOI22, XOR2, NAND3, NOR3 and
BUFx4f, a scan flip-flop (SDFHx1) and two tie cells, all LVT. The spare
flip-flops are clocked by the ungated clock tree and held off the scan
chains with D, SE and SI tied low. A change that takes one into use also
passes a chain through it, from the QN of a neighbouring flop into its SI
and from its QN on, and ties its SE to ``scan_enable``, so that full scan
holds and that chain grows by one flop. The change lists the spares it takes
into use for ``scripts/check_spares.py`` (``--used``), which then checks the
rest as before. In the 1.25 GHz grade all 1,152 spares are free. The
clusters and the logic that a change in each region can reach are listed
below, with the largest distance from a logic cell of the region to a
complete cluster in the final layout of run R29.

===============================  ========  ===============================================  =============
Region                           Clusters  Logic there                                      Distance (um)
===============================  ========  ===============================================  =============
Decode array                     22        length decoders of the 64 offsets                14.5
Start chains                     11        chain logic of each 16-byte segment              13.8
Pin channel of lanes 0 and 1     11        bank multiplexers, L3, W1 and hold buffers       10.9
Pin channel of lanes 2 and 3     11        bank multiplexers, L3, W1 and hold buffers       11.0
Strip south of the array         16        write queue, lookup stages L0, L1 and L4,        18.0
                                           decode of start bytes 48 to 63
Pick fence                       1         lookup pick, its selects, response registers     14.0
===============================  ========  ===============================================  =============

The decoders lie in byte order from north to south, the last 16-byte group
at the strip's west end, so a fix in the decode tables that is repeated for
several offsets uses the clusters beside each offset's band. The spares are
excluded from every repair and threshold swap, and the clusters' places are
fixed, so the list holds for every later release built from these scripts.

11.1 Entry fill, from spares to the RTL
---------------------------------------

Release 1.4 added the entry fill register (section 6.1) to the release 1.3
layout by metal and via changes only, with 36 spares in seven clusters; its
integration notes (commit 6861dc0, section 11.1) give the edit list, the
chain that passed through the spare flop and the distances that remained.
From release 2.0 the layout is built from the RTL that holds the register,
so the logic is ordinary synthesized logic, no spare is in use, and the scan
chains hold only functional flops.

11.2 A decode-table fix: 0F 0E
------------------------------

The opcode tables give 0F 0E a ModRM byte (class ``M``), because Intel's table
leaves the entry blank and the nearest defined opcode in its row takes one.
AMD's manuals define 0F 0E as FEMMS, which has no ModRM byte. A fix takes the
ModRM byte away from this entry. A start byte 0F followed by 0E then decodes
to a length of 2 at both address sizes, with no SIB byte and no displacement,
and the byte after 0E no longer counts for the line-end check. This section
gives the cost of that fix in spares and slack, from run R23 on the layout of
release 1.3. Release 1.4 keeps that decode logic, but its entry fill change
took 36 spares in clusters that this fit also uses (``strip_00``,
``strip_01``, ``strip_08``, ``strip_09``, ``decode_00`` and ``decode_19``),
so on the release 1.4 layout the fit must be made again without them.

The ModRM presence of map 0F is a class of the byte after the escape
(``two_modrm`` in ``lpd_decode_byte``). It is decoded in F2, once for each
start byte of the line, where the body decode for start byte k forms
``has_modrm`` from the map-0F form and the class of byte k + 1. ``has_modrm``
sets the position of the last byte for the line-end check, adds the ModRM byte
to both length sums and, through the memory-operand flag, enables the SIB byte
and the displacement. F3 only picks, for each offset, the body after its
prefix run, so the offsets' logic does not change. In the RTL the fix is a
term "byte k + 1 is 0E" that clears the map-0F part of ``has_modrm``, and it
is repeated for start bytes 0 to 62. Start byte 63 needs nothing, because its
second byte lies outside the line.

Synthesis has flattened the body decode. At the three start bytes below the
netlist holds a net for "start byte is 0F", one for the map-0F form and one
for ``has_modrm``, but none that decodes "second byte is 0E" or the map-0F
ModRM class of the second byte. Clearing the ``has_modrm`` net alone is not a
fix, because synthesis also built the decision into other nets (at start byte
30 it leaves two of the eight length bits wrong).
``scripts/decode_fix_cost.py`` therefore searches the cone of each start byte
for a join point, a net or those of its branches that reach only that start
byte's length bits, where the term can enter through one gate. It builds the
term from product terms of the second byte that already exist, with the
inverter, two-input and three-input kinds of the clusters (AOI22, XOR2, BUFx4f
and the flip-flop are not used). It then fits the gates of all 63 start bytes
to the clusters within the specification's distance of each join, and proves
every fitted join with an SMT solver against the original cone. The proof
requires both length fields (``length32`` and ``length16``) to read 2 where
the start byte is 0F and the next byte is 0E, and every body bit to stay
unchanged in all other cases. The solver refuted a planted join that leaves
the net unchanged, and a simulation of 8,192 lines against a model of the
tables agrees with it. ``scripts/decode_fix_paths.tcl`` times each join at the
slow corner with the sign-off extraction of the layout. An added gate with its
wires is counted as 30 ps, as the specification estimates.

The three start bytes below lie in the north, middle and south of the decode
logic. The spares are those of the fitted solution. The slack through the join
is the worst setup slack through the cut loads before the fix. The slack after
the fix also counts the path from the term's inputs.

==========  ======================  ================================  ===================  ====================  ==========  ==========  ==========
Start byte  Join cell, centre (um)  Existing nets in the term         Spares               Clusters in reach     Length      Through     After the
                                                                                           (distance, um)        bits (ps)   join (ps)   fix (ps)
==========  ======================  ================================  ===================  ====================  ==========  ==========  ==========
3           ``_054516_``            byte 4 as ``00xxxxxx``,           NAND3, NOR2, OR2     ``decode_20`` (7.1),  40.1        152.3       30.0
            (16.31, 208.84)         ``xx00xxxx`` and ``xxxxx110``,                         ``decode_21`` (9.9)
                                    and its bit 3
30          ``_057744_``            byte 31 as ``0000xxxx``,          NAND2, OAI21         ``decode_10`` (8.1),  51.8        98.2        10.0
            (7.13, 125.42)          ``xxxx11xx`` and ``xxxxxx10``,                         ``decode_08`` (9.7)
                                    and the join net's complement
60          ``_057695_``            byte 61 as ``00xxxxxx``,          two NAND2, OAI21     ``strip_00`` (10.6),  41.5        145.8       31.7
            (7.64, 22.01)           ``xx00xxxx``, ``xxxx11xx`` and                         ``strip_08`` (13.3)
                                    ``xxxxxx10``, and the join
                                    net's complement
==========  ======================  ================================  ===================  ====================  ==========  ==========  ==========

The slack at the length bits agrees with the sign-off timing of the same
endpoints within 0.1 ps. The body logic of start bytes 53 to 62 is placed in
the strip south of the macro array, so their joins reach strip clusters, and
those of start bytes 0 and 1 reach ``chains_10``. At start bytes 3 and 30 the
term limits the slack after the fix, because a product term that it reuses
arrives about 30 ps after the join net and passes through two or three added
gates.

Over all 63 start bytes the term takes three or four existing nets at 57 start
bytes, five at five and two at one, and each fix needs one to three spares.
The cheapest way for each start byte, taken alone, would need more NAND3 and
OAI21 cells than the clusters in reach hold. The fitted solution serves every
start byte with setup met, as listed below against the logic spares of the 26
clusters that some join reaches (the 22 clusters of the decode array,
``chains_10`` and ``strip_00``, ``strip_01``, ``strip_08`` and ``strip_09``).

=======  =============  ===================  ===========  ====
Kind     Cheapest ways  Fitted, setup met    In reach     Left
=======  =============  ===================  ===========  ====
INVx2    3              1                    52           51
NAND2x1  20             28                   52           24
NOR2x1   8              10                   52           42
AND2x2   5              11                   26           15
OR2x2    6              14                   26           12
AOI21x1  9              18                   26           8
OAI21x1  36             24                   26           2
NAND3x1  46             26                   26           0
NOR3x1   4              19                   26           7
Total    137            151                  312          161
=======  =============  ===================  ===========  ====

The joins have 45.7 to 283.1 ps of setup slack before the fix, so one gate in
series fits at every join, and at 5 of the 63 fitted joins a second gate would
not. With the term's path counted, the least slack after the fitted fix is 4.0
ps (start byte 28), and 22 start bytes keep less than 30 ps. The layout was
not changed, so the new wires were neither routed nor extracted, hold was not
timed, and the extra load of the term on the nets it reuses is not in the
figures. The reach is measured from the cell that drives the join net, not
from the drivers of the term's inputs, and the fitted solution spreads the
gates of 29 start bytes over two clusters each.

Where the proof lets the term use cases that the surrounding logic ignores,
one gate suffices at 54 start bytes, often on a single bit of the second byte,
and all 63 fit with 74 spares and setup met. Such a join depends on how
synthesis shaped each cone, so it holds for this netlist only and must be
proved again after any new synthesis.

The provision serves this fix, with little to spare. Every start byte gets a
proved fix within reach and with setup met at the slow corner, but the fix
takes every NAND3 and 24 of the 26 OAI21 cells in reach. A second table entry,
which again touches all 63 start bytes, would find 17 NOR3, AOI21 and OAI21
cells left in reach beside the AOI22 cells, which these fixes do not use. The
specification's description of such a fix holds for this entry only in part.
The term has two to four inputs at 58 start bytes and five at the other five,
but only because synthesis left product terms of the second byte to reuse,
since the term itself has eight literals. It joins the ModRM decision of each
start byte in F2 rather than the length, because an OR cannot lower a length
of 3 or more to 2, and it is repeated for each of the 63 start bytes, not for
each offset.

The figures above come from ``scripts/decode_fix_cost.py`` and
``scripts/decode_fix_paths.tcl`` on release 1.3's routed layout at 909 ps
(run R23); the review table's DR-25 gives the finding.

11.3 The 0F 0E fit at 800 ps
----------------------------

``make decode-fix-place`` fits the same fix, with the exact term, to a placed
layout (its netlist written from the placed DEF, wires estimated from the
placement, ideal clocks), and ``make decode-fix-final`` to the routed final
layout with its parasitics. Each fails where a start byte has no proved join
or no fitted way that keeps at least ``FIX_MIN_SLACK`` (0 ps) of setup slack
after the fix. They run by hand, after ``make place`` or ``make eco``, and
take about 20 minutes each, most of it the proofs; the test command does not
run them. On the grade's layouts:

=========================  ==============  ===============  ===============  ===============
Figure                     Trial, placed   R27, placed      R27 final        Final, R41
                           (run R26)                        (R29's layout)   (R42's layout)
=========================  ==============  ===============  ===============  ===============
Start bytes served         63 of 63        63 of 63         63 of 63         63 of 63
Spares fitted              140             141              140              149
NAND3 taken, of in reach   26 of 26        26 of 27         27 of 27         22 of 24
Slack through joins (ps)   45.6 to 224.2   45.9 to 231.7    79.5 to 225.1    78.0 to 289.0
Least slack after (ps)     15.6            2.5              18.2             15.1
Start bytes under 30 ps    7               6                5                3
after the fix
=========================  ==============  ===============  ===============  ===============

The last fit ran on the final layout of run R41 after the leakage recovery,
whose DEF equals that of the sign-off run R42 byte for byte. The recovery
holds the fix's 63 join paths and its term's input cones at the slack that
they had before it (at most 0.5 ps lost), so the threshold swap spends none
of the fix's room (review PR-2). The fit takes 29 NAND2, 14 NOR2, 16 AND2, 9
OR2, 18 AOI21, 22 OAI21, 22 NAND3 and 19 NOR3 of the 24 clusters in reach,
and it meets setup with 15.1 ps to spare at its worst start byte (15),
against 18.2 ps on release 2.0's layout. The fit chooses, among the ways
that keep setup at 0 ps or more, the one with the fewest spare cells, so the
least slack after it is that choice's and not the room left: the best way of
every start byte keeps at least 48.2 ps (run R41).

The provision serves the fix at 800 ps. The placed layout of R27 reads lower, because its repair had not yet
reached the 30 ps that the tree and global-route stages then took it to
(run R27). The limits of the figures are those of section 11.2: the new
wires are not routed or extracted, hold and the extra load on the reused
nets are not timed, and an added gate counts 30 ps.
