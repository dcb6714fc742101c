=============================================
Run 08: hold buffers by class
=============================================

.. sectnum::

Purpose
=======

Run 02 had placed about 3,000 hold buffers, close to 7% of the cells. Run 08
counted those of the current layout by class, removed the causes of the two
largest classes in the clock tree stage, and rebuilt the block from the
floorplan to GDS for each step. No budget, uncertainty or margin was
changed: the hold repair still runs at FF with ``HOLD_SLACK_MARGIN`` of
12 ps. The counts come from ``scripts/hold_buffers.py`` on each final
netlist.

Hold buffers on commit d25f7d3
==============================

The layout of commit d25f7d3 carried 3,332 hold buffers in 45,203 cells
(without taps, fill and decaps), in the classes below.

===========================================  =======  ================================================
Class                                        Buffers  Cause
===========================================  =======  ================================================
Input port to its register                   1,512    budget of -min 0 from the mean arrival; 1,220
                                                      of them on ``req_data``, about 2.9 a bit
Scan shift, QN to the next SI                1,147    chains stitched before the tree, on 1,031 links
Functional                                   646      448 on the load queues' memory write data,
                                                      which need 50 ps of hold by design
Memory input                                 27       memory hold
===========================================  =======  ================================================

Scan shift paths
================

The chains are stitched by location after global placement, when no tree
exists. Of the 7,720 shift links in the final netlist, 3,118 joined two flops
on one leaf buffer and none of them carried a hold buffer. The other 4,602
crossed leaves, and 1,031 of those carried 1,156 buffers: where the two
flops part high in the tree, the 5% derates on the unshared clock path cost
more hold than the flop's clock to output leaves, even at zero skew.

The clock tree stage now reorders each chain once the tree and the memory
and port taps are built, before timing repair (``flow/scan_reorder.tcl``).
A chain keeps its flops, its lockup latch and its one change of clock.
Within each clock segment the flops follow the tree depth first, the branch
with the latest FF arrival first, and the flops of one leaf in the order of
the shortest walk. The chain file is rewritten in that order, and the
stitched order is kept as ``3_scan_chains.csv`` for the placement netlist.
In the final layout the stage reported::

    Scan reorder: 12 chains along the clock tree
      links sharing a leaf buffer: 6570 of 7733
      flop to flop wire: 11429 um before, 22284 um after

The hold buffers on shift paths fell from 1,147 to 46. The chains take
twice the wire, which adds its load to the functional QN nets, and the
workload power still changed by only 0.01 mW.

Port registers
==============

An input's budget of -min 0 counts from the register nearest the mean clock
arrival, and the port registers sat within -7 to +3 ps of the mean at FF.
Each input therefore needed its register's hold time, 8 ps of uncertainty
and the 12 ps margin, 25 to 30 ps at FF, from buffers.

The clock tree stage now moves the ``clk`` registers that an input reaches
through buffers alone from their leaf to a buffer of their own, fed one
buffer higher in the tree, while they stay within 40 ps of the mean at SS
and 20 ps at FF (the specification, section Hold at the ports). The sign-off
allows 58.8 ps at every corner. In the final layout 424 of the 536 port
registers moved to 57 taps. The other 112 are the ``aclk`` registers and
those whose first climb left the window::

    Port register taps: 424 of 536 port registers on 57 taps (clk only)
      port_clock_buffer_0   9 registers, up 1, clknet_leaf_6_clk  SS -29.0 to -28.9 ps, FF -13.2 to -13.1 ps

The tapped registers are clocked 19 to 39 ps early at SS and 7 to 19 ps
early at FF. The ``req_data`` inputs then needed 846 buffers, 2.0 a bit
against 3.0, while the request queue writes that leave those registers took
95 more. Together with the taps themselves, the cells fell by 198.

Two trials went before. The first also tapped the ``aclk`` registers and
allowed 40 ps at FF. It placed 2,130 hold buffers, and its sign-off hold
fell to +6.8 ps at FF on ``feedback_data[30]``. The ``s_axi`` inputs took
more buffers, not fewer, because most ``aclk`` registers are port registers
and the ``aclk`` mean moved with them. The second kept 20 ps at FF with the
``aclk`` registers still tapped. It placed 2,120 hold buffers and signed off
at +11.5 ps of hold with 39.7 ps of port skew at SS, but the ``s_axi``
inputs still took 39 more buffers than before.

Results
=======

The three layouts below were each built from the floorplan with
``make final``, and signed off with ``--only slack,clocks,electrical`` and
``--only power``. Slack is the sign-off's, in both modes; ``func`` and
``shift`` gave the same worst hold.

=========================================  ============  ============  ============
Figure                                     d25f7d3       Chains        Chains and
                                                         reordered     port taps
=========================================  ============  ============  ============
Cells, without taps, fill and decaps       45,203        43,925        43,727
Hold buffers                               3,332         2,259         2,030
Input port                                 1,512         1,554         1,117
Scan shift                                 1,147         46            60
Functional                                 646           637           831
Memory input                               27            22            21
Scan enable                                0             0             1
Power at the workload, SS (mW)             60.862        60.874        60.806
Worst setup, SS, ``func`` (ps)             +48.2         +61.5         +61.4
Worst setup, SS, ``shift`` (ps)            +1,082.7      +1,079.0      +1,081.0
Worst hold, FF, both modes (ps)            +10.8         +11.3         +11.3
Port skew at SS, ``clk`` (ps)              19.0          19.7          40.0
The flow's own setup at SS (ps)            +24.1         +36.3         +34.4
The flow's own hold at FF (ps)             +11.2         +12.2         +8.2
=========================================  ============  ============  ============

The worst hold path of d25f7d3 was a shift link (``queue_mask[22]`` to
``queue_mask[17]``). With the chains reordered it is the input
``req_data[272]``, and with the port taps ``feedback_data[31]``. The power
is that of the sign-off's workload, in which the eight memories take
53.7 mW and the cells about 7.1 mW. Its differences
between the layouts are within the spread that timing repair alone gives
from run to run (the two trials above read 60.812 and 60.947 mW).

Checks
======

On the final layout of the chains with port taps:

- ``make scan-shift`` with the final netlist passed on all 12 chains of 645
  and 646 flops, and so did the placement netlist with the stitched order.
  The placement netlist with the reordered chain file failed, as it must.
- ``make check-floorplan`` passed its 22 checks.
- ``make equivalence`` with the final netlist proved it equal to the RTL,
  with ``scan_en`` and ``test_mode`` low.
- The sign-off's slack, clocks and electrical groups passed (run
  ``hold_check``), and so did its power check.

Open
====

The memory write data of the load queues still carry about 450 hold buffers,
as the memory's 50 ps of hold requires. The input ports keep about 2 buffers
a bit on ``req_data``, because the sign-off's window does not allow a second
buffer level. The ``scan_in`` inputs keep about 45 buffers, since each chain
now starts at its latest clock branch, away from its pin. The whole sign-off
command and the project's other own checks were not run on these layouts.
