=======================
R05: strict equivalence
=======================

Since R01 the equivalence check had treated unknown values of the RTL as
don't-care, because its reference reported two unknown-value sources. A
netlist could then differ from the RTL wherever such a value reached an
output and still pass. Both sources were found and removed, and the check
now runs with unknowns strict, so that a netlist must match the RTL for
every value an unknown could take. The frozen RTL changed for this reason
alone, and only in two places.

**Index past the end.** In ``lpd_decode_body`` the last byte that a length
depends on (``last16`` and ``last32``, 3 bits) selected a bit of the 7-bit
``in_line``, so an index of 7 read as unknown. The values reach 5 and 6 at
most, since ``escape_bytes`` stops at 4. The test now shifts ``in_line``
right by the index and reads bit 0 (``reach16``, ``reach32``), which gives
outside the line for 7 and the same result as before for 0 to 6.

**Unknown default.** In ``lpd_write_queue`` each bit of the age matrix was
written as ``if (allocate[i]) ... else if (allocate[j]) ...`` with no final
else, which the reference read as an unknown value for the case where
neither entry allocates. The bit is now written with the enable
``allocate[i] | allocate[j]`` and the value ``allocate[i]``, which is the
same for every input.

Neither unknown could reach an output. The netlist synthesized from the old
RTL passes strict equivalence against the old RTL and against the new, so
the unknowns hid no difference there. On the new RTL the reference reports no
unknown-value source, and strict equivalence of the new netlist passes in
31 s. A copy of that netlist with one AND2 changed to an OR2 fails, with a
difference at a write-data pin of the bank 0 lane 3 macro. The figures
below compare synthesis of the old and the new RTL in the same flow.

==================================  ================  ================
Figure                              Old RTL           New RTL
==================================  ================  ================
Unknown-value sources               2                 0
Equivalence of the netlist          pass, don't-care  pass, strict
All cells                           50,238            50,724
Standard-cell area                  7,466.9 um2       7,501.1 um2
Estimated worst slack               +6 ps             +3 ps
Ideal-clock worst slack             -52.7 ps          -64.9 ps
==================================  ================  ================

The area grows by 0.46%, about 26 um2 of it in the 64 body decoders, where
synthesis had used the unknown index as a free choice, and about 8 um2 in
the write queue. The worst ideal-clock paths of both runs lie in the
prefix-run logic of F2, which did not change, and the estimated slack moves
by a few picoseconds between runs of unchanged RTL.

**Function.** The sign-off checks design, bench, coverage and mutants
passed on the new RTL with the testbench of commit 7b41858 (``--only
design,bench,coverage,mutants -j 3``, 15 minutes)::

    PASS  design       14 of 14 items passed, 29 s
    PASS  bench        13 of 13 items passed, 205 s
    PASS  coverage     3 of 3 items passed, 206 s
    PASS  mutants      2 of 2 items passed, 468 s

Lines and branches were covered at 100% (427 and 132), and 30 of 30
mutants were caught in the whole draw and 20 of 20 in control logic.

**Byte decoder survivors of R04.** R04 caught 28 of 30 mutants. A mutants
run on the RTL of R04 with the testbench of c37db63 shows the two
survivors, both in the ``one_branch`` logic of ``lpd_decode_byte``::

    survivor 17 (all): rtl/lpd_decode_byte.sv:144: the value after 'one_fixed = 2'd2;' stuck at 1 as the condition of 'one_fixed = 2'd2;', in the logic of u_decode.g_byte[39].g_real.u_byte.one_branch
    survivor 30 (all): rtl/lpd_decode_byte.sv:135: the value after '8'h6B, 8'h80, 8'h82, 8'h83, 8'hC0, 8'hC1, 8'hC6: begin' stuck at 0, in the logic of u_decode.g_byte[41].g_real.u_byte.one_branch

Neither is equivalent to the design. Each holds the output of the chain of
case items at its own item, and that output carries the later E8 and E9
item, so ``one_branch`` of byte 39 or 41 stays at 0 for every opcode.
Equivalence of the decoder alone shows that dropping the 6B item from the
``one_branch`` logic would change nothing, but that is not the mutant that
was drawn. Equivalence of the decoder with ``one_branch`` held at 0
against the original fails at ``value`` = E9. At the top, a 66-prefixed
near branch in 64-bit mode with its opcode at byte 39 or 41 is 6 bytes
long, and 4 under the mutant. Commit 9c98fd2 added a sweep of such
branches to the random run. The mutants check of R04 read the earlier
testbench, as the same two survivors show, and a mutants run with the
testbench of 49f4071 catches 30 of 30.

The layout, gate-level and four-state simulation of the new RTL were not
run, nor strict equivalence of a routed netlist built from it.
