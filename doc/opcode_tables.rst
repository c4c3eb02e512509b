Opcode tables
=============

Each length decoder takes the ModRM byte and the immediate size of a
legacy-encoded instruction from the four tables below, one for each opcode
map. They follow the *Intel 64 and IA-32 Architectures Software Developer's
Manual*, Volume 2, Appendix A, Tables A-2 to A-5. Every one of the 256 entries
of each map is given, and an entry applies in every mode and whatever mandatory
prefix (66, F2 or F3) the instruction carries. VEX and EVEX instructions do
not use these tables, because rule 5 of the length decoding rules fixes their
ModRM byte and immediate.

1. Codes
--------

The codes used in the tables are listed below.

==========  ==============  =============================================
Code        ModRM byte      Immediate bytes
==========  ==============  =============================================
``.``       no              0
``M``       yes             0
``R``       yes, mod as 11  0
``i``       no              1
``w``       no              2
``z``       no              z (2 at operand size 16, else 4)
``M+i``     yes             1
``M+z``     yes             z
``M+i?``    yes             1 when the ModRM reg field is 0 or 1, else 0
``M+z?``    yes             z when the ModRM reg field is 0 or 1, else 0
``v``       no              operand size in bytes (2, 4 or 8)
``a``       no              address size in bytes (2, 4 or 8)
``e``       no              3
``p``       no              z + 2
``j``       no              z, but 4 in 64-bit mode
``X``       escape          next map
``P``       prefix          taken by the prefix run, never an opcode
==========  ==============  =============================================

The class ``R`` belongs to the moves to and from control and debug registers
(0F 20 to 0F 23). These ignore the mod field and always name a register, so
they never take a SIB byte or a displacement.

An opcode that Intel's table leaves blank takes the class of the nearest
defined opcode in its row, and the shorter class when two are equally near.
Escapes and prefixes do not count as defined opcodes here. The test corpus
contains no blank opcode.

An opcode keeps its class in a mode where it is invalid (for example 9A in
64-bit mode is decoded as ``p``). The entries for 40 to 4F, 62, C4 and C5
apply only where rules 1 and 3 leave these bytes as opcodes.

2. One-byte map
---------------

The one-byte map is given below, with rows by the high nibble and columns by
the low nibble of the opcode.

=====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
hi/lo  x0    x1    x2    x3    x4    x5    x6    x7    x8    x9    xA    xB    xC    xD    xE    xF
=====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
0x     M     M     M     M     i     z     .     .     M     M     M     M     i     z     .     X
1x     M     M     M     M     i     z     .     .     M     M     M     M     i     z     .     .
2x     M     M     M     M     i     z     P     .     M     M     M     M     i     z     P     .
3x     M     M     M     M     i     z     P     .     M     M     M     M     i     z     P     .
4x     .     .     .     .     .     .     .     .     .     .     .     .     .     .     .     .
5x     .     .     .     .     .     .     .     .     .     .     .     .     .     .     .     .
6x     .     .     M     M     P     P     P     P     z     M+z   i     M+i   .     .     .     .
7x     i     i     i     i     i     i     i     i     i     i     i     i     i     i     i     i
8x     M+i   M+z   M+i   M+i   M     M     M     M     M     M     M     M     M     M     M     M
9x     .     .     .     .     .     .     .     .     .     .     p     .     .     .     .     .
Ax     a     a     a     a     .     .     .     .     i     z     .     .     .     .     .     .
Bx     i     i     i     i     i     i     i     i     v     v     v     v     v     v     v     v
Cx     M+i   M+i   w     .     M     M     M+i   M+z   e     .     w     .     .     i     .     .
Dx     M     M     M     M     i     i     .     .     M     M     M     M     M     M     M     M
Ex     i     i     i     i     i     i     i     i     j     j     p     i     .     .     .     .
Fx     P     .     P     P     .     .     M+i?  M+z?  .     .     .     .     .     .     M     M
=====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====

Intel's table leaves only D6 blank.

3. Map 0F
---------

Map 0F, which follows the escape byte 0F, is given below.

=====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
hi/lo  x0    x1    x2    x3    x4    x5    x6    x7    x8    x9    xA    xB    xC    xD    xE    xF
=====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
0x     M     M     M     M     .     .     .     .     .     .     .     .     .     M     M     M+i
1x     M     M     M     M     M     M     M     M     M     M     M     M     M     M     M     M
2x     R     R     R     R     R     R     M     M     M     M     M     M     M     M     M     M
3x     .     .     .     .     .     .     .     .     X     .     X     .     .     .     .     .
4x     M     M     M     M     M     M     M     M     M     M     M     M     M     M     M     M
5x     M     M     M     M     M     M     M     M     M     M     M     M     M     M     M     M
6x     M     M     M     M     M     M     M     M     M     M     M     M     M     M     M     M
7x     M+i   M+i   M+i   M+i   M     M     M     .     M     M     M     M     M     M     M     M
8x     j     j     j     j     j     j     j     j     j     j     j     j     j     j     j     j
9x     M     M     M     M     M     M     M     M     M     M     M     M     M     M     M     M
Ax     .     .     .     M     M+i   M     M     .     .     .     .     M     M+i   M     M     M
Bx     M     M     M     M     M     M     M     M     M     M     M+i   M     M     M     M     M
Cx     M     M     M+i   M     M+i   M+i   M+i   M     .     .     .     .     .     .     .     .
Dx     M     M     M     M     M     M     M     M     M     M     M     M     M     M     M     M
Ex     M     M     M     M     M     M     M     M     M     M     M     M     M     M     M     M
Fx     M     M     M     M     M     M     M     M     M     M     M     M     M     M     M     M
=====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====

Intel's table leaves 0F 04, 0F 0A, 0F 0C, 0F 0E, 0F 0F, 0F 24 to 0F 27, 0F 36,
0F 39, 0F 3B to 0F 3F, 0F 7A, 0F 7B, 0F A6 and 0F A7 blank. Entry 0F 0F is the
3DNow! form of rule 3, with a ModRM byte and one immediate byte after it.
Entry 0F B8 is POPCNT with F3 and JMPE without it, and takes ``M`` in both
cases.

4. Map 0F38
-----------

Every entry of map 0F38 has a ModRM byte and no immediate, as given below.

=====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
hi/lo  x0    x1    x2    x3    x4    x5    x6    x7    x8    x9    xA    xB    xC    xD    xE    xF
=====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
0x     M     M     M     M     M     M     M     M     M     M     M     M     M     M     M     M
1x     M     M     M     M     M     M     M     M     M     M     M     M     M     M     M     M
2x     M     M     M     M     M     M     M     M     M     M     M     M     M     M     M     M
3x     M     M     M     M     M     M     M     M     M     M     M     M     M     M     M     M
4x     M     M     M     M     M     M     M     M     M     M     M     M     M     M     M     M
5x     M     M     M     M     M     M     M     M     M     M     M     M     M     M     M     M
6x     M     M     M     M     M     M     M     M     M     M     M     M     M     M     M     M
7x     M     M     M     M     M     M     M     M     M     M     M     M     M     M     M     M
8x     M     M     M     M     M     M     M     M     M     M     M     M     M     M     M     M
9x     M     M     M     M     M     M     M     M     M     M     M     M     M     M     M     M
Ax     M     M     M     M     M     M     M     M     M     M     M     M     M     M     M     M
Bx     M     M     M     M     M     M     M     M     M     M     M     M     M     M     M     M
Cx     M     M     M     M     M     M     M     M     M     M     M     M     M     M     M     M
Dx     M     M     M     M     M     M     M     M     M     M     M     M     M     M     M     M
Ex     M     M     M     M     M     M     M     M     M     M     M     M     M     M     M     M
Fx     M     M     M     M     M     M     M     M     M     M     M     M     M     M     M     M
=====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====

5. Map 0F3A
-----------

Every entry of map 0F3A has a ModRM byte and one immediate byte, as given
below.

=====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
hi/lo  x0    x1    x2    x3    x4    x5    x6    x7    x8    x9    xA    xB    xC    xD    xE    xF
=====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
0x     M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i
1x     M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i
2x     M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i
3x     M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i
4x     M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i
5x     M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i
6x     M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i
7x     M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i
8x     M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i
9x     M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i
Ax     M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i
Bx     M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i
Cx     M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i
Dx     M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i
Ex     M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i
Fx     M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i   M+i
=====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====

6. Check against the disassembler
---------------------------------

Every defined entry was compared with GNU objdump 2.44 in 16-, 32- and 64-bit
modes by the decode corpus generator (``tests/cases/gen_corpus.tcl``), which
reads the grids from this file. Each opcode is decoded with every displacement
form of ModRM and SIB, with and without the 66 and 67 prefixes and with each
mandatory prefix, and the generator stops on any length that differs from these
tables. No defined opcode differs. An opcode that the disassembler rejects in a
mode (for example 06 in 64-bit mode) was not compared in that mode.

The disassembler gives a length of its own only for the encodings below, which
Intel's tables leave blank or give to another instruction.

============================  ====================================  =====
Encoding                      Disassembler                          Table
============================  ====================================  =====
D5 in 64-bit mode             REX2 prefix of APX                    ``i``
8F with reg 1 to 7            XOP prefix (AMD)                      ``M``
66 or F2 with 0F 78, 0F 79    EXTRQ and INSERTQ (AMD SSE4a)         ``M``
0F 0E                         FEMMS without ModRM (AMD)             ``M``
0F 26                         MOV to a test register, mod ignored   ``M``
0F A7                         VIA PadLock, with ModRM               ``.``
============================  ====================================  =====
