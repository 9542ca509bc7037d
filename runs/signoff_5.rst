Fifth whole sign-off, from a clean clone
========================================

The fifth run was ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6`` in a
fresh clone of commit 09549b1, with its build folder empty. It rebuilt every
stage from synthesis to GDS and the hand-off views, ran the sign-off command
and then the project's own checks. The layout carries the payload macro's own
power grid (``ir_grid.rst``) and a clock-tree repair that removes no buffer,
so the port buffers stay. The sign-off command took about 22 minutes at ``-j 6`` (its last check ended
at 1,292 s).

::

    SIGNOFF PASS sf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS check_clocks: insertion, skew and crossing skew within limits, see build/checks/crossing_skew.rpt
    PASS check_slvt: SLVT share 3.08%, limit 35%
    PASS check_scan: 10528 scan flops of build/flow/final.odb shifted through all eight chains
    PASS check_xprop: every control output of rtl is known after reset
    check_floorplan: pass

The run wrote runs/signoff.csv (``--record``), so record was not compared in
this run and is judged from the next one on.

==================================  ============================================
Figure                              Run 5
==================================  ============================================
setup slack, func                   57.8 ps at SS, 257.6 at TT, 326.0 at FF
setup slack, shift                  4,105.7 ps at SS
hold slack, func and shift          8.0 ps at FF, 17.5 at TT, 28.9 at SS
clock mean arrival, SS              clk_core 311.2, clk_div2 336.2, clk_div4
                                    288.8 ps
port skew                           79.4 ps
clock slew, TT                      39.0 ps
static IR drop                      1.43% (10.0 mV)
power, workload at TT               57.3 mW, of it 39.8 mW in the macros
mutants                             29 of 30 (96.7%), control 19 of 20 (95%)
coverage                            lines 99.6%, branches 99.5%
placed cells                        65,256 (53,082 synthesized)
cell area                           9,302.9 um2
utilization                         58.0%
die and core                        195.426 by 140.940 um, core 191.106 by
                                    136.620 um
wire length                         630,204 um
DRC beyond the kit's stock markers  0 (38,950 stock, 60 of 300 windows)
==================================  ============================================

The project's clock check on the same layout (extracted parasitics, no
derate):

::

    clock     corner    sinks      min     mean      max    skew    cap  result
    clk_core  ss         9374    312.7    321.0    334.5    21.8    350  met
    clk_div2  ss          895    332.9    341.1    346.1    13.2    420  met
    clk_div4  ss          269    296.2    296.9    297.7     1.5    420  met
    clocks              corner   core regs  core mean  div regs  div mean      min      max    skew  result
    clk_core/clk_div2   ss            2744      320.0       851     341.4    312.7    346.1    33.4  met
    clk_core/clk_div4   ss             174      315.9       266     296.9    296.2    317.3    21.1  met

What was not checked: the macros' timing rests on their typical-only views,
so every figure on a path that touches an SRAM is an estimate, as are power and
IR drop, which take the macros' power from Liberty and the configuration. The
deck ran on 60 of the die's 300 windows, none of which covers the payload
macro's grid, so that grid's shapes were checked only by a clip of the final
layout run by hand (``ir_grid.rst``). The fast-corner hold slack of 8.0 ps sits
inside the flow's 10 ps hold margin.

Worst paths
-----------

The worst setup path of each clock at SS and the worst hold path of each clock
at FF, in both modes, from the sign-off's timing reports of this run
(``scripts/path_summary.py``). Delays are in ps, clock arrivals are at the
launching and capturing pins, and the stages are the data path's cells.

::

    setup func SS clk_core slack 57.8 ps
        from ha_cpl_ready to u_core.u_tracker.entry_state[6]$_SDFFE_PP0P_
        input delay 551.9 ps, capture clock 285.2 ps
        15 stages, data 523.8 ps, largest AO21x1 57.4, AO331x1 55.5, AO32x1 55.2
    setup func SS clk_div2 slack 264.6 ps
        from scan_in[3] to u_axi.credit_limit_word[22]$_DFFE_PP_
        input delay 676.9 ps, capture clock 305.0 ps
        5 stages, data 187.7 ps, largest BUFx4 62.4, BUFx2 51.6, BUFx4 41.6
    setup func SS clk_div4 slack 190.3 ps
        from scan_in[7] to u_ras.queue[181]$_DFFE_PP_
        input delay 676.9 ps, capture clock 264.4 ps
        2 stages, data 133.0 ps, largest BUFx2 65.7, BUFx2 65.6
    setup shift SS scan_clk slack 4105.7 ps
        from ha_cpl_ready to u_core.u_tracker.entry_state[6]$_SDFFE_PP0P_
        input delay 5000.0 ps, capture clock 289.6 ps
        15 stages, data 523.8 ps, largest AO21x1 57.4, AO331x1 55.5, AO32x1 55.2
    hold func FF clk_core slack 8.0 ps
        from u_core.u_tracker.mirror_address[138]$_DFF_P_ to u_core.u_snoop.g_port[0].u_port.head_held[0]$_DFFE_PP_
        launch clock 173.5 ps, capture clock 201.9 ps
        2 stages, data 39.9 ps, largest SDFHx1 39.8, SDFHx1 0.1
    hold func FF clk_div2 slack 10.6 ps
        from u_port3.snoop_data[90]$_DFFE_PP_ to u_port3.snoop_data[91]$_DFFE_PP_
        launch clock 173.3 ps, capture clock 206.7 ps
        2 stages, data 38.2 ps, largest SDFHx1 38.2, SDFHx1 0.1
    hold func FF clk_div4 slack 18.7 ps
        from u_ras.head[0]$_DFFE_PP_ to u_ras.count[1]$_DFF_P_
        launch clock 153.6 ps, capture clock 179.5 ps
        2 stages, data 38.2 ps, largest SDFHx1 38.0, SDFHx1 0.1
    hold shift FF scan_clk slack 8.0 ps
        from u_core.u_tracker.mirror_address[138]$_DFF_P_ to u_core.u_snoop.g_port[0].u_port.head_held[0]$_DFFE_PP_
        launch clock 173.8 ps, capture clock 201.2 ps
        2 stages, data 40.0 ps, largest SDFHx1 39.8, SDFHx1 0.1

The worst setup path of run 5 starts at ha_cpl_ready again. Its input delay
is 551.9 ps, of which 51.9 ps is the neighbour's arrival over this block's own
mean, and the capturing entry-state flop is clocked 285.2 ps, 26 ps before the
mean. The data path is 15 stages, of which four repair buffers on the fan-out
of the completion-ready input take about 130 ps. The port-budget scaling that
puts the neighbour at its cap lowers that input delay by about 13 ps, and a
later clock on the entry-state flops or one buffer tree for the ready input's
fan-out would be tried next. The worst hold paths are scan shift paths between
adjacent flops (a QN output straight into the next flop's SI), in both modes.
