Second whole sign-off
=====================

The second run read a layout of the same RTL (014d055) with the three fixes
that the first run called for: ``repair_design -case_ports`` after the tree
and at global routing, the unread inputs listed with their reasons, and the
clk_core pad floor raised to 315 ps. It took 27 min 44 s at ``-j 4`` while
other simulations ran, with at most 7.0 GB in one process.

::

    SIGNOFF FAIL sf_slice (not signed off): 20 passed; failed: bench, coverage, mutants, gatesim, rtl, power, ir, goals, record; not applicable: frozen, antenna, rebuilt, levels, faults

Every layout, timing and deck check passed: placement, structure, grid,
crossings, lvs, equiv, parasitics, electrical, slack, corners, macros,
routing, drc, clocks, constrained, sdc and exceptions. The scan_out paths
met setup because the tree's new floor moved the mean clock arrival, and
with it the hold that the constraints ask of the outputs at the fast corner,
so their hold chains came out shorter.

The rest failed on inputs outside the layout. The testbench was being
rewritten during the run and stopped in every run at
``tb/sf_tb_axi_master.sv:95: Null pointer dereferenced``, so bench, coverage,
gatesim, power, ir and goals had no passing run to read. mutants and rtl still
found the first-one picker missing from the design's file list, which a later
commit adds.

=============================  ===========  ===========
Figure                         Run 1        Run 2
=============================  ===========  ===========
clk_core mean arrival, SS      297.6 ps     312.7 ps
clk_div2 mean arrival, SS      328.7 ps     321.7 ps
clk_div4 mean arrival, SS      295.4 ps     293.1 ps
port skew                      60.9 ps      75.6 ps
setup slack, func SS           -79.3 ps     46.8 ps
hold slack, func FF            7.4 ps       3.4 ps
hold slack, shift FF           8.3 ps       10.8 ps
slew over the limit            44 pins      none
unread inputs not listed       124          none
placed cells                   72,720       72,189
cell area                      9,985.6 um2  9,909.7 um2
wire length                    629,634 um   586,951 um
=============================  ===========  ===========

The hold slack at the fast corner is thin (3.4 ps), since the layout tool's
extraction read the same design 12.5 ps short of hold at the ports while the
global-route estimate had it met. No ECO round followed, because sign-off
found no miss.
