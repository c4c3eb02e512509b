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

``make views`` writes the hand-off views of the routed block, after the
metal-only ECO of release 1.4 (section 11), into
``build/flow/metal/final/views`` and then reads each of them
back (``make views-check``): the LEF and each Liberty model are linked in the timing tool,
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

The leakage ECO changes cells' thresholds only, so the Liberty models, the GDS
and the netlist differ from the base database's while the LEF and the
parasitics do not. The metal-only ECO changes signal wires and the
connections of 36 spare cells, so the netlist, GDS, SPEF, Liberty models and
scan DEF are new in release 1.4, while no pin, cell or blockage moves. The LEF is written from the base database, and the final layout's own abstract
must equal it but for blockages on the RVT implant layers, so the LEF of
release 1.4 is byte for byte release 1.3's (sha256 3ef9bf2408855e89, run
R23). The ECO's SPEF must
equal the base's but for cell names, with a few nets whose resistors the
extractor numbers in another order at the same totals. Standard cells are LVT
and RVT, and the clock tree and the spare cells are LVT.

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
cycle on other banks, at 909 ps) and its static drop at the typical corner
are listed below. They come from the sign-off command in run R24, on the
layout after the metal-only ECO of release 1.4.

==========================  ===========
Figure                      Value
==========================  ===========
Total power                 53.5 mW
Macros (typical view)       28.1 mW
Clock network               4.8 mW
Spare cells                 0.11 mW
Leakage                     2.09 mW
Leakage of the macros       2.06 mW
Static drop, VDD            1.11% (7.8 mV)
Static drop, VSS            0.78% (5.4 mV)
==========================  ===========

The drop is the block's own, from the M9 straps down. The core's grid and
bumps add theirs, and the sum must stay within 3% of the supply. Each macro's
power is the typical Liberty view's, so the macro part is an estimate.

Leakage at the slow corner (SS, 0.63 V, 100 C) is 2.44 mW by the project's
leakage check (run R24): 0.37 mW of standard cells from the slow Liberty and
the macros' 2.06 mW from their typical view, since the kit has no slow one.
The real macro figure at 100 C will be higher. Of the standard cells, 77% are
RVT and 23% LVT, the clock tree and the spare cells among the latter.

4. Clock
========

``clk`` enters at the north edge and drives one tree over every register and
all sixteen macros. The insertion delay from the clock pin to the registers
and macros in mode ``func`` is listed below, from the project's clock-tree
check on the final layout of run R24, equal to R19's. The L1 and fetch trees must be
built to the same insertion at each corner, because the port budgets below
carry no skew allowance.

=========  ==========  ===========  ==========  ==========
Corner     Min (ps)    Mean (ps)    Max (ps)    Skew (ps)
=========  ==========  ===========  ==========  ==========
Slow       271.4       291.8        309.1       37.7
Typical    198.8       217.2        233.9       35.1
Fast       158.5       175.8        192.5       34.0
=========  ==========  ===========  ==========  ==========

The specification allows at most 380 ps of insertion and 60 ps of skew at the
slow corner. The macro's clock pin timing rests on its typical-only view.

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
line banks, at 64 offsets per cycle. The workload run of the testbench
measured the figures below in run R24, and at 32 offsets in run R06.

=================================  ===========  ===========
Figure                             Measured     Target
=================================  ===========  ===========
Lookup latency                     4 cycles     at most 5
Lookups per 1,000 cycles           1,000        1,000
Lines per 1,000 cycles, 64         1,000        1,000
Lines per 1,000 cycles, 32         500          500
=================================  ===========  ===========

A line commits 8 cycles after it completes at the earliest, and is then
acknowledged with its spill-in offsets. The outcomes where requests meet on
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
registers, in mode ``func`` at 909 ps.

=====================================  =============
Ports                                  Delay outside
=====================================  =============
``fill_*`` inputs                      365 ps
``fill_ready``, ``fill_ack_*``         365 ps
``lookup_*`` inputs                    455 ps
``response_*`` outputs                 410 ps
``rst_n``, ``scan_*``                  455 ps
=====================================  =============

Every input is registered at its pin and every output comes straight from a
register, so the block's own part of each port path is one cell and its
wire.

The slow timing model's port arcs agree with the flat timing of the routed
block after the leakage ECO within 2.4 ps on every interface (run R18, whose
layout R19 rebuilt byte for byte), as the *Phyllite-LPD port arcs* table
gives in full. The leakage ECO made the port paths slower than release 1.1's
(507 ps): the longest response clock to output is 601 ps and the fill input
setup 90 ps, each still meeting its budget with at least 30 ps of setup
slack. The table was not written again for release 1.4. The metal-only ECO
touches one net on a port's path, a leaf net of the ``scan_enable`` tree
that gained the new flop's SE pin, and no other net between a port and its
register; its new views' models were read back but not compared arc by arc
with the flat layout.
The core must apply its 5% derates to the models too, since their
clock-to-output arcs carry none. The block asks for up to 191 ps of input
hold at ``clk`` (``scan_in`` and ``fill_*``), because its clock reaches the
input registers about 265 to 305 ps after the edge at ``clk``. The core's tree must match that insertion (section 4).

8. Test mode
============

Mode ``shift`` holds ``scan_enable`` at 1 and shifts the scan chains at
100 MHz on ``clk``. Chains 0 to 13 hold 690 scan flops and chains 14 and 15 hold 689, each from
``scan_in[i]`` to ``scan_out[i]``. Chain 13 held 689 until release 1.4,
whose metal-only ECO passes it through the spare flop that holds entry fill
(``spare_chains_09_dff_0``, in the start chains' column at y = 196 um),
between ``u_queue.g_entry[0].vector[226]`` and
``u_queue.g_entry[2].vector[150]`` in the east channel; the two links run
about 130 um each way, driven by the existing hold buffer on the way in and
by the spare cluster's BUFx4f on the way out. No chain of 14 or 15 passes
the west part, so the added flop could not join a nearer chain without
making one chain two flops longer than another. ``lpd_scan.def`` lists every chain in its
SCANCHAINS section with its flops in shift order, each entered at SI and left
at QN. Each scan flop drives QN, the complement of its stored bit, so the
chains of 690 flops do not invert from ``scan_in`` to ``scan_out`` and the
chains of 689 do. Within each chain the flops behind one clock gate follow
each other. The store's chip and write enables are held low
while ``scan_enable`` is high, so shifting never writes the macros, and the
macros are not on any chain. The chains are stitched by placement, so their
order is given by the scan DEF of the views. The other 71 spare flops are scan flops held off
the chains with SE and SI tied low (section 11).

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
testbench passes at 32 offsets (run R06), and synthesis gives the cells
below.

===============================  ===========  ===========
Figure                           64 offsets   32 offsets
===============================  ===========  ===========
Cells                            50,724       42,398
Registers                        11,037       10,645
Standard-cell area (um2)         7,501.1      6,616.0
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
rest as before. The clusters and the logic that a change in each region can
reach are listed below, with the largest distance from a logic cell of the
region to a complete cluster in the layout of run R19, before any spare was
used (section 11.1 gives the distances that remain).

===============================  ========  ===============================================  =============
Region                           Clusters  Logic there                                      Distance (um)
===============================  ========  ===============================================  =============
Decode array                     22        length decoders of the 64 offsets                14.6
Start chains                     11        chain logic of each 16-byte segment              13.8
Pin channel of lanes 0 and 1     11        bank multiplexers, L3, W1 and hold buffers       10.9
Pin channel of lanes 2 and 3     11        bank multiplexers, L3, W1 and hold buffers       10.9
Strip south of the array         16        write queue, lookup stages L0, L1 and L4         18.3
Pick fence                       1         lookup pick, its selects, response registers     13.9
===============================  ========  ===============================================  =============

The decoders lie in byte order from north to south, so a fix in the decode
tables that is repeated for several offsets uses the clusters beside each
offset's band. The spares are excluded from the leakage ECO and from
every repair, and the clusters' places are fixed, so the list holds for every
later release built from these scripts.

11.1 First use: entry fill (release 1.4)
----------------------------------------

Release 1.4 adds the entry fill register (section 6.1) to the release 1.3
layout by metal and via changes only. The change is an edit list,
``eco/entry_fill.eco``, written by ``eco/entry_fill.py`` from the logic
below and the nets of the release 1.3 netlist (QN is a flop's complement):

- the register: a spare scan flop on the ungated tree, loaded through the
  cluster's AOI22 as a hold multiplexer when the configuration gate's enable
  (packet or reset) is high, with the value ``rst_n & fill_data[2]`` from a
  NAND2 and the hold select from an inverter;
- policy and entry fill from a NOR2 beside the policy flop, carried 180 um
  south to the entry logic by the cluster's BUFx4f;
- the default entry's net driven by an OR2 of the old term and ``policy &
  entry fill & !valid[0]``, with the old AND5 moved to a net of its own;
- for entries 1 to 3, the lower-valid terms (NAND2, NAND3, OR2), the taken
  term (NOR2), the valid bit set (NAND2) and each of the 18 offset bits
  cleared (NOR2, or a NOR3, AOI21 or AOI22 wired as one) in front of the
  first side-band stage, where the offset's inverter or hold buffer was
  driven before.

The spares taken are listed below by region and kind (run R23).

=========  ===========================================================  =====
Region     Kinds                                                        Count
=========  ===========================================================  =====
Strip      NOR2 8, NAND2 4, NOR3 4, AOI21 4, AOI22 3, OR2 2, AND2 1,    27
           NAND3 1
Decode     NOR2 3, BUFx4f 1                                             4
Chains     SDFHx1 1, AOI22 1, NAND2 1, INVx2 1, BUFx4f 1                5
Total      in seven clusters: strip 00, 01, 08 and 09, decode 00 and     36
           19, chains 09
=========  ===========================================================  =====

The edit list holds 321 edits: 36 spares taken, 36 nets created, 106 pins
cut (83 tie-offs of used spare inputs, the 21 flop and buffer inputs that
move onto the new logic, the old AND5's output and one scan link) and 142
connected, and one line that names the RTL register that the spare flop
holds. The 18 inverters that drove the offset
bits keep their places and drive nets with no load. Chain 13 passes through
the new flop (section 8).

The stage ``make metal`` reads the leakage ECO's database, applies the edits
in order and stops on the first whose precondition fails: a spare taken must
have every input on a tie net of its own cluster and no output on a net, a
pin cut must be on the net named, a pin connected must be free and the net
must exist. It then checks that no instance was added, removed, moved,
resized or turned and that no input is left open, reroutes the touched nets
alone (incremental global routing with their wires removed, then detailed
routing), checks that the grid's shapes are unchanged, traces the scan
chains again and times every touched net. The router rerouted the 99
touched nets and rewired one neighbour, with no violation. The frozen check
of the level's sign-off then compares the result with the release 1.3
layout: ports, pins, outline, placement, the cells and fill
(``base_layers``), the clock tree and the layers from V7 up are unchanged.

The equivalence proof pairs the new register with its spare flop through
the edit list's register line, since the new RTL's synthesis never produced
this netlist.

After the change 1,116 spares remain, 65 clusters of them whole. A whole
cluster is what the reach rule counts, so the largest distances to one grew
where clusters were used in part: 51.6 um in the strip's west end (limit
19), 27.9 um in the decode array's north and south ends and 21.5 um in the
start chains (limit 15), while the channels and the pick fence keep theirs.
The used clusters' other cells are still tied and free, and the spare list
marks each spare as used or free. A later change in those corners takes
them, or the nearest whole cluster, with longer wires.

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

The figures come from ``scripts/decode_fix_cost.py`` and
``scripts/decode_fix_paths.tcl``, run by hand for this note and not in the
test command; the review table's DR-25 gives the finding.
