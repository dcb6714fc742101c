=============================================
Run 19: release 1.3
=============================================

.. sectnum::

Purpose
=======

Run 19 is the release run of release 1.3, release 1.1 with spare cells:
``make signoff handoff handoff-check`` in one call, in a fresh clone of
commit acd646a with an empty build folder, on 8 cores for the layout, 4 for
each ECO stage and the spares stage, and 3 for each of the four sign-off
runs side by side. It took 87 minutes. It rebuilt release 1.0, ECO 1, the
grade and the spares from synthesis to GDS, ran the whole sign-off command
on the four configurations and every own check on the four layouts, and
built release 1.3's views and checked them against release 1.1's.

Releases 1.0 and 1.1 and the grade repeated exactly: their DEFs and
databases are byte for byte those of run 18 (SHA-256 beginning
6660161cb6bf, dca1ff958462 and adac0debdfdb for the DEFs, 67022a87273e,
fdf8a3d8f3e7 and 5f04a9180859 for the databases). Release 1.3's DEF and
database begin b66c56bcfed6 and 1595966921b7, the same as in the project's
own build.

.. image:: images/run19_spare_map.png
   :width: 600

The picture shows the 31 clusters (green) on release 1.1's cells (grey) and
memories, drawn by ``scripts/spare_map.py`` from this run's DEF. The 15
clusters of the 12.5 um grid lie around the counters, the notch's grant
valid registers and the slave east of the last memory pair.

.. image:: images/run19_release_1_3.png
   :width: 600

The layout of release 1.3, drawn by this run.

Spares stage
============

The stage read release 1.1's routed database, took the fill out, and placed
589 spares, 19 in each of 31 clusters ("Injection arbiter: specification",
section Spare cells), with every release 1.1 cell locked::

    Clusters                         15 at 12.5 um, 16 at 25.0 um
    Cells per cluster                19
    Spare cells                      589
    Farthest cell from its site      4.17 um
    Tie nets routed                  62
    Router violations                0

It then routed the 62 tie nets, placed the fill again and wrote the
database, DEF, netlist, SPEF and GDS with the flow's final steps, in 40 s.

The first sign-off run of the stage failed on one item: the slew at the scan
enable pins of four grant counter registers read 320.05 ps against the
limit of 320 ps at SS. Release 1.1 met it by 0.28 ps on the same net, a
BUFx3 driving 54 scan enables among the counters, and the tie wires of
cluster c20 beside them added the rest. A change in metal could not size
that buffer later, so the stage now sizes it up in place to a BUFx5, into
sites that the fill held. The worst slew is then 277.9 ps, on another net.
That is the one release 1.1 cell whose master changed; none moved and none
was removed.

Sign-off
========

The sign-off command's verdicts, and the spares' lines on placement::

    SIGNOFF PASS injection_arbiter: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS injection_arbiter_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS injection_arbiter_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS injection_arbiter_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults

    PASS  frozen       8 of 8 items passed
          ports, pins, pin_order, outline, placement, logic, clock_tree: 0 changes
          note: logic: frozen.except allows 31 changes
          note: clock_tree: frozen.except allows 31 changes
    PASS  goals        cells_added 589 (at most 589), cells_removed 0, cells_moved 0

The frozen figures are 589 cells added, one resized, none removed or moved,
and 114 nets routed again: the 62 tie nets and 52 release nets that the
router moved beside them. The 31 changes that the ``spare_*`` exception
allows are the spare flip-flops, whose tied clock pins the logic and clock
tree items see as new registers.

The plan asked for the tied spares to be tried early in sign-off's clock
and equivalence checks. The structure, clocks, equivalence, RTL and
crossing checks all passed on the first layout with tied clocks. The
stage's first version skipped the flip-flops' clock pins, which the
structure check found undriven (31 pins), before the ties were completed.

Figures against release 1.1
===========================

The spares add leakage alone, since their inputs are tied and their
outputs open, and they move no release path.

==========================================  ===================  ===================
Figure                                      Release 1.1          Release 1.3
==========================================  ===================  ===================
Setup at SS, ``func``                       +44.031 ps           +44.032 ps
Hold at FF                                  +14.063 ps           +14.063 ps
Power at the workload, SS                   60.8463 mW           60.8475 mW
Leakage, SS                                 1.2170 mW            1.2180 mW
Cell area                                   6,566.2 um2          6,629.5 um2
Wire length                                 307,199 um           307,565 um
IR drop at SS, VDD and VSS                  2.25%, 2.56%         2.25%, 2.56%
Worst slew at SS                            319.7 ps             277.9 ps
==========================================  ===================  ===================

The spares add 1.2 uW at the workload, 1.0 uW of it leakage, and
63.3 um\ :sup:`2` of cells.

Trial mapping of ECO 2
======================

Before release 1.3 was frozen, ``make eco2-trial`` mapped ECO 2's 37 gates
onto this placement without editing it (design review, E4). The gates at
the counters' cuts lie 1.8 to 12.7 um from their spares; the decode,
whose inputs come from the slave's address registers in the fourth pin
channel, and the ``FREEZE`` logic lie 5.2 to 32.6 um away::

    Gates                              37
    Release pins cut                   14
    Clusters drawn on                  10
    Mean distance, gate to spare       17.3 um
    Largest distance, gate to spare    32.6 um

That set the distance budget of the spares' check at 35 um.

Own checks and hand-off
=======================

Every list of own checks passed on the four layouts. Release 1.3's lines::

    scan shift: PASS 7778 flops in 12 chains, 8806 cycles
    scan coverage: PASS, 7778 loaded scan flops on 12 chains, 31 open flops exempt
    xcheck: PASS, no control output unknown after reset, reset levels change at clock edges
    PASS  M6 track share: 23.5% of 1755 tracks (at most 25%)
    PASS  M7 track share: 23.0% of 2810 tracks (at most 30%)
    check_floorplan: PASS (22 checks)
    PASS  SLVT share: 1.7% (773 of 44615 cells, fill and taps left out), at most 28%
    PASS  M8 shapes: 0 on GDS layer 80
    PASS  clk tree: insertion delay 248.7 ps (205.1 to 298.6), skew 93.5 ps over 7691 clock pins (8 memories)
    group              registers  kind          median      p90      max  over
    config_registers         529  xor2            9.13    16.09    31.00  0
    counters                 104  buf_large       4.78     7.94    10.58  0
    grant_arbiter            299  and2           13.55    19.71    23.81  0
    spares: PASS, 589 spares in 31 clusters

Release 1.3's views equal release 1.1's at the pins::

    PASS  LEF outline: die 179.820 x 112.320 um (CLASS, FOREIGN, SIZE), L of 2 rectangles, notch 71.928 x 50.490 um, as in 1.1
    PASS  LEF pins: 749 pins compared (747 signal, 2 supply): names, directions, uses and 805 shapes on M4, M5, M7, as in 1.1
    PASS  LEF obstructions: 34 shapes on 17 layers compared, as in 1.1
    PASS  Liberty ss pins: 747 pins, names and directions as in 1.1

Outside the release run
=======================

These ran in the project's checkout on the same layout:

- ``make check-spares-fault``: the clean synthetic case passed and each of
  six bad cases failed on its own item (a cluster with two AND2 too many, an
  LVT spare, a spare on another cluster's tie, a loaded output, a spare of
  no cluster, a missing cluster over the distance budget).
- ``make scan-coverage-fault``: release 1.1's netlist with one loaded flop
  taken off its chain failed, naming that flop.
- ``make check-base-layers-fault``: release 1.1's GDS against a copy with
  one cell moved by a site failed on 13 layers below M1. Release 1.1 against
  release 1.3 fails as well, on the spares' cells.

Not run, and open
=================

- The IR drop and power figures rest on the memories' typical-only model,
  as in every release.
- The spares check measures distances from cell origins, not centres.
