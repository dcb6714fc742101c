=============================================
Run 17: release 1.2
=============================================

.. sectnum::

Purpose
=======

Run 17 is the release run of release 1.2, the 1 GHz grade: ``make signoff
handoff handoff-check`` in one call, in a fresh clone of commit 0919280 with
an empty build folder, on 8 cores for the layout, 4 for each ECO stage and
4 for each of the three sign-off runs side by side. It took 47
minutes. It rebuilt release 1.0, ECO 1 and the grade from synthesis to GDS
in 8 minutes, ran the whole sign-off command on the three configurations,
every own check on the three layouts, and built and checked the views of
release 1.2 against release 1.1's.

Every database repeated exactly. The DEFs of releases 1.0 and 1.1 are byte
for byte those of run 13 (SHA-256 beginning 6660161cb6bf and dca1ff958462,
databases 67022a87273e and fdf8a3d8f3e7), and the grade's DEF and database
those of run 16 (adac0debdfdb and 5f04a9180859).

.. image:: images/run15_grade_final.png
   :width: 600

The picture is the grade's layout, which this run rebuilt byte for byte.

Sign-off
========

The sign-off command's verdicts and some of their lines::

    SIGNOFF PASS injection_arbiter: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS injection_arbiter_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 124 s
    PASS  slack        36 of 36 items passed, 818 s
    OPEN  bench        15 of 16 items passed, 926 s
    OPEN  coverage     1 of 2 items passed, 1125 s
    PASS  ir           2 of 2 items passed, 1220 s
    OPEN  mutants      0 of 1 items passed, 1372 s
    OPEN  gatesim      22 of 24 items passed, 1729 s
    PASS  clocks       16 of 16 items passed, 1743 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN injection_arbiter_1ghz (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, faults

The four open checks of the grade fail on the run
``+test=resets,reset_edges,late_ack,counter_resets`` only, each with the
simulator's stop on the negative wait of the locked bench, and each stands
in ``tb/pending``. The record check compared the grade's 17 figures with
run 16's, and the frozen check found release 1.1's ports, pins, pin order
and outline unchanged.

Release 1.1 against the grade
=============================

The figures of release 1.1 at 850 MHz and of the grade at 1 GHz are
compared below, from sign-off unless the row names another source.

==========================================  =================  =================
Figure                                      Release 1.1        Grade, 1 GHz
==========================================  =================  =================
Setup at SS, ``func``                       +44.0 ps           +53.7 ps
Setup at TT, ``func``                       +325.6 ps          +258.6 ps
Setup at SS, ``shift``                      +1,072.4 ps        +913.1 ps
Setup at SS, output ports                   +340.7 ps          +268.9 ps
Hold at FF, ``func`` and ``shift``          +14.1 ps           +14.9 ps
Hold at SS, ``func``                        +33.1 ps           +33.5 ps
Port register window, ``clk``, SS           38.5 ps            37.4 ps
IR drop, ``VDD``                            2.25%              2.29%
IR drop, ``VSS``                            2.56%              2.82%
Power at the workload, SS                   60.85 mW           72.05 mW
Cells without fill and taps                 44,026             44,688
RVT, LVT, SLVT                              89.4, 8.8, 1.8%    77.2, 14.6, 8.2%
Clock skew, ``clk`` (own clock report)      93.6 ps            59.4 ps
Global-route overflow, first and repaired   13, 7 edges        36, 30 edges
M6, M7 track share (blocked tracks)         23.5%, 23.0%       23.5%, 27.7%
M6, M7 share (metal area, targets check)    18.0%, 17.7%       18.0%, 20.0%
Scan chains                                 645 to 677 flops   648 to 649 flops
==========================================  =================  =================

Release 1.1's overflow is its release 1.0 build's, since ECO 1 routed only
the nets that it changed.

Worst paths by class
====================

The classes are those of the specification's timing budget, over the 1,125
endpoints that had less than 176 ps of setup slack at SS in release 1.1
(``scripts/slack_by_class.py`` on both sign-off tables, in ps)::

    Class                                          Endpoints   850 MHz  Less cut     1 GHz
    Memory read into the scorer lanes                     95     +44.0    -132.0     +65.0
    Grant loop (heads, credit flags, order)              696     +47.4    -128.6     +53.7
    Grant counters (ECO 1)                                29     +55.5    -120.5    +304.5
    Pair picker into the request slots                   211     +58.4    -117.6     +62.8
    Grant word into outstanding counts                    21     +89.5     -86.5     +79.4
    Request slots into the pair picker                    31     +94.3     -81.7     +72.4
    Configuration read data                                9    +121.2     -54.8    +128.5
    Destination state forwarding and next state           31    +124.4     -51.6     +81.5
    Load table write queue                                 2    +169.2      -6.8    +252.0
    Total                                               1125
    worst setup slack of the grade: +53.7 ps over 16758 endpoints

The worst paths of the grade at SS are listed below.

===============  =========  ===========================================================================
Check            Slack      Path
===============  =========  ===========================================================================
setup, func      +53.7 ps   ``vc_credit[9].threshold[0]`` through the credit check to ``credit_two[9]``
setup, func      +65.0 ps   a load memory's read data to a scorer lane's ``sum_key``
setup, outputs   +268.9 ps  ``req_ready[0]``
hold, func, FF   +14.9 ps   ``req_data[371]`` to its port register
===============  =========  ===========================================================================

Own checks and hand-off
=======================

Every list of own checks passed. The grade's lines were::

    scan shift: PASS 7778 flops in 12 chains, 8442 cycles
    check_floorplan: PASS (22 checks)
    PASS  SLVT share: 8.2% (3663 of 44688 cells, fill and taps left out), at most 28%
    PASS  clk tree: insertion delay 262.3 ps (221.4 to 280.7), skew 59.4 ps over 7691 clock pins (8 memories)
    power-sources-check: the committed feed points are the floorplan's
    xcheck: PASS, no control output unknown after reset, reset levels change at clock edges
    grade-sources-check: PASS  14 RTL files equal release 1.1's
    35 passed, 0 failed
    Release 1.2 against 1.1: build/handoff_1.2/injection_arbiter.lef and build/handoff/injection_arbiter.lef
    PASS  LEF pins: 747 pins compared (747 signal, 0 supply): names, directions, uses and 747 shapes on M4, M5, as in 1.1
    PASS  LEF supply pins: 16 VDD and 20 VSS feed points each on a shape of its own pin and on none of the other, in 1.2 and in 1.1; VDD 41 shapes in 1.2, 29 in 1.1 (M7 widths 0.416, 0.544 um), VSS 41 shapes in 1.2, 29 in 1.1 (M7 widths 0.416, 0.544 um)
    PASS  LEF obstructions: 34 shapes on 17 layers compared, differences by layer: none
    7 passed, 0 failed
    signoff-own-grade: every own check passed
    signoff: no check failed outside the pending lists, and every own check passed; the verdicts are above

Release 1.0's list read as in run 13 (7745 flops, ``clk`` skew 68.1 ps),
and release 1.1's list checked its own views against release 1.0's
(35 passed, and 6 comparisons passed, as in 1.0). The closing ``make
handoff handoff-check`` built nothing new and passed release 1.2's check
again.

First attempt
=============

A first attempt, in a fresh clone of commit 1749b20, built the same three
databases byte for byte, gave the same three verdicts and passed every own
check, in 47 minutes. Its list of release 1.1's own checks, however, called
``make handoff-check`` without a release, and the hand-off's default had
become release 1.2, so that list checked 1.2's views a second time and
never 1.1's. Commit 0919280 names release 1.1 in its list, and this run was
made again from it.

Failed or unchecked
===================

The grade is not signed off. Its sign-off is open on one bench run, which
the locked bench cannot make at 1.000 ns (design review, G11), so the bench,
coverage, mutant and netlist checks have not judged the grade on that run.
The grade's RTL is release 1.1's file for file, whose checks pass at
1.176 ns in this run. ``VSS`` drops 2.82% against the grade's own target of
2.8%, and global routing ends with 30 edges over the reserved capacity. The
three stand in ``tb/pending``. ``make eco1-bench-fault`` and ``make
handoff-check-fault`` ran outside this run (runs 13 and 16).
