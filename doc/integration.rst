=======================================
Injection arbiter: integration notes
=======================================

.. sectnum::

Block
=====

The injection arbiter is a flat hard macro, ``injection_arbiter``, for the
top of the NIC, which holds one instance. It is an L-shaped block whose
northeast notch (40% of the width, 45% of the height) takes the link layer's
FEC block. Its ports and registers are specified in "Injection arbiter:
interface and registers", and its implementation, with the derivation of
the budgets below, in "Injection arbiter: specification". These notes give
what the top receives and what the top must provide.

The outline is 179.82 x 112.32 um (bounding box), with a notch of 71.928 x
50.49 um at the northeast corner. It was sized from the first synthesis and
is fixed at the RTL freeze.

Hand-off views
==============

The block is delivered as the views below, which ``make handoff`` builds
from the routed database and ``make handoff-check`` holds to the RTL's ports
and the outline. Liberty is written for SS, TT and FF, each in a session of
its own. Timing views rest on the memories' typical-only timing model, and
their figures are estimates.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Content
   * - GDS
     - Layout on M1 to M7. The kit gives the memories no layout, and each
       ``fakeregfile_128x64`` is an empty cell in the GDS.
   * - LEF abstract
     - The L-shaped outline, the signal pins, the ``VDD`` and ``VSS`` pins on
       M7 at the feed points, and obstructions on M1 to M7 over the L. No
       shape of the block lies in the notch.
   * - Liberty
     - One timing model per corner: SS (0.63 V, 100 C) and FF.
   * - Netlist
     - The final netlist, with scan chains and memory instances.
   * - SPEF
     - Parasitics of the routed block. The kit has one RC set.
   * - SDC
     - The block's constraints for each mode, ``func`` and ``shift``, for the
       top's flat timing.
   * - Pin order
     - Each pin with its edge, layer and position, for the top's floorplan.
   * - Routed database
     - The block's final database, from which the views above are written.
   * - Stack script
     - Derives the seven-layer platform from the installed kit, removing only
       the layers and vias above M7, so that the kit's rule decks still apply.
   * - Reports
     - Timing and IR drop reports of the sign-off run.

Placement and stack
===================

The block uses M1 to M7 for its signals and its power grid, and no view holds
a shape on M8, M9 or their vias. The top has no layer above the block and
routes around it and through the notch. The pins are on four edges.

======================================  ==========================================
Edge                                    Ports
======================================  ==========================================
west                                    ``req_*``
notch, vertical edge                    ``grant0_*``, ``grant1_*``
notch, horizontal edge                  ``credit_*``, ``ack_*``
south                                   ``feedback_*``, ``s_axi_*``, ``scan_*``, ``test_mode``, clocks and resets
======================================  ==========================================

Clocks and resets
=================

``clk`` (850 MHz) and ``aclk`` (425 MHz) must come from the same source,
with each rising edge of ``aclk`` aligned with a rising edge of ``clk`` at
the block's pins. The block times the paths between the two as synchronous,
with no synchronizer. Skew between the two pins is seen only in the top's
flat timing. In ``shift`` mode both clocks come from the tester at
100 MHz.

``rst_n`` resets the core and ``aresetn`` the AXI4-Lite slave. Both may be
asserted and released asynchronously, with the clocks running. Each is
sampled by a two-stage synchronizer in its own domain, for assertion as well
as release, so the reset acts two cycles of its clock after the pin changes
and must be held low for at least four cycles. An AXI reset alone leaves the
core running with its configuration.

The top must reset the link layer whenever it asserts ``rst_n``. A core reset
clears all credit and outstanding counts, and the block ignores credit
returns and acknowledges until its sweep ends. The pool sizes must then be
written to match the link layer's buffers before traffic starts.

Resetting the link layer does not recall packets or acknowledges that are
already in the fabric. An acknowledge of a packet granted before the reset
can therefore arrive after the sweep, and would be counted against a newer
packet to the same destination: it would clear that packet's credits and,
for ordered traffic, release the pinned path while the packet is still in
flight (the design review, rows R14 and R20). ``E2E_LIMIT`` resets to zero,
so that the block grants nothing after a core reset, and software must keep
it at zero until the longest lifetime of a packet and its acknowledge in the
fabric has passed since ``rst_n`` was asserted. Late acknowledges then find
counts of zero, and each is counted in ``ACK_DISCARDS`` and has no other
effect.

Ports
=====

All ports except the clocks and resets are registered at the pin inside the
block. The budgets count from the mean clock arrival at the block's
registers. An input budget is the latest arrival at the block's pin, and an
output budget is the time left to the top after the block's pin. The ports
are timed with a minimum delay of 0 ps, and data from the top must not
change before the block's mean clock arrival.

=====================================  ==========  ======  ===========
Ports                                  Direction   Clock   Budget (ps)
=====================================  ==========  ======  ===========
``req_valid``, ``req_data``            in          clk     530
``req_ready``                          out         clk     530
``grant0_*``, ``grant1_*``             out         clk     470
``credit_*``, ``ack_*``                in          clk     590
``feedback_*``                         in          clk     650
``s_axi_*``                            both        aclk    1,180
``scan_en``, ``scan_in``               in          clk     530
``scan_out``                           out         clk     470
all ports in ``shift`` mode            both        10 ns   4,000
=====================================  ==========  ======  ===========

The block's timing assumes that each input, the clocks included, is driven
by ``BUFx2_ASAP7_75t_R`` at the pin and that each output drives 5 fF. The
top must place a driver at least that strong next to each input pin, and
must keep each output's load, wire and receiving pins together, at or below
5 fF, with a buffer next to the pin where the route is longer.

Power
=====

Supply enters the block at its ``VDD`` and ``VSS`` pins on the M7 straps, on
a 30 um grid for each net, with the two nets offset by 15 um. The top must
connect every feed point.

The block holds its static IR drop to 3% of the supply per rail at SS,
measured from its feed points, with 2 mW assumed for each memory and the
cells' power from the workload run. The drop of the top's grid up to the feed
points adds to the block's. The top must budget its share on top of the
block's 3%. Run 05 measured 60.8 mW at SS and a drop of 2.24% on VDD and
2.55% on VSS from the feed points. Both rest on the memories' assumed power
and are estimates.

Scan
====

The block has 12 scan chains of 645 or 646 flops on the ports below, with
two lockup latches. Where a chain passes between ``aclk`` and
``clk`` registers it does so through a lockup latch, and the tester may drive
the two clocks from separate pins in ``shift`` mode.

=================  ===  =====  =================================================
Port               Dir  Width  Use
=================  ===  =====  =================================================
``scan_en``        in   1      shift enable, also the test enable of the clock gates
``test_mode``      in   1      test mode, synchronized resets held off
``scan_in``        in   12     chain inputs
``scan_out``       out  12     chain outputs
=================  ===  =====  =================================================

The top must hold ``scan_en`` and ``test_mode`` low in functional operation.
