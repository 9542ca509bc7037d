Change order uncorrected_mask: release 2.1
==========================================

Release 2.1 adds CTRL bit 2, uncorrected_report_mask, to release 2.0 as a
metal-only change order on its routed layout (eco/uncorrected_mask, and the
specification's *Uncorrected report mask (release 2.1)*). Sign-off run 12 was
``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6`` in a fresh clone of
commit 69dc8d8 with an empty build folder. It built release 2.0's database
from the sources, signed it off, ran the own checks on it, then built the
order on that database and signed off and checked the order's layout. Both
configurations gave SIGNOFF PASS and every own check passed.

The base build is release 2.0's: its final DEF is byte-identical to that of
sign-off run 10, and every sign-off figure of the base configuration equals
run 10's apart from the testbench's coverage, mutants and run time, which the
testbench's two new checks changed. Setup in func is 41.6, 248.3 and 327.1 ps
at SS, TT and FF, hold 38.8, 23.1 and 11.5 ps in func and 38.8, 24.6 and
13.2 ps in shift, power outside the macros 13.00 mW, cell area 9,020.4 um2,
signal wire length 602,232 um and static IR drop 1.89%, as in run 10.

::

    SIGNOFF PASS sf_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS sf_slice-uncorrected_mask: 30 passed; not applicable: antenna, levels, faults, record
    PASS order_checks: every own check passes on build/eco/uncorrected_mask

First attempt
-------------

The order's first script built the raise term at the record logic with a
NOR2 and an inverter, fed by a BUFx2 that drove the 70 um wire from the
scan forcing NOR2. Sign-off's timing of that layout (the order's
configuration with ``--only logic,timing``) failed one item::

    fail setup/func/SS: -0.092109 ns (at least 0), spare_7_flop/QN to
    u_core.u_csr.dropped_registered[4]$_SDFF_PP0_/D; 3 of 22512 endpoints miss,
    by 0.2221 ns in all

The records raised in a cycle are counted by a tree of full adders, and
event_uncorrected, a clk_core register, enters it at the first level. The
mask is launched from a clk_div2 leaf (345 ps at SS, against about 300 ps for
clk_core), passed four gates and crossed the die, so it reached that adder
input 170 ps after the event had, and the path then ran through ten more
adder stages. Frozen, equivalence and every other timing item passed.

Two changes followed in the script. The raise term takes the second-level
adder input that the link-failure record term had, and that term, inverted,
takes the first-level input: the count is a sum of one-bit terms, which a
full adder takes in any order, and sign-off's equivalence proves the order's
netlist equal to the patched RTL. The nearest spares go to the crossing (the
scan NOR2 and an INVx1 that drives the wire beside the flop, one NAND2 at the
record logic), and the gate that holds the bit moves beside the flop, which
shortens the flop's output wire. The crossing then met setup at SS
with 74.2 ps of slack, and nets rerouted rose from 27 to 28.

Before and after
----------------

Run 10 is release 2.0 (commit dc6373c). Power is on the workload at TT, and
figures that touch an SRAM rest on the macros' typical-only views, so they
are estimates.

==================================  ====================  ====================
Figure                              Run 10 (release 2.0)  Run 12, order
==================================  ====================  ====================
setup func, SS / TT / FF            41.6 / 248.3 /        42.1 / 248.4 /
                                    327.1 ps              326.4 ps
setup shift, SS                     4,089.2 ps            4,089.4 ps
hold func, SS / TT / FF             38.8 / 23.1 /         38.8 / 23.2 /
                                    11.5 ps               11.5 ps
hold shift, SS / TT / FF            38.8 / 24.6 /         38.8 / 24.6 /
                                    13.2 ps               13.2 ps
new paths, setup SS / hold FF       n/a                   74.2 / 54.1 ps
clk_div2 registers                  895                   896
clk_div2 insertion at SS            324.6 to 344.6 ps     324.6 to 344.6 ps
clk_div2 skew, SS / FF              20.0 / 20.0 ps        20.0 / 20.0 ps
crossing skew clk_core/clk_div2,    50.3 / 30.9 ps        50.2 / 30.8 ps
SS / FF                             (851 registers)       (852 registers)
clk_core skew at SS                 36.0 ps               36.0 ps
power outside the macros            13.00 mW              13.01 mW (at most 13.1)
power, total                        52.73 mW              52.73 mW
cell area                           9,020.4 um2           9,020.4 um2 (at most 9,180)
placed cells                        60,749                60,749
cells added, removed, moved,        n/a                   0, 0, 0, 0
resized
nets rerouted                       n/a                   28 (at most 28)
signal wire length                  602,232 um            602,396 um
vias                                746,624               746,685
router violations                   0                     0
DRC violations (markers in stock    0 (40,955)            0 (40,959)
rules)
static IR drop                      1.89% (13.2 mV)       1.89% (13.2 mV)
scan flops in eight chains          10,530                10,530
mutants, all / control              90% / 95% (run 10),   93.3% / 95%
                                    93.3% / 95% (run 12)
coverage, lines / branches          99.5 / 99.3% (run     99.65 / 99.54%
                                    10), 99.65 / 99.54%
                                    (run 12)
==================================  ====================  ====================

The new paths, as ``make -f checks.mk order_paths`` reads them through each
spare's output on the order's sign-off layout and parasitics (worst slack, ps):

==============================================  ========  =======  ========  =======
Path                                            SS setup  SS hold  FF setup  FF hold
==============================================  ========  =======  ========  =======
write: into the flop's D                        568.3     117.2    802.5     54.1
crossing: flop to the record logic (clk_core)   74.2      127.6    653.1     54.1
read: read value of bit 2 into axi_rdata[2]     831.3     143.9    1007.7    60.3
==============================================  ========  =======  ========  =======

Spares used
-----------

==========  =========================================================  ============
Cluster     Spares                                                     Tap
==========  =========================================================  ============
7           flop, nor0 (mask), inv0 (drive), nor1 (keep), nand1,       write, read,
            inv1, nand0 (read)                                         crossing
6           nand1, nor1, nor0, inv1 (write_data_n, write_set,          write
            next_n, next)
26          nand0 (raise_n), inv0 (raise)                              record
==========  =========================================================  ============

The other 707 spares stay on their ties (check_floorplan). The flop's clock
is clknet_leaf_16 of clk_div2, whose sinks' least hold slack at FF was
18.5 ps before the order, the highest of the three leaves within 10 um.

Reports
-------

The order's sign-off (build/signoff/sf_slice-uncorrected_mask/)::

    PASS  frozen       12 of 12 items passed, 188 s
            note: clock_tree: frozen.except allows 1 changes
    PASS  equiv        6 of 6 items passed, 939 s
    PASS  rtl          7 of 7 items passed, 1474 s
            note: not a full proof: 44 of 33066 compare points rest on 20000
            random cycles (u_core.u_payload.g_rows32.u_macro/wen_in,
            u_core.u_csr.dropped_registered[0], ... and 41 more)
    PASS  slack        36 of 36 items passed, 432 s
    PASS  gatesim      24 of 24 items passed, 1333 s
    PASS  mutants      2 of 2 items passed, 1505 s
            note: survivor 5 (all): sf_core_csr.sv:141 ... status_link_fatal
            note: survivor 15 (all): sf_clock_gate.sv:9 ... g_plru[95].u_gate.u_cell
            note: survivor 92 (control): sf_sram_payload.sv:24 '!scan_mode' stuck at 1
    PASS  goals        14 of 14 items passed, 0 s

The own checks on the order's layout::

    PASS check_floorplan: build/eco/uncorrected_mask/final.def
    PASS check_clocks: insertion, skew and crossing skew within limits
    PASS check_scan: 10530 scan flops of build/eco/uncorrected_mask/final.odb shifted through all eight chains
    PASS x-propagation: 21 control outputs known from R to R+400 and at their reset values from their clearing
    PASS check_budget: the built tree's slow-corner means are within 5 ps of constraints/clock_means.tcl
    PASS top_timing: every port group is timed on its own clock and met at ss and ff
    PASS order_checks: every own check passes on build/eco/uncorrected_mask

The rtl check's random-cycle note is not new: release 2.0's base run gives
it for 50 points, dropped_registered among them. The equivalence check, which
compares the order's netlist with the resynthesized patched RTL, is a full
proof. The whole run took 76 minutes.

``signoff run --release`` then ran on the same build for each configuration,
each with its own output folder. The base configuration gave ``SIGNOFF PASS
sf_slice: 30 passed`` (33 minutes). The order's configuration gave ``SIGNOFF PASS
sf_slice-uncorrected_mask: 31 passed``, with record 24 of 24 and goals 14 of
14 (22 minutes).

Not run or not judged
---------------------

- The project's own equivalence check is not run on the order, because it
  pairs the registers of a placed netlist and the order has only a routed
  one. Sign-off's equivalence and rtl checks prove the order's netlist
  against the patched RTL.
- The scan forcing of the bit is seen at the pins only in the read data
  (CTRL reads 0 on bit 2 with scan_mode high). Its effect on the records in
  scan mode cannot be seen at the pins, since the SRAMs are disabled there.
- The four-state run holds the new bit known from R+8, when the clk_div2
  domain runs after its divider is loaded, not from R.
- The DRC deck ran on 56 of the die's 280 windows, and the kit has no
  LVS deck, so LVS traced metal and vias to the cells' pins.
- The mutant draw of the patched RTL placed no mutant in the new logic.
  Eight faults planted by hand in it were each caught by the patched
  testbench (doc/spec.rst, *Mutants*).
