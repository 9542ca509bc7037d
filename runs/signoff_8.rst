Eighth whole sign-off: release 1.1
==================================

The eighth run was ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6`` in a
fresh clone of commit 0cafae7, with its build folder empty. The commit gates
the clocks of six clk_core banks (specification, *Clock gating*), sizes the
gates for the slew at their registers after the failure of run 7, and carries
the committed views of its own layout. Every check of the sign-off command
passed but the goals of the release, and every own check passed but the
starting utilization:

::

    OPEN  goals        6 of 8 items passed
    SIGNOFF OPEN sf_slice (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, levels, faults, record
    logic_power_mw fail 12.988 (at most 12.2)
    cell_area_um2 fail 9090.7 (at most 8970)
    PASS check_clocks: insertion, skew and crossing skew within limits, see build/checks/crossing_skew.rpt
    PASS check_slvt: SLVT share 1.28%, limit 35%
    PASS check_scan: 10530 scan flops of build/flow/final.odb shifted through all eight chains
    PASS check_xprop: every control output of rtl is known from R and at its reset value from its clearing
    PASS check_budget: the built tree's slow-corner means are within 5 ps of constraints/clock_means.tcl
    PASS top_timing: every port group is timed on its own clock and met at ss and ff, see build/checks/top_timing.rpt
    PASS equiv: build/flow/placed.odb is proved equal to the RTL
    FAIL starting utilization 0.5237, not 0.54

The three items are listed in tb/pending with their figures, so the verdict is
OPEN, not PASS. Since commit 6bae5b8 the floorplan check reports a miss whose
key stands in tb/pending as open, as the sign-off command does, and it still
fails on the starting utilization once that row is removed. Release 1.1 is not signed off. ``signoff run
signoff/sf_slice.toml --release -j 6`` then ran on the same build. The release
bars allow nothing open, so it failed on the goals alone, with record compared
against the file that this run wrote:

::

    SIGNOFF FAIL sf_slice (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, levels, faults

The release run emptied the first run's output folder, so the figures below
are those of the release run's report. Both runs read the same build, and
record found its 24 figures equal to the first run's within their margins.
The worst paths at the clock gates were reported by ``make -f checks.mk
gating_paths`` on the release run's layout and parasitics, by hand, because
that target joined ``make signoff`` after the run.

Before and after
----------------

Run 6 is release 1.0 (commit 9ed6a53). Power is on the workload at TT, and
every figure that touches an SRAM rests on the macros' typical-only views, so
those are estimates.

==================================  ==========================  ==========================
Figure                              Run 6                       Run 8
==================================  ==========================  ==========================
power, clock tree                   3.91 mW                     3.78 mW
power, registers                    9.95 mW                     5.61 mW
power, combinational                3.58 mW                     3.60 mW
power, macros                       39.76 mW                    39.73 mW
power, total                        57.20 mW                    52.72 mW
power outside the macros            17.44 mW                    12.99 mW (target 12.2)
workload energy                     398.7 nJ                    367.0 nJ
cell area                           9,442.8 um2                 9,090.7 um2 (target 8,970)
placed cells                        66,955                      60,587
synthesized cells                   52,915                      48,392
setup slack func, SS / TT / FF      48.0 / 269.3 / 344.6 ps     31.4 / 242.6 / 351.0 ps
hold slack func, SS / TT / FF       26.2 / 16.3 / 10.4 ps       10.1 / 6.2 / 6.3 ps
setup slack shift, SS / TT / FF     4,030.8 / 4,256.1 /         4,046.2 / 4,260.4 /
                                    4,382.3 ps                  4,377.0 ps
hold slack shift, SS / TT / FF      26.2 / 16.3 / 10.4 ps       32.0 / 20.2 / 10.0 ps
insertion clk_core, SS              315.5 to 342.5 ps           274.1 to 329.0 ps
insertion clk_div2, SS              316.0 to 333.7 ps           320.2 to 334.3 ps
insertion clk_div4, SS              300.7 to 303.5 ps           303.1 to 305.2 ps
skew at SS                          27.0, 17.7, 2.8 ps          54.9, 14.1, 2.1 ps
crossing skew, SS                   26.8, 20.3 ps               34.4, 8.4 ps
crossing skew, FF                   20.3, 14.3 ps               22.3, 8.0 ps
clock slew at TT, worst             39.0 ps                     41.9 ps
static IR drop                      1.43% (10.0 mV)             1.43% (10.0 mV)
SLVT share                          1.85%                       1.28%
mutants, all and control            96.7%, 95%                  90%, 95%
coverage, lines and branches        99.6%, 99.5%                99.5%, 99.3%
==================================  ==========================  ==========================

The insertion, skew and crossing figures are check_clocks', nominal, over
every register and macro clock pin. Both ends of clk_core are gated tracker
fields (an entry's line field at 274.1 ps, another at 329.0 ps), and 63 of its
9,376 sinks lie below 290 ps, which sets its skew.

==============================  ==========  ==========  ===========
Class (make cell_classes)       Run 6       Run 8       area, run 8
==============================  ==========  ==========  ===========
registers                       10,533      10,533      3,839.7 um2
clock gates                     0           750         208.3 um2
register output inverters       5,416       4,655       210.4 um2
logic                           36,343      32,541      3,813.6 um2
timing and slew repair          9,358       6,437       514.5 um2
clock tree                      249         321         61.6 um2
hold buffers                    3,342       3,658       298.7 um2
port buffers                    994         972         77.7 um2
spare cells                     720         720         66.1 um2
==============================  ==========  ==========  ===========

Run 6's classes took 4,238.0 um2 of logic and 643.7 um2 of repair, so the
gating removed 424 um2 of logic and 129 um2 of repair, and the gates and their
copies added 208 um2. The copies by location (386 of the 750 gate cells) are
what the clock tree needs, because the larger banks spread over the core
(runs/clock_gating.rst).

Worst paths
-----------

::

    setup func SS clk_core slack 31.4 ps
        from ha_cpl_ready to u_core.u_tracker.entry_state[36]$_SDFFE_PP0P_
        input delay 549.4 ps, capture clock 278.3 ps
        15 stages, data 548.0 ps, largest AND3x2 60.9, BUFx2 52.8, AO21x1 48.8
    setup func SS clk_div2 functional slack 340.0 ps
        from u_core.u_snoop.g_port[0].u_port.offer_valid[1]$_SDFFE_PP0P_ to u_port0.credit_available[1]$_DFF_P_
    setup func SS clk_div4 functional slack 555.4 ps
        from u_core.u_csr.record_valid$_SDFFE_PP0P_ to u_ras.record_room$_DFF_P_
    hold func FF clk_core slack 10.0 ps
        from u_core.u_snoop.g_port[1].u_port.head_held[26]$_DFF_P_ to u_core.u_snoop.g_port[1].u_port.offer_data[86]$_DFFE_PP_
    hold func FF clk_div4 slack 6.3 ps
        from scan_in[6] to u_ras.queue[172]$_DFFE_PP_
    gating setup ss 750 gates worst 199.2 ps
        from u_core.u_tracker.entry_state[55] to u_core.u_tracker.g_entry[23].u_allocation_gate.u_cell_copy1
    gating hold ff 750 gates worst 73.4 ps
        from u_core.u_snoop.g_port[3].u_port.slot_count[4] to u_core.u_snoop.g_port[3].u_port.g_slot_group[5].u_gate.u_cell_copy3

The worst setup path has moved from the port-0 slot mask to the slot entries
(48.0 ps in run 6) to the home agent's completion ready into the tracker's
entry state. Its capture register is clocked at 278.3 ps, 22 ps before the
clk_core mean of the port budgets (300.2 ps), while the input budget counts
from that mean. Delaying the leaf of entry_state by about 20 ps would move
that margin to setup, at the cost of the hold into those registers and the
setup out of them; it was not tried in this release, since the path meets by
31.4 ps. The worst gating path, the allocation target's find-first over the
entry states, meets its setup by 199 ps. gating_paths times functional mode.
In shift mode scan_en holds every gate open, and the gates' checks there are
among the sign-off command's shift timing, which passed.

Hold at TT and FF reads 6.2 and 6.3 ps, under the flow's 10 ps margin. The
worst at FF is a scan input port in functional mode, budgeted on clk_core,
into the RAS queue. In both runs the DRC deck ran on 60 of the die's 300
windows. The survivors of the default mutant draw are listed in tb/pending
where the gating added them.
