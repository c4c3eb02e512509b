=========================
R02: first placed layout
=========================

The netlist of R01 was taken through floorplan and placement with the flow
of commit 5905294, less the input delay of ``scan_enable`` in the flow's
constraints, which that commit added after the run. The core was sized to 145.152 x 218.160 um for 61.6%
utilization at an aspect of 1.503, and the sixteen macros form the 4-by-4
array against the east and north edges with pin channels of 11.95 and
12.01 um.

=====================================  ===========================
Figure                                 Value
=====================================  ===========================
Setup WNS, slow, ideal clocks          +10.4 ps
Setup TNS                              0
Hold WNS, ideal clocks                 +0.05 ps
Utilization at floorplan and placed    61.63% and 62.73%
Scan chains                            16 chains of 689 to 690
Global route                           20.9% usage, 12 edges over
Placed cells                           54,065
=====================================  ===========================

The worst path was decode F1 to F2 (``u_decode.g_f1[1].byte_q[22]`` to
``u_decode.g_f2[0].g_offsets.bad_q[8]``, 840.7 ps against 851.2 ps). The
placement's own repair ended at -26.5 ps on 13 clock-gate test-enable pins
fed by ``scan_enable``, which the flow then timed at the functional input
delay. Because ``scan_enable`` is held in mode ``func`` and judged at 10 ns
in mode ``shift``, the flow's constraints now time it from the clock edge.

The density map showed the west decode region and the south strip near 60%
and the pin channels near 48%, so the queue's move to the south strip
(DR-11) held. The 12 overflowing edges were over the macros on M6, taken up
in R03.
