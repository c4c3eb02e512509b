=============================
R04: first whole sign-off run
=============================

The sign-off command ran in full (``signoff run signoff/lpd.toml -j 4``, 61
minutes) on the final views of R03 and the synthesis netlist of R01. It
started on commit 7699671. The testbench changed during the run (commits
c37db63 to 9c98fd2), so the checks that simulate may have read either
version; the RTL did not change. It ended in SIGNOFF FAIL on three checks:
structure, drc and record. Every other check passed, among them the
testbench, gate-level simulation, coverage, mutants, equivalence, crossings,
slack in both modes at all three corners, clocks, electrical, power, IR drop,
routing and LVS. The main figures are listed below.

===============================  ==============  ======================
Figure                           Value           Limit
===============================  ==============  ======================
Setup slack, func, SS            +78.9 ps        0
Hold slack, func, FF             +11.7 ps        0
Clock latency, SS                273.5 ps        380 ps (own check)
Clock skew                       41.2 ps         60 ps (own check)
Port skew                        19.4 ps
Clock-pin slew, TT               24.3 ps         60 ps
Power, workload                  53.8 mW
Macro power                      28.1 mW
Static IR drop                   2.93% (VDD)     3%
Lines and branches covered       100% and 100%   90%
Mutants caught                   93% and 100%    85% and 70%
Placed cells                     69,652
Utilization                      67.9%
===============================  ==============  ======================

**Structure.** Eight outputs were constant: the two upper bits of each 6-bit
field of ``fill_ack_spill_offset``, because a spill-in offset is 0 to 14.
They are now listed as allowed constant outputs with that reason, and a
structure run on the same views passed.

**DRC.** The deck found 348 markers in two rules that stock blocks do not
break, in 69 of the die's 345 windows::

    fail rule/M6.W.2: 284 of 'Max. vertical width of M6 : 640nm' at (13.45, 136.47) ...
    fail rule/V7.M7.EN.1: 64 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...

The markers sit at the via stacks from the M5 straps to the M8 straps of the
power grid. Each stack leaves an M6 pad 0.054 um wide and 1.536 um long
across the layer's direction, the width of the M8 strap. The grid must land
the M8 straps on M6 and M7 pads within the limits, for example with
narrower M8 straps or a stack through the M6 and M7 straps, and the drop
then checked again, since it stands at 2.93% of the 3% limit. Both rules
stand in the pending list until then.

**Record.** ``runs/signoff.csv`` had no row, because the run was made without
``--record``. The next whole run records its figures.

Each macro's Liberty power in the workload is 3.07 mW in banks 0 and 1,
which the workload accesses in nearly every cycle, and 0.45 mW in banks 2
and 3. Both exceed the 0.1 mW plus 1.9 mW times the accessed share that the
IR analysis needs, so no macro power is added in the configuration.
