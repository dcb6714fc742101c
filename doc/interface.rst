===========================================
Injection arbiter: interface and registers
===========================================

.. sectnum::

Overview
========

The injection arbiter takes packet requests from 16 transmit queues, scores
every candidate path of each request, and grants up to two packets per ``clk``
cycle to the link layer on two grant buses. This document gives what is seen
at the ports and registers. The values here are the ones that the testbench
checks. ``PATHS`` is 16 in the delivered block, and every per-path field
below has ``PATHS`` entries.

This edition describes release 1.4.1. The register table gives the release
in which each register first appeared, and the release notes list where
earlier releases differ at the ports.

Clocks and resets
=================

The block has two clocks from one source and one active-low reset for each.

===========  =========  ===========================================================
Port         Period     Use
===========  =========  ===========================================================
``clk``      1.176 ns   core logic, every port except ``s_axi_*``
``aclk``     2.352 ns   AXI4-Lite slave; every rising edge lies on a ``clk`` rising edge
``rst_n``    n/a        core reset, asynchronous at the pin
``aresetn``  n/a        AXI4-Lite reset, asynchronous at the pin
===========  =========  ===========================================================

Each reset pin is sampled by two flip-flops of its own clock, when it falls
as well as when it rises. The reset therefore takes effect at the second
rising edge of that clock after the pin falls, and ends at the second rising
edge after the pin rises. Between those edges the synchronized reset is a
register output, so no register of either domain sees it change between
clock edges. A reset must be held low for at least four cycles of its own
clock, with the clocks running.

Core reset
----------

From the second ``clk`` edge after ``rst_n`` falls until the initialization
sweep ends, the core accepts nothing:

* ``req_ready`` is low after the second ``clk`` edge after ``rst_n`` falls,
  and ``grant0_valid`` and ``grant1_valid`` are low from the fourth.
* Credit returns, acknowledges and feedback messages are ignored. They are
  not counted as discards.
* ``s_axi_awready`` and ``s_axi_arready`` are low from the third ``aclk``
  edge after ``rst_n`` falls. An AXI access accepted before then and not yet
  answered when the core reset takes effect is answered with SLVERR, and any
  register it wrote returns to its reset value. An access that the core makes
  at the edge at which the core reset takes effect may be answered OKAY or
  SLVERR, depending on the ``aclk`` phase, and the reset undoes its write
  either way.
* Every queue, counter, credit and configuration register returns to its
  reset value, and requests and grants in flight are lost.

After ``rst_n`` rises, the sweep writes zero into every row of all eight
memories in 128 cycles. The core is ready at most 136 ``clk`` cycles after
``rst_n`` rises, and then raises ``req_ready`` for every source and bit 0 of
``STATUS``. A request presented in the first cycle in which ``req_ready`` is
high is accepted.

AXI reset
---------

``aresetn`` resets only the AXI4-Lite slave. From the third ``aclk`` edge
after it falls until it is released, every ``s_axi_*`` ready and valid output
is low, and the core keeps running with its configuration. An access in
progress when the AXI reset takes effect is aborted and gets no response. A
write whose address and data were both accepted by then either takes effect
with exactly the data written or has no effect, and no other register
changes. An access presented in the first ``aclk`` cycle after
``aresetn`` has been released is accepted.

Ports
=====

Every port except ``clk``, ``aclk``, ``rst_n`` and ``aresetn`` is sampled or
driven by a register at the pin, on ``clk`` except ``s_axi_*`` on ``aclk``.

=======================  ===  =====  ==========================================
Port                     Dir  Width  Function
=======================  ===  =====  ==========================================
``req_valid``            in   16     request valid, one bit per source
``req_data``             in   416    16 request words of 26 bits, source i at bits 26i+25 to 26i
``req_ready``            out  16     source i may present a request
``grant0_valid``         out  1      grant word 0 valid
``grant0_data``          out  40     grant word 0
``grant1_valid``         out  1      grant word 1 valid
``grant1_data``          out  40     grant word 1
``credit_valid``         in   2      credit return valid, two returns per cycle
``credit_vc``            in   10     VC of return k at bits 5k+4 to 5k
``ack_valid``            in   1      coalesced acknowledge valid
``ack_dest``             in   9      destination switch of the acknowledge
``ack_path``             in   4      path that the acknowledged packets used
``ack_ordered``          in   1      the acknowledged packets were ordered
``ack_count``            in   4      packets acknowledged, 1 to 15
``feedback_valid``       in   2      feedback message valid, two per cycle
``feedback_data``        in   48     message k at bits 24k+23 to 24k
``s_axi_*``              i/o         AXI4-Lite slave, 12-bit address, 32-bit data, no PROT
``scan_en``              in   1      scan shift enable, low in functional mode
``test_mode``            in   1      scan test mode, low in functional mode
``scan_in``              in   12     scan chain inputs
``scan_out``             out  12     scan chain outputs, low until scan is inserted
=======================  ===  =====  ==========================================

Request word
------------

A transfer happens on a rising ``clk`` edge at which ``req_valid[i]`` and
``req_ready[i]`` are both high. ``req_ready`` is registered. Source i holds
a request from the edge that transfers it until the edge that puts its grant
on the pins, and holds at most four. While the core is ready,
``req_ready[i]`` is high after an edge exactly when the source holds at most
three requests after that edge, counting one more when ``req_ready[i]`` was
high at that edge and no request was transferred at it. With three requests
held and none presented, ``req_ready[i]`` is therefore high in every other
cycle.

=======  =====  ==============================================
Bits     Field  Meaning
=======  =====  ==============================================
8:0      dest   destination switch (bank ``dest[1:0]``, row ``dest[8:2]``)
11:9     class  traffic class
12       ord    ordered traffic
18:13    len    packet length, passed to the grant
25:19    tag    request tag, passed to the grant
=======  =====  ==============================================

Grant word
----------

A grant word is valid in a cycle in which its valid bit is high. Both buses
can carry a grant in one cycle, and the two grants of one cycle always come
from different sources.

=======  ======  ==============================================
Bits     Field   Meaning
=======  ======  ==============================================
3:0      source  source of the request
12:4     dest    destination switch
16:13    path    chosen candidate path
21:17    vc      virtual channel
24:22    class   traffic class
25       ord     ordered traffic
26       nonmin  the path is marked non-minimal in ``NONMIN_MASK``
32:27    len     packet length
39:33    tag     request tag
=======  ======  ==============================================

Feedback message
----------------

A feedback message sets the remote load of one candidate path of one
destination. Bits 23 to 17 are reserved and ignored.

=======  =====  ==============================================
Bits     Field  Meaning
=======  =====  ==============================================
8:0      dest   destination switch
12:9     path   candidate path
16:13    load   remote load, 0 (idle) to 15
23:17    n/a    reserved
=======  =====  ==============================================

Credit return and acknowledge
-----------------------------

Each valid credit return gives back one link credit of VC ``credit_vc``
field k. An acknowledge with ``ack_valid`` high reports ``ack_count``
delivered packets to ``ack_dest`` on ``ack_path``. An acknowledge with a count
of zero has no effect. The link layer sends at most one acknowledge per cycle.

Operation
=========

Path choice
-----------

Every request is scored against all candidate paths of its destination. The
score of path p is::

    score[p] = REMOTE_WEIGHT * load[dest][p]
             + LOCAL_WEIGHT  * min(outstanding[p], 63)
             + (NONMIN_MASK[p] ? NONMIN_PENALTY : 0)

``load`` is the remote load last written by feedback (zero after the sweep),
and ``outstanding[p]`` is the local count of packets granted on path p and
not yet acknowledged. The local count covers every packet that the
end-to-end credits allow in flight. The candidates are the paths whose bit is set in
``ORDERED_MASK`` for ordered requests and in ``UNORDERED_MASK`` for the rest.
The path with the least score among the candidates is chosen. Among equal
scores the choice is pseudo-random, and over many requests every tied path is
taken. If the mask has no bit set, path 0 is chosen. The load and
outstanding values of a request are sampled when it is scored, which happens
after it is accepted and at least 6 cycles before its grant. A request that
waits in its queue is scored early, so a value that changes between 4 cycles
before the request is accepted and 6 cycles before it is granted may or may
not be seen. A feedback message changes the load at the edge that samples
it, and a grant changes the local count at the edge that puts it on the pins.

Ordered requests are pinned. Each destination has an ordered count, the
ordered packets scored to it and not yet acknowledged, and a pinned path. An
ordered request to a destination whose ordered count is above zero takes the
pinned path whatever the scores are, and an ordered request to a destination
whose count is zero takes its own choice, which then becomes the pinned path.
Unordered requests always take their own choice and leave the pin alone.

End-to-end credits
------------------

Each destination has a count of end-to-end credits in use, the packets scored
to it and not yet acknowledged. A request is scored only while that count is
below ``E2E_LIMIT``. ``E2E_LIMIT`` resets to zero, so after a core reset no
request is scored until software writes it. The integration notes say when
software may do so. A request that finds the limit reached waits at the head
of the scored part of its queue and is tried again. The younger requests of
its source wait behind it, and requests of other sources go on. Each failed
try increments ``E2E_RETRIES``.

VC and link credits
-------------------

The VC of a request is ``VC_MAP`` entry ``2 * class + nonmin``, where
``nonmin`` is the ``NONMIN_MASK`` bit of its chosen path. Each VC has a
dedicated pool of ``DEDICATED`` credits and may hold up to ``THRESHOLD``
credits of one shared pool of ``SHARED_SIZE`` credits. A grant on VC v takes
a dedicated credit while v has one, and otherwise a shared credit if the
shared pool has one free and v holds fewer than its threshold. With neither,
requests on v wait. A credit return acts two ``clk`` edges after the edge
that samples it, after every grant that is on the pins by then has taken its
credit. Each grant is judged on the credits in use at the start of its grant
stage, the cycle that ends one edge before the edge that puts the grant on the
pins, so a return sampled at edge R serves a grant on the pins after edge
R + 4 at the earliest. The free credits of a pool are its size less its credits
in use, in every cycle, so a size written during traffic changes the free
credits by the new size less the old one. For example, a dedicated pool of 8
with 6 credits in use that is written to 10 has 4 free credits, and written
to 4 it has none until three credits have returned. A credit return on VC v gives back a shared credit if v
holds one, and otherwise a dedicated one. A return on a VC that has no credit
in use is discarded and counted in ``CREDIT_DISCARDS``. Credits in use never
exceed the pool sizes, in any cycle, whatever two grants are picked together.

Grants
------

Every source's grants leave in the order of its requests. Between sources the
order is free: the grant arbiter is round-robin, and a source whose first
scored request is eligible is granted within 16 cycles. The 16 cycles count
from the cycle in which the request is first scored, which the ports do not
show, and no bound is given on the time until then while requests of other
sources wait for its bank or for the request lanes. Sources whose first
scored requests wait on one VC are granted on it in turns. While VC v has
fewer than two credits available, a first scored request on v is passed over
if another source whose last grant is older waits on v, so that a VC with one
credit returned at a time serves each of n waiting sources once in every n
credits. A request presented to an idle block is granted 9 cycles after the
edge that samples it (the grant is on the pins after the ninth rising edge,
counting the sampling edge as zero), and within 10 cycles when acknowledges
arrive for its bank in every cycle.

Acknowledges
------------

An acknowledge subtracts ``ack_count`` from the end-to-end credits in use of
``ack_dest``, from its ordered count if ``ack_ordered`` is set, and from the
local outstanding count of ``ack_path``. Each count stops at zero, and an
acknowledge that finds any of them smaller than ``ack_count`` increments
``ACK_DISCARDS`` once. Acknowledges that merge in the queue are one
acknowledge here, and increment it once. The local count changes within 3
cycles, and the destination counts within 12 cycles, whatever the requests
do. Requests that wait for end-to-end credit of a destination keep retrying,
and the first of them is granted within 24 cycles of the acknowledge that
frees a credit, unless a stream of acknowledges that do not merge holds its
bank.

Each destination-state bank serves one lane per cycle, a request or an
acknowledge. Acknowledges wait in a four-entry queue, where those of one
destination, path and ordered flag merge, and each takes a cycle in which
neither request lane uses its bank. An acknowledge takes a bank from the
requests only when it has waited 3 cycles or when three acknowledges wait,
and it takes it in the first cycle in which either holds. With requests to
its bank in every cycle and fewer than three acknowledges waiting, the
grants of requests to that bank therefore skip exactly one cycle, 13 cycles
after the edge that samples the acknowledge.
A stream of acknowledges that do not merge, one per cycle for one bank,
therefore leaves that bank no cycle for requests, and requests to it wait
until the stream pauses. It holds the bank from the first cycle in which
three of its acknowledges wait: an acknowledge that finds its bank free of
requests takes that cycle as it arrives and does not wait. The latency of 10
cycles with an acknowledge for the request's bank in every cycle holds when
those acknowledges merge, as the coalesced acknowledges of one destination
and path do.

Feedback
--------

A feedback message is written into the load table within 4 cycles after it is
sampled, unless it is dropped. Messages for one destination merge, so the 16
messages of one destination in eight cycles are never dropped. A message is
dropped only when its bank's two-entry write queue holds two other
destinations, and each drop increments ``FEEDBACK_DROPS``. Two messages of
one cycle for the same path of one destination leave the load of message 1.

Registers
=========

Registers are 32 bits wide at word addresses. Unlisted bits read as zero and
ignore writes, and ``s_axi_wstrb`` selects the bytes written. A read of an
address not in the table returns zero with SLVERR, and a write to one has no
effect and gets SLVERR. An address whose bits 1 and 0 are not both zero (for
example 0x011) is not in the table. A write to a read-only register other
than a counter has no effect and gets OKAY. A write of any value, with any
strobes, to a counter clears it.

The core makes each access at its access edge, the ``clk`` edge one ``clk``
cycle before the ``aclk`` edge that raises ``s_axi_rvalid`` or
``s_axi_bvalid`` for it. A read returns the value before that edge, and a
write takes effect at it.

========  ===================  ====  ==========  =======  =============================================
Address   Name                 Type  Reset       Release  Fields
========  ===================  ====  ==========  =======  =============================================
0x000     ``PARAMS``           RO    0x10        1.0      [4:0] ``PATHS``
0x004     ``STATUS``           RO    0           1.0      [0] core ready (reset and sweep done)
0x010     ``WEIGHTS``          RW    0x00080102  1.0      [2:0] ``REMOTE_WEIGHT``, [10:8] ``LOCAL_WEIGHT``, [21:16] ``NONMIN_PENALTY``
0x014     ``NONMIN_MASK``      RW    0xFF00      1.0      [15:0] path is non-minimal
0x018     ``ORDERED_MASK``     RW    0xFFFF      1.0      [15:0] candidates of ordered requests
0x01C     ``UNORDERED_MASK``   RW    0xFFFF      1.0      [15:0] candidates of unordered requests
0x020     ``E2E_LIMIT``        RW    0           1.0      [7:0] end-to-end credits per destination
0x024     ``SHARED_SIZE``      RW    0x20        1.0      [7:0] shared pool credits
0x028     ``SHARED_USED``      RO    0           1.0      [7:0] shared credits in use
0x040     ``VC_MAP0``          RW    0x03020100  1.0      entries 0 to 3, entry n at bits 8(n%4)+4 to 8(n%4)
0x044     ``VC_MAP1``          RW    0x07060504  1.0      entries 4 to 7
0x048     ``VC_MAP2``          RW    0x0B0A0908  1.0      entries 8 to 11
0x04C     ``VC_MAP3``          RW    0x0F0E0D0C  1.0      entries 12 to 15
0x100+4v  ``VC_CREDIT[v]``     RW    0x0802      1.0      [3:0] ``DEDICATED``, [13:8] ``THRESHOLD``, for VC v = 0 to 31
0x180+4v  ``VC_USED[v]``       RO    0           1.0      [3:0] dedicated credits in use, [13:8] shared credits held
0x200     ``FEEDBACK_DROPS``   CNT   0           1.0      [15:0] feedback messages dropped
0x204     ``CREDIT_DISCARDS``  CNT   0           1.0      [15:0] credit returns discarded
0x208     ``ACK_DISCARDS``     CNT   0           1.0      [15:0] acknowledges that found a count too small
0x20C     ``E2E_RETRIES``      CNT   0           1.0      [15:0] scoring tries that found no end-to-end credit
0x210     ``GRANTS``           CNT   0           1.1      [15:0] grants on both grant buses
0x214     ``NONMIN_GRANTS``    CNT   0           1.1      [15:0] grants whose ``nonmin`` bit is set
0x218     ``COUNTER_CONTROL``  RW    0           1.3.1    [0] ``FREEZE``: the six counters do not count
========  ===================  ====  ==========  =======  =============================================

With fewer than 16 paths, each mask field has ``PATHS`` bits and its reset
value is cut to them. At eight paths, ``NONMIN_MASK`` resets to 0x00 and
``ORDERED_MASK`` and ``UNORDERED_MASK`` to 0xFF.

Counters saturate at 0xFFFF. When a write clears a counter in a cycle with
events, the counter afterwards holds the events of that cycle, which is 1 or
2 for every counter.

Grant counters
--------------

``GRANTS`` and ``NONMIN_GRANTS`` (release 1.1) give software the share of
grants that take non-minimal paths, from which it tunes ``NONMIN_PENALTY``,
``NONMIN_MASK`` and the candidate masks.

* ``GRANTS`` counts the valid grant words on both grant buses, and
  ``NONMIN_GRANTS`` those of them whose ``nonmin`` bit is set. Each adds 0, 1
  or 2 per ``clk`` cycle and saturates at 0xFFFF.
* A grant is counted at the ``clk`` edge that ends the cycle in which it is
  valid at the pins.
* A read returns the count before the access edge, so it holds every grant
  that was valid at the pins before the cycle that the edge ends.
* A write to either register clears both at the access edge. The grants of
  the cycle that the edge ends are counted after the clear, so both registers
  cover the same cycles: a clear in a cycle with two grants leaves ``GRANTS``
  at 2.
* A core reset clears both, as it clears every counter. The AXI reset leaves
  them counting; a clearing write aborted by it either clears both or neither.

``GRANTS`` saturates first, and ``NONMIN_GRANTS`` goes on counting after it.
A pair of readings gives the non-minimal share only while ``GRANTS`` reads
below 0xFFFF, which holds for at least 32,767 cycles (38.5 us) after a clear.
Software reads ``NONMIN_GRANTS`` before ``GRANTS``, so that the pair never
shows more non-minimal grants than grants.

Counter control
---------------

``COUNTER_CONTROL`` (release 1.3.1) lets software read the six counters,
0x200 to 0x214, as one consistent set: it sets ``FREEZE``, reads the
counters, and clears ``FREEZE``. Releases 1.0, 1.1, 1.3 and the 1 GHz grade
have no register at 0x218, and answer it with SLVERR.

* ``FREEZE`` is bit 0. It is written only when ``s_axi_wstrb[0]`` is high; a
  write with ``s_axi_wstrb[0]`` low leaves it unchanged and gets OKAY. Bits
  31 to 1 read as zero and ignore writes. A read returns ``FREEZE`` with
  OKAY.
* ``FREEZE`` holds the new value from the access edge of its write, edge A.
* While ``FREEZE`` is 1 no counter takes an event: ``GRANTS`` and
  ``NONMIN_GRANTS`` do not count the grants valid at the pins in the cycles
  that end at edge A + 1 and later, and the four counters at 0x200 to 0x20C
  do not count the events that their units raise in the cycles that end at
  edge A + 1 and later. A counter that is still counting at edge A adds the
  events of the cycle that ends at A as before; the four counters at 0x200
  to 0x20C, which register their events once first, add those at edge A + 1,
  which is their last addition. From edge A + 2 on, no counter changes until
  it is cleared, reset or ``FREEZE`` is cleared.
* Clearing ``FREEZE`` at edge A counts again from the cycle that ends at
  edge A + 1: ``GRANTS`` and ``NONMIN_GRANTS`` add those grants at A + 1, and
  the four counters at 0x200 to 0x20C add those events at edge A + 2.
* Both take effect well within the 4 ``clk`` cycles that every configuration
  write has, so a read that follows the write that sets ``FREEZE`` returns a
  value that no later event changes.
* Reads of the counters are unchanged. A saturated counter stays at 0xFFFF.
* A write to a counter clears it under ``FREEZE`` as at any time, and it then
  holds 0, whatever events its cycle had, until ``FREEZE`` is cleared.
* A core reset clears ``FREEZE`` from the edge at which it takes effect, as it
  clears every configuration register. The AXI reset leaves ``FREEZE`` as it
  is; a write to ``COUNTER_CONTROL`` aborted by it either takes effect with
  the data written or has none.

A configuration write takes effect in the core within 4 ``clk`` cycles of its
response. Requests already in the pipeline may be scored with the old or the
new value. Credits already in use stay in use when a pool size is written,
as given under VC and link credits.

AXI4-Lite slave
---------------

The slave serves one access at a time. The write address and data may come
in either order or together. A read is answered within 8 ``aclk`` cycles of
its address handshake, and a write within 8 ``aclk`` cycles of the later of
its address and data handshakes. An access presented while the core is in
reset waits for the core, so no bound holds from presentation. When a read and a write are presented in the
same cycle, the write is served first. ``s_axi_bresp`` and ``s_axi_rresp``
are OKAY (0) or SLVERR (2).

Conflicts
=========

Where two requests meet on one resource, the outcome is as follows.

==========================================  ======================================================
Meeting                                     Outcome
==========================================  ======================================================
Two requests to one destination in flight   processed in pick order, each sees the state left by the older
A request and an acknowledge, one dest      processed in pick order, each sees the state left by the older
Feedback write and a read of one row        the read returns the old row, and the new load is used from the next read
Two feedback messages, one path, one cycle  message 1 wins
Two grants on one VC in a cycle             both only if the VC has two credits available, otherwise one
Two grants drawing on the shared pool       both only if the pool has two credits free or the first used a dedicated credit
Two credit returns on one VC                both apply, return 0 first
Heads of several sources on one VC          granted in turns, as given under Grants
AXI write and core update of one register   configuration is written only by AXI; a counter cleared with events holds them
AXI read and write together                 the write is served first
==========================================  ======================================================
