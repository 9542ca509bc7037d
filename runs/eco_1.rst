First ECO round
===============

The slew misses of the third sign-off called for a repair on sign-off's own
parasitics, so ``flow/eco.tcl`` ran once on that layout, with
``ECO_PARASITICS=build/signoff/run3/parasitics``: setup and slew at the slow
corner, then hold at the fast corner, each with an incremental global route
and a detailed route of what changed.

=====================================  =========  =========
Figure (layout tool's extraction)      Before     After
=====================================  =========  =========
slew at the worst SE pin, SS           426.3 ps   136.1 ps
pins over the 320 ps limit, SS         28         6
worst remaining slew, SS               n/a        326.1 ps
hold slack, func FF                    8.5 ps     13.3 ps
setup slack, clk_core SS               34.1 ps    34.1 ps
router violations                      0          0
run time, both rounds                  n/a        26 s
=====================================  =========  =========

The slow round found two slew misses on the estimate of the changed nets,
resized two cells and added one buffer. The fast round added 384 hold
buffers at the endpoints under the 10 ps margin. Its detailed route left 19
markers after the first pass and none at the end::

    [INFO DRT-0199]   Number of violations = 19.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    detailed routing: no violation

Six SE pins stayed a few picoseconds over the limit, because the repair kept
no margin then. The flow now repairs the scan_en tree itself with a margin,
so the next layout was built without an ECO, and sign-off was not run on
this one.
