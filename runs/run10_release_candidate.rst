=============================================
Run 10: second release candidate
=============================================

.. sectnum::

Purpose
=======

Run 10 repeated the release run, ``make signoff handoff handoff-check`` in
one call, in a fresh clone of commit 54d241b with an empty build folder. That
commit adds to run 09 the removal of clock buffers that drive nothing, the
record of the new layout, and an ECO that times hold on constraints written
as plain numbers at FF.

Result
======

The record check passed this time, with every figure within its band, and 28
checks passed. The routing check failed on one item, so the verdict was
``SIGNOFF FAIL`` and make stopped before the own checks and the hand-off::

    FAIL  routing      5 of 6 items passed, 589 s
            fail rules/Metal_Spacing/M5: 1 in build/signoff/full/routing/violations.txt: net630 and obstruction: [...] at 111.948 61.799 um
    SIGNOFF FAIL injection_arbiter (not signed off): 28 passed; failed: routing; not applicable: frozen, antenna, rebuilt, levels, faults

``net630`` runs from the input buffer of a notch port to its hold buffer. The
ECO routed it again, with a via stack at (111.948, 61.740) um whose M5 shape
ends 62 nm below the notch's lower edge, beside the pin ``credit_vc[0]`` at
x = 111.900 um. Sign-off spaces every shape from the notch as from wide
metal, 72 nm, and holds only the notch pins themselves exempt. The pockets
that run 07 cut into the notch obstruction for the pins had hidden the notch
from the router beside each pin: in the router's view the nearest
obstruction was the strip beyond the pocket, 78 nm away on the diagonal, so
its own report was empty. The routed block of the base flow had no shape
there, so the hole showed only once the ECO routed more nets (974 here).

Fix
===

The pin script now adds a band 72 nm deep inside the die along both notch
edges, on M2 to M7, open only at the notch pins and 72 nm to each side of
them, where no other net fits between the pin and the band. On a full rebuild
the router's report stayed empty after routing and after the ECO, and
sign-off's routing check passed (207 s, 6 of 6 items). A scan of the routed
DEF for shapes of other nets within 72 nm of the notch found ``net630`` on
the layout of this run and none on the rebuilt one.

Figures
=======

The figures of this run, against run 09's, are below. Run 11 repeats the
release run on the fixed commit.

=================================  ===========  ===========
Figure (sign-off)                  Run 09       Run 10
=================================  ===========  ===========
Setup at SS, func                  +61.4 ps     +48.2 ps
Hold at FF, both modes             +12.5 ps     +15.0 ps
Power at the workload              60.81 mW     60.79 mW
Wire length                        303.3 mm     304.1 mm
=================================  ===========  ===========
