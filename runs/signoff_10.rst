Tenth whole sign-off: release 2.0
=================================

The tenth run was ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6`` in a
fresh clone of commit dc6373c, with its build folder empty. The commit places
release 1.1's RTL on the derivative outline (core 188.244 by 134.460 um, die
192.564 by 138.780 um), builds the clock tree again once the gates are sized
for slew, and repairs hold on the extracted routed layout with 15 ps in hand
(runs/clock_tree_2.rst, runs/signoff_9.rst). It took 36 minutes, and every
check of the sign-off command and every own check passed:

::

    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS sf_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record
    PASS check_clocks: insertion, skew and crossing skew within limits, see build/checks/crossing_skew.rpt
    PASS check_slvt: SLVT share 2.07%, limit 35%
    PASS check_scan: 10530 scan flops of build/flow/final.odb shifted through all eight chains
    PASS check_xprop: every control output of rtl is known from R and at its reset value from its clearing
    PASS check_budget: the built tree's slow-corner means are within 5 ps of constraints/clock_means.tcl
    PASS top_timing: every port group is timed on its own clock and met at ss and ff, see build/checks/top_timing.rpt
    PASS equiv: build/flow/placed.odb is proved equal to the RTL
    check_floorplan: pass

The synthesized netlist is release 1.1's, byte for byte: 48,401 instances,
48,392 cells without the nine macros, 12,771.6 um2 with them. The floorplan
starts at 54.02% of the core.

``signoff run signoff/sf_slice.toml --release -j 6`` then ran on the same
build with an output folder of its own, after a first release run on it had
been stopped for the trial of run 11 (runs/signoff_11.rst). It passed (see
*Release run* below).

Before and after
----------------

Run 6 is release 1.0 (commit 9ed6a53) and run 8 release 1.1 (commit
0cafae7). Power is on the workload at TT, and every figure that touches an
SRAM rests on the macros' typical-only views, so those are estimates.

==================================  ====================  ====================  ====================
Figure                              Run 6                 Run 8                 Run 10
==================================  ====================  ====================  ====================
die                                 195.426 x 140.940 um  195.426 x 140.940 um  192.564 x 138.780 um
core                                191.106 x 136.620 um  191.106 x 136.620 um  188.244 x 134.460 um
starting utilization                53.92%                52.37%                54.02%
routed utilization                  58.6%                 57.2%                 58.7%
power, clock tree                   3.91 mW               3.78 mW               3.82 mW
power, registers                    9.95 mW               5.61 mW               5.58 mW
power, combinational                3.58 mW               3.60 mW               3.61 mW
power, macros                       39.76 mW              39.73 mW              39.73 mW
power, total                        57.20 mW              52.72 mW              52.73 mW
power outside the macros            17.44 mW              12.99 mW              13.00 mW (at most 13.1)
workload energy                     398.7 nJ              367.0 nJ              367.1 nJ
cell area                           9,442.8 um2           9,090.7 um2           9,020.4 um2 (at most 9,180)
placed cells                        66,955                60,587                60,749
synthesized cells                   52,915                48,392                48,392
setup func, SS / TT / FF            48.0 / 269.3 /        31.4 / 242.6 /        41.6 / 248.3 /
                                    344.6 ps              351.0 ps              327.1 ps
hold func, SS / TT / FF             26.2 / 16.3 /         10.1 / 6.2 /          38.8 / 23.1 /
                                    10.4 ps               6.3 ps                11.5 ps
setup shift, SS / TT / FF           4,030.8 / 4,256.1 /   4,046.2 / 4,260.4 /   4,089.2 / 4,282.0 /
                                    4,382.3 ps            4,377.0 ps            4,382.4 ps
hold shift, SS / TT / FF            26.2 / 16.3 /         32.0 / 20.2 /         38.8 / 24.6 /
                                    10.4 ps               10.0 ps               13.2 ps
insertion clk_core, SS              315.5 to 342.5 ps     274.1 to 329.0 ps     290.0 to 326.0 ps
insertion clk_div2, SS              316.0 to 333.7 ps     320.2 to 334.3 ps     324.6 to 344.6 ps
insertion clk_div4, SS              300.7 to 303.5 ps     303.1 to 305.2 ps     306.1 to 308.2 ps
skew at SS                          27.0, 17.7, 2.8 ps    54.9, 14.1, 2.1 ps    36.0, 20.0, 2.1 ps
crossing skew, SS                   26.8, 20.3 ps         34.4, 8.4 ps          50.3, 9.9 ps
crossing skew, FF                   20.3, 14.3 ps         22.3, 8.0 ps          30.9, 6.7 ps
clock slew at TT, worst             39.0 ps               41.9 ps               42.9 ps
static IR drop                      1.43% (10.0 mV)       1.43% (10.0 mV)       1.89% (13.2 mV)
SLVT share                          1.85%                 1.28%                 2.07%
mutants, all and control            96.7%, 95%            90%, 95%              90%, 95%
coverage, lines and branches        99.6%, 99.5%          99.5%, 99.3%          99.5%, 99.3%
==================================  ====================  ====================  ====================

The insertion, skew and crossing figures are check_clocks', nominal, over
every register and macro clock pin. The skews are of clk_core, clk_div2 and
clk_div4. clk_core is within release 2.0's target of 40 ps. The crossing
skew to clk_div2 grew, because the mean of clk_core at the port budgets came
7 ps earlier than in release 1.1 (292.9 against 300.2 ps) and that of clk_div2
14 ps later (331.1 against 317.2 ps), both within their caps.

==============================  ==========  ==========  ==========  ===========
Class (make cell_classes)       Run 6       Run 8       Run 10      area, run 10
==============================  ==========  ==========  ==========  ===========
registers                       10,533      10,533      10,533      3,839.7 um2
clock gates                     0           750         835         229.0 um2
register output inverters       5,416       4,655       4,499       201.8 um2
logic                           36,343      32,541      32,507      3,792.8 um2
timing and slew repair          9,358       6,437       7,942       568.2 um2
clock tree                      249         321         301         57.6 um2
hold buffers                    3,342       3,658       2,432       189.5 um2
port buffers                    994         972         980         75.6 um2
spare cells                     720         720         720         66.1 um2
==============================  ==========  ==========  ==========  ===========

Hold repair now keeps only its margin, and the last rounds read the extracted
routed wires, so the hold buffers fell by 109 um2 while the least hold slack
rose from 6.2 to 11.5 ps. Timing repair took 54 um2 more than in run 8. The
smaller core gave 85 more gate copies by location (21 um2).

Global routing left no gcell edge short of tracks. 90 edges, all horizontal
and all in the port band above the inner macro pair (x 70 to 100 um, y 120
to 135 um), took more than the capacity left after the layers' reserve,
against 26 there on the outline of release 1.1. None lay in the south band
or the tracker region, which the smaller outline narrowed most. Detailed
routing left no violation.

Worst paths
-----------

::

    setup func SS clk_core slack 41.6 ps
        from ha_cpl_ready to u_core.u_tracker.entry_state[57]$_SDFFE_PP0P_
        input delay 559.3 ps, capture clock 274.7 ps
        18 stages, data 545.4 ps, largest AO332x1 58.9, AO21x1 56.8, OA332x1 48.6
    setup func SS clk_div2 functional slack 319.0 ps
    hold func FF clk_div2 slack 11.5 ps
        from u_core.u_snoop.g_port[0].u_port.offer_data[17]$_DFFE_PP_ to u_port0.snoop_data[17]$_DFFE_PP_
    hold func FF clk_core slack 13.7 ps
        from u_core.u_dir.s1_correction_data[37]$_SDFF_PP0_ to u_core.u_dir.d2_codeword[397]$_DFF_P_
    hold shift FF scan_clk slack 13.2 ps
        from u_port0.snoop_data[93]$_DFFE_PP_ to u_port2.snoop_data[70]$_DFFE_PP_
    gating setup ss 835 gates worst 223.5 ps
        from u_core.u_tracker.entry_state[2] to u_core.u_tracker.g_entry[11].u_allocation_gate.u_cell
    gating hold ff 835 gates worst 79.4 ps
        from u_core.u_snoop.g_port[3].u_port.slot_count[4] to u_core.u_snoop.g_port[3].u_port.g_slot_group[5].u_gate.u_cell

The worst setup path is again the home agent's completion ready into the
tracker's entry state. In sign-off's timing its capture clock is the early,
derated arrival of 274.7 ps, 18 ps before the clk_core mean of the port
budgets (292.9 ps), of which the 5% derate is about 15 ps. check_clocks puts
the register's clock at 312.0 ps nominal, 8.5 ps after the tree's nominal mean
of 303.5 ps, so the path no longer rests on an early leaf, and no delay was
tried on it. Every hold path of every mode and corner is at least 11.5 ps,
over the flow's 10 ps margin.

IR drop
-------

::

    drop/VDD pass 1.8904 % (at most 3), 13.2 mV at u_core.u_payload.g_rows32.u_macro (158.899, 70.8)
    drop/VSS pass 0.81514 % (at most 3), 5.71 mV at u_core.u_payload.g_rows32.u_macro (158.899, 70.032)

The drop passes the 3% limit but is over the 1.5% for which the grid is
designed and which the integration notes leave to the block. The payload
macro has a grid of its own from M5 to M7 that meets the core's M8 straps
over it. Centred between the macro rows on the smaller core, it lies 2.16 um
lower than in release 1.1, and the VDD strap at 78.96 to 80.56 um overlaps its
top edge (79.056 um) by 0.1 um, so its VDD comes in through the M7 straps
beside it. Run 11 moved the macro to where a strap of each net crosses it
whole and read 1.57%, but its power outside the macros went over the
ceiling, so the release keeps this layout, and the chip keeps 1.11% for its
own grid in place of 1.5%.

Release run
-----------

``signoff run signoff/sf_slice.toml --release -j 6`` on the same build, with
its own output folder, took 23 minutes and passed every release bar, with
record comparing its 24 figures against the file that the first run wrote:

::

    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS sf_slice: 30 passed; not applicable: frozen, antenna, levels, faults

Release 2.0 is commit dc6373c. tb/pending holds the locked row and the two
mutant survivors that release 1.1's gating added, whose tests wait for a job
in which the testbench is open. The DRC deck ran on 56 of the die's 280
windows, as the command draws them.
