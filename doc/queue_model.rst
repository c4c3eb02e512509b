=================================
Write Queue Ordering Model
=================================

1. Models
=========

The write queue is checked in three Murphi models in ``model/``. Two of them
check its ordering against lookups and are built at the smallest size at which
requests collide: two line banks, three queue entries and two filled slots,
with slot ``s`` in bank ``s mod 2``. Each bank also has one more slot that
never receives a fill (slots 2 and 3 in the models). It stands for every other
slot of the bank and lets a lookup hit a bank while a line of that bank waits
in the queue. Without it every lookup of a bank with a line in flight would
miss, and no lookup could hold a bank against a write. The third model has no
slots or data. It counts the lines between acceptance and commit at the full
line rate and derives the queue depth (section 4).

The queue chooses the head of every bank that no lookup holds, up to three
lines a cycle, as the interface specification states in section 3.3. With two
banks the port limit never binds, so both heads are chosen when no lookup
holds a bank. A chosen line is written at the next edge and stays in flight
until its commit, and the oldest chosen line commits at each edge, one a
cycle.

A line is represented by a tag that counts the lines accepted for its slot.
Five tags are enough because at most four lines of one slot are outstanding
(three entries and F0). After every step each slot's tags are rotated so that
its oldest reference is tag 0. Only tags of one slot are compared, so the
rotation removes states without hiding a fault.

``make model`` runs the three models. It needs the Debian package ``rumur``
and compiles the generated verifiers with ``cc -O2 -mcx16 -pthread`` under
``build/model/``. A model that finds an error, leaves a cover unreached or runs
past 300 s fails the target.

1.1 Message model
-----------------

``queue_messages.m`` has one rule per event and no clock. The fill events are
accept, allocate, delivery of the vectors, choice, delivery of the write,
commit and acknowledge. The lookup events are request, in-flight match, read
of the store and response. Vectors and writes travel through an unordered
network, so the vectors of a younger line can be ready before those of an
older one. A message that its receiver does not expect in its current state
is an error. The F0 register and the acknowledge register hold one line each.
At most two lookups are between request and response.

The choice is one rule per bank, so the heads of both banks can be chosen in
either order and both writes can be in the network together. A bank has at
most one write in the network, as it takes one write per edge from W1. The
commit takes the oldest chosen line once its write is delivered, because the
write lands at the commit edge or before it. A commit waits until the previous
acknowledge has been taken, since the port register is seen for one cycle
before the next commit.

A lookup that hits holds its bank from the match until its read. A write that
was chosen before a lookup's match is delivered before that lookup reads,
because the model has no clock to order them otherwise.

1.2 Cycle model
---------------

``queue_pipeline.m`` has one rule, the clock edge, with a fill input and a
lookup input chosen freely in every cycle. The fill input is idle, a line to
either slot or a configuration packet that clears or sets the enable. The
lookup input is idle or one of the four slots. The registers follow the
pipeline below, in which cycle ``a`` ends with the edge that accepts a line.

The fill and lookup stages that are modelled are listed below.

========  ================  ===================================================
Stage     Edge              Modelled state
========  ================  ===================================================
F0        a                 slot and tag of the accepted line
F1 to F6  a+1 to a+6        entry allocated, countdown to vectors ready
W1        a+7 or later      entry marked chosen, one W1 register per bank
write     one after W1      store written, entry still allocated
commit    write or later    oldest chosen entry freed, acknowledge
L0        e                 lookup slot
L1        e+1               slot, and whether it hits and so takes its bank
read      e+2               store read and compared
========  ================  ===================================================

The full F1 to F6 delay is kept. The L3 and L4 stages, the pick and the
target offset are left out, since they only delay and shape a response that is
already decided at the read. The sweep lasts two cycles instead of 256, which
is enough for a lookup in the sweep and one in its last cycle.

The write choice is made in the cycle in which a lookup sits in L0. It takes
the head of each bank, the oldest ready entry not yet chosen with no older
entry of its bank that is not chosen, in every bank that the L0 lookup does not
take, up to ``WRITE_PORTS`` (3) entries in age order. A lookup takes its bank
when it does not match F0 or any allocated entry, the enable is set and the
sweep is done. ``fill_ready`` is registered from
``free_entries + commit_this_edge - line_in_F0 - line_accepted_this_edge >= 1``,
where ``commit_this_edge`` is set when a chosen entry exists before the edge,
and it stays low until the sweep ends.

1.3 Rate model
--------------

``queue_rate.m`` has one rule, a clock cycle, over four banks declared as a
scalarset, so that states that differ only by a renaming of banks are stored
once. The rule for the cycle that ends at edge x + 1 takes two inputs: the
bank of the line that completes at edge x and the bank of the lookup registered
at edge x, which holds its bank in this cycle. Each may be none, and the two
are never equal, as the interface specification requires in section 9 for the
line rate. A lookup that misses gives its bank up, so it is the same input as
none.

A completed line becomes ready six cycles after the cycle in which the lookup
of its edge holds its bank (seven at 32 offsets per cycle), that is in the
cycle that ends at edge a + 7 (a + 8). The model keeps the banks of the lines
that are not yet ready, the ready lines in age order and the number of chosen
lines that have not committed. In each cycle the oldest chosen line commits,
then the heads of the banks that the lookup leaves free are chosen, up to
three in age order. Chosen lines are counted and not named, since the commit
takes the oldest one whatever its bank.

Both line rates are explored in one run from two start states. At 32 offsets a
line completes at most every other cycle.

2. Checks
=========

The ordering models check the properties below as assertions and invariants,
and report an error on the first state that breaks one.

=============================  ================================================
Property                       Check
=============================  ================================================
Data                           A hit returns the last line of its slot accepted
                               before its L0 edge. The store holds the last
                               written line of every slot, and the written
                               lines that have not committed are exactly the
                               lines between the last commit and the store.
In-flight match                The match is exact. It reports a slot in flight
                               exactly when a line of that slot has been
                               accepted and not yet committed, a written line
                               included.
Write over write               Lines of one bank are written and commit in
                               acceptance order, and a bank takes at most one
                               write per edge.
Acknowledge                    Acknowledges of one bank follow acceptance
                               order (message model).
Choice                         No entry is chosen twice, W1 holds exactly the
                               entries chosen at the last edge, and a commit
                               never comes before its write (cycle model).
Read over write                A bank is never read and written at the same
                               edge, and no read or write meets the sweep
                               (cycle model).
Admission                      No line reaches F1 without a free entry
                               (cycle model).
Bounded progress               See below (cycle model).
Drain                          From every state a state with no line in the
                               queue, F0 or the acknowledge register can be
                               reached (liveness in both models).
Line rate                      ``fill_ready`` stays high with 16 entries under
                               every pattern of section 1.3, with at most
                               seven ready lines, eight chosen lines and, at
                               32 offsets, nine lines in all (rate model).
=============================  ================================================

Progress is stated as a bound. A cycle counts against a line when its vectors
are ready, it is not chosen and the L0 lookup does not hit its bank. In every
such cycle the head of its bank, which is at least as old as the line, is
chosen, so the line is chosen within as many counting cycles as the queue has
entries and is written one edge later. The model fails when a line is passed
over in a third counting cycle. Cycles in which the L0 lookup misses count,
whether it misses by the in-flight match, a clear enable or the sweep, so such
lookups can never starve a line. A lookup that hits the same bank in every
cycle can hold a line there indefinitely, which is the intended priority of
lookups. The commit adds at most one cycle per older chosen line, since one
line commits at every edge while a chosen line exists.

Covers show that the checks are not vacuous. Every cover below was reached,
and an unreached cover fails the run.

==========================  ===================================================
Model                       Covers reached
==========================  ===================================================
``queue_messages``          queue full, vectors ready out of age order, ready
                            line behind a held bank, lookup waiting for a
                            chosen write, writes of both banks in flight,
                            written line waiting for its commit
``queue_pipeline``          queue full, admission closed after the sweep,
                            hitting lookup on the bank of a ready line, ready
                            line at the wait limit, hit on a filled slot,
                            lookup of a slot in flight, two writes in one
                            cycle, written line waiting for its commit, lookup
                            of a written line before its commit
``queue_rate``              admission at its bound at 64 offsets (15 lines
                            after an edge, so a 16th entry is needed), seven
                            ready lines, eight chosen lines waiting for the
                            commit, occupancy 9 at 32 offsets
==========================  ===================================================

3. Results
==========

The runs below used rumur 2025.02.02 with four threads.

==================  ==========  ==============  ========  ======
Model               States      Rules fired     Time      Result
==================  ==========  ==============  ========  ======
``queue_messages``  2,789,679   15,422,095      91 s      pass
``queue_pipeline``  37,486      937,150         10 s      pass
``queue_rate``      2,627,252   63,000,128      148 s     pass
==================  ==========  ==============  ========  ======

Nearly all states of the rate model are at 64 offsets, where the ready lines
pile up. The single-write queue had 1,571,199 states in the message model and
36,306 in the cycle model.

Each rule of the plan was also removed or replaced in a copy of a model, and
the table below lists what each copy reported, with the number of edges or
events in its counterexample. Every copy failed except the ones noted.

=======================================  =========  ===========================================  =====
Change                                   Model      First error                                  Steps
=======================================  =========  ===========================================  =====
entry pending until its commit           cycle      entry chosen twice                           11
chosen entry still blocks its bank       cycle      ready line passed over too often             14
lookup that will miss takes its bank     cycle      ready line passed over too often             12
F0 left out of the in-flight match       cycle      in-flight match disagrees                    4
F0 left out of the in-flight match       message    in-flight match disagrees                    4
F0 left out, reference check removed     cycle      hit returned a stale line                    5
``line_in_F0`` left out of admission     cycle      queue overflow                               7
``line_accepted_this_edge`` left out     cycle      queue overflow                               7
choice ignores the L0 lookup's bank      cycle      read and write on one bank                   11
choice ignores the held bank             message    response carries a stale line                10
youngest ready entry chosen first        cycle      ready line passed over too often             12
choice ignores older entries of a bank   cycle      two writes on one bank at one edge           13
choice ignores older entries of a bank   message    write out of acceptance order                8
commit of the youngest chosen line       cycle      commit out of acceptance order               13
commit of the youngest chosen line       message    commit out of acceptance order               17
entry freed at its write                 cycle      in-flight match disagrees                    13
entry freed at its write                 message    in-flight match disagrees                    8
second write in the lookup's bank        cycle      read and write on one bank                   12
two writes of one bank in flight         message    at most one write of a bank in flight        10
one write port                           cycle      covers unreached (two writes in one cycle,   --
                                                    written line waiting for its commit)
commit left out of admission             cycle      no error                                     --
one write port                           rate       ``fill_ready`` falls                         24
two write ports                          rate       ``fill_ready`` falls                         35
=======================================  =========  ===========================================  =====

"Entry freed at its write" drops a written entry from the in-flight match and
counts it as free for admission. "Second write in the lookup's bank"
lets a port other than the first take the head of the lookup's bank. Leaving
the commit out of admission only keeps ``fill_ready`` low for one more cycle,
so no ordering check can fail. The rate model shows what it costs (section 4).
With one write port a line always commits at the edge that writes it, so the
covers of the new rules are unreached and the run fails.

4. Queue depth
==============

The depth follows from the admission rule and the worst occupancy at the full
line rate. Let occ(x) be the number of lines that completed at or before edge
x and have not committed at or before edge x. The write queue forms
``available`` from the free entries before edge x plus the entry that the
acknowledge frees at edge x. ``queue_space_one`` and ``queue_space_two``
compare it with the line in F0 that is allocated at edge x, and the fill port
registers ``fill_ready`` at edge x from ``queue_space_two``, or from
``queue_space_one`` when no line completes at x. The terms add up as follows:

* entries valid after edge x = entries valid before it + line allocated at x
  - line committed at x,
* occ(x) = entries valid after edge x + line completed at x (in F0),
* ``fill_ready`` at x is high exactly when occ(x) + 1 <= 16.

The commit that the rule counts is the one at edge x, which is known in the
cycle before it. The commit at edge x + 1 is not counted, because the
acknowledge of that edge is decided only after x. At 32 offsets per cycle the
line in F0 is allocated in its first F0 cycle, so the same sum holds, and
``fill_ready`` is low in the cycle after a line by design.

The rate model keeps occ(x) exactly. After the cycle that ends at edge x + 1 it
holds the lines that completed at or before x and are not yet ready, the ready
lines, the chosen lines that have not committed and the line committed at
x + 1, whose acknowledge is then registered. Its invariant is that
occ(x) + 1 <= 16 in every state, except in the cycle after a line at
32 offsets. Without the line committed at x + 1 the count is the number of
valid entries after edge x + 1, since the line of edge x is allocated at that
edge. It reaches 14 at 64 offsets and never 15. ``fill_ready`` registered at
x must keep an entry for the line that may complete at x + 1, and it cannot
count the commit at x + 1, which is decided after x. Each adds one entry:

====================================================  =======
Term                                                  Entries
====================================================  =======
valid entries after edge x + 1                        14
commit at x + 1, not counted by the registered rule   1
line that may complete at edge x + 1                  1
total                                                 16
====================================================  =======

The cover "admission at its bound" shows that occ(x) = 15 is reached, so
``fill_ready`` would fall with 15 entries and 16 is exact. At 32 offsets the
largest occupancy is 9 lines, far below the bound.

The shortest pattern that reaches the bound takes 32 cycles. Its last part
sends a run of lines to one bank, then lines to a second bank while the
lookups hold the first one from the cycle in which its lines become ready. The
first bank's lines pile up as ready lines behind the lookups, the second
bank's lines fill F1 to F6, and chosen lines of earlier runs still wait for the
commit. At the bound the queue holds five ready lines, three chosen lines, six
lines before F6 and the line that commits at the next edge. The rate model
also shows that at most seven lines are ready and at most eight chosen lines
wait for their commit at any time.

Three write ports and one commit a cycle bound the occupancy for two reasons.
A lookup holds one bank, so with three ports the head of every other bank is
chosen in every cycle, and a bank that lookups have left drains in as many
cycles as it has lines. The commit keeps pace with the line rate, one line a
cycle, whenever a chosen line exists, so chosen lines that wait for it were
once ready lines and are bounded by the backlog that the lookups built. The
queue therefore writes up to three lines a cycle and acknowledges one line a
cycle.

With fewer ports the model fails. One write port, the single-write queue,
lowers ``fill_ready`` after 24 cycles of a pattern in which lookups move
between the banks that lines have just used. Two write ports lower it after
35 cycles (the run took 37 s).

5. Findings for the specification
=================================

The models needed the decisions below. The specification must state each one.

1. The rule "no older entry of the same bank that is not chosen" is needed in
   the pipeline for a new reason. Every line has the same F1 to F6 delay, so
   vectors become ready in allocation order. Without the term the queue
   chooses two lines of one bank in one cycle, and the cycle model reports two
   writes on one bank at one edge. The message model shows that the term also
   keeps write over write when vectors can be ready out of order.
2. A lookup may take a bank whose line is already in W1. The write is not
   stopped, because it is written at the edge at which the L0 lookup of its
   choice cycle reads, one edge before the new lookup reads.
3. A line accepted at the same edge as a lookup's L0 edge is in flight for that
   lookup, and the lookup misses.
4. The sweep status is taken while the lookup sits in L0. A lookup in L0
   during the last sweep cycle misses, although its read would come after the
   last sweep write. This matches the edge S of the interface specification,
   section 5.2.
5. A configuration packet changes the enable at the edge that registers it at
   F0, so a lookup registered at that edge sees the new value. This needs the
   enable to be written straight from the pins, or F0 to be forwarded to the
   match.
6. "Lookups that miss" in the progress rule means lookups known to miss in L0
   (in flight, enable clear or sweep). A lookup that takes its bank and then
   finds no vector containing its target still holds the bank for that cycle.
7. Progress is bounded in counting cycles, not in clock cycles. A ready line
   is chosen within as many counting cycles as there are queue entries, and
   the specification must not promise a bound in clock cycles, since lookups
   that hit its bank can hold it without limit.
8. A written line is in flight until its commit, and its store slot already
   holds it. A lookup of the slot must miss in that time (cover "lookup of a
   written line before its commit"), since its acknowledge has not been sent.
   Dropping the entry at the write breaks the in-flight match in both models.
9. The acknowledge register is loaded at every commit, one line a cycle, and
   the commit goes to the oldest chosen line, not to the line chosen first.
   A line of a held bank that is chosen late still commits ahead of younger
   chosen lines of other banks. Acknowledges of one bank follow acceptance
   order, and acknowledges of different banks follow commit order.
10. Admission counts the commit at the edge that registers ``fill_ready``, and
    only that one. Without it the ordering models still pass, and only the
    depth of section 4 depends on it.

6. Test cases
=============

Each counterexample above that the cycle model produced becomes a testbench
case. Cycle 0 is the first cycle after the sweep in which ``fill_ready`` is
high, and an input listed in a cycle is presented during that cycle and
sampled at the edge that ends it. A fill is offered with ``fill_valid`` and is
taken only where ``fill_ready`` is high. Slots 2 and 3 stand for any other slot
of the bank of slot 0 and slot 1. Each case checks the data of every response
against the rule of section 2, the order of every acknowledge and the absence
of a lost or repeated line. The failing cycle is the one at which the faulty
rule gave its error.

The cases below were taken from the cycle model of the single-write queue,
and their failing cycles are those of that queue. The faulty rules of
``wq_choose_once`` and ``wq_w1_no_block`` have changed with the multi-write
queue. A chosen entry is now chosen again only when it is taken for pending
until its commit, and the rule that ``wq_w1_no_block`` targets is now "a chosen
entry still blocks its bank". Both cases still run as stimulus, but their
failing cycles no longer apply. The new rules (two writes in one cycle, a
written line waiting for its commit, the commit of the oldest chosen line and
the entry freed at the commit) have no case yet. Their counterexamples are the
ones counted in the mutation table of section 3.

The case ``wq_choose_once`` sends lines to one slot with lookups of that slot,
and fails when an entry in W1 is chosen again at cycle 8.

=======  ================  ==============
Cycle    Fill offered      Lookup
=======  ================  ==============
0        line, slot 0      slot 0
1        line, slot 0
2 to 8   line, slot 0      slot 0
=======  ================  ==============

The case ``wq_w1_no_block`` fails at cycle 20 when an entry in W1 still counts
as pending for its bank, which halves the line rate.

=========  ================  ==============
Cycle      Fill offered      Lookup
=========  ================  ==============
0          line, slot 0
1          line, slot 1      slot 3
2 to 5     line, slot 0      slot 0
6 and 7    line, slot 0      slot 2
8 and 9    line, slot 0      slot 0
10 to 16   line, slot 0      slot 2
17 to 20   line, slot 0      slot 0
=========  ================  ==============

The case ``wq_missing_lookup_yields`` repeats lookups of a slot in flight and
fails at cycle 12 when those lookups take their bank.

=========  ===========================  ==============
Cycle      Fill offered                 Lookup
=========  ===========================  ==============
0          line, slot 0                 slot 0
1          configuration, enable 0      slot 3
2 to 8     line, slot 0                 slot 0
9          configuration, enable 1      slot 0
10 to 12   line, slot 0                 slot 0
=========  ===========================  ==============

The case ``wq_f0_match`` looks up a slot at the edge that accepts its line.
The lookup of cycle 0 must miss. Without the F0 match it hits at cycle 2 and
returns the older line.

=======  ================  ==============
Cycle    Fill offered      Lookup
=======  ================  ==============
0 to 2   line, slot 0      slot 0
=======  ================  ==============

The case ``wq_admit_f0`` offers a line in every cycle and overflows the queue
at cycle 4 when the admission rule leaves out the line in F0.

=======  ================  ==============
Cycle    Fill offered      Lookup
=======  ================  ==============
0 to 4   line, slot 0      slot 0
=======  ================  ==============

The case ``wq_admit_same_edge`` overflows the queue at cycle 5 when the
admission rule leaves out the line accepted at the edge that registers
``fill_ready``.

=======  ===========================  ==============
Cycle    Fill offered                 Lookup
=======  ===========================  ==============
0        configuration, enable 0      slot 1
1        line, slot 0                 slot 0
2        line, slot 0
3 to 5   line, slot 0                 slot 0
=======  ===========================  ==============

The case ``wq_read_wins`` fails at cycle 8 when the choice ignores the bank of
the L0 lookup, so that a read and a commit meet on one bank.

=======  ================  ==============
Cycle    Fill offered      Lookup
=======  ================  ==============
0        line, slot 1      slot 0
1        line, slot 0      slot 0
2        line, slot 1      slot 0
3        line, slot 0      slot 0
4        line, slot 0      slot 1
5        line, slot 0      slot 0
6        line, slot 0      slot 3
7 and 8  line, slot 0      slot 0
=======  ================  ==============

The case ``wq_lookup_after_choice`` comes from the message model. A line to
slot 1 is accepted in cycle 0 with no other traffic, so it is chosen in
cycle 7 and commits at the end of cycle 8. A lookup of slot 3 is presented in
cycle 7, and it must hit without delaying the commit. The line is the only
chosen line, so it commits at the edge that writes it, as before. Variants present the
lookup in cycles 6 and 8, where the one of cycle 6 delays the choice by one
cycle.

7. Limits
=========

The models leave out the following, which the testbench must cover:

* four banks, the full queue depth and the full slot range in the ordering
  models (the rate model has four banks and the depth, but no slots or data),
* the port limit of three, which never binds with two banks,
* ``OFFSETS_PER_CYCLE`` at 32 in the ordering models, where a line stays two
  cycles in F0,
* reset in mid-traffic and the reset ports,
* the pick, the target offset, vector contents, spills and the offset-0 entry
  policy,
* the 256-cycle sweep, which is shortened to two cycles,
* a torn write other than a read and write of one bank at one edge, because
  the four macros of a bank are written as one store.
