==============================================================
R23: entry fill as a metal-only ECO on the release 1.3 layout
==============================================================

The working checkout built the change step by step from commit bf9ed36 (the
specification's text) to d1e973a (the ECO stage), with 8 flow threads and
``-j 2`` to ``-j 4`` for the sign-off command's partial runs. Every step
below ran on the layout that the step before it left in the same build
folder.

1. Release 1.3 rebuilt from frozen sources
==========================================

The RTL, testbench and interface specification of release 1.3 were copied
unchanged from commit a3c61c4 into ``frozen/release-1.3``, with a design
description of their own. Synthesis of that copy (``make synth-base``) gave
the netlist of R19 byte for byte (sha256 439e31c800d12a99), and the flow
rebuilt from it the base and the leakage ECO in 31 minutes, most of it the
sign-off extraction of the base. Both routed DEFs equal R19's:

================  ==================  ==================
DEF               R19                 R23
================  ==================  ==================
Base, hold ECO    665dd9a5328ff91f    665dd9a5328ff91f
Leakage ECO       fd17b041348ecc28    fd17b041348ecc28
================  ==================  ==================

2. The logic and its spares
===========================

The new register and the lowest-invalid-entry policy were first written in
the configuration's gated domain. The netlist patched by the first edit list
then got no answer from the equivalence proof in 11 minutes, which named the
new register and the spare flop as registers without a partner: a clock gate
in the reference against an enable multiplexer in the layout. The RTL now
writes entry fill as an enabled register of the ungated clock, with the
configuration's timing, which is what a spare flop with a hold multiplexer
is.

The entry policy's nets in the release 1.3 netlist are an AND5 for the
default entry (policy and no valid entry), NOR2 gates that clear entry 0's
offset bits with it, an OR2 for entry 0's valid bit, and an inverter from
each pin register's QN to the first side-band stage for the other bits, nine
of them through a hold buffer. The edit list (``eco/entry_fill.py``) keeps
all of them and adds 35 gates and the flop, placed by hand in the clusters
beside the nets they join:

- the register in ``chains_09`` (x 41, y 196), beside the configuration
  gate's enable, the reset register and the packet's data bit, with its
  hold multiplexer (AOI22), the inverted load value (NAND2) and the hold
  select (INV) in the same cluster;
- policy and entry fill (NOR2) beside the policy flop in ``decode_19``,
  carried about 180 um south by that cluster's BUFx4f;
- the take, valid and lower-valid terms in ``strip_00`` and ``strip_01``,
  beside the valid registers, and the 18 offset-clearing gates in
  ``strip_00``, ``strip_01``, ``strip_08``, ``strip_09`` and ``decode_00``,
  beside the side-band registers they drive.

The flop first took a link of chain 4 between two write-queue flops on its
own clock leaf. That would have made chain 4 691 flops long against 689 for
chains 13 to 15. Only those three chains hold 689, and none of them reaches
the west part, so the flop now joins chain 13 in the east channel through
its hold buffer ``hold16178`` and the cluster's BUFx4f: about 130 um each
way, on scan wiring alone. A trial of the stage stopped on the first edit
list, which used the register's output net before creating it; the
generator now creates it first.

3. The stage
============

``make metal`` took 14 s for the script and about a minute with the final
report, the GDS and the scan DEF:

=====================================  ========================================
Figure                                 Value
=====================================  ========================================
Edits                                  321: take 36, net 36, cut 106,
                                       connect 142, register 1
Spares taken                           36 in seven clusters (strip 27,
                                       decode 4, chains 5)
Nets rerouted                          99 touched, 1 more rewired by the
                                       router, no pin-access retry
Router violations                      0
Instances                              141,302, none added, removed, moved,
                                       resized or turned
Nets left with no load                 18 (the old offset inverters)
Scan chains                            chain 13 689 -> 690, the others as
                                       before (0 to 12: 690, 14 and 15: 689)
Setup, slow, flow's extraction         +32.6 ps (R18's leakage ECO: +33.0)
Hold, fast, flow's extraction          +11.5 ps
Worst setup through a new net          +272.1 ps (``eco_take3`` and the
                                       policy terms)
Worst hold through a new net           +36.1 ps (``eco_ef_n``, ``eco_ef_scan``)
=====================================  ========================================

The ECO's SPEF and its Liberty, GDS and netlist are new, and the LEF written
from the new views equals release 1.3's byte for byte (sha256
3ef9bf2408855e89). The project's checks passed on the layout: the views'
read-back, floorplan, withdrawn-shape, flow, bump-source and spare checks
(6,549 items with 36 spares in use), the leakage check at SS 100 C as its
listed miss, the scan shift simulation (16 chains, 1,396 edges, no errors),
the four-state reset simulation, the SLVT share and the clock tree (skew
37.7 ps at the slow corner, as in R19).

4. Equivalence
==============

The equivalence proof of the patched netlist against the new RTL got no
answer within its budget with the stages of the new RTL's synthesis as its
hints, and again with those of release 1.3's: the first ends in a netlist
that the layout never had, and the second starts from other RTL. Two checks
outside the project's scripts then showed the patch right: the bench's
``entry_fill``, ``random``, ``random_entry_fill``, ``workload`` and
``hazards`` runs passed on the patched netlist in the simulator with the
kit's cell models (``entry_fill`` failed on release 1.3's netlist), and a
scratch evaluation of the 29 patched register inputs over 20,000 random
values of their 33 register outputs matched the RTL's equations in every
one. The equivalence hook now takes a register map as its only hint, the
synthesis map with ``u_fill.entry_fill`` moved to ``spare_chains_09_dff_0``
as the edit list's ``register`` line gives it, and the proof passed in 51 s.
It found a difference in 1 minute when one offset gate was planted on the
wrong take term, and the hook stopped on a map that named an unknown
register.

The sign-off command's ``equiv`` (against the new RTL's synthesis), ``rtl``
and ``frozen`` checks passed on the layout (161, 266 and 225 s): the frozen
check found all 13 items unchanged against the release 1.3 layout, with
100 nets rerouted and no cell added, removed, resized or moved.

5. Testbench, coverage and mutants
==================================

The bench's twelve runs pass on the new RTL at 64 and 32 offsets, and the
new runs fail on release 1.3's fill port. The command's ``bench``,
``coverage`` and ``mutants`` checks passed on ``signoff/lpd_metal.toml``
(coverage 100% of lines and branches, nothing left in
``coverage/uncovered.txt``), with one survivor in the decoder's prefix run
(mutant 6, ``count2[62]`` stuck at 0), which the random run had caught in
R19 and lost when its traffic began to draw the entry fill bit. All 14
planted faults of the new logic failed the ``entry_fill`` and ``random``
runs (``make sim-entry-fill-mutants``).
