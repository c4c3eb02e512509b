=================================
Write Queue Ordering Model
=================================

1. Models
=========

The ordering of the write queue against lookups is checked in two Murphi
models in ``model/``. Both are built at the smallest size at which requests
collide: two line banks, three queue entries and two filled slots, with slot
``s`` in bank ``s mod 2``. Each bank also has one more slot that never receives
a fill (slots 2 and 3 in the models). It stands for every other slot of the
bank and lets a lookup hit a bank while a line of that bank waits in the queue.
Without it every lookup of a bank with a line in flight would miss, and no
lookup could hold a bank against a write.

A line is represented by a tag that counts the lines accepted for its slot.
Five tags are enough because at most four lines of one slot are outstanding
(three entries and F0). After every step each slot's tags are rotated so that
its oldest reference is tag 0. Only tags of one slot are compared, so the
rotation removes states without hiding a fault.

``make model`` runs both models. It needs the Debian package ``rumur`` and
compiles the generated verifiers with ``cc -O2 -mcx16 -pthread`` under
``build/model/``. A model that finds an error, leaves a cover unreached or runs
past 300 s fails the target.

1.1 Message model
-----------------

``queue_messages.m`` has one rule per event and no clock. The fill events are
accept, allocate, delivery of the vectors, choice, delivery of the write
(commit) and acknowledge. The lookup events are request, in-flight match, read
of the store and response. Vectors and writes travel through an unordered
network, so the vectors of a younger line can be ready before those of an
older one. A message that its receiver does not expect in its current state
is an error. The F0 register and the acknowledge register hold one line each.
At most one write is chosen at a time, and at most two lookups are between
request and response.

A lookup that hits holds its bank from the match until its read. A write that
was chosen before a lookup's match commits before that lookup reads, because
the model has no clock to order them otherwise.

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
W1        a+7 or later      entry marked chosen
commit    one after W1      store written, entry freed, acknowledge
L0        e                 lookup slot
L1        e+1               slot, and whether it hits and so takes its bank
read      e+2               store read and compared
========  ================  ===================================================

The full F1 to F6 delay is kept. The L3 and L4 stages, the pick and the
target offset are left out, since they only delay and shape a response that is
already decided at the read. The sweep lasts two cycles instead of 256, which
is enough for a lookup in the sweep and one in its last cycle.

The write choice is made in the cycle in which a lookup sits in L0. It takes
the oldest pending entry whose vectors are ready, with no older pending entry
of its bank, in a bank that the L0 lookup does not take. A lookup takes its bank
when it does not match F0 or any allocated entry, the enable is set and the
sweep is done. ``fill_ready`` is registered from
``free_entries + commit_this_cycle - line_in_F0 - line_accepted_this_edge >= 1``,
and it stays low until the sweep ends.

2. Checks
=========

Both models check the properties below as assertions and invariants, and
report an error on the first state that breaks one.

=============================  ================================================
Property                       Check
=============================  ================================================
Data                           A hit returns the last line of its slot accepted
                               before its L0 edge. The store holds the last
                               committed line of every slot.
In-flight match                The match is exact. It reports a slot in flight
                               exactly when a line of that slot has been
                               accepted and not yet committed.
Write over write               Lines of one bank commit in acceptance order.
Acknowledge                    Acknowledges of one bank follow acceptance
                               order (message model).
Choice                         No entry is chosen twice, and W1 always holds
                               the one chosen entry (cycle model).
Read over write                A bank is never read and written at the same
                               edge, and no read meets the sweep (cycle model).
Admission                      No line reaches F1 without a free entry
                               (cycle model).
Bounded progress               See below (cycle model).
Drain                          From every state a state with no line in the
                               queue, F0 or the acknowledge register can be
                               reached (liveness in both models).
=============================  ================================================

Progress is stated as a bound. A cycle counts against a line when its vectors
are ready, it is pending and the L0 lookup does not hit its bank. In every such
cycle an entry at least as old as the line is chosen, so the line is chosen
within as many counting cycles as the queue has entries and commits one edge
later. The model fails when a line is passed
over in a third counting cycle. Cycles in which the L0 lookup misses count,
whether it misses by the in-flight match, a clear enable or the sweep, so such
lookups can never starve a line. A lookup that hits the same bank in every
cycle can hold a line there indefinitely, which is the intended priority of
lookups.

Covers show that the checks are not vacuous. Every cover below was reached,
and an unreached cover fails the run.

==========================  ===================================================
Model                       Covers reached
==========================  ===================================================
``queue_messages``          queue full, vectors ready out of age order, ready
                            line behind a held bank, lookup waiting for a
                            chosen write
``queue_pipeline``          queue full, admission closed after the sweep,
                            hitting lookup on the bank of a ready line, ready
                            line at the wait limit, hit on a filled slot,
                            lookup of a slot in flight
==========================  ===================================================

3. Results
==========

The runs below used rumur 2025.02.02 with four threads.

==================  ==========  =============  ========  ======
Model               States      Rules fired    Time      Result
==================  ==========  =============  ========  ======
``queue_messages``  1,571,199   8,260,179      56 s      pass
``queue_pipeline``  36,306      907,650        11 s      pass
==================  ==========  =============  ========  ======

The first message model kept up to three acknowledges in a queue and took
296 s for 7.8 million states. The acknowledge is one port register that is
seen in the cycle after its commit, so the model now holds one, and a write
waits until it is taken.

Each rule of the plan was also removed or replaced in a copy of a model, and
the table below lists what each copy reported. Every one failed except the
one noted.

=======================================  ==================  ==================================
Change                                   Model               First error
=======================================  ==================  ==================================
entry pending until its commit           cycle               entry chosen twice
entry in W1 still blocks its bank        cycle               ready line passed over too often
lookup that will miss takes its bank     cycle               ready line passed over too often
F0 left out of the in-flight match       cycle, message      in-flight match disagrees
F0 left out, reference check removed     cycle               hit returned a stale line
``line_in_F0`` left out of admission     cycle               queue overflow
``line_accepted_this_edge`` left out     cycle               queue overflow
choice ignores the L0 lookup's bank      cycle               read and write on one bank
choice ignores the held bank             message             response carries a stale line
youngest ready entry chosen first        cycle               ready line passed over too often
choice ignores older entries of a bank   message             commit out of acceptance order
choice ignores older entries of a bank   cycle               no error
=======================================  ==================  ==================================

4. Findings for the specification
=================================

The models needed the decisions below. The specification must state each one.

1. The rule "no older pending entry of the same bank" is redundant in the
   pipeline as planned. Every line has the same F1 to F6 delay, so vectors
   become ready in allocation order and an older pending entry of a bank is
   either eligible itself or blocked by the same lookup. The term must stay in
   the RTL because the message model shows that it alone keeps write over write
   when vectors can be ready out of order.
2. A lookup may take a bank whose line is already in W1. The write is not
   stopped, because it commits at the edge at which the L0 lookup of its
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
8. The acknowledge register is loaded at every commit and is valid for one
   cycle. Acknowledges of one bank follow acceptance order, and acknowledges of
   different banks follow commit order.

5. Test cases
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
cycle 7, and it must hit without delaying the commit. Variants present the
lookup in cycles 6 and 8, where the one of cycle 6 delays the choice by one
cycle.

6. Limits
=========

The models leave out the following, which the testbench must cover:

* four banks, the full queue depth and the full slot range,
* ``OFFSETS_PER_CYCLE`` at 32, where a line stays two cycles in F0,
* reset in mid-traffic and the reset ports,
* the pick, the target offset, vector contents, spills and the offset-0 entry
  policy,
* the 256-cycle sweep, which is shortened to two cycles,
* a torn write other than a read and write of one bank at one edge, because
  the four macros of a bank are written as one store.
