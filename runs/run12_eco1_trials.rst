==============================================
Run 12: ECO 1 trials on the release database
==============================================

.. sectnum::

Purpose
=======

Run 12 is the first ECO 1 stage (``make eco1``) on the release 1.0
database, with two sign-off slices of ``injection_arbiter_eco1`` in the
working build folder. The design and flow were those of commits 9244aeb
(first trial) and 9925ca8 (second trial). The bench hunks of the patch were
not written yet, so the slices left out the bench, coverage, mutants and
gate-level simulation.

.. image:: images/run12_eco1_cells.png
   :width: 600

The picture shows the placed cells of the second trial around the new
logic. The release's cells are grey, the new registers and clock gate red,
the copied cone gates orange, the read data patch blue, the clock buffers
purple and the repair buffers green.

First trial
===========

The first trial copied the cones, placed and legalized the new cells,
repaired setup and hold before any new net had a wire, and then routed the
touched nets. The stage's own timing after routing read 6.7 ps of setup
short on three counter bits::

    func   setup SS      26.73    -6.65       0.00    -12.16       0      3

The worst path ran from ``grant1_valid`` through the population count and
the 16-bit increment to ``grant_counter[0].value[12]``. The repair had seen
these paths without wires and had resized only one cell. Two more faults
showed. The new clock gate sat beside its enable logic, 12.7 fF from its two
buffers, with a 198 ps slew at its output, because the clock pins were not
connected while the cells were placed. All 33 new scan enables joined one
copy of ``scan_en``, and sign-off's electrical check read 325 ps of slew
there against the Liberty limit of 320 ps. A net and a cell also shared the
name ``eco1_patch_error``, which the netlist reader of sign-off refused.

Second trial
============

The stage now routes the new cells first, extracts, and repairs on the
extracted wires with every release cell marked do-not-touch, setup to 10 ps
and hold to 16 ps. It then legalizes and routes again. The new clock gate is
placed between its two buffers before it joins the nearest leaf of the
``clk`` tree, and nets get names of their own. The stage's report::

    mode   check           1.0    first      1.1        1.0     first       1.1     1.0  first    1.1
    func   setup SS      26.73  -149.02     2.42       0.00  -2972.36      0.00       0     34      0
    func   hold FF       16.06     4.30    16.07       0.00      0.00      0.00       0      3      0
    shift  setup SS    1069.85  1069.58  1069.55       0.00      0.00      0.00       0      0      0
    shift  hold FF       16.06     4.30    16.07       0.00      0.00      0.00       0      3      0

The repair resized 15 new cells and added 11 buffers (10 for hold, one for
slew). The sign-off slice then passed 24 checks, frozen and equivalence
among them::

    PASS  frozen       7 of 7 items passed, 146 s
            note: clock_tree: frozen.except allows 36 changes
    PASS  equiv        6 of 6 items passed, 241 s
    PASS  slack        36 of 36 items passed, 645 s
    PASS  electrical   13 of 13 items passed, 643 s
    PASS  ir           2 of 2 items passed, 1263 s
    ERROR goals        5 of 7 items passed, 0 s

The goals failed only on the two bench figures, which the slice did not
measure. The ECO's own goals passed.

Results
=======

The slice's figures are compared with release 1.0's (run 11) below.

==============================  ==============  ==============
Figure                          Release 1.0     Second trial
==============================  ==============  ==============
Setup at SS, func               +43.9 ps        +44.0 ps
Hold at FF                      +14.1 ps        +14.1 ps
IR drop, worst rail             2.56%           2.56%
Power at the workload           60.82 mW        60.86 mW
Clock skew, ``clk``             59.4 ps         80.2 ps
Cells added                     n/a             230 (at most 524)
Cells removed, moved            n/a             0, 0
Nets routed again               n/a             363 (at most 754)
Stage time, 4 cores             n/a             2.5 min
==============================  ==============  ==============

The worst setup path of the block is still the memory read of release 1.0.
The new counter registers are clocked at 266 to 268 ps at SS, about 33 ps
later than the release's counters, whose clock gate sits one leaf over. The
specification's plan had expected a few picoseconds. The skew that sign-off
reports grew by the same amount, and its clock check still passed. The
worst counter path, to ``grant_counter[0].value[12]``, reads +55.5 ps in
sign-off against +2.4 ps in the stage's own view. Most of the difference is
in the cell and wire delays of the data path, so the stage's extraction
reads these paths slower than sign-off's, and its 10 ps setup guard is
conservative here.

Not checked
===========

The slices left out the bench, coverage, mutants, gate-level simulation,
the faults and the record. The project's own checks were not run on these
layouts, except the scan shift, which passed through all 12 chains with 7778
flops.
