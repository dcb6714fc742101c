=======================================
Injection arbiter: release notes
=======================================

.. sectnum::

Release 1.4.1
=============

Release 1.4.1 of ``injection_arbiter`` is release 1.4's outline, flow and
settings with three defects of every earlier release mended in the RTL, and
it replaces release 1.4 as the hand-off database. The ports, pins, edges and
order, register map, clocks, modes and budgets are release 1.4's, and the
layout is new. What changes at the ports is listed below.

* A path's local outstanding count no longer stops at 255, so paths are no
  longer chosen on wrong counts and legal traffic no longer raises
  ``ACK_DISCARDS``.
* The AXI4-Lite slave ignores what lies on the bus when no handshake takes
  place, such as during an AXI reset, and answers two ``aclk`` cycles after
  the handshake, one more than before.
* ``req_ready`` is low after the second ``clk`` edge after ``rst_n`` falls,
  one edge earlier than before, so no request is taken at the edge after it.
* The top must deliver ``aclk`` at most 17 ps after ``clk`` and at most
  14 ps before it.

Its figures come from run 24. The sign-off command gave ``SIGNOFF PASS``
with 29 checks on ``injection_arbiter_repair``, and every own check passed.

========================================  ======================  ======================
Figure                                    Release 1.4 (run 23)    Release 1.4.1 (run 24)
========================================  ======================  ======================
Setup at SS, hold at FF                   +44.4 ps, +15.0 ps      +45.0 ps, +14.9 ps
Static IR drop, VDD and VSS               2.27%, 2.58%            2.32%, 2.63%
Throughput, lowest of seeds 1, 3, 13      1.908, fails            1.911
Spare cells                               456                     475
Skew window, aclk after and before clk    6 ps, 26 ps             17 ps, 14 ps
========================================  ======================  ======================

Release 1.4
===========

Release 1.4 of ``injection_arbiter`` is release 1.3.1's function laid out
anew from RTL in 85% of the area, for the NIC's next revision: a bounding box
of 165.78 x 103.14 um (17,098.5 um\ :sup:`2`) with the same shape and notch
("Injection arbiter: specification", section Compact outline). The ports,
their edges and order, the clocks, modes, budgets, register map and function
are release 1.3.1's. The outline, notch, pin positions, feed points and
clock trees are new, and the block proposes a feed grid moved 7.056 um west
with its memory row. It holds 456 spare cells of its own.

Its figures come from run 23, made in a fresh clone of commit 64d3c1d with
an empty build folder, which ran ``make signoff handoff handoff-check`` in
one call and rebuilt every release byte for byte. The sign-off command
passes every check on ``injection_arbiter_compact`` except one item, whose row in ``tb/pending``
begins with 'tool:': the frozen pin order, which splits the notch's lower
edge by the nearest side of the bounding box. The own check of the pin order
by die edge stands in and passes, so the verdict is SIGNOFF OPEN.

========================================  ======================  ======================
Figure                                    Release 1.3.1 (run 20)  Release 1.4 (run 23)
========================================  ======================  ======================
Bounding box                              20,197 um2              17,099 um2
Setup at SS, hold at FF                   +44.0 ps, +14.1 ps      +44.4 ps, +15.0 ps
Grant loop, memory read, setup at SS      +47.4 ps, +44.0 ps      +46.2 ps, +70.0 ps
Static IR drop, VDD and VSS               2.25%, 2.56%            2.27%, 2.58%
Power at the workload, SS                 60.849 mW               60.794 mW
Utilization at the start, placed          50.2%, 53.7%            61.7%, 63.6%
Spare cells                               589 (552 free)          456
========================================  ======================  ======================

Release 1.3.1
=============

Release 1.3.1 of ``injection_arbiter`` is release 1.3 with ECO 2, which adds
``COUNTER_CONTROL`` at 0x218 with its bit ``FREEZE`` ("Injection arbiter:
interface and registers", section Counter control). While ``FREEZE`` is 1
none of the six counters counts, so software reads them as one consistent
set. The change was made in metal alone: 37 of release 1.3's spare cells
take the new logic, and no cell was added, removed, moved or resized.
Only wires and vias changed, and the layers below M1 equal release 1.3's.
The grades now differ at 0x218, where the other releases answer SLVERR.

Its figures come from run 20, made in a fresh clone of commit 51b952d with
an empty build folder, which ran ``make signoff handoff handoff-check`` in
one call. The sign-off command gave ``SIGNOFF PASS`` for
``injection_arbiter_eco2``, with its equivalence and RTL checks proving the
change and a frozen table of base layers against release 1.3, and for
releases 1.0, 1.1 and 1.3 and the grade unchanged.

========================================  ======================  ======================
Figure                                    Release 1.3 (run 19)    Release 1.3.1 (run 20)
========================================  ======================  ======================
Setup at SS, hold at FF                   +44.0 ps, +14.1 ps      +44.0 ps, +14.1 ps
``FREEZE`` input, setup at SS             n/a                     +188.7 ps
Grant counter increment, setup at SS      +54.5 ps                +52.9 ps
Power at the workload, SS                 60.848 mW               60.849 mW
Cells added, removed, moved, resized      589, 0, 0, 1            0, 0, 0, 0
Spare cells free                          589                     552
========================================  ======================  ======================

Release 1.3
===========

Release 1.3 of ``injection_arbiter`` is release 1.1 with spare cells, and
it replaces release 1.1 as the 850 MHz tape-out and hand-off database. 589
spares, 19 in each of 31 clusters on a 12.5 um grid over the configuration
access path, the counters and the grant valid registers and a 25 um grid
elsewhere, were laid into free sites of release 1.1's routed database
("Injection arbiter: specification", section Spare cells). No release 1.1
cell moved and none was removed. One scan enable buffer beside the
counters was sized up in place, because the spares' wires took the
0.3 ps slew margin that release 1.1 had there. The function, ports, pins,
pin order, outline and feed points are release 1.1's.

Its figures come from run 19, made in a fresh clone of commit acd646a with
an empty build folder, which ran ``make signoff handoff handoff-check`` in
one call. The sign-off command gave ``SIGNOFF PASS`` for
``injection_arbiter_spares``, with a frozen table against release 1.1's
final DEF, and for releases 1.0 and 1.1 and the grade unchanged.

========================================  ======================  ======================
Figure                                    Release 1.1 (run 18)    Release 1.3 (run 19)
========================================  ======================  ======================
Setup at SS, hold at FF                   +44.0 ps, +14.1 ps      +44.0 ps, +14.1 ps
Power at the workload, SS                 60.85 mW                60.85 mW (+1.2 uW)
Static IR drop, VDD and VSS (estimate)    2.25%, 2.56%            2.25%, 2.56%
Cells added, removed, moved               n/a                     589, 0, 0
Worst slew at SS                          319.7 ps                277.9 ps
========================================  ======================  ======================

The views are built into ``build/handoff_1.3`` (``make handoff
HANDOFF_RELEASE=1.3``) and were checked equal to release 1.1's at the pins,
obstructions and Liberty pins.

Release 1.2.1
=============

Release 1.2.1 of ``injection_arbiter`` is the 1 GHz grade of release 1.2,
signed off. Only the bench changed: the task that drops a reset pin between
clock edges gave each fall a fixed distance before the ``aclk`` edge by
waiting half a period less that distance, which is negative at 1.000 ns.
Each fall now keeps its share of the ``clk`` low phase at any period
("Injection arbiter: specification", section Verification), and lies at the
same simulated time as before at 1.176 ns: every bench run of releases 1.0
and 1.1 repeats line for line and fall for fall against release 1.2's bench
(``make reset-falls REVISION=v1.2``). A fall that the period cannot hold
ends the run with an error that names the position and the period (``make
bench-reset-edge-fault``, in CI). The design, constraints, flow settings and
layout are release 1.2's; nothing changes for the top.

Its figures come from run 18, made in a fresh clone of commit 5dc4e41 with
an empty build folder, which ran ``make signoff handoff handoff-check`` in
one call. The sign-off command gave ``SIGNOFF PASS`` for
``injection_arbiter_1ghz`` with 30 checks and for releases 1.0 and 1.1
unchanged. The DEFs and databases of the three configurations are byte for
byte those of run 17, so every figure of release 1.2 stands, and the bench's
own figures are now judged at 1.000 ns:

========================================  ======================  ======================
Figure                                    Release 1.2 (run 17)    Release 1.2.1 (run 18)
========================================  ======================  ======================
Verdict of ``injection_arbiter_1ghz``     SIGNOFF OPEN            SIGNOFF PASS
Bench runs at 1.000 ns                    11 of 12                12 of 12
Netlist runs                              22 of 24                24 of 24
Line and branch coverage                  open                    98.817%, 98.658%
Mutants caught, all and control           open                    93.3%, 95%
Setup at SS, hold at FF                   +53.7 ps, +14.9 ps      +53.7 ps, +14.9 ps
Static IR drop, VDD and VSS (estimate)    2.29%, 2.82%            2.29%, 2.82%
Power at the workload, SS (estimate)      72.05 mW                72.05 mW
========================================  ======================  ======================

The mutant table at 1.000 ns has release 1.1's verdicts at 1.176 ns, mutant
for mutant (``make compare-mutants``).

``make handoff`` builds release 1.2.1's views into ``build/handoff_1.2.1``
from the grade's database, and ``make handoff-check`` holds them to the
checks of release 1.2 and equal to release 1.2's views: byte for byte, and
the timing and drop reports line for line without their folder names and
the layout tool's run-time lines. Run 18 checked them so.

These stay open in release 1.2.1:

- ``VSS`` drops 2.82%, over the grade's own target of 2.8% and under the
  3% limit.
- Global routing ends with 30 edges one track over the reserved capacity
  after repair, with free tracks, and the router finishes clean.
- The grade's repairs keep the layout tool's heavier extraction, so some of
  its threshold-voltage swaps are not needed in sign-off.

The other open items of releases 1.0 and 1.1 stand.

Release 1.2
===========

Release 1.2 of ``injection_arbiter`` is the 1 GHz grade of release 1.1:
the same function cycle for cycle, the same die polygon, 747 signal pins,
pin order and feed points, at 1 GHz on ``clk`` and 500 MHz on ``aclk``, with
the port budgets scaled by 1000/1176. Its RTL is release 1.1's file for
file, and its own flow closes it with threshold voltage and sizing alone.
"Injection arbiter: integration notes", section Changes in release 1.2,
gives what changed for the top.

Release 1.2 is not signed off. Its figures come from run 17, made in a
fresh clone of commit 0919280 with an empty build folder, which ran ``make
signoff handoff handoff-check`` in one call. The sign-off command gave
``SIGNOFF OPEN`` for ``injection_arbiter_1ghz``: 25 checks passed, and the
bench, coverage, mutant and netlist checks stand open on one bench run. The
locked bench's ``reset_edges`` and ``counter_resets`` tests drop a reset
pin 0.55 ns before an ``aclk`` edge by waiting half a period less 0.55 ns,
which is -0.05 ns at 1.000 ns, and the simulator stops. Every own check of
the grade passed. The same run signed off releases 1.0 and 1.1 unchanged.

The figures of release 1.1 and the grade are compared below.

========================================  ======================  ======================
Figure                                    Release 1.1 (run 13)    Release 1.2 (run 17)
========================================  ======================  ======================
Clocks                                    850 MHz, 425 MHz        1 GHz, 500 MHz
Setup at SS, ``func`` (estimate)          +44.0 ps                +53.7 ps
Setup at SS, ``shift``                    +1,072.4 ps             +913.1 ps
Hold at FF, both modes                    +14.1 ps                +14.9 ps
Static IR drop, VDD and VSS (estimate)    2.25%, 2.56%            2.29%, 2.82%
Power at the workload, SS (estimate)      60.8 mW                 72.1 mW
Cells without fill and taps               44,026                  44,688
RVT, LVT, SLVT share                      89.4%, 8.8%, 1.8%       77.2%, 14.6%, 8.2%
Clock skew, ``clk`` (project's report)    93.6 ps                 59.4 ps
Port register window, ``clk``, SS         38.5 ps                 37.4 ps
Global-route overflow (first, repaired)   13, 7 edges             36, 30 edges
M6 and M7 track share (blocked tracks)    23.5%, 23.0%            23.5%, 27.7%
Scan chains                               12, 645 to 677 flops    12, 648 to 649 flops
========================================  ======================  ======================

``make handoff`` builds the views of release 1.2 into ``build/handoff_1.2``,
and ``make handoff-check`` holds them to the RTL, the outline, the feed
points and the grade's constraints, and compares the abstract and Liberty
views with release 1.1's: the outline, signal pins and Liberty pins must be
equal, every feed point must lie on an M7 shape of its own net, and the
obstructions may differ on M5 to M7 only. The views and their checks are
otherwise those of release 1.0, listed below. The top must use release
1.2's SDC with its views, deliver ``aclk`` at most 12 ps after ``clk`` and
at most 17 ps before it, and connect the same feed points on release 1.2's
M7 straps.

These stay open in release 1.2, each in the grade's pending list:

- The bench, coverage, mutant and netlist checks on the run that the locked
  bench cannot make at 1.000 ns.
- ``VSS`` drops 2.82%, over the grade's own target of 2.8% and under the
  3% limit.
- Global routing ends with 30 edges one track over the reserved capacity
  after repair, with free tracks, and the router finishes clean.

The open items of releases 1.0 and 1.1 stand, except that the layout tool's
miscorrelation with sign-off is now traced (run 14).

Release 1.1
===========

Release 1.1 of ``injection_arbiter`` is release 1.0 with ECO 1, a functional
ECO on the routed release 1.0 database that adds the counters ``GRANTS``
(0x210) and ``NONMIN_GRANTS`` (0x214). "Injection arbiter: interface and
registers", section Grant counters, specifies them, and "Injection arbiter:
integration notes", section Changes in release 1.1, gives what changed for
the top. No port, pin, pin order, outline, obstruction, clock or supply
changed, and the check of the views compared each with release 1.0's.

Its figures come from run 13, made in a fresh clone of commit 865d116 with an
empty build folder, which ran ``make signoff handoff handoff-check`` in one
call. That run signed off release 1.0 unchanged and ECO 1's own configuration,
``injection_arbiter_eco1``, each with ``SIGNOFF PASS`` and 29 checks, and
passed every own check on both layouts. The release commit adds only
documents and the run record to that commit.

The figures of both releases are compared below.

========================================  ======================  ======================
Figure                                    Release 1.0 (run 11)    Release 1.1 (run 13)
========================================  ======================  ======================
Setup at SS, both modes (estimate)        +43.9 ps                +44.0 ps
Hold at FF, both modes                    +14.1 ps                +14.1 ps
Static IR drop, VDD and VSS (estimate)    2.25%, 2.56%            2.25%, 2.56%
Power at the workload, SS (estimate)      60.8 mW                 60.8 mW
Placed cells without taps                 43,796                  44,026
Scan chains                               12, 645 to 646 flops    12, 645 to 677 flops
Cells added, removed, moved by ECO 1      n/a                     230, 0, 0
Nets routed again by ECO 1                n/a                     363
========================================  ======================  ======================

``make handoff`` builds the views of release 1.1 into ``build/handoff``, and
``make handoff-check`` holds them to the patched RTL, the outline, the feed
points and the constraints, and compares the abstract and Liberty views
with release 1.0's. The views and their checks are those of release 1.0,
listed below. The top must use release 1.1's SDC with its views, because
their port delays carry the clock arrival at the reference register, which
moved by up to 1.2 ps. What the top must do is otherwise unchanged.

The open items of release 1.0 below stay open. ECO 1 adds three:

- The new counter registers are clocked about 33 ps later than release 1.0's
  counters at SS, which raised the block's clock skew from 59.4 ps to 80.2 ps
  in sign-off's figures. Setup, hold and sign-off's clock check pass.
- The ECO stage's own timing reads the counter paths about 50 ps slower than
  sign-off does. Its repair is therefore conservative there, and the cause
  was not traced beyond the cell and wire delays of the data path.
- The bench is at the design description's limit of 12 runs.

Release 1.0
===========

Release 1.0 of ``injection_arbiter`` is the routed, signed-off partition for
the NIC's top: one flat block on ASAP7 with signals and supply on M1 to M7,
850 MHz on ``clk`` and 425 MHz on ``aclk``, eight 128x64 two-port memories
and 43,796 placed cells without taps (46,633 with taps). Its figures come from run 11, made
in a fresh clone of commit 633708a with an empty build folder, which ran
``make signoff handoff handoff-check`` in one call. The release commit adds
only documents and the run record to that commit, so its design, constraints
and flow are those of the run.

Sign-off
========

The sign-off command gave ``SIGNOFF PASS`` with all 29 checks that apply,
in both modes at SS, TT and FF, with the outline goal judged. The checks
that do not apply are frozen (the configuration freezes nothing), antenna
(the kit has no antenna rules), rebuilt, levels (no hardened block inside)
and faults. Every
own check of the project passed. The results against the requirements'
targets are listed below.

========================================  ==================  ======================
Target                                    Limit               Run 11
========================================  ==================  ======================
Setup, both modes, SS, 850 MHz            met                 +43.9 ps (estimate)
Hold, both modes, every corner            met                 +14.1 ps at FF
Throughput, 8 sources backlogged          at least 1.9        miss: outstanding count defect
Request to grant without contention       at most 10 cycles   9 cycles
Static IR drop per rail at SS (estimate)  at most 3%          2.25% VDD, 2.56% VSS
Power at the workload, SS (estimate)      none                60.8 mW
Die area (outline goal)                   at most 20,200 um2  20,197 um2
Placed cells (estimate)                   about 50,000        43,796 without taps
SLVT share of cells                       at most 28%         1.7%
Scan chains                               12, within 10%      12, 645 to 646 flops
========================================  ==================  ======================

Views
=====

``make handoff HANDOFF_RELEASE=1.0`` builds the views below into
``build/handoff_1.0``, and ``make handoff-check`` held each to the RTL's
ports, the outline, the feed points and the project's constraints in run 11
(35 checks passed).
"Injection arbiter: integration notes", section 2, gives each view's content,
and the rest of those notes what the top must provide.

===============  =============================================  ====================================
View             Files                                          Check
===============  =============================================  ====================================
Routed database  ``injection_arbiter.odb``                      equal to the ECO stage's
GDS              ``.gds``                                       top cell and its cells present
LEF abstract     ``.lef``                                       L outline, pins, feed points on M7
Liberty          ``_ss.lib``, ``_tt.lib``, ``_ff.lib``          ports, clock-to-output SS > TT > FF
Netlist          ``.v``                                         ports against the RTL
SPEF             ``_ss.spef``, ``_tt.spef``, ``_ff.spef``       every port named and connected
SDC              ``_func.sdc``, ``_shift.sdc``                  standard SDC, slack as the project's
Pin order        ``_pin_order.csv``                             every port at its LEF pin
Stack script     ``derive_stack.py``                            equal to the project's
Timing reports   setup at SS and hold at FF per mode            summary and worst paths present
IR drop reports  ``_ir_VDD``, ``_ir_VSS`` (report and picture)  worst drop, location, picture
===============  =============================================  ====================================

What the top must do
====================

The integration notes give each requirement once. In short:

- drive ``clk`` and ``aclk`` from one source with their rising edges aligned,
  with ``aclk`` within its release's window ("Injection arbiter: integration
  notes", section Clocks and resets): 9 ps after ``clk`` and 24 ps before it
  for releases 1.0, 1.1 and 1.3, 12 ps and 17 ps for the 1 GHz grade, 9 ps
  and 25 ps for release 1.3.1, 6 ps and 26 ps for release 1.4, and 17 ps and
  14 ps for release 1.4.1
- hold ``E2E_LIMIT`` at zero after a core reset until the fabric's longest
  packet and acknowledge lifetime has passed, and reset the link layer with
  the core
- meet the port budgets and loads, with a ``BUFx2_ASAP7_75t_R`` or stronger
  driver at each input and at most 5 fF on each output
- connect every feed point on the M7 straps, and budget the top's own drop on
  top of the block's 3%
- hold ``scan_en`` and ``test_mode`` low in functional operation

Open items
==========

The items below are open in this release. None is on the sign-off's pending
list, which is empty.

- Global-route overflow is not zero. The release layout ends global routing
  with 13 edges over the reserved capacity after the first pass and 7
  after timing repair, each by one track and all with free tracks, where the
  read data of the eight memories crosses the row on M6 into channel 2. The
  detailed router and sign-off find no violation. Run 07 gives the cause and
  the eleven layouts tried.
- Two mutants survive, with no effect that the interface specification
  defines: the picker's bank rotation bit inverted (it changes only the order
  of picks between banks) and a score-hit flag stuck at one (it writes a score
  into a slot that is scored again before use).
- Memory paths, power and IR drop rest on the kit's placeholder memory model
  (typical timing only, Liberty power plus the 2 mW per memory of the limits),
  so they are estimates.
- After a core reset, software must hold ``E2E_LIMIT`` at zero until the
  fabric's longest packet and acknowledge lifetime has passed. That lifetime
  is the top's to give.
- The interface specification bounds a request's wait only in an otherwise
  idle block (9 cycles plus one per acknowledgement for its bank). It states
  no bound while other sources contend, so the reference model checks none
  there, and such waits are judged only by the drain at the end of each test.
- 1,214 hold buffers remain on input ports, about two for each
  ``req_data`` bit, because the inputs' minimum budget is 0 ps from the mean
  clock arrival and a second tap level would leave the sign-off's 58.8 ps
  port window. About 450 of the 789 on functional paths meet the memories'
  50 ps input hold on the load queue's write data.
- The hand-off SDC reads exactly as the project's constraints for setup at SS
  and hold at FF. Output paths read 11.5 ps (setup) and 14.5 ps (hold) worse
  with it in run 11, and at other corners it keeps the SS and FF clock
  arrivals.
- The hand-off's IR reports take the cells' power from default switching
  activity, not the workload. Sign-off's figures govern.
- Observations on the limits, none of which fails: ``cells`` = 100,000 is
  twice the requirements' estimate of 50,000, the ``scan_*`` functional budgets
  and the 4 ns shift budgets come from no requirement, and ``test_mode`` has
  no functional budget.
