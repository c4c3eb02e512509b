====================================
Phyllite-LPD core integration notes
====================================

The ``lpd`` block is hardened as one flat level and placed in the core between
the L1 instruction cache fill buffer on its west side and the fetch unit on
its east side. These notes give what the core needs to place, connect, clock
and time it.

1. Views
========

``make views`` writes the hand-off views of the routed block into
``build/flow/final/views``. They are listed below.

=====================  =========================================================
View                   Content
=====================  =========================================================
``lpd.gds``            layout; ``fakeram_256x64`` is left as an empty cell, because
                       the kit ships no layout of it
``lpd.lef``            abstract: outline, pins and blockages
``lpd_slow.lib``       timing model at SS, 0.63 V, 100 C
``lpd_typical.lib``    timing model at TT
``lpd_fast.lib``       timing model at FF
``lpd.v``              final netlist with the scan chains stitched
``lpd.spef``           extracted parasitics (one set of RC rules serves every
                       corner)
``lpd.sdc``            constraints of mode ``func``
``memory_list.mk``     memory list generated from the kit, without the
                       withdrawn ``fakeram_256x128``
=====================  =========================================================

Each timing model is written in a session with only its own corner loaded and
from constraints without a driving cell on the ports, so that the model's arcs
do not count the clock port's driver. The macro has a typical timing view only,
so its delays in the slow and fast models are estimates.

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
the supply pins ``VDD`` and ``VSS`` are on the M9 straps, which run north to
south every 10.8 um for each rail. The core must feed each rail from its
bumps onto those straps.

3. Clock and reset
==================

``clk`` enters at the north edge and drives one tree over every register and
all sixteen macros. The insertion delay at the slow corner is 268 to 315 ps
(run R03), inside the specification's 380 ps. The L1 and fetch trees must be
built to the same insertion, because the port budgets below carry no skew
allowance. ``rst_n`` is synchronous and must be low for at least 4 cycles.
After reset the store is swept for 256 cycles, and ``fill_ready`` rises at
the end of the sweep.

4. Port budgets
===============

The port delays below are counted from the mean clock arrival at the block's
registers, in mode ``func`` at 909 ps.

=====================================  =============  ============================
Ports                                  Delay outside  Left inside the block
=====================================  =============  ============================
``fill_*`` inputs                      365 ps         the rest of the period
``fill_ready``, ``fill_ack_*``         365 ps         the rest of the period
``lookup_*`` inputs                    455 ps         the rest of the period
``response_*`` outputs                 410 ps         the rest of the period
``rst_n``, ``scan_*``                  455 ps         the rest of the period
=====================================  =============  ============================

Every input is registered at its pin and every output comes straight from a
register, so the block's own part of each port path is one cell and its
wire.

5. Test
=======

Mode ``shift`` holds ``scan_enable`` at 1 and shifts sixteen chains of 689 or
690 scan flops from ``scan_in[i]`` to ``scan_out[i]`` at 100 MHz. The chains
invert at every scan flop, because the kit's scan flop has an inverted output
only. The store's chip and write enables are held low while ``scan_enable``
is high, so shifting never writes the macros.

6. Power
========

The block's power in the workload run and its static IR drop are given by
the sign-off runs in ``runs/``. Each macro is counted at 2.0 mW while accessed
and 0.1 mW when idle for the IR analysis.
