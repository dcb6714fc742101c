=============================================
Run 24: release 1.4.1, the repairs
=============================================

.. sectnum::

Purpose
=======

Run 24 lays out release 1.4.1, release 1.4's outline and flow with the
repaired RTL of ``eco/repair.patch``, signs it off as
``injection_arbiter_repair``, and measures the skew window between ``aclk``
and ``clk`` on every released layout with the new per-level check. The
build folder started empty. ``make compact eco2`` and ``make grade`` rebuilt
the earlier releases in 18 and 8 minutes, and their DEFs are byte for byte
those of run 23 (SHA-256 beginning 6660161cb6bf, dca1ff958462, adac0debdfdb,
b66c56bcfed6, a05cbd9ec49f and 2aa5d9a7fd3e for releases 1.0, 1.1, the
grade, 1.3, 1.3.1 and 1.4), with the constraints' corrected comments on
``test_mode``. ``make repaired`` took 6.8 minutes from synthesis to GDS, and
release 1.4.1's DEF and database begin d4521ee79464 and fa5627700050.

.. image:: images/run24_release_1_4_1.png
   :width: 600

The layout of release 1.4.1, drawn by this run.

Defects and tests
=================

The three defects are in the RTL of every release before 1.4.1. The path's
outstanding count was 8 bits and clamped at 255, so grants beyond it were
lost and later acknowledges counted as discards. The AXI slave loaded
address and data at the edge that raised its ready and sent the core a
request without checking the valid at the handshake edge, so a master in
AXI reset could write a register with what lay on the bus. ``req_ready``
was cleared by the synchronized core reset, one edge after the reset took
effect, so one request was taken at that edge and lost.

Each test of the repaired bench was run on ECO 2's RTL, the function of
releases 1.3.1 and 1.4, by ``make repair-bench-before``, and on the
repaired RTL by the sign-off's bench. The first error of each on the RTL
before the repairs::

    ERROR cycle 665: outstanding count, 260 acknowledges of 300 packets on path 5: ACK_DISCARDS reads 5, expected 0
    ERROR cycle 283: read of 0x168 gave 00003a02 resp 0, expected 00000802 resp 0
    ERROR cycle 181: req_ready is ffff after clk edge 2 after rst_n fell, expected low from edge 2
    ERROR cycle 156591: end of test: counter at 0x208 reads 84, expected 0 to 0

==============================  =========================  ===================
Test (run)                      ECO 2's RTL                Repaired RTL
==============================  =========================  ===================
``outstanding_count``           fails, discards 5          passes
``axi_reset_abort``             fails, VC_CREDIT[26] set   passes
``reset_ready``                 fails, ready after e2      passes
``workload``, 3 seeds           fails, discards 84         passes, 1.911
==============================  =========================  ===================

``make repair-bench-before-fault`` runs the same check with the repaired
RTL in place of ECO 2's, and it fails there, as it must.

The sustained workload measures seeds 1, 3 and 13 over 50,000 cycles each
after 1,000 of warm-up, with every check of the reference model on, and the
goal reads the lowest. On the repaired RTL the seeds give 1.912, 1.911 and
1.914 grants per cycle, and the netlist runs print the same figures. On
ECO 2's RTL they give 1.909, 1.908 and 1.910, and the run fails on the
discard count. The bench's twelve runs took 42.5 s together with the test
below, over the 40 s that sign-off advises; the workload alone takes 17.7 s
for 156,653 cycles.

Layout
======

The repaired RTL adds 147 flip-flops (144 upper bits of the 16 counts, two
handshake flags in the slave and the early reset stage) and about 1.8% of
cell area in synthesis. The flow and its settings are release 1.4's, so the outline,
memory row, grid, feed points and pins are the same.

================================  ===========================  ===========================
Figure                            Release 1.4 (run 23)         Release 1.4.1 (run 24)
================================  ===========================  ===========================
Cells without fill and taps       44,269                       45,036
Floorplan check, before fill      66.2%                        67.0% (band 56% to 68%)
Global route overflow             22 edges                     36 edges, one track each
Setup at SS, hold at FF           +44.4 ps, +15.0 ps           +45.0 ps, +14.9 ps
Static IR drop, VDD and VSS       2.27%, 2.58%                 2.32%, 2.63%
Power at the workload, SS         60.794 mW                    62.691 mW
Spares                            456 in 24 clusters           475 in 25 clusters
``clk`` insertion delay, skew     241.2 ps, 75.3 ps            246.4 ps, 52.8 ps
================================  ===========================  ===========================

The worst setup path runs from a request head register to a VC credit
register (``source[4].head_stored[15]`` to ``credit_two[20]``), as in
earlier releases. The power figure comes from the new workload run, three
seeds of 50,000 cycles in place of one window of 2,400, and is not
comparable with release 1.4's. Global routing ends with 36 edges one track
over the reserved capacity at the memories' pin edges, and the detailed
router finishes with no violation.

Sign-off
========

The first full run of ``signoff run signoff/injection_arbiter_repair.toml``
passed 29 checks and failed only the record check, which needs the level's
first row in ``runs/signoff.csv``. Its mutants check caught 26 of 30 over
all modules and 19 of 20 in control logic. Survivors 11, 15 and 100 are
those of earlier releases. Survivors 17 and 18 lay in the new count logic:
a decrement mask bit of path 1, and the saturated value of path 9, which no
legal traffic reaches (a count past 131,071 needs acknowledges that name
another path than the grant).

A straight rise of one path's count to 65,550 and fall to zero did not catch
survivor 17, because its errors at the multiples of 16,384 cancel in pairs.
The test ``outstanding_range`` therefore dips the count below 65,536 and
raises it again before the fall, and probes the path choice on the way. It
fails on survivor 17 and on an increment mask mutant, and passes on the
repaired RTL. Run 5 grows from about 13,200 to 51,000 cycles, and the
twelve runs took 42.5 s together.

The final run, with the new test and ``--record``, wrote the level's row::

    PASS  crossings    5 of 5 items passed, 379 s
            note: listed with a reason, and not verified: other/rst_n, other/rst_n#2
    PASS  frozen       2 of 2 items passed, 302 s
    PASS  bench        16 of 16 items passed, 1180 s
    PASS  gatesim      24 of 24 items passed, 1902 s
    PASS  mutants      2 of 2 items passed, 2079 s
    PASS  ir           2 of 2 items passed, 2182 s
    SIGNOFF PASS injection_arbiter_repair: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The mutants check caught 27 of 30 (90%) and 19 of 20, and survivor 18 is
left. Coverage reached 99.0% of lines and 98.4% of branches.

A first layout in which the early reset came from the synchronizer's first
stage failed the crossings check: "stage 1 of 2 (u_core_reset.first_stage)
must feed one flip-flop of its own clock and nothing else, and feeds
u_core_reset.second_stage, u_request_intake.req_ready[0] ... and 14 more".
The early stage now samples ``rst_n`` beside the first stage, and its
crossing is listed as scheme other with its reason, which sign-off prints
as not verified. The ``reset_ready`` test checks the edge that it gives.

Own checks
==========

Every own check of the level passed (``make signoff-own-repair``): the scan
shift through 7,925 flops in 12 chains of 660 or 661, scan coverage, the
floorplan check's 22 items with the level's band, the targets, the GDS
layers, the clock trees, the spares (475 in 25 clusters, 27.6 um at worst
between centres), the clock crossings, the four-state check, the repairs'
tests on ECO 2's RTL, the repaired floorplan's feed points, the pin order
against release 1.4 and the hand-off views, whose check passed 35 items and
the comparison with release 1.4 8::

    repair-bench-before: every test of a repair failed on the RTL before the repairs
    PASS  pin order: 747 ports by edge, layer and order as in 1.4: 448 on west (M4), 186 on south (M5), 82 on notch_x (M4), 31 on notch_y (M5)
    signoff-own-repair: every own check passed

The own-check lists of the six earlier levels, each now with its clock
crossing check, passed on their rebuilt layouts.

Clock windows
=============

The new check ran on each level's final layout with the level's own
constraints and hold margin (ps).

=========  ==============  ==============  ==============  ==============  ============  ============
Release    Setup at SS,    Setup at SS,    Hold at FF,     Hold at FF,     aclk after    aclk before
           aclk to clk     clk to aclk     aclk to clk     clk to aclk     clk, at most  clk, at most
=========  ==============  ==============  ==============  ==============  ============  ============
1.0        +244.5          +378.6          +36.7           +21.8           9             24
1.1        +231.1          +379.2          +36.6           +21.8           9             24
1.2        +184.0          +265.8          +29.8           +24.6           12            17
1.3        +231.1          +377.9          +36.7           +21.8           9             24
1.3.1      +141.7          +378.2          +37.6           +21.8           9             25
1.4        +192.4          +366.4          +38.3           +18.0           6             26
1.4.1      +218.6          +365.4          +26.8           +29.1           17            14
=========  ==============  ==============  ==============  ==============  ============  ============

Release 1.0's figures equal run 11's. Release 1.4's notes had given it 9 ps
late, which its layout does not hold. The grade's setup slacks were read at
the release's periods in run 16 and are now read at its own. ``make
check-clock-crossings-fault`` widens release 1.0's window by 1 ps on each
side in turn, and the check fails on both.

Not run
=======

The release run of all seven levels in a fresh clone was not made. The
earlier levels' layouts were rebuilt byte for byte and their crossing
checks run, but the sign-off command was not run on them again. The
compact level's frozen ``pin_order`` item was run again and is still open on
its 'tool:' row.
