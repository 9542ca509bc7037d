=================
Integration notes
=================

sf_slice is placed 32 times, once for each value of PA[10:6]. The instances are
identical and have no strap or identity pin, since the home agent routes every
request to its slice and the slice keeps PA[10:6] in its directory tags. Ports,
formats, registers and reset behaviour are given in *sf_slice interface*, and
the floorplan and clock budgets in *sf_slice specification*. Release 2.1
replaces release 2.0 in place, as given in *Release 2.1*, and release 2.2
replaces release 2.1 where the chip keeps its M8 wires out of three boxes, as
given in *Release 2.2*. Release 3.0, the speed grade 900, takes release 2.3's
slot on a chip that runs clk_core at 900 MHz, as given in *Release 3.0*.
Release 4.0, the deep tracker derivative, holds 48 tracker entries for a chip
whose remote caching agents answer snoops more slowly, on an outline of its
own, as given in *Release 4.0*, which also gives three errata of releases 1.0
to 3.0.

Placement
=========

The outline of release 2.0 is a rectangle of 192.564 by 138.780 um (26,724.0
um2) with the long edge to the north, and a core of 188.244 by 134.460 um.
It is frozen for release 2.0 and given in the LEF. It is 2.862 um narrower
and 2.160 um lower than the outline of releases 1.0 and 1.1 (195.426 by
140.940 um), because the gated netlist of release 1.1 is sized again at the
specification's 54% starting utilization. Release 2.0 is therefore not a
drop-in replacement for release 1.x: the chip floorplan, the home agent's
abutting pins and the straps over the slice must follow the new LEF. The
function, ports, port order, pin layers, clocks, resets and port budgets are
those of release 1.1. The views allow any orientation, but the pin plan
assumes R0. A mirrored instance needs its neighbours mirrored to match.

.. list-table::
   :header-rows: 1
   :widths: 12 34 54

   * - Edge
     - Neighbour
     - Pins
   * - west
     - home agent, abutting
     - requests and acknowledgements above completions, spread over the
       middle 80% of the edge on M4 and M6
   * - north
     - the four CCIX port controllers
     - port 0 at the west end, each port in its own quarter of the edge,
       lane 0 snoop and response then lane 1, on M5 and M7
   * - south
     - clock, reset and scan sources, register master, RAS consumer
     - scan, resets and phase outputs west of the middle, clk_core at the
       middle on M7, AXI4-Lite east of it, RAS at the east end, on M5 and
       M7

Every pin moves with the outline, because the pins are spread over the same
shares of each edge as in release 1.x:

.. list-table::
   :header-rows: 1
   :widths: 16 12 36 36

   * - Edge
     - Pins
     - Release 1.x
     - Release 2.0
   * - west
     - 107
     - 15.804 to 125.100 um, 1.031 um apart
     - 15.612 to 123.180 um, 1.015 um apart
   * - north, each port
     - 214
     - 43.0 um of its 47.8 um quarter, 0.202 um apart
     - 42.4 um of its 47.1 um quarter, 0.199 um apart
   * - north, all ports
     - 856
     - 4.572 to 190.864 um
     - 4.524 to 188.048 um
   * - south
     - 171
     - 59.484 to 187.536 um, clk_core at 97.744 um
     - 58.620 to 184.784 um, clk_core at 96.272 um

The home agent abuts the west edge, so its pins must line up with the slice's
west pins, whose positions the LEF gives. No west pin of release 2.0 stands
where it stood in release 1.x: pin k moves 0.192 + 0.016k um south. The top routes no signal over the
block, which uses M1 to M7 for its own signals and M8 and M9 for power.

Clocks
======

clk_core enters at the middle of the south edge on M7. The chip must deliver it
to the slice's pin and to the neighbours' clock pins at the same time. The
divided clocks are made inside the slice and are not exported. The insertion
delay from the clk_core pin to the registers, on the layout of sign-off run 10
(views/release_2.0/sf_slice_crossing_skew.rpt and the arrival files there),
is:

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Clock
     - Mean, SS
     - Range, SS
     - Mean, TT
     - Mean, FF
   * - clk_core
     - 292.9 ps
     - 290.0 to 326.0 ps
     - 215.0 ps
     - 172.0 ps
   * - clk_div2
     - 328.9 ps
     - 324.6 to 344.6 ps
     - 239.6 ps
     - 188.9 ps
   * - clk_div4
     - 298.7 ps
     - 306.1 to 308.2 ps
     - 216.4 ps
     - 169.4 ps

The means are those of the port budgets (registers that a rising edge clocks,
with the on-chip variation derate), the ranges those of the crossing skew
report (every register and macro clock pin, nominal delays). The crossing skew
is 50.3 ps between clk_core and clk_div2 and 9.9 ps between clk_core and
clk_div4 at SS, and 30.9 and 6.7 ps at FF. Six banks of clk_core registers are
clocked through the slice's own clock gates, whose registers are among those
of the range.

The neighbours are balanced to the insertion caps at the slow corner, with
their clk_core registers 350 ps after their pin and their divided-clock
registers 420 ps after it. The slice's port budgets carry the difference
between a neighbour's arrival and the slice's own mean. At every corner they
take the neighbour's arrival as the slice's own mean scaled by cap over the
slice's committed slow-corner mean (constraints/clock_means.tcl), because the
neighbours' trees are built of the same LVT cells and follow the slice's from
corner to corner. At SS each neighbour therefore sits at its cap. The
fast-corner arrival that follows is:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Clock
     - Cap, SS
     - Neighbour, SS
     - Neighbour, FF
   * - clk_core
     - 350 ps
     - 352.2 ps
     - 206.8 ps
   * - clk_div2
     - 420 ps
     - 419.7 ps
     - 241.1 ps
   * - clk_div4
     - 420 ps
     - 426.6 ps
     - 241.9 ps

These are the figures of ``check_budget`` on the layout of sign-off run 10,
whose means lie within 4.6 ps of the committed ones. Release 2.0's tree is
not release 1.1's, so the port budgets count from new means and the
fast-corner arrivals differ from release 1.1's by up to 5.6 ps.
The chip team must confirm the fast-corner arrival. A neighbour whose
fast-corner arrival differs, or one balanced otherwise at the slow corner,
needs new port budgets and a new timing run of the slice.

The port controllers, the register master and the RAS consumer work on clk_div2
or clk_div4, which the slice does not export. Each builds its divided clock
from clk_core with rising edges at the slice's divided edges, which div2_phase
and div4_phase mark. Each phase output is high in the clk_core cycle that ends
on a rising edge of its divided clock. Both are low during rst_core_n. They are
valid from the cycle that ends two clk_core edges after the first edge at which
rst_core_n is sampled high, when both divided clocks rise together.

Port budgets are shares of each clock's period, given in *sf_slice interface*,
section *Port timing*. A neighbour's output must reach the slice's pin within
the share after its clock edge, and it captures the slice's outputs with the
rest of the period.

Resets
======

The chip's reset controller drives rst_core_n, rst_div2_n and rst_div4_n from
registers on clk_core, at 40% of the period, each low for at least its minimum
length (9, 5 and 9 clk_core cycles). clk_core must run and scan_mode must be
low during every reset. Below, edge R is the first clk_core edge at which a
reset pin is sampled high again.

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - Reset
     - Reset with it
     - Rules
   * - rst_core_n
     - home agent, CCIX port controllers and link partners, register
       master, RAS consumer
     - every remote cache is invalidated, no snoop or response from before
       the reset arrives after it, link partners send nothing before edge
       R+8
   * - rst_div2_n alone
     - CCIX port controllers and link partners, and the register master
       unless it is idle
     - fatal to coherence, so the slice needs rst_core_n afterwards, link
       partners send nothing before the fourth clk_div2 edge after R+1
   * - rst_div4_n alone
     - RAS consumer, if it keeps state
     - records in flight are lost, and those raised meanwhile are counted

rst_core_n makes the directory forget every remote copy, which is why the
remote caches must be invalidated with it. An integration that resets a slice
alone breaks coherence even though the slice itself recovers. After rst_core_n
the slice sweeps its directory for 256 cycles and takes its first request at
edge R+258.

After any reset of the port side the link partners grant their initial credits
again by returning them one per clk_div2 cycle. The slice's credit limit is 8
per lane after reset, and software can change it in CREDIT_LIMIT at any time.
A lowered limit bounds the snoops that the lane counts in flight and loses no
credit that the partner grants or returns (*sf_slice interface*, section
*Credits*).

Home agent
==========

The home agent follows the rules of *sf_slice interface*, section *Home agent
rules*, which are in short:

- It sends a request only to the slice that PA[10:6] selects.
- It sends no request for a line until the requester has acknowledged the
  grant of the previous request for that line. It should pass that
  acknowledgement to the slice no later than the next request for the line,
  since that request otherwise stalls intake until the acknowledgement
  arrives.
- It takes every completion, and its ha_cpl_ready never waits on
  ha_req_ready.
- It acknowledges every completion exactly once on ha_ack_valid and
  ha_ack_entry, with the entry number from the completion, after the
  requester has acknowledged its grant. A completion with grant NONE may be
  acknowledged from the next cycle. Acknowledgements never wait on anything
  the slice does.
- It writes the data of an EVICT from a dirty line to memory before it
  forwards the request.

The remote agents behind the CCIX ports answer every snoop from their cache
state at that moment, as given in section *Remote agents* of the same
document.

The acknowledgement channel exists because a back-invalidation can otherwise
overtake a grant. While a requester has not yet received its grant, the slice
keeps the line's way out of victim choice, and only the acknowledgement tells
it that the grant has arrived. A tracker entry stays busy until its
acknowledgement, so a slow acknowledgement lowers throughput. With 24 entries
the specification's tracker sizing sustains a stream of one request per cycle
for a grant round trip of at most 11 cycles, and a stream of one update per two
cycles for a snoop and grant round trip of at most 31 cycles together. With
the 48 entries of release 4.0 the bounds are 35 and 79 cycles.

Hand-off views
==============

``make views`` writes every view from the final database into
build/flow/views. The views that sign-off holds to a fresh build are also
committed in views/, and each file's first line names its script and make
target. views/ holds the set of release 2.3, made from the layout of the
order inject_handshake (*Release 2.3*), views/release_2.2 that of release
2.2, views/release_2.1 that of release 2.1 and views/release_2.0 that of
sign-off run 10.

.. list-table::
   :header-rows: 1
   :widths: 30 40 12 18

   * - File
     - Content
     - Target
     - Kept
   * - sf_slice.gds
     - the final layout, the macros as empty instances
     - make views
     - build only
   * - sf_slice.lef
     - frozen outline, signal pins on their layers and edges, supply pins on
       M8 and M9, obstructions over the whole die on M1 to M7
     - make views
     - views/
   * - sf_slice_slow.lib, sf_slice_typical.lib, sf_slice_fast.lib
     - timing model of the ports at SS, TT and FF, each written in a session
       of its own, from constraints without driving cells
     - make views
     - views/
   * - sf_slice.v
     - final gate-level netlist with scan, without fill and taps
     - make views
     - build only
   * - sf_slice.spef
     - extracted parasitics of the final layout
     - make views
     - build only
   * - sf_slice_func.sdc, sf_slice_shift.sdc
     - the constraints of each mode as the final layout resolves them
     - make views
     - views/
   * - sf_slice_crossing_skew.rpt
     - insertion delay and skew of each clock, and skew between clk_core and
       each divided clock at the crossing registers, at SS and FF
     - make views
     - views/
   * - sf_slice_arrival_slow.tcl, _typical.tcl, _fast.tcl
     - the slice's mean clock arrival per clock, from which its port budgets
       count
     - make views
     - views/

The timing model has no divided clock of its own: the model writer relates
every arc, the ccix_*, axi_* and ras_* ports included, to the clk_core pin. A
top that reads only the Liberty model therefore defines the divided clocks at
the neighbours. constraints/top.sdc shows how. It creates one virtual clock
for the neighbours' registers on each of the slice's clocks, at that clock's
period and at the slice's mean arrival (the arrival files of views/), and
relates clk_div2 and clk_div4 to clk_core by multicycle paths of 2 and 4
cycles, with the hold check on the common edge, because the neighbours'
dividers follow div2_phase and div4_phase. Periods, uncertainties, drive, load
and port budgets are read from constraints/func.sdc, not retyped.

``make -f checks.mk check_top_timing`` times that top at SS and FF and fails
a port that is untimed, timed on another interface's clock, or not on one
period of its own clock, and a group that misses setup or hold.
``fault_top_timing`` moves the RAS arcs to scan_clk and must fail, which it
does with 72 misses. ``compare_top_timing`` sets each group against the flat
sign-off timing of the same layout. On the layout of sign-off run 10 every
group is met and timed on its own clock:

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Ports
     - Setup, SS
     - Flat
     - Hold, SS
     - Flat
     - Hold, FF
     - Flat
   * - ha in
     - 47.8
     - 41.6
     - 68.4
     - 58.6
     - 24.6
     - 19.1
   * - ha out
     - 217.2
     - 235.1
     - 137.8
     - 149.5
     - 56.1
     - 62.8
   * - ccix1 in
     - 756.6
     - 783.0
     - 62.1
     - 74.6
     - 20.4
     - 30.3
   * - ccix1 out
     - 656.9
     - 655.4
     - 64.4
     - 78.1
     - 15.5
     - 24.2
   * - axi in
     - 511.0
     - 543.8
     - 47.0
     - 72.4
     - 21.5
     - 33.9
   * - axi out
     - 722.6
     - 718.3
     - 100.1
     - 107.1
     - 25.9
     - 29.0
   * - ras in
     - 1,644.4
     - 1,666.3
     - 58.5
     - 79.3
     - 19.7
     - 31.1
   * - ras out
     - 1,523.5
     - 1,523.1
     - 78.1
     - 91.0
     - 16.6
     - 26.5
   * - rst in
     - 420.4
     - 409.8
     - 68.2
     - 56.0
     - 24.6
     - 19.1
   * - phase out
     - 243.8
     - 256.8
     - 253.5
     - 258.3
     - 106.5
     - 110.4

Slacks are in ps. The other CCIX ports are like ccix1, and the whole table,
with 51 differences over 5 ps, is build/checks/top_timing.rpt. The top reads
up to 45 ps less slack than the flat timing on the divided inputs and on hold,
because the flat budgets count from a register inside the slice whose clock
path shares the slice's tree, so the sign-off gives back most of the 5%
derate, while the top derates a neighbour in full. The ha and rst inputs read
more slack at the top (up to 12.2 ps on hold), because the flat reference
register's early and late arrivals spread by more than 5%. Up to about 5 ps
comes from the views being extracted by the layout tool and not by the
sign-off. The top's figures are the ones that hold at the chip, and the
lowest of them is 13.1 ps of hold on ccix2 outputs at FF.

The top leaves out the slice's multicycle paths from the output hold enables,
which name inner registers. The top's clock-level multicycles give those
paths the same windows. Timing cannot check that the neighbours' dividers
follow the phase outputs, and the typical-corner model is not timed at the top.
The macros have typical timing views only, so the macro arcs in
every corner's model are estimates.

Power
=====

The slice's supply pins are its M8 and M9 straps, 1.6 um wide at a 21.6 um
pitch with a 2.0 um offset from the core's edge on both layers, VDD and VSS
alternating. The chip grid joins them on those layers, so its straps over the
slice must match that pitch and offset, which the LEF gives. The static IR
drop limit of 3% per rail is shared between the levels, because their drops
add. The slice is designed for 1.5% at its supply pins, but release 2.0
takes 1.89% (13.2 mV) at its payload macro in sign-off run 10, with ideal
supplies on its M9 pins, which leaves the chip grid 1.11% to those pins,
against 1.57% with release 1.x. On the smaller core the payload macro meets
only one of the M8 straps whole, and moving it cost more clock power than the
release allows (runs/signoff_11.rst). The analysis takes 2 mW for each
directory macro and 1 mW for the tracker macro, as the specification's limits
give, with the logic's power from the workload run. On that workload at TT
the slice draws 52.7 mW (estimate), 39.7 mW of it in the macros and 13.0 mW
in the logic and the clock tree.

Scan
====

The slice has eight scan chains, scan_in and scan_out 0 to 7 from west to east,
shifted on scan_clk at 100 MHz with scan_mode and scan_en high. Each chain
stays in one functional clock domain. The lengths on the layout of sign-off
run 10 (``make check_floorplan``):

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Chain
     - Flops
     - Domain
   * - 0, 1, 2, 3, 5, 6
     - 1,561 each
     - clk_core
   * - 4
     - 895
     - clk_div2
   * - 7
     - 269
     - clk_div4

scan_mode is static and must be low in functional operation. While the chains
shift, every functional output toggles, so the neighbours must ignore the
slice's outputs in shift mode. Every clock gate opens on scan_en, so shift
clocks every flop. In functional mode each scan_out bit shows the
last flop of its chain, so scan_out must be left unused there. The spare
flops are on no chain.

Release 2.1
===========

Release 2.1 is a change of function made with the spare cells on release
2.0's routed layout (*sf_slice specification*, section *Uncorrected report
mask (release 2.1)*). Its ports, pins, pin order, outline, LEF and SDC are
release 2.0's, so it is a drop-in replacement for a release 2.0 instance, and
the chip floorplan, the home agent's abutting pins, the straps over the slice
and the top's constraints stay as they are for release 2.0. The LEF and SDC
that make builds from its layout are identical to release 2.0's. Its Liberty
models, arrival files and crossing skew report are written from its own
layout, with the new clk_div2 flop. views/release_2.1 holds release 2.1's
views, and views/release_2.0 holds release 2.0's. The order's sign-off holds
them to the views that make builds from its layout, and the rebuilt check
passed 10 of 10 in sign-off run 12.

The new flop is one more sink on an existing clk_div2 leaf, and the clock
tree is otherwise release 2.0's. The figures below are those of check_clocks
on each release's layout.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 2.0
     - Release 2.1
   * - clk_div2 sinks
     - 895
     - 896
   * - clk_div2 insertion, SS
     - 324.6 to 344.6 ps
     - 324.6 to 344.6 ps
   * - clk_div2 skew, SS and FF
     - 20.0 ps
     - 20.0 ps
   * - clk_core skew, SS
     - 36.0 ps
     - 36.0 ps
   * - clk_div2 crossing registers
     - 851
     - 852
   * - crossing skew clk_core to clk_div2, SS
     - 50.3 ps
     - 50.2 ps
   * - crossing skew clk_core to clk_div2, FF
     - 30.9 ps
     - 30.8 ps

The slice's mean arrivals move by 0.1 ps at most, and check_budget finds them
within 5 ps of the committed slow-corner means (+1.9, -0.3 and +4.7 ps on
clk_core, clk_div2 and clk_div4). The port budgets are release 2.0's, since
the SDC is, and the neighbour arrivals given in *Clocks* move by 0.1 ps at
most.

Software gets CTRL bit 2, uncorrected_report_mask, given in *sf_slice
interface*, sections *Registers* and *RAS records*. While the bit is set, a
double-bit error in a set not yet poisoned still poisons the set, counts in
UNCORRECTED and completes with POISON, but sends no UNCORRECTED record. The
RAS handler can set it while it clears poisoned sets after a burst of
double-bit errors or during an error-injection campaign, and then finds the
masked errors in UNCORRECTED and in the POISON registers. The bit resets to 0
and is cleared by rst_div2_n alone, like bits 0 and 1, and CTRL still reads
0x00000002 after reset. Release 2.0 software, which writes whole words to CTRL
with bit 2 at 0, therefore sees release 2.0's behaviour and every UNCORRECTED
record.

The bit is held in one functional flop, a spare on a clk_div2 leaf, which is
on no scan chain because the spares were placed after the chains were
stitched. Its effect on the record logic and on the read data is forced to
its reset value while scan_mode is high, so the flop adds no unknown to scan
capture, and the logic then computes what release 2.0's does. The eight
chains and their 10,530 flops are release 2.0's, as given in *Scan*.

Release 2.2
===========

Release 2.2 is a metal-only change of the supply grid on release 2.1's
layout (*sf_slice specification*, section *Supply grid over the payload macro
(release 2.2)*). It adds three M8 straps over the payload macro, with V7 and
V8 arrays inside the straps that they join, and changes no cell, no signal
wire and no shape of M1 to M7 or M9 outside those arrays. Its function,
registers, ports, pin order, outline and SDC are release 2.1's.
Release 2.2 is commit 1ef8056, signed off in sign-off run 15.

Release 2.1 read a static drop of 1.89% on VDD at the payload macro, so the
chip grid had 1.11% of the 3% left to the slice's pins, not the 1.5% that the
floorplan gives it. Release 2.2 reads 0.86% on VDD and 0.61% on VSS at
sign-off's power with a feed on the M9 pins, which leaves the chip grid 2.14%
and 2.39%, and the 1.5% of the chip grid's budget with margin.

The LEF gains the new straps as M8 shapes of the VDD and VSS pins and is
otherwise release 2.1's. The diff of views/release_2.1/sf_slice.lef against
views/sf_slice.lef is exactly this::

    <     PORT
    <       LAYER M8 ;
    <         RECT  143.76 64 166.96 65.6 ;
    <     END
    <     PORT
    <       LAYER M8 ;
    <         RECT  143.76 70.96 166.96 72.56 ;
    <     END
    (in PIN VDD)
    <     END
    <     PORT
    <       LAYER M8 ;
    <         RECT  154.088 76 177.76 77.6 ;
    (in PIN VSS)

The chip's grid joins the slice on M8 as well as M9, on the slice's pitch and
offset. Its M8 straps over the slice must stay on the slice's own strap
tracks, and no other chip M8 wire may enter these boxes, which are keep-outs
for the chip's wires (um, in the slice's coordinates):

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Net
     - M8 keep-out
   * - VDD
     - (143.760, 64.000) to (166.960, 65.600)
   * - VDD
     - (143.760, 70.960) to (166.960, 72.560)
   * - VSS
     - (154.088, 76.000) to (177.760, 77.600)

Each box keeps at least 1.2 um from the slice's existing M8 straps, so a chip
strap up to 2.0 um wide centred on a slice strap keeps the kit's 1.0 um from
them. Release 2.2 is a drop-in replacement for release 2.1 for a chip that
keeps its M8 wires out of these boxes, and a chip that joins the slice only
on M9 needs no change.

The new M8 shapes lie above M7 signal wires and add to their capacitance.
The Liberty models, arrival files and crossing skew report are written from
release 2.2's layout. The slice's mean arrivals move by 0.1 ps at most
(clk_core 293.1 ps against 293.0 ps at SS), and the clock skews by 0.1 ps.
views/release_2.2 holds release 2.2's views, and views/release_2.1 release
2.1's.

Release 2.3
===========

Release 2.3 is a change of function made with the spare cells on release
2.2's routed layout (*sf_slice specification*, section *Injection handshake
(release 2.3)*). It mends ERR_INJECT, which every release up to 2.2 can lose
when a write meets the use of the previous injection. Its ports, pins, pin
order, outline, LEF and SDC are release 2.2's, so it is a drop-in replacement
for a release 2.2 instance, and the chip floorplan, the M8 keep-outs of
*Release 2.2*, the straps over the slice and the top's constraints stay as
they are. The LEF and both SDC files that make builds from its layout are
identical to release 2.2's, as ``diff views/release_2.2/sf_slice.lef
views/sf_slice.lef`` and the same for sf_slice_func.sdc and
sf_slice_shift.sdc show (no line differs). Its Liberty models, arrival files
and crossing skew report are written from its own layout, with the new
clk_div2 flop. views/ holds release 2.3's views. Release 2.3 is commit
1e84c6c. Sign-off run 18, from a clean clone of 6a9073b, which adds only
testbench checks and records, passed on all four configurations, and its
``--release`` run on the order passed (runs/eco_5.rst).

The new flop is one more sink on clk_div2 leaf 16, and the clock tree is
otherwise release 2.2's. check_clocks on the order's layout finds 897
clk_div2 sinks (896 in release 2.2), insertion 324.6 to 344.6 ps and skew
20.0 ps at SS, clk_core skew 35.9 ps, and crossing skew 50.2 ps at SS and
30.9 ps at FF from clk_core to clk_div2. The slice's mean arrivals move by
0.1 ps at most, and check_budget finds them within 5 ps of the committed
slow-corner means.

Software sees the rule of the interface's *Registers* section. An ERR_INJECT
write answered OKAY is applied exactly once, unless a later ERR_INJECT write
or a reset is taken first, so an error-injection campaign no longer needs to
wait for bit 0 to read 0 before it arms the next injection, and driver code
written for release 2.2, which waits, runs unchanged. The arm reaches the
core up to 4 clk_core cycles after the write response when the write meets
the previous use.

The pending flag is held in one functional flop, a spare on a clk_div2 leaf,
which is on no scan chain. Its effect is forced to its reset value while
scan_mode is high, so it adds no unknown to scan capture, and the eight
chains and their 10,530 flops are release 2.2's.

Release 3.0
===========

Release 3.0 is sf_slice hardened at a clk_core period of 1.111 ns, for a chip
that runs clk_core at 900 MHz (*sf_slice specification*, section *Speed grade
900 (release 3.0)*). It takes release 2.3's slot. Its function, ports, pins,
pin order, pin layers, outline and supply pins (release 2.2's M8 straps over
the payload macro included) are release 2.3's, and every pin behaves as in
release 2.3 in every clk_core cycle, so the chip floorplan, the M8 keep-outs
of *Release 2.2*, the grid, the routing and the software stay as they are.
``diff views/release_2.3/sf_slice.lef views/sf_slice.lef`` shows no line
that differs. views/ holds release 3.0's views, and views/release_2.3 release
2.3's. The SDC files, Liberty models, arrival files and crossing skew report
are written from release 3.0's layout at the new periods. A chip that keeps
clk_core at 800 MHz can take either release.

Port budgets
------------

The budgets keep their shares of the period, so in picoseconds they follow
the new periods. The neighbour offset is the cap less the slice's committed
slow-corner mean (constraints/clock_means.tcl, the tree at 1.111 ns).

.. list-table::
   :header-rows: 1
   :widths: 28 14 10 16 16 16

   * - Ports
     - Clock
     - Share
     - Budget
     - Release 2.3
     - Offset at SS
   * - ha_*
     - clk_core, 1.111 ns
     - 40%
     - 444.4 ps
     - 500.0 ps
     - 56.1 ps
   * - rst_*, div2_phase, div4_phase
     - clk_core, 1.111 ns
     - 40%
     - 444.4 ps
     - 500.0 ps
     - 56.1 ps
   * - scan_* in functional mode
     - clk_core, 1.111 ns
     - 50%
     - 555.5 ps
     - 625.0 ps
     - 56.1 ps
   * - ccix*
     - clk_div2, 2.222 ns
     - 50%
     - 1,111.0 ps
     - 1,250.0 ps
     - 104.6 ps
   * - axi_*
     - clk_div2, 2.222 ns
     - 55%
     - 1,222.1 ps
     - 1,375.0 ps
     - 104.6 ps
   * - ras_*
     - clk_div4, 4.444 ns
     - 55%
     - 2,444.2 ps
     - 2,750.0 ps
     - 129.0 ps
   * - every port in shift mode
     - scan_clk, 10 ns
     - 50%
     - 5,000 ps
     - 5,000 ps
     - none

A neighbour must meet the slice's input budgets and take its outputs within
them. check_top_timing reads the slice's timing model at a top with these
constraints and finds every port group met at SS and FF; the least setup slack
is the ha_* inputs' +40.7 ps at SS, and the least hold slack the ras_* outputs' 14.3 ps at FF
(build/checks/top_timing.rpt of sign-off run 19).

Clock means
-----------

The tree of release 3.0 is new, with the same structure and the same caps. The
means of the port budgets, from the arrival files of views/, are:

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Clock
     - Mean, SS
     - Mean, TT
     - Mean, FF
     - Range, SS
     - Committed SS mean
     - Release 2.3, SS
   * - clk_core
     - 294.7 ps
     - 215.7 ps
     - 171.9 ps
     - 291.4 to 328.3 ps
     - 293.9 ps
     - 292.9 ps
   * - clk_div2
     - 317.0 ps
     - 230.0 ps
     - 180.7 ps
     - 319.0 to 334.7 ps
     - 315.4 ps
     - 328.9 ps
   * - clk_div4
     - 293.2 ps
     - 212.4 ps
     - 166.5 ps
     - 300.7 to 302.1 ps
     - 291.0 ps
     - 298.7 ps

clk_core's skew is 36.9 ps at SS and 23.6 ps at FF, and the crossing skew
from clk_core to clk_div2 is 40.3 ps at SS and 21.0 ps at FF (views/
sf_slice_crossing_skew.rpt). With the neighbours at the caps at SS, their
fast-corner arrival that the budgets assume is about 205 ps on clk_core and
240 ps on the divided clocks, which the chip team must confirm, as for
release 2.3.

Scan
----

CTRL bit 2 and the ERR_INJECT pending flag are scan flops on the chains in
release 3.0, so the eight chains hold 10,532 flops (10,530 in release 2.3).
Both keep their scan_mode terms, so they still read as clear while scan_mode
is high. The chains are stitched again by location, so the order of flops on
each chain differs from release 2.3's.

Release 4.0
===========

Release 4.0 is sf_slice with 48 tracker entries, for a chip whose remote
caching agents take about 40 clk_core cycles longer to answer a snoop, behind
the links and home agent of release 3.0 (*sf_slice specification*, section
*Deep tracker derivative (release 4.0)*). It runs clk_core at 800 MHz (1.25
ns), with clk_div2 at 2.5 ns and clk_div4 at 5.0 ns. Its ports, port order by
edge, pin layers, message formats, registers, clocks, modes and reset
behaviour are release 3.0's, so the home agent, the CCIX port controllers, the
register master, the RAS consumer and software work with it unchanged. Entry
numbers run from 0 to 47 and STATUS counts up to 48 entries in use (*sf_slice
interface*, section *Tracker size*). The port budgets are release 2.x's shares
at 1.25 ns, the column *Release 2.3* of the table in *Release 3.0*.

The outline is new and larger than release 2.0's, since it is sized for the
netlist at 48 entries by the specification's rule, and the pins, the supply
straps and the M8 keep-outs follow it. Release 4.0 is therefore not a
drop-in replacement for any earlier release. The chip floorplan, the home
agent's abutting pins and the straps over the slice must follow release
4.0's LEF, and the M8 keep-outs of *Release 2.2* do not apply to it.

The tracker sustains one request per cycle for a grant round trip G of up to
35 cycles, and one update per two cycles for a snoop and grant round trip S +
G of up to 79 cycles. The derivative's chip, with S = 56 and G up to 6, is
inside both bounds with 8.5 entries to spare. A chip whose grant round trip
grows with a longer link is outside every tracker size from 24 to 48. At S =
56 and G = 46, for example, 48 entries give about 792 lookups and about 396
updates per 1,000 cycles against the goals of 1,000 and 500. A chip team
checks its own round trips against the specification's table of the region
that 48 entries carry. Up to 47 requests of the home agent can wait in one
slice at once, against 23 in earlier releases.

Release 4.0 serves done entries in age order at both sizes, as *sf_slice
interface*, section *Completion port*, requires. It also keeps every credit
that a link partner grants or returns, whatever CREDIT_LIMIT holds (section
*Credits*), and queues records raised together in the order of section *RAS
records*. It therefore mends the errata below.

Outline, pins and supply
------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Release 4.0
   * - die
     - 220.536 by 158.760 um (35,012.3 um2)
   * - core
     - 216.216 by 154.440 um, 2.16 um inside the die on every side
   * - pins
     - home agent on the west edge, the four CCIX ports on the north edge in
       port order, AXI4-Lite, RAS, clock, reset and scan on the south edge,
       on the layers of release 2.0, spread over the new edges
   * - supply pins
     - the core's M8 and M9 straps, 1.6 um wide on a 21.6 um pitch per net,
       VSS centred 2.0 um above the core's lower and left edges and VDD
       10.8 um further
   * - M8 keep-out
     - the VSS strap added over the payload macro, x 154.088 to 199.360 um,
       y 84.360 to 85.960 um, whose 1.2 um spacing the chip's M8 wires keep
       as well
   * - clock means at SS for the port budgets
     - clk_core 303.4, clk_div2 326.1, clk_div4 276.6 ps

The chip's M8 straps join the slice's on the same pitch and offset. The
figures are those of commit 6ba86e9, whose constraints take these clock means
for the port budgets, and the layout is rebuilt identically by ``make
final``. The outline joins the limits as a die-area goal only once the
specification's RTL freeze of release 4.0 has been signed off, so a chip
floorplan should take these figures as planned until then.

Completion order of releases 1.0 to 3.0
---------------------------------------

Releases 1.0 to 3.0 do not serve done entries in age order. Their completion
unit picks the lowest-numbered done entry, and one completion leaves per
clk_core cycle. Once ha_cpl_ready has been low for a cycle, done entries are
left waiting, and a stream that then makes one lower-numbered entry done in
every cycle takes every pick. A higher-numbered done entry waits until the
stream pauses, and the slice sets no bound on that wait. With this pick at 48
entries, a no-update stream keeps such an entry waiting for about 2,000
cycles. Entries that become done in the same cycle, as when several responses
arrive together, also leave all but one of them waiting.

Every completion still leaves exactly once, and the interface leaves the
order of completions of different requests free, so coherence is not
affected. The waiting request's latency grows, and its tracker entry stays
taken meanwhile. A home agent on releases 1.0 to 3.0 can avoid or bound the
wait in two ways:

- It keeps ha_cpl_ready high. This removes the usual start of the wait, but
  not the case of several entries done in one cycle.
- It bounds its own wait. It watches the age of its oldest request without a
  completion and holds ha_req_valid low once that age passes its limit. No
  new lookup then enters, every request in flight is done within its round
  trip, and each completes once. Only the requests already taken, at most 22
  other entries and the two in the skid buffer at 24 entries, can then
  complete ahead of the waiting one.

The fault is listed for those releases and is not mended in their layouts.

Credit limit and record order of releases 1.0 to 3.0
----------------------------------------------------

In releases 1.0 to 3.0 a lane counts a credit, granted or returned, only
while its count, after the snoop that leaves at the same edge, is below the
lane's CREDIT_LIMIT field. A credit that the link partner grants or returns
while the count is at or above a lowered limit is dropped and reported as a
credit overflow (PROTOCOL, source 1), and the lane stays short of it until a
reset of the port side. Once a lane has lost every credit this way, the snoops
that wait for it never leave and their requests never complete. Software on
these releases must not set a CREDIT_LIMIT field below the initial credits
that the partner grants, other than ahead of a reset of the port side, which
sets every field to 8 again.

The same releases queue POISON_CLEARED and INIT_DONE ahead of LOST_RESPONSE
and PROTOCOL records raised in the same clk_core cycle, against the order in
*sf_slice interface*, section *RAS records*. The record that loses is dropped
and counted in RAS_DROPPED. The two kinds meet only in the cycle in which the
reset sweep or a poison clear finishes.

Both faults are listed for those releases and are not mended in their
layouts.
