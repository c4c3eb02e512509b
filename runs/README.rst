=================
Phyllite-LPD runs
=================

Each run that decided something is listed below with the commit whose
sources it used, and has a short record beside this file. Slack is the
flow's own, at the slow corner with 5% derates and the specification's
uncertainty (hold at the fast corner where marked). R03's figures after
routing come from extracted parasitics. The figures of the sign-off runs are
the sign-off command's own.

1. Runs
=======

The runs are listed below in the order they were made.

===  =======  ===============  ==============  ========  =============  ========  ============  ===============
Run  Commit   Stage reached    Setup WNS (ps)  TNS (ps)  Hold WNS (ps)  Overflow  Router DRC    Cell area (um2)
===  =======  ===============  ==============  ========  =============  ========  ============  ===============
R01  9806ec7  synthesis        +4 (estimate)   0         n/a            n/a       n/a           7,473
R02  5905294  placement        +10.4           0         +0.05          12 edges  n/a           not recorded
R03  7699671  cts              +31.3           0         +10.0 (fast)   n/a       n/a           9,737
R03  7699671  global route     +65.9           0         +10.1 (fast)   4 edges   n/a           10,029
R03  7699671  detailed route   +71.7           0         +7.3 (fast)    n/a       0             10,029
R03  7699671  hold ECO, final  +71.6           0         +11.9 (fast)   n/a       0             10,127
R04  7699671  sign-off         +78.9           0         +11.7 (fast)   n/a       0 (348 deck)  10,127
R05  cff4014  synthesis        +3 (estimate)   0         n/a            n/a       n/a           7,501
R06  7b41858  testbench        n/a             n/a       n/a            n/a       n/a           n/a
R07  7b41858  global route     +57.5           0         +10.0 (fast)   1 edge    n/a           10,093
R07  7b41858  hold ECO, final  +58.1           0         +11.9 (fast)   n/a       0             10,221
R08  54b0d2e  global route     +70.6           0         +10.0 (fast)   0 edges   n/a           10,000
R08  54b0d2e  hold ECO, final  +81.0           0         +11.9 (fast)   n/a       0 (0 deck)    10,128
R09  3a8c1d1  hold ECO, final  +69.4           0         +12.9 (fast)   2 edges   0             9,450
R10  cee5e59  sign-off         +73.8           0         +12.3 (fast)   2 edges   0 (0 deck)    9,450
R11  f67c80c  sign-off         +73.8           0         +12.3 (fast)   2 edges   0 (0 deck)    9,450
R12  c388234  global route     +58.9           0         +10.0 (fast)   0 edges   n/a           9,286
R12  c388234  hold ECO, final  +64.3           0         +13.2 (fast)   n/a       0             9,409
R13  e48037c  sign-off         +69.4           0         +12.8 (fast)   0 edges   0 (0 deck)    9,409
R14  f2246dc  sign-off         +69.4           0         +12.8 (fast)   0 edges   0 (0 deck)    9,409
R15  e7a5d04  leakage ECO      +33.0           0         +12.7 (fast)   n/a       n/a           9,409
R16  e7a5d04  sign-off         +35.6           0         +12.5 (fast)   0 edges   0 (0 deck)    9,409
R17  0571f8a  sign-off         +35.6           0         +12.5 (fast)   0 edges   0 (0 deck)    9,409
R18  300434d  views, stopped   +52.1           0         +12.7 (fast)   0 edges   0             9,551
R18  8bb217f  global route     +55.1           0         +10.0 (fast)   0 edges   n/a           9,546
R18  8bb217f  hold ECO, final  +61.3           0         +12.8 (fast)   n/a       0             9,623
R18  8bb217f  leakage ECO      +33.0           0         +11.5 (fast)   n/a       n/a           9,623
R19  8bb217f  sign-off         +38.1           0         +11.5 (fast)   0 edges   0 (0 deck)    9,623
R20  8bb217f  sign-off, base   +70.6           0         +12.6 (fast)   0 edges   0 (0 deck)    9,623
R21  8bb217f  release, base    +70.6           0         +12.6 (fast)   0 edges   0 (0 deck)    9,623
R22  a3c61c4  sign-off         +38.1           0         +11.5 (fast)   0 edges   0 (0 deck)    9,623
R23  d1e973a  metal-only ECO   +32.6           0         +11.5 (fast)   n/a       0             9,623
R24  eda46a1  sign-off         +38.1           0         +11.5 (fast)   0 edges   0 (0 deck)    9,623
R25  6861dc0  sign-off         +38.1           0         +11.5 (fast)   0 edges   0 (0 deck)    9,623
R26  445fbf5  trial, 800 ps    +18.8           0         +12.6 (fast)   3 edges   0             9,741
R26  445fbf5  timing, 800 ps   +24.1           0         +12.6 (fast)   n/a       n/a           9,741
R27  0156b35  closing ECO      +56.1           0         +12.2 (fast)   1 edge    0             9,485
R27  0156b35  timing, 800 ps   +59.3           0         +12.0 (fast)   n/a       n/a           9,485
R28  0156b35  closing ECO      +50.1, +7.1     0         +12.2 (fast)   n/a       0             9,650, 9,537
R29  454477b  sign-off         +59.3           0         +12.0 (fast)   1 edge    0 (0 deck)    9,485
R30  032db93  release          +59.3           0         +12.0 (fast)   1 edge    0 (0 deck)    9,485
R31  032db93  baseline         +59.3           0         +12.0 (fast)   1 edge    0             9,485
R32  aae114f  closing ECO      +49.2           0         +10.5 (fast)   1 edge    0             9,322
R32  0c3dc22  closing ECO      +53.0           0         +11.0 (fast)   0 edges   0             9,266
R32  6936f83  closing ECO      +34.1           0         +10.3 (fast)   0 edges   0             9,246
R33  2251c19  sign-off         +35.7           0         +12.1 (fast)   5 edges   0             9,247
R34  18bfb92  closing ECO      +57.6           0         +13.0 (fast)   0 edges   0             9,251
R35  5cd8600  leakage, halt    +34.9           0         +12.3 (fast)   0 edges   0             9,251
R36  8da0507  sign-off         +38.0           0         +12.1 (fast)   0 edges   0 (0 deck)    9,251
R37  5e57e28  leakage stage    +35.0           0         +12.3 (fast)   1 edge    0             9,268
R38  69cc511  sign-off         +36.8           0         +11.4 (fast)   1 edge    0 (0 deck)    9,268
R39  38df3dd  sign-off         +35.7           0         +11.8 (fast)   0 edges   0 (0 deck)    9,992
R40  7afcfa0  leakage, halt    +37.7           0         +12.4 (fast)   8 edges   0             10,051
R41  92230f0  leakage stage    +35.0           0         +12.5 (fast)   0 edges   0             9,991
R42  92230f0  sign-off         +36.4           0         +12.3 (fast)   0 edges   0 (0 deck)    9,991
===  =======  ===============  ==============  ========  =============  ========  ============  ===============

2. Records
==========

The records are listed below.

- ``r01_first_synthesis.rst``: cell count and the size parameter.
- ``r02_first_placement.rst``: first placed layout, density and congestion.
- ``r03_first_route.rst``: clock tree, routing and the hold ECO.
- ``r04_first_signoff.rst``: first whole sign-off run.
- ``r05_strict_equivalence.rst``: unknown-value sources removed, equivalence
  with unknowns strict, the byte decoder's mutant survivors.
- ``r06_testbench_32_offsets.rst``: per-bank write-order assertion and the
  whole testbench at 32 offsets.
- ``r07_placement_and_hold.rst``: pick fence, queue padding and the hold
  buffers by purpose.
- ``r08_power_grid.rst``: grid through M7 straps, DRC and IR drop with bump
  pads.
- ``r09_chains_by_gate.rst``: scan chains by clock gate and the overflow
  tries.
- ``r10_closure_signoff.rst``: whole sign-off run after closure, recorded
  figures and buffers by purpose.
- ``r11_release.rst``: release 1.0, ``make signoff`` from a fresh clone and
  the release run.
- ``r12_channels.rst``: the cause of the global-route overflow, the tries,
  and the wider pin channels with a lower placement aim.
- ``r13_recording_signoff.rst``: whole sign-off run on the new layout, which
  recorded its figures.
- ``r14_signoff.rst``: sign-off run from a fresh clone, with the record
  check against R13, and the release run on the same clone.
- ``r15_leakage_eco.rst``: power and cells of release 1.1, the threshold
  swap and its tries, before and after, and what limits recovery.
- ``r16_leakage_signoff.rst``: whole sign-off run of the leakage ECO from a
  fresh clone, which recorded its figures.
- ``r17_record_and_release.rst``: second sign-off run with the record check,
  and the release run, of the leakage ECO.
- ``r18_spare_cells.rst``: spare-cell clusters in the base layout, the first
  try with plain spare flops, the base and both ECOs rebuilt on it,
  distances, cells, timing and leakage.
- ``r19_spare_signoff.rst``: whole sign-off run of the layout with spares
  from a fresh clone, which recorded its figures, and power by purpose.
- ``r20_base_release_record.rst``: the base's sign-off run with its record,
  its release run, and the second run of the leakage ECO with the record
  check.
- ``r23_entry_fill_eco.rst``: release 1.3 rebuilt from the frozen sources,
  the entry fill change as an edit list of spare cells, the chain choice,
  the ECO stage's figures and the equivalence by register map.
- ``r24_metal_signoff.rst``: whole sign-off run of the metal-only ECO from a
  fresh clone, which recorded its figures, before and after, and the record
  run R25 on the release commit.
- ``r26_grade_trial.rst``: release 1.4's RTL synthesized at 800 ps and laid
  out on its floorplan with release 1.4's settings, paths by class, and where
  the decode of the last start bytes sits.
- ``r27_grade_attempt1.rst``: first attempt at the 1.25 GHz grade: SLVT in
  repair, a 40 ps aim and setup repair in the closing ECO.
- ``r28_hold_buffers.rst``: hold buffers by path class on R13, R20, R27 and
  two tries that clocked the fill and F1 registers early.
- ``r29_grade_signoff.rst``: whole sign-off run of the 1.25 GHz grade from a
  fresh clone, which recorded its figures, the three starts before it, the
  equivalence hint, the global-route overflow tries and CI's time.
- ``r30_grade_release.rst``: second sign-off run on the release commit, with
  the record check and the command's release bars.
- ``r31_power_baseline.rst``: release 2.0's closure overhead by cause: hold
  cells by class with area and power, the register groups' clock against
  the port reference, the macros' write data, the SLVT clock gates and the
  spread of one flow run.
- ``r32_power_attempts.rst``: delay cells in hold repair, the global-route
  overflow's cause, LVT clock gates and hold padding in the closing ECO,
  scan order by clock leaf, and the leakage recovery on release 2.0's
  layout.
- ``r33_power_signoff.rst``: whole sign-off run of release 2.1's layout from
  a fresh clone, which recorded its figures, the starts before it and the
  leakage recovery's fixes.
- ``r34_channel_m7.rst``: M7 at full capacity across the pin channels, the
  flow through the closing ECO.
- ``r36_power_signoff_head.rst``: R35, a fresh clone stopped by the leakage
  recovery's own check and its cause, and R36, the whole sign-off run of
  the head from a fresh clone, with the fill registers' target missed and
  R33's figure for it corrected.
- ``r37_fill_port_leaves.rst``: the clock leaves of the fill port registers
  sized up after the tree, the two forms dropped before it, the flow
  through the leakage recovery with the register offsets (R37), and the
  whole sign-off run of that head from a fresh clone (R38).
- ``r39_line_rate.rst``: the write queue's per-bank writes for the line
  rate on moving banks, the cases on the previous design, the working runs
  with and without clock gates on the write ports (R39 to R41), and the
  whole sign-off run from a fresh clone (R42).

3. RTL freeze
=============

The RTL was frozen at commit e24af54, whose RTL equals that of R01. It
changed once since, at commit cff4014, to remove the two unknown-value
sources that kept equivalence from running with unknowns strict (R05). The
outline that 62% utilization of the frozen netlist gives is fixed in the
flow: a die of 149.472 by 222.480 um (33,255 um2) and a core of 145.152 by
218.160 um (31,666 um2), 1.503 times as tall as wide. R12 widened the pin
channels within that core. Later RTL changes need a reason from a report, a
review or a failing test. Release 1.4 changed the function (the entry fill
register, commits d3ceab0 and 57e9b54) and reached the layout by a
metal-only ECO on the release 1.3 layout, whose RTL stays in commit
a3c61c4. From release 2.0 the layout is built from the RTL of the tree
again, at 800 ps.
