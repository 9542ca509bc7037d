Tenth whole sign-off: the tree built again, IR drop over the design target
==========================================================================

The tenth run was ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6`` in a
fresh clone of commit dc6373c, with its build folder empty. It took 36
minutes and passed every check of the sign-off command and every own check:

::

    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS sf_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record
    figures: ... cell_area_um2=9020.4 ... power_mw=52.727 period_ns=1.25 setup_slack_ns=0.041642 hold_slack_ns=0.011476 ... logic_power_mw=13.001

clk_core spread 36.0 ps in check_clocks, hold was 11.5 ps at its least (FF,
functional mode, a port 0 snoop data register) and the power outside the
macros 13.00 mW.

The static drop, which passed the 3% limit, had grown to 1.89% on VDD
(13.2 mV), against 1.43% in runs 6 and 8 and the 1.5% at the supply pins for
which the grid is designed and which the chip is told to leave to the block:

::

    drop/VDD pass 1.8904 % (at most 3), 13.2 mV at u_core.u_payload.g_rows32.u_macro (158.899, 70.8)
    drop/VSS pass 0.81514 % (at most 3), 5.71 mV at u_core.u_payload.g_rows32.u_macro (158.899, 70.032)

The payload macro draws eight times the directory macros' power per area and
has a grid of its own from M5 to M7 that meets the core's M8 straps over it.
Centred between the macro rows on the smaller core, it lay 2.16 um lower
than in release 1.1, and the VDD strap at 78.96 to 80.56 um overlapped its
top edge (79.056 um) by 0.1 um, so its VDD came in through the M7 straps
beside it alone. The floorplan now moves the macro to the nearest place at
which one strap of each net crosses it whole, centred on the pair (south
edge at 65.96 um, commit bbaf9c9). The release run that had started on this
build was stopped, and no release was made from it.

The moved macro changed the placement around it. Repair then put a clock
inverter (CKINVDCx16) into the scan_en tree, and check_floorplan, which
traced the scan enable through cells named BUF and INV only, failed 191
flops. The check now takes the kit's clock inverters too (commit 7583510).

The next run is sign-off run 11 (runs/signoff_11.rst).
