=============
Design review
=============

The plan was reviewed before design work by working concrete cases through it.
Each row below is a fault that a case showed, with its severity, the fix now in
the design or the reason for none, and the test or run that covers it. Rows 20
to 24 were found later, on a second reading of the plan. Rows 25 to 32 are
faults that the design showed after the plan's review, when the top level, the
layout and the sign-off command first ran. Rows 33 to 37 are the review of
the clock gating of release 1.1 (specification, *Clock gating*), which a
reviewer who had no part in it worked through before the RTL. Rows 38 to 42
are the review of release 2.0's derivative outline (specification,
*Derivative outline (release 2.0)*), which a reviewer who had no part in it
worked through before the layout. Rows 43 to 48 are the review of the plan of
release 2.1's change order (specification, *Uncorrected report mask (release
2.1)*), which one reviewer who had no part in it worked through before the
order was written. Rows 49 to 53 are the review of the plan of release 2.2's
grid order. Rows 54 to 58 are the review of the plan of release 2.3's change
order (specification, *Injection handshake (release 2.3)*), made before the
order was written. Rows 59 to 63 are the review of the plan of release 3.0's
speed grade (specification, *Speed grade 900 (release 3.0)*), made before the
work on it. Rows 64 to 68 are the review of the plan of release 4.0's deep
tracker derivative (specification, *Deep tracker derivative (release 4.0)*),
made before the work on it. Rows 69 to 71 are faults of the RTL that earlier
passes of release 4.0 carried, each reported after that pass's sign-off. Test runs are named by
their plusargs, and ``make model``
runs the protocol models.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 31 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - 1
     - A READ_UNIQUE for line V waits on a held completion. Seven hits steer
       the pseudo-LRU to V's way, a miss evicts V while its requester is not
       yet granted, and a later READ_UNIQUE for V misses and is granted too,
       so V has two owners.
     - critical
     - Every entry records its way. At D2 the ways held by live entries of
       the set and the ways chosen by the lookups ahead are excluded from
       victim choice, and a request that finds all eight excluded is
       replayed.
     - ``make model`` (message model), ``test=hotset`` with ha_cpl_ready
       held low
   * - 2
     - A request entry was freed on its last response. With a full tracker
       the row was reallocated before the payload was read, so one
       completion carried another request's tag, and a later request could
       snoop the requester before its grant.
     - critical
     - A request entry keeps its line, way and payload row until the home
       agent acknowledges its completion. The home agent sends no request
       for a line until the previous grant is acknowledged.
     - ``test=hotset`` (full tracker, completion back-pressure), ``make
       model`` (grant and acknowledgement as messages)
   * - 3
     - Intake admitted on one free entry and D3 cannot stall, so in an
       eviction stream with a long round trip an eviction reached D3 with
       no entry left for its victim.
     - high
     - A new request enters only while the free entries number at least the
       lookups in D1 to S1 plus two.
     - ``make model`` (pipeline model), ``test=hotset`` (snooping requests
       fill the tracker, then misses into full sets)
   * - 4
     - Port snoop queues had no stated depth and nothing stalled S1 when one
       was full, so snoops were lost when credits ran out or four sharers
       sat on one port.
     - high
     - Snoops wait in the tracker as a to-send mask and each port picks
       entries in age order, so nothing can overflow.
     - ``test=credits``
   * - 5
     - In the late clk_div2 phase the third and fourth snoop on one port
       reached the pins 8 or 9 cycles after acceptance, over the limit of 8.
     - medium
     - The first offers come from the D3 result when S1 ends on a clk_div2
       edge, and the message is built at lane load, so every snoop arrives
       within 8 cycles in both phases.
     - ``test=latency`` (four sharers on one port, both phases)
   * - 6
     - A victim chosen in the same cycle as a later request's conflict check
       escaped both the check and the replay, so that request allocated the
       line again while back-invalidations were out.
     - high
     - The conflict check also compares the victim that S1 takes, and a
       request whose line is chosen as a victim at or after its own check
       is replayed.
     - ``make model`` (pipeline model), ``test=hotset`` (eviction followed
       at once by a request for the victim)
   * - 7
     - The same-set bypass forwarded one write, but a lookup reads its set
       before up to three earlier writes land, so a third miss overwrote
       the first miss's new line.
     - medium
     - D3 merges the results of the three lookups ahead per way, youngest
       first.
     - ``make model`` (four same-set requests, two free ways),
       ``test=hotset``
   * - 8
     - The pseudo-LRU was bypassed only after a directory write, so a hit
       without a write left the next same-set miss with stale bits.
     - medium
     - The pseudo-LRU bits are bypassed from D3 to every later lookup of the
       set.
     - ``make model`` (hit without a write), ``test=hotset``
   * - 9
     - Tracker occupancy depends on the remote round trip, which was not
       stated, so the throughput targets had no stated condition.
     - medium
     - The specification states the testbench's round trips and shows that
       24 entries sustain both streams at them.
     - ``test=workload``, which prints the round trips beside the figures
   * - 10
     - A request that conflicts on its line holds the whole intake.
     - medium
     - No change. Under the home agent's ordering rule the stall arises only
       against a victim entry, it lasts one back-invalidation round trip,
       and the specification states it.
     - ``test=workload`` throughput figures, STALLS in ``test=hotset``
   * - 11
     - The message model with two entries could not show rows 1 and 2, and
       the pipeline model lacked the depth for rows 6 to 8.
     - medium
     - The message model has three entries with grant and acknowledgement as
       separate messages. The pipeline model has four same-set requests,
       two free ways and a hit without a write.
     - ``make model``
   * - 12
     - A home agent whose ha_cpl_ready waits on ha_req_ready deadlocks a
       tracker full of finished entries. Counters on clk_div2 miss clk_core
       events.
     - low
     - Completions and acknowledgements never wait on requests, as a rule
       of the interface. Counters count in clk_core.
     - ``test=hotset`` (requests held while completions are back-pressured),
       ``test=registers``
   * - 13
     - rst_div2_n alone in mid-traffic loses invalidations after the
       directory has recorded their outcome, puts credits out of step with
       the link partner and lets stale responses reach reused entries.
     - critical
     - A port-side reset alone is fatal. Link partners are reset with it,
       waiting requests complete with LINK_ERROR, one LINK_FATAL record is
       sent, and intake stays closed until rst_core_n.
     - ``test=reset_div2`` in each cycle of a clk_div2 period,
       ``test=reset_all``
   * - 14
     - A double-bit error marked its way unusable, so the line's sharers
       were forgotten and the line could be granted unique with no snoop.
     - high
     - A double-bit error poisons the set, and requests to it complete with
       POISON until software clears the flag.
     - ``test=errors``
   * - 15
     - Nothing initialised the directory. An all-ones start decodes as a
       valid entry with every presence bit set, and a random start as a
       double-bit error three times in four, so every gate-level run fails.
     - critical
     - After rst_core_n a sweep writes the zero codeword into all 256 sets
       of every macro in 256 cycles, with intake closed.
     - gate-level runs from random and all-ones starts at sign-off,
       ``test=reset_core`` (request in the first cycle after the sweep)
   * - 16
     - The divided clocks stopped during rst_core_n, so the divided domains
       were never reset and their stale ready and valid outputs were taken
       at the first divided edge.
     - high
     - The dividers run through reset and are loaded at its release, the
       divided domains are held for two of their own cycles after the
       load, and rst_core_n lasts at least 9 cycles.
     - ``test=reset_core`` and ``test=reset_all`` at minimum length from a
       random start, four-state reset simulation
   * - 17
     - In shift mode the SRAMs were clocked with enables that come from
       shifting flops.
     - low
     - The SRAM wrappers hold chip enable and write enable low while
       scan_mode is high.
     - check_scan, the shift simulation through all eight chains, in
       sign-off run 6
   * - 18
     - With an RVT clock path clk_div2 arrives near 440 ps at the north
       band, and clk_core would need over 350 ps at the crossings to stay
       within 80 ps of it.
     - high
     - Every clock cell is LVT, a trunk carries the clock to the core centre
       where the dividers sit, clk_core is built to 300 to 340 ps, the
       divided trees arrive within 40 ps of clk_core's mean at the crossing
       registers, and the divider flops are left out of clk_core's balance.
     - check_clocks and the sign-off's clocks check, with the insertion and
       crossing skew reports, in sign-off run 6
   * - 19
     - The chip grid's drop adds to the block's, so a block at 2.9% can
       exceed 3% when placed.
     - medium
     - The limit stays at 3%, and the grid is designed for 1.5% at the
       block's supply pins.
     - the sign-off's static IR drop in sign-off run 6, 1.43% against the
       1.5% target
   * - 20
     - All eight ways of a set are held and request R waits for entry E
       (line L, agent 3, unique). E retires at its completion while the
       grant travels, R re-enters and evicts L, and the back-invalidation
       reaches agent 3 before its grant. Agent 3 then owns L with no
       directory entry, so a later request for L is granted too.
     - critical
     - The home agent passes each requester's acknowledgement to the slice
       on ha_ack_valid and ha_ack_entry, which never wait. An entry keeps
       its line and way until then, so L cannot be a victim before agent 3
       holds its grant.
     - ``make model`` (message model), ``test=hotset``,
       ``test=scenarios``
   * - 21
     - Replays re-entered without a reserve check. With two entries free,
       two replayed lookups of one set re-enter and both need a victim
       entry at S1, but only one exists.
     - high
     - A replay enters only while the free entries number at least the
       lookups in D1 to S1 plus one, and new requests wait while a replay
       waits on this rule.
     - ``make model`` (pipeline model), ``test=hotset``
   * - 22
     - rst_core_n alone clears the directory while remote caches keep their
       lines, so a later request is granted without a snoop, and an old
       response that arrives after the sweep can complete a new snoop from
       the same entry.
     - high
     - Settled as an integration rule. The home agent and the CCIX port
       controllers are reset with rst_core_n, the remote caches are
       invalidated, and no snoop or response from before the reset arrives
       after it. The slice needs no change.
     - ``test=reset_core`` and ``test=reset_all``, whose agents keep the
       rule
   * - 23
     - Port budgets counted from the block's own clock arrival (about
       320 ps) while the neighbours are balanced to 350 ps on clk_core and
       420 ps on the divided clocks. A CCIX output that changes 60 ps after
       its edge is taken a cycle early, and a response arrives 100 ps later
       than assumed, yet the block signs off clean.
     - high
     - Every port also carries the offset between the neighbours' clock
       arrival and the block's mean, added to the inputs' latest arrival
       and to the outputs' hold. Row 28 gives how the offset is taken at
       each corner.
     - functional constraints, port timing at the slow and fast corners at
       sign-off (runs 2 and 3)
   * - 24
     - A double-bit error poisons set 20 and stays in way 3. After software
       flushes the set and clears the flag, the next lookup finds the same
       error and poisons the set again, so it stays unusable until
       rst_core_n.
     - medium
     - Clearing the flag writes the zero codeword into all eight ways of
       the set in one write slot, and the flag falls only after that write.
     - ``test=errors`` (poison clear and reuse of the set)
   * - 25
     - With the real dividers at the top level no snoop left the pins. In
       zero-delay simulation a flop-divided clock rises one delta after
       clk_core, so a clk_div2 register took the value that a clk_core
       register received at the same edge, where silicon takes the old
       value.
     - critical
     - Every clk_core register that a divided domain reads changes only at
       clk_core edges that are not rising edges of that clock and drives it
       with no other logic, with an assertion on each in sf_core. The first
       two snoops of a port load from D3 when S1 ends on a clk_div2 edge, so
       every snoop still arrives within 8 cycles.
     - every testbench run at the top level, ``test=latency`` in both
       phases, the assertions in sf_core (commit 014d055)
   * - 26
     - After a fatal port reset with a snoop in flight, the LINK_ERROR
       completion of tag 39 reported 0 snoops while the partner had seen 1,
       because the count came from the lookup's mask and not from the snoops
       that left.
     - medium
     - The tracker counts each entry's snoops as they leave for the lanes,
       including one already loaded when the fault is seen.
     - ``test=reset_div2``, which failed in sign-off run 1 and passes from
       commit 942aa2b on
   * - 27
     - RAS_DROPPED read unknown after power-up. The port units' outputs are
       unknown until their domain's first clearing edge, and the core took
       them as responses and credit overflows, whose records counted as
       dropped.
     - medium
     - Responses and credit overflows are neither taken nor reported while
       the clk_div2 domain is in reset.
     - RAS_DROPPED compared with the model in every run, and the gate-level
       runs from random and all-ones starts in sign-off run 3
   * - 28
     - With the neighbours' arrival fixed at 350 and 420 ps at every corner,
       every output had to hold 170 to 220 ps after the block's own mean at
       the fast corner, where the neighbours' trees are about 40% faster too.
       Repair added about 11,700 hold buffers and the scan outputs missed
       setup by 79.3 ps.
     - high
     - The neighbours' arrival is taken as the block's own mean scaled by
       cap over planned slow-corner insertion (350/300 and 420/330), since
       both trees use the same LVT cells. The integration notes ask the chip
       team to confirm the fast-corner figure.
     - sign-off runs 2 and 3, setup and hold met at SS and FF, with 2,128
       hold buffers in run 3
   * - 29
     - Every gate-level run of the final netlist failed at its first cycle,
       because the testbench expected scan_out low in functional mode, while
       after stitching each bit is the last flop of its chain.
     - low
     - The value of scan_out in functional mode is not specified, and the
       testbench does not judge it.
     - gate-level runs of the final netlist, from sign-off run 3 on
   * - 30
     - In four-state simulation from an all-unknown start the divider flops
       have no value until the phase load, so the snoop valids and the
       AXI4-Lite and RAS outputs are unknown until R+2 to R+6, where the
       interface requires them low from the clearing.
     - low
     - Left open at first, with the testbench listing it as a known
       failure and check_xprop judging each output only from the edge at
       which its domain runs. Fixed as row 31.
     - the testbench's known failures, until row 31
   * - 31
     - The case of row 30, judged by the interface's rule. A four-state
       power-up reset leaves the divided domains unclocked, so with
       rst_core_n held 12 cycles from an all-unknown start the snoop valids,
       axi_awready and axi_wready were unknown at R and R+1, axi_bvalid,
       axi_arready and axi_rvalid to R+3 and ras_valid to R+5, where they
       are due low from S+5 and S+9. Every four-state run of the testbench
       failed on it.
     - low
     - Output holds. Each control output of a divided domain is ANDed with
       a clk_core enable that rst_core_n clears at S+1 and that rises at the
       divided edge at which the domain runs (R+8, R+14). The enables change
       only at rising edges of their divided clocks, asserted in the RTL,
       and their paths to the ports are multicycle paths named by them. The
       clock trees and the mode constraints are unchanged.
     - check_xprop (known from R, reset values from the clearing), every
       testbench run in the four-state simulator
   * - 32
     - With the neighbours' arrival scaled by cap over planned slow-corner
       insertion, the layout of sign-off run 3 put the clk_div4 neighbour at
       378.8 ps at SS, 41 ps under its 420 ps cap, so ras_* inputs were timed
       as arriving 41 ps earlier and ras_* outputs held 41 ps less long than
       a neighbour at the cap needs. clk_core was 23 ps over its cap.
     - medium
     - The scale is cap over this layout's own slow-corner mean, committed
       in constraints/clock_means.tcl, so each neighbour sits at its cap at
       SS. check_budget fails when the built tree's means differ from the
       committed ones by more than 5 ps.
     - check_budget in ``make signoff``, fault_budget, and the port slack
       per clock (``make -f checks.mk port_slack``) of the release run
   * - 33
     - The gated netlist is about 460 um2 smaller, so in the frozen core of
       26,109 um2 it starts near 52.2%, against the 54% to which the outline
       was sized and which the floorplan check holds within half a point.
     - high
     - None in this release: the die is fixed for the chip, and no logic is
       added to reach a size. The starting utilization, 52.37% in sign-off
       run 8, is listed as open.
     - check_floorplan, in ``make signoff`` (listed in tb/pending)
   * - 34
     - One gate size cannot match a leaf buffer at both 7 and 80 registers,
       and 380 gate clock pins joined to the tree after it is built are never
       seen by the tree builder, so the gated registers would miss the 40 ps
       balance, the crossing skew and the port budgets.
     - medium
     - The clock tree stage copies each gate for groups of at most 25 um and
       16 registers, sizes each copy for its group and then for the slew at
       its registers, and the tree builder balances each gated branch, with
       the delay behind its gate, against the free branches. The divided
       banks stay ungated. check_clocks reports the gated registers.
     - check_clocks and check_budget in sign-off run 8, and the clock check
       of the sign-off command, which run 7 failed on clock slew
   * - 35
     - A link failure overtakes an entry whose S1 wrote status OK and grant
       UNIQUE. The result gate never opens again, so the entry would complete
       with the stale status and grant.
     - medium
     - No change: the completion word carries LINK_ERROR and no grant once the
       link has failed, whatever the fields hold. The plan now says so.
     - ``test=reset_div2``
   * - 36
     - The snoop data duty implies at least 0.75% for the first slot group,
       not the 0.00% given, and "the count reaches the group" read as count
       above 4g closes the gate for a push into slot 4g.
     - medium
     - The enable is a count of at least the group's first slot, and for the
       first group also an S1 result with snoops for the port. The duty was
       measured again from the built enables: 0.75%.
     - ``make -f checks.mk duty``, ``test=latency``, ``test=credits``
   * - 37
     - The divided gates were worked as clk_core gates: the clk_div2 gates'
       enables are unknown until the domain's reset register is known (R+2),
       their setup budgets take the capture clock's uncertainty, and their
       hold stands against the crossing skew.
     - low
     - The plan gave the enable budget of each class of gate and the hold
       margin at the crossing gates. The divided banks were then left
       ungated after the first clock tree (runs/clock_gating.rst), so no
       gate is on a divided clock and every gate is known from edge R.
     - check_xprop and the timing of sign-off run 8, with the gates' enables
       by ``make -f checks.mk gating_paths``
   * - 38
     - The plan closes release 1.1's clk_core skew of 54.9 ps without a
       mechanism. The gate copies keep the same groups on the new core (the
       allocation field still spans about 149 um, about eight copies a
       gate), and the shorter trunk is worth about 1 ps, so the earliest
       gated registers stay near 274 ps against a 300 ps mean.
     - medium
     - The first tree on the new outline showed the cause: the tree builder
       balances each gate's branch with the gate's delay, and the gates were
       sized for slew only after the tree, which made some faster. The clock
       tree stage now builds the tree again on the gates' final sizes
       (*Clock gating*). check_clocks holds clk_core skew to the release's
       40 ps target at SS, and the record gives the worst setup path's
       capture arrival against the budgets' mean.
     - check_clocks in ``make signoff`` (36.0 ps in sign-off run 10) and
       runs/signoff_10.rst
   * - 39
     - The west pins are spread over the new edge by the same rule, so pin k
       moves by 0.192 + 0.0163k um (1.92 um at the last pin) and no pin lines
       up with a home agent pinned for release 1.x. The north ports' spans
       move by up to 2.8 um.
     - medium
     - No change to the layout: the outline changes for the chip, and the
       pins follow it by the rule of release 1.x. The LEF gives every pin,
       and the integration notes give the new spans and say that release
       2.0 is not a drop-in replacement, so that the home agent's pins are
       placed from the new LEF.
     - views/sf_slice.lef under [[rebuilt]], check_floorplan's pin sides,
       and the integration notes
   * - 40
     - The plan says that the channels between the macro columns lose their
       share of the width, but the 12 um channels and the 4 um gap are set in
       microns and keep their width. The width comes out of the west band
       and the tracker region, and all the height out of the south band,
       which loses 8.8% of its area under the cluster while its AXI4-Lite and
       RAS registers did not shrink. The specification also gave 0.398 um
       as eight M5 tracks (0.384 um) and a port's span as 42.3 um (42.4 um).
     - medium
     - The specification says where the outline shrinks and corrects both
       figures. The global route's congestion is read by region, the south
       band and the tracker region included, before detailed routing.
     - the global route of sign-off run 10 and its congestion report, in
       runs/signoff_10.rst
   * - 41
     - The core's centre (96.3, 69.4 um) lies in the halos between the macro
       rows, so a trunk that ends at the centre would put the dividers and
       the bypass multiplexers where no row is free, and the divided trees
       would start from wherever the legalizer moved them.
     - low
     - The clock tree stage already ends the trunk at the free point nearest
       the centre, found by query, which on the release 2.0 layout is in the
       pin channel east of the inner macro pair (99.8, 69.4 um). The
       specification now says so.
     - the clock tree stage's log of sign-off run 10, and check_clocks on
       the divided trees
   * - 42
     - The port budgets count from the block's committed slow-corner means,
       which a new tree moves, so the fast-corner neighbour arrivals that
       follow from them change, and release 1.1's constraints/clock_means.tcl
       would be 10 ps or more from the new tree, against check_budget's 5 ps.
     - medium
     - constraints/clock_means.tcl is measured again on the release 2.0
       layout and committed with it. The integration notes give the new
       neighbour arrivals at SS and FF for the chip team to confirm.
     - check_budget in ``make signoff`` on sign-off run 10
   * - 43
     - An enable for UNCORRECTED records in CTRL bit 2 with reset value 1
       breaks release 2.0's software, for which the bit read 0 and ignored
       writes. A handler that stops CORRECTED records writes CTRL =
       0x00000001 as a whole word, which now also clears the enable, so
       every later UNCORRECTED record is lost without notice. CTRL would
       also read 0x00000006 after reset, not 0x00000002.
     - high
     - Bit 2 is uncorrected_report_mask with reset value 0, set to stop the
       records. CTRL reads 0x00000002 after reset, and a write of 0 to bit
       2 keeps release 2.0's behaviour.
     - the order's testbench on the patched RTL: ``test=errors`` (after a
       whole-word write of 0x00000001 a double-bit error gives its
       UNCORRECTED record as in release 2.0), ``test=registers`` (CTRL reads
       0x00000002 after reset, bit 2 is written only with byte 0 strobed),
       ``test=reset_div2`` (the first access after rst_div2_n alone reads
       0x00000002), and ``test=reset_div4``, ``test=reset_core`` and
       ``test=reset_all`` (CTRL at the first access). A planted fault that
       loses the bit's reset is caught.
   * - 44
     - event_uncorrected is one register whose net drives both the
       UNCORRECTED counter and the raise term of the record. A mask on that
       net stops the count too, against the plan, and the order's netlist is
       then not equal to the patched RTL.
     - medium
     - The record tap moves only the record-side loads of event_uncorrected
       (5 pins on 4 cells) and leaves the counter's cone on it. The script
       stops unless their cells number the loads of the one gate that joins
       the event and the mask in the patched synthesis (4). The raise term
       enters the record count at a second-level adder input in place of
       the link-failure term, which moves to the first level, and the count
       is the same.
     - sign-off's logic checks on the order's configuration (equivalence
       with the patched synthesis 6 of 6, the final netlist against the
       patched RTL 7 of 7), ``test=errors`` of the order's testbench, which
       counts UNCORRECTED with the mask set and finds no record, and the
       planted faults that gate the count or count a masked record in
       RAS_DROPPED, both caught
   * - 45
     - CTRL bit 2 is a constant 0 in release 2.0, so no CTRL term reaches the
       logic of axi_rdata[2], and a read tap to be found by query does not
       exist. A CTRL select decoded from the address takes about ten spares,
       and the order may need some twenty logic spares in the south band,
       which the plan did not count.
     - medium
     - The read tap ORs the CTRL select ANDed with the bit into the read
       value of axi_rdata[2], and takes the select from the read logic of
       CTRL bit 1, so no decode is built. Before the order was written the
       spares of each tap were counted against the clusters within 30 um,
       with the distance and setup budget of each new path. The order takes
       13 spares from clusters 6, 7 and 26.
     - the specification, *Uncorrected report mask (release 2.1)*, the
       order's plan report (uncorrected_mask_plan.rpt), sign-off's timing on
       the order's configuration (setup 42.1 ps at SS, hold 11.5 ps at FF),
       and ``make -f checks.mk order_paths`` (through the order's spares
       74.2 ps of setup at SS and 54.1 ps of hold at FF, the read tap's
       least setup 831.3 ps)
   * - 46
     - Release 2.0's own checks reject or miss the order. check_floorplan
       wants every spare input on its tie, check_clocks leaves out every
       spare flop, so the new flop's insertion and crossing skew go
       unmeasured, and the specification's metal-only order keeps the logic
       and the clock tree. The new sink also loads a clk_div2 leaf whose
       sinks may hold release 2.0's least hold slack, 11.5 ps at FF against
       the 10 ps goal, and no buffer may be added.
     - medium
     - check_floorplan holds the spares used to the list that the order's
       script writes and every other spare to its tie, and check_clocks
       leaves out only the spare flops still tied. The order's [frozen]
       table leaves out the logic and exempts the new sink from the clock
       tree, each with its reason. The leaf is chosen among those within
       10 um of the flop by its sinks' least hold slack at FF (18.5 ps in
       the order's session, against 17.5 and 16.6 ps on the other two).
     - check_floorplan on the order's layout (the 13 spares used on their
       listed nets, the other 707 on their ties), check_clocks (spare_7_flop
       counted, 896 clk_div2 sinks, skew 20.0 ps, crossing skew 50.2 ps at
       SS and 30.8 ps at FF over 852 crossing registers), the frozen check
       in sign-off's logic checks (12 of 12 with the one clock-tree
       exception), and hold in sign-off's timing (11.5 ps at FF in func,
       13.2 ps in shift, 24.6 ps at TT)
   * - 47
     - The new flop is on no chain, so its output is unknown in scan
       capture, and so are the raise, priority and queue captures of the
       record logic wherever event_uncorrected is high, and read data bit 2
       when CTRL is read.
     - low
     - The bit's effect is forced to its reset value while scan_mode is
       high, by a spare NOR2 of the flop's QN and scan_mode that feeds both
       the read and the record logic. The chains stay release 2.0's eight
       with 10,530 flops.
     - ``test=registers`` of the order's testbench (bit 2 reads 0 while
       scan_mode is high, and a planted fault that removes the forcing is
       caught), equivalence of the order's netlist with the patched RTL,
       which holds the forcing, check_scan on the order's layout (10,530
       flops in eight chains), and check_xprop (the bit known and 0 from
       R+8 to the end of the run)
   * - 48
     - The plan promised a test for the reset value of status_link_fatal,
       which the specification shows is seen at no pin.
     - low
     - No test is promised. It stays an open survivor unless a test at the
       pins is found.
     - the mutant run of the order's testbench on the patched RTL (28 of 30,
       control mutants 19 of 20), in which mutant 5, the reset value of
       STATUS.link_fatal, survives and stays in tb/pending
   * - 49
     - The frozen check counts as rerouted every net whose wires differ on
       any layer, supply nets too. VDD and VSS gain M8 straps and V7 and V8
       cuts, so a correct grid order reads two rerouted nets, and a goal of
       none fails it.
     - high
     - The grid order's goal is at most two nets rerouted, VDD and VSS, with
       that reason written. Signal nets stay held by the frozen layers.
     - the frozen check and goals of payload_grid's sign-off (nets_rerouted
       2, cells added, removed, moved and resized 0)
   * - 50
     - The frozen check counts a via on the layers below and above its cut.
       With M7 and M9 frozen, every new V7 array shows new VDD or VSS metal
       on M7 and every V8 array new metal on M9, and frozen fails a correct
       order.
     - high
     - The order's [frozen] table holds M1 to M6 and V1 to V6 for every net,
       and M7 and M9 for every net but VDD and VSS, with the reason written.
       The order's script stops unless the only new supply shapes on M7 and
       M9 are the metal of its own arrays inside existing straps.
     - the frozen check of payload_grid's sign-off, and the script's own
       check, seen to fail on a VDD strap drawn on M7 over the macro
       (fault_order_supply)
   * - 51
     - Sign-off's DRC counts the kit's M8 width and spacing rules and the V7
       and V8 enclosure rules as rules that stock blocks break, and does not
       judge them, and its windows need not cover the macro. A VDD strap
       0.5 um from the VSS strap at y 68.16 to 69.76 breaks M8 spacing and
       still passes, and so does a strap 0.16 um from one of its own net.
     - medium
     - The flow's own deck runs over the new shapes with 2 um around them,
       on release 2.1's GDS and the order's, with every M8, V7 and V8 rule
       judged. The new straps keep at least 1.2 um from every existing M8
       strap of either net and 1.0 um from each other, and the order's
       script stops on a smaller gap.
     - ``make -f checks.mk grid_drc`` (the counts by rule are in the
       specification's *Supply grid over the payload macro (release 2.2)*)
       and the spacing checks of eco/payload_grid/straps.tcl
   * - 52
     - The chip's grid joins the slice on M8 as well as M9, on the slice's
       pitch and offset. A chip VSS strap 2.0 um wide centred on the slice's
       strap at y 68.96 reaches 69.96, and a new VDD strap 1.0 um from the
       slice's own strap would start 0.8 um from it, under the kit's 1.0 um.
     - medium
     - New straps keep at least 1.2 um from the edges of existing straps.
       Their boxes are M8 keep-outs for the chip's wires in the integration
       notes, and release 2.2 replaces release 2.1 for a chip that keeps its
       M8 wires out of them.
     - the integration notes' release 2.2 section, and the diff of release
       2.2's LEF against release 2.1's, which differ only by the three new
       M8 pin shapes
   * - 53
     - Release 2.1's configuration holds the LEF in views/ to the LEF built from
       its layout. Once views/ holds release 2.2's LEF with the new M8
       shapes, release 2.1's rebuilt check fails, and make signoff cannot
       pass on every configuration.
     - low
     - Release 2.1's views move to views/release_2.1, and its configuration
       holds them there, as release 2.0's are held in views/release_2.0.
     - the rebuilt check of each configuration in make signoff (10 of 10 on
       each in sign-off runs 14 and 15)
   * - 54
     - The fault spans two clk_div2 edges, and a flag set only when a write
       meets inject_used high mends one. inject_used loads only at clk_core
       edges between clk_div2 edges, so a take at clk_div2 edge E0 shows at
       E0+1. A write with bit 0 set at E0 sees no use, keeps the arm, and
       loses it at E0+1 when the use clears it. This is why the sweep fails
       at four offsets.
     - critical
     - The flag is set by every ERR_INJECT write taken with bit 0 set and
       byte 0 strobed, held while the block sees inject_used high, and at
       the first clk_div2 edge with inject_used low it raises the arm and
       clears. A use that first shows two or more edges after the write was
       of the new arm, and the flag is already clear, so nothing is injected
       twice. Reads of ERR_INJECT bit 0 and STATUS bit 14 OR the flag. The
       sweep puts the using D3 in both clk_core cycles of a clk_div2 period.
     - the collision sweep of the order's errors run in both phases, 96
       rounds kept on release 2.3 and the four colliding rounds broken on
       release 2.2 (inject_sweep, inject_sweep_before)
   * - 55
     - The promised meaning contradicts release 2.2's, which the plan keeps.
       At sweep offsets 0 to 23 the second write replaces the untaken first
       arm, so bit 10 is never injected, which is correct, and a check that
       every OKAY write with bit 0 set is injected once fires there and
       before every disarming write. The first directory write by a lookup
       that starts once the arm reached the core is also wrong, since the
       take is decided at D3 and a lookup already in I1 to D2 takes it.
     - high
     - One arm; a later write replaces an untaken arm; the arm goes to the
       first own-write D3 in a clk_core cycle in which the core sees it. The
       check is per arm: fields of the last write taken before the
       injection, never injected twice, never lost unless a later ERR_INJECT
       write or a reset is taken before its use. The interface's *Registers*
       section states it.
     - the reference model's injection rule, checked at the pins in every
       test of the order's bench, and the sweep's rounds in which the
       second write replaces the first arm
   * - 56
     - Stacking drops release 2.1's RTL change. make applies only the
       order's own patches to a copy of release 2.0's RTL. uncorrected_mask's
       patch changes the same lines of the register block, so a patch made
       against release 2.2's RTL does not apply, and one made against release
       2.0's loses CTRL bit 2, whose spares are in the layout, so equivalence
       fails and the order's bench loses release 2.1's tests.
     - high
     - The order's patches are made against the copy that uncorrected_mask's
       patches give, and make applies every order's patches along the chain
       in turn in make eco, CI's patched copy and make signoff.
     - sign-off's equivalence of the order's routed netlist with the chain's
       patched RTL, and the order's bench of 16 items in CI and make signoff
   * - 57
     - The own checks reject a stacked order or lose a check. They take one
       list of used spares, so check_floorplan reports release 2.1's thirteen
       spares as untied and the clock check reports spare_7_flop as off its
       tie, and taking release 2.1's list instead drops the four-state run
       of the new flop.
     - medium
     - The own checks of a stacked order take the union of the used spares
       along its chain, and the four-state run goes on the order's patched
       RTL with the flag, its forced copy and the armed term watched.
     - order_checks on the order's layout and check_xprop on the patched
       RTL, seen to fail on either order's list alone (fault_order_union),
       on the order's start (fault_order_clocks) and on the flag reset to 1
       (fault_order_xprop)
   * - 58
     - Sign-off's draw of 30 mutants over about 4,800 lines of RTL will
       seldom land in the dozen new lines (release 2.1's draw put none in
       its new logic), so the order's mutants show nothing about the fix.
     - low
     - Faults are planted in the new logic (set term, hold term, raise term
       without inject_used, each read OR, scan forcing), and each is shown
       caught by the sweep.
     - inject_handshake_faults, six of six caught, with the table in the
       specification
   * - 59
     - The bench cannot pass at 1.111 ns on any RTL. inject_handshake's test
       patch waits six clk_core edges after a scan_clk fall and raises
       scan_mode at the second scan_clk fall after that, which must come 2
       or 3 edges after the second ERR_INJECT write. scan_clk stays at 10 ns,
       so two of its periods are 16 clk_core periods at 1.25 ns but 18 at
       1.111 ns, and on release 2.3's RTL test=errors fails with "D3 at +6
       and the second write at +7, scan_mode due at +12, so the flag may not
       be set"; the other eleven tests pass.
     - critical
     - The scan step alone changes: its wait is two scan_clk periods in
       clk_core edges less 10 (6 at 1.25 ns, 8 at 1.111 ns). No other line
       changes and no check is removed or widened. The patch stays out of
       the lock for this release.
     - scan_step_periods: test=errors at 1.25 and 1.111 ns, scan_mode 2 or 3
       edges after the write, and the planted scan fault caught at both
       periods; release 3.0's bench and gate-level simulation at 1.111 ns
   * - 60
     - Moving macros can take the payload macro out from under release 2.2's
       M8 straps, which stay as supply pins of the abstract (VDD 64.00 to
       65.60 and 70.96 to 72.56 um, VSS 76.00 to 77.60 um, over a macro at y
       62.256 to 79.056 um). A shift of the upper row by more than 6.5 um down
       or 8.7 um up leaves VDD with one whole strap: 1.57% at 800 MHz, about
       1.77% with the power scaled to 900 MHz, over the 1.5% design target.
     - medium
     - The payload macro keeps release 2.3's box and orientation; the grid
       script draws the three straps at release 2.2's places.
     - the [frozen] pins of sf_slice_900 against release 2.3's die and pins,
       check_floorplan, and sign-off's static drop of release 3.0
   * - 61
     - Starting utilization has 121 um2 of room. The floorplan check holds
       it to 54% plus or minus 0.5%, release 2.3 starts at 54.02% of the
       frozen 25,311.3 um2 core (13,673 um2), so a synthesis at 1.111 ns or
       duplication for fanout that grows the netlist by more than 1.5% of its
       cells misses the requirements' 54%.
     - medium
     - The netlist at the floorplan stays at most 13,794 um2 (54.5%). RTL
       changes share the 121 um2, and sizing, threshold swap and repair after
       placement take the rest of the area allowance.
     - check_floorplan on release 3.0's placed design; the cell classes of
       release 3.0 against release 2.3's
   * - 62
     - The ceilings did not follow their own derivations: 9,180 um2 plus 5%
       is 9,639, not 9,650, and 13.009 mW scaled by 900/800 is 14.64 mW, to
       which the 619 um2 of the area allowance add about 0.52 mW, more than
       the 0.4 mW allowed, before any SLVT leakage.
     - low
     - At most 9,639 um2 of cells, and at most 15.3 mW outside the macros
       (14.64 mW, 0.52 mW for the area allowance and 0.15 mW for SLVT
       leakage).
     - the goals of sf_slice_900
   * - 63
     - The lock gains sf_slice_900.limits.toml, which commit 6a9073b does not
       hold, so a sign-off of releases 2.0 to 2.3 rebuilt from that commit
       beside the present lock fails its lock check.
     - low
     - The README states that releases up to 2.3 build from commit 6a9073b,
       were signed off in run 18 against the lock of that time, and that a
       sign-off beside the present lock fails the lock check on that one file
       and on nothing else.
     - the README; a lock check of commit 6a9073b beside the present lock
   * - 64
     - The derivative was first planned for remote agents on other packages
       behind longer links, which lengthen the grant round trip with the
       snoop round trip. At S = 56 and G = 46 an all-update request holds its
       entry for 111 cycles and the stream needs 59.5 entries, so 48 entries
       give about 396 updates per 1,000 cycles, and the no-update stream
       (T = 53) needs 59 and gives about 792 lookups per 1,000. A long-trip
       run with G at most 6 would pass both goals while that chip misses
       both throughput requirements.
     - critical
     - The derivative's chip keeps release 3.0's links and home agent, so G
       stays at up to 6 and only S grows, by the larger agents' snoop
       service. The specification gives the region that 48 entries carry
       (all-update S + G up to 79, no-update G up to 35) and states that a
       chip whose grant round trip grows with a longer link is outside every
       size from 24 to 48.
     - the tracker-size derivation in the specification's *Deep tracker
       derivative (release 4.0)*; the long-trip phase of test=workload at 48
       entries and at 24 entries
   * - 65
     - The interface promises done entries in age order, so that no entry
       waits behind later ones, but the completion unit picks the
       lowest-numbered done entry. Once ha_cpl_ready has been low for a
       cycle, a no-update stream that makes a lower-numbered entry done in
       every cycle keeps entry 40 waiting until the stream pauses, about
       2,000 cycles in the workload at 48 entries. Every release up to 3.0
       has the fault.
     - medium
     - Release 4.0 picks done entries in age order at both sizes. A check
       at the completion port fails when a completion leaves while an older
       request's entry has been done for longer than the pick's pipeline.
       Releases 1.0 to 3.0 list the fault, and the integration notes give it
       as an erratum with what a home agent can do.
     - the completion-order check at the completion port in every test at
       24 and 48 entries, and its failure on release 3.0's RTL (``make -f
       checks.mk completion_order_release``)
   * - 66
     - Two whole M8 straps of each net cannot lie over the 28 um payload
       macro. The straps are 1.6 um wide, 21.6 um apart within a net and
       10.8 um between nets, so two whole VDD straps need the macro's lower
       edge within s - 4.8 to s of a VDD strap's lower edge s, and two whole
       VSS straps within s + 6.0 to s + 10.8, which never overlap. The grid
       script also draws release 2.2's payload straps at fixed heights of the
       old die.
     - medium
     - The directory macro rows sit at heights where each 42 um macro gets
       two whole straps of each net. The payload macro gets added M8 straps
       by release 2.2's rules, placed from its box by query, and their boxes
       are M8 keep-outs in the integration notes.
     - sign-off's static drop of release 4.0, at most 1.5% per rail at every
       macro; the M8 keep-outs in the integration notes' *Release 4.0*
   * - 67
     - make signoff's own checks include equiv_release, which proves rtl/
       equal to release 2.3's RTL register by register. At 48 entries rtl/
       has about 3,500 more registers, and with the completion fix it
       differs at 24 entries too, so the proof fails and make signoff with
       it. The README's statement that a sign-off of releases 2.0 to 2.3
       beside the lock fails on one file becomes false, since two files are
       then missing.
     - low
     - The proof belongs to commit e1bf78b and leaves the head's make
       signoff. The README states, per older commit, which locked files its
       lock check misses: sf_slice_48.limits.toml for e1bf78b (release 3.0),
       and that file and sf_slice_900.limits.toml for 6a9073b (releases 2.0
       to 2.3).
     - make signoff from a clean clone of the head; the lock check of
       e1bf78b and of 6a9073b beside the present lock
   * - 68
     - The stitch rule keeps each chain in one domain, gives each domain a
       chain and shares the rest by flop count, so all of the about 3,500
       new registers go to clk_core. clk_div2 (897 flops) and clk_div4 (269)
       keep one chain each, and the six clk_core chains carry about 2,145
       flops each, not the 1,740 of an even share over eight chains.
     - low
     - The specification states the lengths that the rule gives, and the
       scan check uses them.
     - check_scan on release 4.0's layout, with the chain lengths in the
       specification's *Deep tracker derivative (release 4.0)* (2,337 or
       2,338 flops in each clk_core chain once the age matrix is in,
       sign-off run 20)
   * - 69
     - A port unit counts a returned credit only while the count after the
       same edge's snoop is below the lane's CREDIT_LIMIT field. Once the
       limit is lowered under the credits that a lane holds, every credit
       that the link partner returns for a snoop is dropped as an overflow
       and lost until a reset of the port side. With limit 0 on port 2 and
       20 snoops waiting, 16 leave on the held credits, all 16 returned
       credits are dropped, and 4 requests never complete after the limit is
       raised again. Every release up to the first pass of 4.0 has the fault.
     - high
     - Each lane also counts its snoops in flight. A returned credit pays
       back a snoop in flight whatever the limit, and a credit with no snoop
       in flight is a grant (row 71). The limit bounds the snoops that the
       lane counts in flight, so a lowered limit holds snoops back
       (*sf_slice interface*, *Credits*). The integration notes list the
       fault as an erratum of releases 1.0 to 3.0.
     - test=credits (limit 8 to 2 to 8, limit 0 for 600 cycles with 20
       snoops waiting, and the lane credit check after each);
       credit_limit_release
   * - 70
     - The core's record picker takes the lowest raised source first, and
       POISON_CLEARED and INIT_DONE had sources ahead of LOST_RESPONSE and
       PROTOCOL. A stray acknowledgement sampled at R+256, or a lost
       response or stray acknowledgement raised in the cycle in which a
       poison clear finishes, loses its record to the event record, against
       the order of *sf_slice interface*, *RAS records*. Every release up to
       the first pass of 4.0 has the fault.
     - low
     - The sources follow the specified order, with a credit overflow ahead
       of a stray acknowledgement within PROTOCOL, which the interface now
       states. The integration notes list the fault as an erratum of
       releases 1.0 to 3.0.
     - test=reset_core (acknowledgement at R+254 to R+257), test=registers
       (poison clear against a stray response and a stray acknowledgement);
       record_order_release
   * - 71
     - A port unit held a grant, a credit that comes with no snoop counted in
       flight, to the present CREDIT_LIMIT field. Initial grants that come
       while the limit is lowered are dropped as overflows, and with limit 0
       on both lanes of a port during its grants, every snoop to that port
       waits for ever. An initial grant that comes while a snoop is in flight
       is taken as its payback, so the snoop's own payback later comes as a
       grant and is dropped under a lowered limit. The lane stays short of
       each dropped credit until a reset of the port side.
     - high
     - A grant is held to the highest limit in force since the port side left
       reset, at least 8, so a partner that gives no more credits than that
       loses none and one that gives more is still reported (*sf_slice
       interface*, *Credits*).
     - test=reset_all (port 3's initial grants under limit 0 from R+60 and
       from R+8, and an initial grant counted at the edge of a snoop, each
       with the lane credit check); credit_grant_release
