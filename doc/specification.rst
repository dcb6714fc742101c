==================================
Injection arbiter: specification
==================================

.. sectnum::

Design
======

The injection arbiter sits between the 16 transmit queues of the NIC and its
link layer. It takes packet requests, scores the candidate paths of each
request, assigns a virtual channel (VC), and grants up to two packets per
core cycle. A path is scored from the remote congestion feedback, the local
count of packets outstanding on it and a penalty for non-minimal paths.
Ordered traffic stays on its pinned path until all packets sent on it have
been acknowledged, and unordered traffic is sprayed per packet. End-to-end
credits limit the packets in flight to each destination, and link credits
limit the packets in flight on each VC.

The block is one flat hard macro, ``injection_arbiter``, on the ASAP7 PDK
with signals and supply on M1 to M7 only. The core clock ``clk`` runs at
850 MHz and the AXI4-Lite clock ``aclk`` at 425 MHz. Timing is closed at the
SS corner (0.63 V, 100 C) with 5% on-chip variation, and hold also at FF.
What is seen at the ports and registers is specified in "Injection arbiter:
interface and registers" (the interface specification), which this document
does not repeat.

The number of candidate paths, ``PATHS``, sizes the block. It is planned at
16 and may be set from 8 to 16 at the first synthesis. The widths that hold
one entry per candidate follow it, and the throughput does not.

Units
-----

The design is divided into the units below, one module each. Memories, clock
gates and reset synchronizers are used only through the wrappers
``sram_two_port``, ``clock_gate`` and ``reset_synchronizer``.

.. list-table::
   :header-rows: 1
   :widths: 20 55 25

   * - Unit
     - Function
     - Main state
   * - ``request_intake``
     - West port registers, 16 source queues of four entries, ``req_ready``
     - 64 entries with scored path and VC
   * - ``pair_picker``
     - Issues each source's entries in queue order, at most one per source
       and two per cycle, to different banks
     - issue pointers
   * - ``load_table``
     - Remote load of every destination and path, feedback write queues
     - four memories
   * - ``path_scorer``
     - Two lanes of 16 weighted sums and a minimum tree with a pseudo-random
       tie break
     - one LFSR per lane
   * - ``destination_state``
     - Pinned path, ordered count and end-to-end credits in use, updated
       read-modify-write with forwarding, the acknowledge queue and lane,
       the initialization sweep
     - four memories
   * - ``path_outstanding``
     - Local outstanding count of each path and its score term
     - 16 counters of 17 bits
   * - ``vc_credit_manager``
     - Dedicated pools of 32 VCs and one shared pool, two credit returns per
       cycle, credit flags
     - credit counters
   * - ``grant_arbiter``
     - Two grants per cycle under the credit check, both grant buses
     - grant registers at the pick and at the notch
   * - ``axi_lite_slave``
     - AXI4-Lite slave on ``aclk``
     - one access in flight
   * - ``config_registers``
     - Configuration and status registers on ``clk``
     - registers

Pipeline
========

A request passes the stages below, each named by the ``clk`` edge that ends
it. Edge 0 is the edge at which the west port register samples the request.
A memory read listed at edge n samples its address at edge n, and its data
are used in the cycle that ends at edge n+1.

====  ======  ================================================================
Edge  Stage   Work
====  ======  ================================================================
0     Port    Request sampled at the west pins
1     Queue   Entry written into its source queue
2     Pick    Two entries of different banks issued (bank ``dest[1:0]``, row ``dest[8:2]``)
3     Read    Load banks of both lanes read
4     Sum     Bank multiplexer and 16 weighted sums per lane
5     Tree 1  Minimum of groups of four, destination state banks of both lanes and of the acknowledge lane read
6     Tree 2  Final minimum and tie break, forwarded destination state, pin override, end-to-end credit check, next state, VC from ``VC_MAP``
7     Write   Destination state written back, path and VC written into the queue entry
8     Grant   Credit check, two-of-16 pick and credit update, grant registered beside the intake
9     Notch   Grant word registered at the notch output pins
====  ======  ================================================================

The grant is on the pins after edge 9, and an uncontended request is thus
granted in 9 cycles of the 10 allowed (section `Latency`_). A queue entry is
freed at the pick, and the wire stage to the notch holds no entry and costs
no throughput.

Grant loop
==========

The grant stage is a one-cycle loop for both grants. It reads the credit
flags, picks two heads and updates the counters that the next cycle's flags
come from. To keep the loop local, the grant arbiter, the VC credit manager
and the grant multiplexer are placed beside the intake, and only the
registered grant words travel to the notch. Credit returns are registered at
the notch pins and once more on their way west, which delays a refill by two
cycles but not a grant.

Each head carries its VC one-hot and a bit that says it would draw on the
shared pool. The flags are registers computed from the next counter values:
one and two credits available for each VC, and one and two credits free in
the shared pool. Both winners are picked in parallel from the two ends of
the round-robin order, and the second is dropped only on a conflict. The
second grant may take a VC that the first also takes only if that VC has two
credits available. It may draw on the shared pool only if the pool has two
credits free or the first grant used a dedicated credit. A grant that takes a
VC's last credit therefore blocks that VC for the second grant of its cycle,
and the registered flags block it for the next cycle. The order in which a
grant takes dedicated and shared credits is given in the interface
specification, section VC and link credits.

The round-robin pointer moves past the first winner of every grant, so when
a VC gets one credit at a time, two sources waiting on it meet the pointer
where the other grants of the cycle left it. The source nearer to it would
take every credit, and the other would never be granted (the design review,
row R19). The arbiter therefore keeps the order in which the 16 sources were
last granted, as 120 registers, one for each pair. While a VC has fewer than
two credits available, a head on it is not eligible if a head on the same
VC waits whose source was granted less recently. The oldest waiting source
of a scarce VC is thus the only one that can take its credit, and it keeps
that credit until the round-robin reaches it, within 16 cycles. The order is
read from registers alongside the credit flags and adds one gate to the
loop. A VC with two credits or more is left to the round-robin, so that it
can still take both grants of a cycle.

Destination state
=================

The destination state of each of the 512 destinations is its pinned path,
its ordered count and its end-to-end credits in use. It is updated
read-modify-write by the two request lanes and by the acknowledge lane, in
the same stages: read at edge 5, next state at
Tree 2 (edge 6), write at edge 7.

Read edge
---------

The state banks are read at edge 5, two edges after the load banks, with the
bank and row carried down the pipeline. An entry B can see the update of an
older entry A to the same destination that was picked k cycles before it. A
writes at its edge 7, which is B's edge 7 - k, and a read returns the old
word when the write falls on the same edge or later. A read at edge r thus
misses the writes of the entries 1 to 7 - r cycles ahead. At B's Tree 2
cycle only the entries one and two cycles ahead are still held in registers
(the edge 6 and edge 7 registers). A read at edge 3 would also miss the
entries three and four cycles ahead, whose writes no register holds any
more. Two ordered packets to one destination picked three or four cycles
apart could then take different paths (row R12 of "Injection arbiter: design
review"). With the read at edge 5 the read misses only the two entries that
the registers hold, and forwarding from them is complete. The change costs
no cycle, because the state was used only at Tree 2 in any case.

Forwarding
----------

At Tree 2 the word read from the bank is replaced by the newest matching
register: first the edge 6 registers of both lanes and of the acknowledge
lane, then their edge 7 registers. The edge 6 register holds the younger
update and wins when both match. Within one stage the three lanes cannot
hold one destination, because their banks differ, and at most one register
of each edge matches. The load table is not forwarded, because load is
advisory.

An ordered entry whose forwarded ordered count is above zero takes the
forwarded pin in place of its own minimum. Otherwise the entry takes its own
minimum, which becomes the pin if the entry is ordered. The entry is scored
if the forwarded credits in use are below ``E2E_LIMIT``. It then adds one to
the credits in use, and to the ordered count if it is ordered, and the new
state is written at edge 7.

Cancel and rewind
-----------------

An entry that finds its destination at the end-to-end limit writes nothing.
It cancels the younger entries of its source that are in the pipeline and
rewinds the source's issue pointer to itself, and it is picked again later.
Because a source issues at most one entry per cycle, the younger entries are
at Tree 1 or earlier and none of them has written. The scored entries of a
source thus always form the front of its queue, and a younger entry cannot
take the credit that an older one waits for (the design review, row R3). Each failed
try counts in ``E2E_RETRIES``.

Acknowledge queue and lane
--------------------------

An acknowledge is registered at the notch pins and again on its way west. On
arrival its count is subtracted from the local outstanding count of its
path, and it enters a four-entry acknowledge queue. An acknowledge with the
destination, path and ordered flag of a waiting entry merges into it. The
acknowledge lane takes the oldest waiting entry through the pipeline in a
cycle in which neither request lane uses its bank, and subtracts its count
from the credits in use and, if it is ordered, from the ordered count. The
pair picker leaves the bank of the oldest waiting acknowledge free when that
acknowledge has waited 3 cycles, or when three entries stay past the cycle,
and only where the request lanes could otherwise cover that bank. Only then
does an acknowledge take a bank from a request. At most one acknowledge
arrives per cycle and one leaves whenever the reserve acts, so the queue
cannot overflow, and no acknowledge waits more than a few cycles. The counts
stop at zero, as the interface specification states in its section
Acknowledges.

The plan freed a bank only when three entries waited. The workload run
measured 1.884 grants per cycle with that rule, because an acknowledge every
cycle keeps the queue near three entries, and the pipeline model found that
under incast the one acknowledge that frees a credit can wait for ever while
failing entries re-pick its bank in every cycle (the design review, rows R13
and R15). The age limit of 3 cycles cures both: the workload run meets the
target (section `Throughput`_), and the model's incast run and the bench's
``+test=incast`` pass.

Model checking
--------------

The ordering and credit rules are checked by two models, which "Model
checking of the ordering and credit rules" gives with their sizes, their results and
what each leaves out. Its decisions are part of this specification. The
message model follows ordered and unordered packets of one destination on
two paths that reorder between them, acknowledges returned in any order, the
end-to-end credits and a core reset. The pipeline model runs the destination
state pipeline cycle by cycle, with both request lanes, the acknowledge
queue and lane, forwarding, and cancel and rewind. The message model checks
delivery order, and both check the counts against the packets outstanding,
the pin, and that all traffic drains. Each counterexample becomes a bench case.

Memories
========

All eight memories are the kit's two-port ``fakeregfile_128x64``: one read
port, one write port with a bit mask, and 8.36 x 33.6 um with its 210 signal
pins on one long edge. Its read data come 218 ps after ``rclk``, and its
inputs need 50 ps of setup and 50 ps of hold. The kit gives the macro a
typical timing view only, and the figures below that rest on it are
estimates. The project supplies a simulation model of its own, because the model
shipped with the kit has other ports.

Bank b holds the destinations with ``dest[1:0]`` equal to b, at row
``dest[8:2]``. The instances are as follows.

.. list-table::
   :header-rows: 1
   :widths: 18 40 20 22

   * - Instance
     - Word
     - Read by
     - Written by
   * - ``load_bank[0..3]``
     - ``PATHS`` loads of 4 bits, path i at bits 4i+3 to 4i
     - the lane that holds the bank, edge 3
     - feedback, one nibble per message through the bit mask
   * - ``state_bank[0..3]``
     - pinned path (4 bits), ordered count (8 bits), end-to-end credits in
       use (8 bits)
     - a request lane or the acknowledge lane, edge 5
     - the same lane, edge 7

A read and a write of one address in the same cycle return the old word. The
state pipeline forwards around this, and the load table does not need to.
Feedback messages for one row merge into one masked write, both in the same
cycle and while waiting in the bank's two-entry write queue. Only a message
for another row of a full queue is dropped and counted. End-to-end credits
are stored as credits in use. The sweep's zeros then mean no packet in
flight, and a limit written during traffic is safe (the design review, row R5). After
the core reset the sweep clears all eight memories in 128 cycles.

Clocks, resets and modes
========================

Clocks and modes
----------------

``clk`` and ``aclk`` come from one source, and each ``aclk`` rising edge
lies on a ``clk`` rising edge. A path between the two domains therefore has
one ``clk`` period and is timed as a synchronous path, with no synchronizer
and no exception. The two modes are as follows.

=========  ==========  ==========  ===========================  ===================
Mode       ``clk``     ``aclk``    Uncertainty (setup, hold)    Port budgets
=========  ==========  ==========  ===========================  ===================
``func``   1.176 ns    2.352 ns    35 ps, 8 ps                  section `Ports`_
``shift``  10 ns       10 ns       35 ps, 8 ps                  4.0 ns in and out
=========  ==========  ==========  ===========================  ===================

In ``shift`` both clocks come from the tester.

Resets
------

``rst_n`` resets the core and ``aresetn`` resets the AXI4-Lite slave. Each
pin is asynchronous, and a two-stage ``reset_synchronizer`` in its domain
samples it for assertion as well as release. Every register resets
synchronously, because the kit's scan flip-flops have no asynchronous reset,
and a reset level that fell between clock edges would reach their inputs
inside the setup window. In the running domain it would then be captured as
a half-written configuration or a corrupt handshake (the design review, row
R18). The two stages have no clear of their own, so the reset of each
domain is a register output timed like any other path, and it reaches the
other domain only through the registers that it resets. The core's
synchronizer has a third stage beside its first, which samples ``rst_n`` at
the same edge and clears ``req_ready`` at the edge at which the core reset
takes effect, one edge before the reset itself reaches the port register.
Its output has a whole ``clk`` period to resolve, and sign-off takes this
crossing on its stated reason. The stages are left out of the scan chains,
because in ``test_mode`` their outputs are held off.
No port accepts a transfer while the logic behind it is in reset, and the
interface specification, section Clocks and resets, gives what is seen at the
ports.

A core reset alone clears the queues, credits, counters and configuration
registers and starts the sweep. The core is ready once the sweep ends. Until
then ``req_ready``, ``s_axi_awready`` and ``s_axi_arready`` are low, an AXI
access already accepted is answered with SLVERR, and credit returns,
acknowledges and feedback are ignored. Configuration is held on ``clk``
because a core reset must reset the credits and the pool sizes together.

An AXI reset alone aborts only the access in the slave. The core keeps
running with its configuration.

A credit return or acknowledge for a grant made before a core reset must not
reach the block after it, because the block no longer counts that grant. The
link layer must therefore be reset with the core. Acknowledges already in the
fabric are not recalled by that reset, so ``E2E_LIMIT`` resets to zero and
software keeps it there until they have all arrived (the integration notes,
and the design review, rows R14 and R20). Each count is wide enough for every
value that legal traffic reaches: a path's local count holds the 130,560
packets that the end-to-end credits of 512 destinations allow. The counts
stop at zero and count what they discard, so a fault of this kind is seen in
the status registers instead of wrapping a count (the design review, row R4).

Scan
====

Full scan uses 12 chains with ``scan_in[11:0]``, ``scan_out[11:0]``,
``scan_en`` and ``test_mode``, which are declared in the RTL. The longest
chain must be at most 10% longer than the shortest. With the estimate of
6,500 flip-flops a chain holds about 540, and a load takes about 5.4 us at
100 MHz. A chain passes from an ``aclk`` register to a ``clk`` register, or
back, only through a lockup latch, because the two clocks have separate
trees that are not balanced against each other. Register groups with a
common load enable are clocked through ICG cells, whose test enable is
``scan_en`` to let all registers shift. In ``test_mode`` the synchronized
resets are held off, so that scan alone sets every register. Scan patterns
therefore do not exercise the reset logic.

The chains are stitched by location after global placement, which sets
their members, their single change of clock and their pins. Once the clock
trees are built, each chain is reordered within each clock segment so that
it follows its tree one branch at a time, the branch with the latest clock
at FF first. Neighbours in a chain then share a leaf buffer or a near
ancestor, and a shift path seldom captures later than it launches, so it
needs no hold buffer. The chain file that the scan shift check reads holds
this order.

Floorplan
=========

Outline
-------

The outline is a 1.6:1 rectangle whose northeast corner (40% of the width,
45% of the height) is cut out for the link layer's FEC block. Its size
follows from the estimate below at the starting utilization of 50%. The
flip-flop area is the kit's scan flip-flop (``SDFHx1_ASAP7_75t_R``), and the
other cell areas are assumed means.

===============================  =========  ============  ===========
Item                             Count      Area each     Area (um2)
===============================  =========  ============  ===========
Scan flip-flops                  6,500      0.3645 um2    2,369
Logic cells                      30,000     0.100 um2     3,000
Buffers and taps                 8,000      0.055 um2     440
Standard cells                   44,500                   5,809
Memories                         8          280.9 um2     2,247
Cells and memories                                        8,056
Core at 50% utilization                                   16,112
First synthesis with scan swap   36,241                   5,743
Core at 50%, L-shaped, run 01                             15,925
===============================  =========  ============  ===========

The L shape has 1 - 0.40 x 0.45 = 0.82 of its bounding box. With the width
W = 1.6 H, the area is 0.82 x 1.6 H\ :sup:`2` = 1.312 H\ :sup:`2`, so
16,112 um2 needs H = 110.8 um and W = 177.3 um. The bounding box is therefore
about 178 x 111 um, and the notch is about 71 x 50 um. This is an estimate,
which the first synthesis corrects. ``PATHS`` is set from the same synthesis,
and the outline is fixed at RTL freeze. The requirements estimate 50,000
placed instances. At that count, with the same mix, the cells take
6,527 um2 and the utilization would be about 54% (the design review, row
R11).

The first synthesis gave 36,241 cells and 5,743 um2 of standard cells once
every flip-flop is a scan flip-flop. With the 1.08 um core margin the outline
is 179.82 x 112.32 um, with a notch of 71.928 x 50.49 um on the site and row
grid and an L-shaped core of 15,939 um2, at 50.2% starting utilization. The
block places 42,819 cells and taps, 14% below the requirements' estimate of
50,000, and ``PATHS`` stays at 16, its largest value, so no setting comes
nearer to that estimate.

The die is the L-shaped polygon. Where the database cannot hold it, the
bounding rectangle stands in with a blockage on all layers over the notch,
and the abstract still has the L shape.

Placement
---------

The data flows from the west edge to the notch. The request intake fills the
west side over the whole height. The grant arbiter, the VC credit manager and
the grant multiplexer sit on its east side, and the grant loop stays in that
region. The memory row stands along the south edge east of the
intake. The scorer lanes and the destination state pipeline sit north of the
row, and the configuration registers and the AXI4-Lite slave sit near their
south pins. Only the two 41-bit grant words (outward) and the credit and
acknowledge returns (31 wires, inward) cross between the intake region and
the notch, each with a register at the notch pins.

Memory row
----------

The eight memories stand upright, with their pins on the long M4 edge, as
four mirrored pairs of ``load_bank[b]`` and ``state_bank[b]``. The pin edges
of each pair face a shared channel, which therefore serves 420 pins (288
inputs and 128 data outputs, plus four clock pins).

The channel width follows from the hold of the memory inputs. The memory
needs 50 ps of hold, and 58 ps with the hold uncertainty, while a scan
flip-flop's clock to output at FF is only 38 to 43 ps. Each input is
therefore driven by a register in the channel through one hold buffer of
about 25 ps at FF. Per channel that is 288 registers and 288 buffers, or
288 x (0.3645 + 0.0729) = 126 um2. A channel 14 um wide has
14 x 33.6 = 470 um2, and these cells fill 27% of it. The rest is left to the
420 pin wires and their vias, which make the channels the most crowded part
of the block. Each channel is therefore at least 14 um wide. The row is then
4 x (2 x 8.36 + 14) = 122.9 um long, and about 129 um with small gaps between
the pairs.

Pins
----

The pins are placed by edge as follows. Pins stay below M7, which is left to
the power straps.

======================================================  ======================  ====
Ports                                                   Edge                    Pins
======================================================  ======================  ====
``req_*``                                               west                    448
``grant0_*``, ``grant1_*``                              notch, vertical edge    82
``credit_*``, ``ack_*``                                 notch, horizontal edge  31
``feedback_*``, ``s_axi_*``, ``scan_*``, ``test_mode``  south                   182
``clk``, ``aclk``, ``rst_n``, ``aresetn``               south, middle           4
======================================================  ======================  ====

The west edge of about 111 um holds its 448 pins at a mean pitch of 0.25 um,
which is more than five M4 tracks.

Power grid
----------

The grid has M1 and M2 rails along the cell rows, M5 and M6 straps, and M7
straps. The M5 straps cross the memories and reach their M4 supply pins.
Supply enters at feed points on the M7 straps, on a 30 um grid for each net,
with the two nets offset by 15 um. Each feed point must lie on a strap of
its net, and the M7 straps of a net repeat with a period of 30 um. Because
the nets are offset by half of 30 um, the strap pitch of one net is 30 um
divided by an odd number. The 30 um feed pitch is 468.75 M7 tracks, and each
strap is snapped to the nearest track. The M6 straps of each net have the
same 6 um pitch, placed so that every feed point lies on a crossing of its
own net's M6 and M7 straps. A feed point between crossings sends its whole
current, up to 7.5 mA, along one M7 strap to the next via array, and the
first 2 um of that strap cost about 10 mV in run 03. The M5 straps over the
memories are 0.312 um wide, like the core's, because each memory's current
leaves through them alone.

The track shares follow from the strap width. The widest legal strap on M6
and M7 (0.544 um) blocks 11 tracks of 0.064 um, counting the 0.072 um spacing
of wide metal on each side, and carries the most metal per blocked track. A
30 um span has 468.75 tracks, of which the grid may take 117 on M6 (25%) and
140 on M7 (30%). A pitch of 6 um per net puts 10 straps in 30 um, which
block 110 tracks (23.5%) on each layer. The next odd divisor (30/7 um) would
need 154 tracks on M7, more than its share. Each net's mesh is then about
0.40 x 6 / 0.544 = 4.4 ohm per square on M7 and 0.38 x 6 / 0.544 = 4.2 ohm
per square on M6.

IR drop
-------

Static IR drop is held to 3% per rail at SS, which is 18.9 mV on each of
``VDD`` and ``VSS``, measured from the M7 feed points. Sign-off takes each
memory's power from the kit's placeholder Liberty view (4.7 mW at the
workload) and adds the 2 mW per memory that the limits give, so each memory
counts 6.7 mW (10.7 mA at 0.63 V) and the row 85 mA per rail. The cells'
power comes from the workload run at sign-off, 7.1 mW at SS in run 11
(commit 633708a), for a
total of 60.8 mW (an estimate, since it rests on the memories' model). The
drop is largest at the memory pins. Run 11 measured 2.25% on ``VDD`` and
2.56% on ``VSS`` from the feed points.

In a hierarchy the drops of the levels add. The block keeps its whole 3%,
measured from its feed points, and the drop of the top's grid up to those
points adds to it. The top must budget its share on top of the block's.

Budgets
=======

Port budgets count from the mean clock arrival at the registers. The
register overheads are the kit's SS figures for ``SDFHx1_ASAP7_75t_R`` at
20 ps slews: about 35 ps of setup and 90 ps from clock to output. Sign-off
derates cells and wires by 5%, and the memories by 10% because they have
only a typical view.

Grant loop
----------

The loop runs from the credit flag registers through both picks and the
credit update back to the flag registers.

====================================  ============
Step                                  Time (ps)
====================================  ============
Period                                1,176
Less setup uncertainty (35)           1,141
Less register setup (35)              1,106
Divided by the 5% derate              1,053
Less clock to output (90)             963
====================================  ============

The flags, the two 16-source picks, the conflict check and the counter and
flag update thus have 963 ps at SS. The placed timing at SS, with scan
flip-flops, clock gates, derates and uncertainty, must be within 5% of the
period before the first full pass.

Memory reads
------------

The load bank's read data feed the bank multiplexer and the weighted sums
of the Sum stage. The memory takes 218 ps plus the 10% derate, 240 ps, and
1,106 - 240 = 866 ps remain, or 825 ps after the 5% derate. The state bank,
read at edge 5, gives the same 825 ps to the forwarding multiplexer, the pin
override, the credit compare, the next state and the VC look-up of Tree 2.
The destination compares that steer the forwarding multiplexer depend only
on addresses known a cycle earlier and can be registered at edge 5. Both
figures are estimates, because they rest on the typical-only memory model.

Ports
-----

All ports except the clocks and resets are registered at the pin, on ``clk``
except ``s_axi_*`` on ``aclk``. Each input is assumed driven by
``BUFx2_ASAP7_75t_R`` and each output loaded with 5 fF. The time left inside
the block is the period less the budget, the setup uncertainty and the
register's setup (inputs) or clock to output (outputs). It is spent on the
wire and buffers between the pin and its register.

=====================================  ==========  ======  ===========  ===========
Ports                                  Direction   Clock   Budget (ps)  Inside (ps)
=====================================  ==========  ======  ===========  ===========
``req_valid``, ``req_data``            in          clk     530          576
``req_ready``                          out         clk     530          521
``grant0_*``, ``grant1_*``             out         clk     470          581
``credit_*``, ``ack_*``                in          clk     590          516
``feedback_*``                         in          clk     650          456
``s_axi_*`` inputs                     in          aclk    1,180        1,102
``s_axi_*`` outputs                    out         aclk    1,180        1,047
``scan_en``, ``scan_in`` (``func``)    in          clk     530          576
``scan_out`` (``func``)                out         clk     470          581
every port (``shift``)                 both        10 ns   4,000        5,875 out, 5,930 in
=====================================  ==========  ======  ===========  ===========

For example, the request path has 1,176 - 530 = 646 ps, less 35 ps of
uncertainty and 35 ps of setup, which leaves 576 ps. The feedback inputs are
the tightest, and their registers are placed closest to their pins.

Hold margin
-----------

Hold is repaired at FF to a slack of 12 ps rather than zero, in both modes.
The margin covers two losses that the block's own timing does not show when
the repair runs. The repair after the clock tree times the wires from their
global routes, and the routed block lost up to 7 ps of hold against that
estimate. A top level that times the block flat, with both netlists and their
parasitics, reads hold inside the block another 4 to 6 ps worse than the
block alone. The two losses add up to 11 to 13 ps.

The ECO stage that ends the layout flow repairs hold again on the routed
block, with extracted parasitics, to the same 12 ps, only at the endpoints
under it. It judges hold with the fast corner alone, as sign-off does, on
the constraints written as plain numbers from the routed block at FF,
because the port budgets' reference register depends on the corners loaded
in a session. Its own extraction reads register-to-register hold up to
3.7 ps better than sign-off's, so it repairs to 16 ps in its own view. The routing loss is then
behind the block, and a top that times it flat still finds 6 to 8 ps of hold
at its worst endpoint.

Hold at the ports
-----------------

Every input has a hold budget of 0 ps from the mean clock arrival. A port
register clocked at the mean therefore needs its hold time, the 8 ps of hold
uncertainty and the layout's 12 ps hold margin between the pin and its D
input, which is 25 to 30 ps at FF, or about three hold buffers. The sign-off
allows each register on a port path to be clocked up to 5% of its period
from the mean at every corner, which is 58.8 ps on ``clk`` and 117.6 ps on
``aclk``. Each leaf of the ``clk`` tree that clocks registers fed from an
input through buffers alone therefore hands those registers to a buffer of
their own, fed one buffer higher in the tree, and most of them are then
clocked about 30 ps early at SS and 13 ps early at FF. The ``aclk``
registers stay on their leaves, because most of them are port registers and
would carry the ``aclk`` mean with them. A tap climbs no further than 40 ps
from the mean at SS, which keeps 18 ps of the sign-off's limit for the
routed clock, and 20 ps at FF. The paths that leave these registers lose at
FF what their registers gain. Nine in ten of the request queue writes, which
have no logic between their two registers, have at least 18 ps to spare
above the hold margin, and the layout's hold repair covers the rest.

Latency
-------

A request is granted 9 cycles after the edge that samples it (section
`Pipeline`_), against the 10 allowed without contention. The tenth cycle
covers a pick held back once by the acknowledge queue. The latency run
(``+test=latency``) measures the worst uncontended figure with an
acknowledge on the request's bank in every cycle, and measured 9 cycles.

Throughput
----------

The peak is two grants per cycle, one per lane and grant bus. Each grant is
picked once, and the sustained rate is the picker's rate less the picks that
are cancelled. The picker loses a pick only in a cycle in which its heads (the
next entry of each source) do not cover two free banks. With h heads of
random banks and all four banks free, that happens with probability
4\ :sup:`1-h`, which is 6.3% at h = 3 and 1.6% at h = 4. With one bank held
for the acknowledge queue it is 3 x 2\ :sup:`-h` - 2 x 4\ :sup:`-h`, which is
9.2% at h = 5 and 4.6% at h = 6. If a bank were held for every acknowledge,
five heads would lose a pick in 9.2% of cycles, which is about the whole
margin of 0.1 grants per cycle above the goal. A bank is therefore held only
when an acknowledge has waited 3 cycles or three stay waiting, and only
where the lanes could cover it (the design review, rows R7 and R15). The
workload run (``+test=workload``) keeps eight sources backlogged to random
destinations. It measures each of the seeds 1, 3 and 13 over 50,000 cycles
after 1,000 cycles of warm-up, with every check of the reference model on for
the whole run, and fails if the lowest figure is under 1.9. Sign-off's goal
reads the lowest seed's figure, 1.911 grants per cycle in run 24 (1.912,
1.911 and 1.914), against at least 1.9.

Targets
-------

The targets that the budgets above serve are listed below, with the check
that measures each. None is measured yet.

=========================================  ==========================  =====================
Target                                     Value                       Checked by
=========================================  ==========================  =====================
Setup and hold, ``func`` and ``shift``     met at SS, hold also at FF  sign-off
Static IR drop                             at most 3% per rail         sign-off
Grants per cycle, workload run             at least 1.9                sign-off, bench goal
Request to grant, latency run              at most 10 cycles           sign-off, bench goal
Starting utilization                       50%                         floorplan check
SLVT cells                                 at most 28%                 project script
Grid tracks on M6 and M7                   at most 25% and 30%         project script
Scan chains                                12, within 10%              project script
Shapes on M8, M9 and their vias            none                        sign-off, project script
=========================================  ==========================  =====================

Verification
============

This section gives the meaning of the bench's timing where the runs depend
on the clock period. The runs themselves are listed in the README and in the
design review.

Reset-edge positions
--------------------

The ``reset_edges`` run, and ``counter_resets`` from release 1.1 on, drop a
reset pin between clock edges with a write of ``E2E_LIMIT`` in flight (the
design review, row R18). Each fall lies in the ``clk`` cycle that ends at an
``aclk`` rising edge, inside that cycle's low phase:

- after the bench's step at the falling ``clk`` edge, in which the bench
  counts the cycle, samples the outputs and drives the inputs. The bench
  counts a reset from the cycle of its fall, so a fall ahead of its step
  would be counted one cycle early;
- before the ``aclk`` rising edge, which is a rising ``clk`` edge and the
  first edge that samples the fall.

The three positions are named by their distance to the ``aclk`` edge at the
release period of 1.176 ns, where the low phase is 0.588 ns long. At a
period P, a position given as e ns lies e x P / 1.176 ns before the edge, so
that it keeps its share of the low phase. At 1.176 ns every fall lies at
the simulated time of releases 1.0 to 1.2.

==========  ==============  ============  ==========  ==========  =========================================
Position    At 1.176 ns     Share of the  At 1.1 ns   At 1.0 ns   Meaning
            (before edge)   low phase
==========  ==============  ============  ==========  ==========  =========================================
late        0.05 ns         8.5%          0.047 ns    0.043 ns    just before the sampling edge
middle      0.30 ns         51.0%         0.281 ns    0.255 ns    in the middle of the low phase
early       0.55 ns         93.5%         0.514 ns    0.468 ns    just after the bench's step (0.038 ns
                                                                  after the falling edge at 1.176 ns,
                                                                  0.032 ns at 1.000 ns)
==========  ==============  ============  ==========  ==========  =========================================

The figures at 1.1 and 1.000 ns follow from the rule, and run 18 measured
them, with those at 1.176 and 0.9 ns, through a monitor of the reset pins.

A position less than one time step (1 ps) from either end of the low phase
cannot be placed. The run then ends with an error that names the position
and the period, and with ``BENCH FAIL``. With the three positions above this
happens only below a period of about 0.031 ns, where the early position
comes within 1 ps of the falling edge.

The simulations have no delays: the RTL is zero-delay, and the netlists'
cells come from Liberty without delays. The three positions therefore
differ only in their place between the bench's step and the edge. How near
to an edge a real pin may fall is left to static timing, through the reset
pins' ``set_max_delay`` and the two-stage synchronizers (section Resets).

ECO 1: grant counters
=====================

Release 1.1 adds the counters ``GRANTS`` and ``NONMIN_GRANTS`` (interface
specification, section Grant counters) to the routed and signed-off block of
release 1.0, as a functional ECO. The RTL and constraints of release 1.0
stay as released, and the flow still builds the 1.0 database from them. The
RTL and bench changes are one patch, which the build applies to a copy. The
ECO is a scripted stage on the 1.0 database (the ECO stage's result), and it
has a sign-off configuration of its own, ``injection_arbiter_eco1``.

Change
------

The configuration registers gain a fourteenth register kind for the word
pair 0x210 and 0x214, so the decode has one more select register. The two
counters take their events from the grant buses' output registers
(``grant0_valid``, ``grant1_valid`` and bit 26 of each grant word), which sit
at the notch. One new clock gate serves both counters, since a non-minimal
grant is always a grant. The read data and the error flag of the response
are the only registers of release 1.0 whose next state changes.

The changed registers and their cones are listed below.

=========================================  ========  ==========================================
Registers                                  Count     Change
=========================================  ========  ==========================================
``grant_counter[0].value`` (``GRANTS``)    16        new, cone copied from the patched netlist
``grant_counter[1].value``                 16        new, cone copied from the patched netlist
``select[13]``                             1         new, decode cone copied
``grant_counter_gate`` (clock gate)        1         new, enable cone copied
``config_read_data[15:0]``                 16        read data multiplexer, end patched
``config_error``                           1         one more select bit, end patched
=========================================  ========  ==========================================

Cones
-----

The patched RTL is synthesized with the release's script and settings. The
ECO script reads that netlist in a session of its own and walks back from
the D pins of the 34 new registers and the enable of the new clock gate.
The walk stops at a register output or a port. Every register keeps its
name in both netlists, so each boundary is found in the 1.0 database by the
register's instance name and output pin. Buffers in a cone are not copied,
because they carry no function and the repair buffers the copied nets as
the 1.0 placement needs. Gates and inverters are copied with their
synthesized cell, 148 of them. Shared logic such as the write strobe and the
core reset term is copied, not shared, which costs about ten gates and keeps
every 1.0 net's function as it was. A boundary value often has buffered
copies across the block (the core reset, the scan enable), and each new pin
joins the copy nearest to its cell.

The read data multiplexer is an AND-OR of 14 register kinds over 32 bits.
Its cone in the patched netlist is large and restructured throughout, while
the change adds one term to bits 15 to 0. The ECO therefore keeps the 1.0
cone and adds the new term at its end. For each bit, an AOI22 selects the
inverted counter bit by ``index[0]`` and an AO21 adds it under
``select[13]``, so that D becomes the 1.0 read value OR the new term. Two
inverters give ``select[13]`` and ``index[0]`` in true form, since the scan
flip-flops have only an inverted output. The error flag gets one AND2 with
``select[13]`` inverted. That is 35 cells, and no 1.0 cell is left driving
nothing. The stage still looks for gates whose output lost its last load to
the edits and removes them, and it found none.

Placement
---------

The fill cells are taken out, and every 1.0 cell is locked in each
legalization. The new cells start at the centroid of the cells that they
connect to and are legalized into free sites, so they sit between their
boundary registers. The counters
lie between the notch output registers (around x = 66 to 110 um,
y = 60 to 78 um) and the configuration registers (x = 110 to 160 um,
y = 8 to 60 um), where the placed utilization is about 55%. The fill is placed
again only after the last route, so no 1.0 cell has to give way to a new
one (design review, R23).

Clock tree
----------

Each 1.0 counter has its own clock gate, followed by one clock buffer for
its 16 registers. The new clock gate is joined to the same leaf of the
``clk`` tree as the 1.0 counter gates, and drives one buffer of the 1.0
counters' cell for each new counter. The plan expected the new registers
to see the insertion delay of the 1.0 counters within a few picoseconds.
Run 12 measured them 33 ps later at SS (266 to 268 ps against 233 ps),
which the setup and hold repair covers. ``select[13]``
joins the leaf net of the other select registers behind the decode's clock
gate. No other clock net changes.

Scan
----

The patched netlist has plain flip-flops. Each new register is placed as the
scan flip-flop of the same drive that the 1.0 floorplan swaps in, with its
scan enable taken from the nearest 1.0 scan enable net. Each is inserted
after the nearest 1.0 register of a ``clk`` segment of a chain, so no
lockup latch is needed. The chain file of the release is rewritten with the
new positions and the inversion of every register after them. The chains
are 645 or 646 registers long in release 1.0, so even with all 33 in one
chain they stay within 6% of each other, inside the 10% allowed.

Timing repair
-------------

The new cells are routed and extracted before any repair, so that the
repair sees their wires and the new clock leaves (design review, R24). The
repair then runs as in the 1.0 ECO stage, in both modes: slew, capacitance
and fanout, then setup at SS, then hold at FF to 12 ps plus the 4 ps guard,
on the constraints written as plain numbers from the 1.0 database. Setup is
repaired to 10 ps, because the counters read up to 7 ps worse after the
final extraction than in the repair of a first trial. Every 1.0 cell is
marked do-not-touch during repair, so that only the new cells are resized
and buffers go only on nets that the ECO changed or that already fail. The counter path runs from a grant register through a
population count, a 16-bit increment, saturation and the clear multiplexer,
about 12 gates, and about 60 um of wire from the notch registers, against
a 1,176 ps period. The 1.0 block's worst setup path has 43.9 ps of slack
and lies on a memory read, away from the new logic. The new read term adds
two gates ahead of ``config_read_data``, whose paths had several hundred
picoseconds to spare in release 1.0. Hold needs buffers on the scan inputs
of the new registers, which come from adjacent registers, about one each.

Routing
-------

The nets whose pins changed, the nets of every new or resized cell and the
nets of moved cells lose their wires and are routed again incrementally, as
in the 1.0 ECO stage, once after the edits and once after the repair. The
router keeps the other wires.

Frozen table
------------

The ECO's sign-off configuration compares its layout with the 1.0 database.
It keeps the ports, pins, pin order, outline, placement and clock tree. Only
the new clock sinks and tree cells are excepted: the 33 new registers, the
new clock gate and its two buffers. The read data and error registers keep
their clock and place, and no item of the table covers their logic, which
the equivalence check proves against the patched netlist (design review,
R22).

Size
----

The estimate of the ECO's size is below, with the limit of each figure in
the sign-off configuration at twice the estimate.

==================================================  ========  =======
Item                                                Estimate  Limit
==================================================  ========  =======
New registers and clock gate                        34
Copied cone gates                                   148
Read data and error patch                           35
Clock buffers                                       2
Hold and repair buffers                             43
Cells added                                         262       524
Cells removed                                       0         0
Cells moved                                         0         0
New nets                                            262
1.0 nets with new or lost pins                      115
Nets routed again                                   377       754
==================================================  ========  =======

Each new cell drives one new net. The hold buffers are one for each of the
33 new scan inputs and ten for other paths. The 1.0 nets with new or lost
pins are about 60 boundary nets, 17 read data and error inputs, 33 scan
inputs split by an inserted register, and the scan enable and clock leaves
that gain a load.

1 GHz grade
===========

The 1 GHz grade is release 1.1 closed at a core clock of 1 GHz. It keeps the
function cycle for cycle, the L-shaped die, the 747 signal pins and the
supply feed points, and it is built by a flow of its own from the same RTL.
The released files stay as they are.

Definition
----------

The grade's function is the release 1.1 RTL with the ECO 1 patch, and with
any grade patch applied after it. A grade patch may only restructure logic
within a cycle. A change that adds a cycle anywhere is outside the grade.
The grade's files are listed below.

=================================  ============================================
Item                               Grade
=================================  ============================================
Constraints                        ``constraints/1ghz/`` (func, shift and flow)
Flow settings                      ``flow/config_1ghz.mk``
Power grid                         ``flow/pdn_1ghz.tcl``
Build folder                       ``build/grade``
Sign-off configuration             ``injection_arbiter_1ghz``
=================================  ============================================

The clocks and modes are those of section `Clocks and modes`_ at the new
periods below. Timing is closed at SS with 5% on-chip variation, and hold
also at FF. Every ``set_max_delay`` on the reset pins is at most 1.0 ns in
both modes.

=========  ==========  ==========  ===========================
Mode       ``clk``     ``aclk``    Uncertainty (setup, hold)
=========  ==========  ==========  ===========================
``func``   1.000 ns    2.000 ns    35 ps, 8 ps
``shift``  10 ns       10 ns       35 ps, 8 ps
=========  ==========  ==========  ===========================

Each functional port budget is the 850 MHz budget scaled by 1000/1176 and
rounded up to the picosecond. The shift budgets stay at 4.0 ns.

=====================================  ==========  ======  ===========  ===========
Ports                                  Direction   Clock   850 MHz      1 GHz
=====================================  ==========  ======  ===========  ===========
``req_*``                              both        clk     530 ps       451 ps
``grant0_*``, ``grant1_*``             out         clk     470 ps       400 ps
``credit_*``, ``ack_*``                in          clk     590 ps       502 ps
``feedback_*``                         in          clk     650 ps       553 ps
``s_axi_*``                            both        aclk    1,180 ps     1,004 ps
``scan_en``, ``scan_in`` (``func``)    in          clk     530 ps       451 ps
``scan_out`` (``func``)                out         clk     470 ps       400 ps
=====================================  ==========  ======  ===========  ===========

Timing budget
-------------

At 1 GHz the register-to-register budget of section `Budgets`_ becomes the
following.

======================================  ============  ============
Step                                    Grant loop    Memory read
======================================  ============  ============
Period                                  1,000         1,000
Less setup uncertainty and setup (70)   930           930
Less the derated memory access (240)                  690
Divided by the 5% derate                886           657
Less clock to output (90)               796
======================================  ============  ============

Every register-to-register path loses 176 ps. A path between the two clocks
also loses 176 ps, since it keeps one ``clk`` period. A port path loses 176 ps
less the cut in its budget, which comes to 79 to 106 ps on the ``clk``
ports and the whole 176 ps on the ``s_axi_*`` ports, whose budgets scale
with ``aclk``.

The release 1.1 routed block was timed at SS with sign-off's parasitics and
constraints, in sign-off and in the layout tool. Sign-off finds 1,125 setup
endpoints under 176 ps. The layout tool, with sign-off's parasitics, finds
1,153, all of them failing with the 1 GHz constraints, and its worst path at
1 GHz is -136.1 ps. They are grouped by unit below, with sign-off's worst
slack, that slack less 176 ps, and the gates on the worst path at 1 GHz.

=============================================  =========  =========  =========  =====
Class (start to end)                           Endpoints  850 MHz    1 GHz      Gates
=============================================  =========  =========  =========  =====
Grant loop (heads, credit flags, order)        696        +47.4      -128.6     26
Memory read into the scorer lanes              95         +44.0      -132.0     15
Grant counters (ECO 1)                         29         +55.5      -120.5     20
Pair picker into the request slots             211        +58.4      -117.6     27
Request slots into the pair picker             31         +94.3      -81.7      19
Grant word into outstanding counts             21         +89.5      -86.5      23
Destination state forwarding and next state    31         +124.4     -51.6      16
Configuration read data                        9          +121.2     -54.8      15
Load table write queue                         2          +169.2     -6.8       13
Total                                          1,125
=============================================  =========  =========  =========  =====

The grant loop holds 439 endpoints from the source heads into the VC credit
manager, 132 into the grant arbiter's order registers and pick word, 70 back
into the heads and 55 from the credit flags. The pair picker class ends at
``candidate_stored`` in every source. The memory read keeps 240 ps of
derated access, which no cell choice changes, so its 15 gates have 657 ps
where they had 825 ps.

No port path is among them. The registered ports keep their hold buffers,
and the port and AXI paths were timed with the 1 GHz budgets as follows.

================================================  =========  =========
Path                                              850 MHz    1 GHz
================================================  =========  =========
``feedback_*`` to port registers                  +284.7     +205.7
``req_ready`` out                                 +305.4     +208.4
Grant words out                                   +346.6     +240.6
``credit_*``, ``ack_*`` to port registers         +347.4     +259.4
``s_axi_*`` in                                    +926.1     +750.1
``aclk`` slave to ``clk`` configuration           +258.6     +82.6
Memory inputs                                     +265.5     +89.5
Reset pins (``set_max_delay``)                    +1,072.4   +896.4
================================================  =========  =========

Each class is closed in this order: threshold voltage and sizing on its
paths, then placement, then same-cycle restructuring of the RTL. The grant
loop and the pair picker stay beside the intake, and their flag and pick
trees are restructured only if the swaps leave them short. The memory read
class gets LVT and SLVT first, because its gates carry all of its loss. The
grant counters' carry chain of AND2 cells can be rebuilt as a faster
incrementer in the ECO's style without changing a cycle.

The layout tool reads the worst path 41.6 ps lower than sign-off on the
released block (2.4 ps against 44.0 ps) and counts 1,233 endpoints under
176 ps. With sign-off's parasitics it reads 40.0 ps, so about 37.5 ps of the
gap is the flow's extraction. Section `Timing correlation with sign-off`_
splits the rest by path and gives what the grade's flow does about it.

Threshold voltage plan
----------------------

The kit's SS cells give the figures below for common cells at a 20 ps input
slew and 2.88 fF of load. An LVT cell is about 22% faster than its RVT
version and an SLVT cell 36% faster. Leakage grows about 7 and 45 times, and
internal energy about 8% and 30 to 70%.

=============  =====================  =====================
Cell           Delay R / L / SL (ps)  Leakage R / L / SL (nW)
=============  =====================  =====================
``INVx1``      26.8 / 21.6 / 18.3     0.7 / 4.8 / 30.7
``NAND2x1``    29.5 / 23.1 / 19.0     1.0 / 7.2 / 46.3
``AND2x2``     47.9 / 37.1 / 30.6     2.3 / 15.1 / 96.2
``AO22x1``     51.0 / 38.8 / 31.6     1.5 / 10.3 / 65.6
``FAx1``       52.8 / 40.4 / 32.8     2.9 / 19.6 / 124.9
``SDFHx1``     97.6 / 72.6 / 58.0     3.7 / 25.3 / 161.6
=============  =====================  =====================

At 1 GHz, 11,283 cells (26%) lie on a failing path. A worst path at 1 GHz
carries about 852 ps of cell delay, and 768 of the 1,153 endpoints need more
than their RVT delay swapped to LVT can give, so part of their path must be
SLVT. A trial repair by threshold voltage alone in the layout tool changed
907 cells, raised the worst path from -136.1 ps to -39.5 ps and left 822
endpoints failing before it stopped. On average 83% of a failing path's RVT delay
must be swapped, and the paths that need SLVT need it on about 40% of their
cells. The plan therefore counts about 9,400 swaps in the failing cone
(83% of 11,283), 3,000 of them to SLVT (40% of the two thirds that need
it) and 6,400 to LVT, which gives the mix below.

==========  ===========  ============  ==================
Flavor      Release 1.1  Grade (est.)  Leakage each (SS)
==========  ===========  ============  ==================
RVT         39,379       30,000 (68%)  1.9 nW
LVT         3,874        10,300 (23%)  14.7 nW
SLVT        773          3,800 (9%)    70 nW
==========  ===========  ============  ==================

The SLVT share stays far below its limit of 28%. The swaps add about
0.29 mW of leakage and 0.19 mW of internal power at 1 GHz. With repair
buffers and sizing the plan counts 1 mW in all.

Power and IR drop
-----------------

Sign-off's 60.85 mW at 850 MHz is 37.7 mW from the memories' Liberty view,
16 mW of added memory power and 7.1 mW of cells, of which 0.19 mW is cell
leakage and 1.03 mW memory leakage. The dynamic parts scale by 1000/850 and
the added memory power becomes 2.4 mW each.

===========================================  =========  =========
Item                                         850 MHz    1 GHz
===========================================  =========  =========
Memories, Liberty view                       37.7 mW    44.2 mW
Memories, added (8 x 2.0 and 8 x 2.4)        16.0 mW    19.2 mW
Cells                                        7.1 mW     8.3 mW
Threshold-voltage swaps and repair                      1.0 mW
Total                                        60.85 mW   72.7 mW
===========================================  =========  =========

The drop scales with the current. On the released grid ``VSS`` becomes
2.56% x 1.195 = 3.06% and ``VDD`` 2.25% x 1.195 = 2.69%, so ``VSS`` fails
its 3% before timing closure starts.

Power grid
----------

The released grid loses its drop mostly on M6, which M6's share of 23.5%
against 25% and its overflow at channel 2 leave no room to widen. From the
currents of sign-off's solution, M6 takes 60% of the resistive loss of
``VSS`` and 46% of ``VDD``, M7 23% and 36%, and M5 14% and 17%. M7 is
already at its widest legal strap (0.544 um). The grade therefore adds M7
straps and widens the M5 straps over the memories, where the drop peaks.

The M7 pitch of each net becomes 30/7 = 4.286 um, the next odd divisor of
30 um, so that 14 straps stand in each 30 um and the two nets still
interleave half a pitch apart. The straps through the feed points stay
0.544 um wide and the others are 0.416 um (9 tracks each). The first
``VDD`` strap is at x = 3.286 um and the first ``VSS`` strap at x = 5.429 um,
so x = 29 um and x = 14 um fall on straps, and M6 keeps its 6 um pitch with
``VDD`` at y = 17 um and ``VSS`` at y = 2 um. Every feed point thus stays on
a crossing of its own net's M6 and M7 straps. The M5 straps of the memory
grid go from 0.312 um to 0.696 um at the same pitch, while the core's M5
straps stay as they are.

========================  ================  ================
Layer                     Release 1.1       Grade
========================  ================  ================
M5 over the memories      0.312 um          0.696 um
M6 pitch, width           6 um, 0.544 um    unchanged
M6 tracks                 110 (23.5%)       110 (23.5%)
M7 pitch                  6 um              4.286 um
M7 width                  0.544 um          0.544 um at feed points, 0.416 um
M7 tracks per 30 um       108 (23.0%)       130 (27.7%)
M7 metal per 30 um        5.44 um           6.08 um
========================  ================  ================

The track counts above are blocked tracks, wide-metal spacing included, as
the floorplan check counts them. The targets check counts supply metal area
over track area instead, and reads M6 18.0% and M7 20.0% on the grade.

The M7 mesh gains 12% of metal and the memories' M5 straps 123%. The
grade's own target is 2.8% per rail, which leaves 0.2% of the 3% limit for
the last repairs. Sign-off's IR check on the grade's trial layouts at
1 GHz, after the flow's threshold-voltage swaps, read the drops below
(run 15).

=============================================  =========  =========
Grid                                           ``VDD``    ``VSS``
=============================================  =========  =========
Released grid                                  2.65%      3.03%
Seven M7 straps, memory M5 0.504 um            2.44%      2.89%
Seven M7 straps, memory M5 0.696 um            2.29%      2.82%
=============================================  =========  =========

The worst ``VSS`` drop lies on ``state_bank[2]`` and the worst ``VDD`` drop
on ``load_bank[3]``, so the memory straps carry the rest of the loss.

Port register clock window
--------------------------

Sign-off lets a port register be clocked 5% of the period from the mean,
which is 50 ps at 1 GHz against 58.8 ps at 850 MHz. Release 1.1 measured
38.5 ps at SS, 26.7 ps at TT and 19.8 ps at FF on ``clk``, and 6.3 ps on
``aclk`` (100 ps allowed). The window holds with 11.5 ps to spare. The
grade's flow keeps the port-register taps of section `Hold at the ports`_
with the released climb limit of 40 ps, because the tree script is shared
with the releases, which must rebuild byte for byte. Sign-off's clock check
judges the window at 50 ps on every layout of the grade.

Timing correlation with sign-off
--------------------------------

Sign-off times the routed block with OpenROAD's extraction of the kit's
rules, via resistances of 17.2, 11.8 and 8.2 ohm a cut (V1 to V3, V4 and V5,
V6), and reads each input of a gate alone from its Liberty table. The layout
tool's own extraction reads 15% more wire capacitance on the same layout
(18% on the median net), and the tool times the inputs of a gate that share
one net as switching together. The table below gives, for release 1.1 at SS
in ps, the layout tool's own slack, the part that each cause takes from it
and sign-off's slack. Liberty files, derates, CRPR and clock propagation
agree between the tools.

=================================  ===========  ==========  ======  =========
Path                               Layout tool  Extraction  Inputs  Sign-off
=================================  ===========  ==========  ======  =========
Counter 1 bit 5 (flow's worst)     +2.4         +37.5       +21.7   +61.8
Counter 0 bit 12                   +7.7         +38.3       +9.5    +55.5
Memory read (sign-off's worst)     +36.0        +8.0        0       +44.0
Credit path of the release logic   +26.7        +20.2       +0.4    +47.4
=================================  ===========  ==========  ======  =========

Every difference makes the layout tool read register paths lower than
sign-off, so the grade's flow keeps its own extraction and gate timing, and
the 8 to 38 ps that it reads below sign-off on register paths act as setup
margin in its repairs. Hold moves the other way: the heavier extraction
slows data paths at FF, which the ECO stage's hold guard of 4 ps covers.
``make timing-correlation`` times the same paths in both tools on any
routed layout, and its table is kept in each run record.

Output port paths are an exception that the flow keeps. At the reference
register of the port budgets the layout tool captures with the early clock
arrival and credits CRPR, while sign-off takes the late arrival. The layout
tool therefore reads output paths 30.9 ps below sign-off, in the same way as
the hand-off SDC, and output budgets are judged by it.

Risks
-----

The main risks are as follows.

* The flag and pick trees of the grant loop may not close with cells
  alone. Restructuring is then the only way that keeps the cycle count.
* The memory read rests on the kit's typical view, and its 240 ps can
  differ from silicon in either direction.
* If the flow's extraction is not correlated first, it repairs 108
  endpoints that sign-off passes, besides the 1,125 that sign-off fails.
* The IR estimate is by layer share, not solved. A shortfall on ``VSS``
  costs denser M5 straps over the memory row, which the channels must
  then route around.
* M6 stays at 23.5% with overflow at channel 2, so any extra buffering near
  the memory row can raise global-route overflow there.

Spare cells (release 1.3)
=========================

After tape-out a functional change can be made in metal alone, and only
with cells that the base layers already hold. Release 1.3 therefore lays
spare cells into free sites of release 1.1's routed database and becomes
the 850 MHz tape-out and hand-off database in place of release 1.1. No cell
of release 1.1 moves and none is removed. The ports, pins, pin order,
outline and feed points are release 1.1's, and so is the function. The
spares are a scripted stage on release 1.1's database, as make rebuilds it,
with a sign-off configuration of its own, ``injection_arbiter_spares``.
The 1 GHz grade and releases 1.0 and 1.1 get no spares.

Mix
---

Every cluster holds the same mix, listed below. A change in metal is made
of small gates, so the mix covers every two-input function, the two
complex gates that the read and enable paths of the configuration
registers use most, a scan flip-flop and drive for longer wires. The kit's
library has no 2:1 multiplexer, so an AO22 with a spare inverter on its
select takes that part. AND2 is held three times, because gating a counter
event or an enable is an AND with the inverted control, and a change of
that kind draws on several at one place. Two inverters allow a multiplexer
select and a true form of an inverted output in one cluster.

==========  =======================  =====  ==========================================
Kind        Cell                     Count  Use
==========  =======================  =====  ==========================================
flop        ``SDFHx1_ASAP7_75t_R``   1      the scan flip-flop that the floorplan swaps in
mux         ``AO22x1_ASAP7_75t_R``   2      2:1 multiplexer with an inverter on the select
and2        ``AND2x2_ASAP7_75t_R``   3      gating, decode
or2         ``OR2x2_ASAP7_75t_R``    1      enables, read terms
nand2       ``NAND2x1_ASAP7_75t_R``  1      decode
nor2        ``NOR2x1_ASAP7_75t_R``   1      decode
aoi22       ``AOI22x1_ASAP7_75t_R``  1      read multiplexer terms
oai22       ``OAI22x1_ASAP7_75t_R``  1      enables
xor2        ``XOR2x1_ASAP7_75t_R``   1      compare, parity
inv_small   ``INVx1_ASAP7_75t_R``    2      select and polarity
inv_large   ``INVx3_ASAP7_75t_R``    1      drive
buf_small   ``BUFx2_ASAP7_75t_R``    1      hold, short nets
buf_large   ``BUFx4_ASAP7_75t_R``    1      fanout and long nets
tiehi       ``TIEHIx1_ASAP7_75t_R``  1      tie for inputs
tielo       ``TIELOx1_ASAP7_75t_R``  1      tie for inputs
==========  =======================  =====  ==========================================

A cluster is 19 cells and 2.04 um\ :sup:`2`. Every spare is RVT, because
a later swap to another threshold voltage would change a base layer. The
mix is kept in ``flow/spare_mix.csv``, which the stage and the own check
read.

Grid
----

The clusters stand on two grids. A 12.5 um grid covers every 12.5 um tile
that holds a register of the configuration access path (the select, index,
acknowledge, read data and error registers and the slave's address, data,
strobe, write and request registers), a status counter or its event
register, or a grant valid register of the grant arbiter. These are the
registers that a change of the register map or of the counters touches. A
25 um grid covers the rest of the core. Each site is its tile's centre, or
else the allowed point nearest to it, within the tile on the 12.5 um grid
and within 6.25 um on the 25 um grid. A site keeps 2 um from the memories'
halos, from the south pin channels between the two memories of a pair up
to the memories' top edge, and from the core edge, where the ports stand.
The stage legalizes each cluster into the free sites around its site, with
every release 1.1 cell locked.

The grids give 15 clusters at 12.5 um, around the counters
(x = 80 to 145 um, y = 40 to 60 um), the notch's grant valid registers
and the slave and read data registers east of the last memory pair
(x = 155 to 170 um), and 16 clusters at 25 um. That is 589 cells, 1.3% of
the block's 44,034 cells (fill and taps aside), and 63 um\ :sup:`2`. The
plan's estimate of about 450 cells assumed fewer clusters. With the full
mix on these grids the count is 589; a mix of one cell of each kind would
give 465, but then a change that gates several events at one place would
draw its AND2 gates from clusters 25 um and more apart (design review,
E4).

Ties and outputs
----------------

Each cluster's tie-low cell drives the inputs of its flip-flop,
multiplexers, AND2, OR2 and XOR2 gates, and its tie-high cell those of the
other gates, so that neither tie drives more than 24 pins. Every output is
left open. An ECO disconnects a spare's inputs from its ties and joins
them to the new logic.

Spare flip-flops
----------------

The spare flip-flops' clock, data, scan input and scan enable pins are
tied low in release 1.3. A flip-flop clocked from the nearest leaf would
sit behind a clock gate near the configuration registers, where the
leaves of the decode, response and counter gates run, or on ``aclk`` near
the slave. A register on such a leaf misses writes or resets (design
review, E2). An ECO that uses a spare flip-flop therefore joins its clock
pin to the nearest leaf of the free-running ``clk`` tree, with a
``clock_tree`` exception for it in its sign-off configuration, and its
clock report gives that register's insertion delay against its
neighbours.

Tied clocks cost no clock power in release 1.3. Clocking the 31 spare
flip-flops from ``clk`` leaves would add about 0.5 fF of pin and 1 fF of
wire each, about 20 uW at 0.7 V and 850 MHz with their internal clock
power, a small share of the block's power, but also 31 loads on leaves
whose skew was balanced in release 1.1.

Frozen table and targets
------------------------

The configuration ``injection_arbiter_spares`` compares the final layout
with release 1.1's final DEF. It keeps the ports, pins, pin order, outline,
placement, logic and clock tree, with the spares (``spare_*``) excepted.
Its own targets are no release cell moved or removed and at most 589 cells
added. Every own check of release 1.1 also runs on release 1.3, and an own
check of the spares counts them by kind and cluster, checks their ties,
open outputs and threshold voltage, and gives the distance from every
configuration, counter and grant arbiter register to the nearest spare of
each kind.

ECO 2: counter freeze (release 1.3.1)
=====================================

Release 1.3.1 adds ``COUNTER_CONTROL`` with its bit ``FREEZE`` (interface
specification, section Counter control) to release 1.3 as a change in metal
alone. The same cells stay in the same places, fill included: no cell is
added, removed, moved, resized or given another threshold voltage. Spare
cells take the new logic, and only wires and vias change, on M1 to M7. The
RTL, bench and reference model changes are one patch on release 1.1's
patched sources, which the build applies to a copy, and the ECO is a
scripted stage on release 1.3's database with a sign-off configuration of
its own, ``injection_arbiter_eco2``.

Change
------

The patch adds one register, ``counter_freeze``, on the free-running
``clk``. It is loaded under an enable, a write access with
``s_axi_wstrb[0]`` high and the held configuration address equal to 0x218,
and it is cleared by the core reset. The address is decoded combinationally
from ``config_address``, which the slave holds from before the request
until the acknowledge. A registered select bit like those of the other
register kinds would need a second spare flip-flop behind the decode's clock
gate, and a layout with one spare flip-flop could not match it (design
review, E3). The release registers whose next state changes are listed
below.

=========================================  =====  =============================================
Registers                                  Count  Change
=========================================  =====  =============================================
``counter_freeze`` (``FREEZE``)            1      new, a spare flip-flop
``counter_events`` (counters 0 to 3)       6      D gated by ``FREEZE``; two bits are constant
``grant_counter[1:0].value``               32     reset term also set by a clear under ``FREEZE``
``grant_counter_gate`` (clock gate)        1      enable gated by ``FREEZE`` but for reset and clear
``config_read_data[0]``                    1      ``FREEZE`` read at 0x218
``config_error``                           1      no SLVERR at 0x218
=========================================  =====  =============================================

Cuts
----

No spare gate may sit on a counter's increment or saturation path, which
for the grant counters closed in ECO 1 only after resizing and buffering
that a change in metal cannot repeat (design review, E1). Each counter is
therefore cut where its events or its clock enter, and what a clear loads
is cut with it, so that a clear under ``FREEZE`` leaves 0.

* Counters 0 to 3 register their events before the adders. Each event
  register's D input takes an AND2 with ``FREEZE`` inverted, so under
  ``FREEZE`` the registers hold no event, the counters' clock gates stay
  closed, and a clear loads the zero that the event registers hold.
* The grant counters count the grant buses' output registers directly, so
  their events cannot be gated ahead of the adders. Their clock gate's
  enable takes an AND2 that lets only a reset or a clear through under
  ``FREEZE``. The core reset term of their next-state logic, which ECO 1
  built as one active-low net, takes an AND2 that also drops it for a clear
  under ``FREEZE``, so such a clear loads zero as a reset does.

The worst slack of the paths through each cut pin in release 1.1's
sign-off is given below, as ``make eco2-cut-slack`` reads it with sign-off's
extraction, setup at SS and hold at FF. Every cut has at least 100 ps of
setup slack, so a spare gate and up to 15 um of wire fit.

==============================  ============================================  ==========  ========
Counter                         Cut pin                                       Setup (ps)  Hold (ps)
==============================  ============================================  ==========  ========
``FEEDBACK_DROPS``              ``counter_events[0]`` D                       285.5       85.0
``CREDIT_DISCARDS``             ``counter_events[2]``, ``[3]`` D              954.2       21.3
``ACK_DISCARDS``                ``counter_events[4]`` D                       899.9       31.3
``E2E_RETRIES``                 ``counter_events[6]``, ``[7]`` D              825.7       54.0
``GRANTS``, ``NONMIN_GRANTS``   ``grant_counter_gate`` enable                 325.9       102.9
``GRANTS``, ``NONMIN_GRANTS``   core reset term, 5 pins of ECO 1's gates      652.0       27.0
==============================  ============================================  ==========  ========

Bits 1 and 5 of ``counter_events`` are constant in release 1.1's netlist
and need no gate. The read data bit 0 (132.2 ps) and the error flag
(582.7 ps) take one gate each. The hold slacks grow with the added gate.

Mapping onto spares
-------------------

The change is 37 gates: the decode of 0x218 in four levels, the enable and
next-state logic of ``FREEZE``, its flip-flop and a buffer for the 10 loads
of ``FREEZE`` at the counters, six event gates, four gates at the grant
counters, and one gate each on the read data and the error flag. The ECO
script names each gate with its function and its nets, and the release
nets that it reads, with a check of their drivers. Each gate starts at the
mean place of the release cells it connects to and settles between its
neighbours, and then takes the nearest free spare of its kind. The gates at
the cuts choose first. A NAND2 or NOR2 may also take an AOI22 or OAI22 with
its inputs doubled, which computes the same function.

The trial mapping (``make eco2-trial``, with no edit) was run on the
release 1.3 placement before that release was frozen. It draws on 10
clusters. The gates at the cuts lie 2 to 13 um from their spares, and the
decode and the ``FREEZE`` logic 13 to 33 um, because the slave's address
registers sit in the fourth pin channel, which holds no spares, and the
nearest clusters lie east of the last memory pair. The distance budget that
ECO 2's timing rests on is therefore 15 um at the cuts and 35 um elsewhere,
and the spares' own check requires a spare of every kind within 35 um of
every configuration, counter and grant arbiter register.

The address arrives from an ``aclk`` register through the slave's
multiplexer. A first decode in six levels left the ``FREEZE`` input 6.9 ps
short at SS in the flow's extraction. The decode was rewritten in four
levels, and the write strobe and both data terms of the ``FREEZE``
multiplexer are formed ahead of it, so that only the select, one AND2 and
the multiplexer follow the address.

Clock and scan
--------------

The spare flip-flop that takes ``FREEZE`` joins the nearest leaf of the
``clk`` tree that is reached from the port through buffers and inverters
alone, so it never sits behind a clock gate (design review, E2). Its scan
enable joins the nearest copy of ``scan_en``, and it is spliced into its
chain after the nearest flop whose successor is also on ``clk``, so no
lockup latch is needed. The chain file is rewritten with it (design review,
E5). The flop that now feeds its scan input lies 1.4 um away, so the plan's
spare hold buffer was not needed there: sign-off reads +19.0 ps of hold at
FF on that input. The stage adds no buffer by itself; a failing hold would
show in its report and in sign-off.

Routing
-------

Only the nets whose pins changed lose their wires and are routed again,
incrementally. The stage stops if any cell was added, removed, moved or
resized.

Frozen table and size
---------------------

The configuration ``injection_arbiter_eco2`` compares the final layout with
release 1.3's final DEF. It keeps the base layers, ports, pins, pin order,
outline and clock tree, with the ``FREEZE`` flip-flop excepted as the one
new clock sink. The estimate of the size is below, with each limit of the
sign-off configuration.

==================================  ========  =======
Item                                Estimate  Limit
==================================  ========  =======
Spare cells used                    37
Release pins cut                    14
Cells added, removed, moved         0         0
Cells resized                       0         0
Nets routed again                   80        160
==================================  ========  =======

Compact outline (release 1.4)
=============================

The NIC's next revision gives the arbiter 85% of its area. Release 1.4 is
the 850 MHz block with release 1.3.1's function laid out anew from RTL in
that outline, a new tape-out database with spare cells. The RTL is
``rtl/`` with ECO 1's and ECO 2's patches applied, so ``COUNTER_CONTROL``
is ordinary logic here and ``FREEZE`` an ordinary scan register. The
bench, model, constraints, clocks, modes, port budgets and targets are
release 1.3.1's, and so are the ports and their order along each edge.
The outline, pin places, placement, clock tree and feed grid are new. The
level is ``injection_arbiter_compact``. Its limits are release 1.0's with
a die-area goal of at most 17,167 um\ :sup:`2`, and for this level the
area sets the outline in place of the 50% starting utilization. Releases
1.0 to 1.3.1 and the grade are unchanged.

Outline
-------

The outline keeps release 1.1's shape, a 1.6:1 rectangle with the
northeast notch of 40% of the width and 45% of the height, and its
0.54 um grid, 1.08 um core margin and notch on the site and row grid. It
is the largest such outline whose bounding box stays within
17,167 um\ :sup:`2` with its aspect ratio within 0.5% of 1.6. The
bounding box is then 165.78 x 103.14 um.

==========================  ===================  ===================
Figure                      Release 1.1          Release 1.4
==========================  ===================  ===================
Bounding box                179.82 x 112.32 um   165.78 x 103.14 um
Bounding box area           20,197 um2           17,098.5 um2 (84.7%)
Aspect ratio                1.601                1.607
Notch                       71.928 x 50.49 um    66.312 x 46.44 um
Notch corner                107.892, 61.83 um    99.468, 56.70 um
L-shaped core               15,939 um2           13,443 um2
==========================  ===================  ===================

Utilization
-----------

The synthesis of release 1.3.1's RTL gives 38,191 cells. With every
flip-flop swapped to its scan flip-flop the cells take 6,048 um\ :sup:`2`
and the memories 2,247 um\ :sup:`2`, so the starting utilization of the
L-shaped core is 61.7%, against release 1.1's 50.2%. The spares add about
0.4 point (section Spares below). Outside the memories and their halos
the cells take 59.2% of the free rows at global placement, against 47.6%
in release 1.1. The memory band keeps its height, so the logic beside and
above the row is denser still.

Release 1.0 rose 3.5 points from the start to its placed layout (taps,
buffers of the repair and of the port paths). The level's own band for
the floorplan check is therefore 56% to 68%: the start less release
1.1's five points below it, and the placed figure of about 64% plus four
points for the hold buffers of the post-route repair and the spares,
which the check also reads before the final fill. The check reads this
band from the level's flow settings (``FLOORPLAN_UTILIZATION_BAND``), and
release 1.1's band of 45% to 60% stays for the released levels.

Memory row and side strips
--------------------------

The memory row keeps release 1.1's four pairs, their orientation and the
14.06 um pin channels, about 129.7 um in all, and stands centred on the
new core, 7.056 um west of its place in release 1.1. The width lost
comes out of the two side strips beside the row.

=================================  ==================  ==================
Strip                              Release 1.1         Release 1.4
=================================  ==================  ==================
West strip (core edge to halo)     23.04 um            15.99 um
East strip (halo to core edge)     22.72 um            15.74 um
Pin channels                       4 x 14.06 um        4 x 14.06 um
=================================  ==================  ==================

The west strip holds the south end of the request intake, which fills
the west side over the whole height, and the scan and test pins of the
first chains. The east strip holds the AXI4-Lite slave's read path and
its read pins (``s_axi_ar*``, ``s_axi_r*``, 49 pins, at a 0.24 um mean
pitch against 0.35 um). The write channel stays in the fourth pin
channel.

Pins
----

Every edge keeps its ports and their order. The west and notch edges
spread their pins over the shorter edges by the release's rule, and the
south edge places the feedback, AXI4-Lite, clock and reset groups in the
same strips, channels and gap as release 1.1.

=====================  =====  ===================  ===================
Edge                   Pins   Pitch, release 1.1   Pitch, release 1.4
=====================  =====  ===================  ===================
West (M4)              448    0.242 um             0.222 um
Notch, upright (M4)    82     0.574 um             0.524 um
Notch, lower (M5)      31     1.000 um             1.000 um
South (M5)             186    0.932 um mean        0.856 um mean
=====================  =====  ===================  ===================

The west pitch of 0.222 um is 4.6 M4 tracks, and no two west pins are
closer than four tracks.

The scan pins are placed first. Release 1.3.1's scan pins lie where its
scan stitch moved them, among the other south pins. Each is carried to
the new outline between the same two neighbours that it has in release
1.3.1: by the row's shift in a pin channel or a gap, in proportion to the
strip in a side strip, on the nearest free M5 track at least 0.288 um
from any other pin. The floorplan stops if the south order then differs
from release 1.3.1's. The chains are then stitched as in release 1.1,
each in its column of flip-flops in the order of the ``scan_in`` pins
from west to east, so that each chain starts and ends at the south foot
of its column next to its pins, and the pins stay where the floorplan put
them. In the trial, 21 of the 24 pins lay within 3.6 um of the track that
the stitch would have chosen at their chain's end, and the farthest,
``scan_in[8]``, 22.1 um (design review, C4).

Power grid and IR drop
----------------------

The grid keeps release 1.1's rules: M5 straps over the memories and in
the core, M6 and M7 straps of 0.544 um at 6 um per net (23.5% of the
tracks), and feed points on the M7 straps on a 30 um grid per net, with
the nets 15 um apart. The feed grid's origin is the top's to give. The
block proposes the grid moved west with the memory row, by 7.056 um, so
that every memory stands exactly as far from each net's nearest feed
column as in release 1.1. The M7 straps move with it. The rows of feed
points, the M6 straps and the row's height are unchanged.

=======  ========================  ========================
Net      Release 1.1               Release 1.4 (proposed)
=======  ========================  ========================
VDD      (29.0, 17.0) um, 16 pts   (21.944, 17.0) um, 13 pts
VSS      (14.0, 2.0) um, 20 pts    (6.944, 2.0) um, 20 pts
=======  ========================  ========================

The three ``VDD`` points that drop out are release 1.1's top row at
y = 107 um, above the lower die and the farthest from the memory row. The drop of each
memory is estimated from release 1.3.1's sign-off (the same grid and
memories as run 11), since each memory keeps its distance to each net's
nearest feed column. The table gives that distance (from the memory's
edge to the column, ``scripts/memory_drop.py``) and release 1.3.1's drop
at the memory.

===============  ==========  ==========  =========  =========
Memory           VDD column  VSS column  VDD drop   VSS drop
===============  ==========  ==========  =========  =========
load_bank[0]     0.00 um     10.44 um    1.19%      1.77%
state_bank[0]    3.01 um     3.63 um     2.10%      2.23%
load_bank[1]     0.00 um     7.46 um     1.88%      2.45%
state_bank[1]    0.04 um     6.60 um     1.93%      2.49%
load_bank[2]     2.16 um     4.48 um     2.21%      2.48%
state_bank[2]    0.00 um     9.58 um     1.75%      2.56%
load_bank[3]     5.13 um     1.51 um     2.25%      2.22%
state_bank[3]    0.00 um     9.08 um     1.46%      1.95%
===============  ==========  ==========  =========  =========

The memories draw 85 of the about 96 mA of each rail, and the cells' 11 mA
now flow in 84% of the area. If the cells' share of each memory's drop
rose by the whole 19%, the worst drops would rise by about 0.06 point, to
about 2.3% on ``VDD`` and 2.6% on ``VSS``, within 3%. The level has its
own feed-point file for sign-off (``signoff/power_sources_compact.toml``),
which the floorplan writes, and its own check against it. The released
levels keep theirs.

Spares
------

The spares go in as in release 1.3, by the same mix, grids, ties and open
outputs, all RVT, spare flip-flops tied, as a stage before the final fill:
the stage takes the post-route repair's fill out, places the clusters,
routes the ties and fills again. The count follows the grid, so it falls
with the area. The stage sizes no cell of the layout.

In release 1.3 the pin channels were closed to spares, and the fourth
channel holds the AXI slave's address registers, so ECO 2's decode gates
took spares 19 to 33 um away (design review, H1). In this level a pin
channel that holds a register of the dense grid's kinds (the configuration
access path, the counters and the grant valid registers) is open to
spares. Its site keeps the 2 um keep-out from the memory halos, so a
cluster there stands in the middle 7.9 um of the channel. The spares check
measures every distance between cell centres, not origins (design review,
H2), with the same budget of 35 um from every such register to the nearest
spare of each kind.

Flow settings
-------------

The flow is release 1.1's, with the settings below changed for this
level. The others keep their reasons from release 1.1 (hold margin 12 ps,
repair guard 4 ps, LVT clock buffers, routing layers M2 to M7).

===========================  ============  ===========================================
Setting                      Value         Reason
===========================  ============  ===========================================
``PLACE_DENSITY``            0.70          59% of the free rows plus release 1.1's
                                           headroom of 11 to 12 points (0.60 on 47.6%)
Outline                      17,098.5 um2  largest on the grid within the die-area goal
Feed grid origin             -7.056 um     moved with the row (section above)
Floorplan band               56% to 68%    section Utilization
Pin channels for spares      open where    design review H1
                             registers
===========================  ============  ===========================================

Timing budgets re-placed
------------------------

The grant loop and the memory read paths keep their budgets (section
Budgets). Release 1.1 met them with +47.4 ps on the grant loop and
+44.0 ps on the memory read path at SS after routing. In the smaller
outline the loop's registers and the scorer lanes sit closer, but the
request intake has less room beside the row. The trial below gives their
placed slack, and the run record their routed slack.

Own checks
----------

The level's own checks are listed below. The checks that judge a
metal-only change against release 1.3 (``FREEZE``'s leaf clock and the
layers below M1) do not apply to a new layout. Each new or changed check
has a fault case that must fail.

=====================================  =========================================  ====================================
Check                                  What it reads                              Fault case
=====================================  =========================================  ====================================
Scan shift                             12 chains within 10%, ``FREEZE`` on one    release cases
Scan coverage                          every loaded flop on a chain               release case
Four-state check                       ECO 2's RTL                                release case
Floorplan                              band 56% to 68%, channels, feed points     release 1.1's band, a feed point
                                                                                  moved off its straps
Targets                                SLVT share, M6 and M7 track shares         release cases
GDS layers                             nothing above M7                           release cases
Feed points                            the committed file is the floorplan's      floorplan case above
Clock trees                            skew and insertion delay                   release case
Spares                                 mix, ties, RVT, distance between centres   release cases and a centre case
Hand-off views                         against release 1.3.1 by name, direction,  an order and a layer case
                                       layer and order
=====================================  =========================================  ====================================
