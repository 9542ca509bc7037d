Sixth whole sign-off, from a clean clone
========================================

The sixth run was ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6`` in a
fresh clone of commit 9ed6a53, with its build folder empty. The commit carries
the output holds of the divided domains, the spare cells, the port budgets that
put each neighbour at its cap at SS, the frozen outline set in the floorplan
and the committed hand-off views. The flow took about 140 s from synthesis to
GDS, and the sign-off command's last check ended at about 1,200 s. The run
wrote runs/signoff.csv (``--record``), so record was not compared in it.

::

    SIGNOFF PASS sf_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record
    PASS check_clocks: insertion, skew and crossing skew within limits, see build/checks/crossing_skew.rpt
    PASS check_slvt: SLVT share 1.85%, limit 35%
    PASS check_scan: 10530 scan flops of build/flow/final.odb shifted through all eight chains
    PASS check_xprop: every control output of rtl is known from R and at its reset value from its clearing
    PASS check_budget: the built tree's slow-corner means are within 5 ps of constraints/clock_means.tcl
    PASS equiv: build/flow/placed.odb is proved equal to the RTL
    check_floorplan: pass

Then ``signoff run signoff/sf_slice.toml --release -j 6`` ran on the same
build and gave the release verdict, with record now compared with the file
that the first run wrote:

::

    SIGNOFF PASS sf_slice: 30 passed; not applicable: frozen, antenna, levels, faults

In both runs the DRC deck ran on 60 of the die's 300 windows, and the
mutant survivor of the default draw is the inverted reset value of
status_link_fatal (rtl/sf_core_csr.sv), which no test catches and no proof
has shown unobservable.

The rebuilt check found the committed views (LEF, three Liberty files, two
SDCs, crossing skew report, arrival files) equal to the ones that this run
built, so the layout is the one that the views in views/ describe. No change
order is released, so the make target of the change orders signed off none.

Figures by mode and corner
--------------------------

==========================  ==========  ==========  ==========
Figure                      SS          TT          FF
==========================  ==========  ==========  ==========
setup slack, func           48.0 ps     269.3 ps    344.6 ps
setup slack, shift          4,030.8 ps  4,256.1 ps  4,382.3 ps
hold slack, func            26.2 ps     16.3 ps     10.4 ps
hold slack, shift           26.2 ps     16.3 ps     10.4 ps
port skew, clk_core         16.8 ps     12.6 ps     10.1 ps
port skew, clk_div2         12.7 ps     13.1 ps     13.2 ps
port skew, clk_div4         1.4 ps      1.5 ps      1.6 ps
==========================  ==========  ==========  ==========

==============================  ===============================================
Figure                          Run 6
==============================  ===============================================
clock insertion, SS             clk_core 315.5 to 342.5 ps, clk_div2 316.0 to
                                333.7 ps, clk_div4 300.7 to 303.5 ps
crossing skew, SS and FF        clk_div2 26.8 and 20.3 ps, clk_div4 20.3 and
                                14.3 ps
clock slew, TT                  39.0 ps
static IR drop                  1.43% (10.0 mV) on VDD, 1.18% on VSS
power, workload at TT           57.2 mW, of it 39.8 mW in the macros
mutants                         29 of 30 (96.7%), control 19 of 20 (95%)
coverage                        lines 99.6%, branches 99.5%
placed cells                    66,955 (52,915 synthesized), 720 of them spare
cell area, utilization          9,442.8 um2, 58.6%
wire length                     637,472 um
DRC beyond the kit's stock      0 (41,509 stock markers)
SLVT share                      1.85%
==============================  ===============================================

The placed cells by class (``make cell_classes``) are 10,533 registers,
5,416 inverters on their outputs, 36,343 logic cells, 9,358 repair cells, 249
clock buffers, 3,342 hold buffers, 994 port buffers and 720 spare cells.

Port slack per clock
--------------------

Worst setup and hold slack of each port group in func, from
``make -f checks.mk port_slack`` (flow extraction, so within a few ps of the
sign-off's figures). Before is the layout of commit 7a72f95 timed against the
budgets that it was built to (neighbour scaled by cap over planned
insertion), after is this run's layout with the neighbour at its cap at SS.

=========  =======  ===========  ===========  ==========  ==========
Ports      Corner   Setup        Setup        Hold        Hold
                    before (ps)  after (ps)   before      after
=========  =======  ===========  ===========  ==========  ==========
ha in      SS       48.9         57.5         52.3        53.0
ha out     SS       180.9        129.9        90.9        61.7
ccix in    SS       751.3        736.9        19.1        30.1
ccix out   SS       685.1        472.7        90.4        90.2
axi in     SS       473.1        500.7        44.1        43.2
axi out    SS       703.1        589.0        138.6       139.8
ras in     SS       1,694.9      1,644.5      44.0        43.6
ras out    SS       1,420.9      1,381.6      151.9       137.0
ha in      FF       355.1        365.4        17.5        20.7
ha out     FF       466.0        427.2        29.2        21.4
ccix in    FF       963.7        938.6        7.3         11.5
ccix out   FF       945.4        839.9        30.4        27.8
axi in     FF       753.5        761.1        13.6        14.5
axi out    FF       891.5        828.2        50.0        48.5
ras in     FF       1,894.4      1,865.9      14.5        14.7
ras out    FF       1,773.5      1,747.8      60.0        51.1
=========  =======  ===========  ===========  ==========  ==========

The ras_* inputs lose about 50 ps of setup slack at SS, close to the 41 ps by
which the clk_div4 neighbour was earlier than its cap before. The outputs lose
40 to 210 ps of setup slack at SS on the new layout, the CCIX outputs most;
the paths behind that were not traced for this record. Every port group still
meets setup and hold at both corners, in shift mode too.

Worst paths
-----------

The worst setup path of each clock at SS and the worst hold path of each clock
at FF, in both modes (``scripts/path_summary.py`` on this run's timing
reports).

::

    setup func SS clk_core slack 48.0 ps
        from u_core.u_snoop.g_port[0].u_port.slot_mask[0]$_DFF_P_ to u_core.u_snoop.g_port[0].u_port.slot_entry[33]$_DFFE_PP_
        launch clock 334.3 ps, capture clock 281.8 ps
        21 stages, data 1117.5 ps, largest SDFHx1 122.2, OR4x2 110.8, AND2x2 76.4
    setup func SS clk_div2 slack 294.0 ps
        from scan_in[3] to u_axi.axi_bresp[0]$_DFFE_PP_
        input delay 662.4 ps, capture clock 292.0 ps
        4 stages, data 146.0 ps, largest BUFx2 55.5, BUFx2 54.6, BUFx4 34.2
    setup func SS clk_div4 slack 218.8 ps
        from scan_in[7] to u_ras.queue[238]$_DFFE_PP_
        input delay 662.4 ps, capture clock 269.6 ps
        3 stages, data 119.7 ps, largest BUFx2 59.0, BUFx2 52.9, SDFHx1 0.1
    setup shift SS scan_clk slack 4030.8 ps
        from u_clock_reset.div2_outputs_enable$_SDFFE_PP0P_ to ccix1_snp0_valid
        launch clock 346.8 ps, captured at the port's output delay
        13 stages, data 669.7 ps, largest SDFHx1 117.3, BUFx2 82.0, BUFx2 71.1
    hold func FF clk_core slack 10.4 ps
        from u_core.u_dir.history_write[7]$_SDFF_PP0_ to u_core.u_dir.d3_same_set[0]$_DFF_P_
        launch clock 168.0 ps, capture clock 196.0 ps
        2 stages, data 32.4 ps, largest SDFHx2 31.7, SDFHx2 0.7
    hold func FF clk_div2 slack 12.4 ps
        from u_port0.snoop_data[43]$_DFFE_PP_ to u_port0.snoop_data[41]$_DFFE_PP_
        launch clock 179.0 ps, capture clock 209.7 ps
        1 stages, data 37.0 ps, largest SDFHx1 37.0
    hold func FF clk_div4 slack 18.0 ps
        from u_ras.queue[237]$_DFFE_PP_ to u_ras.queue[207]$_DFFE_PP_
        launch clock 156.4 ps, capture clock 183.1 ps
        2 stages, data 38.5 ps, largest SDFHx1 38.4, SDFHx1 0.1
    hold shift FF scan_clk slack 10.4 ps
        from u_core.u_dir.history_write[7]$_SDFF_PP0_ to u_core.u_dir.d3_same_set[0]$_DFF_P_
        launch clock 173.7 ps, capture clock 201.1 ps
        2 stages, data 32.3 ps, largest SDFHx2 31.7, SDFHx2 0.7

The worst setup path is again inside the snoop issue unit of port 0, from the
slot mask through the OR reduction that picks the next slot to the slot entry,
21 stages and 1,117.5 ps of data. Its launching flop is clocked at 334.3 ps and
its capturing flop at 281.8 ps, so 52 ps of skew between two leaves of the
clk_core tree takes more than the remaining 48 ps of slack. Useful skew on the
slot entry registers, or a tree that puts the slot registers of one port on
one leaf group, would be tried next. The worst hold paths are scan shift paths
between adjacent flops, at 10.4 ps at FF, just over the flow's 10 ps margin.

After the run, ``make -f checks.mk check_top_timing compare_top_timing
fault_top_timing`` ran by hand on the same build and views, with the code of
commit ec0dc00:

::

    PASS top_timing: every port group is timed on its own clock and met at ss and ff, see build/checks/top_timing.rpt
    FAIL top_timing: 72 miss(es), see build/checks/faults/top/top_timing.rpt
    PASS fault_top_timing: the top timing fails on a model with the RAS ports on scan_clk

The integration notes give its figures against the flat timing. What was not
checked: the macros' timing rests on their typical-only views, so every
figure on a path that touches an SRAM is an estimate, as are power and IR
drop.
