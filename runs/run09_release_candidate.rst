=============================================
Run 09: release candidate
=============================================

.. sectnum::

Purpose
=======

Run 09 was the first release run: ``make signoff handoff handoff-check`` in
one call, in a fresh clone of commit b7b66ba with an empty build folder. That
commit holds the notch and scan-pin changes of run 07, the ECO stage with
its guard, and the chain order and port taps of run 08.

Result
======

The block was rebuilt from synthesis to the ECO's GDS, and 28 checks of the
sign-off command passed. The record check failed on one figure, so the
verdict was ``SIGNOFF FAIL`` and make stopped before the own checks and the
hand-off::

    FAIL  record       18 of 19 items passed, 0 s
            fail wire_length_um: 3.0332e+05, recorded as 2.9422e+05 (within 5.88e+03)
    SIGNOFF FAIL injection_arbiter (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The record in ``runs/signoff.csv`` was that of run 05. The chains that run 08
orders along the clock tree run from leaf to leaf, which doubled the wire
between scan flops (11.4 to 22.3 mm), so the total wire grew by 3.1%, past
the 2% that the record allows. Every other recorded figure stayed within its
band. The figures of this run, which the later runs reproduce, are below.

=================================  ===========  ===========
Figure (sign-off)                  Run 05       Run 09
=================================  ===========  ===========
Setup at SS, func                  +61.3 ps     +61.4 ps
Hold at FF, both modes             +10.6 ps     +12.5 ps
Power at the workload              60.78 mW     60.81 mW
IR drop, VDD and VSS               2.24, 2.55%  2.25, 2.56%
Cell area                          6,603 um2    6,507 um2
Placed cells (no taps)             45,036       43,801
Wire length                        294.2 mm     303.3 mm
Clock skew at the registers        48 ps        61 ps
Mutants caught, all and control    26/30 18/20  29/30 19/20
=================================  ===========  ===========

The worst setup path at SS runs from
``u_request_intake.source[13].head_stored[16]`` to
``u_vc_credit_manager.credit_two[8]``, and the worst hold at FF from
``feedback_data[25]`` to ``u_load_table.port_message[25]``. The skew grew
because the port registers are clocked up to 40 ps before the mean, within
the sign-off's 58.8 ps window.

Own checks
==========

The own checks and the hand-off, run afterwards in the same clone, found a
second fault: the clock-tree report failed on 5 clock drivers without
parasitics::

    FAIL  clk tree: 5 clock drivers without parasitics from build/flow/results/asap7_m7/injection_arbiter/eco/6_final.spef clkbuf_4_0__f_clk/Y clkbuf_4_2__f_clk/Y clkbuf_4_5__f_clk/Y

Each drove a clock net with no sink and so no wire: three level-4 buffers
whose leaves the port taps of run 08 had emptied and removed, and two leaves
that timing repair left without sinks. The clock tree stage now removes
buffers that drive nothing, up the tree, after the port taps and again after
timing repair (commit cef8a06). On that layout it removed 3 and 3, and the
clock-tree report passed.

Fix
===

The sign-off command then ran with ``--record`` on the working build of
commit cef8a06, and the new ``runs/signoff.csv`` was committed. Run 10
repeats the release run on that commit.
