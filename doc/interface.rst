====================================
Phyllite-LPD interface specification
====================================

The engine predecodes x86 instruction lengths for one core. The L1
instruction cache fill buffer on the west side sends 64-byte lines with up to
four entry offsets. The engine length-decodes every byte offset, resolves one
start vector for each entry and writes the four 64-bit vectors into a store of
1,024 slots. The fetch unit on the east side sends a slot and a branch-target
offset in any cycle and gets the start vector from that target four cycles
later. This document gives what is seen at the ports and registers, cycle by
cycle, and is complete enough to verify the block from.

Timing is counted in rising edges of ``clk``. A value "registered at edge t"
is visible in the cycle after edge t. A transfer on a valid/ready link
"completes at edge t" when both signals are high in the cycle before t.

1. Ports
========

Every input is registered at its pin and every output comes straight from a
register. The ports are listed below.

===========================  ====  =====  ====  =========================================================
Port                         Dir   Width  Edge  Function
===========================  ====  =====  ====  =========================================================
``clk``                      in    1      N     clock, ``core_clk`` (800 ps) or ``scan_clk`` (10 ns)
``rst_n``                    in    1      N     synchronous reset, active low
``fill_valid``               in    1      W     beat valid
``fill_ready``               out   1      W     beat accepted when both are high
``fill_type``                in    1      W     0 line, 1 configuration packet
``fill_slot``                in    10     W     slot, bank ``slot[1:0]``, row ``slot[9:2]``
``fill_mode``                in    2      W     0 16-bit, 1 32-bit, 2 64-bit, 3 decoded as 64-bit
``fill_entry_valid``         in    4      W     entry valids
``fill_entry_offset``        in    24     W     entry k in bits 6k+5 to 6k
``fill_data``                in    512    W     line, byte k in bits 8k+7 to 8k
``fill_ack_valid``           out   1      W     one line committed to the store
``fill_ack_slot``            out   10     W     its slot
``fill_ack_spill_valid``     out   4      W     spill-in offset known, per entry
``fill_ack_spill_offset``    out   24     W     spill-in offset 0 to 14, entry k in bits 6k+5 to 6k
``lookup_valid``             in    1      E     request, no back-pressure
``lookup_slot``              in    10     E     slot
``lookup_offset``            in    6      E     branch-target offset
``response_valid``           out   1      E     four cycles after the request
``response_hit``             out   1      E     hit
``response_vector``          out   64     E     start vector from the target, bits below it clear
``scan_enable``              in    1      N     scan shift enable, 0 in functional mode
``scan_in``                  in    16     N     scan chain inputs
``scan_out``                 out   16     N     scan chain outputs
===========================  ====  =====  ====  =========================================================

Every output other than the scan outputs is 0 when its valid is low:
``fill_ack_slot``, ``fill_ack_spill_valid`` and ``fill_ack_spill_offset``
with ``fill_ack_valid``, and ``response_hit`` and ``response_vector`` with
``response_valid``. The scan chains are stitched in the layout. In the RTL
``scan_in`` is unread and ``scan_out`` is tied low, and the functional
behaviour below holds with ``scan_enable`` at 0.

2. Architectural registers
==========================

The configuration registers are written only by configuration packets and
reset. They are listed below.

===================  =====  ===========  ====================================================
Register             Width  Reset value  Function
===================  =====  ===========  ====================================================
enable               1      1            lookups can hit; with 0 every lookup misses
policy               1      0            1: offset 0 is taken as an entry (section 3.1)
entry fill           1      0            with policy 1: offset 0 fills the lowest invalid entry (section 3.1)
prefix limit         4      14           most legacy prefixes in a decode; above 14 acts as 14
===================  =====  ===========  ====================================================

Entry fill is new in release 1.4. It is 0 after reset, so the block behaves as
release 1.3 until a configuration packet sets it.

The store has 1,024 slots of four 64-bit vectors, one for each entry. It is
organised as four line banks (``slot[1:0]``) of 256 rows (``slot[9:2]``).
The write queue holds 16 lines between acceptance and commit.

3. Fill link
============

3.1 Lines
---------

A beat completes at edge a when ``fill_valid`` and ``fill_ready`` are both
high in the cycle before a. With ``fill_type`` 0 the beat is a line. Its
slot, mode, entry valids, entry offsets and data are taken at edge a. The
line is decoded under its own mode and the configuration in force at edge a,
and its vectors are written to its slot at its commit, which acknowledges it.

``fill_ready`` is a register. After the sweep it is high exactly when the
write queue has a free entry for a line that could complete in the next cycle,
counting the line that may complete at the edge where ``fill_ready`` itself is
registered and the entry that a commit frees at that edge. The west side may
hold ``fill_valid`` high with changing contents while ``fill_ready`` is low,
and a beat completes only with both high. At 32 offsets per cycle a line
occupies the decoders for two cycles, so ``fill_ready`` is low in the cycle
after a line completes (a packet does not lower it).

Entry k of a line is the offset in ``fill_entry_offset[6k+5:6k]`` when
``fill_entry_valid[k]`` is set. Two entries may name the same offset and then
get equal vectors. The policy and entry fill registers in force for the line
may add offset 0 as one more entry:

=======  ==========  =========================================================
Policy   Entry fill  Entries of the line
=======  ==========  =========================================================
0        0 or 1      as sent
1        0           with no entry valid, entry 0 is offset 0 and the others
                     stay invalid; otherwise as sent
1        1           with at least one entry invalid, the lowest-numbered
                     invalid entry k is offset 0; with four valid entries, as
                     sent
=======  ==========  =========================================================

An entry so taken is an entry like the others in every later step: its chain
is resolved and stored as vector k, a lookup can hit on it, and its spill-in
valid and offset return on the acknowledge as entry k. Only the one entry is
taken, so higher invalid entries stay invalid, and offset 0 may then stand
twice in a line when a valid entry also names it. Entry fill lets a line that
the fetch unit enters at byte 0 by fall-through get a chain from offset 0
whatever room it has left.

3.2 Configuration packets
-------------------------

With ``fill_type`` 1 the beat is a configuration packet. It sets enable from
``fill_data[0]``, policy from ``fill_data[1]``, entry fill from
``fill_data[2]`` and the prefix limit from ``fill_data[7:4]``, and its other
fields, ``fill_data[3]`` among them, are ignored. A packet that completes
at edge a applies to every line that completes after edge a and to every
lookup registered at edge a or later. It is never acknowledged and takes no
queue entry.

3.3 Acknowledge
---------------

A line commits at the edge that registers its acknowledge, and at most one
line commits in a cycle. ``fill_ack_valid`` is then high for one cycle with
the slot and, for each entry k, the spill-in valid and offset of that entry.
An entry that was not valid gives a zero vector and spill valid 0. A spill
offset whose valid is 0 reads 0. The acknowledge has no back-pressure. Lines
of one bank commit in the order in which they completed. Lines of different
banks may commit in any order.

The line's four vectors are written into its slot at its commit edge or
before it. Until the commit the line is in flight (section 4), so lookups of
its slot miss and an earlier write is not seen at the ports.

A line that completes at edge a commits at edge a + 8 at the earliest (at
a + 9 at 32 offsets per cycle). Its commit follows from the rules below,
which give every commit edge. A line is ready from the cycle that ends at edge
a + 7 (a + 8 at 32 offsets per cycle) until it is chosen.

- In each cycle the write queue chooses the oldest ready line of each bank
  whose older lines have all been chosen, its head, in every bank that no
  lookup holds. A lookup holds its bank in the cycle after the edge that
  registers it, when it will not miss by section 6 (registered at S or later,
  with the enable set and its slot out of flight).
- At most three lines are chosen in a cycle. When the heads of all four banks
  are free, the youngest of them waits.
- A line chosen in the cycle that ends at edge c is written at edge c + 1.
- At each edge the oldest line, in completion order, that was chosen at an
  earlier edge and has not committed commits. A line held by lookups and
  chosen late therefore commits ahead of younger lines of other banks that
  were chosen before it.

Lines therefore commit in completion order unless a lookup holds one of them
back.

4. Lookup
=========

A lookup is registered at edge e when ``lookup_valid`` is high in the cycle
before e. ``response_valid`` is high in the cycle after edge e + 4, exactly
four cycles later, for every lookup registered while ``rst_n`` is high.
There is no back-pressure and lookups may come in every cycle.

The response is a hit when all of the following hold:

- ``rst_n`` was high at edge e and the store sweep was done (section 5.2);
- the enable was set for the lookup (section 3.2);
- no line for the same slot is in flight at edge e, that is, none completed
  at an edge at or before e and commits after e;
- one of the slot's four vectors has the bit at the target offset set.

On a hit ``response_vector`` is that vector with all bits below the target
cleared. Vectors that contain the target agree from the target upward, so the
choice among them does not matter. On a miss ``response_hit`` and
``response_vector`` are 0. The vectors read are those of the last line for
the slot that committed at or before edge e.

5. Reset and initialization
===========================

5.1 Reset
---------

``rst_n`` is one synchronous domain. It must be low at 4 or more consecutive
edges (the minimum length). The minimum covers the two-stage reset
distribution, the clock gates' latch, and the lookup pipeline, whose
outstanding responses must be dropped.

From the first edge that samples ``rst_n`` low, ``fill_ready``,
``fill_ack_valid`` and ``response_valid`` are low, and they stay low while
``rst_n`` is low. A beat whose handshake completes at that first edge is
dropped without an acknowledge. Lookups registered while ``rst_n`` is low are
ignored and get no response. Lines in flight and lines in the write queue are
dropped without an acknowledge, and the configuration returns to its reset
values. A lookup registered at the first edge that samples ``rst_n`` high is
answered four cycles later, with a miss because the sweep has not ended.

5.2 Store sweep
---------------

After reset every row of all sixteen macros is written with zero, which takes
256 cycles, and the sweep owns every bank. Let S be the edge at which
``fill_ready`` is first registered high after reset. S is at most 264 edges
after the first edge that samples ``rst_n`` high. A lookup registered before S
gets a response with the hit clear and reads no macro. A lookup registered at
S or later is answered by the rules of section 4, and a slot that has not
been filled since reset then returns a miss with a zero vector.

6. Requests that meet
=====================

The outcomes where requests meet on one slot, bank or resource are listed
below. Each is tested. A lookup will miss when it is known to miss at L0: its
slot is in flight, the enable is clear for it, or the sweep has not ended. A
lookup that misses only because no vector contains its target still takes its
bank.

==========================================  ===================================================================
Case                                        Outcome
==========================================  ===================================================================
Lookup and line, same slot                  the lookup misses when the line completed at or before the lookup's
                                            edge and commits after it; a lookup registered at the edge after the
                                            commit sees the new vectors
Lookup and line, same edge                  a lookup registered at the edge at which the line completes misses
Two lines, same slot                        both commit in completion order, and the later vectors stand; a
                                            lookup misses while either is in flight
Two lines, same bank                        commit in completion order
Lookup and write, same bank                 the lookup wins the bank; a lookup that will miss gives the bank up;
                                            a write already chosen is written one edge before the next read
Lookup and store sweep                      a lookup registered before S misses and reads no macro
Configuration packet and lines in flight    lines keep the configuration in force when they completed; a
                                            packet that changes policy or entry fill between two lines gives
                                            the earlier line the old entries and the later one the new
Configuration packet and lookups            lookups registered at or after the packet's edge see the new enable
Reset and a fill handshake                  a beat completing at the first reset edge is dropped, no acknowledge
Reset and lookups                           no response for a lookup registered while ``rst_n`` is low; all
                                            earlier responses not yet given are dropped
Reset and acknowledges                      none from the first reset edge; queued lines are dropped
==========================================  ===================================================================

7. Start vectors and spills
===========================

The chain from an entry e marks e, then each start plus its length, and stops
after an instruction that crosses the line end (start + length > 64), ends
exactly at it, or is bad or unknown. A bad or unknown instruction's own start
is marked. The spill-in offset is the end of the chain's last instruction
minus 64, from 0 to 14. It is valid when the chain reached or crossed the line
end on an instruction whose length is known and not bad, so a chain that ends
exactly at the line end gives spill offset 0 with valid 1.

8. Length decoding
==================

Each decoder reads a window of 15 bytes from its offset *o*. Window position
*i* holds line byte *o* + *i*. A position at or past line byte 64 is outside the
line.

The tables follow the *Intel 64 and IA-32 Architectures Software Developer's
Manual*, Volume 2, Chapter 2 and Appendix A. The opcode tables (ModRM present,
immediate class) for every map are given in section "Opcode tables". A length
is decoded for every opcode byte, defined or not, valid in the mode or not,
from those tables. No opcode is bad because it is undefined or invalid.

1. Prefix run. The run is the longest sequence of prefix bytes from position 0,
   counted up to 15. Prefix bytes are the legacy prefixes F0, F2, F3, 2E, 36,
   3E, 26, 64, 65, 66 and 67 in every mode, and REX (40 to 4F) in 64-bit mode.
   A REX byte takes effect only when it is the last byte of the run. A REX byte
   that is followed by another prefix is ignored and belongs to the same
   instruction.
2. Mode and sizes. Operand size is 16 in 16-bit mode and 32 in 32-bit mode, and
   the other one of the two with a 66 prefix. In 64-bit mode it is 64 with an
   effective REX.W, else 16 with 66, else 32. Address size is 16 in 16-bit
   mode and 32 in 32-bit mode, and the other with 67. In 64-bit mode it is 64,
   or 32 with 67. A 66 or 67 prefix anywhere in the run counts.
3. Opcode. After the run, at position *p*:

   - 0F starts map 0F, 0F 38 map 0F38, 0F 3A map 0F3A, and 0F 0F is a 3DNow!
     instruction (ModRM, then one immediate byte).
   - C5 is a two-byte VEX prefix (map 0F, opcode at *p* + 2) and C4 a three-byte
     VEX prefix (map from bits 4:0 of byte *p* + 1, opcode at *p* + 3). 62 is an
     EVEX prefix (map from bits 2:0 of byte *p* + 1, opcode at *p* + 4). In
     64-bit mode they always are. In 16- and 32-bit modes they are only when
     byte *p* + 1 has bits 7 and 6 set, and otherwise they are the one-byte
     opcodes LES, LDS and BOUND.
   - VEX maps 1 to 3 are 0F, 0F38 and 0F3A. EVEX maps 1, 2, 3, 5 and 6 are
     valid. Any other map value makes the decode bad.
4. ModRM, SIB and displacement, by address size. With 16-bit addresses,
   mod 00 with r/m 110 and mod 10 add two bytes, mod 01 adds one, and there is
   no SIB. With 32- or 64-bit addresses, mod other than 11 with r/m 100 adds a
   SIB byte, mod 00 with r/m 101 adds four bytes, mod 00 with SIB base 101 adds
   four, mod 01 adds one and mod 10 adds four. For an opcode of class ``R`` in the
   opcode tables (0F 20 to 0F 23) the mod field is taken as 11, so there is
   no SIB byte and no displacement.
5. Immediates, by the opcode tables, with z = 2 bytes at operand size 16 and 4
   otherwise. B8 to BF take 2, 4 or 8 bytes by operand size. A0 to A3 take the
   address size in bytes. C2 and CA take 2, C8 takes 3, and 9A and EA take
   z + 2. F6 and F7 take an immediate (1 and z bytes) only when the ModRM reg
   field is 0 or 1. In 64-bit mode E8, E9 and 0F 80 to 0F 8F take 4 bytes
   whatever the 66 prefix, as Intel documents. VEX and EVEX instructions take
   one immediate byte in map 0F3A and for opcodes 70 to 73 and C2, C4, C5 and
   C6 of map 0F, and none otherwise. Every VEX and EVEX instruction has a ModRM
   byte except VEX 0F 77.
6. Length = run + escape or VEX/EVEX bytes + opcode + ModRM + SIB +
   displacement + immediate.
7. Outcome, in this order of precedence:

   - bad, when the legacy prefixes in the run (REX not counted) number more
     than the prefix limit (a limit above 14 acts as 14);
   - unknown, when any byte that the length depends on lies outside the line.
     Those bytes are the prefix run and the byte after it, the escape, VEX and
     EVEX bytes, the opcode, ModRM and SIB bytes, and, in 16- and 32-bit modes,
     the byte after C4, C5 or 62. Under an invalid map the
     later VEX or EVEX bytes, the opcode, ModRM and SIB still count. Only window
     positions 0 to 14 are counted;
   - bad, when the run fills all 15 positions, the map is invalid, or the
     length exceeds 15;
   - otherwise the length (1 to 15) is known. A known length with o + length
     greater than 64 is a crossing.

The opcode tables follow in the next section.

.. include:: opcode_tables.rst

9. Throughput and latency
=========================

The engine accepts one line per cycle and answers one lookup per cycle
whenever lines and lookups use different banks in every cycle and no lookup
names a slot in flight. Lookups and lines may swap banks at any edge, in any
order of banks. Every response comes four cycles after its request, one less
than the five cycles allowed.

Lines that lookups hold back in their bank are written as soon as the lookups
leave it, beside the lines of the other free banks, since the queue writes up
to three lines a cycle. One commit a cycle keeps pace with the one line a
cycle that completes, and 16 entries hold every line between acceptance and
commit under every such pattern (the datasheet derives the depth). A lookup
that misses because its slot is in flight gives its bank up, so it never
delays a line.
