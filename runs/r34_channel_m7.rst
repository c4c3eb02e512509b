================================================
R34: M7 at full capacity across the pin channels
================================================

R33's layout left 5 vertical gcell edges over capacity on M7 after global
routing, at x = 118.6 um, y = 120.8 to 123.7 um: the first column of the pin
channel of lanes 2 and 3, where R27's and R29's M6 edge lay. The cause is the
one that R32 found for M6: the macro beside the column has M7 at full
capacity and the channel's rows held a quarter back.

A fresh clone of commit 2251c19 with the M7 reserve left out over the two
pin channels as well (the wide row areas keep it), and an empty build, ran
the flow through the closing ECO at 4 threads:

=====================================  ==============  ==============
Figure                                 R33             R34
=====================================  ==============  ==============
Overflowing gcell edges                5 (M7)          0
Setup at SS after global routing (ps)  +41.9           +51.8
Setup at SS after the closing ECO      +50.1           +57.6
Hold at FF after the closing ECO       +13.0           +13.0
=====================================  ==============  ==============

The routed netlist after the closing ECO is equivalent to the RTL, and the
checks that CI runs on the layout (floorplan, withdrawn shape, flow, bump
sources, leakage report, spares) pass. The change is commit 18bfb92. No
leakage recovery and no sign-off run were made on this layout.
