=============================================
Run 22: compact outline, first full layout
=============================================

.. sectnum::

Purpose
=======

Run 22 is the first full layout of the compact outline (release 1.4) and
its sign-off: ``make compact`` from synthesis to the final GDS on the
floorplan of run 21, then ``signoff run
signoff/injection_arbiter_compact.toml`` on 6 cores and the level's own
checks. The flow took 4 minutes 44 seconds on 4 cores for placement, 8 for
the tree and routing and 4 for the repair and spares stages, and the
sign-off run 23 minutes. The files are those of commit 825de1d, whose
layout files equal those of commit dbe829b.

.. image:: images/run22_compact_final.png
   :width: 600

The final layout of the compact outline, drawn by the run.

Layout
======

The detailed router ended with no violation on the layout of run 21's
floorplan, with its 22 one-track overflow edges of global route. Timing
before the post-route repair, in the router's extraction, was +23.3 ps of
setup at SS and +5.1 ps of hold at FF, with 5 hold endpoints under the
12 ps margin. The repair stage took every hold endpoint under its own
16 ps (the margin plus the guard against sign-off's extraction) and ended
with none::

    Slack (ps) before the ECO and after its routing, with extracted parasitics
                      worst slack        TNS                  under margin
    func   setup SS      23.32    23.32       0.00      0.00       0      0
    func   hold FF        5.09    16.08       0.00      0.00       5      0
    setup                  func           0         0         0
    hold                   func         125       152         0

It inserted 125 hold buffers and resized 152 cells for 277 endpoints, and
routed 564 nets again with no router violation. No setup repair was
needed. The spares stage then took the repair's fill out and placed 456
spares in 24 clusters, 12 on the 12.5 um grid and 12 on the 25 um grid,
two of them in the fourth pin channel, which holds the slave's address
registers::

    Clusters                         12 at 12.5 um, 12 at 25.0 um
    Spare cells                      456
    Farthest cell from its site      3.88 um
    Tie nets routed                  48
    Router violations                0

.. image:: images/run22_spare_map.png
   :width: 600

The spares (green) on the compact layout, drawn by ``scripts/spare_map.py``.

Sign-off
========

The sign-off run passed 28 checks and failed two: ``record``, since the
level had no row in ``runs/signoff.csv`` yet, and the frozen table's
``pin_order`` item::

    FAIL  frozen       1 of 2 items passed
        fail pin_order: 3 changes: ack_dest[5] (was top edge after ack_dest[4],
        is right edge after ack_count[3]), ack_dest[6] (was top edge after
        ack_dest[5], is right edge after ack_dest[5]), ack_dest[7] (was right
        edge after ack_count[3], is right edge after ack_dest[6])
    PASS  ir           2 of 2 items passed
    SIGNOFF FAIL injection_arbiter_compact (not signed off): 28 passed;
        failed: frozen, record

The 31 pins of the notch's lower edge lie on that edge in both layouts, in
the same order. The item puts each pin on the side of the bounding box
nearest to it: in release 1.3.1 the top side is nearer up to x = 129.2 um
and the right side beyond, which splits the edge after ``ack_dest[6]``; in
the smaller outline the split falls at x = 119.2 um, after ``ack_dest[4]``.
Every pin keeps its edge, layer and place in the order, so the item cannot
judge an L-shaped die whose outline changes. It stands in
``tb/pending`` with a reason that begins with 'tool:', and the own
check ``make check-pin-order``, which puts each pin on the die edge that it
lies on, stands in for it: the four edges hold 448, 186, 82 and 31 pins in
release 1.3.1's order and layers. The hand-off check compares the views
the same way. The pin positions were not moved to suit the item.

The figures against release 1.3.1's sign-off (run 20's configuration,
from the project's own build of it) are below.

==========================================  ==================  ==================
Figure                                      Release 1.3.1       Compact
==========================================  ==================  ==================
Die area (bounding box)                     20,197.4 um2        17,098.5 um2
Setup at SS, worst                          +43.96 ps           +44.41 ps
Hold at FF, worst                           +14.07 ps           +15.05 ps
Static IR drop, VDD                         2.25%               2.27%
Static IR drop, VSS                         2.56%               2.58%
Power at the workload, SS                   60.849 mW           60.794 mW
Cell area                                   6,629.5 um2         6,573.0 um2
Wire length                                 308,513 um          290,773 um
Mutants caught, all and control             93.3%, 95%          93.3%, 95%
==========================================  ==================  ==================

The worst setup path runs from the pair picker's ``pick_dest[0]`` into the
request slots (``source[7].candidate_stored[3]``), and the worst hold path
is a scan shift between two request slots of source 1. The worst VDD drop
lies at ``load_bank[3]`` (14.3 mV) and the worst VSS drop at
``state_bank[2]`` (16.3 mV), the same memories as in release 1.3.1, each
0.02 point higher, as the specification's estimate gave (section Compact
outline, Power grid and IR drop).

Budgets re-placed
=================

The worst setup slack at SS of the endpoints that were within 150 ps in
release 1.3.1, by class of path, from ``scripts/slack_by_class.py`` on the
two sign-off tables, is below.

============================================  =============  ========
Class                                         Release 1.3.1  Compact
============================================  =============  ========
Memory read into the scorer lanes             +44.0          +70.0
Grant loop (heads, credit flags, order)       +47.4          +46.2
Grant counters (ECO 1)                        +52.9          +217.3
Pair picker into the request slots            +58.4          +44.4
Grant word into outstanding counts            +89.5          +91.1
Request slots into the pair picker            +94.3          +160.3
Configuration read data                       +99.0          +210.4
Destination state forwarding and next state   +123.6         +139.1
============================================  =============  ========

The grant loop keeps its margin within 1.2 ps, and the memory read path
gains 26 ps because the scorer lanes sit closer to the row. The grant
counters, a change after routing in release 1.1, are placed with the rest
here.

Own checks
==========

Every own check of the level passed on this layout::

    scan shift: PASS 7779 flops in 12 chains, 8442 cycles
    scan coverage: PASS, 7779 loaded scan flops on 12 chains, 24 open flops exempt
    check_floorplan: PASS (22 checks)   utilization 66.2%, limits 56 to 68%
    PASS  SLVT share: 3.9% (1716 of 44269 cells, fill and taps left out), at most 28%
    PASS  clk tree: insertion delay 241.2 ps (192.6 to 267.9), skew 75.3 ps over 7692 clock pins (8 memories)
    PASS  aclk tree: insertion delay 257.0 ps (255.3 to 258.7), skew 3.4 ps over 99 clock pins (0 memories)
    spares: PASS, 456 spares in 24 clusters   worst 26.30 um (vc_credit[8].dedicated[2] to inv_large)
    pin order: PASS (4 edges, 747 pins)
    xcheck: PASS, no control output unknown after reset

``FREEZE`` (``u_config_registers.counter_freeze``) is position 304 of chain
9, whose 648 flops lie within the chains' 648 to 649. The GDS holds no shape
above M7, and the committed feed points are the floorplan's. The
floorplan check reads 66.2% before the final fill, 1.8 points under the
band's top: the repair's buffers and the spares added 2.6 points to the
placed 63.6%.

Open
====

The sign-off verdict of the level is OPEN while the pin-order row stands.
The global-route overflow of run 21 stays, although the detailed router
ends with no violation.
