=============================================
Run 15: 1 GHz grade, trials
=============================================

.. sectnum::

Purpose
=======

Run 15 built the 1 GHz grade from release 1.1's sources (``rtl/`` with
``eco/eco1.patch``) with its own constraints, flow settings and grid, to
global routing first and then through the post-route ECO stage, and judged
each layout with the sign-off command. The grade has no RTL patch. Each
layout was built by ``make grade-eco`` in a build folder of its own, on 4
cores for placement and 8 for the tree and routing, and took 4 to 5
minutes.

.. image:: images/run15_grade_final.png
   :width: 600

The picture is the grade's layout after its ECO stage, from the last trial
(grid with 0.696 um memory straps, commit d42d4fd), which is also the layout
of run 16.

Layouts
=======

The trials differ as follows. The first ran at commit 4306cbe. The others ran
on the working tree of commit fceb3f5 with the grid file named, each a copy
of ``flow/pdn_1ghz.tcl`` as committed in d42d4fd with the memory strap
width below.

=====  =================================================================
Trial  Layout
=====  =================================================================
1      Released grid, scan pins where the stitch puts them
2      Seven M7 straps per net and feed pitch, memory M5 straps 0.504 um,
       scan pins back at release 1.1's places
3      As 2 with memory M5 straps 0.312 um, to global routing only
4      As 2 with memory M5 straps 0.696 um (committed)
5      As 2 with memory M5 straps 0.792 um
=====  =================================================================

Timing and threshold voltage
============================

Synthesis at 1 GHz mapped 21% of the cells to LVT (13.5% at 850 MHz) and
estimated the clock met with 3 ps to spare. The layout tool read +5.6 ps of
setup at SS after placement and +17.2 ps at global routing on trial 1, and
the ECO stage repaired only hold. No class needed restructuring, so no RTL
patch was written and the grade's RTL stays release 1.1's file for file.

Sign-off's per-endpoint table groups the 1,125 endpoints that had less than
176 ps in release 1.1 into the classes of the specification's timing budget
(``scripts/slack_by_class.py``). Every class closes at 1 GHz on trial 4::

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

The grant counters gain most, because synthesis maps them with the rest of
the logic instead of the ECO's copied cones. The cell mix moved from 89.4%
RVT, 8.8% LVT and 1.8% SLVT in release 1.1 to 77.2%, 14.6% and 8.2%
(34,511, 6,514 and 3,663 of 44,688 cells, without fill and taps). The plan
estimated 68%, 23% and 9%.

The layout tool read trial 4's worst path at +30.3 ps, and sign-off at
+53.7 ps. ``make timing-correlation`` on that layout gives +53.755 ps in
the layout tool on sign-off's extraction with each input timed alone, and
+53.743 ps in sign-off's timer, so the gap is the one that run 14 traced.

IR drop and the grid
====================

On the released grid the ``VSS`` drop at 1 GHz failed, as the plan
predicted. The drops and the global router's edges over the reserved
capacity (first pass, after timing repair) are listed below. Power is
sign-off's at SS on the workload.

=====  ========  ========  ========  ==========  ===============
Trial  ``VDD``   ``VSS``   Power     Setup SS    Overflow
=====  ========  ========  ========  ==========  ===============
1      2.65%     3.03%     72.11 mW  +42.3 ps    26, 17
2      2.44%     2.89%     72.12 mW  +44.1 ps    30, 31
3      n/a       n/a       n/a       n/a         33, 20
4      2.29%     2.82%     72.05 mW  +53.7 ps    36, 30
5      2.22%     2.78%     72.00 mW  +37.7 ps    63, 58
=====  ========  ========  ========  ==========  ===============

The worst drops sit on memories: ``VSS`` at ``state_bank[2]`` (117.76,
18.72) and ``VDD`` at ``load_bank[3]`` (128.312, 19.104) in every trial, so
the memory straps carry what the M7 straps leave. Each step of memory strap
width lowers the drop and costs global-route edges at the load memories'
pin edges (x = 98 to 99 um and 128 to 132 um, y below 16 um), where the
read data climbs from the M4 pins through M5 to M6, the only horizontal
layer over a memory. 0.792 um meets the grade's own target of 2.8% but
doubles the overflow. 0.696 um is committed: it reads 2.82% on ``VSS``,
0.02% over the own target and 0.18% under the limit, with half the
overflow edges.

Global-route overflow
=====================

The grade aims at no overflow. Release 1.1 ends with 13 and 7 edges. Three
changes were tried:

* The released reserve of 15% on M6 lowered to 5% over the memories by
  ``set_global_routing_region_adjustment``, on trial 3. The layout tool
  took the region as a further reduction (M6 resources 259,179 against
  267,835 without it) and ended with 641 edges. The change was dropped.
* Memory straps of 0.312 um (trial 3): 20 edges after repair, against 30 at
  0.696 um, but the ``VSS`` drop is then above trial 2's 2.89%.
* Memory straps of 0.792 um (trial 5): 58 edges.

Every edge is one track over the reserved capacity, with free tracks, and
the detailed router finished with no violation on every routed trial. The
overflow stays open in the grade's pending list, with 30 edges after repair
as its figure.

Other findings
==============

Trial 1 failed sign-off's frozen check on 14 scan pins and on the pin order
of ``s_axi_arvalid`` and ``scan_out[11]``. The scan stitch moves each scan
pin to the south-edge track nearest its chain's end, so the grade's
placement moved them. ``flow/scan_pins_1ghz.tcl`` now puts every scan pin
back at release 1.1's place after the stitch, and trial 2 on passed the
frozen check.

Trial 1 also failed sign-off's bench, coverage, mutant and netlist checks
on one run, ``+test=resets,reset_edges,late_ack,counter_resets``. The
locked bench drops a reset pin 0.55 ns before an ``aclk`` edge by waiting
half a period less 0.55 ns after a ``clk`` falling edge, which is -0.05 ns
at 1.000 ns, and the simulator stops::

    test resets passed
    test reset_edges seed 1
    %Error: .../verilated_timing.cpp:76: %Error: Encountered process that should've been resumed at an earlier simulation time. Missed a time slot?

The project's own bench runner shows the same on the grade's sources:
``resets`` and ``late_ack`` pass at 1.000 ns, ``reset_edges`` and
``counter_resets`` stop at 1.000 ns and pass at 1.1 ns and 1.176 ns. The
bench is locked, so the four checks stand in the grade's pending list
(design review row G11).

Not checked
===========

Trial 3 was not signed off. Hold at FF was +14.8 to +15.1 ps in
every trial that was signed off. The trials ran with other runs on the
machine, so their times are only a guide.
