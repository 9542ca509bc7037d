Payload macro power grid
========================

The fourth sign-off failed only ir among the layout checks, at the tracker
payload macro (u_core.u_payload.g_rows32.u_macro, fakeregfile_32x46) near
(160.5, 73.0) um::

    Worstcase IR drop: 2.41e-02 V
    Percentage drop  : 3.45 %

VSS read 3.55% (24.9 mV) at the same macro. The worst standard cell read
1.07% and the directory macros 0.80%, so the rest of the grid was sound.

Cause
-----

In the sign-off configuration the macro takes 4.44 mW from the workload and
1 mW on top, 5.44 mW or 7.8 mA per rail, on 102 um2. That is 53 uW/um2,
against 6.1 uW/um2 for a directory macro (4.31 mW on 702 um2). Its supply pins
are eleven M4 strips a rail, 5.89 um long and 1.536 um apart. The core's M5
pitch of 5.4 um put one strap of each rail across a macro 6.08 um wide, and
four M6 straps crossed it, so the current reached M6 through 22 V4 cuts and
8 V5 cuts. At 11.8 ohm a cut these two arrays are 0.54 and 1.48 ohm, which is
16 mV at 7.8 mA before any strap resistance.

Grid
----

The target is 1.5% of the 0.7 V that the analysis uses, 10.5 mV. The core's
M8 strap over the macro carries its current 5 to 6 um sideways to the nearest
M9 strap of its rail, about 1 ohm, and that part is set by the block's pin
pitch, which the chip grid must match. About 3 mV, or 0.35 ohm, is left for the
path from the M4 strips to M8.

The payload macro therefore has a grid of its own, and the directory macros
stay on the core's straps. The core's straps stop at the macro grid's halo,
and no VSS strap of the core's M7 crosses the macro (the nearest lies 1.6 um
east of it), so the macro grid runs up to M7 and meets the two M8 straps over
the macro (VDD at y 79.76 um, VSS at 68.96 um).

=====  ========  ========  ==================  =======================  ========
Layer  Width     Pitch     Straps a rail       Cuts below a rail        Ohm
=====  ========  ========  ==================  =======================  ========
M5     0.12 um   0.72 um   8                   11 x 8 x 2 = 176 (V4)    0.07
M6     0.288 um  2.16 um   8                   8 x 8 x 2 = 128 (V5)     0.09
M7     0.544 um  2.16 um   3                   8 x 3 x 28 = 672 (V6)    0.01
M8     core      21.6 um   1 over the macro    3 x 147 = 441 (V7)       0.02
=====  ========  ========  ==================  =======================  ========

Eight M5 straps a rail cross every strip and bring the V4 array under 0.1 ohm.
Their pitch is centred on the strips, so that the last strap does not stop
half on a strip's end. Eight M6 straps over the 16.8 um height do the same for
V5, and an M7 pitch equal to the M6 pitch keeps each M6 run under 1.1 um. Every
via array is one that the core grid already uses, with the core's cut pitch
from M6 to M7.

The macro grid's halo is 1 um, half the placement halo. At 2 um the core's
straps also stopped over the last row below the macro, and its M2 rail at
y 62.37 um had no via up over 16 um.

OpenROAD's static solver, run on the fourth layout with the grid rebuilt and
the sign-off's power and M9 sources, reproduced the failing figures and
checked the choices before the flow ran:

==============================================  ========  ========
Grid over the payload macro                     VDD       VSS
==============================================  ========  ========
core straps only (fourth layout)                3.45%     3.55%
M5 0.12 um at 1.08 um, M7 at 2.16 um            1.54%     1.36%
M5 0.12 um at 1.08 um, M7 at 5.4 um             2.33%     1.98%
M5 0.216 um at 1.08 um, M7 at 2.16 um           1.22%     1.18%
M5 0.12 um at 0.72 um, M7 at 2.16 um (chosen)   1.45%     1.24%
==============================================  ========  ========

The 0.216 um straps were built and signed off first (1.22% and 1.12%). The
via generated for that width has an M4 pad as tall as the pin strip, 0.096 um,
and a DRC run of the deck on a clip around the macro found 242 markers of
M4.W.3 (an M4 width that is an even multiple of the minimum). The sign-off's
drc had passed only because none of its sampled windows covered the macro. The
0.12 um straps keep the 0.024 um pad of the core's own V4 array.

Result
------

``make final`` rebuilt the layout in 1 min 41 s, with no router violation.
Sign-off then ran with ``--only placement,macros,grid,routing,power,ir,drc,lvs``
at ``-j 4`` in 12 min 44 s, and all eight checks passed::

    PASS  ir           2 of 2 items passed, 651 s
    Worstcase IR drop: 1.00e-02 V
    Percentage drop  : 1.43 %

=============================  ===============  ===============
Figure                         Fourth sign-off  This run
=============================  ===============  ===============
IR drop, VDD                   3.45% (24.1 mV)  1.43% (10.0 mV)
IR drop, VSS                   3.55% (24.9 mV)  1.18% (8.2 mV)
directory macros, VDD          0.80%            0.80%
worst standard cell, VDD       1.07%            0.88%
power, workload                57.4 mW          57.2 mW
setup slack, func SS           48.3 ps          60.9 ps
hold slack, func FF            9.2 ps           10.1 ps
hold slack, shift FF           7.6 ps           10.1 ps
cell area                      9,300.7 um2      9,184.6 um2
placed cells                   63,583           63,441
wire length                    628,182 um       582,660 um
=============================  ===============  ===============

The payload macro is still the worst node on both rails. A DRC run of the
deck on a clip from (153, 60) to (168, 86) um found only rules that stock
blocks break. ``make check_floorplan`` passed.

``--only slack,electrical,clocks`` at ``-j 4`` took 17 min 15 s and passed
slack at every mode and corner and clocks, but electrical failed one item::

    fail port_buffers: 5 ports meet logic with no buffer or pad between:
    ccix0_rsp0_data[0], ccix0_rsp0_data[7], ccix0_rsp1_data[6],
    ccix0_rsp1_data[7], ccix0_rsp1_valid

In the fourth layout these inputs drove buffers that timing repair had
placed, not the buffers placed at the ports, and the repair after the clock
tree removes 2,428 buffers. Which ports keep one therefore changes from layout
to layout, and those buffers need protection from that repair.

Open points
-----------

Sign-off ties each macro to all of its pin shapes at one node, so the spread
along the macro is not judged. If the current were drawn evenly over its
height, the lowest strips would lie 15 um from the VDD strap of M8, and the
vertical M5 and M7 straps (0.16 ohm/um together) would add about 8 mV there.
The payload macro now reads 0.3% above the worst standard cell, and a further
cut needs a denser M8 and M9 pitch, which changes the block's supply pins.
