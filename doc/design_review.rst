=========================================
Phyllite-LPD design review of the plan
=========================================

The plan was reviewed before design work from the requirements and the plan
alone, and reviewed again later in the same way. Each finding below gives its
failing case, its severity, the fix or the reason for none, and the testbench
run or layout run that covers it. Run names are the testbench's ``+test=``
values, described in the testbench's own notes.

1. Findings of the first review
===============================

The findings of the first review are listed below.

=====  ========  ==============================================  ==================================================  ==========================
ID     Severity  Failing case                                    Fix                                                 Covered by
=====  ========  ==============================================  ==================================================  ==========================
DR-1   serious   The kit's macro model ORs the write data, so    The project's own macro model, in which a write     ``refill``
                 after the sweep every row stays unknown and a   replaces the row, for every RTL and netlist
                 refill with disjoint vectors hits on an old     simulation
                 bit
DR-2   serious   Lookups during the store sweep were defined     A lookup during the sweep gets a response with the  ``sweep``
                 twice, and one could read a bank that the       hit clear and reads no macro, and the sweep owns
                 sweep was writing                               every bank
DR-3   serious   A reset could not reach registers behind        Every clock gate is enabled while its reset is      ``reset_full``
                 closed clock gates, so queued lines were        asserted, and the minimum reset length counts the
                 written after reset                             gate's latch
DR-4   moderate  ``fill_ready`` registered before the reset was  ``rst_n`` from the pin feeds the next state of      ``reset_ports``
                 seen accepted a beat at the first reset edge    ``fill_ready``, ``fill_ack_valid``,
                 and lost it                                     ``response_valid`` and the F0 and L0 valid bits
DR-5   moderate  Scan outputs tied low in the RTL break          The scan ports are inserted ports with              equivalence in CI, scan
                 equivalence after stitching                     ``scan_enable`` held at 0, and equivalence takes    shift simulation
                                                                 the scan outputs off both sides
DR-6   serious   The write choice re-picked the entry in W1, or  An entry is pending until chosen and chosen from    ``workload``, ``hazards``,
                 held the next line, which halved the line rate  W1 to its commit                                    Murphi models
DR-7   moderate  Lookups that would miss still took their bank   A lookup that will miss gives its bank up           ``hazards``, Murphi models
                 and starved the fill they waited for
DR-8   minor     The in-flight window started one edge after     The in-flight match includes the F0 register        ``hazards``
                 the line was accepted
DR-9   minor     The west pin count was 595, not 594             594 in the plan                                     floorplan check
DR-10  serious   A stage budget of 770 ps was too generous, so   About 22 LVT gate levels a stage, the decode over   placed timing at the slow
                 decode part B and chain part B did not fit      three stages and a separate transfer stage          corner
DR-11  serious   The west region ran at 77% local density with   The write queue moves to the strip south of the     placement density and
                 the write queue there                           macro array                                         congestion maps
=====  ========  ==============================================  ==================================================  ==========================

2. Findings of the second review
================================

The cases below were found later by reading the plan and the requirements.

=====  ========  ==============================================  ==================================================  ==========================
ID     Severity  Failing case                                    Fix                                                 Covered by
=====  ========  ==============================================  ==================================================  ==========================
DR-12  serious   With 14 queue entries, lookups and lines that   The head of every bank that the lookup leaves free  ``workload`` (bank swaps
                 swap banks at full rate hold six lines back,    is written, up to three lines a cycle, and one      and the ``pairs`` and
                 and the line rate falls to about 889 per 1,000  line commits a cycle. 16 entries cover the worst    ``follow`` cases), rate
                 cycles. With one write a cycle, the held lines  pattern of the rate model (14 lines, and two for    model
                 drain only in cycles with no other ready line,  the admission). The first fix, 20 entries and one
                 so when the lookups move to another pair of     write a cycle, held for swaps within one pair of
                 banks, or onto the bank that the lines have     banks only
                 just left, the queue fills (960 and 697 lines
                 per 1,000 cycles)
DR-13  serious   With the L0 valid bit behind the reset          The L0 valid bit takes ``rst_n`` from the pin, and  ``sweep``, ``reset_ports``
                 distribution, a lookup sent at the first edge   the later lookup valid bits have no reset and are
                 after reset got no response                     flushed by the minimum reset length
DR-14  moderate  The disassembler prints WAIT and a following    The corpus generator splits 9B from a following     ``corpus``, the corpus
                 x87 instruction as one, and splits an ignored   x87 opcode and joins prefixes printed alone to the  generator's own check
                 REX from its instruction, so a correct decoder  next instruction
                 would fail the corpus
=====  ========  ==============================================  ==================================================  ==========================

3. Findings of the spare-cell review
====================================

The plan of spare cells (the specification's section 13) was reviewed from
the requirements and the plan alone before its first whole sign-off run.

=====  ========  ==============================================  ==================================================  ==========================
ID     Severity  Failing case                                    Fix                                                 Covered by
=====  ========  ==============================================  ==================================================  ==========================
DR-15  serious   The leakage ECO leaves paths at 30 ps of setup  None in the layout: the ECO's 30 ps floor stays as  run R18 (slack histogram)
                 slack, and one spare gate in series with its    specified. The plan now says that a change must be
                 wires costs about 30 ps at the slow corner, so  timed before it is taken up, and needs another
                 a fix there fails setup in metal alone          place or a new layout where the path lacks slack
DR-16  serious   Spare flops outside the chains that a change    The spare flops are scan flops (SDFHx1) with D, SE  ``make check-floorplan``,
                 takes into use are not scanned, against full    and SI tied, off the chains; a change passes the    ``make views-check``,
                 scan, and a non-scan flop cannot be made one    nearest chain through the one it uses by metal      ``make check-spares``
                 in metal
DR-17  moderate  The rule that no ECO may use a spare and the    The rule names repair, hold buffers and the         ``make check-spares-selftest``
                 check's tie and load rules reject the very      threshold swap; the check takes a list of spares
                 metal-only change the spares are for            in use and exempts them
DR-18  minor     The distance was not defined, and measured to   Defined to the nearest edge of a complete cluster,  ``make check-spares``
                 a cluster's centre it exceeds the stated 15     with the region edges stated
                 and 19 um
DR-19  minor     Cluster area times 72 did not give the stated   Area stated per cluster with its tie cells and as   run R18
                 total, and the share's base was not named       a share of the layout's standard-cell area
=====  ========  ==============================================  ==================================================  ==========================

4. Cases of the entry fill change
=================================

The entry fill change of release 1.4 (the interface specification's
sections 2, 3.1 and 3.2) was worked through case by case from its text and
its metal-only form before the layout was changed. Each case below gives
what would go wrong, the fix or the reason for none, and the testbench run,
planted fault or layout check that covers it.

=====  ========  ==============================================  ==================================================  ==========================
ID     Severity  Failing case                                    Fix                                                 Covered by
=====  ========  ==============================================  ==================================================  ==========================
DR-20  serious   A packet that sets entry fill completes at      Entry fill takes the configuration registers'       ``entry_fill`` (four
                 edge a and a line at a + 1: a register written  timing: written one edge after its packet, so a     changes between two
                 a cycle late, or read by the line at its own    line that completes after the packet sees it, as    lines, one beside a
                 edge, gives that line the old entries           the specification's section 3 places it             lookup), ``random``
DR-21  serious   An invalid entry's offset field holds whatever  The taken entry's offset is cleared in F0 with its  ``entry_fill`` (every
                 the sender left there; a taken entry that kept  valid bit set, in the RTL and in the edit list's    invalid entry carries a
                 it would start its chain there, not at 0        18 offset gates                                     nonzero offset), planted
                                                                                                                     fault 13
DR-22  moderate  The reset value of entry fill never reaches an  None: the value is the specification's, so that     ``make equiv`` and the
                 output, since policy resets to 0 and every      the block acts as release 1.3 until a packet sets   sign-off's ``equiv`` and
                 packet that sets policy writes entry fill too;  it. It is listed as not covered in the testbench's  ``rtl``
                 no bench can tell a wrong reset value           notes, and the proofs compare it
DR-23  moderate  The new flop can join only chains 13 to 15      Chain 13 passes through it between two queue        sign-off ``slack`` in mode
                 (689 flops) without making one chain two        flops in the east channel, with a hold buffer       ``shift``, ``make
                 longer than another, and none of them reaches   driving the way in and the cluster's BUFx4f the     scan-sim``
                 the west part: 130 um links each way, whose     way out, so no functional net carries the long
                 hold and slew in shift mode must hold           wires
DR-24  moderate  The change adds a term to entry 0's path and    Timed before it was taken up: the paths through     ``make metal``
                 gates to every offset bit of entries 1 to 3;    the new logic keep over 250 ps of setup at the      (``metal_paths.rpt``),
                 on a path with 30 ps of slack it would fail     slow corner and the side-band paths keep their      sign-off ``slack``
                 setup in metal alone                            hold buffers, which now follow the new gates
=====  ========  ==============================================  ==================================================  ==========================

5. Findings of the decode-fix analysis
======================================

The specification's cost of a decode-table fix (section 13) was tested on
one entry, 0F 0E, against the release 1.3 netlist (integration notes,
section 11.2).

=====  ========  ==============================================  ==================================================  ==========================
ID     Severity  Failing case                                    Fix                                                 Covered by
=====  ========  ==============================================  ==================================================  ==========================
DR-25  moderate  The plan costs a wrong decode-table entry as a  None in the layout. Section 13 now gives the cost   run R23
                 term of two to four inputs and an OR into the   per start byte, with the three-input kinds as the
                 length for each offset. For 0F 0E the term,     limit, and a table fix is costed and proved with
                 second byte is 0E, has eight literals and is    the decode fix scripts before it is taken up
                 built from two to five existing nets. It must
                 clear the ModRM decision of each of the 63
                 start bytes in F2, since an OR cannot lower a
                 length. The fix takes 151 spares, with every
                 NAND3 in reach, and leaves 17 three-input
                 gates besides AOI22 for a second entry
=====  ========  ==============================================  ==================================================  ==========================

6. Findings of the 1.25 GHz grade's review
==========================================

The plan of the 1.25 GHz grade (specification, section 1.1) was reviewed
once against its budgets before work began (GR-1 to GR-5), and the cases
below it were found while closing the layout. Each gives the run that
covers it.

=====  ========  ==============================================  ==================================================  ==========================
ID     Severity  Failing case                                    Fix                                                 Covered by
=====  ========  ==============================================  ==================================================  ==========================
GR-1   serious   ``rst_n`` and ``scan_out`` keep 455 ps outside  No exception against the locked budgets: repair     runs R26 and R27 (port
                 in mode ``func``, which leaves 318 ps in the    at 800 ps with a 40 ps aim buffers and sizes the    slacks, paths by class),
                 block; by the port-arc table of release 1.4's   reset's distribution and the chain ends, and        R29 (sign-off), the
                 port paths they fail at 800 ps by about 41 and  sign-off reads every port group at +30 ps or more   port-arc table of the
                 61 ps                                                                                               grade
GR-2   serious   A grade closed with only +10 ps of setup would  Every repair keeps 30 ps at SS with a guard (40     decode-fix fit on the
                 give away section 12's 30 ps, and the 0F 0E     ps aim, 35 in the closing ECO); the fit runs on     trial (R26), on R27's
                 fix takes up to about 42 ps at its joins, so a  each placed and final layout and fails where a      placed and final layout
                 decode closed at the floor takes no fix         start byte keeps less than 0 ps after the fix       (R29's, byte for byte)
GR-3   serious   The period sits in files that the release 1.3   The 1.3 and 1.4 chain is retired from the tree      commit a639f64, README
                 and 1.4 chain shares: a new period would        (frozen sources, leakage and metal-only ECO         section 5
                 rebuild release 1.3's base at 800 ps and time   stages, their configurations); release 1.4 stays
                 release 1.4's layout at the wrong period        buildable from commit 6861dc0
GR-4   moderate  A release at a slower period would miss the     The grade's configuration holds the period goal at  runs R29 and R30
                 period goal and could not pass the release      0.800 ns; the 909 ps timing of the same layout is
                 bars                                            a separate run of the timing group
GR-5   moderate  A second full flow in CI would double its time  CI runs the grade's flow alone; the release 1.3     CI's measured time (run
                                                                 and 1.4 chain left CI with the tree                 R29's record)
GR-6   moderate  The decode cones hold 19 to 21 LVT levels with  SLVT swaps in repair, 11.1% of the cells, under     runs R26 and R27 (paths
                 under 1% of their delay in wires, so no         the plan's 15%                                      by class), the SLVT
                 placement or stage split gives 30 ps at 800 ps                                                      check
GR-7   minor     The floorplan text places the whole decode in   The text now says where the last group lies; it     runs R26 and R27
                 the west part, but start bytes 48 to 63 sit at  times no worse than the others (+59.0 ps into F2
                 the strip's west end (R20, R26, R27)            in R27)
GR-8   moderate  The fill pins' hold budget of 0 ps from the     None in the layout: clocking the fill and F1        run R28
                 mean arrival, with the fill registers behind    registers 20 ps early saved 763 and 837 buffers
                 their gates 25 to 28 ps after that mean, costs  there, but deepened the tree and cost 508 more
                 about five hold buffers a bit, 2,334 in all     elsewhere or 49 ps of setup; listed in the
                                                                 integration notes
GR-9   serious   At 800 ps repair rebuilds cones and swaps       The proof takes the synthesis register map alone    run R29 (make signoff),
                 thresholds, and the proof of the routed         as its hint, and passed in 43 seconds; the          CI
                 netlist with the synthesis stages as hints got  sign-off command's own equivalence passed
                 no answer in 13 minutes
GR-10  minor     Global routing leaves one gcell edge over       None that held: three capacity changes read from    runs R27 and R29, the
                 capacity beside lane 2's macro pins; detailed   the congestion reports each added overflow; listed  project's flow check
                 routing ends with no violation                  in the pending list with its cause
=====  ========  ==============================================  ==================================================  ==========================

GR-8 and GR-10 were taken up again in release 2.1 (section 7): the fill
registers were not late (run R31), and the overflow's cause, the capacity
step between a macro and a pin channel's rows on M6 and M7, was fixed (runs
R32 and R34; R33's layout, signed off before the M7 change, lists 5 edges).

7. Findings of release 2.1's plan
=================================

The plan of release 2.1 (power recovery on the 1.25 GHz grade) was reviewed
once against its budgets before it was filed, and its findings were fixed in
the plan. Each is listed below with the run that covers it.

=====  ==============================================  ==================================================  ==========================
ID     Failing case                                    Fix                                                 Covered by
=====  ==============================================  ==================================================  ==========================
PR-1   Clocking the fill registers earlier alone       Hold census by class with fill and F1 together;     runs R31 (within 10 ps
       moves about 28 ps of hold onto 512 fill-to-F1   the register groups' offsets from the reference     of the reference; no
       pairs, and port registers may not leave the     at each corner                                      clock edit), R33 and
       mean                                                                                                R36 (payload registers
                                                                                                           10.2 and 10.8 ps late;
                                                                                                           open)
PR-2   A leakage swap down to +35 ps spends the 0F 0E  The stage holds the fix's join paths and its        runs R32, R33, R36, the
       fix's room (about 42 ps at its joins), so a     term's input cones at their slack, and the fit      decode-fix fit after the
       join at +35 reads -7 ps after the fix           runs after the stage on the final layout            leakage stage
PR-3   A count of hold buffers can be met by one       The fill paths' hold gap read at FF, and            runs R31, R33, R36 (hold
       delay cell a bit while the fill registers stay  hold-repair area and power by class                 census with area and
       late                                                                                                power)
PR-4   One build without spares cannot confirm or      None: dropped from the plan                         none
       reject R28's inference that the spare flops
       split the tree
PR-5   A leakage stage in the flow may take CI past    CI's measured time                                  R36's record (19 min 36
       its aim (release 1.4's CI took 36 minutes)                                                          s, through the ECO)
=====  ==============================================  ==================================================  ==========================
