=============================================
Run 05: sign-off pass
=============================================

.. sectnum::

Purpose
=======

Run 05 ran the whole sign-off command, with ``--record``, on the layout of
run 04, which the flow rebuilt for commit fca1bb0 without a change (the RTL
differed from run 04's only in its assertions, and synthesis gave the same
netlist). The bench had been regrouped into 11 runs with no reference inside
the block, and the X-check had taken over the watch of the reset levels.
The project's own checks ran on the same layout.

Result
======

The command passed every check that applies::

    PASS  lock, placement, grid, design, macros, size, structure,
          parasitics, electrical, slack, corners, crossings, equiv, lvs,
          coverage, routing, bench, gatesim, drc, power, mutants, ir, rtl,
          exceptions, constrained, clocks, sdc, goals
    N/A   rebuilt, frozen, antenna (no antenna rules in the kit), levels,
          faults, record (figures written to runs/signoff.csv)
    SIGNOFF PASS injection_arbiter: 28 passed

The main figures of the run are listed below.

===================================  =========================================
Figure                               Value
===================================  =========================================
Worst setup slack, func, SS          +61.3 ps (queue head to VC credit counter)
Worst hold slack, FF                 +10.6 ps (``scan_in[11]`` to a scan input)
Static IR drop at the feed points    2.24% VDD (14.1 mV), 2.55% VSS (16.1 mV)
Power at SS, workload                60.8 mW, memories at 2 mW each
Placed cells, without taps           45,036
Synthesized cells                    38,138 (7,749 registers)
Router violations                    0
DRC markers in judged rules          0 (128,227 in rules that stock blocks break)
Line and branch coverage             98.8% and 98.6%
Mutants caught                       26 of 30, and 18 of 20 in control logic
Grants per cycle, workload           1.913
Request to grant, uncontended        9 cycles
===================================  =========================================

The IR drop is that of the grid of run 04 with the M5 straps over the
memories widened to 0.312 um, fed at the 16 VDD and 20 VSS feed points.

==========================================  ===========  ===========
Grid                                        VDD          VSS
==========================================  ===========  ===========
Run 03, feed points between crossings       3.49%        4.03%
Feed points on M6 and M7 crossings          2.54%        2.74%
The same, M5 over the memories 0.312 um     2.24%        2.55%
==========================================  ===========  ===========

The memories have a typical timing view only and no power model, so the
memory paths, the power and the IR drop are estimates.

Mutants
=======

The mutation check caught 26 of 30 mutants over all modules (the bar is 85%)
and 18 of 20 in control logic, and proved one more equivalent. The
survivors are read below.

=====  =====================================================  ===========================================
No.    Mutation                                               Reading
=====  =====================================================  ===========================================
3      ``path_outstanding`` clock-gate enable stuck at 1      power only: the counter's next value holds
                                                              it when no grant or acknowledge comes
7      reset value of the grant age order inverted            only the first order of two sources never
                                                              granted, which the specification leaves free
10     ``pair_picker`` bank rotation bit inverted             only the order of picks between banks,
                                                              which the specification leaves free
17     ``waits_longer[9][14]`` stuck at 1                     visible: source 9 passed over while 14
                                                              waits on a scarce VC; the fairness test
                                                              has no pair 9 and 14
100    score write of source 13 always on                     writes a slot that is scored again before
                                                              it becomes the head
101    one bit of acknowledge queue entry 2's age inverted    changes when an acknowledge takes its bank,
                                                              inside the bounds that the bench checks
=====  =====================================================  ===========================================

Survivors 17 and 101 called for stronger tests, which were added after the
run. The fairness test now judges every window of n grants on the scarce VC
with all 16 sources and with the pair 9 and 14 waiting (commit cf73ec2), and
fails on survivor 17 and on the same bit stuck at 0. The test
``ack_bank_take`` checks the exact cycle in which an acknowledge takes its
bank (commit a1d921e) and fails on survivor 101. Both were shown on
mutated copies of the RTL. The sign-off command's draw in CI on commit
7a4e0bd then caught 28 of 30 and 19 of 20, leaving survivors 3, 10 and 100.

Own checks
==========

Every own check passed on this layout (``make signoff-own``). Their figures
are below.

===================================  ===================================================
Item                                 Result
===================================  ===================================================
Scan shift                           7,745 flops in 12 chains of 645 or 646
X-check                              no control output unknown after reset, reset levels at clock edges
Utilization of the L-shaped core     53.7% placed
M6 and M7 track share                23.5% and 23.0%
SLVT share                           2.0% (892 of 45,036 cells)
Placed instances                     47,873 standard cells with taps, 8 memories
clk tree                             256.3 ps insertion, 48.2 ps skew over 7,658 clock pins
aclk tree                            274.5 ps insertion, 3.5 ps skew over 99 clock pins
Hand-off views                       18 checks, pins equal to the ports in every view
===================================  ===================================================

What this run does not show
===========================

The run used the working build folder, in which each stage had been rebuilt
when its inputs changed. ``make signoff`` was then run in a fresh clone of
commit ca76341 with an empty build folder, beside the lock folder: it
rebuilt the block from synthesis to GDS, gave the same figures and
``SIGNOFF PASS injection_arbiter: 29 passed`` (``record`` now compared with
``runs/signoff.csv``), and every own check passed, in 39 minutes. The
router's own report still lists 226 markers on the ports of the notch
edges, where the sign-off command's checks report none.

Layout
======

The layout is that of run 04 (``images/run04_final.png``).
