Clock tree and hold on the outline of release 2.0
=================================================

Release 2.0 builds release 1.1's netlist on the smaller outline. Each try
below was judged on the layout that ``make final`` builds in about two and a
half minutes, with check_clocks on the final database (extracted wires, SS,
nominal delays) and, for hold, with the sign-off command's slack check alone
(``signoff run signoff/sf_slice.toml --only slack``).

First tree on the new outline
-----------------------------

The flow of release 1.1, with only the core changed, gave 51.5 ps of clk_core
spread at the tree stage (285.2 to 336.7 ps, estimated). The arrivals by leaf
net showed the cause. The tree builder hangs each clock gate a level above the
registers, to allow for the gate's own delay, and most gated registers came
out at 310 to 320 ps beside free registers at 310 to 325 ps. The gates on 16
nets, mostly the tracker's allocation and result fields along the north side,
hung one more buffer level up, with their nets' drivers at about 250 ps in
place of 282 ps, so their registers were clocked at 285 to 300 ps.

::

    clknet_leaf_13   drv 249.3 free   3 250.4 gates   2 gated 285.6 at 160 126
    clknet_leaf_14   drv 282.2 free   0  -1.0 gates  13 gated 314.3 at 21 6
    clknet_leaf_89   drv 310.1 free  38 310.8 gates   0 gated  -1.0 at 132 92

Those nets also lead to whole subtrees of free registers, so they cannot be
moved as a whole.

Attempts on the skew
--------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Attempt
     - clk_core spread
     - What followed
   * - 1. a buffer in front of each early net's driver, while the tree's mean
       rose
     - 54.5 ps at the tree
     - The nets lead to subtrees, so whole branches of free registers moved
       15 to 17 ps late, and a mean taken again after each pass delayed some
       nets twice.
   * - 2. one delay buffer for the early gates and registers of each net,
       against the first mean
     - 42.8 ps at the tree, 58.5 ps in check_clocks
     - A BUFx6f for 13 gates over 16 by 25 um gave 217 ps of slew and put
       88 registers at 383 to 399 ps. Taking the gates off a net also sped
       its subtree by up to 24 ps.
   * - 3. a buffer for each group of at most four early sinks within 12 um,
       three passes against the first mean, and a second buffer for an SRAM
       clock 20 ps early (commit 5ea7f69)
     - 33.4 ps at the tree, 43.9 ps in check_clocks
     - Sign-off run 9 took this layout. The top end is two groups of
       tracker gates near (130, 110) um, at 14 and 16 ps after the mean in
       the estimate and 22 and 23 ps after it on extracted wires. Way 2's
       SRAM clock went from 284.3 to 300.6 ps. The 75 delay buffers drew
       0.23 mW (runs/signoff_9.rst).
   * - 4. early gates and registers moved to the nearest leaf net at the
       gates' level, in place of a delay
     - 77.5 ps at the tree
     - The moved sinks loaded the receiving leaves, whose own gates then ran
       up to 45 ps late. Dropped.
   * - 5. attempt 3, then each delay that the passes left 12 ps late taken
       out again
     - 56.1 ps in check_clocks
     - The delays taken out were not the two late groups on extracted wires,
       and their registers fell back to 283 ps. Dropped.
   * - 6. no delays: the tree built a second time, once the gates are sized
       for slew (commit af2351a)
     - 26.8 ps at the tree, 36.0 ps in check_clocks
     - Kept. The stage sized the gates for slew after the tree, 182 times a
       size up. The tree builder had balanced their branches with
       the slower sizes, so those gates hung a level too high. Built again on
       the final sizes, no sink comes early and no delay buffer is needed.

Attempts 1 to 5 treated the symptom. Attempt 6 came from reading the order of
the stage against the tree builder's rule that a gate's branch is balanced
with the gate's own delay. check_clocks holds release 2.0's target of 40 ps
and fails above it, as it did on attempt 3's layout without a row in
tb/pending. The figures of the release run are in runs/signoff_10.rst.

Hold
----

The repairs before routing see estimated wires. On the first layout of the
new outline they had left 7.4 ps of hold at FF on global routes, and release
1.1's sign-off read 6.2 ps at TT and 6.3 ps at FF. A round of hold repair on
the routed layout, on extracted wires at FF in functional mode, at FF in
shift mode and at TT, with 12 ps kept in hand, and an incremental route of
the changed nets (``flow/routed_hold.tcl``, commit 5ea7f69), gave the
sign-off command's slack check 14.1 ps at FF, 24.2 ps at TT and 40.4 ps at
SS, the least of both modes.

That round added 1,242 hold buffers for 78 ends and the cells grew to
9,310.7 um2, over the 9,180 um2 ceiling. The router's hold repair also pads
ends that meet the margin narrowly, against crosstalk, which neither the
specification nor sign-off asks for. With each round keeping the margin alone
(tools/tools.mk), the rounds on the routed layout added 143 buffers, the
cells came to 9,058.1 um2, and the routed layout held 12.0 ps at FF on
extracted wires.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Layout
     - Cell area
     - Hold, FF, flow
     - Hold, SS / TT / FF, sign-off
   * - release 1.1 flow, new outline
     - 9,185.2 um2
     - 7.4 ps, global route
     - not run
   * - with the routed hold rounds
     - 9,310.7 um2
     - 12.0 ps, extracted
     - 40.4 / 24.2 / 14.1 ps
   * - and each round keeping the margin alone, before the clock means
       were measured again
     - 9,058.1 um2
     - 12.0 ps, extracted
     - not run
   * - sign-off run 9, 12 ps kept on the routed layout
     - 9,020.2 um2
     - 12.1 ps, extracted
     - 26.9 / 21.6 / 9.4 ps
   * - the tree built again, 15 ps kept on the routed layout
     - 9,020.4 um2
     - 15.0 ps, extracted
     - 11.5 ps, least

Sign-off's extraction read hold 2.2 to 3.5 ps below the round's own, so the
round keeps 15 ps, 5 ps over the flow's margin.
