Ninth whole sign-off: first run on the outline of release 2.0
=============================================================

The ninth run was ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6`` in a
fresh clone of commit 5cb17be, with its build folder empty, on the derivative
outline (core 188.244 by 134.460 um) and with the delay buffers for early
clock sinks of runs/clock_tree_2.rst. It took 35 minutes. Every check of the
sign-off command passed but two of release 2.0's own goals:

::

    FAIL  goals        7 of 9 items passed, 0 s
            fail logic_power_mw: 13.212 (at most 13.1)
            fail hold_slack_ns: 0.009414 (at least 0.01)
    SIGNOFF FAIL sf_slice (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, levels, faults, record

Every own check passed: check_clocks (clk_core 296.2 to 339.7 ps, the skew
target of 40 ps open at 43.5 ps), check_slvt (1.48%), check_scan (10,530
flops through all eight chains), check_xprop, check_budget, the top timing,
equivalence of the placed netlist and check_floorplan (54.02% starting
utilization). No release run followed.

Hold
----

::

    hold func FF clk_core slack 9.9 ps
        from u_core.u_dir.d2_codeword[300]$_DFF_P_ to u_core.u_dir.d2_codeword[291]$_DFF_P_
    hold shift FF scan_clk slack 9.4 ps
        from u_axi.poison_clear_request$_DFFE_PP_ to u_core.u_dir.clear_finished$_SDFFE_PP0P_

The hold round on the routed layout had left 12.1 ps at FF in both modes on
its own extraction, and sign-off read 2.2 to 2.7 ps less. The round now keeps
15 ps (commit af2351a). On the next layout the flow's extraction read 15.0 ps
and the sign-off command's slack check 11.5 ps.

Power
-----

Power outside the macros was 13.21 mW against the ceiling of 13.1 mW and
release 1.1's 12.99 mW. By component the clock network drew 4.04 mW, against
3.78 mW in run 8, and registers and logic were as before (5.57 and 3.60 mW).
The instances' power on the workload named the cause:

::

    tree buffers        318   3.291 mW
    clock gates         835   0.344 mW
    early sink delays    75   0.229 mW
    SRAM clock buffers   10   0.147 mW

The 75 delay buffers for early sinks toggle every cycle and cost more than
the 0.11 mW by which the ceiling was missed. The early sinks themselves had a
cause in the flow: the tree was built before the gates were sized for slew,
so the tree builder balanced some gates at their smaller, slower sizes. The
clock tree stage now builds the tree again once the gates have their final
sizes, with no delay buffers (commit af2351a). clk_core then spread 36.0 ps in
check_clocks, within the 40 ps target, and the power outside the macros came
to 12.99 mW in the sign-off command's power check on that layout
(``signoff run --only slack,power``).

==============================  ===================  ===================
Figure                          Run 9                Next layout
==============================  ===================  ===================
power outside the macros        13.21 mW             12.99 mW
hold slack, least               9.4 ps (FF, shift)   11.5 ps
setup slack func, SS            51.4 ps              41.6 ps
clk_core skew, check_clocks     43.5 ps              36.0 ps
cell area                       9,020.2 um2          9,020.4 um2
==============================  ===================  ===================

The next layout is sign-off run 10 (runs/signoff_10.rst).
