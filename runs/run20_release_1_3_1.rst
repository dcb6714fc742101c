=============================================
Run 20: release 1.3.1
=============================================

.. sectnum::

Purpose
=======

Run 20 is the release run of release 1.3.1, ECO 2 made in metal alone on
release 1.3: ``make signoff handoff handoff-check`` in one call, in a fresh
clone of commit 51b952d with an empty build folder, on 8 cores for the
layout, 4 for each ECO stage and 3 for each of the five sign-off runs side
by side. It took 87 minutes. Commit 51b952d sits on a side branch off
release 1.3's candidate work; its design, bench, flow and configuration
files are those of the landed commit ec169af, which adds it on top of
release 1.3's documents. A first release run, from the commit before it,
stopped on ECO 2's synthesized netlist, which ``make signoff`` did not yet
build for sign-off's equivalence check; that commit adds it. The run rebuilt
releases 1.0, 1.1 and 1.3, the grade and ECO 2 from synthesis to GDS, ran
the whole sign-off command on the five configurations, every own check on
the five layouts, and built release 1.3.1's views and checked them against
release 1.3's.

Every earlier layout repeated exactly: the DEFs and databases of releases
1.0 and 1.1 and the grade are run 18's, and release 1.3's are run 19's
(b66c56bcfed6 and 1595966921b7). Release 1.3.1's DEF and database begin
a05cbd9ec49f and 6eeb0f0fbf11, the same as in the project's own build.

.. image:: images/run20_eco2_map.png
   :width: 600

The picture shows ECO 2's wires (blue), the 37 spares that it took (red),
the spares left (green) and release 1.3's cells (grey), drawn by
``scripts/spare_map.py`` from this run's DEF.

Change
======

``eco/eco2.patch`` changes release 1.1's patched RTL, bench and reference
model ("Injection arbiter: specification", section ECO 2). The RTL gains
``counter_freeze`` on ``clk``, loaded under an enable from a combinational
decode of 0x218, the event registers of counters 0 to 3 take no event
under ``FREEZE``, the grant counters' clock-gate enable lets only a reset or
a clear through, and a clear under ``FREEZE`` loads zero. The bench's new
tests are ``counter_control``, ``freeze_counters``, ``freeze_edges`` and
``freeze_clear`` in the registers run, ``freeze_resets`` in the resets run
and ``freeze_saturation`` in the saturation run, so the run count stays at
12. ECO 1's check of an unlisted address moved from 0x218 and 0x21C to
0x21C and 0x220, since 0x218 now answers OKAY; every word from 0x21C to
0x3FC is still read and must answer SLVERR.

ECO stage
=========

The stage maps 37 gates onto release 1.3's spares and cuts 14 release pins.
It adds, removes, moves and resizes no cell, and it stops if any of those
changed. It routed 82 nets again with no router violation, in about a
minute on four cores. The spares used are below by cluster, with each
gate's distance to its spare in um.

=======  =====  ================================================  ===========
Cluster  Gates  Kinds                                             Distance
=======  =====  ================================================  ===========
c14      1      AND2                                              8.7
c17      5      AND2 (3), OR2, BUFx4                              5.2 to 25.9
c18      3      AND2 (3)                                          3.1 to 4.3
c20      7      AND2 (3), OR2, INVx1, AO22, flip-flop             1.8 to 27.7
c21      1      AND2                                              26.2
c22      7      AND2 (3), NAND2, AOI22, OAI22, INVx1              7.5 to 32.6
c23      1      OR2                                               12.7
c24      6      NAND2, NOR2, AND2, AOI22, OAI22, INVx1            19.3 to 22.9
c25      4      AND2 (2), OAI22, INVx1                            26.8 to 29.9
c29      2      NAND2, AOI22                                      29.9 to 31.3
=======  =====  ================================================  ===========

Three AOI22 and three OAI22 serve as NAND2 and NOR2 with their inputs
doubled. ``FREEZE`` is ``spare_c20_flop_0``, clocked from
``clknet_leaf_244_clk``, a leaf reached from the ``clk`` port through
buffers alone, and spliced into chain 9 after
``u_destination_state.lane_result[1].path_stored[3]``. Its clock arrives
0.5 ps before the range of its nine neighbours on the leaf at SS (``make
eco2-clock``). Hold on its scan input is +19.0 ps at FF in sign-off, so
no spare buffer was needed there.

Timing
======

The slack through each cut pin, before (release 1.1's layout, which
release 1.3 keeps there) and after, with sign-off's extraction (``make
eco2-cut-slack``), in ps:

====================================  ==========  ===========  ========  ==========
Cut pin                               Setup 1.1   Setup 1.3.1  Hold 1.1  Hold 1.3.1
====================================  ==========  ===========  ========  ==========
``counter_events[0]`` D               285.5       243.4        85.0      83.9
``counter_events[2]`` D               954.2       800.5        27.8      43.9
``counter_events[3]`` D               969.8       801.5        21.3      36.9
``counter_events[4]`` D               899.9       800.6        31.3      50.2
``counter_events[6]`` D               825.7       794.8        57.3      70.5
``counter_events[7]`` D               855.5       797.7        54.0      73.4
``grant_counter_gate`` enable         325.9       202.3        102.9     114.2
grant counters' reset term (5 pins)   652.0       124.6        27.0      45.4
``config_read_data[0]`` D             132.2       99.0         83.5      73.5
``config_error`` D                    582.7       228.0        73.4      86.8
====================================  ==========  ===========  ========  ==========

No spare gate sits on an increment or saturation path (design review, E1).
The grant counters' worst increment path reads +52.9 ps at SS, against
+55.5 ps in release 1.1 and +54.5 ps in release 1.3, because new wires
pass beside it. The block's worst paths are release 1.1's:

==========================================  ===========  ===========  ===========
Figure (sign-off)                           Release 1.1  Release 1.3  1.3.1
==========================================  ===========  ===========  ===========
Setup at SS, memory read path               +44.031 ps   +44.032 ps   +43.959 ps
Hold at FF                                  +14.063 ps   +14.063 ps   +14.071 ps
``FREEZE`` input, setup at SS               n/a          n/a          +188.7 ps
Grant counter increment, setup at SS        +55.5 ps     +54.5 ps     +52.9 ps
Power at the workload, SS                   60.846 mW    60.848 mW    60.849 mW
==========================================  ===========  ===========  ===========

The decode of 0x218 was first built in six levels; with the address
arriving from ``aclk`` through the slave's multiplexer, the ``FREEZE``
input missed by 6.9 ps at SS in the flow's own timing. In four levels, with
the strobe and both data terms formed ahead of the select, it has +188.7 ps
in sign-off.

Sign-off
========

The sign-off command's verdicts, and ECO 2's own lines::

    SIGNOFF PASS injection_arbiter: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS injection_arbiter_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS injection_arbiter_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS injection_arbiter_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults

    PASS  frozen       7 of 7 items passed, 241 s
          base_layers, ports, pins, pin_order, outline, clock_tree: 0 changes
    PASS  equiv        6 of 6 items passed, 1251 s
          7785 of 7785 registers' next states proved equal to the synthesised netlist
    PASS  bench        16 of 16 items passed, 1842 s
    PASS  rtl          6 of 6 items passed, 1950 s
    PASS  gatesim      24 of 24 items passed, 3087 s
    PASS  mutants      2 of 2 items passed, 3348 s
    PASS  goals        8 of 8 items passed
          cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0 (at most 0), nets_rerouted 124 (at most 160)
    PASS  record       19 of 19 items passed
    SIGNOFF PASS injection_arbiter_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

ECO 2's frozen table keeps base layers, ports, pins, pin order, outline and
clock tree against release 1.3's final DEF, with the ``FREEZE`` flip-flop
excepted as the one new clock sink. The figures are no cell added,
removed, moved or resized, and 124 nets routed again against a limit of
160. Equivalence with the synthesized patched RTL and the RTL check pass,
with the spare flip-flop matched to ``counter_freeze`` (design review, E3).

Sign-off's mutants drew none of their 51 mutants in the patch's lines
(93.3% and 95% caught, the three survivors of release 1.1). The patch's own
mutants are the six cases of ``make eco2-bench-fault``, which ran in the
project's checkout on this bench and RTL: a clear under ``FREEZE`` that loads
its cycle's grants, ``FREEZE`` that stops only the grant counters, written
without its strobe, kept through a core reset, read back inverted, and
SLVERR at 0x218. Each failed the bench on a counter or ``FREEZE`` check.

Own checks and hand-off
=======================

Every list of own checks passed on the five layouts. ECO 2's lines::

    scan shift: PASS 7779 flops in 12 chains, 8819 cycles
    scan coverage: PASS, 7779 loaded scan flops on 12 chains, 30 open flops exempt
    xcheck: PASS, no control output unknown after reset, reset levels change at clock edges
    check_floorplan: PASS (22 checks)
    PASS  SLVT share: 1.7% (773 of 44615 cells, fill and taps left out), at most 28%
    PASS  M8 shapes: 0 on GDS layer 80
    PASS  clk tree: insertion delay 248.7 ps (205.1 to 298.7), skew 93.6 ps over 7692 clock pins (8 memories)
    leaf skew: spare_c20_flop_0 on clknet_leaf_244_clk at 237.1 ps, its 9 neighbours 237.6 to 238.0 ps, SS
    leaf skew: PASS, 0.5 ps outside its neighbours' range (at most 5)
    spares: PASS, 589 spares in 31 clusters
    base layers: PASS, 36 layers below M1 match, 32 s

The layers below M1 of releases 1.3 and 1.3.1 are equal, so the change is
in metal alone. The scan coverage check finds ``FREEZE`` on its chain, and
the 30 unused spare flip-flops exempt; ``make scan-coverage-fault`` fails
on a netlist with one loaded flop taken off its chain (design review,
E5). Release 1.3.1's views equal release 1.3's at the pins::

    PASS  LEF outline: die 179.820 x 112.320 um (CLASS, FOREIGN, SIZE), L of 2 rectangles, notch 71.928 x 50.490 um, as in 1.3
    PASS  LEF pins: 749 pins compared (747 signal, 2 supply): names, directions, uses and 805 shapes on M4, M5, M7, as in 1.3
    PASS  LEF obstructions: 34 shapes on 17 layers compared, as in 1.3
    PASS  Liberty ss pins: 747 pins, names and directions as in 1.3

Not run, and open
=================

- The bench's exact set and clear edges are checked for the grant counters
  and ``CREDIT_DISCARDS``. For ``FEEDBACK_DROPS``, ``ACK_DISCARDS`` and
  ``E2E_RETRIES``, whose event timing the interface specification bounds
  only within windows, the bench checks that they hold under ``FREEZE``,
  read 0 after a clear under ``FREEZE`` and count again afterwards.
- The interface specification does not say in which cycle a discarded
  credit return raises its event. The bench's model takes the cycle that
  ends three edges after the return is sampled, as the RTL behaves; that
  timing was read from the RTL, not from the specification.
- Not tested: a write to ``COUNTER_CONTROL`` cut by the AXI reset, a core
  reset with a ``FREEZE`` write in flight, and unaligned addresses such as
  0x219.
- After ECO 2 the nearest spares to the slave are used, so a register of
  the configuration access path can be up to 40.6 um from a free OAI22. The
  spares' check reports the distances after an ECO with no budget.
