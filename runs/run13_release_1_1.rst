=============================================
Run 13: release 1.1
=============================================

.. sectnum::

Purpose
=======

Run 13 is the release run of release 1.1: ``make signoff handoff
handoff-check`` in one call, in a fresh clone of commit 865d116 with an empty
build folder, on 8 cores for the layout and 4 for each ECO. It took 41
minutes. It rebuilt release 1.0 from synthesis to its ECO stage's GDS in 4
minutes, ran ECO 1 on that database in 81 seconds, ran the whole sign-off command on both
configurations side by side, every own check on both layouts, and built and
checked the views of release 1.1 against release 1.0's. The DEFs of both
releases are byte for byte those of the working build that ran before it.

.. image:: images/run13_final.png
   :width: 600

The picture is ECO 1's layout of this run.

.. image:: images/run13_eco1_cells.png
   :width: 600

The second picture shows the placed cells around the new logic. The
release's cells are grey, the new registers and clock gate red, the copied
cone gates orange, the read data patch blue, the clock buffers purple and
the repair buffers green.

Sign-off
========

The sign-off command's verdicts and some of their lines::

    PASS  slack        36 of 36 items passed, 373 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS injection_arbiter: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  frozen       7 of 7 items passed, 132 s
            note: clock_tree: frozen.except allows 36 changes
    PASS  equiv        6 of 6 items passed, 362 s
    PASS  slack        36 of 36 items passed, 408 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS injection_arbiter_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The frozen check's items, from the report of ``injection_arbiter_eco1``::

    ports - 0 changes
    pins - 0 changes
    pin_order - 0 changes
    outline - 0 changes
    placement - 0 changes
    clock_tree - 0 changes
    listed - 0 frozen.except names that match no change
    cells_added - 230 (at most 524)
    cells_removed - 0 (at most 0)
    cells_moved - 0 (at most 0)
    nets_rerouted - 363 (at most 754)

The own checks of both layouts then passed::

    scan shift: PASS 7778 flops in 12 chains, 8806 cycles
    xcheck: PASS, no control output unknown after reset, reset levels change at clock edges
    check_floorplan: PASS (22 checks)
    PASS  SLVT share: 1.8% (773 of 44026 cells, fill and taps left out), at most 28%
    PASS  clk tree: insertion delay 248.7 ps (205.1 to 298.7), skew 93.6 ps over 7691 clock pins (8 memories)
    signoff-own-eco1: every own check passed
    signoff: both releases and every own check passed

The same list on release 1.0's layout read as in run 11 (``scan shift: PASS
7745 flops``, skew 68.1 ps).

ECO 1 against release 1.0
=========================

The figures of both layouts are compared below, from sign-off unless the
row names another source.

==========================================  =================  =================
Figure                                      Release 1.0        Release 1.1
==========================================  =================  =================
Setup at SS, ``func``                       +43.9 ps           +44.0 ps
Setup at SS, ``shift``                      +1,072.6 ps        +1,072.4 ps
Hold at FF, ``func``                        +14.1 ps           +14.1 ps
Hold at FF, ``shift``                       +14.1 ps           +14.1 ps
IR drop, VDD                                2.25%              2.25%
IR drop, VSS                                2.56%              2.56%
Power at the workload, SS                   60.82 mW           60.85 mW
Clock skew, ``clk`` (own clock report)      68.1 ps            93.6 ps
Cells, placed without taps                  43,796             44,026
Cells added, removed, resized, moved        n/a                230, 0, 0, 0
Nets routed again                           n/a                363
Scan chains                                 645 to 646 flops   645 to 677 flops
Clock skew, ``clk`` (sign-off)              59.4 ps            80.2 ps
ECO stage time, 4 cores                     n/a                81 s
==========================================  =================  =================

The resized count is the sign-off command's, on cells of release 1.0. The
ECO's repair resized 15 of its own new cells, which count as added. The
figures of release 1.0 are run 11's, and this run's rebuild of release 1.0
read the same.

The worst paths through the new logic are listed below.

====================  =========  ===============================================================================
Check                 Slack      Path
====================  =========  ===============================================================================
setup, func, SS       +55.5 ps   ``grant1_valid`` through the count and increment to ``grant_counter[0].value[12]``
setup, func, SS       +121.2 ps  ``index[1]`` through the release's read multiplexer and the new AO21 to
                                 ``config_read_data[8]`` (+179.6 ps in release 1.0)
hold, func, FF        +23.6 ps   ``mask[0].lane[0].bits[7]`` to the scan input of ``grant_counter[0].value[12]``
hold, func, FF        +27.0 ps   the core reset to the D of ``grant_counter[1].value[0]``
hold, func, FF        +24.3 ps   ``config_read_data[5]`` to ``read_data[5]`` on ``aclk`` (+24.2 ps in 1.0)
====================  =========  ===============================================================================

The worst setup path of the block is still the memory read of release 1.0,
so its slack rests on the memory's typical-only view and is an estimate.

Hand-off
========

``make handoff-check`` passed on the views of release 1.1, and its
comparison with release 1.0 found no difference::

    35 passed, 0 failed
    PASS  LEF outline: die 179.820 x 112.320 um (CLASS, FOREIGN, SIZE), L of 2 rectangles (0.000 0.000 179.820 61.830, 0.000 61.830 107.892 112.320), notch 71.928 x 50.490 um, as in 1.0
    PASS  LEF pins: 749 pins compared (747 signal, 2 supply): names, directions, uses and 805 shapes on M4, M5, M7, as in 1.0
    PASS  LEF obstructions: 34 shapes on 17 layers compared, as in 1.0
    PASS  Liberty ss pins: 747 pins, names and directions as in 1.0
    6 passed, 0 failed

First attempt
=============

A first attempt, in a fresh clone of commit 296c7b0, built the same two
databases and gave ``SIGNOFF PASS`` for both configurations. The recipe of
``make signoff`` then stopped before the own checks, because it tailed the
two sign-off logs with ``tail -3``, which several files do not take. Commit
52e0c0c writes ``tail -n 3``. The own checks and the hand-off, run in that
first clone afterwards, passed. Commit 865d116 then added the ECO stage's
sweep of gates left driving nothing, which removed none and left the
layout byte for byte the same, and the release run above was made again
from an empty build folder.

Not checked
===========

The sign-off command judged no fault cases, as for release 1.0, and its
record of ``injection_arbiter_eco1`` was written in the working build before
this run. ``make eco1-bench-fault`` and ``make handoff-check-fault`` were not
part of this run. They ran on the same design in the working build and in
the hand-off's own build, where every case failed as it must.
