=====================================
Injection arbiter: table of runs
=====================================

.. sectnum::

Runs
====

Each run below was made from the commit named in its record. Slack figures
are in ps at the SS corner with 5% derates, 35 ps setup uncertainty, scan
flops and clock gates, and rest on the typical-only memory view derated by
10%, so they are estimates until sign-off extracts the routed layout. A dash
means that the stage was not reached.

The table lists every run that decided something.

===  ======================  ======  ====  ===  =====  ========  ===  ===========  =========
Run  Stage reached           Cells   WNS   TNS  Hold   Overflow  DRC  Area (um2)   Record
===  ======================  ======  ====  ===  =====  ========  ===  ===========  =========
01   detailed placement      41,735  +110  0    n/a    0.10 gp   n/a  15,925 core  `Run 01`_
02   routed, sign-off        42,711  +34   0    +5.8   48 gr     0    15,925 core  `Run 02`_
03   routed, full sign-off   42,819  +80   0    +10.5  35 gr     0    15,939 core  `Run 03`_
04   routed, full sign-off   45,036  +61   0    +10.6  24 gr     0    15,939 core  `Run 04`_
05   sign-off pass           45,036  +61   0    +10.6  24 gr     0    15,939 core  `Run 05`_
06   ECO, sign-off slice     46,361  +61   0    +12.1  n/a       0    15,939 core  `Run 06`_
07   sign-off pass           45,639  +48   0    +13.4  14 gr     0    15,939 core  `Run 07`_
08   routed, sign-off slice  43,727  +61   0    +11.3  24 gr     n/a  15,939 core  `Run 08`_
09   full sign-off, record   43,801  +61   0    +12.5  24 gr     0    15,939 core  `Run 09`_
10   full sign-off, routing  43,707  +48   0    +15.0  10 gr     1    15,939 core  `Run 10`_
11   release, sign-off pass  43,796  +44   0    +14.1  13 gr     0    15,939 core  `Run 11`_
12   ECO 1, sign-off slice   44,026  +44   0    +14.1  n/a       0    15,939 core  `Run 12`_
13   release 1.1, both pass  44,026  +44   0    +14.1  13 gr     0    15,939 core  `Run 13`_
14   timing correlation      44,026  +44   0    n/a    n/a       n/a  15,939 core  `Run 14`_
15   1 GHz trials, slices    44,688  +54   0    +14.9  36 gr     0    15,939 core  `Run 15`_
16   1 GHz, sign-off open    44,688  +54   0    +14.9  36 gr     0    15,939 core  `Run 16`_
17   release 1.2, open       44,688  +54   0    +14.9  36 gr     0    15,939 core  `Run 17`_
18   release 1.2.1, pass     44,688  +54   0    +14.9  36 gr     0    15,939 core  `Run 18`_
19   release 1.3, pass       44,615  +44   0    +14.1  n/a       0    15,939 core  `Run 19`_
20   release 1.3.1, pass     44,615  +44   0    +14.1  n/a       0    15,939 core  `Run 20`_
21   compact trial, routing  43,533  +10   0    n/a    22 gr     n/a  13,443 core  `Run 21`_
22   compact, sign-off open  44,269  +44   0    +15.0  22 gr     0    13,443 core  `Run 22`_
23   release 1.4, open       44,269  +44   0    +15.0  22 gr     0    13,443 core  `Run 23`_
24   release 1.4.1, pass     45,036  +45   0    +14.9  36 gr     0    13,443 core  `Run 24`_
===  ======================  ======  ====  ===  =====  ========  ===  ===========  =========

Cells is the placed instance count, with taps and tie cells (run 01 with the
eight memories, runs 02 to 05, 07 and 09 to 11 as the sign-off command
counts them, without taps, run 06 from the flow's final cell report, also
without taps, and run 08 counted from its netlist by
``scripts/hold_buffers.py``). WNS and hold of
runs 02 to 11 are the sign-off command's, with extracted parasitics, at SS
for setup and FF for hold, in both modes.
Overflow is the placer's final density overflow (gp) or the global router's
edges over the reserved capacity (gr), all with free tracks, after its first
pass. DRC is the router's checker as sign-off runs it. The detailed router's
own report, which the column does not count, held 226 markers on the notch
pins in runs 05 and 06, and none from run 07 on. Hold is not judged before the clock
trees are built. Run 06 routed only the nets that its ECO changed, so it has
no overflow figure, and neither have runs 12 and 13 for ECO 1, which routed
only the nets that it changed (run 13's figure is its release 1.0 build).
Runs 12 and 13 count cells as sign-off does on ECO 1's layout. Run 14
timed release 1.1's layout again and built none. Runs 15 to 18 are the
1 GHz grade at its own period, with cells counted without fill and taps,
and run 15's row gives its committed trial. Runs 19 and 20 are release
1.3, with 589 spares, and release 1.3.1, ECO 2 on it in metal alone; their
cells are counted without fill and taps, the spares and the tie cells
included, and their stages route only the nets they touch. Runs 21 to 23
are the compact outline (release 1.4), and run 24 the same outline with the
repaired RTL (release 1.4.1). Run 21's WNS is the placed figure and its
cells the placed count with taps, and runs 22 to 24 count their cells
without fill and taps, their spares and tie cells included. Their
overflow is the global router's final figure, as for release 1.1's build.

.. _Run 01: run01_trial_placement.rst
.. _Run 02: run02_first_route.rst
.. _Run 03: run03_signoff.rst
.. _Run 04: run04_review_fixes.rst
.. _Run 05: run05_signoff.rst
.. _Run 06: run06_eco.rst
.. _Run 07: run07_notch_overflow.rst
.. _Run 08: run08_hold_by_class.rst
.. _Run 09: run09_release_candidate.rst
.. _Run 10: run10_release_candidate.rst
.. _Run 11: run11_release.rst
.. _Run 12: run12_eco1_trials.rst
.. _Run 13: run13_release_1_1.rst
.. _Run 14: run14_correlation.rst
.. _Run 15: run15_grade_trials.rst
.. _Run 16: run16_grade_signoff.rst
.. _Run 17: run17_release_1_2.rst
.. _Run 18: run18_release_1_2_1.rst
.. _Run 19: run19_release_1_3.rst
.. _Run 20: run20_release_1_3_1.rst
.. _Run 21: run21_compact_trial.rst
.. _Run 22: run22_compact_signoff.rst
.. _Run 23: run23_release_1_4.rst
.. _Run 24: run24_release_1_4_1.rst
