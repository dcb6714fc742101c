=================================
Injection arbiter: design review
=================================

.. sectnum::

Review
======

The plan was reviewed in one round before any design work, by three
reviewers who had no part in it and read only the requirements and the plan.
Each worked concrete cases of one kind through it, step by step: ordinary
operation, limits, errors and mode changes, or budgets. Only faults shown by
a failing case were reported, and the plan was changed for each. Rows R12
to R15 were found after that round, by working the destination state
pipeline out edge by edge, by the model checker and by the workload run, and
they changed the plan in the same way. R14 and R15 are given the same review
as the plan: each has its failing case, and each fix was checked by the
model or by a bench run. Rows R16 to R21 come from a second review of the
plan, which worked cases through it on paper. Each was then run as a bench
test on the design as it stood, and the design was changed only where the
test failed.

The ECO 1 plan (the specification, section ECO 1: grant counters), the
interface specification of release 1.1 and the RTL patch were reviewed by a
reviewer who had no part in them. Cases were worked edge by edge through the
plan and the patched RTL: a clear in a cycle with grants, each reset alone in
mid-traffic with an access right after it, scan shift through the new
registers, hold at FF on the new paths, the read path from ``clk`` to
``aclk``, saturation on both grant buses, and the frozen table and size
estimate against the sign-off's frozen check. Rows R22 to R26 came from it.
The frozen check was tried on the 1.0 layout with a clock gate, a clock
buffer and two registers added, and the clock arrivals are those of the
routed 1.0 block at FF.

Rows G1 to G4 come from the review of the 1 GHz grade in the architecture
plan, section 9, and were closed by runs 14 to 16. Rows G5 to G10 come from a review of the grade's plan (the
specification, section 1 GHz grade) by a reviewer who had no part in it,
who worked the port budgets, the feed points on the proposed straps, the
track shares, the power and IR arithmetic, the budget table, the SLVT
share, the port window and the frozen table through it. Row G11 was found
by the grade's first sign-off run and closed by run 18, the release run of
release 1.2.1, which signed the grade off. Rows E1 to E5 come from the
review of the plan for spare cells and a metal-only ECO (the architecture
plan, section 11) and were taken into the specification's sections Spare
cells and ECO 2 before release 1.3 was frozen. Rows C1 to C5 come from
the review of the plan for the compact outline (the architecture plan,
section 12), and rows H1 and H2 from a review of release 1.3.1, both taken
into the specification's section Compact outline before its floorplan was
fixed.

Findings
========

The findings are listed below with the test or run that covers each. Bench
runs are named by their ``+test`` argument. A run stays marked planned until
it has been run and passes. The bench figures are those of the commit that
this table was last updated at.

.. list-table::
   :header-rows: 1
   :widths: 5 34 7 27 20 7

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Source 3 sends ordered packets A and B, one cycle apart, to
       destination 37, whose ordered count is zero. B reads the state before
       A writes it, and nothing forwards A's update, so B takes path 12 while
       A has pinned path 5, and B's write overwrites A's. The packets can
       arrive out of order, the count ends one short and an end-to-end credit
       is created. Gaps of two and three cycles fail in the same way.
     - high
     - Forwarding, the end-to-end credit check and the next state are done at
       Tree 2, from the edge 6 and edge 7 registers of both lanes and of the
       acknowledge lane. An ordered entry whose forwarded count is above zero
       takes the forwarded pin. The read edge is fixed by R12.
     - Destination state pipeline model. ``+test=ordered_gaps``: ordered
       packets to one destination at gaps of 1 to 4 cycles, checking that
       the pin is kept while packets are outstanding and that the count
       equals the packets outstanding.
     - passes
   * - R2
     - The shared pool holds one credit, and VCs 3 and 7 have no dedicated
       credit but are under their thresholds. Grant 0 takes VC 3 and grant 1
       takes VC 7 in the same cycle, because only a repeated VC was blocked.
       The pool goes below zero or wraps, and the link's buffer overflows.
     - high
     - Shared pool flags for one and two credits free, and a bit per head
       for a shared draw. The second grant draws on the pool only if it holds
       two credits or the first grant used a dedicated one.
     - ``+test=credit_exhaustion``: a shared pool of 1 with two VCs lacking
       dedicated credits, a VC's last dedicated credit, and two heads on one
       VC, with a scoreboard of credits in use against the pool sizes in
       every cycle.
     - passes
   * - R3
     - Destination 37 has an end-to-end limit of 1, held by packet P0.
       Source 3 holds E1 and E2 to 37. E1 finds no credit and goes back to
       unissued, P0's acknowledge arrives, and E2 takes the credit. E2 then
       waits behind E1, and E1 never finds credit again, so source 3 and
       destination 37 stop for good. Rewinding only the pointer would score
       E2 twice.
     - high
     - Each source issues in queue order. An entry that fails the check
       cancels the younger entries of its source in the pipeline, none of
       which has written, and rewinds the issue pointer to itself.
     - Destination state pipeline model. ``+test=e2e_limit``: a limit of 1
       with the acknowledge timed between the two entries, and a watchdog on
       forward progress.
     - passes
   * - R4
     - VC 5 has all 8 credits out and destination X has 5 ordered packets
       out. A core reset alone restarts the credits and runs the sweep, and
       the returns, which cannot be refused, arrive later. VC 5 reaches 16
       credits, the count of X wraps below zero so that X stays pinned, and a
       path's local count wraps.
     - high
     - Returns and acknowledges during the reset and the sweep are ignored.
       The link layer must be reset with the core (the integration notes).
       The credit and outstanding counters saturate at zero and at their
       limits and count what they discard.
     - ``+test=resets``: a core reset in mid-traffic with returns and
       acknowledges during and after the sweep, including a return that
       finds a count of zero.
     - passes
   * - R5
     - The sweep clears every end-to-end balance to zero. The first request
       to any destination finds no credit, nothing is granted and no
       acknowledge ever comes, so the block is dead from reset.
     - high
     - End-to-end credits are stored as credits in use, cleared to zero and
       compared with the configured limit.
     - ``+test=resets``: an access in the first cycle after each reset, and
       first packets to several destinations right after the sweep.
     - passes
   * - R6
     - With the heads at the west intake and the arbiter at the notch, the
       grant cycle crosses the block three times. The estimate at SS is 1.18
       to 1.30 ns against 1.141 ns.
     - high
     - The arbiter, the VC credit manager and the grant multiplexer sit
       beside the intake. The grant is registered at the pick and again at
       the notch pins, credit returns are registered at the notch and again
       on their way west, and both winners are picked in parallel.
     - Placed timing at SS in the first placement run, with the grant loop's
       worst path in its run record.
     - met at placement (run 01, +110 ps)
   * - R7
     - At 1.9 grants per cycle to random destinations an acknowledge arrives
       almost every cycle. If each takes its bank at once, the picker has
       three banks left, and eight backlogged sources reach only 1.87 to 1.90
       grants per cycle in a cycle model.
     - high
     - Acknowledges wait in a four-entry merging queue and use a bank that
       neither lane uses. The picker leaves a bank free only when three
       acknowledges wait. The wire stage after the grant pick holds no queue
       entry.
     - ``+test=workload``: exactly eight sources backlogged to random
       destinations and an acknowledge in every cycle, printing
       ``FIGURE grants_per_cycle`` (at least 1.9).
     - 1.913 grants per cycle
   * - R8
     - A lone request to bank 0, while acknowledges for bank 0 arrive in
       every cycle, is held back three times and granted at edge 11.
     - medium
     - As for R7. An acknowledge takes a bank from a request only when three
       wait.
     - ``+test=latency``: uncontended requests with an acknowledge on the
       request's bank in every cycle, printing
       ``FIGURE request_to_grant_cycles`` (at most 10).
     - 9 cycles
   * - R9
     - The 16 feedback messages of one destination arrive two per cycle.
       The bank writes one per cycle, its two-entry queue is full after two
       cycles, and 6 of the 16 messages are dropped, so stale low loads keep
       attracting traffic.
     - medium
     - Messages for one row merge into one masked write, and a message for a
       row already queued merges into that entry. Only messages for other
       rows of a full queue are dropped and counted.
     - ``+test=feedback_burst``: a burst of 16 messages for one destination,
       after which the load of each path is checked through the paths
       chosen.
     - passes
   * - R10
     - The memory inputs need 50 ps of hold at FF, more than a flip-flop's
       clock to output, so about 830 inputs need hold buffers in channels
       that each serve 420 pins.
     - medium
     - Channels of at least 14 um between the pin edges of each mirrored
       pair.
     - First routed run: hold at FF on the memory inputs and the congestion
       map of the channels, in its run record.
     - hold met, run 02 (8 hold buffers at memory inputs)
   * - R11
     - The plan's own cell breakdown adds up to about 45,000 instances, not
       the 50,000 of the requirements, so the utilization at 50,000 would be
       about 53%.
     - medium
     - The area is stated as an estimate, and ``PATHS`` and the outline are
       set from the first synthesis.
     - First synthesis: cell count, and the placed instance count in the
       runs table.
     - run 01: 41,735 placed
   * - R12
     - Source 3 sends ordered packets A and B to destination 37, whose count
       is zero, picked three cycles apart. With the state read at edge 3, B
       reads one cycle before A writes at edge 7, and by B's Tree 2 cycle A
       has left the edge 6 and edge 7 registers, so forwarding misses it too.
       B takes its own minimum as in R1. A gap of four cycles fails in the
       same way, because A's write falls on the edge of B's read, which
       returns the old word.
     - high
     - The state banks are read at edge 5, with the bank and row carried down
       the pipeline. A read then misses only the entries one and two cycles
       ahead, which the edge 6 and edge 7 registers hold.
     - Destination state pipeline model. ``+test=ordered_gaps`` at gaps of
       3 and 4 cycles.
     - passes
   * - R13
     - Sources A and B each hold three ordered entries to destination 0,
       whose end-to-end limit is 2. A0 and A1 take both credits, and their
       acknowledges merge into one queue entry. From then on every entry that
       reaches Tree 2 fails, cancels its source's younger entries and
       rewinds, and the picker picks again, so bank 0 is used in every cycle.
       The acknowledge queue never holds three entries, so the reserve never
       frees the bank, and the acknowledge that would free the credit waits
       for ever.
     - high
     - The picker also leaves the oldest acknowledge's bank free once that
       acknowledge has waited 3 cycles, when a request lane could take the
       bank.
     - Destination state pipeline model, incast run with the age limit
       (the run without it fails). ``+test=incast`` (see R17).
     - model and bench pass
   * - R14
     - Packet P is granted and acknowledged, its acknowledge is still in the
       fabric, and a core reset runs. After the sweep packet N is granted to
       the same destination, and P's late acknowledge sets the credits in use
       to zero while N is outstanding. For ordered traffic it releases the
       pin early, so a later packet can overtake N.
     - high
     - The integration notes require the link layer to be reset with the
       core. Dropping every acknowledge of a packet granted before the reset
       was first made a rule for the link layer as well, which it cannot
       keep for acknowledges already in the fabric, and R20 replaces that
       part. Saturating counters alone only hide the case where a count is
       already zero.
     - Message model, run with late acknowledges (fails as it must).
       ``+test=resets`` checks that returns and acknowledges during the reset
       and the sweep are ignored, and ``+test=late_ack`` those after it (see
       R20).
     - passes, with the integration rule of R20
   * - R15
     - With an acknowledge every cycle, as in the workload run, the queue
       stays near three entries, and the plan's reserve rule then takes a
       bank from the picker in most cycles. Eight backlogged sources reached
       1.884 grants per cycle. A stream of acknowledges that never merge,
       one per cycle for one bank, leaves that bank no cycle for requests.
     - medium
     - The reserve holds the bank of the oldest acknowledge only when the
       lanes could otherwise cover it (R13's age limit, or three entries that
       stay past the cycle). The workload run then reached 1.916, and 1.913
       with the grant age order of R19. A
       non-merging stream on one bank remains a limit, stated in the
       interface specification, since one read port serves one lane a cycle.
     - ``+test=workload``, ``+test=latency`` with a merging acknowledge on
       the request's bank every cycle. ``+test=ack_stream``: 260
       acknowledges that do not merge, one per cycle for one bank. With
       requests waiting, the bank has no grant from 13 cycles after the
       first acknowledge to the last, and loses exactly one grant cycle to
       each. A lone request sampled during such a stream waits until it
       pauses, 230 cycles, and the reference model holds it to 9 cycles
       plus one for each acknowledge for its bank, which ``make
       bench-fault`` shows failing on a copy whose acknowledges hold their
       bank while they wait.
     - 1.913 grants per cycle, 9 cycles, stream passes
   * - R16
     - Destination 37 has an ordered count of zero. Source 0's ordered packet
       P is picked, and source 1's ordered packet Q to 37 is picked three
       cycles later. With the state read at edge 3, Q reads before P writes,
       and at Q's Tree 2 cycle P has left the edge 6 and edge 7 registers.
       Q takes its own minimum, the count ends at 1 with two packets out, and
       the first acknowledge releases the pin. Four cycles fail as well.
     - high
     - The case of R12 with two sources. The fix of R12 holds, since the
       read at edge 5 leaves only the two entries ahead to forward, whatever
       their source.
     - ``+test=two_source_gaps``: ordered packets of two and three sources
       to one destination at gaps of 0 to 6 cycles, checking the shared pin
       and the counts, and the newest of two forwarded states.
     - passes
   * - R17
     - All 16 sources hold ordered requests to destination 37, whose 8
       end-to-end credits are in use. Every request fails at Tree 2 and
       rewinds, so some lane uses bank 1 in every cycle. The 8 acknowledges
       merge into one queue entry, which waits for a free bank cycle, and the
       reserve never acts because the queue never holds three entries. The
       credits are never released and the block stops.
     - high
     - The case of R13 with 16 sources. The fix of R13 holds: the oldest
       acknowledge takes its bank once it has waited 3 cycles.
     - ``+test=incast``: 16 sources backlogged to one destination with its
       limit in use, checking that a grant follows each freeing acknowledge
       within the interface specification's bound.
     - passes
   * - R18
     - ``aresetn`` falls just before an ``aclk`` edge while a write to
       ``E2E_LIMIT`` is passed to the core. The synchronizer's clear makes
       the reset level fall at once, so the interface registers, which reset
       synchronously, see their inputs change inside the setup window. The
       running core samples a half-cleared write. A core reset alone reaches
       the ready and response registers of the running ``aclk`` domain in the
       same way. Zero-delay simulation passes, and static timing does not
       time an asynchronous clear.
     - high
     - Each reset pin is sampled by two flip-flops of its own clock, with no
       clear, for assertion as well as release. The reset is a register
       output, and reaches the other domain only through registers that it
       resets, so every path is timed.
     - ``+test=reset_edges``: each reset pin falls between clock edges with
       a write to ``E2E_LIMIT`` in flight, which leaves the old value or
       exactly the new one. The four-state X-check (``make xcheck``) fails
       when either reset level changes away from its clock's rising edge,
       as it does on a copy with the clear put back. Sign-off timing of the
       paths from the synchronizers.
     - bench passes, sign-off run 04
   * - R19
     - Sources 5 and 6 wait on VC 7, which gets one credit back every 16
       cycles, while source 0 is granted on VC 1 in between. Each of source
       0's grants leaves the round-robin pointer at 1, so source 5 is first
       whenever VC 7 has its credit, and source 6, picked from the other end
       or dropped on the conflict, is never granted.
     - high
     - The arbiter keeps the order of the sources' last grants. While a VC
       has fewer than two credits, a head on it is not eligible if a source
       granted less recently waits on the same VC. A first fix with one
       served bit per source passed a source twice in a row at the start of
       each round and was replaced.
     - ``+test=vc_fairness``: the case above, checking that each of the
       sources on VC 7 gets its share of the credits.
     - passes
   * - R20
     - Three ordered packets to destination 37 are in the fabric when the
       core and the link layer are reset. After the sweep software restores
       the limits, and a new ordered packet to 37 takes path 5. An old
       acknowledge then arrives from the fabric, which the link layer's reset
       did not recall. The count falls to zero with the new packet in
       flight, so a later ordered packet can take another path and overtake
       it.
     - high
     - ``E2E_LIMIT`` resets to zero, so nothing is granted after a core
       reset, and the integration notes require software to keep it at zero
       until the longest packet and acknowledge lifetime in the fabric has
       passed. Late acknowledges then find counts of zero and are discarded.
       This replaces the rule of R14 that the link layer drop them.
     - Message model, run with late acknowledges. ``+test=late_ack``: a core
       reset with ordered packets outstanding, the limit read back as zero,
       late acknowledges counted as discards, then ordered traffic checked.
     - passes
   * - R21
     - VC 3 has a dedicated pool of 8 with 6 credits in use. Software writes
       the size as 10 during traffic. A design that loads a free-credit
       counter from the size gives 10 free with 6 in use, and 16 packets go
       into 10 buffers. A design that treats the size only as a ceiling
       never gives the 2 new credits. The plan leaves the effect undefined.
     - medium
     - The design stores credits in use and compares them with the size, so
       the free credits are always the size less those in use (4 here). The
       interface specification now states this for every pool.
     - ``+test=pool_resize``: dedicated and shared pool sizes raised and
       lowered with credits in use, checking the grants against the new
       size and the credits in use in every cycle.
     - passes
   * - R22
     - The sign-off configuration of ECO 1 is given the plan's frozen table.
       It keeps the ports, pins, pin order, outline, placement and clock tree,
       and excepts the new registers, the new clock gate, ``config_read_data``
       and ``config_error``. The frozen check then fails twice. The two clock
       buffers behind the new gate are new clock tree cells that no name
       excepts. The names of the read data and error registers match no
       change, because no kept item covers a cone, and the check fails an
       excepted name that matches nothing. A trial on the 1.0 layout with a
       clock gate, one buffer and two registers added failed in both ways.
     - medium
     - The frozen table excepts the new registers, the new clock gate and
       the two new clock buffers, under the names that the ECO gives them,
       and drops the read data and error registers. Their changed cones are
       proved by the equivalence check against the patched netlist.
     - Sign-off of ``injection_arbiter_eco1``: the frozen check passes with
       no excepted name left unmatched.
     - passes (run 12)
   * - R23
     - The plan places the fill again at the end of its placement step and
       unlocks the 1.0 cells. The clock tree step then adds two clock buffers
       at the new counters (x = 110 to 120 um, y = 52 to 56 um), where the
       1.0 database has fill or decap in every free site. The legalizer can
       only make room by moving cells, and with the 1.0 cells unlocked it
       moves some of them. The plan's limit of 0 cells moved and the frozen
       placement item then fail. The timing repair is safe only because the
       1.0 ECO stage takes the fill out before it legalizes.
     - medium
     - The fill stays out, and every 1.0 cell stays locked, from the first
       legalization of the new cells to the last one after the repair. The
       fill is placed after the incremental routing, as in the 1.0 ECO stage.
     - The ECO 1 run record: cells moved without a resize (0), a clean
       placement check, and the frozen check's placement item and
       ``cells_moved`` figure (0).
     - passes (run 12)
   * - R24
     - In the routed 1.0 block at FF, ``grant1_valid`` is clocked at 147 ps
       and the 1.0 counters, whose clock the new counters copy, at 162 to
       174 ps. A new counter bit whose scan input comes from ``grant1_valid``
       thus captures 15 to 27 ps late and needs a hold buffer. The plan
       repairs it to 12 ps plus the 4 ps guard before the incremental
       routing, while the new gate, its two buffers and their 16-sink leaves
       have no wires, so the capture clock reads early. The guard covers
       only the extraction, not routing. With the loss of up to 7 ps that the
       1.0 block showed against its global routes, sign-off can read about
       5 ps, and a top that times the block flat, 4 to 6 ps worse, as little
       as -1 ps.
     - medium
     - After the incremental routing, the ECO extracts the block again,
       repairs hold at FF in both modes to 12 ps plus the guard at the
       endpoints under it, legalizes the buffers with every other cell locked
       and routes their nets.
     - The ECO 1 stage routes and extracts the new cells before it repairs,
       and its report gives hold at FF in ``func`` and ``shift`` after the
       last routing (+16.1 ps in run 12). Sign-off timing of
       ``injection_arbiter_eco1``.
     - passes (run 12)
   * - R25
     - A write to ``NONMIN_GRANTS`` with ``s_axi_wstrb`` of 0 is made at the
       edge that ends a cycle with grants on both buses, one of them
       non-minimal. The patched RTL leaves ``GRANTS`` at 2 and
       ``NONMIN_GRANTS`` at 1, as the interface specification's section
       Grant counters says. Its section Registers says that a counter
       cleared with an event reads 1, and so does its conflicts table, so a
       testbench written from either fails the design. ``E2E_RETRIES`` and
       ``CREDIT_DISCARDS`` can also count two events in one cycle.
     - low
     - The interface specification says, under the register table and in
       the conflicts table, that a counter cleared in a cycle with events
       reads the number of events of that cycle, 1 or 2.
     - ``+test=counter_clear`` (in the registers run): clears to 0x210 and
       0x214 with random data and strobes, 0 included, swept over 32 offsets
       against cycles with no grant, one grant and two grants, each checked
       exactly against the reference model.
     - passes
   * - R26
     - At 1.913 grants per cycle ``GRANTS`` saturates 34,300 cycles (40 us)
       after a clear, while ``NONMIN_GRANTS`` keeps counting. With 30% of
       grants non-minimal, a pair read 100 us after the clear is 0xFFFF and
       about 48,800, a share of 0.74. The two registers are also read at
       different access edges, so with every grant non-minimal a read of
       ``GRANTS`` followed by one of ``NONMIN_GRANTS`` returns more
       non-minimal grants than grants. The interface specification gives the
       share as their use and warns of neither.
     - low
     - The interface specification says that a pair is valid only while
       ``GRANTS`` is below 0xFFFF, which holds for at least 32,767 cycles
       (38.5 us) after a clear, and that ``NONMIN_GRANTS`` is read first, so
       that it never exceeds the ``GRANTS`` read after it.
     - ``+test=counter_saturation``: each counter runs from 0xFFFE past
       0xFFFF in a cycle with two grants, ``GRANTS`` stays at 0xFFFF while
       ``NONMIN_GRANTS`` climbs, and every pair is read ``NONMIN_GRANTS``
       first and checked to hold it at or below ``GRANTS``.
     - passes
   * - G1
     - The locked limits of the 1 GHz grade hold only the bounding box of
       the die (20,197 um2). A grade laid out on the full rectangle with
       cells in the notch, with the grant pins moved or with the M7 feed
       points shifted passes them, and the top cannot place it.
     - high
     - The grade's sign-off configuration has a frozen table against the
       routed database of release 1.1 that keeps the ports, pins, pin order
       and outline. The comparison of the abstracts and Liberty pins with
       the views of release 1.1 covers the feed points and supply pins.
     - The grade's sign-off (frozen check) and its hand-off check in the
       release run.
     - passes
   * - G2
     - Power scales by 1000/850 = 1.176, to about 71.9 mW with 2.4 mW per
       memory. On the released grid ``VSS`` becomes 2.56% x 1.18 = 3.03%,
       over the limit before any LVT swap or repair buffer. M6 is at 23.5%
       of its 25% and overflows at channel 2.
     - medium
     - The grid is reworked before timing closure, mainly on M7, with
       pitches that divide 30 um, to a target of about 2.8% per rail. IR is
       run again after the first threshold-voltage swap.
     - IR at SS in the grade's trial and routed runs, and the sign-off's IR
       check.
     - passes
   * - G3
     - A register after the memory read makes an uncontended request take
       10 cycles. The goal of 10 still passes, but the locked reference
       model's idle wait bound (9 cycles plus one per acknowledgement for
       the bank) fails, and destination state forwarding would need a third
       source.
     - medium
     - The grade is cycle-identical to release 1.1 at its ports. RTL
       changes only restructure logic, which the equivalence check proves
       against the patched RTL of release 1.1, and every retimed register
       is named with its reason. A change that adds a cycle is outside the
       grade. If one is needed, the grade states its best period instead.
     - The locked bench on the grade's RTL and netlists, and the sign-off's
       equivalence check.
     - passes (the bench on the grade since run 18)
   * - G4
     - About 1,080 endpoints have less than 176 ps of slack at 850 MHz and
       fail at 1 GHz (the pair picker into the request slots has +58.4 ps,
       so -117.6 ps). The layout tool reads the worst path 41.5 ps lower
       than sign-off, so about 1,300 endpoints need repair in its view.
     - low
     - Closure is planned from the whole slack profile grouped by unit, with
       an estimate of the LVT and SLVT cells and their power before the IR
       target is set. The layout tool's miscorrelation with sign-off is
       traced first.
     - The grade's trial run record (slack by unit before and after) and
       the correlation record.
     - passes
   * - G5
     - The grade's supply pins are its M7 straps, seven of each net per
       30 um instead of five, so the comparison with release 1.1's abstract
       shape for shape fails on a correct grade, while the frozen check
       skips supply ports. A feed strap moved by 1 um would pass every check
       that existed when the plan was written.
     - high
     - Supply pins are held by their feed points: the floorplan's feed
       points must equal the committed ones (``power-sources-check`` in the
       grade's own checks), and the hand-off comparison checks that each
       lies on an M7 shape of its own net and on none of the other. Signal
       pins, outline, obstructions outside M5 to M7 and Liberty pins are
       compared exactly.
     - ``make signoff-own-grade`` and ``make handoff-check`` of release 1.2,
       and the fault cases with a VSS feed strap moved by 1 um and a feed
       point shorted to the other net.
     - passes
   * - G6
     - The plan's grid gives 3.06% x 0.9225 = 2.82% on ``VSS`` at 72.7 mW,
       over the grade's own target of 2.8%, and its estimate scales the
       whole M5 share although only the memory straps widen.
     - medium
     - The grid is judged by sign-off's IR check on the grade's layouts,
       not by layer shares. The memory M5 straps widen to 0.696 um, which
       read 2.82% on ``VSS`` and 2.29% on ``VDD``.
     - Sign-off's IR check on the grade (run 15 and the release run).
     - open: ``VSS`` 0.02% over the own target, under the 3% limit
   * - G7
     - Nothing proved the grade cycle-identical to release 1.1. A grade patch
       adding a register on the AXI read data would pass the grade's
       equivalence against its own RTL and the bench, which allows 200
       steps for a read.
     - medium
     - The grade has no RTL patch. ``make grade-sources-check`` checks that
       its RTL is release 1.1's file for file, and fails if a grade patch is
       applied without an equivalence run against release 1.1's RTL.
     - ``make grade-sources-check`` in CI and in ``make signoff``, and
       ``make grade-sources-check-fault`` (one changed reset value).
     - passes
   * - G8
     - The plan counts blocked tracks, wide-metal spacing included (M7
       27.7%), while the targets check counts metal area (M7 20.0%). A grid
       with all 14 straps at 0.544 um reads 32.9% by the plan's measure and
       passes the targets check at 25.4%.
     - medium
     - The floorplan check counts blocked tracks as the plan does, and it
       runs in the grade's own checks and in CI on the grade. The
       specification states both measures.
     - ``make grade-check-floorplan`` (M6 23.5%, M7 27.7%).
     - passes
   * - G9
     - The plan lowers the port-tap climb limit to 32 ps, but the tree
       script that holds 40 ps is shared with the releases, which must
       rebuild byte for byte.
     - low
     - The climb limit stays at 40 ps. Sign-off's port-register window of
       50 ps judges the grade's tree.
     - Sign-off's clock check on the grade: 38.4 ps at SS in the first
       trial (run 15).
     - passes
   * - G10
     - Slips in the plan's text: the power rows summed to 72.8 mW, the
       ``s_axi_*`` ports were left out of the ports' loss, and the split of
       the correlation gap hid the joint timing of gate inputs.
     - low
     - The text is corrected, and the split follows the correlation run.
     - Reading of the specification's 1 GHz grade section.
     - passes
   * - G11
     - The locked bench's ``reset_edges`` and ``counter_resets`` tests drop
       a reset pin 0.55 ns before an ``aclk`` edge, after waiting half a
       period from a falling ``clk`` edge. At 1.000 ns that wait is
       -0.05 ns and the simulator stops, so the run
       ``+test=resets,reset_edges,late_ack,counter_resets`` fails at the
       grade's period, with it the coverage, mutant and netlist runs.
     - high
     - The design is not at fault. Release 1.2.1 changes the bench's
       reset-edge task alone: each position is given by its distance to the
       ``aclk`` edge at 1.176 ns and keeps its share of the ``clk`` low
       phase at any period, so every fall stays between the bench's
       falling-edge step and the edge, at the same simulated time as before
       at 1.176 ns (the specification, section Verification). A position
       that cannot be placed ends the run with an error that names it and
       the period.
     - Sign-off's bench, coverage, mutant and netlist checks on the grade at
       1.000 ns; every bench run of releases 1.0 and 1.1 at 1.176 ns
       compared line for line and fall for fall with release 1.2's bench
       (``make reset-falls``); ``make bench-reset-edge-fault`` at 0.03 ns.
     - passes, run 18

   * - E1
     - Gating each counter's events at their source puts a spare gate on
       ``grant0_valid`` and ``grant1_valid`` ahead of the population count
       and the 16-bit increment, a path that closed in ECO 1 at +55.5 ps
       only after resizing and buffering that a change in metal cannot
       repeat. Gating only the clock-gate enables leaves a counter at 1 or 2
       after a clear under ``FREEZE`` in a cycle with events.
     - high
     - Each counter is cut where its events or its clock enter, with the
       path's slack in release 1.1's sign-off given beforehand: the event
       registers' D inputs of counters 0 to 3, the grant counters' clock-gate
       enable, and the grant counters' reset term, which a clear under
       ``FREEZE`` also sets, so that it loads zero (the specification,
       section ECO 2, Cuts). No spare gate sits on an increment or
       saturation path.
     - Setup and hold of ECO 2 at SS and FF in its sign-off, with the cut
       pins' slack before and after (``make eco2-cut-slack``); the bench
       tests ``freeze_clear`` and ``freeze_saturation``.
     - passes, run 20
   * - E2
     - A spare flip-flop clocked in advance from the nearest leaf near the
       configuration registers sits behind a clock gate: on the decode's
       gated clock ``FREEZE`` never captures a write, on the response's it
       misses the core reset, and on ``aclk`` it misses the one-cycle access
       and needs a lockup latch in its chain.
     - high
     - The spare flip-flops' clocks are tied in release 1.3. ECO 2 joins the
       one it uses to the nearest leaf reached from the ``clk`` port through
       buffers and inverters alone, with a ``clock_tree`` exception for it,
       and the clock report gives its insertion delay (the specification,
       section Spare cells, Spare flip-flops).
     - The bench tests ``counter_control`` and ``freeze_resets`` on the
       patched RTL and in sign-off's netlist runs; ``make
       report-clock-trees`` and ``make eco2-clock`` on ECO 2's layout.
     - passes, run 20
   * - E3
     - Written like ECO 1, the patch adds a select bit registered on the
       decode's gated clock, which a layout with one spare flip-flop and a
       combinational decode cannot match, so the equivalence check cannot
       prove ``FREEZE`` or the error flag's next state.
     - high
     - The patch decodes 0x218 combinationally from the held configuration
       address and loads ``FREEZE`` under an enable: one new register on
       the free-running ``clk``.
     - Sign-off's equivalence and RTL checks on ``injection_arbiter_eco2``.
     - passes, run 20
   * - E4
     - A mix of 21 cells a cluster without AND2 or OR2 on a 25 um grid makes
       the 35 to 45 gates of ECO 2 draw on five or six clusters 40 to
       60 um away, about twice the timing risk that the plan stated.
     - high
     - The mix holds three AND2, an OR2, three inverters and two
       multiplexers among its 19 cells, and a 12.5 um grid covers the
       configuration access path, the counters and the grant valid
       registers. A trial mapping of ECO 2 onto release 1.3's placement,
       before that release was frozen, took 10 clusters, with the cut gates
       2 to 13 um and the rest at most 33 um from their spares, which set
       the 35 um budget of the spares' check (the specification, section
       ECO 2, Mapping onto spares).
     - ``make eco2-trial`` and ``make check-spares`` on release 1.3; ECO 2's
       timing in its sign-off.
     - passes, runs 19 and 20
   * - E5
     - Joined to a chain only by its scan input and the next flop's,
       ``FREEZE`` keeps the scan enable that release 1.3 tied low, so in
       shift it captures D and breaks the chain. Left off every chain,
       every check still passes: equivalence holds ``scan_en`` at 0, the
       scan shift simulation checks only the chain file's flops, and the
       chains stay within 10%.
     - high
     - ``FREEZE`` takes ``scan_en`` from the nearest copy and is spliced
       after a ``clk`` neighbour, and the chain file is rewritten. The
       project's scan coverage check fails on any flip-flop with a loaded
       output that is on no chain, with unused spares exempt.
     - ``make scan-shift`` and ``make scan-coverage`` on ECO 2's layout;
       ``make scan-coverage-fault``, a netlist with one loaded flop taken
       off its chain.
     - passes, run 20

   * - C1
     - At 85% of the area the L-shaped core holds release 1.3.1's cells,
       spares and memories at about 60% at the start and 64% placed, above
       the floorplan check's 45% to 60%, so the level fails that check, and
       nothing tests the denser logic before the outline is fixed.
     - high
     - The area sets this level's outline. The specification derives its
       own band of 56% to 68% (section Compact outline, Utilization), which
       the floorplan check reads from the level's flow settings, and a trial
       placement and global route were compared with release 1.1's before
       the floorplan was fixed.
     - Run 21 (61.7% at the start, 63.6% placed, density and overflow maps
       against release 1.1's); the floorplan check on the placed and final
       layouts, and its fault case with release 1.1's band.
     - passes, runs 21 and 22
   * - C2
     - Taking the lost width out of the memory row would leave pin channels
       of about 10.5 um, under the 14 um minimum, and the fourth channel
       too little room for its 56 write pins.
     - high
     - The row keeps release 1.1's pairs and 14.06 um channels, and the
       width comes out of the side strips, 16.0 um and 15.7 um wide,
       which hold the request intake (west) and the slave's read path and
       pins (east).
     - The floorplan check's four channel widths; global-route overflow at
       the memories' pin edges in the trial (22 one-track edges, against
       13 in release 1.1) and no detailed-router violation.
     - passes, runs 21 and 22, overflow open
   * - C3
     - The points lost in the smaller outline lie far from the memories,
       and centred the row moves about 7 um west against the feed columns,
       which would put ``VDD`` near 3%. The released feed-point file would
       put points outside the die, and regenerating it breaks the released
       levels' checks.
     - high
     - The block proposes the feed grid moved west with the row by
       7.056 um, so every memory keeps its distance to each net's nearest
       column, and the drop was estimated per memory from release 1.3.1's
       sign-off. The level has its own feed-point file and check.
     - Sign-off's ir check on the level (2.27% ``VDD``, 2.58% ``VSS``);
       the floorplan and target checks against the level's file, with a
       feed point moved off its straps as the fault case.
     - passes, runs 22 and 23
   * - C4
     - The scan stitch moves each scan pin to the free south track nearest
       its chain's end, so a new placement reorders the scan pins among the
       other south pins and the frozen pin order fails.
     - medium
     - The scan pins are placed first, at release 1.3.1's places carried
       over between the same neighbours, and the floorplan stops if the
       south order differs. The chains are stitched to end at the foot of
       their columns, next to their pins, and the pins stay.
     - Sign-off's frozen ports (passes) and pin order (open on a 'tool:'
       row, since the item splits the notch's lower edge by the nearest
       side of the bounding box); ``make check-pin-order`` in its place;
       scan shift through the 12 chains.
     - passes, runs 22 and 23, sign-off item open
   * - C5
     - Four of release 1.3.1's own checks judge the metal-only change, not
       a layout, so running them all on the new layout fails by design.
     - medium
     - The specification names the level's own checks (section Compact
       outline, Own checks). The checks against release 1.3 do not apply,
       the hand-off views are compared with release 1.3.1's by name,
       direction, layer and order, and the feed points use the level's
       own file.
     - ``make signoff-own-compact``; the fault cases of the floorplan band,
       the feed point, the pin order and the hand-off order.
     - passes, runs 22 and 23
   * - H1
     - The spare grid leaves out the pin channels, and the fourth channel
       holds the slave's address registers, so ECO 2 took spares 19 to
       33 um from its decode gates.
     - low
     - In this level a pin channel that holds a register of the dense
       grid's kinds is open to spares (the specification, section Compact
       outline, Spares).
     - The spares stage opened the fourth channel and placed two clusters
       in it; the spares check's worst distance is 26.3 um.
     - passes, runs 22 and 23
   * - H2
     - The spares check measures from cell origins, which reads up to a
       cell's width short or long.
     - low
     - Every distance is measured between cell centres, and a cell without
       a size stops the check.
     - ``make check-spares-fault`` with a register that only its centre
       puts over the budget; release 1.3's worst now reads 30.64 um
       (31.00 um by origins).
     - passes

The other bench runs, ``+test=registers`` and ``+test=random``, cover the
register map and random traffic against the reference model. Both pass.
