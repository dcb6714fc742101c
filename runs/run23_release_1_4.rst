=============================================
Run 23: release 1.4
=============================================

.. sectnum::

Purpose
=======

Run 23 is the release run of release 1.4, the compact outline: ``make
signoff handoff handoff-check`` in one call, in a fresh clone of commit
64d3c1d with an empty build folder, on 8 cores for the layout, 4 for each
repair and spares stage, and 2 for each of the six sign-off runs side by
side, within the machine's 15 cores. It took 107.5 minutes: 22 minutes to
build the six layouts from synthesis to GDS, 71 minutes for the six
sign-off runs, and 15 minutes for the own checks of every level and the
hand-off views. It rebuilt release 1.0, ECO 1, the grade, the spares, ECO 2
and the compact outline, ran the whole sign-off command on the six
configurations and every own check on the six layouts, and built release
1.4's views and checked them against release 1.3.1's.

The earlier releases repeated exactly: their DEFs and databases are byte
for byte those of runs 18 to 20 (SHA-256 beginning 6660161cb6bf,
dca1ff958462, adac0debdfdb, b66c56bcfed6 and a05cbd9ec49f for the DEFs of
releases 1.0, 1.1, the grade, 1.3 and 1.3.1, and 67022a87273e,
fdf8a3d8f3e7, 5f04a9180859, 1595966921b7 and 6eeb0f0fbf11 for their
databases). Release 1.4's DEF and database begin 2aa5d9a7fd3e and
9aed7c3b9eb0, the same as in run 22.

.. image:: images/run23_release_1_4.png
   :width: 600

The layout of release 1.4, drawn by this run.

Sign-off
========

The verdicts of the six configurations::

    SIGNOFF PASS injection_arbiter: 29 passed
    SIGNOFF PASS injection_arbiter_eco1: 30 passed
    SIGNOFF PASS injection_arbiter_1ghz: 30 passed
    SIGNOFF PASS injection_arbiter_spares: 30 passed
    SIGNOFF PASS injection_arbiter_eco2: 30 passed
    SIGNOFF OPEN injection_arbiter_compact (not signed off): 29 passed; open: frozen

Release 1.4's one open item is the frozen table's ``pin_order``, whose row
in ``tb/pending`` begins with 'tool:' (run 22). Its record check passed,
with every figure within 2% of the row of run 22. The figures equal run
22's: setup +44.409 ps at SS, hold +15.047 ps at FF, 2.27% on ``VDD`` at
``load_bank[3]`` and 2.583% on ``VSS`` at ``state_bank[2]``, 60.794 mW at
the workload, and a die area of 17,098.5 um\ :sup:`2`.

Own checks and hand-off
=======================

Every list of own checks passed::

    signoff-own-eco2: every own check passed
    signoff-own-compact: every own check passed
    signoff: no check failed outside the pending lists, and every own check passed

On release 1.4 the scan shift passed through 7,779 flops in 12 chains,
scan coverage held every loaded flop on a chain with the 24 spare flops
exempt, the floorplan check passed its 22 items with the level's band,
the spares check passed its 456 spares in 24 clusters, the pin order
passed on its four edges with 747 pins, and the committed feed points were
the floorplan's. The hand-off check of release 1.4's views passed its 35
items, and the comparison with release 1.3.1 its 8::

    PASS  LEF pins: 747 signal pins by name, direction, use, layer, edge and order as in 1.3.1:
          448 on west (M4), 186 on south (M5), 82 on notch_x (M4), 31 on notch_y (M5)
    PASS  LEF obstructions: 34 shapes on 17 layers, the layers of 1.3.1, each covering the L
          of the DEF outline and nothing outside it

Not run
=======

The hand-off check's fault cases are not part of the release run. They
were run on release 1.4's views in the project's own build, where all
seventeen failed as they must. The floorplan band and feed-point fault
cases run in CI, and the pin-order fault case in the project's build.
