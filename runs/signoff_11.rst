Eleventh whole sign-off: the payload macro moved for IR drop
============================================================

Run 10 read 1.89% of static drop on VDD at the payload macro, within the 3%
limit but over the grid's 1.5% design target (runs/signoff_10.rst). The
floorplan of commit bbaf9c9 moved the macro 3.7 um north, to where one VDD
and one VSS strap of M8 cross it whole with the pair centred on it. The moved
macro changed the placement around it, and repair put a clock inverter
(CKINVDCx16) into the scan_en tree. check_floorplan, which traced the scan
enable through cells named BUF and INV only, then failed 191 flops. It now
takes the kit's clock inverters too (commit 7583510). The clock means were
measured again and the views rebuilt (commits 3a3364c and d63bd60).

The eleventh run was ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6`` in
a fresh clone of commit d63bd60. Every check and every own check passed but
one goal:

::

    FAIL  goals        8 of 9 items passed, 0 s
            fail logic_power_mw: 13.148 (at most 13.1)
    SIGNOFF FAIL sf_slice (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, levels, faults, record
    drop/VDD pass 1.569 % (at most 3), 11 mV at u_core.u_payload.g_rows32.u_macro (158.899, 74.544)

==============================  ==============  ==============
Figure                          Run 10          Run 11
==============================  ==============  ==============
static IR drop, VDD             1.89%           1.57%
power outside the macros        13.00 mW        13.15 mW
power, clock tree               3.82 mW         4.05 mW
clock tree cells                301             409
clock gates                     835             757
cell area                       9,020.4 um2     8,936.1 um2
setup func, SS                  41.6 ps         58.7 ps
hold, least                     11.5 ps         12.5 ps
clk_core skew, check_clocks     36.0 ps         36.4 ps
==============================  ==============  ==============

The drop came down but not to 1.5%, since the macro's own grid still meets
only one strap of each net. The placement around the moved macro took the
tree builder to 108 more buffers and the clock network 0.23 mW higher, which
put the power outside the macros 0.05 mW over the ceiling. That ceiling is
one of release 2.0's goals, and the drop target is the grid's design figure,
not a limit, so release 2.0 stays on the layout of run 10. The floorplan,
the clock means and the views went back to commit dc6373c's (commit
49317ac). The change to check_floorplan stays. Making both the drop and the
power hold would need the payload macro's grid to reach a second strap of
each net, which was not tried in this release.
