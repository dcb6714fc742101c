=============================================
Run 06: post-route ECO
=============================================

.. sectnum::

Purpose
=======

Run 06 added the ECO stage (``make eco``) that now ends the layout flow, and
ran it on the routed block of commit 4486f8d. That database was built in
another checkout and copied into this build folder with its platform and
netlist, and the stamps of the earlier stages were keyed again by hand, so
the stage ran on it without a rebuild. The sign-off configuration and the own
checks were pointed at the results of the ECO.

Result
======

The stage extracted the routed block, repaired it in both modes and routed
the changes. Its report (``6_0_eco.rpt`` in the stage's reports folder) is
given below, with slack in ps from the layout tool's own timing.

=====  =========  ==============  ==============  ======================
Mode   Check      Before          After           Endpoints under margin
=====  =========  ==============  ==============  ======================
func   setup, SS  +34.89          +34.86          0, then 0
func   hold, FF   +10.69          +12.98          8, then 0
shift  setup, SS  +1,079.74       +1,079.76       0, then 0
shift  hold, FF   +10.69          +12.98          8, then 0
=====  =========  ==============  ==============  ======================

The cells that each repair step changed are listed below. The slew,
capacitance and fanout repair and the setup repair found nothing to do.

====================  ======  ========  =======  =======
Step                  Mode    Inserted  Resized  Removed
====================  ======  ========  =======  =======
Hold                  func    637       248      0
Hold                  shift   688       121      0
Total                         1,325     369      0
====================  ======  ========  =======  =======

Two cells were moved by the repair without a resize, and the legalizer moved
only new and resized cells. 3,351 nets were routed again. The router left
226 violations, the same 226 on the ports of the notch edges as the base
route, and the sign-off command's routing check found none.

The sign-off command's slice ``--only slack,electrical,routing,antenna`` on
the ECO's layout gave ``SIGNOFF PARTIAL``, with slack, electrical and routing
passed and antenna not applicable (the kit has no antenna rules). Its
figures, against a slack-only run on the routed block before the ECO, are
below.

=======================  ================  ================
Figure (sign-off)        Before the ECO    After the ECO
=======================  ================  ================
Setup, func, SS          +61.3 ps          +61.2 ps
Setup, shift, SS         +1,085.1 ps       +1,085.2 ps
Hold, func, FF           +10.6 ps          +12.1 ps
Hold, shift, FF          +10.6 ps          +12.1 ps
Endpoints under 12 ps    46 in each mode   none
Placed cells, no taps    45,036            46,361
=======================  ================  ================

The worst hold at FF moved from ``scan_in[11]`` into
``u_axi_lite_slave.read_address[5]`` (SI) to ``s_axi_wdata[2]`` into
``u_axi_lite_slave.config_write_data[2]`` (D), both input paths.

Hold repair of the endpoints under the margin only
==================================================

The stage was first run with a hold repair that left endpoints above the
margin alone. It inserted 9 buffers on the 8 scan inputs under 12 ps, and
the layout tool's timing read +12.19 ps after routing. The sign-off command
still read +10.6 ps, on the path from ``scan_in[11]`` that the layout tool
had at +17.5 ps, and 37 endpoints under 12 ps in each mode.

Endpoint by endpoint, sign-off read hold on register paths 0.5 ps worse than
the layout tool on average and at most 3.7 ps worse. On paths from input
ports it read 3.0 ps worse on average and at most 9.3 ps worse. The port
budgets count from the register nearest the mean clock arrival, which
sign-off picks at each corner alone and the ECO session over both corners.
On the path from ``scan_in[11]`` the two differed by 7 ps, 4 ps of it in the
arrival at that register.

The repair that the stage keeps also pads endpoints that meet the margin
narrowly. It costs 1,316 more buffers and 369 resizes, and the design area
grew from 8,932 to 9,040 um2 (1.2%), but it brought sign-off's reading to
the margin in both modes.

Repeats and an ECO with nothing to do
=====================================

The stage was run twice on the same input. The DEF, netlist, SPEF and
database were identical, and the two GDS files held the same layout, only
their time stamps differed.

The ECO script was also run on the routed block into a scratch variant with
a hold margin of -0.01 ps, under which nothing needed repair. It changed no
cell and no net, wrote the database, DEF, netlist, SPEF and GDS, and its DEF
and netlist equalled those of the routed block.

Run on its own result, the ECO does not stand still. The padding of narrow
endpoints added another 1,308 buffers and 264 resizes, and hold at FF rose
to +15.7 ps in the layout tool's timing. The stage therefore always starts
from the routed block of the base flow, never from an earlier ECO.

Own checks
==========

Four of the own checks were run by hand on the ECO's results, with the paths
that ``OWN_CHECKS`` now gives them, and passed.

===================  =======================================================
Check                Result
===================  =======================================================
Scan shift           7,745 flops in 12 chains, from the ECO's netlist
Targets              SLVT 1.9% (892 of 46,361 cells), 49,198 with taps
GDS layers           no shape on V7 to M9, M7 present
Clock trees          clk 256.3 ps insertion, 48.3 ps skew, aclk 274.6 ps, 3.5 ps
===================  =======================================================

The floorplan check, given the ECO's DEF, failed on utilization (95.1%),
because it counts the fill cells of a routed DEF as placed area. Its
recipe sets the DEF itself, so the routed DEF that ``OWN_CHECKS`` named
before this run had never reached it, and it had always checked the placed
DEF. The entry now names the check alone.

What this run does not show
===========================

The whole sign-off command and ``make signoff-own`` were not run on the
ECO's layout, and neither were the equivalence check of its netlist nor CI.
The hand-off views are still written from the base results, because
``flow/handoff.mk`` names them, and were not rebuilt. No route in this run
stopped on a pin without an access point, so the case of nets that the ECO
did not touch was not met.
