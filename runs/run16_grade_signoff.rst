=============================================
Run 16: 1 GHz grade, sign-off
=============================================

.. sectnum::

Purpose
=======

Run 16 built the 1 GHz grade with ``make grade`` at commit d42d4fd, from
synthesis to the post-route ECO stage's GDS in 4 minutes 44 seconds, and ran
the whole sign-off command on ``injection_arbiter_1ghz`` with ``--record``,
every own check of the grade (``make signoff-own-grade``), the hand-off
fault cases of release 1.2 and the timing correlation report. Its layout is
byte for byte that of run 15's trial 4, and its picture is run 15's.

Sign-off
========

The sign-off command gave ``SIGNOFF OPEN``. Every check passed but four,
and those four fail on one bench run only, which stands in the grade's
pending list (design review row G11)::

    PASS  frozen       4 of 4 items passed, 144 s
    PASS  slack        36 of 36 items passed, 661 s
    PASS  clocks       16 of 16 items passed, 1889 s
    PASS  ir           2 of 2 items passed, 1507 s
    OPEN  bench        15 of 16 items passed, 1106 s
    OPEN  coverage     1 of 2 items passed, 954 s
    OPEN  mutants      0 of 1 items passed, 1682 s
    OPEN  gatesim      22 of 24 items passed, 1750 s
    SIGNOFF OPEN injection_arbiter_1ghz (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, faults, record

The frozen check held release 1.1's ports, pins, pin order and outline with
no change. The figures are listed below.

==========================================  ======================================
Figure                                      Run 16
==========================================  ======================================
Setup at SS, ``func``                       +53.7 ps, ``vc_credit[9].threshold[0]`` to ``credit_two[9]``
Setup at SS, ``shift``                      +913.1 ps, ``aresetn`` to its synchronizer
Setup at SS, outputs                        +268.9 ps, ``req_ready[0]``
Hold at FF, both modes                      +14.9 ps, ``req_data[371]`` to its port register
Port register window, ``clk`` at SS         37.4 ps (at most 50 ps)
IR drop, ``VDD`` and ``VSS``                2.29%, 2.82%
Power at the workload, SS                   72.05 mW
Cells without fill and taps                 44,688 (77.2% RVT, 14.6% LVT, 8.2% SLVT)
Global-route overflow                       36 edges, 30 after repair
Scan chains                                 12, 648 to 649 flops
Clock skew, ``clk`` (own clock report)      59.4 ps, insertion 262.3 ps
==========================================  ======================================

The worst setup slack of each class of the specification's timing budget is
the same as in run 15's trial 4, +53.7 ps for the grant loop and +65.0 ps
for the memory read.

Own checks
==========

``make signoff-own-grade`` passed every check::

    scan shift: PASS 7778 flops in 12 chains, 8442 cycles
    check_floorplan: PASS (22 checks)
    PASS  M7 track share: 27.7% of 2810 tracks (at most 30%)
    PASS  SLVT share: 8.2% (3663 of 44688 cells, fill and taps left out), at most 28%
    PASS  clk tree: insertion delay 262.3 ps (221.4 to 280.7), skew 59.4 ps over 7691 clock pins (8 memories)
    xcheck: PASS, no control output unknown after reset, reset levels change at clock edges
    grade-sources-check: PASS  14 RTL files equal release 1.1's
    PASS  LEF supply pins: 16 VDD and 20 VSS feed points each on a shape of its own pin and on none of the other, in 1.2 and in 1.1; VDD 41 shapes in 1.2, 29 in 1.1 (M7 widths 0.416, 0.544 um), VSS 41 shapes in 1.2, 29 in 1.1 (M7 widths 0.416, 0.544 um)
    signoff-own-grade: every own check passed

The hand-off check passed its 35 items on release 1.2's views and its 7
comparisons with release 1.1's, and ``make handoff-check-fault
HANDOFF_RELEASE=1.2`` ended with "all fifteen cases failed as they must",
after the pattern of the moved ``ack_valid`` case was fitted to a one-pin
message (commit f944884).

Clock skew
==========

Release 1.0's clock report read 68.1 ps of ``clk`` skew and release 1.1's
93.6 ps, after ECO 1 hung the counters' clock gate one level lower. The
grade builds its tree from the patched netlist, with the counters' gate
placed like every other, and reads 59.4 ps. Sign-off's port register
window at SS is 37.4 ps against 38.5 ps in release 1.1.

Timing correlation
==================

``make timing-correlation`` on the grade's layout gives the worst path at
+30.253 ps in the layout tool on its own extraction, +53.755 ps on sign-off's
extraction with each gate input timed alone, and +53.743 ps in sign-off's
timer. The grade's flow therefore repaired with 23.5 ps of margin on its
worst path that sign-off does not need. The ECO stage repaired hold only
(140 buffers inserted and 213 cells resized), since no path was under the
setup margin in its view.

Not checked
===========

The four open checks cannot judge the grade until the bench can run at
1.000 ns. The grade's RTL is release 1.1's file for file, whose mutants and
coverage pass in release 1.1's sign-off at 1.176 ns. Hold was not traced
between the tools. The run shared the machine with other runs, so its
times are only a guide.
