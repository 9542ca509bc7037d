Speed grade 900: release 3.0
============================

Release 3.0 is sf_slice at a clk_core period of 1.111 ns (900 MHz) at SS, made
from release 2.3's function and placed in release 2.3's slot (specification,
*Speed grade 900 (release 3.0)*). This record compares it with release 2.3 at
800 MHz, signed off in sign-off run 18.

Lock and testbench
------------------

The lock gained the grade's limits and the testbench of commit 6a9073b. At
1.111 ns the scan step of inject_handshake's test patch put scan_mode five
clk_core edges after the second ERR_INJECT write instead of 2 or 3, because it
waited a fixed six edges after a scan_clk fall. The step now waits two scan_clk
periods in clk_core edges less 10. On release 2.3's RTL (6a9073b with both RTL
patches), before anything else changed, all twelve tests and the collision
sweep passed at 1.25 and 1.111 ns, and the planted scan fault failed both
test=errors and the sweep at both periods::

    test=errors at 1.25 ns:  INJECT scan: scan_mode rises 2 edges after the second write / BENCH PASS
    test=errors at 1.111 ns: INJECT scan: scan_mode rises 3 edges after the second write / BENCH PASS
    scan fault, 1.25 ns:     BENCH FAIL cycle 108176: ERR_INJECT read 00000051 with response 0 while scan_mode is high, expected 00000050
    scan fault, 1.111 ns:    BENCH FAIL cycle 108183: ERR_INJECT read 00000051 with response 0 while scan_mode is high, expected 00000050

``make -f checks.mk scan_step_periods`` repeats this on release 3.0's RTL in
every sign-off and in CI.

RTL
---

Both orders' RTL patches were folded into rtl/ with only their comments
changed, and ``make -f checks.mk equiv_release`` proved the result equal to
release 2.3's RTL register by register before any timing work; the same proof
against release 2.3's RTL with the pending flag's scan term removed ends in a
difference (fault_equiv_release). No restructuring followed, so the proof
holds for the released RTL.

Timing by path class
--------------------

Setup slack by class at SS, from ``make path_classes`` (flow/path_classes.tcl
and scripts/path_classes.py). Global and detailed placement use estimated
wires and ideal clocks; *final* is the flow's extraction of the final layout
with the built tree. A cell gives the worst slack in ps and, where endpoints
fail, their count and TNS. The 1.25 ns columns are release 2.3's layout of
run 18 (release 2.0's cells, which the orders keep), timed the same way at its
own constraints.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Class
     - Global, 1.111
     - Placed, 1.111
     - Final, 1.111
     - Global, 1.25
     - Placed, 1.25
     - Final, 1.25
   * - clock gate enables
     - over 150
     - over 150
     - +97.7
     - over 150
     - over 150
     - over 150
   * - crossings
     - +94.0
     - -55.3 (24, -316)
     - +33.5
     - over 150
     - +90.2
     - +71.1
   * - home agent inputs
     - +35.7
     - +16.7
     - +29.7
     - +63.9
     - +55.0
     - +36.7
   * - other ports
     - +124.9
     - +88.2
     - +123.2
     - over 150
     - over 150
     - over 150
   * - SRAM addresses and enables
     - +31.9
     - +18.8
     - +64.7
     - +116.9
     - +122.5
     - +135.7
   * - I1 conflict check and allocation
     - +34.2
     - over 150
     - +62.9
     - +87.7
     - +57.1
     - +42.4
   * - D2 correction and tag compare
     - -56.1 (4, -178)
     - +27.2
     - +36.3
     - +62.0
     - +73.8
     - +66.9
   * - D3 merge and victim choice
     - -51.1 (6, -121)
     - +23.1
     - +44.8
     - +59.2
     - +10.1
     - +68.0
   * - snoop pick
     - +89.5
     - +81.6
     - +76.8
     - +102.6
     - +109.2
     - +87.3
   * - completion
     - +129.9
     - +110.3
     - +126.8
     - over 150
     - over 150
     - over 150
   * - tracker
     - +15.1
     - +16.5
     - +23.1
     - +90.0
     - +78.6
     - +45.9
   * - other
     - -16.4 (1, -16)
     - +57.4
     - +60.3
     - +128.4
     - +126.6
     - +69.2

Sign-off's own timing of release 3.0 in run 19 gives +39.2 ps at SS, on the
tracker's entry state update from the pending masks (23 stages, 981.8 ps of
data, launch clock 318.7 ps and capture clock 265.6 ps), against +43.1 ps of
release 2.3 at 1.25 ns on the home agent's ha_cpl_ready.

Levers
------

Placement came first. The failing classes at placement were logic-deep, 14 to
26 stages, with 33 to 101 ps of each worst path on wires, so placing their
cells closer could not recover the 55 ps that the worst one missed. The
crossings fell from +94.0 to -55.3 ps between global and detailed placement,
where the chains are stitched and the design repaired for slew and load, and
the worst one's response register then drove 8.2 fF in 131 ps: a matter of
sizing. Placed timing at SS was within 5% of the period, so the tree and
routing went ahead with the floorplan, placement settings and macros of
release 2.3.

Sizing and threshold swap came second, on failing paths only. The layout
tool's setup repair otherwise sizes every cell together before detailed
routing; at 1.111 ns it resized 15,491 cells after the tree (10,079 threshold
swaps), most on paths that met. With the repair held to failing paths, the
repair after the tree changed nothing (212 endpoints, -94.7 ps), and the one
after global routing took clk_core from -97.4 ps at 251 endpoints to +12.5
ps, resizing 190 cells: 81 up, 3 down and 106 threshold swaps. Restructuring
of the RTL was not needed.

One change of the tree came from the grade. clk_core's skew read 41.3 ps at SS
against the grade's 40 ps, because copy 9 of entry 9's allocation gate sat
under a late leaf and its two registers came 27 ps after the mean. A gate
whose registers run more than 15 ps late on the placement estimate now takes
its clock one level higher; it moved that gate, and the skew is 36.9 ps.

Cells and area
--------------

What each lever added, on run 19's stage reports: synthesis at 1.111 ns gave
12,804.9 um2 with the macros against 12,771.6 um2 at 1.25 ns (+33.2 um2, the
two folded registers included); placement added nothing; the repair after
global routing, with its sizing, its 106 threshold swaps, 66 buffers of the
electrical repair and 9 hold buffers, took the cells from 8,948.8 to 8,960.4
um2 (+11.6 um2, 75 cells); restructuring added nothing. The hold rounds on the
routed layout then added 50.0 um2, against 47.0 um2 in release 2.3.

Placed cells by class (``make cell_classes``), release 2.3's from run 18's
release 2.0 layout, whose cells the orders keep.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Class
     - Cells, 2.3
     - um2, 2.3
     - Cells, 3.0
     - um2, 3.0
     - um2 added
   * - registers
     - 10,533
     - 3,839.7
     - 10,535
     - 3,840.4
     - +0.7
   * - clock gates
     - 835
     - 229.0
     - 719
     - 200.3
     - -28.7
   * - register output inverters
     - 4,499
     - 201.8
     - 4,379
     - 196.1
     - -5.7
   * - logic
     - 32,507
     - 3,792.8
     - 32,969
     - 3,844.5
     - +51.7
   * - timing and slew repair
     - 7,942
     - 568.2
     - 7,167
     - 509.7
     - -58.5
   * - clock tree
     - 301
     - 57.6
     - 368
     - 63.7
     - +6.1
   * - hold buffers
     - 2,432
     - 189.5
     - 2,953
     - 227.6
     - +38.1
   * - port buffers
     - 980
     - 75.6
     - 993
     - 84.6
     - +9.0
   * - spare cells
     - 720
     - 66.1
     - 720
     - 66.1
     - +0.0
   * - taps
     - 1,076
     - 31.4
     - 1,076
     - 31.4
     - +0.0
   * - end cells
     - 3,198
     - 93.3
     - 3,198
     - 93.3
     - +0.0
   * - macros
     - 9
     - 5,720.1
     - 9
     - 5,720.1
     - +0.0
   * - placed cells
     - 60,749
     - 9,020.4
     - 60,803
     - 9,033.0
     - +12.6

SLVT is 6.30% of the cells (check_slvt, 3,832 cells), against 2.07% in
release 2.3 (1,256), and LVT 12.7% against 8.1%. Synthesis at 1.111 ns chose
2,458 SLVT cells against 1,599 at 1.25 ns, and the placed design held 4,180
against 3,102. Release 2.3's repair before detailed routing, which sized every
cell for slack and area, swapped most of them back; the grade's repair, held to
the failing paths, leaves them, and its 106 threshold swaps are among them.

Sign-off
--------

A first ``make signoff`` on the working build (commit 9fbc133's flow) failed
two items: frozen, whose start held no cell, since sign-off reads it as a
netlist (the outline DEF then gained release 2.3's nine macros, commit
cfb616f), and record, for want of a row. A ``--record`` run on that build then
gave SIGNOFF PASS with 30 items and wrote the row (commit 2ce5176).

Sign-off run 19 was ``make signoff SIGNOFF_JOBS=6`` in a fresh clone of
commit e1bf78b with an empty build folder. It built every stage from the
sources, signed off sf_slice_900 and ran every own check, in 40 minutes::

    PASS  frozen       4 of 4 items passed, 142 s
    PASS  slack        36 of 36 items passed, 507 s
    PASS  gatesim      24 of 24 items passed, 1336 s
    PASS  mutants      2 of 2 items passed, 1487 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS sf_slice_900: 31 passed; not applicable: antenna, levels, faults
    PASS check_clocks: insertion, skew and crossing skew within limits, see build/checks/crossing_skew.rpt
    PASS check_slvt: SLVT share 6.30%, limit 35%
    PASS check_scan: 10532 scan flops of build/flow/final.odb shifted through all eight chains
    PASS check_budget: the built tree's slow-corner means are within 5 ps of constraints/clock_means.tcl
    PASS equiv_release: rtl/ is proved equal to release 2.3's RTL, register by register
    PASS scan_step_periods: test=errors passes at 1.25 1.111 ns and fails on the scan fault at each
    PASS inject_sweep: all 96 rounds kept the injection rule
    PASS inject_handshake_faults: every planted fault is caught
    check_floorplan: pass

check_xprop, check_top_timing, compare_top_timing and equiv passed as well,
and the failure list stayed empty. Its final DEF is byte-identical to the
working build's, and every sign-off figure equals the ``--record`` run's but
the simulation time. The worst paths (build/flow/reports/signoff_paths.rpt)::

    setup func SS clk_core slack 39.2 ps
        from u_core.u_tracker.entry_pending[162]$_SDFF_PP0_ to u_core.u_tracker.entry_state[3]$_SDFFE_PP0P_
        launch clock 318.7 ps, capture clock 265.6 ps
        23 stages, data 981.8 ps, largest SDFHx1 142.2, XNOR2x2 79.1, BUFx3 72.7
    setup func SS clk_div2 functional slack 170.6 ps

On run 19's build, each in its own output folder, ``signoff run
signoff/sf_slice_900.toml --release`` gave SIGNOFF PASS with 31 items (record
24 of 24) in 32 minutes, and ``--record`` gave SIGNOFF PASS with 30 items in 40
minutes and left runs/signoff.csv unchanged::

    SIGNOFF PASS sf_slice_900: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS sf_slice_900: 30 passed; not applicable: antenna, levels, faults, record

CI (``.ci/run`` in a fresh clone of d5f4f0c, which adds documents to
e1bf78b, with an empty environment) passed 7 of 7 in 9.2 minutes while run 19
was running. On 8b72ffd, after the records, it passed 7 of 7 in 10.0
minutes.

Mutant draws
------------

The draws with seeds 1 to 4 ran once each on run 19's build, with three jobs
and their own output folders (``signoff run signoff/sf_slice_900.toml --only
mutants --seed N -j 3 --out ...``). Sign-off's own draw in run 19 caught 28 of
30 and 19 of 20, as in release 2.3.

.. list-table::
   :header-rows: 1
   :widths: 12 20 20 48

   * - Seed
     - All
     - Control
     - Survivors
   * - 1
     - 27 of 30
     - 17 of 20
     - 3, 6, 26; control 101, 104, 105
   * - 2
     - 29 of 30 (28 by the bench alone)
     - 18 of 20
     - 8; control 90, 105
   * - 3
     - 30 of 30
     - 18 of 20, one more proved equivalent
     - control 95, 110
   * - 4
     - 28 of 30, one set aside
     - 19 of 20
     - 21, 23; control 96

Against release 2.3's draws at commit 6a9073b the survivors are the same
mutations, renumbered in seed 1 (its mutant 6 was 7), with three changes.
Mutant 20 of seed 2, the clk_div2 bypass multiplexer held at its functional
input, escapes the locked bench at 1.111 ns: its CTRL read in scan mode
catches it only where a scan_clk period is a whole number of clk_core
periods that leaves the divider low when scan_mode rises, as at 1.25 ns. The
extra bench sf_scan_entry_tb reads registers on scan_clk after entry to scan
mode at both divider levels and catches it, and mutant 2 of seed 3 (the root
multiplexer held), which the locked bench still catches, at both periods.
Control mutant 95 of seed 3 is new with the folded RTL: a replayed result
also writes result_holds_way into its entry, which never changes the bit, so
no pin sees it (specification, *Mutants*).


Figures
-------

Sign-off's figures of release 2.3 in run 18 (the inject_handshake configuration
at 1.25 ns) and of release 3.0 in run 19 (sf_slice_900 at 1.111 ns).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.3, 800 MHz
     - Release 3.0, 900 MHz
   * - setup, func, at SS, TT and FF
     - +43.1, +248.4 and +327.2 ps
     - +39.2, +205.4 and +256.2 ps
   * - setup, shift, at SS
     - +4,089.2 ps
     - +4,138.9 ps
   * - hold, func, at SS, TT and FF
     - +38.8, +23.0 and +11.5 ps
     - +32.0, +24.5 and +13.8 ps
   * - hold, shift, at SS, TT and FF
     - +38.8, +24.6 and +13.2 ps
     - +30.2, +22.7 and +13.8 ps
   * - clk_core insertion at SS (check_clocks)
     - 290.1 to 326.0 ps
     - 291.4 to 328.3 ps
   * - clk_core skew at SS, FF
     - 35.9, 23.2 ps
     - 36.9, 23.6 ps
   * - clk_div2 and clk_div4 insertion at SS, maximum
     - 344.6 and 308.2 ps
     - 334.7 and 302.1 ps
   * - crossing skew at SS, clk_div2 and clk_div4
     - 50.2 and 9.7 ps
     - 40.3 and 8.9 ps
   * - mean arrival at SS, clk_core, clk_div2, clk_div4
     - 292.9, 331.1, 299.9 ps
     - 293.1, 317.1, 291.9 ps
   * - power outside the macros, TT workload
     - 13.01 mW
     - 14.64 mW
   * - of which leakage, clock
     - 1.19, 3.82 mW
     - 1.22, 4.22 mW
   * - macros
     - 39.73 mW
     - 44.57 mW
   * - static drop, worse net
     - 0.86%
     - 0.95% (6.7 mV)
   * - cell area, placed cells
     - 9,020.4 um2, 60,749
     - 9,033.0 um2, 60,803
   * - starting utilization, routed
     - 54.02%, 58.7%
     - 54.15%, 58.8%
   * - SLVT share
     - 2.07%
     - 6.30%
   * - wire length
     - 602,625 um
     - 613,290 um
   * - coverage, lines and branches
     - 99.6%, 99.5%
     - 99.6%, 99.5%
   * - mutants, all and control (default draw)
     - 93.3%, 95%
     - 93.3%, 95%

The power ceiling's derivation expected 14.64 mW for release 2.3's logic at
900 MHz; release 3.0 reads that, with 12.6 um2 more cells. The leakage of the
extra SLVT cells is 0.03 mW.

Not run or not met
------------------

- No placement change was tried. The case rests on the class table: the
  failing paths were 14 to 26 stages deep with at most about a tenth of
  their delay on wires.
- The class tables use ideal clocks at placement and the flow's extraction
  at the final stage, which reads the tracker path 16 ps worse than
  sign-off's timing; sign-off's own figures are given beside them.
- The port budgets' clock means come from the layout before the one clock
  gate moved a level; check_budget holds the final tree within 5 ps of them
  and they were not measured again.
- The flow's DRC deck over the payload straps (V7.M8.AUX.2 on every V7 cut)
  was compared by hand between release 2.3's GDS of run 18 and the working
  build's, which run 19 rebuilt byte for byte: 3,353, 28 and 56 markers of
  V7.M8.AUX.2, V7.W.1 and V8.W.1 in both, no new one. It is not part of
  ``make signoff``, and the deck's other rules differ where the signal
  routing does.
- Sign-off's DRC ran on 56 of the die's 280 windows.
- The extra bench sf_scan_entry_tb was not run at gate level, and counts for
  coverage and mutants but not at a release.
