=============================================
Run 11: release 1.0
=============================================

.. sectnum::

Purpose
=======

Run 11 is the release run of release 1.0: ``make signoff handoff
handoff-check`` in one call, in a fresh clone of commit 633708a with an empty
build folder, on 8 cores for the layout and 4 for the ECO. It rebuilt the block from synthesis to the ECO
stage's GDS in 23 minutes, ran the whole sign-off command and every own
check, and built and checked the hand-off views.

.. image:: images/run11_final.png
   :width: 600

The picture is the ECO stage's layout of this run.

Sign-off
========

The sign-off command's verdict and some of its lines::

    PASS  slack        36 of 36 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS injection_arbiter: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The worst paths that it reports are listed below.

================  ===========  ==================================================================================================
Check             Slack        Path
================  ===========  ==================================================================================================
setup, func, SS   +43.9 ps     ``load_bank[1]`` memory ``rdata_out[55]`` to ``u_path_scorer.lane[0].sum_key[151]``
setup, shift, SS  +1,072.6 ps  ``rst_n`` to ``u_core_reset.first_stage``
hold, func, FF    +14.1 ps     ``u_destination_state.sweeping`` to the SI of ``u_config_registers.vc_credit[5].threshold[1]``
hold, shift, FF   +14.1 ps     the same path
================  ===========  ==================================================================================================

The worst setup path starts at a memory, so its slack rests on the memory's
typical-only view and is an estimate. The own checks then passed::

    scan shift: PASS 7745 flops in 12 chains, 8403 cycles
    xcheck: PASS, no control output unknown after reset, reset levels change at clock edges
    check_floorplan: PASS (22 checks)
    PASS  clk tree: insertion delay 248.4 ps (205.1 to 273.2), skew 68.1 ps over 7658 clock pins (8 memories)
    signoff-own: every own check passed

Hand-off
========

``make handoff-check`` passed its 35 checks on the 22 views. Some of its
lines::

    PASS  SDC func slack: as with constraints/func.sdc: setup at SS +26.728 ps over 16691 endpoints, inputs +284.108, outputs +286.755 (11.479 below); hold at FF +16.065 ps over 16689 endpoints, inputs +16.238, outputs +19.652 (14.482 below)
    PASS  IR VDD: worst drop 13.66 mV (2.17% of 0.63 V) at 76.4, 74.8 um, 16 feed points
    PASS  pin order: 747 ports at their LEF pins: 82 notch_x, 31 notch_y, 186 south, 448 west
    35 passed, 0 failed

The hand-off's slacks come from the layout tool's timer and extraction, and
read lower than sign-off's.

Before and after
================

The closure work between run 05 and this run changed the figures below.
Hold buffers and cells of run 05's layout were counted on the same design
rebuilt at commit d25f7d3, before the ECO stage and the hold work, with
``scripts/hold_buffers.py``.

====================================  ======================  ============
Figure                                Before (run 05) Run 11
====================================  ======================  ============
Setup at SS, func (sign-off)          +61.3 ps                +43.9 ps
Hold at FF (sign-off)                 +10.6 ps                +14.1 ps
IR drop, VDD and VSS                  2.24%, 2.55%            2.25%, 2.56%
Power at the workload                 60.8 mW                 60.8 mW
Placed cells without taps (sign-off)  45,036                  43,796
Hold buffers                          3,332                   2,115
Hold buffers on scan shift paths      1,147                   88
Hold buffers on input-port paths      1,512                   1,214
Router markers (its own report)       226                     0
Global route, edges over capacity     24 / 15                 13 / 7
Clock skew at the registers, clk      48 ps                   68 ps
Mutants caught, all and control       26/30, 18/20            29/30, 19/20
====================================  ======================  ============

Global-route overflow is given after the first pass and after the timing
repair. Setup at SS dropped with the placement of the hold work and now ends
at a memory's read data. The clock skew grew because the port registers are
clocked up to 40 ps before the mean, inside the sign-off's 58.8 ps window.

The ECO stage of this run found 10 hold endpoints under 12 ps in each mode
(+9.65 ps at worst, in its own timing), inserted 201 buffers and resized 283
cells, routed 974 nets again with no router marker, and left +16.06 ps in its
own timing. ``make report-clock-crossings`` in the same clone gave the paths
between ``clk`` and ``aclk``: +244.5 ps of setup at SS and +36.7 ps of hold at
FF from ``aclk`` to ``clk``, +378.6 ps and +21.8 ps the other way.

What this run does not show
===========================

Global routing still ends over the reserved capacity (run 07). The memory
paths, the power and the IR drop rest on the memory's placeholder model and
are estimates. CI does not run the hand-off targets; it ran on the release
commit separately.
