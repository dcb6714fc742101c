=============================================
Run 07: notch pins, route overflow and ECO
=============================================

.. sectnum::

Purpose
=======

Run 07 closed the router's own markers at the notch, traced the global-route
overflow at the mouth of memory channel 2, and changed the ECO stage of run 06
so that it repairs only the hold endpoints under its margin, in the view that
sign-off has. Every layout below was built from the frozen RTL with the whole
flow, floorplan to routing, in a folder of its own (about 3 minutes each).
The layout that the changes were committed with is that of commit 59f9e8b.

Router markers at the notch
===========================

The detailed router's report of the base layout held 226 markers, all on the
ports of the notch edges: 113 shorts and 113 end-of-line spacing errors, 164
on M4 (``grant0_*`` and ``grant1_*`` on the upright edge) and 62 on M5
(``credit_*`` and ``ack_*`` on the lower edge). Each named a pin and an
unnamed obstruction::

    violation type: Short
        srcs: net:grant0_valid obstruction:
        bbox = (107.8910, 63.8400) - (107.8930, 63.8640) on Layer M4

The floorplan of the L-shaped die puts an obstruction on every layer over
the notch rectangle, (107.892, 61.83) to (179.82, 112.32). Each notch pin is
0.24 um long and ends on the die edge, so its end abuts that obstruction:
the router reads the abutment as a short, and the pin end as a line end with
no spacing to metal. The west and south pins end on the edge of the bounding
box, where there is no obstruction, and had no markers.

The pin script now cuts the obstruction on M4 and M5 back from each notch
pin: a pocket in front of the pin end, as wide as the pin plus a clearance on
each side. A first clearance of one pitch (48 nm) turned the 226 markers into
339 metal-spacing markers, because the router spaces an obstruction as wide
metal, which needs 72 nm from a minimum-width wire::

    violation type: Metal Spacing
        srcs: net:grant0_valid obstruction:
        bbox = (107.8920, 63.8400) - (107.9400, 63.8640) on Layer M4

With 96 nm the router's report is empty. No wire or via of the routed block
has a point in the notch, by a scan of the DEF, and ``make check-targets``
finds no cell there. The top connects these pins from the notch, where the
pocket stands, so the pins are usable as before. The pockets also hid the
notch from the router beside each pin, which run 10 found and closed with a
keep-out band inside the die.

==========================================  ========  =========
Router's own report                         Before    After
==========================================  ========  =========
Shorts at notch pins                        113       0
End-of-line spacing at notch pins           113       0
Metal spacing (48 nm clearance, discarded)  n/a       339
All markers                                 226       0
==========================================  ========  =========

Global-route overflow
=====================

The global router ended with 24 edges over the reserved capacity after its
first pass and 15 after the timing repair, each by one track, all with free
tracks. They lay in two groups:

- along the south edge under the memory ``load_bank[2]`` (y from 0 to
  1.1 um), where the nets of ``scan_out[0]`` to ``scan_out[7]`` ran beside
  memory read data and ``aclk``
- in the last column of global-route cells inside ``load_bank[2]`` before the
  channel, and at the same place at ``state_bank[2]`` and ``load_bank[3]``,
  with a capacity of 7 tracks

Scan pins. All twelve ``scan_out`` pins stood in channel 2 and every
``scan_in`` pin in the west strip, while the chains are stitched in columns
across the whole die, so 24 chain wires ran along the south edge under the
memory row. The pin script now leaves room for scan pins at both ends of
every strip and channel, and the stitch moves each ``scan_in`` and
``scan_out`` to the free south-edge track nearest its chain's first and last
flop once the flops are placed, and rewrites the pin order. The flops crowd
the west of the die (chains 0 to 5 lie west of x = 50 um), so the stitch
knows a chain's foot only then. The scan pins stay on the south edge. The
south-edge group disappeared.

Memory read data. The remaining edges sit where the read data of the eight
memories reaches the channel. The read multiplexers of both tables were
placed at the foot of channel 2: for every memory, the mean position of the
loads of its ``rdata_out`` lies between x = 103 and 111 um and y = 6 and
8 um. The memory's
``rdata_out`` pins fill the lowest 9 um of its pin edge, and M6 is the only
horizontal layer over a memory (its obstructions cover M1 to M4). At
x = 98.9 um, inside ``load_bank[2]``, 318 wires cross on M6, of an estimated
345 usable tracks: 118 of them memory read data, 72 more the load table's
read logic, and 84 memory inputs. They converge on the lower part of the channel. The
reasoned changes below were each judged at global route. Figures are edges
over capacity after the first pass and after the timing repair.

All layouts below have the notch clearance. "Pairs" places each chain's two
scan pins together at the end of a strip or channel, chosen for columns of
equal width, and "chain ends" is the committed stitch.

==========================================================  ===========  ============
Layout                                                      First pass   After repair
==========================================================  ===========  ============
Base (commit 4486f8d), no notch clearance                   24           15
Pairs                                                       14           5
Chain ends (committed)                                      14           10
Chain ends, no room kept for scan pins at the span ends     19           7
Pairs, channel 2 at 50% density below 12 um                 6            5
Chain ends, channel 2 at 50% density below 12 um            10           5
Pairs, channel 2 at 40% density over the row's height       221          205
Pairs, channel 2 blocked below 16.8 um                      22           19
Pairs, M6 straps 0.416 um wide (from 0.544)                 13           5
Chain ends, load banks turned by 180 degrees                22           20
Chain ends, load banks turned, state banks flipped          16           14
Chain ends, memory row raised by 2.16 um                    15           8
==========================================================  ===========  ============

No change reached zero. Narrower straps and a raised row left the count
where it was, because the capacity over a memory stays 7 tracks per
global-route cell and the wires still converge at the channel. Pushing the
multiplexers out of the channel moved the convergence to the channel's top,
and turning the memories moved it to the top of the row. The counts also move
by about five edges between layouts that differ only by placement noise, so
the one-track overflow here is the margin of a crossing that fills M6 over the
row to about 90%. Zero overflow would need the read multiplexers split between
channels, which the placer does not do for this netlist, or the read data
taken through the channels to the logic north of the row. It stays open, with
the reserved capacity unchanged. The detailed router finished with no marker
on every routed layout of this run.

ECO stage
=========

Run 06's ECO repaired hold with the layout tool's default, which also pads
endpoints that already meet the margin. On the routed block of commit
d25f7d3 it added 1,335 buffers and resized 354 cells for 5 endpoints under
12 ps. The stage now repairs only the endpoints under its margin.

Sign-off still read hold worse than the ECO. In the ECO's session the port
budgets' reference register was chosen over both corners, where sign-off
loads one corner at a time, so hold now has modes of its own with the fast
corner alone. After that, sign-off read +11.1 ps at FF on a shift path
(``queue_load[31]`` of bank 2 to the SI of bank 3's) that the ECO had at
+12.1 ps, since its extraction reads register-to-register hold up to 3.7 ps
worse than the router's. The ECO therefore repairs to the 12 ps margin plus
a 4 ps guard. The sign-off figures below are from its slack group alone.

================================  =================  =================  =================
Figure                            Padding (run 06)   Under margin only  With 4 ps guard
================================  =================  =================  =================
Buffers inserted                  1,335              5                  444
Cells resized                     354                1                  38
Nets routed again                 3,325              12                 964
Router markers after the ECO      0                  0                  0
ECO's hold at FF                  +14.25 ps          +12.12 ps          +15.81 ps
Sign-off's hold at FF             not run            +11.09 ps          +13.39 ps
Sign-off's setup at SS            not run            +48.2 ps           +48.3 ps
================================  =================  =================  =================

The worst hold at sign-off is then ``req_data[272]`` into its port register.
Setup at SS is 13 ps below run 05's (+61.3 ps): the worst path now runs from
``u_destination_state.queue_dest[9]`` to
``u_request_intake.source[7].candidate_stored[12]``, and moved with the
placement, not with the ECO, which changed no setup path.

Whole sign-off
==============

``make signoff`` then ran in the working build folder on the layout of
commit 59f9e8b, with the ECO and its guard. It gave ``SIGNOFF PASS``, with 29
checks passed and 5 not applicable (frozen, antenna, rebuilt, levels,
faults), including the outline goal, and every own check passed::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 237 s
    PASS  ir           2 of 2 items passed, 838 s
    SIGNOFF PASS injection_arbiter: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=================================  ===============================
Figure (sign-off)                  Run 07
=================================  ===============================
Setup at SS, func                  +48.3 ps
Hold at FF, both modes             +13.4 ps (``req_data[272]``)
IR drop, VDD and VSS               2.25% and 2.56%
Power at the workload              60.87 mW
Placed cells (no taps)             45,639
Die area (``die_area_um2`` goal)   20,197 um2 (at most 20,200)
=================================  ===============================

What this run does not show
===========================

The overflow experiments were judged at global route only. The whole
sign-off ran in the working build folder, not in a fresh clone. 