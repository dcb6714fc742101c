=============================================
Run 21: compact outline, trial placement
=============================================

.. sectnum::

Purpose
=======

Run 21 is the trial of the compact outline (release 1.4) before its
floorplan was fixed: release 1.3.1's patched RTL synthesized, the outline of
section Compact outline of "Injection arbiter: specification" floorplanned,
placed and globally routed with scan flip-flops, clock gates, derates and
uncertainty in, and compared with release 1.1's layout at the same stages.
Release 1.1 was placed as release 1.0 and patched after routing, so its
placement and global route are release 1.0's, from the project's own build
of the same flow. The trial was made on the files of commit dbe829b
(``make compact-global-route``), on 4 cores for placement and 8 for the
tree and global route. It reached global route in under 2 minutes, and a
second run of the same files from the floorplan gave the same placement,
overflow and slack.

.. image:: images/run21_compact_place.png
   :width: 600

The placed layout of the compact outline, drawn by the trial.

Comparison
==========

The figures of the two layouts at the same stages are below. Utilization
is the floorplan check's, over the L-shaped core, cells and memories.

==========================================  ==============  ==============
Figure                                      Release 1.1     Compact
==========================================  ==============  ==============
Bounding box                                20,197 um2      17,098.5 um2
L-shaped core                               15,939 um2      13,443 um2
Utilization at the start                    50.2%           61.7%
Utilization after placement                 53.7%           63.6%
Cells over the free rows (placer)           47.6%           59.2%
Placer's target density                     0.60            0.70
Mean bin density above the memory band      50.2%           60.8%
Mean bin density in the memory band         45.0%           60.1%
5 um bins at 70% or more                    2               153
Highest bin                                 70.5%           79.5%
Global-route overflow (one track each)      13 edges        22 edges
Global-route usage                          31.1%           35.6%
Placed setup at SS                          +41.1 ps        +9.5 ps
Setup at SS after the tree                  +39.5 ps        +38.1 ps
Setup at SS after global route              +19.6 ps        +14.5 ps
Hold at FF after global route               +12.0 ps        +12.1 ps
==========================================  ==============  ==============

The pictures give the density of standard cells in 5 um bins over the free
rows, with the global router's overflow edges in red, drawn by
``make density-map`` and ``make compact-density-map`` from the trial's and
release 1.0's placed DEFs and congestion reports. The compact map's densest
bins lie at the foot of the pin channels and along the east edge of the
west strip. The overflow sits where release 1.1's did, in the last column of
global-route cells over ``load_bank[2]`` before its pin channel (x = 91.2 to
92.3 um, y = 5.7 to 28.5 um), with two more at the pin edge of
``state_bank[1]`` and ``state_bank[2]``.

.. image:: images/run21_release_density.png
   :width: 600

.. image:: images/run21_compact_density.png
   :width: 600

Worst paths by unit
===================

The worst placed setup slack of each unit's endpoints at SS, from
``make unit-slack`` and ``make compact-unit-slack``, is below.

=====================  ============  ============  ====================================================
Unit                   Release 1.1   Compact       Compact's worst endpoint
=====================  ============  ============  ====================================================
vc_credit_manager      +46.5         +9.5          ``credit_two[14]``
grant_arbiter          +65.4         +85.8         ``granted_before[43]``
request_intake         +85.6         +93.6         ``source[14].candidate_stored[11]``
destination_state      +41.1         +107.1        ``queue_underflow[0]``
pair_picker            +109.0        +146.5        ``pick_dest[7]``
path_scorer            +147.6        +145.5        ``lane[1].sum_key[30]``
path_outstanding       +109.2        +151.1        ``path[6].limited[1]``
config_registers       +155.9        +141.8        ``config_read_data[12]``
load_table             +167.7        +222.2        ``load_bank[0].queue_load[50]``
axi_lite_slave         +261.2        +266.8        ``read_data[28]`` (SE)
ports                  +341.8        +366.6        ``req_ready[15]``
=====================  ============  ============  ====================================================

The grant loop's credit registers (``vc_credit_manager``) lose 37 ps at
placement, because the intake's heads, the credit flags and the two picks
now spread over a west side 8% lower and the strip beside the row 7 um
narrower. After the tree and its repair the loop is at +38.1 ps, close to
release 1.1's +39.5 ps, and the other units keep or gain slack in the
smaller outline. The placed timing is within 5% of the period.

Overflow attempts
=================

The overflow is the margin of a crossing that fills M6 over the memory row,
the only horizontal layer over a memory, where the read data of the
memories converge on the third pin channel (Run 07 traced the same cause in
release 1.0). Four changes were judged at global route, each from the same
netlist in a folder of its own. Partial placement blockages are set by
``flow/channel_density.tcl`` when ``COMPACT_CHANNEL_DENSITY`` is given.

==============================================================  ===============
Layout                                                          Overflow edges
==============================================================  ===============
Trial floorplan (kept)                                          22
Third channel at most 50% cells below 12 um                     65
All four channels at most 50% cells below 12 um                 33
Second and third channels at most 60% cells below 20 um         431
M6 over each memory with 5% reserved in its region              1,010
==============================================================  ===============

Each change made the overflow worse. The blockages push the read
multiplexers and hold buffers up the channel and into the gcells beside the
memories' pin edges, and a region setting of the global router on M6 adds
its reduction to the layer's own instead of replacing it. No floorplan
change reached zero, so the floorplan stays as specified and the overflow
stays open at 22 one-track edges, against release 1.1's 13 at this stage.
The detailed router of the full flow then finished with no violation.

Not done
========

The trial was not run with the spares, which the flow adds after the
post-route repair. No setting of the global router's reserved capacity was
changed, since that would hide the overflow rather than remove it.
