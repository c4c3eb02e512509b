=================================================
R06: write order and the testbench at 32 offsets
=================================================

The write queue's choice of the line to commit leaves out the term "no older
pending entry of the same bank", which the *Phyllite-LPD predecode engine
datasheet*, section 6, lists, because lines reach the queue in acceptance
order. The testbench now asserts the order itself, and the whole testbench
was run at ``OFFSETS_PER_CYCLE`` = 32 for the first time. The first runs read the RTL of the freeze. The
Verilator build at 32, the seed sweep, both synthesis runs, the second
sign-off run and the final make runs read the RTL with the later changes to
``lpd_write_queue.sv`` (the age matrix update) and ``lpd_decode_body.sv``
(the test for bytes outside the line). Every run result and workload figure
was the same on both.

**Write order.** The scoreboard keeps the lines of each bank in acceptance
order and finds each acknowledged line among them by its slot and spills.
The acknowledge registers at the edge of the store's write, so the immediate
assertion ``bank_order`` checks every commit. It fails when the committed
line is not the oldest pending line of its bank. The workload, random and
hazards runs also require at least one commit with another line of its bank
pending. The hazards run did not have one with two lines of a bank ready at
once, so lookups now hold its line bank for six cycles in the 64-line
stream.

The planted change in ``tests/bench/write_order.patch`` keeps the bank that
the write choice picks and takes the youngest ready line of it. It is
applied to a copy of the RTL by ``make sim-write-order``, which passes only
when the workload, random and hazards runs all fail with the assertion's
message. The first lines from the workload run at 64 offsets are shown
below::

    BENCH ERROR edge 882: commit of slot 0x0f9 from edge 579 passes the older pending line of slot 0x3ad from edge 574 in bank 1
    BENCH ERROR edge 883: commit of slot 0x251 from edge 578 passes the older pending line of slot 0x3ad from edge 574 in bank 1

The target's own summary is listed below, and a Verilator build of the same
copy stopped on the assertion in all three runs::

    workload       caught   seed 4228770892408          edges 2398      1.0 s  35 lines with the text
    random         caught   seed 4244185092             edges 3643      1.0 s  40 lines with the text
    hazards        caught   seed 122705696640           edges 726       0.6 s  40 lines with the text

    %Error: lpd_scoreboard_pkg.sv:383: Assertion failed in lpd_scoreboard_pkg.lpd_scoreboard.check_acknowledge.bank_order: write order of bank 1 broken at edge 882

The same target with a patch that adds only a comment reported ``missed``
for all three runs and failed. At 32 offsets the planted change failed the
workload, random, hazards, backpressure and queue_cases runs.

**32 offsets.** Every run passed at 32 offsets except ``queue_cases``, which
failed on its lookup-after-choice case::

    BENCH ERROR edge 560: slot 0x005 committed at edge 559, test expects edge 560
    BENCH ERROR edge 577: slot 0x005 committed at edge 576, test expects edge 575

The case placed the blocking lookup in cycle 6, two cycles before the
earliest commit at 64 offsets. At 32 the earliest commit is one edge later,
and the RTL was delayed by a lookup in cycle 7 instead, as the datasheet's
write choice in L0 implies. The case now takes its cycles from the earliest
commit, and the RTL showed no fault. ``make sim-offsets32`` runs every entry
of ``design.json`` at 32 with the size set in a copy of the package, checks
the workload figures and took under 10 s. The same runs passed in a Verilator build
at 32, and the four-state simulator passed all ten runs at seeds 1 to 20 at
both sizes.

The workload figures at both sizes are listed below.

===============================  ======  ======  ================
Figure                           64      32      Goal at 32
===============================  ======  ======  ================
``lookup_latency_cycles``        4       4       at most 5
``lookups_per_kcycle``           1,000   1,000   at least 1,000
``lines_per_kcycle``             1,000   500     at least 500
``offsets_per_cycle``            64      32
===============================  ======  ======  ================

**Synthesis at 32.** The RTL was synthesized at both sizes in the same
state, at 32 with the package copy in place of ``rtl/lpd_pkg.sv`` (``make
synth`` with ``SYNTH_DIR``, ``SYNTH_THREADS=2`` and, at 32, ``RTL_FILES``
given on the command line, about 27 s each). The counts come from each run's
results and cell reports. The 64-offset run gave the same counts as the
project's own synthesis of that RTL. The RTL of the freeze had given 50,238
cells and 18,474.5 um2 at 64.

============================  ===========  ===========
Figure                        64           32
============================  ===========  ===========
All cells                     50,724       42,398
Registers                     11,037       10,645
Area (um2)                    18,508.7     17,623.5
Standard-cell area (um2)      7,501.1      6,616.0
Estimated slack (ps)          +3           +3
Ideal-clock worst slack (ps)  -64.9        -118.3
============================  ===========  ===========

The 32-offset build saves 8,326 cells (16%), 392 registers and 885 um2 (5%
of the total, 12% of the standard-cell area). R01's separate counts of the
decode array (25,639 at 64 and 18,132 at 32) put most of the saving there.
The worst path at 32 with an ideal clock runs from
``u_chain.f4_entry_byte[16]`` to ``u_chain.f5_spill_offset[6]``, and the
layout estimate meets the clock at both sizes.

**Sign-off bench at 64.** ``signoff run signoff/lpd.toml --only
bench,coverage -j 2`` passed with the changed testbench on both states of
the RTL, in about 4.5 minutes each. The run on the later RTL printed::

    PASS  bench        13 of 13 items passed, 246 s
    PASS  coverage     3 of 3 items passed, 246 s
    figures: bench_lookup_latency_cycles=4 bench_lookups_per_kcycle=1000 bench_lines_per_kcycle=1000 bench_offsets_per_cycle=64

Coverage was 100% of lines and branches on both (429 lines and 133 branches
on the RTL of the freeze, 427 and 132 on the later one).

Not checked: the sign-off command cannot run the 32-offset build, because
the bench may not override parameters. The queue models' counterexamples
are not replayed as such at 32, because their cycle tables offer lines in
consecutive cycles and every second offer meets ``fill_ready`` low. Two
lines of one slot with equal spills cannot be told apart at the
acknowledge, so the assertion leaves a swap of them to the store's check at
a later lookup. Gate-level simulation, the mutants and the layout were not
run at 32.
