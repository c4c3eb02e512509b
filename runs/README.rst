=================
Phyllite-LPD runs
=================

Each run that decided something is listed below with the commit whose
sources it used, and has a short record beside this file. Slack is the
flow's own, at the slow corner with 5% derates and the specification's
uncertainty (hold at the fast corner where marked). R03's figures after
routing come from extracted parasitics. R04's figures are the sign-off
command's own.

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
===  =======  ===============  ==============  ========  =============  ========  ============  ===============

2. Records
==========

The records are listed below.

- ``r01_first_synthesis.rst``: cell count and the size parameter.
- ``r02_first_placement.rst``: first placed layout, density and congestion.
- ``r03_first_route.rst``: clock tree, routing and the hold ECO.
- ``r04_first_signoff.rst``: first whole sign-off run.

3. RTL freeze
=============

The RTL is frozen at commit e24af54, whose RTL equals that of R01. The
outline that 62% utilization of the frozen netlist gives is fixed in the
flow: a die of 149.472 by 222.480 um (33,255 um2) and a core of 145.152 by
218.160 um (31,666 um2), 1.503 times as tall as wide. Later RTL changes need
a reason from a report, a review or a failing test.
