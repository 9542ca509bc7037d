Clock tree balance
==================

The first tree was built on the placed design at 24 tracker entries, with
the clock and reset unit moved to the free point nearest the core centre
(100.06, 70.06 um, in the pin channel between ways 2 and 3). Timing at the
slow corner was met, but the divided trees arrived about 135 ps after
clk_core and the crossing skew was far over its limit.

::

    clock         sinks     min_ps    mean_ps     max_ps  spread_ps
    clk_core       9241      278.9      282.9      361.7       82.9
    clk_div2        895      415.1      420.5      425.2       10.1
    clk_div4        269      396.0      396.4      396.8        0.8

    crossing               core_min   core_max divided_min divided_max      skew_ps
    clk_core clk_div2         278.9      349.5      415.1      425.2        146.3

Cause
-----

The clock path to a clk_div4 register showed the divider flop driving 16 fF
at a slew of 207 ps, and taking 132 ps from clock to output::

     2   16.0  206.8  131.8 5205.6 ^ u_clock_reset.u_div4_flop1.u_cell/QN (DFFHQNx1_ASAP7_75t_L)

The output net of each divider flop also feeds the gates of its own loop,
which global placement had left near the old place of the unit, some 60 um
away. The clk_core outliers near 360 ps were the registers on the leaf nets
that the SRAM clock pins had been joined to, since each macro pin adds about
25 fF to its leaf.

Fix
---

* The gates on the data input and the output of each divider flop are placed
  beside it, at the end of the trunk.
* Each SRAM clock pin gets a buffer of its own, driven from the net one level
  above the leaf nearest to it.
* clk_core is padded at its root with small buffers until its mean insertion
  reaches a floor, so that the divided trees, which start a divider flop, a
  bypass multiplexer and a buffer later, land within 40 ps of it.

The pad floor was first 305 ps on the tree's estimate. Sign-off's extraction
of that tree read 297.6 ps, 12 ps below the estimate, so the floor is now
315 ps, reached with two BUFx2 pads.

Result
------

Estimates after the tree, slow corner, and the project's clock check on the
routed design (extracted, no derate):

==========================  ==========  ==========  ============
Figure                      First tree  After fix   Routed (SS)
==========================  ==========  ==========  ============
clk_core mean, ps           282.9       326.5       321.8
clk_core spread, ps         82.9        11.9        19.1
clk_div2 mean, ps           420.5       333.1       330.3
clk_div4 mean, ps           396.4       310.2       301.9
clk_core to clk_div2 skew   146.3       n/a         19.9
clk_core to clk_div4 skew   117.3       n/a         20.0
hold buffers at SS          1,661       107         n/a
==========================  ==========  ==========  ============

The fall in hold buffers at the slow corner comes from the crossings, whose
capture registers no longer sit 135 ps after their launch registers.
