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

This edition describes release 1.1. The figures of sections 2 to 6 are those
of release 1.0 in run 11, and section 9 gives release 1.1's where they
differ. Section 10 describes release 1.2, the block's 1 GHz grade, and
section 11 release 1.2.1, the same grade signed off. Section 12 describes
release 1.3, release 1.1 with spare cells, which replaces release 1.1 at
850 MHz, and section 13 release 1.3.1, which adds ``COUNTER_CONTROL`` in
metal alone.

Hand-off views
==============

The block is delivered as the views below, which
``make handoff HANDOFF_RELEASE=1.1`` builds into ``build/handoff`` from the
routed database of ECO 1, and which
``make handoff-check HANDOFF_RELEASE=1.1`` holds to the RTL's ports, the
outline, the feed points of the sign-off configuration and the project's
constraints. Release 1.0's views are built from the ECO stage's database
into ``build/handoff_1.0`` with ``make handoff HANDOFF_RELEASE=1.0``, and
checked with ``make handoff-check HANDOFF_RELEASE=1.0``. Without
``HANDOFF_RELEASE``, both targets build and check the newest release, and
``HANDOFF_RELEASE`` names any earlier one (1.2, 1.2.1, 1.3 or 1.3.1).
Every file name except the stack script's begins with ``injection_arbiter``. The timing views and reports rest
on the memories' typical-only timing model, and their figures are estimates.

.. list-table::
   :header-rows: 1
   :widths: 16 26 58

   * - View
     - File
     - Content
   * - Routed database
     - ``.odb``
     - The release's routed database (ECO 1's for release 1.1), from which
       every other view is written.
   * - GDS
     - ``.gds``
     - Layout on M1 to M7. The kit gives the memories no layout, and each
       ``fakeregfile_128x64`` is an empty cell in the GDS.
   * - LEF abstract
     - ``.lef``
     - The L-shaped outline, the signal pins, the ``VDD`` and ``VSS`` pins,
       and obstructions on M1 to M7 over the L. No shape of the block lies in
       the notch. The supply pins are the M7 straps themselves, on which every
       feed point lies, so that the top's router can drop its vias at a feed
       point or anywhere else along the strap.
   * - Liberty
     - ``_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - One timing model per corner: SS (0.63 V, 100 C), TT (0.70 V, 25 C) and
       FF (0.77 V, 0 C), each written in a session with that corner alone.
   * - Netlist
     - ``.v``
     - The final netlist, with scan chains and memory instances.
   * - SPEF
     - ``_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - Parasitics of the routed block under each corner's name. The kit has
       one RC set, so the three files hold the same extraction.
   * - SDC
     - ``_func.sdc``, ``_shift.sdc``
     - The block's constraints for each mode in standard SDC, for the top's
       flat timing (section 2.1).
   * - Pin order
     - ``_pin_order.csv``
     - Each pin with its edge, layer and position, for the top's floorplan.
   * - Stack script
     - ``derive_stack.py``
     - Derives the seven-layer platform from the installed kit, removing only
       the layers and vias above M7, so that the kit's rule decks still apply.
   * - Timing reports
     - ``_func_setup_ss.rpt``, ``_func_hold_ff.rpt``,
       ``_shift_setup_ss.rpt``, ``_shift_hold_ff.rpt``
     - Setup at SS and hold at FF for each mode, each timed in a session with
       that corner alone, its SPEF and the project's constraints. Each report
       gives the worst slack, WNS, TNS, the number of endpoints and of
       violating endpoints, then the worst endpoints and paths of each path
       group.
   * - IR drop reports
     - ``_ir_VDD.rpt``, ``_ir_VDD.png``, ``_ir_VSS.rpt``, ``_ir_VSS.png``
     - Static drop of each rail at SS in mode ``func``, from the router's own
       power-grid analysis with the feed points of the sign-off configuration
       as sources: the worst drop, its location and a picture of the drop map
       (section 6).

The reports describe the block as handed off. Sign-off judges timing and IR
drop, with its own extraction and workload, and its figures govern.

Hand-off constraints
--------------------

The project's constraints count each port budget from the mean clock
arrival at the block's registers, through a helper of the sign-off command
that the top's tools do not have. The hand-off SDC of a mode is therefore
written from the routed database after the project's constraints are read,
with each port delay as a plain number on its clock. An input delay is the
budget plus the clock arrival at the helper's reference register, and an
output delay is the budget less that arrival. Max delays take the arrival at
SS and min delays that at FF, the late or early arrival as the timer reads it
for each, so the numbers count from the clock edge at the block's clock pin
and hold for setup at SS and hold at FF.

``make handoff-check`` reads each file in a fresh session of the timer with
the hand-off netlist, SPEF and cell libraries, then the project's constraints
in the same session. It requires standard SDC alone, no command that matches
nothing, no unconstrained port or endpoint beyond those that the project's
constraints leave in the same way (``rst_n`` and ``aresetn``, timed by their
maximum delay, and the reset synchronizers' first stages, timed for setup
only), and the same worst slack. The table below gives the worst slack that it
read in run 11 (commit 633708a), in ps, over all endpoints and over the paths
to output ports.

=====  ============  ==========  ===========  =================  ==================
Mode   Check         Hand-off    Project      Outputs, hand-off  Outputs, project
=====  ============  ==========  ===========  =================  ==================
func   setup at SS   +26.728     +26.728      +286.755           +298.234
func   hold at FF    +16.065     +16.065      +19.652            +34.134
shift  setup at SS   +1069.850   +1069.850    +5621.236          +5632.715
shift  hold at FF    +16.065     +16.065      +19.652            +34.134
=====  ============  ==========  ===========  =================  ==================

These slacks come from the layout tool's timer and extraction, and sign-off,
with its own extraction, reads the block's worst setup and hold differently.
"Injection arbiter: release notes", section 2, gives its figures.
The worst slack, and the worst slack of the paths from input ports, read the
same with both.
Paths to output ports read 11.5 ps worse for setup and 14.5 ps worse for
hold with the hand-off SDC. With the project's constraints an output's check is
clocked through the reference register's clock path, and the timer credits
the pessimism on the clock path that it shares with the launching register.
A plain number has no clock path to share, so the hand-off SDC is
pessimistic on output paths by that credit, and the check fails an output
path that reads better with it. At other
corners the numbers keep the SS and FF arrivals, so there the hand-off SDC
does not read as the project's constraints do.

Placement and stack
===================

The block uses M1 to M7 for its signals and its power grid, and no view holds
a shape on M8, M9 or their vias. The top has no layer above the block and
routes around it and through the notch. No cell, wire or via of the block
lies in the notch. The abstract's obstructions cover the L on M1 to M7 up to
its edges, so the top's shapes in the notch keep the kit's spacing from the
notch edges, apart from the wires that join the notch pins. The pins are on
four edges, in the positions of the pin order file. The scan pins stand
where the chains start and end, so their positions follow the placement of
the release.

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
with no synchronizer, and takes the two rising edges as coincident at its
pins. A rising edge of ``aclk`` that reaches the block after the matching
edge of ``clk`` takes hold slack from the paths from ``clk`` to ``aclk`` and
setup slack from the paths the other way. One that arrives before takes hold
slack from the paths from ``aclk`` to ``clk`` and setup slack from those from
``clk`` to ``aclk``. Each bound of the window below is the hold slack that it
takes less the block's 12 ps hold margin, rounded down to whole ps, and every
setup slack stays positive within it. The top must deliver ``aclk`` within
the window of the release that it integrates.

The worst paths between the two clocks of each release are listed below in
ps, with the window that they leave. Each level's own checks measure them on
its final layout (``make check-clock-crossings`` for release 1.0, and the
targets ``-eco1``, ``-grade``, ``-spares``, ``-eco2``, ``-compact`` and
``-repair``), and
fail when the layout does not hold the window given here. The 1 GHz grade is
timed at its own periods.

=========  ==============  ==============  ==============  ==============  ============  ============
Release    Setup at SS,    Setup at SS,    Hold at FF,     Hold at FF,     aclk after    aclk before
           aclk to clk     clk to aclk     aclk to clk     clk to aclk     clk, at most  clk, at most
=========  ==============  ==============  ==============  ==============  ============  ============
1.0        +244.5          +378.6          +36.7           +21.8           9             24
1.1        +231.1          +379.2          +36.6           +21.8           9             24
1.2        +184.0          +265.8          +29.8           +24.6           12            17
1.3        +231.1          +377.9          +36.7           +21.8           9             24
1.3.1      +141.7          +378.2          +37.6           +21.8           9             25
1.4        +192.4          +366.4          +38.3           +18.0           6             26
1.4.1      +218.6          +365.4          +26.8           +29.1           17            14
=========  ==============  ==============  ==============  ==============  ============  ============

Release 1.2.1 is release 1.2's layout. In ``shift`` mode both clocks come
from the tester at 100 MHz.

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
measured from its feed points, with the cells' power from the workload run
and each memory's power as the estimates section below gives it. The drop of
the top's grid up to the feed points adds to the block's, so the top must
budget its share on top of the block's 3%. Run 11 measured 60.8 mW at SS and
a drop of 2.25% (14.1 mV) on ``VDD`` and 2.56% (16.1 mV) on ``VSS`` from the
feed points, both worst at the memory row. Both rest on the memories' model
and are estimates.

The hand-off's IR drop reports come from the router's own analysis at the
same feed points, with cell power from the timer's default switching
activity in place of the workload's and 2 mW for each memory in place of its
Liberty power. In run 11 they read 55.5 mW, a worst drop of 13.7 mV (2.17%)
on ``VDD`` at (76.4, 74.8) um and of 12.3 mV (1.95%) on ``VSS`` at
(70.8, 76.7) um. They show where the drop lies, and sign-off's figures above
give its size.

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

Estimates
=========

The memory's timing and power come from the kit's placeholder model. Its
Liberty view is typical only and stands in for every corner with a 10%
derate. Sign-off takes each memory's power from that view (4.7 mW at the
workload) and adds 2 mW, as the specification's limits give, so the eight
memories count 53.7 mW. The figures below rest on that model and are
estimates:

- the timing of every path to or from a memory, in the Liberty views, the
  timing reports and sign-off
- the power at the workload, of which the memories take 53.7 mW
- the IR drop of each rail, in sign-off and in the hand-off's reports

Changes in release 1.1
======================

Release 1.1 is release 1.0's block with ECO 1, a functional ECO made on the
routed release 1.0 database. It adds the two counters below to the AXI4-Lite
register map, as "Injection arbiter: interface and registers", section 5.1,
specifies them.

The new registers are listed below.

========  ===================  ====  =====  =============================================
Address   Name                 Type  Reset  Fields
========  ===================  ====  =====  =============================================
0x210     ``GRANTS``           CNT   0      [15:0] grants on both grant buses
0x214     ``NONMIN_GRANTS``    CNT   0      [15:0] grants whose ``nonmin`` bit is set
========  ===================  ====  =====  =============================================

Nothing else changes for the top. ``make handoff-check`` holds release 1.1's
views to the patched RTL, the outline and the feed points as it holds
release 1.0's, and then compares the abstract and the Liberty views with
release 1.0's. It found no difference in any of the items below.

==================  ==================================================================================
Item                Compared with release 1.0
==================  ==================================================================================
Outline             die of 179.820 x 112.320 um, the L as two rectangles, notch of 71.928 x 50.490 um
Pins                749 LEF pins (747 signal pins, ``VDD`` and ``VSS``) by name, direction, use and
                    their 805 shapes on M4, M5 and M7
Obstructions        34 LEF shapes on 17 layers
Liberty pins        747 pins by name and direction at SS, TT and FF
==================  ==================================================================================

The ports of the netlist, Liberty views and SPEF equal the 747 port bits of
the patched RTL, and the pin order file is release 1.0's, with every port on
its LEF pin. The supply pins are the same M7 straps, with every feed point on
them. Both modes' hand-off SDC define ``clk`` and ``aclk`` with the same
ports, periods and uncertainties as release 1.0's. Their port delays carry
the clock arrival at the reference register (section 2.1), which moves by up
to 1.2 ps, so the top must read release 1.1's SDC with release 1.1's views.

The hand-off reports of the two releases read as below, release 1.0's from
``make handoff handoff-check HANDOFF_RELEASE=1.0`` and release 1.1's from
``make handoff handoff-check``, then the default release, both with the
hand-off scripts of commit f42cad5, on the routed databases whose SHA-256
begins with 67022a87273e (1.0) and fdf8a3d8f3e7 (1.1). Slacks are in ps and drops in mV.

===========================  ===========  ===========
Figure                       Release 1.0  Release 1.1
===========================  ===========  ===========
func, setup at SS            +26.728      +2.417
func, hold at FF             +16.065      +16.065
shift, setup at SS           +1069.850    +1069.552
shift, hold at FF            +16.065      +16.065
Endpoints timed for setup    16,691       16,758
Worst drop on ``VDD``        13.662       13.665
Worst drop on ``VSS``        12.278       12.281
Power at SS (mW)             55.50        55.70
===========================  ===========  ===========

Run 13, the release run of release 1.1, rebuilt both databases with the same
SHA-256. Release 1.0's figures equal run 11's. Release 1.1's worst setup path ends at
a bit of a new counter, inside the block. The paths from input ports read
+276.177 ps and those to output ports +287.917 ps for setup at SS, against
+284.108 and +286.755 in release 1.0. The worst drops lie at the same places
as in section 6, at 2.17% of the supply on ``VDD`` and 1.95% on ``VSS``.

Changes in release 1.2
======================

Release 1.2 is the 1 GHz grade of release 1.1. It has release 1.1's function
(the released RTL with ECO 1's patch) and is closed at a core clock of 1 GHz
by a synthesis and layout flow of its own, with its own constraints in
``constraints/1ghz`` and its own sign-off configuration,
``signoff/injection_arbiter_1ghz.toml``. The top places it where it places
release 1.1, with the same outline, signal pins and feed points.

Clocks and port budgets
-----------------------

``clk`` runs at 1 GHz and ``aclk`` at 500 MHz, still derived from ``clk``
with each rising edge on a rising edge of ``clk`` (section 4). Each
functional port budget is release 1.1's scaled by 1000/1176 and rounded up
to the ps. The budgets count from the mean clock arrival at the block's
registers, as in section 5. The clocks and budgets of the two releases are
listed below.

=====================================  ==========  ======  ===========  ===========
Ports or clock                         Direction   Clock   Release 1.1  Release 1.2
=====================================  ==========  ======  ===========  ===========
``clk`` period (ps)                    in          clk     1,176        1,000
``aclk`` period (ps)                   in          aclk    2,352        2,000
``req_valid``, ``req_data``            in          clk     530          451
``req_ready``                          out         clk     530          451
``grant0_*``, ``grant1_*``             out         clk     470          400
``credit_*``, ``ack_*``                in          clk     590          502
``feedback_*``                         in          clk     650          553
``s_axi_*``                            both        aclk    1,180        1,004
``scan_en``, ``scan_in``               in          clk     530          451
``scan_out``                           out         clk     470          400
=====================================  ==========  ======  ===========  ===========

The clock uncertainties (35 ps for setup, 8 ps for hold), the minimum delay
of 0 ps, the input drivers and the 5 fF output loads are release 1.1's, and
so is ``shift`` mode, at 100 MHz with budgets of 4,000 ps. ``rst_n`` and
``aresetn`` are bounded by one core period, 1,000 ps. The hand-off SDC of both
modes define ``clk`` at 1,000 ps and ``aclk`` at 2,000 ps with these
uncertainties.

The window between the two clocks is the grade's own, 12 ps after ``clk``
and 17 ps before it, against 9 ps and 24 ps for release 1.1 (section Clocks
and resets).

Outline, pins and feed points
-----------------------------

The grade keeps release 1.1's die polygon, its 747 signal pins with their
names, layers, shapes and order, and the 16 ``VDD`` and 20 ``VSS`` feed
points of ``signoff/power_sources.toml``. Its grid is denser on M7 and over
the memories, as listed below.

====================================  ====================  ====================
Grid (``flow/pdn_1ghz.tcl``)          Release 1.1           Release 1.2
====================================  ====================  ====================
M7 straps of each net per 30 um       5                     7
M7 strap through a feed point (um)    0.544                 0.544
Other M7 straps (um)                  0.544                 0.416
M5 straps over the memories (um)      0.312                 0.696
====================================  ====================  ====================

The ``VDD`` and ``VSS`` pins of the abstract are the M7 straps, so their
shapes differ from release 1.1's. Every feed point still lies on a strap of
its own net, and the top must connect the same feed points. Vias that the
top drops elsewhere along the straps must follow release 1.2's strap
positions, which its LEF gives. The M5 straps lie inside the L, which the
abstract obstructs on M1 to M7 as before, so they change nothing for the
top's routing.

``make handoff-check`` compares release 1.2's abstract and Liberty views
with release 1.1's on the items below. Any difference fails the check, except
where the table says otherwise.

==================  ==================================================================================
Item                Compared with release 1.1
==================  ==================================================================================
Outline             die size, the L and the notch, exactly
Pins                the 747 signal pins by name, direction, use and shapes, exactly
Supply pins         every feed point on an M7 shape of its own net's pin and on no shape of the other
                    net, in both releases
Obstructions        equal on every layer but M5, M6 and M7, where they may differ if they still cover
                    release 1.1's, with the differences reported by layer
Liberty pins        747 pins by name and direction at SS, TT and FF, exactly
==================  ==================================================================================

Timing views
------------

The Liberty views, SDC, SPEF and timing reports are written from the
grade's database with the grade's constraints, so their arcs and slacks are
the grade's own. The top must read release 1.2's SDC with release 1.2's
views. The hand-off IR reports count each memory at 2.4 mW, the grade's
figure, against 2 mW in release 1.1, and the drop limit stays at 3% per rail.
The figures below depend on the grade's final database and are read from the
files listed.

==================================  ===================================================================
Figure                              Source
==================================  ===================================================================
Worst slack, WNS, TNS, endpoints    ``injection_arbiter_func_setup_ss.rpt`` and the three other reports,
                                    section Summary
Clock-to-output at SS, TT and FF    the ``clock-to-output`` line of ``make handoff-check``
Power and worst drop per rail       ``injection_arbiter_ir_VDD.rpt`` and ``injection_arbiter_ir_VSS.rpt``
M7 shapes of ``VDD`` and ``VSS``    the ``LEF supply pins`` lines of ``make handoff-check``
Routed database                     SHA-256 in ``build/handoff_1.2_work/source.txt``
==================================  ===================================================================

Views
-----

``make handoff`` builds release 1.2's views into ``build/handoff_1.2`` from
the grade's routed database after its post-route ECO stage, with the same
file names as in section 2. ``make handoff-check`` checks them and compares
them with release 1.1's views in ``build/handoff``, which it builds from
release 1.1's database where they are missing or out of date.

Changes in release 1.2.1
========================

Release 1.2.1 is release 1.2 signed off. It changes only the bench's
placement of reset falls between clock edges, which could not run at
1.000 ns ("Injection arbiter: specification", section Verification). The
grade's RTL, constraints, layout and views are release 1.2's, so nothing
changes for the top: section 10 holds for release 1.2.1 as written.

``make handoff`` builds release 1.2.1's views into ``build/handoff_1.2.1``
from the grade's routed database, as for release 1.2. ``make
handoff-check`` checks them, compares them with release 1.2's by the rules
of section 10, and holds them equal to release 1.2's: every view byte for
byte, except the six timing and drop reports, which name the folder that
they were written in and hold the layout tool's lines about its own run
time and memory, and which must be equal line for line without those. It
builds release 1.2's views in ``build/handoff_1.2`` where they are missing
or out of date.

Changes in release 1.3
======================

Release 1.3 is release 1.1's block with 589 spare cells in free sites, and
it replaces release 1.1 as the 850 MHz block that the top receives. Its
function, ports, pins, pin order, outline and feed points are release
1.1's, so nothing changes at the pins and section 9 holds as written. The
spares serve a later change in metal alone: each cluster of 19 cells holds a
scan flip-flop, AO22 multiplexers, two-input gates, AOI22, OAI22, XOR2,
inverters, buffers and tie cells, with every input tied and every output
open ("Injection arbiter: specification", section Spare cells).

The views are written from the spares stage's database into
``build/handoff_1.3`` with ``make handoff HANDOFF_RELEASE=1.3``, and ``make
handoff-check HANDOFF_RELEASE=1.3`` compares them with release 1.1's. In run
19 they matched in every item below.

==================  ==================================================================================
Item                Compared with release 1.1
==================  ==================================================================================
Outline             die of 179.820 x 112.320 um, the L as two rectangles, notch of 71.928 x 50.490 um
Pins                749 LEF pins (747 signal pins, ``VDD`` and ``VSS``) by name, direction, use and
                    their 805 shapes on M4, M5 and M7
Obstructions        34 LEF shapes on 17 layers
Liberty pins        747 pins by name and direction at SS, TT and FF
==================  ==================================================================================

The timing views, SPEF and netlist are new, because the spares' tie wires
and one larger scan enable buffer change the parasitics near the counters.
The top must read release 1.3's SDC and Liberty views with its GDS. The
spares add 1.0 uW of leakage at SS and no switching power.

Changes in release 1.3.1
========================

Release 1.3.1 is release 1.3's block with ECO 2, a change made in metal
alone. It adds one register to the AXI4-Lite map, as "Injection arbiter:
interface and registers", section Counter control, specifies it.

========  ======================  ====  =====  =============================================
Address   Name                    Type  Reset  Fields
========  ======================  ====  =====  =============================================
0x218     ``COUNTER_CONTROL``     RW    0      [0] ``FREEZE``: the six counters do not count
========  ======================  ====  =====  =============================================

Software reads the six counters at 0x200 to 0x214 as one consistent set by
writing 1 to ``FREEZE``, reading them, and writing 0. ``FREEZE`` takes
effect within the 4 ``clk`` cycles that every configuration write has, so
the first read after the write that sets it returns a value that no later
event changes. A counter written under ``FREEZE`` is cleared and holds 0
until ``FREEZE`` is cleared. A core reset clears ``FREEZE``; the AXI reset
leaves it as it is.

The grades now differ at 0x218: releases 1.0, 1.1 and 1.3 and the 1 GHz
grade answer it with SLVERR, and a driver that serves both grades must know
which one it talks to before it uses ``COUNTER_CONTROL``. Every other
unlisted address still answers SLVERR.

Nothing else changes for the top. The cells, their places and the base
layers are release 1.3's, and only wires and vias on M1 to M7 changed.
``make handoff`` builds release 1.3.1's views into
``build/handoff_1.3.1`` and ``make handoff-check`` compares them with
release 1.3's. In run 20 the outline, the 749 LEF pins with their 805
shapes, the 34 obstructions and the 747 Liberty pins at SS, TT and FF
matched release 1.3's.

Changes in release 1.4
======================

Release 1.4 is release 1.3.1's function laid out anew from RTL in 85% of
the area, as the NIC's next revision gives it: a new database with its own
spares ("Injection arbiter: specification", section Compact outline). The
ports, their direction, their layer and their order along each edge are
release 1.3.1's, and so are the clocks, modes, port budgets, register map
and function, ``COUNTER_CONTROL`` included. The outline, the notch, the pin
positions and the feed points change, and the top must take them from
release 1.4's LEF and pin order file.

The outline keeps its shape, with a smaller size.

==================  ===================  ===================
Item                Release 1.3.1        Release 1.4
==================  ===================  ===================
Bounding box        179.82 x 112.32 um   165.78 x 103.14 um
Area                20,197 um2           17,098.5 um2
Notch               71.928 x 50.49 um    66.312 x 46.44 um
Notch corner        (107.892, 61.83) um  (99.468, 56.70) um
==================  ===================  ===================

The pins keep their edge and layer, and only their positions and pitch
change. The table gives each edge's first and last pin (pin centres in um)
and its pitches, with how often each pitch occurs.

=====================  ==========================================  ==========================================
Edge (layer, pins)     Release 1.3.1                               Release 1.4
=====================  ==========================================  ==========================================
West (M4, 448)         ``req_valid[0]`` (0.120, 1.980),            ``req_valid[0]`` (0.120, 1.980),
                       ``req_ready[15]`` (0.120, 110.316),         ``req_ready[15]`` (0.120, 101.148),
                       0.240 um (425), 0.288 um (22)               0.240 um (278), 0.192 um (169)
South (M5, 186)        ``scan_in[0]`` (3.084, 0.120),              ``scan_in[0]`` (3.084, 0.120),
                       ``scan_out[11]`` (175.452, 0.120),          ``scan_out[11]`` (161.388, 0.120),
                       0.144 to 0.384 um in groups                 0.144 to 0.384 um in groups
Notch upright          ``grant0_valid`` (107.772, 63.852),         ``grant0_valid`` (99.348, 58.716),
(M4, 82)               ``grant1_data[39]`` (107.772, 110.316),     ``grant1_data[39]`` (99.348, 101.148),
                       0.576 um (77), 0.528 um (4)                 0.528 um (74), 0.480 um (7)
Notch lower            ``credit_valid[0]`` (109.884, 61.710),      ``credit_valid[0]`` (101.484, 56.580),
(M5, 31)               ``ack_count[3]`` (139.884, 61.710),         ``ack_count[3]`` (131.484, 56.580),
                       1.008 um (25), 0.960 um (5)                 1.008 um (25), 0.960 um (5)
=====================  ==========================================  ==========================================

The feed grid's origin is the top's to give. The block proposes its grid
moved 7.056 um west against release 1.3.1's, with the memory row: ``VDD``
points from (21.944, 17.0) um and ``VSS`` points from (6.944, 2.0) um, each
net on a 30 um grid and the nets 15 um apart. The block has 13 ``VDD`` and
20 ``VSS`` points on its M7 straps (release 1.3.1: 16 and 20), and every
memory stands as far from each net's nearest column as in release 1.3.1.
Sign-off read 2.27% on ``VDD`` and 2.58% on ``VSS`` from these points
(release 1.3.1: 2.25% and 2.56%). A top that keeps release 1.3.1's origin
moves every feed column 7.056 um east against the memories, and the drop
must then be judged again.

The views are written from the compact layout's final database into
``build/handoff_1.4`` by ``make handoff``, and ``make handoff-check``
compares them with release 1.3.1's by name, direction, layer and order,
not by position: the signal pins by name, direction, use, layer, edge and
order along the edge, the pin order file by edge, layer and order, the
outline and obstructions against release 1.4's own DEF, the supply pins
against its own feed points, and the Liberty pins by name and direction at
SS, TT and FF. Timing views, SPEF, netlist and GDS are new. The clock
trees are new too, so the top must balance to release 1.4's views.

===========================  ==========================  ==========================
Clock tree at SS             Release 1.3.1               Release 1.4
===========================  ==========================  ==========================
``clk`` insertion delay      248.7 ps (205.1 to 298.7)   241.2 ps (192.6 to 267.9)
``clk`` skew                 93.6 ps                     75.3 ps
``aclk`` insertion delay     257.9 ps (254.3 to 260.8)   257.0 ps (255.3 to 258.7)
===========================  ==========================  ==========================

The window between the two clocks is new as well. The worst hold from
``clk`` to ``aclk`` at FF is +18.0 ps (+21.8 ps in release 1.3.1), so the top
must deliver ``aclk`` at most 6 ps after ``clk`` and at most 26 ps before it
(section Clocks and resets). Release 1.4 was handed off with release 1.3.1's
window of 9 ps and 24 ps, which its layout does not hold.

Changes in release 1.4.1
========================

Release 1.4.1 is release 1.4's outline, flow and settings with the repaired
RTL, laid out anew, and it replaces release 1.4 at the top. Its ports, pin
positions, layers and order, outline, feed points and proposed feed grid are
release 1.4's, and ``make handoff-check`` compares its views with release
1.4's by the same rules. The cells, routing, timing views and clock trees
are new, so the top must balance to release 1.4.1's views.

The behaviour at the ports changes in three places, each as the interface
specification now states it:

* The AXI4-Lite slave answers two ``aclk`` cycles after the handshake, one
  more than before, and takes nothing that was not transferred.
* ``req_ready`` is low after the second ``clk`` edge after ``rst_n`` falls.
* A path's local outstanding count holds every packet that the end-to-end
  credits allow, so software no longer sees ``ACK_DISCARDS`` in normal
  traffic.

The window between the two clocks is 17 ps for ``aclk`` after ``clk`` and
14 ps before it (section Clocks and resets). A top built for release 1.4's
window of 26 ps early must tighten it.

===========================  ==========================  ==========================
Clock tree at SS             Release 1.4                 Release 1.4.1
===========================  ==========================  ==========================
``clk`` insertion delay      241.2 ps (192.6 to 267.9)   246.4 ps (207.8 to 260.6)
``clk`` skew                 75.3 ps                     52.8 ps
``aclk`` insertion delay     257.0 ps (255.3 to 258.7)   264.7 ps (262.6 to 268.1)
===========================  ==========================  ==========================

