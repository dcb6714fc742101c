=============================================
Run 14: timing correlation
=============================================

.. sectnum::

Purpose
=======

The layout tool reads the worst functional setup path of release 1.1 at SS
as +2.4 ps, where sign-off reads +44.0 ps, and the ECO 1 stage read the new
grant counter paths about 50 ps lower than sign-off. The 1 GHz grade loses
176 ps on every register path, so a gap of this size either buys LVT cells
that sign-off does not need or hides a failure. Run 14 traced the gap on the
release 1.1 layout, one factor at a time, until the two tools agreed.

The layout is the routed database of release 1.1 in the working build
folder, at commit 2d909cb. Its DEF is the one that sign-off's run on release
1.1 read (``build/signoff/eco1_full``). Nothing in the design or the flow was
changed.

Method
======

Each step timed the same seven paths at SS in the layout tool and in
``openroad``, the timer that sign-off runs, with ``constraints/func.sdc``
read as sign-off reads it (the tree marked as built, clocks propagated, OCV,
the parasitics read again after the SDC). The paths are listed below.

=========================  =======================================================================
Path                       Start and end
=========================  =======================================================================
Counter 1, bit 5           ``grant0_data[26]`` to ``grant_counter[1].value[5]``, the flow's worst
Counter 0, bit 12          ``grant1_valid`` to ``grant_counter[0].value[12]``
Counter 1, bit 3           ``grant0_data[26]`` to ``grant_counter[1].value[3]``
Memory read                ``load_bank[1]`` memory to ``lane[0].sum_key[151]``, sign-off's worst
Credit                     ``source[11].head_stored[13]`` to ``credit_two[13]``, release logic
Output port                ``req_ready[6]``
Input port                 ``feedback_data[35]`` to ``port_message[35]``
=========================  =======================================================================

The factors were changed in this order: the SPEF (the flow's own against
sign-off's), the layout tool's reading of gate inputs that share a net, the
Liberty files (sign-off's copies of the SEQ libraries against the flow's),
the derates, and the session (one corner against the ECO stage's two
corners, scenes and modes). The commands were::

    openroad -no_splash -no_init -threads 4 -exit scripts/signoff_extraction.tcl
    $(PNR_RUN) scripts/timing_correlation.tcl
    openroad -no_splash -no_init -exit scripts/timing_correlation.tcl

with the settings in the environment, and further sessions from scripts in
``build/corr``, which also holds every log, table and path report.
``scripts/signoff_extraction.tcl`` reproduces sign-off's SS extraction byte
for byte, apart from its date line, in 20 s.

Results
=======

Slacks are in ps. In each table the first row is the flow's own view and the
last rows the sign-off reading. A dash marks a step that does not apply to
that tool, because its timer has no such setting and always times each input
of a gate alone.

The flow's worst path, counter 1 bit 5, is given below.

============================================  ===========  =========
Step                                          Layout tool  openroad
============================================  ===========  =========
Flow's SPEF, inputs on one net jointly        +2.417       --
Flow's SPEF, each input alone                 +24.858      +24.996
Sign-off's SPEF, inputs on one net jointly    +39.949      --
Sign-off's SPEF, each input alone             +61.691      +61.831
Same, sign-off's Liberty copies               +61.691      +61.831
Same, no derates                              +128.348     +128.479
============================================  ===========  =========

Counter 0 bit 12, sign-off's worst counter bit, is given below.

============================================  ===========  =========
Step                                          Layout tool  openroad
============================================  ===========  =========
Flow's SPEF, inputs on one net jointly        +7.704       --
Flow's SPEF, each input alone                 +17.534      +17.678
Sign-off's SPEF, inputs on one net jointly    +45.970      --
Sign-off's SPEF, each input alone             +55.440      +55.545
Same, no derates                              +122.240     +122.339
============================================  ===========  =========

Counter 1 bit 3 is given below.

============================================  ===========  =========
Step                                          Layout tool  openroad
============================================  ===========  =========
Flow's SPEF, inputs on one net jointly        +2.984       --
Flow's SPEF, each input alone                 +25.418      +25.555
Sign-off's SPEF, inputs on one net jointly    +41.507      --
Sign-off's SPEF, each input alone             +63.227      +63.365
Same, no derates                              +129.838     +129.969
============================================  ===========  =========

The memory read, sign-off's worst path, is given below.

============================================  ===========  =========
Step                                          Layout tool  openroad
============================================  ===========  =========
Flow's SPEF                                   +35.984      +35.898
Sign-off's SPEF                               +44.029      +44.031
Same, no derates                              +119.899     +119.900
Same, memory at the design's 5% derate        +54.929      n/a
============================================  ===========  =========

The memory has no input pair on one net, so the joint reading changes
nothing here. Its own 10% derate acts alike in both tools, since the path
agrees to 0.002 ps with it.

The credit path of the release logic is given below.

============================================  ===========  =========
Step                                          Layout tool  openroad
============================================  ===========  =========
Flow's SPEF, inputs on one net jointly        +26.720      --
Sign-off's SPEF, inputs on one net jointly    +46.962      --
Sign-off's SPEF, each input alone             +47.353      +47.378
Same, no derates                              +110.436     +110.457
============================================  ===========  =========

The two port paths are given below, output first.

============================================  ===========  =========  ===========  =========
Step                                          Output       Output     Input        Input
                                              layout tool  openroad   layout tool  openroad
============================================  ===========  =========  ===========  =========
Flow's SPEF                                   +299.396     +329.088   +276.177     +275.422
Sign-off's SPEF, each input alone             +309.876     +340.734   +275.710     +275.680
Same, no derates                              +337.539     +353.604   +304.238     +304.206
ECO stage's session, sign-off's SPEF          +309.478     n/a        +280.426     n/a
============================================  ===========  =========  ===========  =========

The ECO stage's own session, with its two corners, its scenes and one SPEF
read into each, gave the flow's figures of the single-corner session on all
five register paths (+2.417, +7.704, +2.984, +35.984, +26.720), and sign-off's
to 0.14 ps with sign-off's SPEF and each input alone. The fast libraries in
the same session change no setup figure.

At 1 GHz every path loses 176 ps. The endpoints with less slack than that
were counted as below.

============================================  =========
Session                                       Endpoints
============================================  =========
Layout tool, flow's SPEF, inputs jointly      1,233
Layout tool, sign-off's SPEF, inputs jointly  1,153
Layout tool, sign-off's SPEF, each alone      1,125
openroad, sign-off's SPEF (sign-off)          1,125
============================================  =========

Cause
=====

Two causes make up the whole gap on register paths. Liberty files, derates,
the memory's derate, clock propagation, CRPR and the slews given at the
ports agree between the two tools once they are given the same SPEF.

The flow's extraction reads more capacitance than sign-off's with the same
rules file. The two extractions report::

    [INFO RCX-0045] Extract 46085 nets, 589385 pieces of metal, 254664 ccs
    [INFO RCX-0045] Extract 46309 nets, 465526 rsegs, 465526 caps, 644641 ccs

Over the 46,066 nets in both files the flow's SPEF holds 56.2 pF against
48.8 pF (15% more, 18% on the median net), with 42.8 pF to ground against
23.5 pF and 13.4 pF of coupling against 25.2 pF. Resistance is 2% lower.
The 61 nets without any coupling are 12% heavier too, so the difference lies
in the capacitance model and not only in how coupling is kept. No option of
the flow's extraction (context depth, coupling reach and threshold, engine
version, via resistance) brought its total within 8% of sign-off's. The extra load
slows every stage. On counter 1 bit 5 the wide carry net reads 171.1 ps of
slew in the flow against 163.5 ps, and the launch flop's output 141.5 ps of
delay against 136.4 ps. It costs 8.0 ps on the memory read, 20.2 ps on the
credit path and 36.8 to 38.5 ps on the counter bits.

The layout tool times the inputs of a gate that share one net as switching
together, where sign-off times each input alone from its Liberty table. The
counters' cones, copied by the ECO from the patched netlist, hold such gates:
``eco1__47309_`` (OA331x1) has A1 and B1 on the carry net and A2 and A3 on one
net, and ``eco1__47269_`` (AO33x2) has A1 and B1 on one net. With sign-off's
SPEF, the same stage reads::

    2.302   48.141  102.135 1316.723 ^ eco1__47309_/Y (OA331x1_ASAP7_75t_R)    inputs jointly
    2.302   47.777   85.556 1294.859 ^ eco1__47309_/Y (OA331x1_ASAP7_75t_R)    each input alone

This costs 16.6 ps at the OA331 and 5.1 ps at the AO33, 21.7 to 22.4 ps on
counter 1's bits and 9.5 to 9.8 ps on counter 0's. It is why the counters
lost more than the release logic. The gap of +2.4 ps against +44.0 ps on the
worst paths thus compares two endpoints. Per path, the split is 37.5 ps of
extraction and 21.7 ps of joint inputs on counter 1 bit 5, and 8.0 ps of
extraction alone on the memory read. The earlier split of the worst
figures (37.5 ps extraction, 4.1 ps timing engine) hid the second cause.

Output ports differ for a third reason, which the flow's figures do not
depend on. The port budgets count from a reference register
(``at_mean_arrival``). For the setup check at an output, sign-off takes that
register's late clock arrival and gives no CRPR credit, while the layout tool
takes its early arrival and credits the common tree::

    0.000 1388.158   clock reconvergence pessimism      sign-off, arrival 1423.158
   11.426 1357.335   clock reconvergence pessimism      layout tool, arrival 1380.908

With the same SPEF the layout tool reads ``req_ready[6]`` 30.9 ps lower,
and 16.1 ps lower without derates. Input paths agree to 0.03 ps. The
reference register itself is chosen on the wires present when the SDC is
read. The hand-off session chooses ``load_bank[1].queue_load[122]``, the ECO
stage, which reads the SDC before any parasitics, ``load_bank[2].queue_load[100]``,
and sign-off ``source[5].slot[2].stored_request[5]``. This moves the port
paths by up to 4.7 ps.

What the flow does about it
===========================

Every difference found makes the layout tool read a register path lower
than sign-off, never higher, so its repairs cannot leave a path that
sign-off fails. The 1 GHz grade's flow therefore keeps the tool's own
extraction and gate timing in its repairs, and takes the gap as margin that
sign-off does not need. At 1 GHz this margin is 8 to 38 ps on register
paths. Its cost is the extra threshold-voltage swaps and sizing that the
repair makes for paths that sign-off would pass, which the grade's run
record gives as its cell mix. Replacing the flow's extraction inside its
repair steps would need the release's stage scripts to change, and the
releases must rebuild byte for byte, so it was not done.

``make timing-correlation`` times the seven paths of a routed layout in
both tools: with the flow's SPEF, with sign-off's extraction
(``scripts/signoff_extraction.tcl``) and each gate input timed alone, and in
sign-off's timer. It runs on the grade's routed layout with
``CORRELATION_SOURCE``, and its output belongs in the grade's run record.
Output budgets are judged in the layout tool's reading, which is 30.9 ps
below sign-off's and counts as the hand-off SDC does.

Not checked
===========

Hold was not compared. The flow's heavier extraction slows data paths, so
its hold figures should read better than sign-off's, which fits the ECO's
4 ps hold guard, but this run did not measure it. Only setup in the
functional mode at SS was traced. Which of the two readings of gates whose
inputs share a net is closer to the silicon is not known. Liberty tables are
taken with one input switching, and sign-off defines closure here. The
flow's fast SIMPLE RVT library is a newer file whose XOR and XNOR cells lack
an arc that the layout tool passes over, which concerns only the fast
corner. The flow was not changed by this run.
