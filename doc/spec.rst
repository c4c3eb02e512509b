=======================================
Phyllite-LPD predecode engine datasheet
=======================================

Phyllite-LPD is the x86 instruction-length predecode engine of one server
core's decoupled front end. The L1 instruction cache fill buffer on the west
side sends 64-byte lines with up to four entry offsets. The engine
length-decodes every byte offset of the line in parallel, resolves a start
vector for each entry and writes the four 64-bit vectors into a store of 1,024
slots. The fetch unit on the east side sends a slot and a branch-target offset
in any cycle, and the engine answers four cycles later with the start vector
from the target and a hit bit. There is one engine per core.

The block is one flat level, ``lpd``, of 68,059 standard cells (run R42)
and sixteen ``fakeram_256x64`` macros on ASAP7, closed at 1.25 GHz at the slow
corner from release 2.0 on (section 1); release 1.4 and the releases before
it were closed at 1.1 GHz. What is seen at the ports, cycle by cycle, is given in the
*Phyllite-LPD interface specification*. This datasheet gives the
implementation: stages, sizes, floorplan, clocking and budgets.

The planned size follows from synthesis at 64 offsets: 50,367 cells in the
first synthesis (run R01) and 50,724 after the equivalence fixes (run R05),
of which 11,037 are flops. The clock tree, port buffers, timing repair and
hold repair add about 21%, so the placed block holds about 61,000 standard
cells, not counting tap and fill cells (61,359 in run R09, 60,960 in run
R12 with the wider pin channels). This replaces
the requirements' early figure of about 80,000 instances, which the first
layouts approached only while the scan chains crossed clock gates freely and
needed about 9,000 more hold buffers (69,652 cells in run R03). At 32
offsets the block synthesizes to 42,398 cells (run R06). The write queue's
three write ports (section 6) later took synthesis to 57,939 standard cells,
10,321 of them flops; at 32 offsets synthesis gives 50,255.

1. Level, clocks and modes
==========================

The names below are fixed and used alike by the RTL, the constraints and the
sign-off configuration.

==========================  ================  ==========================================
Item                        Name              Value
==========================  ================  ==========================================
Level and top module        ``lpd``           one flat level
Clock port                  ``clk``           north edge
Functional clock            ``core_clk``      800 ps, mode ``func`` (1.25 GHz grade)
Scan shift clock            ``scan_clk``      10 ns on ``clk``, mode ``shift``
Reset                       ``rst_n``         active low, synchronous, north edge
Port prefixes               four              ``fill_``, ``lookup_``, ``response_``, ``scan_``
==========================  ================  ==========================================

The targets are set at the slow corner (SS, 0.63 V, 100 C) with 5% on-chip
variation, and hold is also checked at the fast corner. The uncertainty is
27 ps for setup and 8 ps for hold. There are no asynchronous domains. Mode
``func`` holds ``scan_enable`` at 0 and mode ``shift`` holds it at 1.

1.1 Speed grades
----------------

The specification's limit on the core clock is a period of at most 909 ps
(1.1 GHz). The processor's top bin runs the core clock at 1.25 GHz, so from
release 2.0 the block is closed at 800 ps, with the function and ports of
release 1.4 cycle for cycle, on release 1.4's outline, pins and macros. The
1.25 GHz grade meets every limit of the specification as written and adds
the targets below, which its sign-off configuration holds as goals or which
the project's own checks measure.

==========================  ===================  ===============================================
Target                      1.25 GHz grade       Derivation
==========================  ===================  ===============================================
Period, SS with 5% OCV      at most 800 ps       the top bin's 1.25 GHz
Uncertainty                 27 ps setup, 8 hold  as the specification, independent of the period
Port delays outside         as the limits, ps    fill 365 in and out, lookup 455 in, response
                                                 410 out, reset and scan 455 in and out
Block's share of a port     800 - delay - 27     408 ps fill, 318 ps lookup request, 363 ps
                                                 response, 318 ps reset and scan in mode func
Setup slack at SS           at least +30 ps      kept for flat timing at integration and for
                                                 later ECOs (section 12), ports included
Hold slack at FF, TT, SS    at least +10 ps      as the releases keep
Clock insertion and skew    380 ps and 60 ps     the specification's, with no skew allowance on
                                                 either side of a port
SLVT share                  at most 25%          the specification's; the plan stays under 15%
Static IR drop per rail     at most 3%           each macro at 2.27 mW while accessed and 0.1
                                                 mW idle: 2.0 mW at 1.1 GHz is 1.82 pJ an
                                                 access, the same at 1.25 GHz
Power, workload, typical    at most 60.0 mW      48.0 pJ a cycle at 800 ps from release 2.1 on
                                                 (release 2.0: at most 64.0 mW, 51.2 pJ, 3%
                                                 above the all-LVT base with spares, 54.51 mW
                                                 at 909 ps, run R20)
Hold-repair cells           half of release      count, area and power, by the project's hold
                            2.0's                census (release 2.0: 4,903, 400.9 um2, 1.77 mW)
Leakage, standard cells     at most 1.0 mW       at SS 100 C by the project's report (release
                                                 2.0: 1.52 mW)
Lookup latency and rates    4 cycles, 1,000      the interface specification; 32 offsets as
                            and 1,000 a kcycle   before in simulation
Spare provision             section 13           72 clusters and 1,152 spares, all free
==========================  ===================  ===============================================

Release 2.1 recovers release 2.0's closure overhead on a new layout with the
same RTL, constraints, outline, pins, macros and spare provision: hold repair
with the kit's delay cells, scan chains ordered after the tree, an LVT clock
network and a leakage recovery stage (section 12). The same layout is also
timed at 909 ps, so that it can serve the 1.1 GHz grade.

2. Memories
===========

The release withdrew the single-port ``fakeram_256x128``. The store uses
sixteen ``fakeram_256x64`` macros (256 words of 64 bits, 16.72 by 42.0 um)
arranged as four line banks of four macros. Macro v of a bank holds the vector
of entry v, and the row is ``slot[9:2]``. The flow's memory list is generated
from the installed kit at setup with the withdrawn shape removed, and a
project check fails if that shape appears in any netlist, DEF or GDS.

Every memory of the RTL goes through the wrapper ``lpd_sram``, which holds the
macro and its clock gate. Its chip enable and write enable are forced low
while ``scan_enable`` is high, so that shifting can never write the store. The
kit's behavioural model of the macro ORs the write data into the row, which
can neither clear the store nor refill a slot. The project's own model, in
which a write replaces the row, is used for every simulation of RTL and
netlists. The kit has only a typical Liberty view of the macro (218 ps from
clock to output, 50 ps setup and hold), so every slow and fast figure for the
macros is an estimate.

3. Fill path
============

The fill path is a fixed pipeline with no stall. Admission control happens at
the pin, because every accepted line owns a write-queue entry from the edge
after its acceptance. The stages at 64 offsets per cycle are listed below,
counted from the edge a that registers the beat.

=======  =============  ===============================================================
Stage    Edge           Work
=======  =============  ===============================================================
F0       a              beat registered at the west pins, configuration applied
F1       a+1            queue entry allocated, line bytes registered beside the decoders
F2       a+2            byte classes, prefix run and one body decode for each start byte
F3       a+3            body picked for each offset, immediates, length and flags
F4       a+4            chain part A (local chains inside each 16-byte segment)
F5       a+5            chain part B (four start vectors and spills)
F6       a+6            transfer across the block into the line's queue entry
W1       a+7 or later   entry chosen for the write, registered in one of three write ports
write    W1 + 1         bank's macros written
commit   from W1 + 1    entry freed and acknowledge registered, oldest written line first
=======  =============  ===============================================================

The size parameter ``OFFSETS_PER_CYCLE`` in the package ``lpd_pkg`` takes 32
or 64, the divisors of 64 within the accepted range. At 32 the line stays in
F0 for two cycles, 32 decoders take offsets 0 to 31 and then 32 to 63, and F3
collects both halves one cycle later, so the line rate halves.

The configuration registers (enable, policy and prefix limit) sit in F0
behind their own clock gate, written by a packet one edge after it completes,
so that a line completing after the packet sees them. Entry fill has the same
timing as an enabled register of the ungated clock, which is what a spare
flop with its hold multiplexer gives. The entry
policy also acts in F0, between the pin registers and the first side-band
stage: with policy set, it marks offset 0 as entry 0 of a line with no valid
entry, or, with entry fill set, as the lowest-numbered invalid entry of a line
that has one. The taken entry's offset field is cleared and its valid bit set,
so that every later stage sees an ordinary entry. Entry fill was added in
release 1.4 as a metal-only change on the release 1.3 layout (section 13);
from release 2.0 the layout is synthesized from the RTL that holds it.

4. Length decoder
=================

Each decoder reads the 15-byte window from its offset and decodes legacy
prefixes, REX, VEX (C4, C5), EVEX (62), the opcode maps, ModRM, SIB, and the
displacement and immediate sizes under the line's mode. The rules and tables
are in the interface specification, section 8. F1 registers the line's bytes
beside the decoders (at 32 offsets after the half-select multiplexer), which
costs fewer flops than registering their classes. F2 computes each byte's
classes once (as a prefix, an opcode of each map, a ModRM with 16- or 32-bit
addressing and the SIB byte after it, a VEX or EVEX lead byte), the prefix
run's summary and one body decode for each start byte. F3 picks each offset's
run length and body, adds the immediates that depend on the operand and
address size, and registers the length with the bad and unknown flags.

The decode is split over three stages because a stage holds about 22 LVT gate
levels at the slow corner, and because the line fans out from the west pins to
overlapping windows across the full height of the decode array. SLVT cannot
close a deeper stage, because the decode cones are about a third of all cells.

5. Start-chain resolver
=======================

A serial walk from an entry is 64 steps deep, so the resolver works in two
stages. In F4 each 16-byte segment computes, for each of its 16 possible first
starts, the start bits inside the segment and the exit into the next segment
or the stop. In F5 each entry walks the four segments with one 16-way
selection each. An instruction is at most 15 bytes long, so a chain never
skips a segment. Decoding from a given start is unique, so every chain that
contains a target agrees with every other from the target upward. The pick of
the lookup path relies on this.

6. Write queue and vector store
===============================

The write queue has 16 entries shared by the four banks. The placer spreads
its entries over the strip south of the macro array, both pin channels and the
west part (section 10). An entry is allocated at F1 and holds its slot, its
four vectors and spills and its state until its commit. It is pending from
allocation until it is chosen, and chosen from the W1 edge until its commit.

The writes are chosen a cycle ahead, in the cycle in which the next read's
lookup sits in L0. A bank's head is its oldest pending entry, once its vectors
are ready. Every bank that the lookup does not take has its head chosen, up
to three a cycle. The heads are ranked by age, port p of the three W1
registers takes the head of rank p, and with all four banks free the
youngest head waits a cycle. Each bank of the store takes its row and data
from the port that names it. Writes to one bank therefore keep their
acceptance order (write over write), since only a bank's head is chosen and
W1 to the write is one stage in order.

At each edge the oldest chosen entry commits: its acknowledge is registered
and its entry freed. An entry commits at its write edge at the earliest, and
later when older chosen entries commit first, so one acknowledge a cycle
serves up to three writes. A fill is in flight from the edge that registers
its beat at F0 until its commit edge, so a lookup of its slot misses until the
acknowledge, and a write made before it is not seen at the ports. The lookup
in L0 is matched against F0 and every allocated entry, and the result is
registered with it in L1. A lookup that matches, or that meets a clear enable
or the store sweep, will miss, so it gives up its bank and the writes may take
it. Any other lookup takes its bank (read over write).

The queue depth follows from the line rate under every pattern of lines and
lookups on different banks, with no lookup of a slot in flight. While the
lookups stay on a bank, the lines of that bank that are still pending (at
most six, from F1 to F6) are held. Once the lookups leave, the bank's next
lines are ready six cycles later at the earliest, and the bank is written in
each of those cycles, so the held lines are written before its next lines
are ready, whatever banks the lookups and lines move to. Three ports cover
the three banks that the lookup leaves free. Commits then run one a cycle
behind the writes, which keeps pace with one line a cycle. The rate model of
the write queue (section 14) searches every pattern of line and lookup banks
and finds at most 14 lines between F0 and commit, with up to seven ready
lines held and up to eight written lines waiting for their commit. One entry
for the line that may complete at the edge that registers ``fill_ready`` and
one for the edge that the registered admission looks ahead give 16 entries.
At 32 offsets a line comes at most every other cycle, and the same depth
holds.

7. Lookup path
==============

The lookup path has a fixed latency of four cycles, one less than the five
allowed. The stages are listed below, counted from the edge e that registers
the request.

=======  =======  =========================================================
Stage    Edge     Wo  rk
=======  =======  =========================================================
L0       e        request registered at the east pins
L1       e+1      in-flight, enable and sweep status registered; bank and
                  row to the macros
read     e+2      the bank's four macros read (218 ps after the edge,
                  typical view)
L3       e+3      each lane registers its 64-bit word after the bank
                  multiplexer
L4       e+4      pick, mask and hit registered at the east pins
=======  =======  =========================================================

The pick takes the lowest-numbered vector whose bit at the target is set. All
such vectors agree from the target upward, so this gives the vector from the
nearest entry at or below the target among those that contain it.

8. Reset and initialization
===========================

The reset is one synchronous domain. The pin of ``rst_n`` feeds the next
state of the port registers ``fill_ready``, ``fill_ack_valid`` and
``response_valid`` and of the valid bits of F0 and L0 directly. The rest of
the logic takes the reset from a two-stage distribution pipeline, and every
clock gate is enabled while its reset is asserted, because a synchronous reset
cannot act on a register whose clock is stopped. The minimum reset length is
4 cycles. It covers the distribution, the clock gates' latch and the three
lookup stages after L0, whose valid bits have no reset and are flushed
because L0 is held invalid. After reset the store is swept with zeros, which
takes 256 cycles.

9. Clocking, clock gating and scan
==================================

One clock tree drives every register and all sixteen macros from the north
edge. The macros hang on the register tree. The targets are at most 380 ps of
insertion and 60 ps of skew at the slow corner, measured over every register
and macro clock pin by a project script. The plan aims at 330 ps and 45 ps.
The L1 and fetch trees are built to the same insertion, so neither port path
carries a skew allowance.

Each pipeline stage within each 16-byte segment, each queue entry, the
write queue's ports 1 and 2, the configuration registers and each macro have
a clock gate with a test enable
through the wrapper ``lpd_clock_gate``, so no gated branch spans the full
height of the core. The clock network is of one flavour, LVT: the tree
builder sizes the gates from every flavour that the flow loads and takes
SLVT for most of them for their drive, and the closing ECO swaps each back
to its LVT twin before its constraints are read. Every gate's enable keeps
over 100 ps of setup at SS as LVT (run R31).

The port budgets count from the registers' mean arrival, so a port
register clocked late needs hold delay on its input for every ps. After
the tree, the clock leaves of the registers that capture from the fill
ports are sized up within the tree's own buffers, or the buffer above them,
while their registers lie more than 4 ps after the mean at FF and the step
brings the leaves under the same driver nearer that bound; no register
changes its leaf or gate. The fill registers then lie within 10 ps of the
mean at FF (-5.2 to +7.5 ps in run R37 against +10.8 ps without it in run
R36, and -8.3 to +9.3 ps in run R42).

Every functional flop is a scan flop on one of sixteen chains of equal
length (one of 646 flops and 15 of 645, run R42). The chains take their regions of the
core after the first global placement, and are ordered once the clock tree
stands, before timing repair: within a chain the flops are grouped by the
tree's leaf net within their clock gate, and each link between two flops is
weighed by the hold gap that their clock paths leave against its wire. Few
scan links then need hold cells in shift mode (234 against release 2.0's
1,155, run R33). The spare flops of section 13 are scan flops held off the
chains until a metal-only change takes one into use and passes a chain
through it. The scan ports stand in the RTL with their outputs tied low
until the flow stitches them. The equivalence check takes the scan outputs
off both sides and holds ``scan_enable`` at 0, so the functional logic is
compared and the chains are tested by a shift simulation.

10. Floorplan
=============

The core is a rectangle 1.5 times as tall as it is wide, with the long edges
west and east, sized for 62% utilization of standard cells and macros at the
floorplan. The plan's estimate of about 10,000 um2 of standard cells and
11,236 um2 of macros gives a core near 150 by 225 um. The first synthesis
replaces that estimate, and the outline is fixed at RTL freeze. The write
queue's three write ports (section 6), added after RTL freeze, take the
starting utilization in that outline to 63.83% (run R42), so the target of
62% is missed. The floorplan check holds the target of 62% within a point,
and the miss stands in the pending list with its figure.

The macros form a 4-by-4 array against the east part of the core and the north
edge. Each column is a lane that holds vector v of banks 0 to 3 from north to
south. The macros' pins are all on their west edge, so lanes 0 and 1 face each
other across a shared pin channel with lane 0 mirrored, and lanes 2 and 3
likewise. Each channel is 13.08 um wide and holds the bank multiplexers, the
L3 registers, the W1 write registers and the hold buffers that the macros' 50
ps hold time needs. The plan gave about 12 um; at 12.0 um the channel's
vertical tracks ran full over the whole height of the array and global routing
ended with one to three gcell edges over capacity, so each channel was widened
by 20 sites (run R12). The array is then 95.2 um wide and 174.5 um tall.

The decode array fills the west part in byte order from north to south, next
to the line's pins, with each 16-byte segment's chain logic beside its
decoders. The last 16-byte group (start bytes 48 to 63) reaches below the west
part into the west end of the strip: its F2 and F3 registers lie at y = 24 to
41 um, under the array's south edge at 45.8 um (runs R20, R26, R27). It times
no worse than the other groups, at +59.0 ps into F2 and +72.4 ps into F3
against +56.1 and +62.7 ps for the worst other group (run R27), so the
placement is kept and the text says where it lies.

The strip south of the array holds the write queue, the lookup stages L0, L1
and L4 and the pick logic, with the east-edge pins beside them. In the layout
the placer spreads the queue's entries over the strip, the channels and the
west part, drawn by the write data's pins along the channels. Fences that held
the W1 registers at the channels' mouths drew the entries into the strip but
lengthened the wires by 7% and overflowed the channels further north (run
R12), so only the pick is fenced.

The pins are placed by edge as listed below.

=====  ======================================================  =====
Edge   Ports                                                   Pins
=====  ======================================================  =====
West   ``fill_*`` and the acknowledge                          594
East   ``lookup_*`` and ``response_*``                         83
North  ``clk``, ``rst_n`` and ``scan_*``                       35
=====  ======================================================  =====

Signals route on M1 to M7, and M8 and M9 carry the grid. The global router
holds a quarter of M2 to M5 back everywhere and of M6 and M7 over the wide
row areas, but M6 and M7 keep their full capacity over the two pin channels,
as over the macros beside them: with a quarter held back there, gcell edges
in a channel's first column stayed over capacity, on M6 (runs R27, R29,
R32) and, with M6 alone freed, on M7 (runs R33, R34).

11. Power grid and IR drop
==========================

The grid has rails on M1 and M2, straps on M5 and M6 over the logic and the
macros (whose supply pins are M4 bars), straps on M7, and a mesh on M8 and
M9. The block's supply pins are its M9 straps. Each layer is joined only to
the next one, because a via stack from M5 to M8 leaves M6 and M7 pads as wide
as the M8 strap, which breaks the deck's 0.64 um width limit on M6 and its V7
enclosure rule on M7. Each rail has one strap of each layer in every pitch,
as listed below.

======  ==========  ==========  =============  ============
Layer   Direction   Width (um)  Pitch (um)     Joined to
======  ==========  ==========  =============  ============
M1, M2  rails       0.018       0.54 (2 rows)  M5 by stacks
M5      vertical    0.12        5.4            M6
M6      horizontal  0.288       5.4            M7
M7      vertical    0.544       10.8           M8
M8      horizontal  1.6         10.8           M9
M9      vertical    1.6         10.8           bumps
======  ==========  ==========  =============  ============

The drop is analysed at the typical corner (0.7 V), where the limit of 3% is
21 mV. The core's own grid and bumps take a share of the same limit, so the
block keeps within half of it, 10.5 mV. The workload draws about 54 mW over
the 31,666 um2 core, a mean of 2.4 uA per um2 at 0.7 V. A strap fed at both
ends over a span L, carrying a current i per um along it with a resistance r
per um, drops i r L^2 / 8 at its middle. With the kit's sheet resistances
(1.27, 0.83, 0.46, 0.38, 0.40 and 0.36 ohm per square from M1 to M9) this
gives the shares below.

==============================  ===========================  ==========
Part                            Span and load                Drop (mV)
==============================  ===========================  ==========
M1 and M2 rails                 5.4 um, 0.54 um of row       0.13
M5 straps                       5.4 um, 5.4 um column        0.18
M6 straps                       10.8 um, 5.4 um row          0.25
M7 straps                       10.8 um, 10.8 um column      0.28
M8 and M9 mesh from the pads    50 um bump pitch, 16 um pad  1.9
==============================  ===========================  ==========

The mesh term is that of a sheet of 2.4 ohm per square (one 1.6 um strap a
layer every 10.8 um) fed from a 16 um pad and drained over a 50 by 50 um
bump cell. The sum, about 2.8 mV, is a mean. The analysis reads more, because
the macros draw about half the power on a third of the area and the rows at
the north edge lie furthest from a pad. The widths are set by the deck and
by the tracks that signals need. M7 takes 0.544 um, the widest that its width
table allows, at the M9 pitch, so it gives up about a tenth of its tracks.
M8 and M9 carry no signals. M5 and M6 keep their pitch of 5.4 um so that no
row is more than 2.7 um from a strap.

The IR analysis stands each bump as it is. Bumps of each rail are 50 um apart
in x and y, with VSS offset from VDD by half a pitch in both, and each has a
16 um square pad over the M9 straps of its rail. Every strap under a pad is
fed at points 2 um apart along the part that the pad covers, and a pad at
the die's edge counts for the part that lies over the die. The points are
generated from the layout by a script, which CI runs again against the
committed file. Each macro carries at least 0.1 mW plus 2.17 mW times its
share of accessed cycles in the workload at 800 ps (1.9 mW at 909 ps, the
same energy per access). The Liberty power of each macro is
read from the power report and any shortfall is added in the sign-off
configuration.

12. Budgets
===========

The main budgets are derived below for the 1.25 GHz grade and are checked
again at each stage of the flow. Release 1.4's figures at 909 ps are in its
own copy of this datasheet (commit 6861dc0).

============================  ===========================================================  =============================================================
Budget                        Target                                                       Plan
============================  ===========================================================  =============================================================
Register to register          800 ps less uncertainty, flop delay, setup, derate and skew  about 600 ps of logic within a region, 560 ps across the core
Fill inputs                   365 ps input delay                                           408 ps to the pin registers
Lookup inputs                 455 ps input delay                                           318 ps to the pin registers
Response outputs              410 ps output delay                                          363 ps from the pin registers
Fill ready and acknowledge    365 ps output delay                                          408 ps from the pin registers
Reset and scan                455 ps input and output delay                                318 ps to and from the pin registers
Setup slack at SS             at least +30 ps on every endpoint                            0 ps after placement, +40 ps after the tree and global routing, +37 ps in the closing ECO
Hold slack                    at least +10 ps at FF, TT and SS                             10 ps kept by every repair, aimed at 13 ps in the closing ECO
Lookup latency                at most 5 cycles                                             4 cycles
Line rate                     1,000 lines per 1,000 cycles                                 one line per cycle at 64 offsets on any banks, 16 entries
Clock insertion and skew      380 ps and 60 ps                                             330 ps and 45 ps
SLVT share of standard cells  at most 25%                                                  under 15%: LVT as base flavour, SLVT where repair needs it, RVT by the leakage stage
Static IR drop per rail       at most 3%                                                   below 1.5%
============================  ===========================================================  =============================================================

A register-to-register path at the slow corner loses about 89 ps to the scan
flop's clock-to-output after derate, about 30 ps to setup, 13 to 33 ps to the
clock derate and 15 to 45 ps to skew, besides the 27 ps of uncertainty. That
leaves about 600 ps within a region and 560 ps across the core, or about 20
LVT gate levels, against about 22 at 909 ps. A port budget is the period
less the port delay and the uncertainty (800 - 365 - 27 = 408 ps for the fill
link). The reset and the chain ends have the tightest port budgets, 318 ps:
``rst_n`` enters on the north edge and feeds the port registers at the west
and east edges directly (section 8), and each chain's last flop drives its
``scan_out`` pin on the north edge. Hold into the macros is the largest hold
cost. With about 1,200 macro input pins and up to five buffers each at the
fast corner, the channels must leave room for about 6,000 buffers.

The decode stages hold 19 to 21 LVT gate levels in their deepest cones, with
under 1% of their delay in wires, and the queue's pick 21 (run R26). At 800
ps these cones need faster cells, not shorter wires or another stage split,
since F1 to F2, F2 to F3 and F3 to the chains are all deep. The layout is
therefore closed with LVT as the base flavour, and timing repair swaps a
cell on a failing path to the SLVT cell of the same function and size. The
setup repair aims at 0 ps after placement, at 40 ps after the tree and after
global routing, and at 37 ps in the closing ECO on the routed database, whose
new wires and sign-off's extraction take up to 2 ps of it. The clock network stays LVT
(section 9).

Hold repair keeps 10 ps at FF after the tree and after global routing, and
13 ps in the closing ECO, which pads only the ends under its margin, since
sign-off's extraction reads some write-data pins of the macros up to 3 ps
worse than the flow's (run R33). Hold repair
alone may use the kit's delay cells HB1xp67 to HB4xp67 (LVT), which every
other repair leaves out: at FF HB4xp67 gives about 31 ps for 0.102 um2
against BUFx2's 14 ps for 0.073 um2. The fill pins keep the largest hold
cost. Their budget gives 0 ps of hold delay from the registers' mean clock
arrival, and a port path counted from that reference takes no common-path
credit, so each bit carries the clock's early-to-late spread at FF (about 29
ps) with the uncertainty, the hold time and the margin, about 40 ps of
delay, although the fill registers lie within 10 ps of the reference (run
R31).

After the closing ECO a leakage recovery stage swaps cells on the routed
database to the higher threshold of the same footprint, SLVT to LVT and LVT
to RVT, in order of leakage gain per ps of slack, where setup keeps 35 ps at
SS and hold 10 ps at FF under both sign-off's extraction and the flow's (a
layout that starts under a floor keeps its own worst slack there, which a
slower cell on a short path can only lift). It moves no cell and no wire, leaves the clock network and the spare cells
alone, and holds the decode fix's 63 join paths and its term's input cones
at their slack (section 13 and the integration notes, section 11.3). The
final layout is therefore mostly RVT, with LVT and SLVT where the paths need
them; the share of each flavour is in the README. The swaps are counted
against the 25% SLVT limit by a project script, and standard-cell leakage
at SS 100 C is reported by another.

13. Spare cells
===============

The block is placed many times on the processor, so a late fix of logic must
cost metal and via masks only. The base layout therefore carries clusters of
spare gates, placed and fixed before global placement, with every input tied
low and every output open. A metal-only ECO connects the gates that it needs
and leaves the rest tied.

The mix follows the fixes that this block is likely to need. A wrong entry in
the decode tables takes, for each start byte that the entry can begin at, a
term of the following byte that clears or sets a decision of the body decode
in F2 (an OR into the length cannot lower a length). The term reuses product
terms of that byte that synthesis left, two to five existing nets, through
one to three spare gates, and the three-input kinds run out first: the entry
0F 0E costs 151 spares over 63 start bytes on release 1.3's layout, every
NAND3 of the 26 clusters in reach among them, and 140 on the 1.25 GHz
grade's, every NAND3 of the 27 clusters in reach (integration notes,
section 11.2). That is why the decode
array gets the most clusters, and why a table fix is costed and proved
before it is taken up. A term in the write queue's ordering or
in the lookup pick takes an AND-OR or an XOR compare. An inverted or gated
select takes an inverter and a NAND or NOR. A register added in a control
path takes a flip-flop, and a new wire of some length takes a buffer. Each
cluster holds the cells listed below, all LVT and of the drive that the
logic around them mostly uses.

=============  ======  ===================================================
Cell           Count   Typical use
=============  ======  ===================================================
INVx2          2       inverted select, polarity of a new term
NAND2x1        2       gated select, term of two inputs
NOR2x1         2       gated select, term of two inputs
AND2x2         1       enable of a new term
OR2x2          1       OR of a new term into a decoded field
AOI21x1        1       AND-OR term with an inverted output
OAI21x1        1       OR-AND term with an inverted output
AOI22x1        1       two-way select, two product terms
XOR2x1         1       compare of an age, slot or bank bit
NAND3x1        1       term of three inputs
NOR3x1         1       term of three inputs, either polarity
SDFHx1         1       register added in a control path
BUFx4f         1       buffer for a long new wire
TIELOx1        2       ties for the cluster's inputs
=============  ======  ===================================================

A cluster holds 16 spare cells and two tie cells in two adjacent rows, about
4 um wide and 2.1 um2 of cell area. The clusters sit on a grid over every
part of the standard-cell area, denser in the west part and the channels,
where the logic is densest, as listed below. A region's distance is the
largest Manhattan distance from the centre of a logic cell in the region to
the nearest edge of a complete cluster, in any region.

=====================================  ========  =============  ========  =============
Region                                 Clusters  Pitch (um)     Spares    Distance (um)
=====================================  ========  =============  ========  =============
Decode array (west, 2 columns)         22        16.3 x 16.0    352       at most 15
Start chains (west, 1 column)          11        16.3 x 16.0    176       at most 15
Pin channel of lanes 0 and 1           11        16.0           176       at most 15
Pin channel of lanes 2 and 3           11        16.0           176       at most 15
Strip south of the array               16        18.1 x 21.3    256       at most 19
Pick fence                             1         one            16        at most 19
Total                                  72                       1,152
=====================================  ========  =============  ========  =============

The strip spans the core's width from its south edge to the array's, less
the macros' halo. The west part spans the core's height above the strip and
is split into the decode array and the start chains at two thirds of its
width, and the channels lie between the lanes' halos. The 1,152 spares are
about 1.8% of the plan's 62,000 standard cells, and with their 144 tie cells they
take about 150 um2, 1.6% of the standard-cell area of the layout and half a
point of utilization. Every spare and tie cell
is named ``spare_<region>_<cluster>_<kind>_<n>`` (for example
``spare_decode_07_nand2_1``), and the tie nets
``spare_<region>_<cluster>_lo_<n>``, so that an ECO script, the frozen check
and the equivalence check find them by the prefix ``spare_``.

Each input is tied through one of the cluster's two tie cells and never to a
rail, so that a metal-only change can cut it free. The tie cells are shared
within the cluster only, and each drives 15 or 21 inputs. The spare
registers' clocks hang on the ungated clock tree in the base, so that a
register added later is balanced with the others. The 72 clock pins cost
about 0.1 mW of clock power at the typical corner. Tied off, they would cost
nothing, but a later change would have to hang the new register on a leaf
net of the tree that was balanced without it. A register that must be gated
takes its enable through the cluster's AOI22 or AND2 as a hold multiplexer.

The spare registers are scan flops with D, SE and SI tied low, and stay off
the chains, which keep their lengths. A metal-only change that takes one into
use also moves it onto the nearest chain, by cutting the link between two
neighbouring flops and passing it through the spare's SI and QN, so that full
scan holds. That chain then gets one flop more, and the scan DEF of the views
is written anew.

The spares are LVT, since a metal-only change cannot change a threshold, and
a fix that lands on a critical path needs the fast cells. They leak about 15
uW at SS 100 C, 0.6% of the block (run R18). No repair, hold buffer or
threshold swap may move, resize or use a spare. The flow marks them as not to
be touched, and a project script checks after the layout that every planned
spare is present at its planned place with every input on a tie net of its
own cluster and no load on its output, and that each region keeps the
distance above. A metal-only ECO lists the spares that it takes into use,
and the script then exempts those from the tie and load rules and reports
the distances without judging them. In the 1.25 GHz grade every spare is
free, since entry fill, which release 1.4 added by spares, is in the RTL.

A spare gate in series with its wires costs about 30 ps at the slow corner,
so a change that adds logic to a path must be timed before it is taken up,
and the 30 ps of setup that every repair keeps (section 12) are what such a
change spends. Where a path lacks the slack, the change needs another place
in the logic or a new layout. The 0F 0E fix is fitted on every layout of the
grade by ``make decode-fix-place`` and ``make decode-fix-final``, which fail
where a start byte has no proved fix in reach with setup met after it. On
the final layout (run R27, which R29 rebuilt byte for byte) the joins have
79.5 to 225.1 ps of setup slack before the fix, all 63 start bytes are
served by 140 spares, and the least slack after the fix is 18.2 ps, with 5
start bytes under 30 ps. The provision serves the fix, with every NAND3 in
reach taken, as on release 1.3's layout.

14. Verification
================

The interface specification and a SystemVerilog reference model come first.
The self-checking testbench is written from the specification by an engineer
other than the RTL's author. Its workload run sends a lookup every cycle and a
line every cycle on other banks, with phases in which they swap banks, and
prints the figures ``lookup_latency_cycles``, ``lookups_per_kcycle``,
``lines_per_kcycle`` and ``offsets_per_cycle``. The decode corpus is generated
by a Tcl script that runs the system disassembler in each mode, with Intel's
64-bit branch rule and the corrections that the corpus's own description
lists. The write queue's ordering is model-checked in Murphi at two banks, two
slots and three entries, and its depth in a rate model at four banks.
