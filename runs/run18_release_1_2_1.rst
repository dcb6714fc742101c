=============================================
Run 18: release 1.2.1
=============================================

.. sectnum::

Purpose
=======

Run 18 is the release run of release 1.2.1, the 1 GHz grade signed off:
``make signoff handoff handoff-check`` in one call, in a fresh clone of
commit 5dc4e41 with an empty build folder, on 8 cores for the layout, 4 for
each ECO stage and 4 for each of the three sign-off runs side by side. It
took 51 minutes. It rebuilt release 1.0, ECO 1 and the grade from synthesis
to GDS, ran the whole sign-off command on the three configurations, every
own check on the three layouts, and built release 1.2.1's views and checked
them against release 1.2's.

Release 1.2.1 changes the bench alone: the task that places a reset fall
between clock edges (design review, G11). Every database repeated exactly.
The DEFs and databases of all three configurations are byte for byte those
of run 17 (SHA-256 beginning 6660161cb6bf, dca1ff958462 and adac0debdfdb
for the DEFs of releases 1.0, 1.1 and the grade, 67022a87273e, fdf8a3d8f3e7
and 5f04a9180859 for their databases).

.. image:: images/run18_grade_release.png
   :width: 600

The picture is the grade's layout after its post-route ECO stage, drawn by
this run. It is the layout of runs 15 to 17.

Bench change
============

The task ``fall_before_aclk_edge`` waited half a ``clk`` period less the
offset after the falling ``clk`` edge, so the offset of 0.55 ns gave a wait
of -0.05 ns at 1.000 ns, and the simulator stopped. It now reads the offset
as the fall's distance to the ``aclk`` edge at the release period of
1.176 ns and scales it by period / 1.176, so that each fall keeps its share
of the ``clk`` low phase ("Injection arbiter: specification", section
Verification). At 1.176 ns the factor is exactly 1, so the wait is the same
expression as before. A fall under 1 ps from either end of the low phase
ends the run with an error and ``BENCH FAIL``.

The diff of ``tb/injection_arbiter_tb.sv`` is 17 lines added and 3
removed, all in the task and its comment. The callers, their offsets, the
checks, the run list (12 runs in ECO 1's description), seeds, workload and
bounds are unchanged, and ``eco/eco1.patch`` applies unchanged, with its
last five hunks 14 lines lower.

Release 1.2's bench against release 1.2.1's at 1.176 ns
-------------------------------------------------------

``make reset-falls REVISION=v1.2``, run in the project's checkout on the
bench of commit 2eb3e43 (the bench of this release), built the bench of
release 1.2 and the new one, each with a monitor of the reset pins bound
in, and ran every bench run of releases 1.0 and 1.1 at 1.176 ns. It
compared each run's two logs line for line, leaving out only the
simulator's own report lines (wall time and speed)::

    release 1.0: 11 of 11 runs with equal logs, 39 reset falls in the runs after the change
    release 1.1: 12 of 12 runs with equal logs, 55 reset falls in the runs after the change

Each log holds every reset fall with its simulated time, the grant counts,
the bench figures and the verdict, so every fall lies at the same time as
in release 1.2 and every run behaves as before. This run's figures of
releases 1.0 and 1.1 agree: 1.913 grants per cycle, 9 cycles from request
to grant, and a steady window of 538.6 to 3,361 ns in both, as in run 17.

Before the change was committed, sign-off's own bench check was also run
on both releases with release 1.2's bench and with the new task, and the
logs of all 23 runs were equal apart from the simulator's report lines. The
new task then still had an error message that printed wrongly (below),
which no passing run reaches.

Positions at other periods
--------------------------

The same monitor, on the ECO 1 bench of release 1.2.1, ran
``+test=resets,reset_edges,late_ack,counter_resets`` at four periods. Each
cell gives the fall's distance after the falling ``clk`` edge in ns, the
same for each of the 24 falls of the two tests at that position (18 on
``aresetn``, 6 on ``rst_n``); all four runs passed::

    Position   1.176 ns   1.1 ns    1.000 ns   0.9 ns
    late       0.538      0.503     0.457      0.412
    middle     0.288      0.269     0.245      0.220
    early      0.038      0.036     0.032      0.029

The low phase is 0.588, 0.55, 0.5 and 0.45 ns long, so the late position
lies 0.050, 0.047, 0.043 and 0.038 ns before the ``aclk`` edge. The other
14 falls of the run lie on the falling edge itself (the resets test and the
reset between tests), as before.

A position that cannot be placed
--------------------------------

At 0.9 ns every position can still be placed. Under the rule, the early
position comes within 1 ps of the falling edge below about 0.031 ns, so
``make bench-reset-edge-fault`` runs ``+test=reset_edges`` at 0.03 ns and
must see the bench's error. It did::

    ERROR cycle 312: reset fall 0.550 ns before the aclk edge (at 1.176 ns) cannot be placed at a clk period of 0.030 ns: 0.0140 ns before the edge is under 1 ps from an end of the clk low phase of 0.0150 ns
    reset-edge-fault: the run failed as it must

Its first run failed as well, but printed a garbled message: Verilator
took a format string built by concatenation as a value. The message is now
two formatted strings, and the case checks the whole line. CI runs the case.

Sign-off
========

The sign-off command's verdicts and some of the grade's lines::

    SIGNOFF PASS injection_arbiter: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS injection_arbiter_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 164 s
    PASS  equiv        6 of 6 items passed, 188 s
    PASS  slack        36 of 36 items passed, 492 s
    PASS  ir           2 of 2 items passed, 1252 s
    PASS  clocks       16 of 16 items passed, 1554 s
    PASS  coverage     3 of 3 items passed, 1562 s
    PASS  bench        16 of 16 items passed, 1584 s
    PASS  gatesim      24 of 24 items passed, 1770 s
    PASS  drc          3 of 3 items passed, 1826 s
    PASS  mutants      2 of 2 items passed, 1976 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS injection_arbiter_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults

The grade's pending list holds its two own rows only (global-route overflow
and the own IR target). The four rows of G11 were removed once the run
passed at 1.000 ns, when sign-off's bench check asked for its row's
removal. The record check passed with the grade's 17 recorded figures
equal to run 17's.

The grade at 1.000 ns
=====================

All 12 bench runs pass at 1.000 ns and 2.000 ns, and the netlist runs pass
on the synthesized and the final netlist from three random starts and from
all ones (24 items). The bench's figures are 1.913 grants per cycle, 9
cycles from request to grant and a steady window of 458 to 2,858 ns, as at
1.176 ns in cycles.

Coverage is 98.817% of lines (919 of 930) and 98.658% of branches (294 of
298). The uncovered points are release 1.1's in this run, line for line
(its ``uncovered.txt`` compared with the source folder left out).

``make compare-mutants``, run in the release clone after the release run,
puts the grade's mutant table beside release 1.1's::

    all      release 1.1, 1.176 ns    28 caught, 1 equivalent, 2 survived
    all      grade, 1.000 ns          28 caught, 1 equivalent, 2 survived
    control  release 1.1, 1.176 ns    19 caught, 1 survived
    control  grade, 1.000 ns          19 caught, 1 survived
    51 mutants in both runs, 33 with the same verdict and run; PASS

Every mutant has the same verdict at both periods, so no mutant survives at
1.000 ns that is caught at 1.176 ns and no test was added. In 18 cases the
run named as catching it differs, 14 of them the reset-edge run, which now
runs at 1.000 ns. The three survivors are those of release 1.1: the clock
gate enable of ``path_outstanding`` stuck at 1 (power only, run 05), the
pair picker's bank rotation bit inverted and a score-hit flag stuck at one
(README, open items). ``make compare-mutants-fault`` turns the grade's first
caught mutant into a survivor, and the comparison fails on it.

Figures against run 17
======================

The grade's figures are run 17's: the layout is the same byte for byte,
and only the bench changed. The bench rows are new, because run 17 could
not judge them.

==========================================  ===================  ===================
Figure                                      Run 17 (1.2)         Run 18 (1.2.1)
==========================================  ===================  ===================
Verdict                                     SIGNOFF OPEN         SIGNOFF PASS
Setup at SS, ``func`` and ``shift``         +53.7, +913.1 ps     +53.7, +913.1 ps
Hold at FF                                  +14.9 ps             +14.9 ps
Port register window, ``clk``, SS           37.4 ps              37.4 ps
IR drop at SS, VDD and VSS                  2.29%, 2.82%         2.29%, 2.82%
Power at the workload, SS                   72.05 mW             72.05 mW
Cells without fill and taps                 44,688               44,688
Bench runs at 1.000 ns                      11 of 12             12 of 12
Coverage, lines and branches                open                 98.817%, 98.658%
Mutants, all and control                    open                 93.3%, 95%
Netlist runs                                22 of 24             24 of 24
==========================================  ===================  ===================

Own checks and hand-off
=======================

Every list of own checks passed. The grade's lines were::

    scan shift: PASS 7778 flops in 12 chains, 8442 cycles
    check_floorplan: PASS (22 checks)
    PASS  SLVT share: 8.2% (3663 of 44688 cells, fill and taps left out), at most 28%
    PASS  clk tree: insertion delay 262.3 ps (221.4 to 280.7), skew 59.4 ps over 7691 clock pins (8 memories)
    xcheck: PASS, no control output unknown after reset, reset levels change at clock edges
    grade-sources-check: PASS  14 RTL files equal release 1.1's
    35 passed, 0 failed
    Release 1.2.1 against 1.2: build/handoff_1.2.1/injection_arbiter.lef and build/handoff_1.2/injection_arbiter.lef
    PASS  LEF supply pins: 16 VDD and 20 VSS feed points each on a shape of its own pin and on none of the other, in 1.2.1 and in 1.2; VDD 41 shapes in 1.2.1, 41 in 1.2 (M7 widths 0.416, 0.544 um), VSS 41 shapes in 1.2.1, 41 in 1.2 (M7 widths 0.416, 0.544 um)
    PASS  views equal: 16 files byte for byte as in 1.2
    PASS  reports equal: 6 reports line for line as in 1.2, with the folder names and 2 lines of the tool's run time and memory left out
    9 passed, 0 failed
    signoff-own-grade: every own check passed
    signoff: no check failed outside the pending lists, and every own check passed; the verdicts are above

The grade's list also checked release 1.2's views against release 1.1's
(7 comparisons passed, as in run 17). The closing ``make handoff
handoff-check`` built nothing new and passed release 1.2.1's check again.

Release 1.2.1's views were also compared with release 1.2's views that an
earlier build from the same database left in the project's build folder.
The reports were equal line for line, and 15 of the 16 other views byte
for byte. The GDS differed only in its date records (one library and 286
structure headers, 287 of 7,298,147 records), which the layout tool writes
at each run; every other record was equal.

Failed or unchecked
===================

Nothing failed. ``VSS`` still drops 2.82% against the grade's own target of
2.8%, and global routing ends with 30 edges over the reserved capacity after
repair; both stay in ``tb/pending`` with their figures. These ran outside
the release run, in the project's checkout: ``make reset-falls`` and
``make bench-reset-edge-fault`` (on the bench of commit 2eb3e43, which the
release carries), ``make handoff-check-fault`` for release 1.2.1 (all
seventeen cases failed as they must, on commit 90d5262's scripts) and an
earlier sign-off of the grade on the cached database (SIGNOFF PASS, 30
checks, with the first form of the error message). ``make
eco1-bench-fault`` did not run in this release, whose bench change does not
touch the counters' checks. The three reset-edge positions differ only in
their place between the bench's step and the edge, because every simulation
is zero-delay; how near an edge a real pin may fall is left to static
timing.
