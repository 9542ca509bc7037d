Clock trees through the gates of release 1.1
=============================================

The gating of release 1.1 was judged at the clock tree stage before any run
was routed, from the stage's own estimate (``build/flow/reports/cts_clocks.rpt``)
and from check_clocks on the clock tree database, and then on the routed
layout. Each try below changed one thing, for a cause read from the arrivals
of the gated registers.

One gate for each bank
----------------------

The RTL of commit 9da83d7 gated eight banks, the CCIX snoop data on clk_div2
and the RAS queue on clk_div4 among them, through 380 gates. With each gate
sized for its register count and no tree below it, the tree builder left the
large banks far behind:

::

    clock         sinks     min_ps    mean_ps     max_ps  spread_ps
    clk_core       9366      227.6      348.8      481.7      254.1
    clk_div2        895      314.0      432.7      514.5      200.5
    [WARNING CTS-0927] clock_core_root reaches a clock gate or divider 331.5 ps before its last register.

The latest registers were the line fields of tracker entries and the snoop
data. Their banks are not compact. An entry's 62 allocation fields lay from
12.9 to 163.8 um across the core, because each bit sits beside the compare
and the multiplexers that read it, and a lane's 80 snoop data registers run
along the north pins. A tree of its own below each of the larger gates
(more than 20 registers) cut clk_core to 284 to 463 ps, still far over the
350 ps cap.

Copies by location
------------------

The clock tree stage then split each gate's registers in halves across the
longer side until a group spanned at most 30 um, and gave each group a copy
of the gate at its centre (235 copies). clk_core came to 318.5 to 356.4 ps in
the stage's estimate, but clk_div2 to 360 to 385 ps, because the snoop data
are 640 of its 895 registers and the builder slowed the whole divided tree to
the gated branches:

::

    clk_core/clk_div2   ss   2744   327.8   917   372.0   294.6   384.8   90.2  MISSED

Groups of at most 25 um with larger gates, or a skew bound of 25 ps in place
of 40 ps, moved the miss around (crossing skew 80.8 ps, clk_core up to 363.2
ps) without curing it. Joining the gates to the tree after it was built, one
level above the leaves, put 788 gate clock pins onto few nets and spread
clk_core over 700 ps, so that was dropped at once.

The banks of the divided clocks were then left ungated (commit ed01e8c). They
would have saved about 0.35 mW. The routed layout first read 269.9 to 358.0
ps on clk_core, with the SRAM clocks at both ends (290 to 358 ps), because
the gated branches had lengthened the tree past the level at which the SRAM
buffers joined it. Each SRAM buffer now joins its nearest leaf and moves one
level up where it arrives more than 20 ps after the mean. check_clocks then
passed at 293.0 to 342.7 ps, and sign-off run 7 started from that layout.

Slew at the gated registers
---------------------------

Sign-off run 7 failed its clock check at TT: 697 of 10,533 register clock
pins saw more than 60 ps, the worst 93.1 ps at a tracker line field. The
gates were sized by register count alone, and an x1 gate drove up to 10
registers over 25 um. Groups now hold at most 16 registers, and after the
tree every gate whose registers see more than 55 ps at SS on the estimated
wires takes the next size, up to ICGx4. The first pass resized 226 gates.
The worst edge at TT, on extracted wires, fell to 44 ps.

The larger gates made the tree faster, and the small buffer that pads the
clk_core root up to its floor added 30 ps, which pushed clk_core to 351.6 ps.
A BUFx6f pad and a floor of 305 ps gave 273.4 to 326.2 ps at SS, and
sign-off run 8 started from that layout (commit 0cafae7).

More banks for power
--------------------

With run 7's 12.82 mW outside the macros against the target of 12.2 mW, four
more clk_core banks were gated in a trial that was not committed: the
tracker's pending masks (48.5% duty), eight event counters (13%), the core's
RAS record queue and its offer register (0.0%). The directory read data were
measured at 63% duty and left ungated. With the spare setup slack also given
to smaller cells (repair with power recovery at a 30 ps margin), the cells
came to 9,083.8 um2 and clk_core to 355.7 ps, with 92.7 ps of crossing skew
to clk_div2. Without the recovery they came to 9,087.5 um2, 361.5 ps and
100.0 ps. Both missed the clock limits at the tree, so their power was not
measured, and the trial was dropped.

==========================  ==============  ==============  =============
Try                         clk_core at SS  crossing skew   cell area
==========================  ==============  ==============  =============
one gate a bank             227.6 to 481.7  not measured    not routed
copies of 30 um             294.6 to 347.6  90.2 ps         not routed
divided banks ungated       293.0 to 342.7  42.9 ps         9,026.5 um2
four more banks             298.0 to 361.5  100.0 ps        9,087.5 um2
slew sizing, run 8          273.4 to 326.2  33.3 ps         9,090.7 um2
==========================  ==============  ==============  =============

The clk_core and crossing figures are check_clocks at SS, on the clock tree
database for the first two rows and on the routed layout for the rest. The
areas are placed cells by class (``make cell_classes``) of each routed
layout.
