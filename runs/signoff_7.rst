Seventh whole sign-off: the first gated layout
==============================================

The seventh run was ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6`` in
a fresh clone of commit 8e6466c, with its build folder empty. It carried the
clock gating of release 1.1 on six clk_core banks (364 gates in the RTL, 309
copies by location at the clock tree stage, 673 gate cells in all) and the
release 1.1 goals. The command failed on one check, the job's two goals were
open, and the floorplan check failed on the starting utilization:

::

    FAIL  clocks       14 of 16 items passed
    OPEN  goals        6 of 8 items passed
    SIGNOFF FAIL sf_slice (not signed off): 27 passed; failed: clocks; open: goals; not applicable: frozen, antenna, levels, faults, record
    slew/func/TT fail 93.124 ps (at most 60), u_core.u_tracker.entry_address[610]$_DFF_P_/CLK; 697 of 10533 pins over
    logic_power_mw fail 12.823 (at most 12.2)
    cell_area_um2 fail 9026.5 (at most 8970)
    FAIL starting utilization 0.5237, not 0.54

Every other own check passed: check_clocks (clk_core 293.0 to 342.7 ps),
check_slvt (2.84%), check_scan, the strict check_xprop, check_budget, the top
timing of the models and its comparison, and equiv.

The gates had been sized by register count alone, and a gate of the smallest
size drove up to ten registers spread over 25 um, which the tree builder's
slew aim does not cover. The fix, groups of at most 16 registers and a second
sizing by the slew at the gated registers, is in runs/clock_gating.rst, and
sign-off run 8 is the record of release 1.1.

Against run 6, power outside the macros fell from 17.44 to 12.82 mW
(registers 9.95 to 5.61 mW, clock tree 3.91 to 3.55 mW, combinational logic
3.58 to 3.66 mW), and cells from 9,442.8 to 9,026.5 um2. Setup slack at SS
was +65.2 ps and hold slack at FF +7.5 ps (clk_div2 offer data to the port's
snoop data) in functional mode. The run wrote runs/signoff.csv (``--record``);
run 8 wrote it again, so the committed file holds run 8's figures.
