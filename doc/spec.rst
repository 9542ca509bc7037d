======================
sf_slice specification
======================

Design
======

sf_slice is one slice of the snoop filter of a CCIX home agent in a multi-chip
coherent accelerator. The home agent interleaves the physical address space
over 32 slices on PA[10:6], so every slice sees the requests for one
thirty-second of the lines. The slices are identical. The block is hardened
once in ASAP7 as one flat level and placed 32 times, and it is timed for
sign-off at the slow corner (SS, 0.63 V, 100 C): at 800 MHz up to release 2.3,
and at 900 MHz in release 3.0, the speed grade 900 (*Speed grade 900 (release
3.0)*), which takes release 2.3's slot on chips that run clk_core at 900 MHz.
Release 4.0 holds 48 tracker entries at 800 MHz for a chip with longer snoop
round trips (*Deep tracker derivative (release 4.0)*).

The slice tracks which remote caching agents may hold each line. Sixteen agents
sit behind four CCIX ports, four on each port (agent a is on port a[3:2] with
local index a[1:0]). For each request from the home agent the slice looks the
line up in its directory, decides the new state of the line, snoops the agents
whose copies the request affects, collects their responses and returns a
completion that carries the grant. The home agent acknowledges each completion
once the requester has acknowledged its grant, and only then is the request's
tracker entry freed.

The directory has 8 ways of 256 sets, one way per 256x64 SRAM macro. An entry
holds a 38-bit tag, a 2-bit state (invalid, shared or unique) and a 16-bit
presence vector, 56 bits under a (64,56) SEC-DED code. When a line must be
allocated in a set with no free way, the slice evicts a victim and
back-invalidates its sharers. The victim keeps a tracker entry of its own until
every back-invalidation has been answered.

Software reaches control, status, error injection and event counters through
32-bit AXI4-Lite registers. Corrected and uncorrected directory errors,
protocol errors and events are sent as 32-bit records on a separate RAS bus.
What is seen at every port and register is given in *sf_slice interface*.

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 12 22 10 56

   * - Clock
     - Source
     - Period
     - Clocks
   * - clk_core
     - pin clk_core
     - 1.25 ns (1.111 ns in release 3.0)
     - intake, tracker, directory pipeline, snoop build, completion, event
       counters, dividers
   * - clk_div2
     - divider on clk_core
     - 2.5 ns (2.222 ns)
     - four port units, AXI4-Lite registers
   * - clk_div4
     - divider on clk_core
     - 5.0 ns (4.444 ns)
     - RAS unit
   * - scan_clk
     - pin scan_clk
     - 10 ns
     - every register, in shift mode only

All clocks are synchronous, with rising edges aligned, and the slice has no
asynchronous crossing. A root multiplexer at the clk_core pin selects scan_clk
in shift mode. A trunk carries the selected clock to the centre of the core,
where the dividers sit. clk_div2 comes from a toggle flop and clk_div4 from a
two-flop Johnson counter. Each divided clock passes a bypass multiplexer, which
selects the undivided clock in shift mode, and a buffer. The generated clocks
are defined on the outputs of these buffers, since a clock defined on a divider
flop's own output stops the tree builder. Clock multiplexers, clock buffers and
divider flops are LVT kit cells behind wrappers and are never resized or merged
by synthesis.

The outputs div2_phase and div4_phase are clk_core registers. Each is high in
the clk_core cycle that ends on a rising edge of its divided clock, so that a
neighbour on clk_core knows the phase. Both are low while the clk_core logic is
in reset. Inside the slice the same registers are named div2_last and
div4_last.

Every crossing between clk_core and a divided clock is a synchronous timed path
of one clk_core period, launched at one clk_core edge and captured at the next
edge of the other clock.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - From
     - To
     - Signals
   * - clk_core
     - clk_div2
     - snoop offers, register read data, status, injection and poison-clear
       handshakes
   * - clk_div2
     - clk_core
     - credit available, responses, credit overflow, register read address,
       controls, injection and poison-clear requests
   * - clk_core
     - clk_div4
     - RAS record at the head of the core queue
   * - clk_div4
     - clk_core
     - RAS queue room
   * - clk_core
     - both
     - reset holds of the divided domains, output holds at their ports

Every clk_core register that a divided domain reads changes only at clk_core
edges that are not rising edges of that divided clock, and it drives the
divided domain with no logic from other clk_core registers. Each such output of
sf_core has an assertion there. The rule is needed because a flop-divided clock
rises one delta after clk_core in zero-delay simulation, so a divided register
would otherwise take the value that the clk_core register received at the same
edge, where silicon takes the old value. With the rule, simulation and silicon
agree. It sets the timing of every transfer into a divided domain:

- Snoop offers load only at the end of the first clk_core cycle of a clk_div2
  cycle (div2_last low). An offer present in a cycle with div2_last high
  leaves at that cycle's clk_div2 edge and is counted as sent.
- Register read data is registered in the core at the same edges, so the value
  that the clk_div2 edge loads into axi_rdata is one clk_core cycle older than
  that edge.
- The injection and poison-clear flags and the status bits follow the same
  rule.
- The RAS record offer reloads only at clk_core edges that are not clk_div4
  edges. The head of the core queue is popped only at a clk_div4 edge at which
  it is offered, the RAS unit has room and the clk_div4 domain is out of reset.
- The reset holds of the divided domains, in the clock and reset unit, change
  in the same way (see *Resets*).

In the other direction the core takes responses and credit overflows in the
first clk_core cycle after a clk_div2 edge (div2_last low), while the port
unit still holds them, and never while the clk_div2 domain is in reset. The
constraints contain no false path, and their only multicycle paths are those
of the output holds (see *Resets*). Any further one is allowed only where its
launching register is enabled by div2_last or div4_last, and it must have an
assertion that the testbench runs and a written reason in the constraints.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Mode
     - Clocks
     - Settings
   * - func
     - clk_core, clk_div2, clk_div4
     - scan_mode and scan_en are 0 by case analysis
   * - shift
     - scan_clk
     - scan_mode and scan_en are 1, every tree carries scan_clk through the
       root and bypass multiplexers

The SRAM wrappers hold chip enable and write enable low while scan_mode is
high, because shifting flops drive those enables in shift mode.

Clock gating
------------

Release 1.1 gates the clocks of register banks that are idle in most cycles.
Function, ports, pins, latencies, throughput and the outline are those of
release 1.0. On the workload at TT, release 1.0 spent 17.4 mW outside the
macros, 9.95 mW of it in registers and 3.9 mW in the clock tree, and 7,378 of
its 10,533 registers loaded under an enable through a recirculating
multiplexer. A gated bank loads at every edge of its gated clock, so its
registers lose that multiplexer.

Every gate is the kit's integrated clock gate (LVT), instantiated in the
wrapper sf_clock_gate, so that RTL, gate-level and four-state simulation see
the same latch. The RTL names the smallest size (ICGx1), and the clock tree
stage sizes each gate for its registers. Its test enable is scan_en, so every
register is clocked in shift mode. A gate serves one bank and one enable, and
each enable is a register or a short decode of registered fields.

The duty is the share of a domain's edges at which a gate's enable is high,
averaged over the bank's gates, in the workload run (``make -f checks.mk duty``, which
counts the enables of the testbench's workload run in the simulator).

.. list-table::
   :header-rows: 1
   :widths: 20 9 10 7 40 14

   * - Bank
     - Clock
     - Registers
     - Gates
     - Enable
     - Duty
   * - PLRU state
     - clk_core
     - 1,792
     - 256
     - core reset, or the S1 lookup of that set
     - 0.25%
   * - poison flags
     - clk_core
     - 256
     - 32
     - core reset, or a poison or poison clear at S1 in that group of eight
       sets
     - 0.00%
   * - tracker allocation fields (line, tag, agent, opcode)
     - clk_core
     - 1,488
     - 24
     - free entry that is the allocation target while a request waits at the
       head of the skid buffer, or the victim entry that S1 takes
     - 3.8%
   * - tracker result fields (way, snoop opcode, status, grant)
     - clk_core
     - 216
     - 24
     - the S1 result of the entry's lookup, or the victim allocation
     - 2.6%
   * - port slot queues (entry and mask)
     - clk_core
     - 960
     - 24
     - groups of four slots: a queue count of at least the group's first
       slot, and for the first group a non-empty queue or an S1 result with
       snoops for the port
     - 0.75%
   * - port head holds
     - clk_core
     - 268
     - 4
     - div2_last high and a valid queue head
     - 0.00%

The gated banks hold 4,980 registers under 364 gates in the RTL, from 7
registers a gate (PLRU state) to 67 (port head holds). The result fields of an entry that a link failure overtakes are not loaded
again, because a completion built after the failure carries LINK_ERROR and no
grant whatever they hold. The poison flags and the
port slot queues keep a hold term of their own, because the group's enable
covers several sets or slots, and a slot's own load depends on the port's
pick, which is the worst setup path of release 1.0 (port 0, slot_mask to
slot_entry, 48 ps). Their gate therefore decodes only the registered queue
count. The other banks load exactly when their gate opens.

The banks of the divided clocks stay ungated. A first clock tree with the CCIX
snoop data (640 registers on clk_div2, 4.6% duty) and the RAS queue (256 on
clk_div4) behind gates put clk_div2 at 360 to 385 ps at SS, 40 ps behind
clk_core, because these banks are most of their domains and the tree builder
slowed the whole divided tree to the gated branches, and the crossing skew
between clk_core and clk_div2 reached 90 ps against the limit of 80 ps. Their
registers run at a half and a quarter of clk_core's rate, so together they
would save about 0.35 mW.

Registers that load in most cycles stay ungated. The snoop offers and the
directory read data load at every edge that can carry them, the pending
masks and the lookup mirror at every edge, and the completion queue was busy in
75% of the workload's cycles. The core's record queue, 128 registers, is
left out because its push comes from the event sources in the same cycle.

The gate's clock pin arrives earlier than its registers by the gated subtree
(the gate and any buffers below it, about 65 ps). Its enable must settle
before the gate's clock rises, so the enable's budget at SS is the period less
that difference, the gate's setup of about 41 ps and the capture clock's
uncertainty, with 5% derate on the path and the skew between the launching
register and the gate to come off it:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Gates
     - Launch to gate
     - Uncertainty
     - Enable budget at SS
   * - clk_core banks
     - clk_core to clk_core
     - 40 ps
     - about 1,050 ps

The enables above take a few gates after their registers, so these budgets
leave several hundred picoseconds. At FF the enable must hold past the gate's
clock edge. Within clk_core the gate's clock precedes the launching register's
by the subtree, so hold has that difference and a clock-to-output in hand,
against a hold requirement of the gate below zero. No gate is on a divided clock, so no gate's
enable crosses between clocks.

Every enable is known from its domain's reset: the PLRU and poison enables
contain core reset, the tracker enables need a free or looking-up entry
state, which reset sets, and the slot groups and head holds decode the queue
count and the head's valid bit, which reset clears. No gated clock is unknown in four-state
simulation from edge R.

Each gate's registers lie where the logic that reads them lies, and the larger
banks spread over most of the core's width (an entry's line field from 13 to
164 um). One gate for such a bank would need a tree of its own far behind the
free registers. The clock tree stage therefore splits each gate's registers in
halves across the longer side until a group spans at most 25 um, and gives
each group a copy of the gate with the same enable, placed at the group's
centre. The copies serve one bank and one enable between them. Each gate is
then sized for its group from the kit's LVT gates (ICGx1 up to 6 registers,
ICGx2 up to 12, ICGx3 up to 16), and a gate whose registers see an edge slower
than 55 ps at SS takes the next size, up to ICGx5. The tree builder balances
each gated branch, with the delay behind its gate, against the free branches,
so the tree is built once the gates have their final sizes. The sizes for slew
need the edges that a tree gives the gates, so the stage builds a first tree,
sizes the gates for the slew at their registers, and builds the tree again
on those sizes. On the release 2.0 outline a single tree, built before the
slew sizing, had hung the gates of 16 nets a buffer level too high, and
their registers came 25 to 35 ps before the mean (51.5 ps of clk_core
spread at the tree). Release 2.0 aims at 40 ps of clk_core skew at SS in
check_clocks, half the limit. The trees stay within the caps (350 ps on clk_core, 420 ps on the divided
clocks) and the skew and crossing skew limits (80 ps) of *Clock tree*, and
check_clocks reports them with the gated registers among the rest.

.. figure:: images/sf_slice_gates.jpg
   :width: 480
   :alt: clock gates of sf_slice among their registers

   The 835 clock gates (red) among the registers (grey) of sign-off run 10
   (commit dc6373c), by ``make final``. The PLRU gates fill the register
   block west of the directory macros, the slot queue gates and the
   tracker's result gates lie east of them, and the copies of the allocation
   and head hold gates spread along the north side with their fields.

From the duties and run 6's register power (0.94 uW for a clk_core
register), the gated banks save about 4.6 mW, the nets below the gates about
1.2 mW of the tree's 3.9 mW, and the gates cost about 0.6 mW, so about 12.0 mW
are expected outside the macros. The multiplexers removed are about 3,760
cells or 450 um2. Synthesis gave 490 um2 less than release 1.0 with every bank
gated, the divided ones included.

Sign-off run 8 measured 12.99 mW outside the macros and 9,090.7 um2 of
cells. The registers drew 5.61 mW, against 9.95 mW in release 1.0, close to
the estimate, but the clock tree kept 3.78 mW of its 3.91 mW, because the 750
gate cells that the copies and their sizes need for the clock limits
(*Clock tree*) toggle with the tree above them. The copies also take 208 um2.
Both targets of release 1.1 (12.2 mW and 8,970 um2) are therefore missed and
listed as open.

Release 1.1 kept the frozen outline, so its starting utilization fell with
the area, to 52.37%. Release 2.0 derives the outline again for the gated
netlist (*Floorplan*, *Derivative outline (release 2.0)*).

Resets
======

The three reset inputs are active low, synchronous to clk_core, and driven by
the chip's reset controller. Each is registered once on entry. Every register
of the slice has a synchronous reset or none, since no scan flop of the kit has
an asynchronous reset. In this section edge S is the first clk_core edge at
which a reset pin is sampled low and edge R the first at which it is sampled
high again.

.. list-table::
   :header-rows: 1
   :widths: 14 44 14 28

   * - Reset
     - Clears
     - Minimum
     - Domain cleared by
   * - rst_core_n
     - the whole block, all three domains
     - 9 cycles
     - S+1 (clk_core), S+5 (clk_div2), S+9 (clk_div4)
   * - rst_div2_n
     - port units and AXI4-Lite registers
     - 5 cycles
     - S+5
   * - rst_div4_n
     - RAS unit
     - 9 cycles
     - S+9

The dividers run through every reset, so the divided domains are clocked while
they are reset. A divided domain is reset through a hold register on clk_core,
which changes only at clk_core edges that are not edges of its own divided
clock, and a reset register on the divided clock, which the domain's registers
sample at its next edge. The hold is set at edge S+1, or at S+2 when S+1 is an
edge of the divided clock. The reset register follows at the next divided edge,
and the domain is cleared at the one after. For clk_div2 that is at most S+5
and for clk_div4 at most S+9. Each minimum length is the time to clear the
slowest domain that the reset covers, so every register is in its reset state
by edge R and no stale valid or ready output is seen at a divided edge after
the release. The clk_core logic is cleared at S+1, and its pipelines and
handshakes need no more than that one edge.

After rst_core_n the clk_core logic runs from edge R+1. The dividers are loaded
at R+1 so that R+2 is a rising edge of both clk_div2 and clk_div4, and
div2_phase and div4_phase are both high in the cycle that ends at R+2. The load
can shorten one clk_div4 period to two clk_core cycles, but only while the
divided domains are held in reset, so no functional path sees it. The divided
resets are held for two of their own cycles after the load. The clk_div2 domain
runs from R+8 and the clk_div4 domain from R+14, the fourth rising edge of each
clock after R+1. After rst_div2_n or rst_div4_n alone the dividers are not
reloaded, and the domain runs from the second rising edge of its clock after
R+1.

After rst_core_n the directory pipeline writes the zero codeword into all 256
sets of the eight macros in parallel, one set per cycle at edges R+1 to R+256.
The zero codeword decodes as an invalid entry with no presence bit.
ha_req_ready stays low until the sweep ends and rises at edge R+257.

rst_core_n makes the directory forget every remote copy, so the home agent, the
CCIX port controllers and their remote caches must be reset with it. A
port-side reset alone (rst_div2_n while rst_core_n is not asserted) is fatal to
coherence, because snoops in flight are lost after the directory has recorded
their outcome. The slice then completes every waiting request with an error
status, sends one fatal RAS record and keeps intake closed until rst_core_n.
rst_div4_n alone only loses RAS records, which are dropped and counted, since
the core never waits on the RAS unit. What each reset does at the pins is given
in *sf_slice interface*, section *Resets*.

The divider flops have no reset, so in four-state simulation from an
all-unknown start they hold no defined value until the phase load at R+1, and
the divided domains are not clocked during a power-up reset. Their registers
stay unknown until the first edges of their clocks after the load. Output holds
keep this from the pins. Each control output of a divided domain leaves the
slice through an AND gate with a hold enable, which is a clk_core register.

.. list-table::
   :header-rows: 1
   :widths: 22 46 32

   * - Enable
     - Outputs held
     - Rises after rst_core_n at
   * - div2_outputs_enable
     - ccix<n>_snp<l>_valid, axi_awready, axi_wready, axi_bvalid,
       axi_arready, axi_rvalid
     - R+8
   * - div4_outputs_enable
     - ras_valid
     - R+14

rst_core_n clears both enables at S+1, so they are known from the first
cycle of reset and hold the outputs low from S+1, ahead of the clearing. Each
enable rises at the edge at which its domain runs, which is a rising edge of
its divided clock after the domain has been cleared. The gated outputs still
have their reset values at that edge, so the opening itself changes no pin.
rst_div2_n and rst_div4_n alone leave the enables set, because the dividers
keep running and clear the domains in time. In silicon and in two-state
simulation the holds change nothing that the pins show after the clearing.

Outside rst_core_n an enable changes only at rising edges of its own divided
clock, which is the reverse of the rule for registers that the divided
domains read. The neighbour takes the pin at its next divided edge, one
clk_div2 or clk_div4 period after the launch, and the path is timed that way.
The functional constraints carry a multicycle path from each enable to its
gated ports, of 2 clk_core cycles for setup to the clk_div2 ports and 4 to
ras_valid, with the hold check kept at the launch edge. The exceptions rest on
four assertions in the RTL.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Assertion
     - Rule
   * - div2_outputs_enable_steady, div4_outputs_enable_steady
     - the enable does not change at a clk_core edge that is not a rising
       edge of its divided clock, outside rst_core_n
   * - div2_outputs_open_low, div4_outputs_open_low
     - every output that the enable holds is low in the cycle before the
       enable rises

At S+1 the enables fall at an edge that need not be a divided edge, and the
multicycle path does not cover that change. The neighbours must be in reset
from edge S, so none of them takes it.

The divided trees could instead be clocked from clk_core during rst_core_n
through the bypass multiplexers, with a glitch-free switch at the phase load.
That puts a switching cell into both divided trees, whose insertion delay
already leaves the crossings little room under the cap, and so spends
crossing skew. The select would change in functional mode, so each divided
tree would carry two clocks, and the constraints would need the reset-time
clock, timed at 800 MHz through logic built for 400 and 200 MHz, or an
exception that removes it. The output holds leave the clock trees, the
crossing skew and the mode constraints as they were, at the cost of fourteen
gates, two registers and two pairs of multicycle paths, each named by its
enable and its assertion.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Unit
     - Clock
     - Contents
   * - clock and reset
     - clk_core
     - root multiplexer, dividers, bypass multiplexers, reset entry
       registers, holds and sequencing, output hold enables, phase outputs
   * - intake
     - clk_core
     - two-entry skid buffer with registered ready, line conflict check,
       victim reserve, tracker allocation, replay arbitration
   * - tracker
     - clk_core
     - 24 entries (TRACKER_ENTRIES, 48 in release 4.0) of line address,
       way, pending-response mask, to-send mask, snoop type, snoops sent and
       state in flops, searched every cycle, and a payload row per entry in
       a two-port 32x46 SRAM (64x64 above 32 entries)
   * - directory pipeline
     - clk_core
     - eight 256x64 single-port SRAMs, one way each, SEC-DED check and
       correction, tag compare, 7-bit tree pseudo-LRU per set in flops,
       victim choice, write slot, three-deep same-set bypass, poison flags,
       reset sweep
   * - snoop build
     - clk_core
     - per-port pick of entries with snoops to send, in age order, and
       message assembly, back-invalidations included
   * - port unit (four)
     - clk_div2
     - two snoop lanes with credit and in-flight counts, two response lanes
   * - completion
     - clk_core
     - pick of done entries, payload read, completion register,
       acknowledgement handling
   * - core registers
     - clk_core
     - event counters, status, register read multiplexer, RAS record queue
       of four
   * - AXI4-Lite registers
     - clk_div2
     - control, credit limits, error injection, poison clear, status
   * - RAS unit
     - clk_div4
     - record queue of eight, RAS bus handshake

Every accepted request takes a tracker entry at intake, so everything in flight
is in the tracker and one address compare covers it. A request entry keeps its
line, its way and its payload row until the home agent acknowledges its
completion. No row is therefore reused before it is read, and no later request
can snoop the requester before its grant has arrived.

The conflict check compares the head of the skid buffer with every live entry,
including the entry allocated in the previous cycle and the victim that S1
takes in the same cycle, and leaving out a victim entry that its last response
retires in the same cycle. It decides accept or stall within one clk_core
cycle. Intake admits a new request only while the free entries at the start of
the cycle number at least L + 2, and a replay only while they number at least
L + 1. L counts the lookups in D1, D2 and D3 and a lookup in S1 that takes a
victim entry. Every lookup in flight can therefore take a victim entry at S1.

An eviction takes a second entry at S1 for the victim's line. The victim is the
lowest-numbered invalid way, or else the pseudo-LRU way, among the ways that
are not excluded. A way is excluded when a live entry of the same set holds it
or a lookup ahead has chosen it. When all eight are excluded, the request is
replayed. A request whose line is chosen as a victim at or after its own
conflict check is also replayed. Every eviction writes the directory at S1, so
its S1 cycle is a write slot in which no lookup issues, and no request can pass
the conflict check between the victim compare at D3 and the victim entry's
record in the tracker.

A replayed request keeps its entry, waits until an entry of its set retires,
and re-enters the lookup ahead of new requests. A victim entry that retires on
its last response wakes the replays of its set like any other retirement. A
replay is recorded as ready at once, without waiting, when an entry of its set
retired in any cycle from its D2 cycle to its S1 cycle. A window that opens at
D2 is enough. An earlier retirement of an entry that holds a way is already out
of the held ways that D2 reads, and the victim entry behind a victim replay
cannot retire within two cycles of its own S1. A ready
replay passes the same line conflict check as a new request, against every
live entry but its own. While it stalls on that check or on the reserve rule,
new requests wait behind it.

Snoops wait in the tracker as a to-send mask, not in a queue. Each port picks,
in age order, the entries that have snoops for its four agents, and the message
is built from the entry when a lane is loaded. No snoop queue can overflow, and
the pipeline never stalls on credits. A response is always accepted, since
every snoop has a pending bit in its entry.

The completion unit picks the oldest done entry, by the order in which the
entries were allocated, which is the order of acceptance. An age matrix holds
one bit in flops for each pair of entries (1,128 at 48 entries, 276 at 24), in
one row per entry behind a clock gate of its own. The allocation target is
written as the youngest entry in every cycle in which a request waits at
intake, accepted or not. The target is free, so none of its pairs is read
before its own allocation writes them again, and the matrix takes nothing from
the accept decision. An entry is picked when it is done and no entry that the
matrix places ahead of it is done, one AND-OR level over the done vector, which
is no deeper than the first-one search that it replaces. Releases up to 3.0
picked the lowest-numbered done entry, so that a stream which made a
lower-numbered entry done in every cycle held a higher-numbered one back until
the stream paused. With at most one entry done both picks agree.

Pipeline and latency
====================

Edges are counted from the clk_core edge at which a request is accepted
(ha_req_valid and ha_req_ready both high), which is edge 0. A stage that ends
at edge n has its results registered at that edge.

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - Stage
     - Ends at
     - Work
   * - I0
     - 0
     - request taken into the skid buffer
   * - I1
     - 1
     - conflict check, reserve rule, entry allocated, payload row written,
       directory address and enable driven
   * - D1
     - 2
     - eight macros read (218 ps clock to output in the typical view), raw
       codewords registered beside each macro
   * - D2
     - 3
     - syndrome and correction per way, tag compare, held ways of the set,
       pseudo-LRU state read
   * - D3
     - 4
     - merge of the writes of the three lookups ahead, outcome, new state
       and presence, snoop mask, victim, pseudo-LRU update, write request,
       and the first two snoop offers of each port when edge 5 is a clk_div2
       edge
   * - S1
     - 5
     - directory and pseudo-LRU written, result, to-send mask and victim
       entry written into the tracker, and the first two snoop offers of
       each port when edge 5 is not a clk_div2 edge

A lookup reads its set before up to three earlier writes to that set have
landed, so D3 merges the results of the three D3 stages ahead per way, youngest
first. The pseudo-LRU bits of a set are bypassed from D3 to every later lookup
of the set, whether or not that lookup writes the directory. The poison flag of
a set is bypassed the same way. A lookup therefore behaves as if the lookups
ahead of it had finished.

A port's offer registers load only at clk_core edges that are not clk_div2
edges, and an offer leaves at the next clk_div2 edge (see *Clocks and modes*).
When S1 ends on a clk_div2 edge, the D3 cycle is a loading cycle. The first two
snoops of each port then load at edge 4 from the directory's D3 values and
reach the pins at edge 5, and a third and fourth load from the tracker's
to-send mask and reach the pins at edge 7. Otherwise the first two load at edge
5 from the S1 result and reach the pins at edge 6, and a third and fourth at
edge 8. Back-invalidations follow the same timing, from the victim found at
D3.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Snoop on one port
     - S1 ends on a clk_div2 edge
     - S1 ends between clk_div2 edges
     - Limit
   * - first and second
     - 5
     - 6
     - 8
   * - third and fourth
     - 7
     - 8
     - 8

A snoop's latency is the edge from which its valid is high at the pins. Every
snoop of a request thus reaches the north pins within 8 cycles in both divider
phases, without contention and with credits available, up to four snoops on
one port. Loading from the S1 result when S1 ends on a clk_div2 edge would put
the third and fourth snoop at edge 9, which is why the first offers come from
D3 in that phase. The testbench's latency run measures a worst snoop latency of
8 cycles and a completion latency of 3 cycles (commit b93c465).

The completion path is counted from the clk_div2 edge at which the last
response is sampled in its port unit (edge 0).

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Ends at
     - Work
   * - 1
     - response decoded, pending bit cleared, entry done
   * - 2
     - a done entry picked, payload row read
   * - 3
     - completion register loaded, ha_cpl_valid high at the west pins

A completion therefore reaches the west pins 3 cycles after its last response,
against the limit of 6. The core takes responses in the first clk_core cycle
after the clk_div2 edge, so the figure is the same in both divider phases. An
entry that sends no snoop is done at the end of S1, and its completion is valid
from edge 7 after acceptance.

An entry that is the oldest done entry is picked at the next edge, or one edge
later when the completion register and the payload read already hold three
completions. With ha_cpl_ready high, its completion is therefore valid at the
pins at most 3 edges after the edge at which it became done (edge 4 above) and
is transferred at most 4 edges after it.

The testbench checks this order at the completion port in every run, from the
pins alone. A request with snoops is done one edge after the clk_div2 edge that
samples the last response to its snoops. A request without snoops is done at
its S1, which follows the S1 of every earlier request unless the request is
replayed. Once a request's entry is done, at most three completions of later
requests, those that the completion register and the payload read may already
hold, are transferred before its own. A replay needs an earlier request of the
same set that is still live, so a request without snoops is judged only when
no earlier request of its set was live (accepted and not yet acknowledged) at
its acceptance, and then no later request may complete before it. Nothing is
judged from a link failure to the next rst_core_n. On release 3.0's RTL the
check fails in test=credits (``make -f checks.mk completion_order_release``).

A single-bit error is corrected, used, written back in the lookup's S1 slot and
reported. A double-bit error poisons its set, since the lost entry's sharers
are unknown. One flag per set is kept in flops. Every later request to a
poisoned set completes with an error status and neither allocates, writes nor
snoops. Software clears the flag through a register after flushing the set from
the remote caches. The clear writes the zero codeword into all eight ways of
the set in one write slot, so that the bad codeword does not poison the set
again. An AXI4-Lite register injects one or two bit flips into the next
directory write by a lookup, so that the testbench reaches both paths through
the ports.

Throughput
==========

Each clk_core cycle offers one directory slot. A lookup takes the slot of its
I1 cycle, and a lookup that writes the directory (or writes back a corrected
entry) also takes the slot of its S1 cycle, in which no new lookup may issue.
The reset sweep and a poison clear take slots in the same way.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Stream
     - Slots per request
     - Rate
     - Goal per 1,000 cycles
   * - lookups with no directory write
     - 1
     - 1 per cycle
     - 1,000 lookups
   * - lookups that all write
     - 2
     - 1 per 2 cycles
     - 500 updates

Both figures equal their goals, so a measured stream must lose no slot. This
holds only while the tracker never runs short of entries, which the next
section shows, and while no request stalls.

A request whose line matches a live entry stalls at the head of the skid buffer
and holds the whole intake, every later request included, until that entry
retires. The STALLS register counts these cycles. Because the home agent sends
no request for a line until the previous grant for that line has been
acknowledged, the stall arises only against a victim entry, or against a
request entry whose acknowledgement the home agent has not yet passed on. A
stall on a victim lasts at most the back-invalidation round trip plus about 6
cycles, about 22 cycles with the testbench's agents. The stall is kept, since
it needs a request for a line just evicted and a queue per line would cost more
than it saves.

Tracker size
============

TRACKER_ENTRIES is 24. The design allows 24 to 48 entries, and the size was set
at trial synthesis to the setting nearest the estimate of 50,000 placed cells. The
synthesized counts come from ``make cell_counts`` and the placed counts from
the trial flow through detailed placement, both at commit c6d29b5.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Entries
     - Synthesized cells
     - Registers
     - Placed cells
   * - 24
     - 52,834
     - 10,399
     - 59,308
   * - 32
     - 61,135
     - 11,571
     - 69,292
   * - 48
     - 76,559
     - 13,907
     - 86,149

Even the smallest setting is over the requirements' estimate of about 50,000
placed cells, which is an estimate and not a limit of the function. The
planned size is therefore derived again from the classes of cells that the
final layout holds (``make cell_classes``, which splits the final DEF by
cell type and by the name that each stage of the flow gives its cells). The
figures below are from the final layout of commit 049e301, with the output
holds and the spare cells.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Class
     - Cells
     - Basis of the plan
   * - registers
     - 10,533
     - set by the function at 24 entries
   * - inverters on register outputs
     - 5,416
     - about one for every two registers, see below
   * - logic
     - 36,343
     - from synthesis, about 3.5 cells a register
   * - timing and slew repair
     - 9,358
     - about 18% of the function's 52,292 cells
   * - hold buffers
     - 3,342
     - against the neighbours' arrival at the caps, see *Port budgets*
   * - port buffers
     - 994
     - one a switching port
   * - clock tree
     - 249
     - buffers of the three trees and the SRAM branches
   * - spare cells
     - 720
     - 1% of the cells, see *Spare cells*
   * - placed cells
     - 66,955
     - planned: 67,000
   * - taps and end cells
     - 4,318
     - not counted as placed cells

Every flop of the kit has only an inverted output (QN). Synthesis places an
inverter behind a register wherever the true value is used and the inversion
cannot be folded into the next gate: 6,097 of the synthesized netlist's 9,374
inverters sit on a register output, and 5,416 are left in the final layout,
8% of its placed cells. Scan adds no cells, because each flop is swapped for
its scan twin, but the twins are larger and slower, which the repair class
pays for. The corrected planned size is 67,000 placed cells, taps and end
cells aside. Clock gating and other area recovery are left for later work and
are not counted here.

Release 3.0, synthesized at 1.111 ns with the two orders' registers folded
in, holds 48,686 synthesized cells with 10,535 registers and 60,803 placed
cells, against 48,401, 10,533 and 60,749 in release 2.x. Its cell classes
beside release 2.3's are in runs/ (*Speed grade 900: release 3.0*).

An entry is held from its I1 cycle until the acknowledgement of its completion,
so the tracker must cover the remote round trip. The testbench's agents use
these round trips in the workload run:

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Round trip
     - From and to
     - Cycles
   * - snoop (S)
     - clk_div2 edge that loads the snoop to the clk_div2 edge that samples
       its response
     - 16
   * - grant (G)
     - completion handshake to the edge that samples ha_ack_valid
     - up to 6

A request without snoops is allocated at edge 1, done at 5, completes at 8 if
ha_cpl_ready is high, and retires at 8 + G, so it holds its entry for T = 7 + G
cycles. A request with one snoop reaches its lane at edge 6 in the later
phase, gets its response at 6 + S, completes at 10 + S and holds its entry for
T = 9 + S + G cycles. A stream of rate r holds r T entries, and intake needs L
+ 2 free entries to admit the next request, where L is at most 4 r. The
no-update stream is made of hits that neither write nor snoop (READ_SHARED by
an agent already present). The all-update stream is made of READ_UNIQUE
requests to lines that one other agent holds, each with one snoop and one
write.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - No-update stream
     - All-update stream
   * - rate r per cycle
     - 1
     - 0.5
   * - entry life T at S = 16, G = 6 (cycles)
     - 13
     - 31
   * - entries held, r T
     - 13
     - 15.5
   * - reserve, L + 2
     - 6
     - 4
   * - entries needed
     - 19
     - 19.5
   * - largest round trip at 24 entries
     - G up to 11
     - S + G up to 31

With 24 entries both streams are sustained at the testbench's round trips, with
5 and 4.5 entries to spare. The workload run measures 1,000 lookups and 500
updates per 1,000 cycles, both at their goals, with at most 18 requests in
flight (commit b93c465). Victim entries add to the count only in streams that
evict, which the workload does not measure. The same rule sizes the tracker of
release 4.0 at 48 entries for a snoop round trip of 56 cycles (*Deep tracker
derivative (release 4.0)*).

The workload run ends with a long-trip phase, the all-update stream again with
the remote agents answering at S = 56 and the grant round trip still up to 6.
These are the round trips of the deep tracker derivative's remote agents
(release 4.0). A request then holds its entry for T = 71 cycles, so the stream
holds 35.5 entries and needs 39.5 with the reserve. The phase prints FIGURE
update_long_trip_per_kcycle, counted from the first to the last acceptance of
its 1,000 requests as update_per_kcycle is, and sf_slice_48's limits hold it
to at least 500.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Long-trip phase (S = 56, G up to 6)
     - 24 entries
     - 48 entries
   * - update_long_trip_per_kcycle
     - 309
     - 500
   * - peak requests in flight
     - 25
     - 38

At 48 entries the stream is sustained, with 8.5 entries to spare. At 24 entries
it is sustained only while S + G is at most 31, and the rule gives about 280
(20 entries over 71 cycles). The testbench measures more because it draws the
grant round trip from 4 to 6 cycles and fewer lookups are in flight at that
rate. The figure at 24 entries is recorded only, since sf_slice_24 has no goal
for it (commit e43d6d7).

Floorplan
=========

The core is sized from synthesis at 54% utilization of cells and macros over
the core, with every flop counted at the size of its scan twin, a 1.4:1 aspect
ratio and the north edge long. The core's width is rounded to whole sites and
its height to whole rows, and the die adds a 2.16 um margin on each side. The
first estimate and the outline from synthesis at 24 entries are compared
below. The synthesis column is the floorplan report of the flow on the RTL of
commit 942aa2b.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Estimate
     - Synthesis, 24 entries
   * - cells
     - 8,500 um2 (50,000 at 0.17 um2)
     - 8,364.0 um2
   * - eight 256x64 macros, 16.72 by 42.0 um
     - 5,618 um2
     - 5,618 um2
   * - tracker payload macro 32x46, 6.08 by 16.8 um
     - 102 um2
     - 102 um2
   * - macros in all
     - 5,720 um2
     - 5,720.1 um2
   * - core, 1.4:1
     - 192.0 by 137.2 um
     - 191.106 by 136.620 um
   * - starting utilization
     - 54%
     - 53.94%
   * - die
     - 196.3 by 141.5 um
     - 195.426 by 140.940 um

RTL freeze
----------

The RTL of commit 942aa2b is frozen, with a die of 195.426 by 140.940 um and a
core of 191.106 by 136.620 um. From here on an RTL change needs a reason from a
report, a review or a failing test. Sign-off runs 1 and 2 read a layout of the
RTL of commit 014d055, whose synthesis gave a slightly smaller core of 190.35
by 136.08 um.

Since the freeze the floorplan sets the core and die to frozen figures, and
no longer sizes them from the netlist. Releases 1.0 and 1.1 used these, which
the specification's limits then held to a die area of 27,543 to 27,544 um2.
Release 2.0 uses the derivative outline below, which they hold to 26,610 to
26,860 um2. A later netlist then changes only the
starting utilization, which the floorplan report gives and the floorplan
check holds to 54% within half a point. The spare cells come in after that
figure is taken.

Release 1.1 changes the RTL after the freeze for its clock gating, which the
power report of release 1.0 gave reason for (*Clock gating*), with the
function, ports and outline of release 1.0. Its netlist is about 400 um2
smaller and starts at 52.37% of the frozen core, so the floorplan check
failed on that item in release 1.1.

Derivative outline (release 2.0)
--------------------------------

Release 2.0 places release 1.1's RTL, unchanged, on an outline sized for the
gated netlist, so that the area recovered by the gating is also saved on
the chip. The outline follows the same rule as at the RTL freeze. The
floorplan report of the gated netlist gives 7,953.1 um2 of cells (scan flops
at their twins' size) and 5,720.1 um2 of macros, 13,673.2 um2 in all.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Step
     - Exact
     - On the grid
   * - core area at 54%: 13,673.2 / 0.54
     - 25,320.7 um2
     - 25,311.3 um2
   * - core height at 1.4:1, in 0.27 um rows
     - 134.486 um
     - 498 rows, 134.460 um
   * - core width, 1.4 times the height, in 0.054 um sites
     - 188.244 um
     - 3,486 sites, 188.244 um
   * - die, with the 2.16 um margin on each side
     - 
     - 192.564 by 138.780 um
   * - die area
     - 
     - 26,724.0 um2
   * - starting utilization, aspect ratio
     - 54%, 1.4
     - 54.02%, 1.400

The height is rounded down to whole rows and the width then taken at 1.4
times the height, which falls on a whole site. The die is 3.0% smaller than
release 1.0's 27,543.3 um2, and the specification's limits hold it between
26,610 and 26,860 um2. This outline is frozen for release 2.0. The LEF
changes, so release 2.0 cannot replace a release 1.x instance in the chip.

The floorplan script derives every position from the core by query, so the
macros, channels, pins, grid, taps and spares move with it. What changes is
listed below, from the floorplan of each release.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Release 1.1
     - Release 2.0
   * - core
     - 191.106 by 136.620 um
     - 188.244 by 134.460 um
   * - west band, 14% of the core width
     - 26.8 um
     - 26.4 um
   * - directory macro columns, west edges
     - 30.915, 59.635, 80.355, 109.075 um
     - 30.514, 59.234, 79.954, 108.674 um
   * - directory macro rows, south edges
     - 28.800, 74.784 um
     - 26.640, 72.624 um
   * - payload macro, south-west corner
     - 157.490, 64.416 um
     - 155.859, 62.256 um
   * - pin channels at 50% density, x
     - 49.851 to 57.419, 99.291 to 106.859 um
     - 49.450 to 57.018, 98.890 to 106.458 um
   * - south band below the cluster's halo
     - 24.6 um
     - 22.5 um
   * - tracker region, cluster halo to east core edge
     - 65.5 um
     - 63.0 um
   * - west pins (107), span
     - 15.804 to 125.100 um
     - 15.612 to 123.180 um
   * - north pins, span of each port's 214
     - 43.0 um
     - 42.4 um
   * - north pin step, and on each of M5 and M7
     - 0.202 um, 0.404 um
     - 0.199 um, 0.398 um
   * - south pins (171), span
     - 59.484 to 187.536 um
     - 58.620 to 184.784 um
   * - stripe shapes on M5, M6 and M7, VDD and VSS
     - 45 and 46, 37 and 37, 22 and 21
     - 45 and 44, 36 and 37, 21 and 21
   * - M8 and M9 straps, 1.6 um at a 21.6 um pitch
     - 6 or 7 and 9
     - 6 or 7 and 9
   * - tap and end cells
     - 4,318
     - 4,274
   * - spare clusters, bins
     - 72 in 13 by 9 bins
     - 72 in 13 by 10 bins of 14.5 by 13.4 um

The north pins alternate between M5 and M7, whose track pitches are 0.048 and
0.064 um. Within a port, pins of one layer stand 0.398 um apart on average,
about 8.3 M5 tracks or 6.2 M7 tracks. Each pin is put on a track, so the
closest pins of one layer stand 0.384 um apart, eight M5 or six M7 tracks. The 4 um gap between the inner macro
columns and the 12 um pin channels keep their widths, because they are set in
microns and not as shares of the core. The 2.9 um lost in width comes out of
the west band (0.4 um) and the tracker region (2.5 um), and the 2.2 um lost in
height out of the south band. The south band under the cluster loses 8.8% of
its area (2,436 to 2,223 um2) and holds the AXI4-Lite and RAS logic, whose
divided-clock registers are not gated and did not shrink in release 1.1, so
the global route's congestion is read there and in the tracker region before
detailed routing.

.. figure:: images/sf_slice_placement.jpg
   :width: 480
   :alt: detailed placement of sf_slice

   The placed design of sign-off run 10 (commit dc6373c), from the flow through detailed
   placement as CI runs it.

Regions and pins
----------------

The request path crosses from the west pins through the macro cluster to the
tracker and the north ports, and the response path returns from the north
through the tracker and past the cluster to the west pins. The eight macros
therefore sit between the west and north edges, on both paths.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Region
     - Place
   * - intake and completion
     - west band, 14% of the core width (26.4 um), centred on the home
       agent pins
   * - directory macros
     - two rows of four from the west band eastward, below the port band
   * - tracker, snoop build, payload macro
     - east of the cluster, below the port band, with the payload macro
       centred in that region at the height of the gap between the rows
   * - port units
     - a 20 um band along the north edge, in port order
   * - clock entry, AXI4-Lite, RAS
     - south band, clock entry at the middle, AXI4-Lite east of it, RAS at
       the east end
   * - dividers and bypass multiplexers
     - at the end of the clock trunk, on the free rows nearest the centre of
       the core

The kit puts the macro pins on the west edge. In each row the first and third
macros are mirrored (MY), so that each pair of columns faces one vertical
channel that holds the pairs' D1 and D2 logic. Every macro keeps a 2 um halo.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Cluster dimension
     - Sum
     - Size
   * - width: four macros, two 12 um channels, a 4 um gap between the
       pairs, two outer halos
     - 66.9 + 24 + 4 + 4
     - 98.9 um
   * - height: two macros, a 4 um gap between the rows, two outer halos
     - 84 + 4 + 4
     - 92 um
   * - south band: core height less port band and cluster
     - 134.5 - 20 - 92
     - 22.5 um

A 12 um channel leaves 8 um of rows between the halos. Placement there is
limited to 50% density, so that the hold buffers of the macro inputs (about
five per input, for the macros' 50 ps hold time) fit beside the D1 registers.
Signals over the macros use M5 to M7, since the macros block M1 to M4. The
north band holds about 1,440 registers (the port units' lanes and the core's
snoop offers), which fill about 5 um of it at the block's utilization. The rest
of the band takes the end of the snoop build's lane multiplexers and the delay
cells that the north outputs need to hold against the port controllers' later
clock.

.. list-table::
   :header-rows: 1
   :widths: 12 30 10 14 34

   * - Edge
     - Interface
     - Pins
     - Layers
     - Span
   * - north
     - four CCIX ports, port 0 at the west end, each in its own quarter
       (lane 0 snoop and response, then lane 1)
     - 856
     - M5, M7
     - middle 90% of each quarter, about 0.2 um per pin
   * - west
     - home agent, requests and acknowledgements above completions
     - 107
     - M4, M6
     - middle 80% of the edge, about 1 um per pin
   * - south
     - scan, resets and phase west of the middle, clk_core at the middle,
       AXI4-Lite east of it, RAS at the east end
     - 171
     - M5, M7
     - 30% to 97% of the edge

Spare cells
-----------

Spare cells are placed so that a metal-only change can be made on the
released layout. They are added after scan stitching, so that no chain takes
a spare flop, and before detailed placement. The set is sized at 1% of the
65,256 cells of the final layout without spares, which is 653 cells and is
rounded to 72 clusters of nine (648 cells, 0.99%). Each cluster also has a
tie cell of its own, which holds every input low, the flop's clock and data
included.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Cell
     - Role
     - Per cluster
     - In all
   * - DFFHQNx1_ASAP7_75t_R
     - flop
     - 1
     - 72
   * - NAND2x1_ASAP7_75t_R
     - nand0, nand1
     - 2
     - 144
   * - NOR2x1_ASAP7_75t_R
     - nor0, nor1
     - 2
     - 144
   * - INVx1_ASAP7_75t_R
     - inv0, inv1
     - 2
     - 144
   * - BUFx2_ASAP7_75t_R
     - buf0, buf1
     - 2
     - 144
   * - TIELOx1_ASAP7_75t_R
     - tie
     - 1
     - 72
   * - all
     -
     - 10
     - 720

A cell is named after its cluster and role (spare_17_nand0), and the tie
net of a cluster is spare_17_low. The cell reports of the flow count the
spares apart (spare_cells). The spares add 66 um2 of cell area, a quarter of
a point of utilization. The starting utilization of the floorplan check is
taken from the netlist before them.

The clusters are spread by the free rows that the stage finds in the
database: every row less the macros with their 2 um halos, the pin-channel
blockages and the tap cells. A grid of bins is laid over the core. Its pitch
starts at the square root of the free row area for each cluster and shrinks
by 2% until at least 72 bins are half free and hold a free span of a
cluster's width (3.4 um). Where there are more such bins, clusters take
evenly spaced bins along a serpentine order. A cluster stands in one row, on
the span nearest the centre of its bin.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Spread on the current netlist
     - Figure
   * - bins
     - 13 by 9, 14.7 by 15.2 um
   * - bins that can take a cluster
     - 75
   * - distance from the free rows to the nearest cluster, mean
     - 6.3 um
   * - the same, largest
     - 22.8 um
   * - distance from a cell in a pin channel to the nearest cluster
     - up to 43.5 um
   * - displacement by legalization, largest
     - 1.0 um

The logic spares and the tie cells are under dont_touch, so that repair
neither sizes nor removes them. The spare flops are not, because the clock
tree builder stops at a flop under dont_touch. Their clock pins are tied low,
so the tree builder takes no spare as a sink and the timer lists the spare
flops as unclocked. The flow's constraint check and check_clocks leave out
exactly those pins. The floorplan check holds the placed design to the set:
every spare of its stated cell, and every input on its own cluster's tie
cell.

Clock tree
==========

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Quantity
     - Budget
     - Limit
   * - clk_core insertion, pin to register
     - 300 to 340 ps
     - 350 ps
   * - divided insertion at the crossing registers
     - within 40 ps of clk_core's mean
     - 420 ps
   * - skew within each clock
     - 80 ps
     - 80 ps
   * - skew between clk_core and each divided clock at the crossing
       registers
     - 80 ps
     - 80 ps

Every cell on a clock path is LVT, because the same tree in RVT exceeds the 350
ps cap. The clock enters at the middle of the south edge, passes the root
multiplexer and runs on a trunk to the free rows nearest the centre of the
core, where the clk_core branches, the divider flops and the bypass
multiplexers start. The centre itself lies in the halos between the macro
rows, so the trunk ends in the pin channel east of the inner macro pair (at
99.8, 69.4 um on the release 2.0 layout). clk_core is
built from the trunk's end to 300 to 340 ps of insertion, which leaves 10 to 50
ps under the cap. The divided trees start one divider clock-to-output and one
bypass multiplexer, about 70 ps, after the trunk's end, and are built that much
shorter so that they arrive within 40 ps of clk_core's mean at the crossing
registers. They then stay at or under 380 ps, 40 ps inside their cap. With the
crossing registers of both clocks within 40 ps of clk_core's mean, any crossing
pair differs by at most 80 ps. The divider flops are clocked from the trunk and
are left out of clk_core's balance and skew, since balancing them with the
leaves would start the divided trees about 300 ps late. The SRAM clock pins are
disconnected before tree synthesis and joined to the register tree afterwards.

The tree builder balances a clock gate's clock pin with the registers, so a
gate under a late leaf adds its own delay on top of that leaf's. From release
3.0 on, a gate whose registers arrive more than 15 ps after clk_core's mean,
on the placement estimate, leaves its leaf for the net that drives the leaf's
buffer, as a late SRAM clock pin does. Release 3.0 holds clk_core's skew at
SS to 40 ps, and the rule moved one gate (copy 9 of entry 9's allocation
gate), which brought that skew from 41.3 to 36.9 ps.

The tree builder balances the branches on wires estimated from placement, and
the routed wires over the directory macros are faster than that estimate by
more than those over the tracker. Once the design is routed globally, each
branch below the root buffer is measured on the global routes, and a branch
whose registers arrive earlier than the latest branch's takes one BUFx12f pad
(about 19 ps there) at its input for each 19 ps, rounded, before the design is
routed again. On the layout of the grant bound (release 4.0) the two western
branches took one pad each, which brought clk_core's skew at SS from 46.3 to
36.2 ps (sign-off run 24).

A gate copy that the split by location leaves with a pair of registers far
apart drives both over long wires from midway. Once the tree is built, a pair
more than 70 um apart gets a second copy of the gate, each copy beside its
register on the leaf net nearest to it. On the layout of sign-off run 24 the
two such pairs, 82 and 86 um apart, read 54.0 and 60.2 ps of clock slew at
TT against the limit of 60 ps, and pairs up to 65 um apart under 50 ps. With
the two pairs split, clk_core's skew at SS is 41.9 ps, over the aim of 40 ps
(sign-off run 25).

Setup uncertainty is 3% of each clock's period at 800 MHz (40 ps on clk_core,
75 ps on clk_div2, 150 ps on clk_div4, 300 ps on scan_clk), kept in
picoseconds at 900 MHz, and hold uncertainty is 10 ps. Cells and nets are derated by 5% for on-chip variation. The macros have a
typical view only, so their timing is an estimate and is derated by 10%. SLVT
cells are used only on paths that fail without them, and make up at most 35% of
the cells.

Port budgets
------------

Port budgets are shares of each clock's period, counted from the block's own
mean clock arrival at its registers. The neighbours are balanced to the
insertion caps at the slow corner (350 ps on clk_core, 420 ps on the divided
clocks), not to this block's mean, so every port also carries the offset
between the two. An input may arrive that much later, and an output must hold
that much longer.

The neighbours' trees are built of the same LVT cells as this one, so their
arrival is taken to follow this block's own tree from corner to corner. At
every corner the neighbour's arrival is this block's own mean arrival scaled
by cap over this layout's slow-corner mean. The slow-corner means are measured
on the final layout (``make -f checks.mk clock_means``) and committed in
constraints/clock_means.tcl with the layout that they came from, so at the slow
corner each neighbour sits at its cap. ``check_budget``, part of ``make
signoff``, fails when the built tree's slow-corner means differ from the
committed ones by more than 5 ps. Before the tree is built, the neighbour is
taken at its cap and this block at its planned insertion (300 ps on clk_core,
330 ps on the divided clocks).

The fast-corner arrival that follows is the cap times the ratio of this
block's fast-corner to slow-corner mean, about 0.59 for clk_core, 0.57 for
clk_div2 and 0.57 for clk_div4. On the layout of commit f132a71 it gives the
figures below (``check_budget``, flow extraction). A neighbour whose
fast-corner arrival differs needs new budgets, which the chip team must
confirm. With the caps taken as fixed at every corner, as in sign-off run 1,
every output had to hold 170 to 220 ps after this block's mean at the fast
corner, and repair added about 11,700 hold buffers.

.. list-table::
   :header-rows: 1
   :widths: 16 12 18 18 18 18

   * - Clock
     - Cap
     - Own mean, SS
     - Neighbour, SS
     - Own mean, FF
     - Neighbour, FF
   * - clk_core
     - 350 ps
     - 313.4 ps
     - 352.5 ps
     - 184.3 ps
     - 207.2 ps
   * - clk_div2
     - 420 ps
     - 333.1 ps
     - 416.2 ps
     - 189.9 ps
     - 237.3 ps
   * - clk_div4
     - 420 ps
     - 289.7 ps
     - 421.3 ps
     - 165.9 ps
     - 241.3 ps

Until sign-off run 5 the scale was cap over planned insertion, 350/300 and
420/330. On the layout of sign-off run 3 that put the slow-corner neighbours
23 ps above the clk_core cap and 3 ps and 41 ps below the clk_div2 and
clk_div4 caps, so the ras_* inputs were timed as if they arrived 41 ps earlier
than a neighbour at the cap sends them.

Power grid
==========

The grid has M1 and M2 rails along the rows, straps on M5, M6 and M7, and M8
and M9 straps that carry only power and are the block's supply pins. Signals
route on M1 to M7. The directory macros' M4 supply pins join the M5 straps that
cross them. The payload macro draws about eight times a directory macro's power
per area (5.4 mW on 102 um2 in sign-off run 5), so it has a grid of its own: M5
straps at a 0.72 um pitch over its eleven M4 strips, M6 and M7 straps at
2.16 um, joined to the core's M8 straps that cross it. The vias between M6 and
M7 and between M8 and M9 use a wider cut pitch, because the default cut arrays
break the kit's cut spacing.

The limit is a static IR drop of 3% of the supply per rail. The analysis runs at
the typical corner's 0.7 V, where 3% is 21 mV. The grid is designed for 1.5%
(10.5 mV) at the block's supply pins, because the chip grid's own drop adds to
the block's when the slice is placed, and the chip keeps the other 1.5%. Each
directory macro is taken at 2 mW and the payload macro at 1 mW on top of their
Liberty power, and the logic's power comes from the workload run's activity.
Sign-off run 5 read 1.43% (10.0 mV) at the payload macro, an estimate, since
the macros' power comes from their views and these figures. On release 2.0's
smaller outline the payload macro lies under one whole M8 strap of VSS and
only the edge of one of VDD, and read 1.89%. Release 2.2 adds M8 straps over
it (*Supply grid over the payload macro (release 2.2)*).

Scan
====

Scan flops replace every functional register after the floorplan, except the
three divider flops, which drive clocks and are bypassed in shift mode. Eight
chains are stitched by location after global placement. Each chain stays inside
one functional clock domain, every domain gets at least one chain, and the rest
are shared out by flop count. No chain ends on a register of the clock and
reset unit. The chains take scan_in and scan_out 0 to 7 from west to east. A
scan shift simulation of the final netlist flushes a pattern through every
chain.

Change orders
=============

A change order (ECO) is a script on the final database of the release, run in
a build folder of its own, so that the release stays as make rebuilds it. The
order's folder in eco/ holds a change script for a session at the slow
corner (slow.tcl), one at the fast corner (fast.tcl) or both, and any RTL or
testbench change as patches. ``make eco ECO=NAME`` copies the final database
and DEF to build/eco/NAME as its start. It applies the patches to a copy of
the sources and synthesizes that copy, which gives the order's netlist, or
takes the release's netlist where there is no patch. It then runs the
sessions in turn and streams the GDS.

A session extracts the routed wires, or reads sign-off's parasitics where
ECO_PARASITICS names them, and opens an incremental global route. It runs
the change script and then routes anew every net whose pins changed or
moved. A metal-only change leaves every cell and the fill in place. A change
that adds, sizes or moves cells removes the fill first and sets
eco_placement, and the session then locks the cells that were there before,
legalizes the others and fills the rows again. The last session writes
final.odb and final.def.

Every order has its own sign-off configuration, signoff/sf_slice_NAME.toml.
It includes the specification's limits and the design's settings of the
release, reads the order's build folder and has a [frozen] table against the
order's start, with goals of its own. A metal-only order keeps the ports,
pins, pin order, outline, placement and base layers, the supply grid on V7
to M9, and the cells and places of the clock tree. An order that leaves the
function as it was, such as the trial, also keeps the logic and every clock
sink. An order of function changes the logic only through the spares that it
names, and a spare flop that it uses joins a clock net as a new sink.

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - Order
     - Change
     - Released
   * - repair
     - one round of slew and setup repair at the slow corner and hold repair
       at the fast corner, on sign-off's parasitics
     - no
   * - trial_inverter
     - metal-only trial: the function inverter nearest a spare inverter
       hands its nets to that spare and takes the spare's place on the tie
       net
     - no
   * - uncorrected_mask
     - metal-only change of function: CTRL bit 2, uncorrected_report_mask,
       built from thirteen spares
     - yes, release 2.1
   * - payload_grid
     - metal-only change of the supply grid: M8 straps of VDD and VSS over
       the payload macro, on release 2.1's layout
     - yes, release 2.2
   * - inject_handshake
     - metal-only change of function: the ERR_INJECT pending flag, built
       from eight spares, on release 2.2's layout
     - yes, release 2.3

At commit 6a9073b, which builds releases 2.0 to 2.3, ``make signoff``
rebuilds and signs off the orders that RELEASED_ECOS names, in turn. It names uncorrected_mask, whose layout is release 2.1,
payload_grid, whose layout is release 2.2, and inject_handshake, whose layout
is release 2.3. An order may start from another order's final layout (ECO_ON
in the Makefile): payload_grid starts from uncorrected_mask's, and takes its
netlist and design file, and inject_handshake starts from payload_grid's. The
patched copy of an order's sources takes the patches of every order along its
chain in turn, since a later order may change lines that an earlier one
changed, and the own checks of a stacked order take the union of the spares
that the orders along its chain used.

Uncorrected report mask (release 2.1)
-------------------------------------

Release 2.1 is the order uncorrected_mask, a change of function made on
release 2.0's routed layout with the spare cells only. It adds CTRL bit 2,
uncorrected_report_mask, so that the chip's RAS handler can stop UNCORRECTED
records while it clears poisoned sets after a burst of double-bit errors or
during an error-injection campaign, as clearing bit 1 already stops CORRECTED
records. While the bit is set, a lookup that finds a double-bit error in a set
not yet poisoned still poisons the set, is counted in UNCORRECTED and
completes as in release 2.0, but raises no record. The bit is a mask with
reset value 0 and not an enable with reset value 1, because software of
release 2.0 writes whole words to CTRL with bit 2 at 0. CTRL therefore still
reads 0x00000002 after reset, and software that does not know the bit sees
release 2.0's behaviour.
The register and the record are specified in *sf_slice interface*, sections
*Registers* and *RAS records*.

Release 2.0's RTL, constraints and layout scripts are unchanged, so make still
rebuilds release 2.0's database from them. The RTL change is a patch in the
order's folder. It holds the bit beside bits 0 and 1 in the AXI4-Lite
registers, where the clk_div2 reset clears it and a CTRL write with byte 0
strobed loads it. The bit is ANDed with the inverse of scan_mode, and the
result is ORed into bit 2 of CTRL's read value and masks the raise term of
UNCORRECTED in the core's record logic. ``make eco ECO=uncorrected_mask``
synthesizes the patched copy, which the equivalence proof reads, and runs the
order's script in one session at the fast corner, because the new flop's clock
leaf is chosen by hold slack at FF.

Every tap is found in release 2.0's routed netlist by query from named
registers and pins. The script stops when a tap differs from the plan, for
example when a gate is not of the expected cell, a pin does not carry the
expected signal or a count of loads does not match. The nets below are those
of release 2.0's final layout, as the order's plan report
(uncorrected_mask_plan.rpt in the order's build folder) gives them.

.. list-table::
   :header-rows: 1
   :widths: 18 60 22

   * - Tap
     - Found from
     - Net
   * - CTRL write enable (E)
     - pin A1 of the AO32 that loads CTRL bit 0 (u_axi.ctrl_event_enable),
       which must take its write data on A2 and A3 and its own value on B1.
       Its fan-in must hold the clk_div2 reset register, axi_awaddr[2],
       axi_awaddr[3], axi_wstrb[0], axi_awvalid and axi_wvalid (15 registers
       and ports in all).
     - _028437_
   * - inverted write enable
     - pin B2 of the same AO32, which an inverter of E must drive
     - _028438_
   * - reset clear, low in reset
     - the input of the AND2 before the AO32's data pins that comes from the
       clk_div2 reset register, whose QN is already the clear
     - net5774
   * - write data bit 2
     - axi_wdata[2] after its input and hold buffers, where the load logic of
       ERR_INJECT bit 2 must take it
     - net8546
   * - CTRL select
     - pin C1 of the AO332 in the read logic of axi_rdata[1] whose C2 takes
       CTRL bit 1 (corrected_report_enable) through an inverter. It must be a
       decode of the ten csr_read_address registers and of nothing else.
     - _027945_
   * - read value of bit 2
     - pins A2 and A3 of the AO332 that loads axi_rdata[2], whose A1 must be
       read_fetch. The value must have no other load.
     - _033592_
   * - record loads
     - the loads of event_uncorrected, followed from the register's QN
       through buffers and inverters with their polarity, less every load in
       the fan-in of the UNCORRECTED counter's registers
     - net7178 (2 pins), _013208_ (3 pins, inverted)
   * - event_uncorrected, true copy
     - of the nets that carry event_uncorrected at its own polarity, the one
       whose driver lies nearest the centre of the record loads (an inverter
       on the register's QN, 45.8 um away)
     - net7178
   * - record count
     - the one full adder among the record loads (_057251_, carry input),
       which must take the event inverted, the one adder that its sum output
       feeds (_065417_), and the input of that adder driven by an inverter
       whose fan-in is exactly the registers u_clock_reset.link_reset_start
       and u_core.u_tracker.link_fatal. That input carries the link-failure
       record term, and the inverter's input is the term's inverse.
     - _013748_ on _065417_ CI, its inverse _013747_
   * - scan_mode
     - of the 4 nets that carry scan_mode at its own polarity, the one with a
       load nearest the CTRL registers, which is the port's own net
     - scan_mode

CTRL bit 0 loads through its AO32 as ``E & D0 | !E & Q0``. E is high for a
CTRL write with byte 0 strobed and in the clk_div2 reset, and D0 is
axi_wdata[0] ANDed with the reset clear. The write tap takes E, its inverse
and the reset clear from that gate, so bit 2 is written and cleared at the
same edges as bits 0 and 1.

Bit 2 of CTRL is a constant 0 in release 2.0, so no CTRL term reaches the logic
of axi_rdata[2]. The read tap therefore replaces the read value of bit 2,
which every other register feeds, by that value ORed with the CTRL select
ANDed with the bit. The select already exists in the read logic of bit 1 and is
taken from there, which saves the ten or so spares of a new decode of the
address.

event_uncorrected is one register whose output drives both the UNCORRECTED
counter and the record logic. A gate on its net would stop the count as well
as the record, and the order's netlist would then differ from the patched RTL.
The record tap moves only the record-side loads, which are the raise term and
the logic that counts raised records and selects the core queue's entry by
priority. These are 5 pins on 4 cells: two inputs of an OA331 on a true copy of
the event, and an AO21, an AND2 and the carry input of a full adder on an
inverted copy. The 4 loads in the counter's cone stay on event_uncorrected. In
the resynthesized patched netlist one gate joins event_uncorrected and the
mask, and it has 4 loads. The script stops unless it finds exactly one such
gate and its loads number the cells that the tap moves.

The records raised in a cycle are counted by a tree of full adders, and the
count less the record queued is registered as the cycle's drops for RAS_DROPPED
(u_core.u_csr.dropped_registered). In release 2.0 event_uncorrected enters that
tree at the first level, on the carry input of _057251_. The mask is launched
from clk_div2, whose leaves arrive about 345 ps after the clock pin at SS
against about 300 ps for clk_core, and it crosses 70 um of the die to the
record logic, so it reaches that input some 170 ps after the event. A raise
term on that input, built with a buffer on the wire and a NOR2 at the record
logic, misses setup at SS by 92 ps in sign-off, on the path from spare_7_flop
through the scan forcing gate, the buffer, the raise term and the adder's carry
input to dropped_registered[4]. The raise term therefore takes the carry input
of the second-level adder _065417_, which in release 2.0 takes the link-failure
record term (raised while link_reset_start is set and link_fatal is clear), and
that term moves to the first-level input. The first level takes its terms
inverted, so the term enters there as its inverse (_013747_). The count is a
sum of one-bit terms of equal weight, which a full adder takes in any order, so
the count is unchanged, and the equivalence proof of the order's netlist with
the patched RTL covers the swap. The raise term then passes one adder fewer,
and the crossing meets setup at SS with 74.2 ps of slack.

For the same reason the spares nearest the flop go to the crossing, and no
buffer is used on it. The scan forcing NOR2 (mask) and an INVx1 (mask_drive)
that drives the wire to the record logic stand beside the flop in cluster 7.
At the record logic one NAND2 (raise_n) forms the inverted raise term, which
the two inverted record loads take, and an INV (raise) gives the raise term to
the two true loads and the second-level adder input. The gate that holds the
bit (keep) also takes the flop's output, so it stands beside the flop as well.

The spare flop (DFFHQNx1) has neither reset nor enable and only an inverted
output. It holds the bit b, so that its QN gives !b, which is the input that
the NOR2 gates of the hold term and of the scan forcing need. With E the write
enable, r the clk_div2 reset, w write data bit 2 and s scan_mode, the flop
loads::

   next = E & !r & w | !E & b

so a CTRL write with byte 0 strobed loads w, the reset loads 0 because E is
high in reset, and every other edge keeps b. The bit's effect is
``m = b & !s``. The read value v of bit 2 becomes ``v | select & m``, and the
raise term of UNCORRECTED becomes ``event & !m``, formed at the record logic
from the event's true copy and the inverse of m that the wire carries. The
outputs below are the new nets, whose names in the layout carry the prefix
uncorrected_mask\_. The cluster of each spare is the number in its name.

.. list-table::
   :header-rows: 1
   :widths: 14 18 12 16 40

   * - Role
     - Spare
     - Cell
     - Output
     - Function
   * - mask_flop
     - spare_7_flop
     - DFFHQNx1
     - mask_n
     - !b, with next on D and the clock from the clk_div2 leaf
   * - mask
     - spare_7_nor0
     - NOR2x1
     - mask
     - ``b & !s``, which is m, from mask_n and scan_mode
   * - mask_drive
     - spare_7_inv0
     - INVx1
     - mask_far_n
     - !m, driven to the record logic
   * - raise_n
     - spare_26_nand0
     - NAND2x1
     - raise_n
     - ``!(event & !m)``, from net7178 and mask_far_n, to the inverted record
       loads
   * - raise
     - spare_26_inv0
     - INVx1
     - raise
     - ``event & !m``, to the true record loads and the carry input of the
       second-level adder
   * - keep
     - spare_7_nor1
     - NOR2x1
     - keep
     - ``!E & b``, from E and mask_n
   * - read_term_n
     - spare_7_nand1
     - NAND2x1
     - read_term_n
     - ``!(select & m)``
   * - read_other_n
     - spare_7_inv1
     - INVx1
     - read_other_n
     - !v
   * - read_value
     - spare_7_nand0
     - NAND2x1
     - read_value
     - ``v | select & m``, to A2 and A3 of the AO332 of axi_rdata[2]
   * - write_data_n
     - spare_6_nand1
     - NAND2x1
     - write_data_n
     - ``!(w & !r)``, from write data bit 2 and the reset clear
   * - write_set
     - spare_6_nor1
     - NOR2x1
     - write_set
     - ``E & !r & w``, from write_data_n and the inverted write enable
   * - next_n
     - spare_6_nor0
     - NOR2x1
     - next_n
     - ``!(write_set | keep)``
   * - next
     - spare_6_inv1
     - INVx1
     - next
     - ``write_set | keep``, to the flop's D

Before the order is written, the spares that each tap needs are counted
against the clusters within reach of it. A cluster is within reach when a free
spare of it lies within 30 um of the tap's point, measured along x and y
between cell centres. The write tap's point is the centre of the CTRL bit 0
and bit 1 registers, the read tap's is the AO332 of axi_rdata[2], and the
record tap's is the centre of the record loads.

.. list-table::
   :header-rows: 1
   :widths: 18 14 22 46

   * - Tap
     - Point (um)
     - Spares needed
     - Clusters within reach, with distance
   * - write, with the flop, the scan forcing and the drive
     - 121.8, 6.6
     - flop, NAND2, four NOR2, two INV
     - 7 (4.4 um), 6 (11.7 um), 15 (17.9 um), 8 (18.9 um), 16 (24.7 um)
   * - read
     - 126.6, 7.7
     - two NAND2, INV
     - 7 (1.2 um), 8 (13.0 um), 15 (14.7 um), 6 (15.4 um), 14 (26.5 um),
       9 (27.6 um), 16 (28.4 um)
   * - record
     - 165.1, 38.5
     - NAND2, INV
     - 26 (5.2 um), 25 (12.3 um), 28 (12.8 um), 12 (18.9 um), 27 (19.6 um),
       29 (20.0 um), 13 (25.6 um), 24 (26.5 um), 36 (26.8 um)

A cluster holds one flop and two each of NAND2, NOR2, INV and BUF. The flop is
the free spare flop nearest the write tap's point. Each gate then takes the
nearest free spare of its cell, the write gates measured from the flop, in
this order: the crossing's four gates, keep, the three read gates, and the
rest of the write logic. The order uses 13 of the 720 spares and no BUF:
seven of cluster 7 (the flop and both of its NAND2, NOR2 and INV), four of
cluster 6 (nand1, nor0, nor1 and inv1) and two of cluster 26 (nand0 and
inv0). Cluster 7 has no free NAND2, NOR2 or INV left for write_data_n,
write_set, next_n and next, so they come from cluster 6, about 12 um west of
the flop. The wire from mask_drive to raise_n is 70.1 um long. Three more
clusters are within reach of the write tap and eight more of the record tap,
so the plan does not depend on any one cluster.

.. figure:: images/sf_slice_uncorrected_mask.png
   :width: 600
   :alt: the order's spares and routed nets over the macros and spare clusters

   The 13 spares that the order uses (red) and the routed wires of the 22
   nets that join them, tie nets aside (blue), over the macros and the other
   spare clusters (grey), from sign-off run 12 (``make eco``, order.png in
   the order's build folder). The long wires are tapped nets of the layout,
   scan_mode among them. The link-failure term and its inverse, which
   join no spare, are not drawn.

The flop's clock pin moves from its cluster's tie net to a clk_div2 leaf net.
The added pin and branch delay every sink of that leaf, and release 2.0's least
hold slack is 11.5 ps at FF against the 10 ps goal. The leaf is therefore
chosen among the clk_div2 leaves with a sink within 10 um of the flop, by the
least hold slack at FF of the paths that its sinks capture. The slacks are
those of the order's session on release 2.0's layout before the change, with
the layout tool's extraction. No buffer is added to the tree.

.. list-table::
   :header-rows: 1
   :widths: 52 10 20 18

   * - Leaf net
     - Sinks
     - Least hold slack at FF
     - Nearest sink
   * - clknet_leaf_16_u_clock_reset_u_div2_buffer_clock_out (chosen)
     - 26
     - 18.5 ps
     - 1.0 um
   * - clknet_leaf_15_u_clock_reset_u_div2_buffer_clock_out
     - 26
     - 17.5 ps
     - 3.5 um
   * - clknet_leaf_14_u_clock_reset_u_div2_buffer_clock_out
     - 29
     - 16.6 ps
     - 3.4 um

The spares are placed after the chains are stitched, so the new flop is on no
chain and its output is unknown in scan capture. Its effect is forced to its
reset value while scan_mode is high by the NOR2 with scan_mode that forms m, so
the flop puts no unknown into the capture of the record logic or of the read
data. The chains stay release 2.0's eight with 10,530 flops. In shift mode the
flop is clocked by scan_clk through the clk_div2 bypass, like every clk_div2
register.

The order routes 28 nets anew on M1 to M7, 13 new and 15 of release 2.0's
layout that gain or lose pins. Its sign-off configuration holds the count to
28.

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Nets
     - Role
   * - uncorrected_mask_next, _mask_n
     - new, the flop's data and output
   * - uncorrected_mask_write_data_n, _write_set, _keep, _next_n
     - new, the load logic of the bit
   * - uncorrected_mask_mask, _mask_far_n
     - new, the bit's effect after the scan forcing, and its inverse driven to
       the record logic
   * - uncorrected_mask_read_term_n, _read_other_n, _read_value
     - new, the read logic
   * - uncorrected_mask_raise_n, _raise
     - new, the inverted raise term and the raise term
   * - _028437_, _028438_
     - the CTRL write enable and its inverse, each gains a spare input
   * - net5774, net8546
     - the reset clear and write data bit 2, each gains a spare input
   * - _027945_
     - the CTRL select, gains a spare input
   * - _033592_
     - the read value of bit 2, moves from the AO332 to a spare inverter
   * - net7178
     - the true copy of event_uncorrected, loses its 2 record-side pins and
       gains raise_n
   * - _013208_
     - the inverted copy of event_uncorrected, loses its 3 record-side pins,
       the first-level adder input among them, and is left with its driver
       alone
   * - _013748_
     - the link-failure record term, loses the second-level adder input
   * - _013747_
     - the inverse of the link-failure record term, gains the first-level
       adder input
   * - scan_mode
     - gains the scan forcing gate
   * - clknet_leaf_16_u_clock_reset_u_div2_buffer_clock_out
     - gains the flop's clock pin
   * - spare_6_low, spare_7_low, spare_26_low
     - tie nets, lose the inputs of the spares used

Every new path is a timed functional path with no exception. The bit crosses
from clk_div2 into the record logic on clk_core at one clk_core period, as
corrected_report_enable does, launched at a clk_div2 edge and captured at the
next clk_core edge. The distances below add the plan's distances between the
cells along the path. The setup budgets at SS take 75 ps of uncertainty on
clk_div2 and 40 ps on clk_core, release 2.0's 20.0 ps of clk_div2 skew and up
to 80 ps of crossing skew, and about 80 ps of clock to output and 20 ps of
setup for the spare flop (the kit's slow view at short slews). Each budget is
the time left for the logic and wires of the path. The slack is the least
through the path's spares on the sign-off layout and parasitics (``make -f
checks.mk order_paths``), so a spare that two paths share gives the lesser of
their slacks.

.. list-table::
   :header-rows: 1
   :widths: 22 16 22 22 18

   * - Path
     - Clocks, period
     - Spares, distance
     - Setup budget at SS
     - Setup slack at SS
   * - AXI4-Lite write pins to the flop
     - clk_div2, 2.5 ns, input at 55%
     - NAND2, two NOR2, INV from axi_wdata[2], about 25 um, or NOR2 (keep),
       NOR2, INV from E, about 42 um
     - about 940 ps after the pin, with 91 ps of neighbour offset
     - 568.3 ps
   * - flop to flop, the hold term
     - clk_div2, 2.5 ns
     - two NOR2, INV, about 32 um
     - about 2,300 ps
     - 613.6 ps, through keep, which the write enable's paths share
   * - flop and CTRL select to axi_rdata[2]
     - clk_div2, 2.5 ns
     - NOR2, two NAND2, about 8 um, then the AO332
     - about 2,300 ps
     - 1,982.7 ps, through read_term_n
   * - read value of the other registers to axi_rdata[2]
     - clk_div2, 2.5 ns, and 1.25 ns from the core's read data on clk_core
     - INV and NAND2 beside the AO332, about 5 um
     - release 2.0's budget, which now also pays for two cells
     - 831.3 ps
   * - flop to the record logic
     - clk_div2 to clk_core, 1.25 ns
     - NOR2, INV, NAND2, INV, about 80 um, 70 um of it from cluster 7 to
       cluster 26
     - about 1,030 ps, shared with the record logic behind the raise term
     - 74.2 ps
   * - event_uncorrected to the record logic
     - clk_core, 1.25 ns
     - the NAND2, or the NAND2 and INV, of cluster 26 on net7178, which now
       drive the record loads
     - one clk_core period, as in release 2.0
     - 74.2 ps, through the crossing's gates

Hold at FF must keep the release's 10 ps margin. Each new path passes two to
four spares, and a spare added to a path of release 2.0 only lengthens it. At
the crossing the clk_div2 register is clocked later than the clk_core
registers that capture (by 16.9 ps of the means at FF in release 2.0), which
adds to the hold slack there. The hold that the order can lower is that of the
paths captured by the chosen leaf's 26 sinks, whose clock the new pin delays,
which is why the leaf is chosen by that slack. On the order's layout the least
hold slack through its spares is 54.1 ps at FF, and the least of the design is
11.5 ps at FF in func, as in release 2.0.

The order's [frozen] table holds the ports, pins, pin order, outline,
placement, base layers and clock tree to release 2.0's final layout, and the
layers V7, M8, V8 and M9, with spare_7_flop exempt from the clock tree and the
logic left out, each with its reason.

.. list-table::
   :header-rows: 1
   :widths: 36 30 34

   * - Item
     - trial_inverter
     - uncorrected_mask
   * - ports, pins, pin order, outline
     - kept
     - kept
   * - placement, no cell added, removed, moved or resized
     - kept
     - kept
   * - base layers, with cells, taps and fill
     - kept
     - kept
   * - supply grid on V7 to M9
     - kept
     - kept
   * - clock tree cells and places
     - kept
     - kept
   * - clock sinks
     - kept
     - one added, spare_7_flop on the chosen leaf
   * - logic
     - kept
     - changed through 13 spares, proved equal to the patched RTL
   * - nets routed anew on M1 to M7
     - 3
     - 28

Since ports, pins, outline, LEF and SDC are release 2.0's, release 2.1 is a
drop-in replacement for it. The order's correctness rests on equivalence of its
routed netlist with the resynthesized patched RTL, on the patched testbench at
RTL and on that netlist, and on the four-state run, in which the bit is known
at its reset value. Its timing rests on sign-off in both modes at SS, TT and FF
with extracted parasitics. On the order's layout check_clocks leaves out only
the spare flops still tied, so the new flop counts as a clk_div2 register in
insertion, skew and crossing skew, and check_floorplan holds the spares used to
the list that the script writes (spares_used.rpt) and every other spare to its
tie. The configuration keeps release 2.0's ceilings as goals: at most 13.1 mW
outside the macros, at most 9,180 um2 of cells and at least 10 ps of hold
slack.

The order's session changed no cell and routed its nets with no violation. Its
timing after the change still estimates the chosen leaf's wire, since the
session's extraction predates the new pin, so the sign-off figures decide.

Sign-off's logic and timing checks were run on the order's layout with
its configuration (``--only logic,timing``), and every item passed. The
project's own checks were run with ``make -f checks.mk order_checks
ECO=uncorrected_mask`` and ``order_paths``, and all passed. The patched
testbench's figures are those of the sign-off command's function checks on
the patched RTL. The whole sign-off of the order's configuration, which adds
the gate-level runs, power, IR drop, DRC and LVS and gives the verdict, is
still to be run.

.. list-table::
   :header-rows: 1
   :widths: 34 44 22

   * - Check
     - Result
     - Source
   * - spares used
     - 13, from clusters 6, 7 and 26
     - plan report
   * - nets routed anew
     - 28 planned, 13 new and 15 existing (goal at most 28)
     - plan report
   * - detailed routing of the order's nets
     - no violation
     - the order's session
   * - cells
     - 60,749 placed, 720 of them spares, 9,020.4 um2, as in release 2.0
     - the order's session
   * - least hold slack at FF, before and after the change
     - 15.0, 15.1 and 15.4 ps on clk_core, clk_div2 and clk_div4 before,
       15.0, 15.2 and 15.4 ps after (layout tool's extraction)
     - the order's session
   * - frozen table
     - 12 of 12 items kept, with the one clock-tree exception
       (spare_7_flop)
     - sign-off, logic
   * - equivalence of the final netlist with the patched synthesis
     - 6 of 6 items pass
     - sign-off, logic
   * - final netlist against the patched RTL
     - 7 of 7 items pass
     - sign-off, logic
   * - crossings, clocks, SDC, exceptions, constrained paths
     - pass
     - sign-off, logic and timing
   * - setup slack at SS
     - 42.1 ps, on release 2.0's worst path (ha_cpl_ready to entry_state),
       and 74.2 ps through the order's spares (the crossing)
     - sign-off, timing, and order_paths
   * - hold slack
     - 11.5 ps at FF in func and 13.2 ps in shift, 23.2 and 24.6 ps at TT,
       and 54.1 ps at FF through the order's spares
     - sign-off, timing, and order_paths
   * - patched testbench on the RTL
     - every run passes, with the checks of release 2.1 in *Verification*
     - sign-off, function
   * - coverage of the patched RTL
     - lines 99.65%, branches 99.54%
     - sign-off, function
   * - mutants of the patched RTL
     - 28 of 30 caught, control mutants 19 of 20, none drawn in the new
       logic, and eight faults planted in the new logic each caught
     - sign-off, function
   * - patched testbench on the netlists
     - every run passes on the patched synthesized netlist and the order's
       final netlist, from three random starts and from all ones
     - sign-off run 12, gatesim
   * - clk_div2 insertion and skew
     - 896 sinks, up to 344.6 ps at SS, skew 20.0 ps at SS and FF, and
       clk_core skew 36.0 ps
     - check_clocks
   * - crossing skew clk_core to clk_div2
     - 50.2 ps at SS and 30.8 ps at FF, over 852 clk_div2 crossing registers
       (851 in release 2.0)
     - check_clocks
   * - neighbour arrival against the committed means
     - within 5 ps (+1.9, -0.3 and +4.7 ps on clk_core, clk_div2 and
       clk_div4)
     - check_budget
   * - four-state reset, with the bit known at its reset value
     - uncorrected_report_mask and ctrl_uncorrected_report_mask known and 0
       from R+8, where the clk_div2 domain runs, to the end of the run
     - check_xprop
   * - scan shift
     - 10,530 flops in eight chains, as in release 2.0
     - check_scan
   * - spares used against the script's list, other spares on their ties
     - the 13 used on exactly their listed nets, the other 707 on their ties
     - check_floorplan
   * - hand-off views
     - LEF and SDC identical to release 2.0's
     - ``make views`` on the order's layout
   * - power outside the macros, TT (estimate)
     - 13.01 mW (13.00 mW in release 2.0, at most 13.1 mW)
     - sign-off run 12, power
   * - static IR drop (estimate)
     - 1.89% (13.2 mV), as release 2.0
     - sign-off run 12, ir
   * - DRC and LVS
     - no DRC violation on 56 of the 280 windows, LVS traced to the cells'
       pins, router violations 0
     - sign-off run 12, drc and lvs
   * - sign-off verdict of the order's configuration
     - SIGNOFF PASS, 30 passed, goals 14 of 14 (no cell added, removed,
       moved or resized, 28 nets rerouted), and every own check passing on
       the order's layout
     - sign-off run 12 (runs/eco_3.rst)

The least slack through each spare of the order, on the sign-off layout and
parasitics, is given below in ps. The crossing's gates carry the least setup
slack of the order.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Spares (role)
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
   * - spare_7_flop D (write)
     - 568.3
     - 117.2
     - 802.5
     - 54.1
   * - spare_7_flop QN, mask, mask_drive, raise_n, raise (crossing)
     - 74.2
     - 127.6, 155.8, 271.1, 268.6, 319.6
     - 653.1
     - 54.1, 65.4, 109.8, 109.8, 137.3
   * - keep
     - 613.6
     - 127.6
     - 823.5
     - 54.1
   * - read_term_n
     - 1,982.7
     - 155.8
     - 2,210.0
     - 65.4
   * - read_other_n, read_value (read)
     - 831.3
     - 143.9
     - 1,007.7
     - 60.3
   * - write_data_n
     - 722.8
     - 117.2
     - 876.6
     - 54.8
   * - write_set, next_n, next
     - 568.3
     - 117.2
     - 802.5
     - 54.8, 54.1, 54.1

Supply grid over the payload macro (release 2.2)
------------------------------------------------

Release 2.2 is the order payload_grid, a metal-only change of the supply grid
on release 2.1's final layout. It adds M8 straps of VDD and VSS over the
payload macro, with V7 arrays to the M7 straps of their net and V8 arrays to
the M9 straps, and changes nothing else. The cells, the placement, the clock
tree, the netlist and every wire and via of M1 to M7 and of M9 are release
2.1's, so the function, the RTL, the scan chains and the testbench's results
are release 2.1's too.

Cause
~~~~~

The payload macro (u_core.u_payload.g_rows32.u_macro) lies at x 155.859 to
161.939 um and y 62.256 to 79.056 um, and draws 5.44 mW, about 7.8 mA a rail,
in sign-off's power. Its own grid runs from M5 to M7 and is sound. Current
leaves it only through the core's M8 straps that cross it, and runs along M8
to the nearest M9 strap of its net. The VSS strap at y 68.16 to 69.76 crosses
the macro whole and meets its three VSS M7 straps with arrays of 147 cuts,
and the VSS M9 strap at x 154.56 lies across the macro's west edge. The VDD
strap at y 78.96 to 80.56 overlaps only the top 0.1 um of the macro. Two of
the macro grid's VDD M7 straps (x 157.167 and 161.487) reach it with 147 cuts
each and the third only with 14, and the current then runs along that one
strap to the VDD M9 straps at x 165.36 and 143.76. VDD therefore drops 1.89%
at the macro and VSS 0.82%, against the 1.5% for which the grid is designed.

Static solver
~~~~~~~~~~~~~

The straps were chosen with OpenROAD's static solver on release 2.1's layout
(``make -f checks.mk grid_drop``, scripts/ir_static.tcl). It takes sign-off's
power of each instance from the power report of a sign-off run, adds the
specification's 2 mW to each 256x64 macro and 1 mW to the payload macro, and
feeds each net over its M9 pins alone, as sign-off does. Sheet resistances
are the kit's: the platform's resistance per um times each layer's width,
with M7's 0.401 ohm a square for M8 and M9. On release 2.1's layout and the
power of sign-off run 12 it gives 1.89% on VDD and 0.82% on VSS at the
payload macro, sign-off's figures, and the power of sign-off run 13 gives the
same figures to 0.01%. Each candidate is drawn on release 2.1's
layout by the order's own procedure before the net is solved.

.. list-table::
   :header-rows: 1
   :widths: 34 11 22 11 22

   * - Straps added (y in um, 1.6 um wide)
     - VDD
     - Worst point on VDD
     - VSS
     - Worst point on VSS
   * - none (release 2.1)
     - 1.89%
     - payload macro
     - 0.82%
     - payload macro
   * - VDD 70.96
     - 0.96%
     - payload macro
     - 0.82%
     - payload macro
   * - VDD 64.00
     - 0.94%
     - payload macro
     - 0.82%
     - payload macro
   * - VDD 64.00 and 70.96
     - 0.86%
     - cell at (106.1, 68.3), macro 0.69%
     - 0.82%
     - payload macro
   * - VDD 64.00 and 70.96, VSS 76.00 (chosen)
     - 0.86%
     - cell at (106.1, 68.3), macro 0.69%
     - 0.61%
     - directory way 0 at (38.9, 93.4), payload macro 0.55%

One VDD strap over the macro takes VDD below 1%, but leaves the macro with
one whole VDD strap, as in sign-off run 11, whose moved macro read 1.57%.
With two VDD straps the worst VDD point moves to a standard cell west of the
macro, at release 2.0's figure, and the macro reads 0.69%. The VSS strap gives
VSS its second whole strap over the macro, and its worst point moves to
directory way 0. Both nets then stay under 1.3% with margin.

Straps
~~~~~~

Each strap runs from the nearest M9 strap of its net west of the macro to the
nearest east of it, or further where an M7 strap of its net lies across its
end, and is a pin shape of its net. Where it crosses a whole M7 or M9 strap of
its net it takes the array that the grid already uses for that crossing
(via7_8_544_1600_21_7_78_78 of 147 cuts, via8_9_1600_1600_14_14_114_114 of 196
cuts). The metal of these arrays lies inside both straps.

.. list-table::
   :header-rows: 1
   :widths: 8 8 36 10 22 16

   * - Net
     - Layer
     - Box (um)
     - Width
     - V7 arrays at M7 x
     - V8 arrays at M9 x
   * - VDD
     - M8
     - (143.760, 64.000) to (166.960, 65.600)
     - 1.6 um
     - 148.688, 157.167, 159.327, 161.487
     - 143.76, 165.36
   * - VDD
     - M8
     - (143.760, 70.960) to (166.960, 72.560)
     - 1.6 um
     - 148.688, 157.167, 159.327, 161.487
     - 143.76, 165.36
   * - VSS
     - M8
     - (154.088, 76.000) to (177.760, 77.600)
     - 1.6 um
     - 154.088, 156.087, 158.247, 160.407, 164.888, 175.688
     - 154.56, 176.16

.. figure:: images/sf_slice_payload_grid.png
   :width: 560

   The new straps (orange VDD, cyan VSS) over the payload macro (grey
   outline), with the M8 straps of release 2.1 (red VDD, blue VSS), the M7
   straps of the macro's grid and of the core (hatched, light) and the M9
   straps (dark), from (140, 56) to (180, 86) um. Drawn by flow/grid_picture.py
   from the order's DEF.

.. figure:: images/sf_slice_drop_VDD.png
   :width: 560

   Static drop on VDD from (150, 58) to (170, 84) um, release 2.1 on the left
   and the order on the right, the worst node in each 0.5 um square, in bands
   of 0.2% from blue (under 0.2%) to red (2% and over). The payload macro is
   one node of the solver at (158.9, 70.8) um: red (1.89%) before and green
   (0.69%) after. Drawn by flow/drop_map.py from ``make -f checks.mk
   grid_drop``.

.. figure:: images/sf_slice_drop_VSS.png
   :width: 560

   The same for VSS (0.82% at the macro before, 0.55% after).

The order adds 14 V7 arrays (2,058 cuts) and 6 V8 arrays (1,176 cuts). The
chip's grid joins the slice's straps on M8 too, on the slice's pitch and
offset and up to 2 um wide, and the kit wants 1.0 um beside an M8 strap wider
than 1 um. Every new strap therefore keeps at least 1.2 um from the edges of
the existing straps of either net, and 1.0 um from the other new straps:

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - New strap
     - Strap below (gap)
     - Strap above (gap)
   * - VDD 64.00 to 65.60
     - VDD 57.36 to 58.96 (5.04 um)
     - VSS 68.16 to 69.76 (2.56 um)
   * - VDD 70.96 to 72.56
     - VSS 68.16 to 69.76 (1.20 um)
     - new VSS 76.00 to 77.60 (3.44 um)
   * - VSS 76.00 to 77.60
     - new VDD 70.96 to 72.56 (3.44 um)
     - VDD 78.96 to 80.56 (1.36 um)

The order's script (eco/payload_grid/fast.tcl, with straps.tcl and plan.tcl)
finds the payload macro, the M7 straps of its grid and the core's M8 and M9
straps by query. It stops on a strap that does not lie whole over the macro,
on a gap under the figures above, on a crossing strap of another width, or on
a strap that meets other than two M9 straps. It then compares the supply
shapes of both nets on M7 and M9 with those before the change, and stops
unless the only new ones are the metal of its own arrays inside existing
straps. ``make -f checks.mk order_faults ECO=payload_grid`` shows that check
failing on a VDD strap drawn on M7 over the macro, and check_floorplan
failing on a signal wire moved to M8. Its report is
reports/payload_grid_plan.rpt.

The new M8 shapes lie above M7 signal wires and add to their capacitance, so
timing is signed off again with extracted parasitics in both modes at SS, TT
and FF. Sign-off's DRC runs on a sample of the die's windows and counts the
kit's M8 width and spacing and its V7 and V8 enclosure rules as rules that
stock blocks break, so the flow's own deck also runs over the new shapes with
2 um around them (``make -f checks.mk grid_drc``), on release 2.1's GDS and on
the order's, with every rule reported and the M8, V7 and V8 rules judged.
The region is (141.7, 62.0) to (179.8, 79.6) um, flattened, so that it holds
the cells and vias under the straps.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Rule
     - Release 2.1
     - Order
     - New markers
   * - every M8 rule
     - 0
     - 0
     - 0
   * - V7.W.1
     - 28
     - 28
     - 0
   * - V8.W.1
     - 56
     - 56
     - 0
   * - V7.M8.AUX.2
     - 1,295
     - 3,353
     - 2,058
   * - every other V7 and V8 rule
     - 0
     - 0
     - 0
   * - the deck's 64 other rules with markers
     - 9,043
     - 9,043
     - 0

V7.M8.AUX.2 is described as asking that a V7 cut be exactly as wide as the
M8 wire across it. As coded, it passes a cut only where an M8 wire ends
flush with the cut. ``make -f checks.mk grid_drc_probe`` draws single
crossings and runs the deck on them, with this result:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Crossing
     - V7 and M8 markers
   * - the kit's VIA78 cut on a 40 nm M8 wire
     - V7.M8.AUX.2
   * - a 32 nm cut on a 32 nm M8 wire
     - V7.M8.AUX.2, M8.W.1, M8.L.1
   * - a 32 nm cut inside a 1.6 um strap
     - V7.M8.AUX.2
   * - a cut 1.6 um tall across a 1.6 um strap
     - V7.M8.AUX.2
   * - a cut as tall as a 40 nm wire
     - V7.M8.AUX.2
   * - a 40 nm wire that ends at the cut
     - M8.W.3 (the probe wire's length)

No cut inside a strap, of any shape, passes the rule, so it marks every cut
of every V7 array of the grid, release 2.1's 1,295 in the region among them.
The 2,058 new markers are exactly the cuts of the order's 14 arrays, which
are the grid's own array for that crossing. No other rule gains a marker, and
no M8 spacing or width marker appears. The order therefore does not meet the
plan's bar of no new marker in the region on this rule, and no strap joined
to the M7 straps that it crosses could meet it. The run is listed as a miss
with this reason (``make -f checks.mk grid_drc`` fails on it). Sign-off's drc
decides, and counts this rule among those that stock blocks break.

Injection handshake (release 2.3)
---------------------------------

Release 2.3 is the order inject_handshake, a metal-only change of function on
release 2.2's final layout made with the spare cells only. It mends the
ERR_INJECT arm, which every release up to 2.2 can lose when a write meets the
use of the previous injection. Only the logic of the arm in the AXI4-Lite
registers changes. Cells, placement, fill and every wire and via of V7 to M9
are release 2.2's, and the order's nets alone are routed anew on M1 to M7.
Ports, pins, outline, LEF and SDC are release 2.2's, so the block is a drop-in
replacement for it.

Cause
~~~~~

The core takes an armed injection at the D3 of a lookup's own directory
write, which sets inject_taken. inject_used loads inject_taken and the arm
only at the clk_core edges between clk_div2 edges, so that it is stable
across each clk_div2 edge, and the register block reads it at its clk_div2
edges. A take at a clk_div2 edge t therefore shows in the register block at
t+2, and a take between edges at t+3 (clk_core edges). The block waits with a
new ERR_INJECT write while it sees the use, but it decides that one clk_div2
edge before the write is taken.

In the table, edge 0 is the clk_div2 edge at which a write to ERR_INJECT
with bit 0 set is taken and BVALID rises. A take at edge -3 or -2 shows at
edge 0, and the use, which wins over a write of the same edge, clears the new
arm at once. A take at edge -1 or 0 shows at edge 2 and clears the arm that
the write had set. Either way the core sees the arm fall, ends its handshake,
and makes no second injection. The write was answered OKAY and its bits 7:1
were taken. A take at edge -4 or earlier shows at edge -2, in time to hold
the write back, and a take at edge 1 or later is of the new arm.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Take at
     - Use seen at
     - Release 2.2
   * - -4 or earlier
     - -2 or earlier
     - the write waits for the use, correct
   * - -3, -2
     - 0
     - the use clears the new arm at the write's own edge
   * - -1, 0
     - 2
     - the use clears the new arm one clk_div2 edge after the write
   * - 1 or later
     - 4 or later
     - the take is of the new arm, correct

These are the four offsets at which the testbench's collision sweep fails on
release 2.2 (the request leads the write by 1 to 4 clk_core cycles). A flag
that is set only when a write meets a use already seen mends the first pair
and not the second.

Rule
~~~~

There is one arm. A write with bit 0 set arms it with the written fields, a
later write replaces an arm that the core has not taken, and a write with bit
0 clear disarms. The core applies the arm once, to the first own-write D3 in a
clk_core cycle in which it sees the arm, so a lookup already in I1 to D2 can
take it. From release 2.3, an arm written by a write answered OKAY is never
cleared by the use of an earlier arm. It is applied exactly once, unless a
later ERR_INJECT write or a reset is taken before its use, and no arm is
applied twice. Each injection carries the fields of the last write taken
before it. A write that meets no use behaves as in release 2.2, and the reset
sweep, poison clears and correction write-backs are never injected. From the
write response until the use, ERR_INJECT bit 0 and STATUS bit 14 read 1.

Pending flag
~~~~~~~~~~~~

The register block gains a flag, inject_pending, on clk_div2. Every
ERR_INJECT write taken with byte 0 strobed loads it with bit 0, the domain's
reset clears it, and otherwise it is held while the block sees inject_used
high and cleared at the first edge at which it sees inject_used low. The arm
is held with the flag ORed in, so at that edge the flag raises the arm again,
which is harmless where the arm is still set. Reads of ERR_INJECT bit 0 and
STATUS bit 14 take the arm ORed with the flag. The flag is held outside the
scan chains, so it is ANDed with the inverse of scan_mode before any use, and
scan capture sees its reset value. In the RTL:

.. code-block:: systemverilog

   inject_pending_live = inject_pending && !scan_mode
   inject_armed = inject_arm || inject_pending_live

   write taken (byte 0): inject_arm <= D[0], inject_pending <= D[0]
   otherwise:            inject_arm <= inject_armed
                         inject_pending <= inject_pending_live && inject_used
   inject_used seen:     inject_arm <= 0

The tables give the edges of the register block (even) and the core's edges
between them (odd) for the three cases. P is the flag and A the arm.

A take at the write's clk_div2 edge (edge 0), seen at edge 2:

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Edge
     - Register block
     - Core
   * - 0
     - write: A 1 with the new fields, P 1
     - inject_taken 1, S1 carries the old fields
   * - 1
     -
     - inject_used 1
   * - 2
     - use seen: A 0, P held
     -
   * - 3
     -
     - A low: inject_taken 0, inject_used 0
   * - 4
     - no use: A raised, P 0
     -
   * - 5 or later
     -
     - the first own-write D3 takes the new arm

A take between edges (edge -3), seen at the write's edge:

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Edge
     - Register block
     - Core
   * - -3
     -
     - inject_taken 1, S1 carries the old fields
   * - -1
     -
     - inject_used 1
   * - 0
     - write and use: A 0 with the new fields, P 1
     -
   * - 1
     -
     - A low: inject_taken 0, inject_used 0
   * - 2
     - no use: A raised, P 0
     -
   * - 3 or later
     -
     - the first own-write D3 takes the new arm

A write whose arm the core takes first (take at edge 1, seen at edge 4):

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Edge
     - Register block
     - Core
   * - 0
     - write: A 1 with the new fields, P 1
     -
   * - 1
     -
     - inject_taken 1, S1 carries the new fields
   * - 2
     - no use: A held, P 0
     -
   * - 3
     -
     - inject_used 1
   * - 4
     - use seen: A 0, P stays 0
     -

No arm is lost. A write was too late for the previous use exactly when the
block sees that use at the write's edge or the next, and in both cases the
flag is still set when the use is seen, outlives it, and raises the arm one
edge after the block sees inject_used low. The core saw the arm fall at the
clk_core edge between, so it has cleared inject_taken and takes a fresh
injection with the fields of the write.

No arm is applied twice. A use that first shows at the write's edge or the
next is of a take at edge 0 or earlier, whose D3 read the fields before the
write changed them, so it was the previous arm's. A use that first shows two
or more clk_div2 edges after the write is of the new arm, and the flag was
cleared at the edge after the write, when the block still saw inject_used
low, so nothing raises the arm again. The next ERR_INJECT write is taken three
clk_div2 edges after the last at the earliest (write response, then idle),
and the flag is always clear by then, so a write never meets a set flag.

The arm reaches the core at the write's edge, or 2 clk_core cycles later when
the use shows at that edge, or 4 cycles later (two clk_div2 cycles, 5 ns at
800 MHz) when it shows at the next. A take then shows in ERR_INJECT bit 0 and
STATUS bit 14 2 clk_core cycles after a take at a clk_div2 edge and 3 after
one between edges.

Taps and spares
~~~~~~~~~~~~~~~

The order's RTL and test patches are made against the copy that
uncorrected_mask's patches give, since both orders change the same lines of
the register block, and make applies the patches of every order along the
chain in turn (uncorrected_mask, then inject_handshake) in ``make eco``, in
CI's patched copy and in ``make signoff``. The equivalence of the routed
netlist is therefore with RTL that holds CTRL bit 2 and the fix. The script
(eco/inject_handshake/fast.tcl) runs in one session at the fast corner on
payload_grid's final database. It finds every tap by query from named
registers and pins and stops where one differs from the plan. The nets below
are those of release 2.2's final layout, from the order's plan report
(inject_handshake_plan.rpt in its build folder).

.. list-table::
   :header-rows: 1
   :widths: 18 60 22

   * - Tap
     - Found from
     - Net
   * - arm
     - pin A1 of the AO32 that selects the arm's next value, behind the AND3
       that loads u_axi.inject_arm with the clk_div2 reset clear and QN of
       u_core.u_dir.inject_used. A1 must be the arm through one inverter,
       A2 and A3 the inverted write enable, B1 axi_wdata[0] and B2 the write
       enable.
     - _013689_
   * - loads of the arm
     - every load of the arm must lie in exactly one cone: the arm's own
       (the AO32), the read logic of axi_rdata[0] (an OA332) or of
       axi_rdata[14] (an AO332), or the core's inject_taken, s1_inject and
       inject_used. The first three move to the armed term, the four core
       loads stay.
     -
   * - arm, inverted
     - QN of u_axi.inject_arm
     - _010152_
   * - use, inverted
     - QN of u_core.u_dir.inject_used, on the AND3
     - _010482_
   * - write enable or reset (E)
     - pin A1 of the AO32 that loads ERR_INJECT bit 2 (inject_bit[0]), an
       OR2 of the write enable and the clk_div2 reset. The write enable's
       fan-in must hold axi_awaddr[5:2], axi_wstrb[0], axi_awvalid and
       axi_wvalid (14 registers and ports).
     - _028025_
   * - write data bit 0, cleared by the reset
     - the one AND2 that takes axi_wdata[0] and the reset clear (net5774)
     - _020006_
   * - scan_mode
     - of the four nets that carry scan_mode at its own polarity, the one
       nearest the arm
     - scan_mode

The flag's next state is E D0 + E_n P used, with D0 the cleared write data
and P the flag after its scan forcing. Seven gates and the flop take it from
the nearest free spares of each kind (the clusters nearest the arm have spent
their gates on release 2.1's order):

.. list-table::
   :header-rows: 1
   :widths: 16 24 30 30

   * - Gate
     - Spare
     - Inputs
     - Output
   * - flag
     - spare_6_flop, DFFHQNx1
     - next, clock leaf 16 of clk_div2
     - pending_n
   * - live
     - spare_16_nor1, NOR2
     - pending_n, scan_mode
     - P after scan forcing
   * - seen
     - spare_16_nor0, NOR2
     - used_n, E
     - use seen and no write or reset
   * - hold_n
     - spare_6_nand0, NAND2
     - live, seen
     - hold term, inverted
   * - set_n
     - spare_16_nand1, NAND2
     - E, D0
     - set term, inverted
   * - next
     - spare_16_nand0, NAND2
     - set_n, hold_n
     - flag's next state
   * - live_n
     - spare_6_inv0, INV
     - live
     -
   * - armed
     - spare_15_nand0, NAND2
     - arm_n, live_n
     - the arm ORed with the flag, to the hold input and both reads

clk_div2 has one leaf within 10 um of the flop, leaf 16 (27 sinks, least
hold slack 18.1 ps at FF), and the flop joins it. The plan counts 18 nets: 8
new and 10 of the layout that gain or lose pins (the arm, its inverse, the
use, E, D0, scan_mode, the clock leaf and the tie nets of clusters 6, 15 and
16). The goal of rerouted nets is that count. The new nets' half perimeters
are 3.0 um (set_n) to 27.4 um (live_n), and at FF with the new wires
estimated the least setup slack through the new gates is 760 ps (the use's
crossing from clk_core) and the least hold slack 38.9 ps (the flop's data).
Sign-off gives the slow corner (*Verification* below and runs/).

Clusters within 30 um of the arm were 6 (10.7 um), 7, 16, 15 and 8 (24.4
um), and of the read logic 7 (4.8 um), 6, 15, 8 and 16. Cluster 7 has only
its buffers left, so eight spares came from clusters 6, 15 and 16, within the
plan's estimate of 18 spares and 40 nets.

.. figure:: images/sf_slice_inject_handshake.png
   :width: 600
   :alt: the order's spares and routed nets over the macros and spare clusters

   The eight spares that the order uses (red) and the routed wires of the
   nets that join them, tie nets aside (blue), over the macros and the other
   spare clusters (grey), from sign-off run 16 (``make eco``, order.png in
   the order's build folder). The long wire is scan_mode, which the order
   taps and which is therefore routed anew.

Tests of the order
~~~~~~~~~~~~~~~~~~

The order's test patch (eco/inject_handshake/20-tb.patch, made against the
testbench of uncorrected_mask's patches) gives the reference model the rule
above. It keeps the ERR_INJECT writes and resets that the bench sees at the
pins, each with its clk_div2 edge, and an own directory write whose D3 ends
at edge E takes the arm of the last write before E if that arm is set and
not yet used. The model then expects the injection's record and poison and
the read-back of ERR_INJECT bit 0 and STATUS bit 14. It runs in every test,
so the rule is held per arm in every run. A wrong field shows at once as a
wrong syndrome and a second use as an unexpected record. A lost arm shows
when a later lookup reads the set that it should have flipped, which the
collision sweep always sends and the other tests only sometimes (tb/pending).
The bench reaches no signal inside the slice, so this check at the pins
stands for an assertion on the core.

The collision sweep runs in the errors run of the order's bench, so it runs
in ``make signoff`` and in CI on the order's configuration. For each of 32
offsets (-16 to 15 clk_div2 cycles) it arms bit 10, sends a request that
writes the directory, and sends a second ERR_INJECT write that arms bit 20.
The request leads or trails the second write by 2 x offset + phase clk_core
cycles, so at every offset the request's D3 ends once in each clk_core cycle
of a clk_div2 period. Each offset runs three rounds: both phases, with two
single flips or two double flips by the offset's parity, and a third round
whose second write disarms. Each injection is checked at the pins by its
CORRECTED or UNCORRECTED record and, for a double flip, by the poison that it
leaves (completion status, POISON words and STATUS), which is cleared before
the next round. ERR_INJECT is read after the write response and after both
uses, and a read of ERR_INJECT (phase 0) or STATUS (phase 1) whose address
goes out with the write response must read bit 0 as 1. The sweep ends with
a scan step, in which scan_mode rises while only the flag holds the arm, and
ERR_INJECT must then read the arm alone. From then on the home agent takes
no completion, since the slice runs from scan_clk and a completion in flight
stays valid over several clk_core cycles. The sweep takes about 2 s.

At commit 6a9073b, ``make -f checks.mk inject_sweep`` runs the sweep alone on
release 2.3's RTL and passes when all 96 rounds keep the rule, and
``inject_sweep_before`` runs it
on release 2.2's RTL (uncorrected_mask's patches and the order's test patch
only) and passes only when exactly the four colliding rounds break: offset -2
in both phases (single flips) and offset -1 in both phases (double flips),
the requests whose D3 ends 0 to 3 clk_core cycles before the second write's
edge. ``make -f checks.mk inject_collision`` stays the listed miss of the
releases up to 2.2 on their own testbench.

Sign-off's draw of 30 mutants seldom lands in a dozen new lines, so faults
were planted in the new logic, each as a patch on the patched sources
(tests/cases/inject_handshake_fault_*.patch). ``make -f checks.mk
inject_handshake_faults`` runs the sweep on each and fails unless each is
caught. ``make signoff`` runs it and inject_sweep_before with the order at
that commit. From release 3.0 on, inject_sweep and inject_handshake_faults run
on rtl/, which holds the flag, at the period of the design file, and
inject_sweep_before and inject_collision build from 6a9073b only.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Fault
     - Rounds broken
     - First failing check
   * - set term (a write never sets the flag)
     - 4
     - a CORRECTED record of the second arm never arrives
   * - hold term (the flag not held while the use is seen)
     - 2
     - a completion lacks the poison of the second double flip
   * - raise term without inject_used (the arm raised while the use is
       seen)
     - 2
     - a completion lacks the poison of the second double flip
   * - ERR_INJECT read OR left out
     - 1
     - ERR_INJECT bit 0 reads 0 with the second write's response
   * - STATUS read OR left out
     - 1
     - STATUS bit 14 reads 0 with the second write's response
   * - scan forcing left out
     - scan step
     - ERR_INJECT bit 0 reads 1 while scan_mode is high and only the flag is
       set

The own checks of the order take the union of the spares along its chain:
release 2.1's thirteen and the order's eight. check_floorplan, the clock
check, the scan shift, the SLVT share, the port budgets and top timing run
on the order's layout, and the four-state run on its patched RTL with the
flag, the flag after its scan forcing and the armed term among the watched
registers (XPROP define INJECT_PENDING, with UNCORRECTED_REPORT_MASK). Each
changed check is seen to fail once on a bad input. check_floorplan fails on
the order's layout with either order's list alone (fault_order_union), the
clock check on the list held against the order's start, where the new flop
is still tied (fault_order_clocks), and the four-state run on the flag reset
to 1, which raises the arm after reset (fault_order_xprop). The four-state
run does not see the flag left without reset: the first clk_div2 edge samples
the domain's reset as unknown, the RTL takes the hold term, which is 0 while
the core holds inject_used low, and the flag is known from then on. This is
listed in tb/pending.

Speed grade 900 (release 3.0)
=============================

Release 3.0 is sf_slice at a clk_core period of 1.111 ns at the slow corner
(SS, 0.63 V, 100 C), for the chip's faster part, which runs clk_core at 900
MHz. It is made from release 2.3's function and takes release 2.3's slot: the
outline, ports, pins (signal and supply, release 2.2's M8 straps over the
payload macro included), pin order and pin layers are release 2.3's, and so is
the behaviour of every pin in every clk_core cycle. The chip takes release 3.0
in place of release 2.3 with no change to its floorplan, grid, routing or
software. The level keeps its name, sf_slice, and its clocks, modes and port
prefixes. Releases 2.0 to 2.3 stay as signed off at 800 MHz and build from
commit 6a9073b.

Periods and limits
------------------

The grade's limits scale the three functional periods by 800/900 and keep the
clock uncertainty in picoseconds, because the chip clock's jitter and the
tree's noise do not shrink with the period. scan_clk stays at 10 ns. The SRAM
power estimates scale by 900/800, to 2.25 mW for each 256x64 directory macro
and 1.125 mW for the payload macro. The die is release 2.0's frozen die.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 20 32

   * - Clock
     - Period
     - Release 2.x
     - Uncertainty, setup and hold
     - Mode
   * - clk_core
     - 1.111 ns
     - 1.25 ns
     - 40 ps and 10 ps
     - func
   * - clk_div2
     - 2.222 ns
     - 2.5 ns
     - 75 ps and 10 ps
     - func
   * - clk_div4
     - 4.444 ns
     - 5.0 ns
     - 150 ps and 10 ps
     - func
   * - scan_clk
     - 10 ns
     - 10 ns
     - 300 ps and 10 ps
     - shift

Port budgets
~~~~~~~~~~~~

The port budgets keep their shares of the period (*Port budgets*), so in
picoseconds they shrink with it. Each counts from the block's own mean clock
arrival at its registers, and the neighbour offset at SS is the cap less that
mean (350 ps on clk_core, 420 ps on the divided clocks), from the means that
constraints/clock_means.tcl holds for release 3.0's tree.

.. list-table::
   :header-rows: 1
   :widths: 22 12 10 14 14 14 14

   * - Ports
     - Clock
     - Share
     - Budget at 1.111 ns
     - Budget at 1.25 ns
     - Neighbour offset, SS
     - Release 2.x offset
   * - ha_*
     - clk_core
     - 40%
     - 444.4 ps
     - 500.0 ps
     - 56.1 ps
     - 58.9 ps
   * - rst_*, div2_phase, div4_phase
     - clk_core
     - 40%
     - 444.4 ps
     - 500.0 ps
     - 56.1 ps
     - 58.9 ps
   * - scan_* in func mode
     - clk_core
     - 50%
     - 555.5 ps
     - 625.0 ps
     - 56.1 ps
     - 58.9 ps
   * - ccix*
     - clk_div2
     - 50%
     - 1,111.0 ps
     - 1,250.0 ps
     - 104.6 ps
     - 90.8 ps
   * - axi_*
     - clk_div2
     - 55%
     - 1,222.1 ps
     - 1,375.0 ps
     - 104.6 ps
     - 90.8 ps
   * - ras_*
     - clk_div4
     - 55%
     - 2,444.2 ps
     - 2,750.0 ps
     - 129.0 ps
     - 125.9 ps

The integration notes give the same figures for the chip team.

Clock means
~~~~~~~~~~~

``make -f checks.mk clock_means`` measured the slow-corner means of the tree
at 1.111 ns on the final layout, with extracted wires, and
constraints/clock_means.tcl holds them: clk_core 293.9 ps, clk_div2 315.4 ps
and clk_div4 291.0 ps, against release 2.x's 291.1, 329.2 and 294.1 ps.
``check_budget`` holds the built tree to them within 5 ps in every sign-off.
The neighbour arrival at SS therefore stays at each cap.

Pipeline and cycles
-------------------

Every pipeline table of this specification holds unchanged in clk_core cycles
(*Pipeline and latency*, *Throughput*): a lookup is accepted at edge 0, a snoop
leaves at edge 8, the completion follows 3 cycles after the last response, and
the testbench's cycle bounds are the same. No stage, latency or stall is added,
since the snoop latency is at its limit of 8 cycles.

RTL
---

rtl/ holds release 3.0's RTL: release 2.0's RTL with both orders' RTL patches
folded in unchanged, as ordinary RTL.

- CTRL bit 2 (uncorrected_mask, release 2.1) is a register with reset in the
  AXI4-Lite register block. Synthesis makes it a scan flop, and the scan
  stitch puts it on a chain like every other register. The mask keeps its
  scan_mode term: while scan_mode is high the core sees it clear.
- The ERR_INJECT pending flag (inject_handshake, release 2.3) is a register
  with reset beside the arm, on the chains likewise. It keeps its scan_mode
  term, which the test patch of inject_handshake reads: while scan_mode is
  high the flag reads as clear, so ERR_INJECT bit 0 and STATUS bit 14 read the
  arm alone.

Only comments change against the patched RTL. ``make -f checks.mk
equiv_release`` synthesizes commit 6a9073b's RTL with the two RTL patches and
the present RTL alike and proves them equal register by register, with every
port and both clocks free; fault_equiv_release shows the proof failing on
release 2.3's RTL with the pending flag's scan term removed.

The timing table at 1.111 ns (below) called for no restructuring: the
failing paths met with sizing and threshold swap on the failing paths alone,
so release 3.0's RTL holds no timing change, and its synthesized netlist
differs from release 2.3's only by synthesis at the new period (48,686 cells
and 12,804.9 um2 with the macros, against 48,401 and 12,771.6 um2).

Timing by path class
--------------------

The first synthesis and global placement at 1.111 ns, with scan flops, clock
gates, OCV and uncertainty in, gave the setup slack by path class below
(``make path_classes``, SS, estimated wires, ideal clocks). A path falls in the
first class whose rule its worst path meets (scripts/path_classes.py). The
column *wires* is the part of the worst path's delay that lies on wires.

.. list-table::
   :header-rows: 1
   :widths: 30 24 24 22

   * - Class
     - Global placement
     - Detailed placement
     - Worst placed path
   * - clock gate enables
     - over 150 ps
     - over 150 ps
     - none
   * - crossings
     - +94.0 ps
     - -55.3 ps, 24 failing, TNS -316 ps
     - 26 stages, 33 ps on wires
   * - home agent inputs
     - +35.7 ps
     - +16.7 ps
     - 19 stages, 95 ps on wires
   * - other ports
     - +124.9 ps
     - +88.2 ps
     - 6 stages, 65 ps on wires
   * - SRAM addresses and enables
     - +31.9 ps
     - +18.8 ps
     - 12 stages, 37 ps on wires
   * - I1 conflict check and allocation
     - +34.2 ps
     - over 150 ps
     - none
   * - D2 correction and tag compare
     - -56.1 ps, 4 failing, TNS -178 ps
     - +27.2 ps
     - 17 stages, 28 ps on wires
   * - D3 merge and victim choice
     - -51.1 ps, 6 failing, TNS -121 ps
     - +23.1 ps
     - 32 stages, 18 ps on wires
   * - snoop pick
     - +89.5 ps
     - +81.6 ps
     - 22 stages, 11 ps on wires
   * - completion
     - +129.9 ps
     - +110.3 ps
     - 17 stages, 64 ps on wires
   * - tracker
     - +15.1 ps
     - +16.5 ps
     - 22 stages, 91 ps on wires
   * - other
     - -16.4 ps, 1 failing, TNS -16 ps
     - +57.4 ps
     - 14 stages, 104 ps on wires

The failing classes were the crossings from the CCIX port units' response
registers (clk_div2) into the tracker's entry state and, at global placement,
D2's tag compare and the D3 bypass from the result history. The crossings
fell from +94.0 ps to -55.3 ps between global and detailed placement, once
the scan chains were stitched and the design repaired for slew and load: the
worst one's response register then drove 8.2 fF and took 131 ps. Each is
logic-deep (14 to 26 stages) with 33 to 101 ps of its delay on wires, so no
placement of its cells could recover its loss, and the first lever that
reached them was the second: sizing and threshold swap on the failing paths.
Placed timing at SS was -55.3 ps, within 5% of the period (55.6 ps), so the
tree and routing went ahead.

- Placement: no change. The flow's global placement is already timing
  driven, and the failing paths hold at most a tenth of their delay on wires.
- Sizing and threshold swap on failing paths only: the layout tool's setup
  repair before detailed routing otherwise sizes every cell together, most
  of them on paths that met (15,491 cells resized after the tree at 1.111
  ns). The grade takes the repair that changes the failing paths' cells
  alone. After the tree clk_core read -94.7 ps at 212 endpoints, which
  that repair left as they were. After global routing it read -97.4 ps at
  251 endpoints, and the repair resized 190 cells (81 up, 3 down, 106
  threshold swaps) and met setup at +12.5 ps.
- Restructuring in the RTL: none needed.

Layout
------

The floorplan is release 2.3's: the same macros in the same places and
orientations, the same regions, channels and pins, so the payload macro keeps
its box under release 2.2's straps. The grid script draws those three M8
straps itself, at release 2.2's places, with the same V7 and V8 arrays. The
clock tree stays LVT. One change of the tree came from the grade: a clock
gate whose registers run more than 15 ps after clk_core's mean on the
placement estimate takes its clock one level higher (*Clock tree*), which
moved one gate and brought clk_core's skew at SS from 41.3 ps to 36.9 ps.
Release 2.0's 720 spares stay, and the eight chains are stitched again.

Results
-------

Sign-off run 19, ``make signoff`` in a clean clone, gave the figures below at
1.111 ns (runs/, *Speed grade 900: release 3.0*, with release 2.3's figures
at 800 MHz beside them).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 3.0, 1.111 ns
     - Release 2.3, 1.25 ns
   * - setup at SS, func
     - +39.2 ps
     - +43.1 ps
   * - hold at FF, TT and SS
     - +13.8, +24.5 and +32.0 ps
     - +11.5, +23.0 and +38.8 ps
   * - clk_core insertion and skew at SS
     - 291.4 to 328.3 ps, 36.9 ps
     - 290.1 to 326.0 ps, 35.9 ps
   * - crossing skew at SS, clk_div2 and clk_div4
     - 40.3 and 8.9 ps
     - 50.2 and 9.7 ps
   * - cell area
     - 9,033.0 um2
     - 9,020.4 um2
   * - power outside the macros, TT
     - 14.64 mW
     - 13.01 mW
   * - SLVT share
     - 6.30%
     - 2.07%
   * - static drop, worse net
     - 0.95%
     - 0.86%
   * - starting utilization
     - 54.15%
     - 54.02%

The paths that bound a faster grade are the tracker's entry state update from
the pending masks, the home agent's ha_cpl_ready into the tracker, the
crossings from the CCIX ports' response registers into the intake and the
tracker, and D2's tag compare, which read +23.1 to +36.3 ps at SS on the
flow's extraction of the final layout. Each is 13 to 27 stages deep with
little of its delay on wires, so a faster grade needs restructuring there.

Deep tracker derivative (release 4.0)
=====================================

Release 4.0 is sf_slice with 48 tracker entries, the configuration
sf_slice_48, for a chip whose remote caching agents take longer to answer a
snoop. It is release 3.0's RTL with TRACKER_ENTRIES set to 48, the largest
size that the design allows, and with the payload in the 64x64 macro. It is
hardened at the clocks of *Clocks and modes*: clk_core at 1.25 ns, clk_div2 at
2.5 ns and clk_div4 at 5.0 ns at the slow corner. The define
SF_TRACKER_ENTRIES sets the size for the RTL's top and the testbench alike, to
48 in design.json and to 24 in design_24.json, whose configuration sf_slice_24
checks the function at 24 entries. Release 3.0 builds from commit e1bf78b and
releases 2.0 to 2.3 from commit 6a9073b, as before.

The limits of release 4.0 are release 2.x's without the die area, with the
64x64 payload macro at 1 mW in the IR analysis, a ceiling of 170,000 placed
cells (twice the planned 85,000) and a goal of at least 500 updates per 1,000
cycles in the workload's long-trip phase (FIGURE update_long_trip_per_kcycle). The die area joins them
at the derivative's RTL freeze (*Outline and floorplan*). The configuration
holds 10 ps of hold and the 1.5% drop of the grid's design as goals of its
own.

Round trips
-----------

The derivative's chip keeps release 3.0's links and home agent and attaches
larger remote caching agents. Their snoop service, a lookup in a larger cache
and the write-back of a dirty line, takes about 40 clk_core cycles more, so the
snoop round trip S of *Tracker size* is 56 clk_core cycles, from the clk_div2
edge that loads a snoop to the clk_div2 edge that samples its response. The
grant round trip G crosses the same links as before and stays at up to 6
cycles. The testbench's long-trip phase uses these round trips.

.. list-table::
   :header-rows: 1
   :widths: 30 25 25 20

   * - Round trip
     - Release 3.0 and earlier
     - Release 4.0
     - Cycles added
   * - snoop (S)
     - 16
     - 56
     - 40
   * - grant (G)
     - up to 6
     - up to 6
     - none

Tracker size at 48 entries
--------------------------

The rule of *Tracker size* holds unchanged. An all-update request holds its
entry for T = 9 + S + G cycles and a no-update request for T = 7 + G. A stream
of rate r holds r T entries, and intake needs L + 2 more free, 4 for the
all-update stream (r = 0.5) and 6 for the no-update stream (r = 1). At S = 56
and G = 6 the all-update entry life is 71 cycles, the stream holds 35.5
entries, and it needs 39.5. The no-update stream still needs 19.

At 24 entries the all-update stream is sustained only while 0.5 T + 4 is at
most 24, which is T up to 40 and S + G up to 31. At S = 56 and G = 6 the
stream can hold at most 20 entries over a life of 71 cycles, so it falls to
about 20/71 of a request per cycle, about 280 updates per 1,000 cycles. A
slower stream has fewer lookups in flight and may keep as few as 2 entries in
reserve, which gives at most 22/71, about 310, still far below the goal of
500. With 48 entries the all-update stream is sustained up to S + G = 79 and
the no-update stream up to G = 35, so 48 entries carry the chip's round trips
with 8.5 entries to spare (29 in the no-update stream).

.. list-table::
   :header-rows: 1
   :widths: 22 16 22 20 20

   * - Stream
     - Entry life T
     - Entries needed, r T + L + 2
     - Sustained at 24 entries
     - Sustained at 48 entries
   * - no-update
     - 7 + G
     - 13 + G
     - G up to 11
     - G up to 35
   * - all-update
     - 9 + S + G
     - 8.5 + (S + G) / 2
     - S + G up to 31
     - S + G up to 79

48 entries carry a chip whose round trips meet both conditions (G at most 35
and S + G at most 79). A chip whose grant round trip grows with a longer
link, as with remote agents on other packages, is outside every size from 24
to 48. With S = 56 and G = 46 an all-update request holds its entry for 111
cycles and the stream needs 59.5 entries, and a no-update request holds its
entry for 53 cycles and that stream needs 59. The figures
below follow from the same rule, with the rate limited to the entries that are
not kept in reserve over the entry life.

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 29 29

   * - Chip
     - S
     - G
     - 24 entries, per 1,000 cycles
     - 48 entries, per 1,000 cycles
   * - release 3.0's testbench
     - 16
     - 6
     - 1,000 lookups, 500 updates
     - 1,000 lookups, 500 updates
   * - release 4.0's chip
     - 56
     - 6
     - 1,000 lookups, about 280 updates
     - 1,000 lookups, 500 updates
   * - longer grant link
     - 56
     - 46
     - about 340 lookups, about 180 updates
     - about 792 lookups, about 396 updates

The workload run measures the all-update stream at S = 56 in a long-trip
phase, and the limits hold its figure to at least 500 at 48 entries. The same
phase at 24 entries is expected near 280, below the goal, which shows that the
figure follows the tracker's depth.

Payload macro
-------------

Above 32 entries the payload is in the two-port 64x64 macro
fakeregfile_64x64 (8.36 by 28.0 um, 234.1 um2), in place of the 32x46 macro.
Entry n uses row n, so rows 0 to 47 are used and rows 48 to 63 are never
addressed. The wrapper writes the 46 payload bits into bits 45:0 of the row
with the upper 18 bits (63:46) as zero, writes every bit of the row, and
returns bits 45:0 of a read, so bits 63:46 are never read. It holds both
enables low while scan_mode is high, as the 32x46 wrapper does. At 24 entries
the 32x46 macro stays, with rows 0 to 23 used.

Ports and registers
-------------------

The level keeps its name, sf_slice, and its clocks, modes, ports, port
prefixes and message formats. The snoop and response messages and
ha_ack_entry already carry 6-bit entry numbers, which now run from 0 to 47,
and STATUS bits 13:8 count up to 48 entries in use. What more entries in
flight change at the ports is given in *sf_slice interface*, section *Tracker
size*.

One fault of every release up to 3.0 is mended. The completion unit of those
releases picks the lowest-numbered done entry, not the oldest, so a done entry
can wait behind later ones for as long as a stream keeps making lower-numbered
entries done. Release 4.0 picks done entries in age order at both sizes, as
*sf_slice interface*, section *Completion port*, requires, and the integration
notes give the fault of the earlier releases as an erratum.

Scan chains
-----------

The stitch rule of *Scan* stays: eight chains, each in one functional clock
domain, every domain with at least one chain, and the rest shared out by flop
count. The 24 added entries bring about 3,500 registers (the trial counts of
*Tracker size* differ by 3,508), all on clk_core, in the tracker's address,
masks, way and state and in the four ports' slot queues of the snoop build,
which grow with the entry count. The divided domains do not change, so
clk_div2 (897 flops in release 3.0) and clk_div4 (269) keep one chain each.
Release 3.0's six clk_core chains hold 9,366 flops, so the six chains of
release 4.0 would share about 12,870, about 2,145 flops each, by that
estimate. The age matrix of the completion pick adds 1,128 clk_core
registers, so the layout's six clk_core chains hold 2,337 or 2,338 flops
each (14,026 in all). The port units' in-flight counts and highest limits
(*sf_slice interface*, *Credits*) add 64 clk_div2 registers, so clk_div2 has
961 flops and clk_div4 269, 15,256 scan flops in eight chains. check_floorplan
reports these counts, and check_scan shifts through every chain of release
4.0's layout.

Outline and floorplan
---------------------

The outline follows the rule of *Floorplan* and *Derivative outline (release
2.0)*. The derivative's own first synthesis at 1.25 ns gives the cell area,
with every flop counted at the size of its scan twin, and the macro area of
the eight 256x64 macros and the 64x64 payload macro. The core is sized for 54%
starting utilization at 1.4:1 with the north edge long. Its height is rounded
down to whole rows of 0.27 um and its width taken at 1.4 times the height in
whole sites of 0.054 um, and the die adds a 2.16 um margin on each side. The
outline is stated here at the derivative's RTL freeze and only then locked as
a die-area goal, as release 1.0's was. Until then the limits hold no die area.

The floorplan keeps release 2.0's data flow: the home agent on the west edge,
the four port buses on the north edge in the port controllers' order, the
eight directory macros in two rows between the west and north edges, the
tracker and its payload macro east of them, and the AXI4-Lite, RAS, clock,
reset and scan pins on the south edge. The I1 conflict check and allocation
must still decide accept or stall in one clk_core cycle, now against 48
entries, including the entry allocated in the previous cycle and one that a
response retires in the same cycle. Its compare fans out to 48 address
registers, and its reduction and the free-entry pick each gain a level. The
skid buffer's head, the tracker's address and state registers and the accept
logic are therefore placed as one compact region, and the home agent's
inputs, which have 60% of the period, carry the request to it.

Every macro lies under at least two whole M8 straps of each net, the lesson
of release 2.2. The M8 straps are 1.6 um wide and alternate between VDD and
VSS every 10.8 um, so the straps of one net are 21.6 um apart. A macro of
height h lies under two whole straps of a net when its lower edge is from
23.2 - h um below the lower edge t of a strap of that net up to t.

.. list-table::
   :header-rows: 1
   :widths: 28 30 42

   * - Macro
     - Two whole straps of the net of strap t
     - Two whole straps of each net
   * - 256x64 directory, h = 42.0 um
     - t - 18.8 to t
     - lower edge within 8.0 um below the lower edge of any M8 strap, 16.0
       um of every 21.6 um
   * - 64x64 payload, h = 28.0 um
     - t - 4.8 to t
     - at no height, because the two nets' windows are 4.8 um long and 10.8
       um apart

The directory macro rows are therefore placed at heights where each macro's
lower edge lies within 8.0 um below a strap's lower edge. With release 2.0's
4 um gap the rows' lower edges are 46 um apart, 2.8 um more than four strap
spacings of 10.8 um, so both rows fit when the lower row's edge lies 2.8 to
8.0 um below the lower edge of a strap.

The 28 um payload macro cannot lie under two whole straps of each net, so it
gets added M8 straps over it by the rules of release 2.2 (*Supply grid over
the payload macro (release 2.2)*). Each added strap runs past the nearest M9
strap of its net on either side of the macro and joins it with V8 arrays. It
joins the M7 straps of its net that it crosses with V7 arrays whose metal
stays inside both straps, and it keeps at least 1.2 um from the edges of
every other M8 strap of either net. The grid script places these straps from
the macro's box by query, not at fixed heights, and their boxes are M8
keep-outs for the chip's wires in the integration notes.

Trial synthesis
~~~~~~~~~~~~~~~

The first synthesis at 48 entries and 1.25 ns ran on release 3.0's function
(commit 0917e9b) and again once the age-ordered completion pick was in
(commit 49dc477). Both carry release 1.1's clock gates and keep every
register, so they count fewer cells than the trial of *Tracker size*, which
had no gating.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Plan estimate
     - Release 3.0's function
     - With the age-ordered pick
   * - synthesized cells
     - about 76,500 (before gating)
     - 69,512
     - 75,844
   * - registers
     - 13,907
     - 14,067
     - 15,195
   * - cells at the floorplan, scan flops at their twins' size
     - about 11,300 um2
     - 11,357.1 um2
     - 12,194.8 um2
   * - placed cells, spares included
     - about 85,000
     -
     - 91,679

Release 3.0's function met the estimate within 0.5% in area. The completion
pick's age matrix holds one register for each pair of entries (1,128 at 48
entries, 276 at 24) with its compare logic, and adds 837.7 um2 (7.4%) at the
floorplan and about 6,300 synthesized cells. The planned size of release 4.0
is therefore about 12,200 um2 of cells at the floorplan and about 91,700
placed cells, which the ceiling of 170,000 allows 1.9 times over.

Outline
~~~~~~~

The outline comes from the second synthesis, the RTL that release 4.0
carries: 12,194.8 um2 of cells and 5,852.0 um2 of macros (eight 256x64 at
702.2 um2 and the 64x64 at 234.1 um2), 18,046.8 um2 in all.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Step
     - Exact
     - On the grid
   * - core area at 54%: 18,046.8 / 0.54
     - 33,420.0 um2
     - 33,392.4 um2
   * - core height at 1.4:1, in 0.27 um rows
     - 154.504 um
     - 572 rows, 154.440 um
   * - core width, 1.4 times the height, in 0.054 um sites
     - 216.216 um
     - 4,004 sites, 216.216 um
   * - die, with the 2.16 um margin on each side
     -
     - 220.536 by 158.760 um
   * - die area
     -
     - 35,012.3 um2
   * - starting utilization, aspect ratio
     - 54%, 1.4
     - 54.04%, 1.400

The die is 31.0% larger than release 2.0's 26,724.0 um2. These figures are
set in the floorplan as frozen, and check_floorplan holds the starting
utilization to 54% within half a point.

Floorplan
~~~~~~~~~

The floorplan script derives every position from the core by query, as in
release 2.0, and adds two rules for the supply straps. The directory macro
rows start one port band and halo below the north edge and are lowered by
whole rows until both rows lie under two whole M8 straps of each net. The
payload macro is centred in a VDD strap's window, where two whole VDD straps
of the core cross it, and the grid script adds the VSS strap that it lacks.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Release 2.0
     - Release 4.0
   * - core
     - 188.244 by 134.460 um
     - 216.216 by 154.440 um
   * - directory macro columns, west edges
     - 30.514, 59.234, 79.954, 108.674 um
     - 34.430, 63.150, 83.870, 112.590 um
   * - directory macro rows, south edges
     - 26.640, 72.624 um
     - 43.680, 89.664 um
   * - payload macro, south-west corner
     - 155.859, 62.256 um (32x46)
     - 170.663, 76.704 um (64x64)
   * - M8 straps over the payload macro, added
     - none (three in release 2.2)
     - VSS at y 84.360 to 85.960 um, x 154.088 to 199.360 um
   * - spare cells
     - 720 in 72 clusters
     - 1,000 in 100 clusters

Every directory macro then lies under two whole M8 straps of each net, and
the payload macro under the core's VDD straps at 78.96 and 100.56 um, the
core's VSS strap at 89.76 um and the added VSS strap. check_floorplan counts
the whole straps over every macro, and ``make fault_floorplan_straps`` shows
it failing when the added strap is moved to M7. The added strap crosses one
VSS M9 strap over the macro besides those at its ends, and takes a V8 array
at each of the three.

RTL freeze of release 4.0
~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL of commit 49dc477 is frozen for release 4.0 at 48 entries, with a die
of 220.536 by 158.760 um and a core of 216.216 by 154.440 um. Its first full
pass, sign-off run 20 from a clean clone, failed only on the missing record
of its figures, and every own check passed (runs/derivative_48.rst). From
here on an RTL change needs a reason from a report, a review or a failing
test, and the outline joins the limits as a die-area goal, as release 1.0's
did. Release 4.0's RTL is that of commit a9f02ae, the frozen RTL with the
repairs of *Design review*, rows 69 to 71, each with a failing test. The
repairs add 64 registers, and the cells at the floorplan are 12,293.5 um2
(54.34% of the frozen core), so the outline stands.

Verification
============

The specification, a transaction-level reference model in SystemVerilog and two
Murphi models of the protocol come before the RTL. The message model has two
remote agents, two lines in one set of one way, three tracker entries, and the
completion, the grant and the requester's acknowledgement as separate messages,
with every unexpected message an error. The pipeline model runs I1 to S1 cycle
by cycle with the tracker, the held-way mask, the three-deep bypass, the
pseudo-LRU bypass and the replay, with four same-set requests in flight, two
free ways and a hit without a directory write. Both check single ownership,
presence correctness, ordering and deadlock, and ``make model`` runs them
outside CI. The rules that writing them fixed are stated in *Units* and in
*sf_slice interface*, sections *Opcodes and outcomes* and *Where requests
meet*. Their runs, results and what each leaves out are recorded in *Protocol
models*, and every counterexample is a scenario of the testbench.

The self-checking top-level testbench is written from this specification and
the interface document, not from the RTL. Its reference model acts as
scoreboard for every completion, snoop, register read and RAS record. It takes
the tracker size from SF_TRACKER_ENTRIES, as the RTL does, and every test that
fills the tracker sizes its requests from it, so the same testbench runs at 24
and at 48 entries. Its home
agent and remote agents keep the remote caches' state and check at every grant
and at the end that no line has two owners and that every copy is in the
presence vector. Each link partner returns a lane's credit as soon as it has
taken the snoop, whatever CREDIT_LIMIT holds, and mirrors the lane's held
credits and snoops in flight from the pins. It fails a snoop that leaves
without a held credit or with as many snoops in flight as the limit that
applies at its edge, and expects a credit overflow record wherever *sf_slice
interface*, section *Credits*, places one. Every run has a watchdog, and all
runs take under 40 s together.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Run
     - Purpose
   * - test=workload
     - no-update stream then all-update stream at the round trips above,
       prints FIGURE lookup_per_kcycle and FIGURE update_per_kcycle beside
       the round trips, and gives the activity for power. From release 4.0
       the all-update stream follows again at S = 56 and prints FIGURE
       update_long_trip_per_kcycle
   * - test=latency
     - no contention, both divider phases, up to four sharers on one port,
       prints FIGURE snoop_latency_cycles and FIGURE
       completion_latency_cycles
   * - test=random
     - mixed random traffic with random back-pressure, credits and round
       trips (with a seed)
   * - test=hotset
     - hot set with ha_cpl_ready held low, full tracker with completion
       back-pressure, misses into full sets, back-to-back eviction and
       request for the victim, four same-set requests, a request for a
       victim line in each of TRACKER_ENTRIES - 4 tracker entries (20 at
       24 entries, 44 at 48) with every agent in turn answering last, from release 2.1 the victim of every set one to
       four cycles behind a hit or a miss of the set, and from release 2.2
       a request for the victim line 0 to 11 cycles behind the miss that
       evicts it and one for the pseudo-LRU way's line 0 to 9 cycles behind
       a hit of its full set. From release 4.0 the request for the victim
       line also follows the miss by 0 to 3 cycles with every
       acknowledgement held, so that it is replayed and only the victim
       entry's retirement can wake it, and it must complete within 120
       cycles of the back-invalidation's release while the miss's
       acknowledgement is still held
   * - test=credits
     - credits withheld on one port while the others flow, snoop queues as
       deep as the tracker of each snoop opcode, credit overflow, and from
       release 4.0 pairs of done entries picked with held entries between
       them
   * - test=errors
     - single error injection at every codeword bit of every way (release
       2.2), double error injection, poison, poison clear and reuse of the
       set, lookups one to three cycles behind the one that poisons the set,
       RAS records, and from release 2.1 each of the 256 sets poisoned by its
       own double-bit injection and cleared
   * - test=reset_core
     - rst_core_n alone at its minimum length in mid-traffic, first-cycle
       accesses after it, and from release 4.0 ERR_INJECT bits 7:1 written
       unarmed ahead of each reset and read as 0 after it
   * - test=reset_div2
     - rst_div2_n alone (fatal) in mid-traffic, in each clk_core cycle of a
       clk_div2 period, and with the tracker and skid buffer full while
       completions are held, and from release 4.0 ERR_INJECT bits 7:1
       written unarmed ahead of each of the first two resets and read as 0
       after them
   * - test=reset_div4
     - rst_div4_n alone in mid-traffic, drop counting, first-cycle RAS
       access
   * - test=reset_all
     - all resets together at minimum length, at each cycle offset, with a
       first-cycle access on every interface
   * - test=scenarios
     - the counterexamples of the protocol models
   * - test=registers
     - every register and counter at its reset value, SLVERR, strobes,
       counters against the model, and from release 4.0 a stray
       acknowledgement of every entry number and register reads on scan_clk
       after entry to scan mode at each clk_div2 level

The reset runs start from a random state. The sign-off command runs the
testbench in two states, and every run also passes in the four-state simulator
from an all-unknown start.

Release 2.1's testbench is the order's patch on this one (*Uncorrected report
mask (release 2.1)*). Its reference model keeps CTRL bit 2 and raises no
UNCORRECTED record while the bit is set, and it adds the checks below to the
runs above.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Run
     - Checks added for release 2.1
   * - test=registers
     - CTRL reads 0x00000002 after reset, bit 2 is written when byte 0 is
       strobed and kept when it is not, and CTRL reads 0 on bit 2 while
       scan_mode is high
   * - test=errors
     - a double-bit error with the mask set poisons the set and counts in
       UNCORRECTED, raises no record and leaves RAS_DROPPED unchanged. After
       a whole-word write of 0x00000001 the same error gives its record as in
       release 2.0. CORRECTED records are checked in all four combinations of
       the mask and corrected_report_enable. A stray acknowledgement swept
       over offsets 2 to 8 from the lookup shows a masked record's place in
       the priority (unmasked, one record is dropped, masked, none). Masked
       records are not counted while the clk_div4 domain is in reset or the
       queues are full.
   * - test=reset_div2
     - rst_div2_n alone in mid-traffic with the mask set, and the first
       access after that reset reads CTRL as 0x00000002
   * - test=reset_div4, test=reset_core, test=reset_all
     - CTRL read at the first access after the reset

The runs also check the credit counts of *sf_slice interface*, section
*Credits*, and the order of records raised in one cycle, section *RAS
records*, as below (from release 4.0). Entry 48 names no entry at either
tracker size.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Run
     - Check
   * - test=credits
     - CREDIT_LIMIT of both lanes of port 2 lowered from 8 to 2 while they
       hold 8 credits: eight single snoops, then a burst of twelve that
       reaches two snoops in flight on a lane and no more, then the limit
       raised to 8 again
   * - test=credits
     - CREDIT_LIMIT of port 2 at 0 for 600 cycles with 20 snoops waiting for
       the port: none leaves, four requests that snoop port 1 complete, and
       all 20 complete within 600 cycles of the limit raised to 8 again
   * - test=credits
     - after each of the two phases above, with returned credits withheld
       and more snoops waiting than the lanes hold, each lane of port 2
       sends exactly its 8 credits, so no returned credit was lost
   * - test=reset_all
     - rst_core_n and rst_div2_n together for 9 cycles with rst_div4_n high,
       partners that answer 6 to 11 cycles after each snoop and return its
       credit at once, and acknowledgements 2 cycles after each completion,
       as in the next two rows. CREDIT_LIMIT is written to 0x00888888 as
       the first register access (taken at R+10), and port 3's partner
       grants its initial credits at R+60 to R+74 under limit 0. No credit
       overflow is reported but the one expected for a ninth grant given
       under limit 0, and after the limit is written back to 8, 12 requests
       that each snoop port 3 all complete within 800 cycles
   * - test=reset_all
     - the same write with port 3's partner granting from R+8, so that its
       first grant is counted before the write applies and seven after:
       with returned credits withheld and 20 snoops waiting for port 3, each
       lane sends exactly 8
   * - test=reset_all
     - rst_div2_n released 310 cycles after rst_core_n, six requests of
       agents 12 to 15 waiting for intake, and a request of port 0 for each
       of their lines once its grant is acknowledged, sent in pairs, while
       port 3's partner keeps the credits of its snoops. Each lane of port 3
       must take a snoop while its initial grants are still counted, so that
       one of them pays the snoop back. On the RTL the grants are counted at
       D+6 to D+20, D being the first edge at which the clk_div2 domain runs,
       and each lane takes snoops at D+20, D+22 and D+28 (printed as GRANT
       payback). The partner returns those credits under limit 0, the third
       of each lane coming as a grant, and after the limit is raised to 8
       each lane sends exactly 8 with returned credits withheld
   * - test=reset_core
     - with event_enable set, a stray acknowledgement of entry 48 sampled at
       R+254 to R+257. At R+256 its PROTOCOL record meets INIT_DONE and
       leaves, and INIT_DONE is dropped and counted in RAS_DROPPED. At the
       other edges both records leave
   * - test=registers
     - a POISON_CLEAR write with a stray response of entry 48 (RSP_SHARED)
       sampled 2 to 8 cycles after the write is taken, and with a stray
       acknowledgement of entry 48 sampled 1 to 8 cycles after it. At exactly
       one offset of each sweep (4 and 5 cycles on the RTL, which the run
       prints) the LOST_RESPONSE or PROTOCOL record leaves and POISON_CLEARED
       is dropped and counted. At the other offsets both records leave

Mutants
-------

The runs are also judged by the sign-off command's mutants, and each survivor
of a draw is answered by a check in the run that should have caught it. The
checks above that came from survivors are these:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Check
   * - test=hotset
     - a request for a victim line stalls, and is not granted, until the
       victim's last back-invalidation is answered, for every agent answering
       last in each of TRACKER_ENTRIES - 4 entries
   * - test=credits
     - a snoop that waits for a credit carries the opcode of its request,
       SNP_TO_SHARED and SNP_ONCE included
   * - test=errors
     - a lookup that follows the poisoning lookup of its set by one to three
       cycles is neither counted in UNCORRECTED nor reported
   * - test=errors
     - each of the 256 sets is poisoned by its own double-bit injection, the
       POISON words show exactly that set, the eight sets one address bit
       away complete OK, and the clear restores the set (release 2.1)
   * - test=hotset
     - the victim of every set one to four cycles behind a hit or a miss of
       the set (release 2.1)
   * - test=reset_div2
     - every request accepted before a fatal link reset completes, also the
       one taken from the skid buffer into the last free entry
   * - test=registers
     - every counter and poison word reads 0 after reset
   * - test=errors
     - a single flip at each of the 64 codeword bits of every way is
       corrected, counted in CORRECTED and reported with its syndrome
       (release 2.2)
   * - test=hotset
     - a request for the line in the way that the pseudo-LRU points at,
       0 to 9 cycles behind a hit of its full set, leaves STALLS unchanged,
       because a hit names no victim (release 2.2)
   * - test=hotset
     - a request for the victim line, 0 to 11 cycles behind the miss that
       evicts it, waits for the back-invalidation (release 2.2)
   * - test=hotset
     - with the back-invalidation answered 48 cycles after the miss is
       accepted, every such request that stalls without a replay ends its
       stall at the same cycle, so the cycles counted in STALLS and the
       gap between the two acceptances add up to one figure at every
       offset, the cycle in which S1 takes the victim included (after
       release 2.3)
   * - every run
     - under rst_core_n every control output of the divided domains is low
       from S+1, ahead of the clearing, until its domain runs (release 2.2)
   * - test=reset_div4
     - at each of the four clk_div4 phases of rst_div4_n, a full RAS queue
       keeps ras_valid high with ras_ready low until S+5, since the unit is
       cleared at S+6 at the earliest (release 2.2)
   * - test=credits
     - with credits withheld while more snoops wait for the port than its
       lanes hold credits, every lane of the port spends its last credit
       (release 2.2)
   * - test=hotset
     - a replayed miss that re-enters with one free entry takes it as its
       victim entry, and STATUS shows all 24 entries in use before and after
       (release 2.2)
   * - test=hotset
     - a replayed miss is not woken while no entry of its set retires,
       after a victim entry of the same set has retired (release 2.2)
   * - test=credits
     - a response of the reserved kind for a pending bit of each of eight
       waiting entries, on every port, is dropped and reported, and each
       entry completes only after its own response (after release 2.3)
   * - test=reset_all
     - rst_div2_n asserted with rst_core_n and held 40 cycles past the
       sweep keeps ha_req_ready low until the cycle before the clk_div2
       domain runs (after release 2.3)
   * - test=hotset
     - with 22 of 24 entries in use, a miss into a set whose eight ways are
       held is followed by a miss into another full set, and the first
       hit's acknowledgement is swept over ten cycles. In some round the
       retirement meets the first miss at D2 or D3 and the second miss
       issues before the replay is ready, and the replay then waits for the
       victim reserve. In every round the replay evicts the freed way with
       its back-invalidation (after release 2.3)
   * - test=registers
     - after entry to scan mode at either clk_div2 level, each register read
       on scan_clk is answered exactly once (release 3.0 in an extra bench,
       the testbench's own from release 4.0)
   * - test=registers
     - an acknowledgement of each of the 64 entry numbers while every entry
       is free is reported as stray (release 4.0)
   * - test=credits
     - with completions held, requests fill the tracker from entry 0, so
       that each takes the entry of its place in the stream. Hits without
       snoops in the first three entries fill the completion queue. Further
       hits every 2 to 6 entries (at each offset), and every 8, 13, 18 or
       more entries from entry 2, become done while the requests between
       them wait for held snoop responses. Further rounds place the older
       entry of the pair above the younger one: the entries up to the
       younger one are taken and freed first, and the older one waits done
       behind a full completion queue until the younger one is done, for
       the pairs of entry TRACKER_ENTRIES - 10 with entries 0 to 5 and of
       every seventh entry down from TRACKER_ENTRIES - 3 with entry 1. Each
       pair is then picked in age order, one entry at a time, and every
       request takes its planned entry (release 4.0)
   * - every run
     - the register check at the end of each phase reads ERR_INJECT whole:
       bits 7:1 as last written, or 0 after a reset, and bit 0 as the arm
       (release 4.0)
   * - test=reset_core, test=reset_div2
     - ERR_INJECT written with bit 1 set, a nonzero codeword bit and bit 0
       clear ahead of each reset, and read as 0 at the register check after
       it (release 4.0)
   * - test=hotset
     - a request replayed because its line became the victim of a miss 0 to
       3 cycles ahead, with every acknowledgement held, completes within 120
       cycles of the victim's back-invalidation being released, so the
       victim entry's retirement alone woke it (release 4.0)

Four survivors of release 1.0 change no output in functional mode and stay
on the list.
Three show only while scan_mode is high: the clk_div2 bypass multiplexer
stuck in its functional input, payload writes while scan_mode is high, and the
clk_div4 reset hold dropping at R+7, between two clk_div4 edges, which only
the bypassed clock samples. ``make -f checks.mk mutant_proofs`` proves each
equal to the RTL from rst_core_n with scan_mode and scan_en held at 0
(patches ``tests/cases/mutant_*.patch``), and ``fault_mutant_proofs`` shows
both proofs failing once scan_mode is free. The equivalence checker gives no
answer for the reset hold, so a property checker was written for that one on
the clock and reset unit (``tests/cases/clock_reset_miter.sv``), which
compares all thirteen outputs of the unit and its mutant. The property
checker's front end does not take the unit's implication assertions, so the
recipe reads the unit without its assertions and the miter apart, with its
own. All three proofs pass on the RTL of release 1.1. Release 2.2 adds a
fourth patch, the payload macro's read enabled while scan_mode is high, and
``mutant_proofs`` proves all four on release 2.0's RTL.

The gating added two survivors that the locked testbench of releases 1.1 and
2.0 did not catch. The first, a constant bit inverted in a poison flag's set
compare within its group of eight, is caught by the check that poisons every
set in turn. The second inverts the clock at the pin of the gate
of one PLRU set (set 95), which then writes the set's bits at the falling
edge, half a cycle early. Only the lookup two behind the writing one reads the
set in that half cycle, and it takes the bits from the D3 bypass, so no pin
shows the change. The check of every set's victim behind a hit or a miss
passes on it, and it stays in tb/pending.

The fourth sets STATUS.link_fatal while rst_core_n clears the slice. It
reaches a pin only through a register read whose address is taken at edge S or
later. Its data is then offered while the register master is in reset and is
never taken, and axi_rdata keeps it after the clearing while axi_rvalid is
low. No testbench check can see it, and the equivalence checker gives no
answer once the master is held in reset with rst_core_n, so it is an open
survivor.

With the two checks of release 2.1 the draw catches 28 of 30 mutants and 19
of the 20 in control logic, and the runs cover 99.65% of lines and 99.54% of
branches. Three mutants survive:

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Mutant
     - Change
     - Why no run catches it
   * - 15
     - clock inverted at the gate of PLRU set 95
     - the D3 bypass covers the half cycle
   * - 5
     - reset value of STATUS.link_fatal
     - seen at no pin
   * - 92
     - payload writes allowed while scan_mode is high
     - seen in shift mode only, and proved equal to the RTL in functional
       mode by mutant_proofs

The order's patched testbench on the patched RTL gives the same figures,
28 of 30 and 19 of 20, with lines 99.65% and branches 99.54%. No mutant of
the draw falls in the new logic, so eight faults were planted in it by hand,
and the patched testbench catches each: the bit's reset lost, a write without
byte 0 strobed, the UNCORRECTED count gated by the mask, a masked record
counted in RAS_DROPPED, a masked record kept in the priority, CORRECTED gated
by the mask, the read bit stuck at 0, and the scan forcing removed.

Release 2.2 also judges the testbench by the draws with seeds 2, 3 and 4 on
release 2.1's patched RTL and testbench, since sign-off draws with its default
seed only. Every survivor of these draws has a check in the table above, a
proof, or a reason below why no pin shows it. The check of every codeword bit
catches mutant 9 of seed 4, a constant bit of one syndrome compare in the
decoder of way 4, and the STALLS check behind a hit catches mutant 17 of seed
4, which inverts the victim's valid into the conflict check. The later checks
catch control mutant 107 of seed 2, which sets the clk_div2 output hold during
rst_core_n, mutant 9 of seed 3, which leaves port 1, lane 1 idle with one
credit, mutant 7 of seed 4, which lets the clk_div4 reset hold change at a
clk_div4 edge, mutant 10 of seed 4, which never takes entry 0 as a victim
entry, and control mutant 91 of seed 4, which counts a free entry as an idle
victim, so that its retirement pick wakes the replays of the set of that
entry's last line.

.. list-table::
   :header-rows: 1
   :widths: 14 15 15 15 15 26

   * - Draw
     - All, before
     - Control, before
     - All, after
     - Control, after
     - Runs
   * - default
     - 28 of 30
     - 19 of 20
     - 28 of 30
     - 19 of 20
     - sign-off run 12 before; after, the testbench job's run of design,
       bench, coverage and mutants on release 2.0's configuration
   * - seed 2
     - 29 of 30
     - 17 of 20
     - 29 of 30
     - 18 of 20
     - mutant runs of the release 2.2 job before, of the testbench job
       after
   * - seed 3
     - 29 of 30
     - 18 of 20
     - 30 of 30
     - 18 of 20
     - as for seed 2
   * - seed 4
     - 26 of 30
     - 18 of 20
     - 28 of 30
     - 19 of 20
     - as for seed 2

Seed 4 had caught 24 of 30 before the codeword and STALLS checks. Runs of the
same three draws made before those and kept outside the repository had given
27, 26 and 21 of 30 and 17, 18 and 17 of 20, with mutants survived that the
reruns catch (4 and 20 of seed 2, 2, 11 and 17 of seed 3, 2, 12, 28 and
control 106 of seed 4). The bars are 26 of 30 and 14 of 20.

Release 2.3 ran the draws with seeds 1 to 4 twice each on one build of
release 2.0's configuration (signoff/sf_slice.toml), one run at a time with
three jobs. Each draw repeats exactly: both runs of a seed drew the same
mutants under the same numbers, with the same counts and survivors. A mutant
is drawn from the text of its expression, so the draws of release 2.0's and
release 2.1's sources hold the same mutants, with other line numbers.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 44

   * - Draw
     - First run
     - Second run
     - Survivors, both runs
   * - seed 1
     - 25 of 30, 16 of 20
     - 25 of 30, 16 of 20
     - 3, 7, 13, 26, 29, control 99, 101, 104, 105
   * - seed 2
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
     - 8, 20, control 90, 105
   * - seed 3
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
     - 2, control 93, 110
   * - seed 4
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 21, 23, control 96

Only the label of some caught mutants changes between runs. A mutant whose
bench run reports its failure and runs on to the 200,000-cycle watchdog is
stopped by the check's CPU limit in one run and ends with its failure in
the other (mutant 12 of seed 1, control 108 and 109 of seed 4), and both
count as caught. The limit follows each run's own time without a mutant, so
the label follows the machine's load. No proof was decided differently.

The earlier counts came from an older testbench, not from the draw or the
load. Those runs were made on a working copy of release 2.1's testbench that
lacked the checks of every set's poison and pseudo-LRU victim and the CTRL
read while scan_mode is high, and their draws are identical to the reruns'.
Each of the nine mutants listed above was run again on both kept bench
binaries. Each passes on the old one and fails on the new one by one of those
checks (mutant 2 of seed 4, for example, by "pseudo-LRU spacing pass 0:
predicted eviction of line 113c12fc4821 in set 65 never came").

On release 2.0's testbench, seeds 2 and 3 catch one mutant fewer than on
release 2.1's. Mutant 20 of seed 2 and mutant 2 of seed 3 hold the select of
a clock multiplexer (the clk_div2 bypass, the root) at its functional input,
and only the CTRL read while scan_mode is high of uncorrected_mask's test
patch catches them. The seed 1 draw, not run before, caught 25 of 30 in both
runs, under the bar of 26, and two later checks raise it to 27 of 30 (below).
The draws with another job count were not run.

Release 3.0's testbench at a clk_core period of 1.111 ns no longer catches
mutant 20 of seed 2, which holds the clk_div2 bypass multiplexer at its
functional input (select_inverted stuck at 1 at pin A2 of u_div2_mux). The
mutant changes nothing while scan_mode is low. While scan_mode is high,
clk_div2 is div2_level ORed with scan_clk, and the divider still toggles at
every scan_clk rising edge, so clk_div2 rises only at every second one. Which
edges those are follows the divider's level when scan_mode rises. The CTRL
read of test=registers holds ARVALID for one scan_clk period. At 1.25 ns a
scan_clk period is exactly eight clk_core periods, so the divider has the same
level at every scan_clk fall, and in this testbench that level puts the
address in a period without a clk_div2 edge. The read is never answered. At
1.111 ns a scan_clk period is about nine clk_core periods, the divider has the
other level when scan_mode rises, the address meets a clk_div2 edge, and the
read completes at half speed within the wait of the test. Mutant 2 of seed 3
holds the root multiplexer at its functional input, so every clk_core edge
in the low half of scan_clk reaches all three trees. The read is then taken,
answered and ended within that half period at either level, and
test=registers still catches it at both periods.

Release 3.0 added an extra bench, sf_scan_entry_tb, for these reads, and
release 4.0 folds them into test=registers and removes it. After the CTRL
read in scan mode the run reads ID and CTRL twice each on scan_clk with
RREADY held high. It counts a transfer at every rising edge of scan_clk with
valid and ready high, sampled 100 ps ahead of the edge, and requires exactly
one response for each address, in order and with the register's value. It
then leaves scan mode with every reset asserted, releases rst_core_n a fixed
number of clk_core cycles after a falling edge of scan_clk, one more in a
second attempt where needed, and enters scan mode again at the falling edge
of scan_clk at which the divider has the other level. The same reads follow,
and the run fails unless both levels were entered. The extra bench's two runs
(+phase=0 and +phase=1) covered the same two levels. At 1.25 and 1.111 ns,
on the simulator of the project's own checks, mutant 20 of seed 2 (the change
of ``tests/cases/mutant_div2_bypass.patch``) and mutant 2 of seed 3 fail the
reads after both entries, at either tracker size, and the run passes on the
RTL. At 1.111 ns the CTRL read alone passes on mutant 20, as above, and the
counted reads catch it at both levels. ``make -f checks.mk mutant_scan_entry``
repeats this for mutant 20.

The other survivors of the three draws change nothing that a pin shows while
scan_mode is low and the link partners follow *sf_slice interface*:

- Mutant 8 of seed 2 drops the clk_div4 reset hold at R+7 and raises it
  again at R+8, between two clk_div4 edges. It is the change that the reset
  hold proof above covers.
- Mutant 23 of seed 4 enables the payload macro's read while scan_mode is
  high. mutant_proofs proves it equal to the RTL with scan_mode and scan_en
  held at 0, like the payload write of the default draw.
- Control mutant 90 of seed 2 holds the gate of slot group 2 of port 3 open.
  The slot queues keep a hold term of their own under their gates, so only
  the power changes.
- Control mutant 105 of seed 2 writes every lookup result into the result
  fields of each entry that waits for its own lookup. Results arrive in
  lookup order, so such an entry takes its own result last, and no result
  field is read before it: the way only once the entry holds it, status and
  grant when the entry completes, and the snoop opcode when it has snoops to
  send. Under a link failure no result is written, and the completions carry
  LINK_ERROR whatever the fields hold.
- Control mutant 110 of seed 3 no longer holds a write to ERR_INJECT or
  POISON_CLEAR back while the core still shows the previous injection's used
  flag or the previous clear's done flag. A write that the early ready admits
  is taken at the next clk_div2 edge. The used flag is high at one clk_div2
  edge only. The done flag falls one clk_core cycle after the clear's
  request, which falls when the write response is raised, and no later
  write is admitted before that response is taken. Neither flag is
  therefore still high when the write is taken.
- Control mutant 93 of seed 3 drops the compare of the intake head with the
  victim that S1 takes in the same cycle. Every eviction writes the
  directory at S1, so no request issues in that cycle, and from the next
  cycle the victim entry stalls the head. Only one cycle of STALLS is lost.
  The check of test=hotset added after release 2.3, which holds the end of
  each stall on a victim to one cycle over the offsets, catches it at the
  offset whose conflict check falls in that S1 cycle.
- Mutant 21 of seed 4 lets entry 12 finish with a snoop still queued at a
  port, once its pending mask is empty. The mask is loaded with every agent
  snooped in the cycle in which the snoops are queued, and a link failure
  clears it and flushes the queues together, so it empties early only
  through a response to a snoop that has not left the slice.
- Control mutant 96 of seed 4 holds a poison clear token in D1 through
  rst_core_n. The token reaches S1 at R+3, during the sweep, writes the zero
  codewords that the sweep writes to that set anyway, clears a flag that
  rst_core_n has cleared and meets no lookup. Its POISON_CLEARED record is
  raised only with CTRL.event_enable, which keeps its reset value 0 until the
  clk_div2 domain runs at R+8.

Release 2.3 adds the draw with seed 1 on release 2.0's RTL and testbench. It
caught 25 of 30 and 16 of 20 in two runs, and the two checks of test=credits and
test=reset_all in the table above were added after release 2.3's sign-off run
(commit dd82d0f). The reserved-kind check catches
mutant 29, which lets a response of kind 3 on port 0, lane 0 clear a pending
bit of entry 1, and the check of rst_div2_n held past the sweep catches
mutant 13, which lets ha_req_ready rise in every other cycle while the clk_div2
domain is still in reset. The draw then catches 27 of 30 and 16 of 20, and the
default draw and those with seeds 2, 3 and 4 keep their figures and survivors.
The two checks of test=hotset added after release 2.3 catch control mutant
99 of seed 1 and control mutant 93 of seed 3. At commit 6a9073b, run once
each with three jobs, seeds 1 to 4 catch 27, 28, 29 and 28 of 30 and 17,
18, 19 and 19 of 20. Their survivors are those of the table above, less
the mutants that this paragraph names as caught.
The other survivors change nothing that a pin shows in the draw's simulation:

- Mutant 3 leaves entry 15 out of port 3's queued flags, and control mutant
  105 drops snoop_queued from victim_idle. snoop_queued only qualifies an
  empty pending mask, which is the case of mutant 21 of seed 4.
- Mutant 7 inverts bit 1 at the hold multiplexer of record_data, so the bit
  toggles at every clk_div4 edge. In zero-delay simulation the RAS unit takes
  the register after the clk_core update of the same edge, which turns the bit
  back, so every record at ras_data is right. In silicon bit 1 of every record
  would be wrong. The assertion record_data_stable fails on it, but the draw
  simulates without assertions.
- Mutant 26 no longer clears d3_token with core_reset. The token is clear
  from S+2, and its readers are held clear until R, which the minimum length
  of rst_core_n puts well after S+2.
- Control mutant 101 changes the mask of the last slot of port 3's snoop
  queue, which is valid only while all 24 entries wait at that port. The 24th
  live entry is always the victim entry of a lookup that missed, whose own
  entry snoops nothing, so at most 23 entries wait at one port.
- Control mutant 104 opens the hold of ras_valid at R+2 instead of R+14.
  The clk_div4 domain is cleared before R, so ras_valid is low in two-state
  simulation. The four-state run from an all-unknown start shows ras_valid
  unknown from R+2 to R+5, and ``make -f checks.mk mutant_xprop`` holds that
  on the mutant's patch (``tests/cases/mutant_div4_enable.patch``).
- Control mutant 99 lets a staged replay issue with fewer free entries than
  lookups in flight plus one. A retirement that lands while a miss is at D2
  or D3 marks the replay ready at S1, two or three cycles before it is
  staged, and a new request can issue in that gap with two entries free and
  take the last of them as its victim entry. The replay then finds no entry
  for its own victim. The check of test=hotset added after release 2.3
  reaches that timing, and catches the mutant through a back-invalidation
  that names a tracker entry still in use, or none at all.

Release 3.0's draws with seeds 1 to 4, run once each with three jobs on
sign-off run 19's build, catch 27, 29, 30 and 28 of 30 and 17, 18, 18 and 19 of
20. Seed 2's 29 counts release 3.0's extra bench, above; by that testbench
alone it is 28. Their survivors are those of release 2.3's draws, renumbered in seed 1,
apart from mutant 2 of seed 3, now caught, and control mutant 95 of seed 3,
which the folded RTL brought into the draw.

Release 3.0's draw with seed 3 on its own configuration, run with three
jobs, catches 30 of 30 and 18 of the 20 control mutants that sign-off did not
prove equivalent. Control mutant 110 is the write_blocked mutant above.
Control mutant 95 holds !result_replay at 1 in the update of entry_holds_way
(rtl/sf_tracker.sv), so a replayed result also writes result_holds_way into
the entry that it names. That write never changes the bit. The directory
pipeline raises holds only for a lookup that proceeds, and it registers
result_holds_way and result_replay from the same D3 cycle under the same
reset, so a replayed result carries result_holds_way at 0. The entry's bit is
0 as well, because it is cleared in every cycle in which the entry is free,
it is set only by a result that moves the entry from lookup to active, and an
active entry returns to lookup only through the free state. The held ways,
the victim choice and the replays are therefore unchanged, and no pin sees
the mutant. Sign-off's proof of the whole slice gives no answer within its
time limit, because it needs both facts as invariants of the tracker and the
directory pipeline. The argument above is the project's only ground for it:
no committed check proves either fact.

Release 4.0's default draw on sf_slice_48, with the testbench at 48 entries
and the age-ordered completion pick, catches 27 of 30 mutants and 18 of the 20
in control logic. Mutant 21 was set aside by the rule for a RAM's pins and
redrawn. Survivors 5, 15 and 92 are those of release 1.0's draw above. The
same draw before the completion pick followed age caught 28 of 30 and 18 of
20, and its runs covered 99.65% of lines and 99.54% of branches (the same four
lines and two branches of rtl/sf_tracker.sv as before are not reached).
Coverage has not been run again with the age matrix.

Mutant 26 holds ahead[2150] at 0 (rtl/sf_completion.sv). The draw numbers the
flattened matrix from its last row, so the bit is ahead[3][38], which states
that entry 38 was allocated before entry 3. When both are done and no other
done entry is older than entry 3, both are picked at once, and the completion
names entry 39 (38 OR 3). The testbench had filled the tracker only in entry
order, so a done higher entry never stood just ahead of a done lower one in
age. The completion pair rounds of test=credits (table above) catch it with
a completion that names no open request, and ``make -f checks.mk
mutant_completion_pair`` shows this on the mutant and on ahead[44][38], the
bit of the same pair in the other direction.

Control mutant 96 holds 'entry_state[entry] == ENTRY_LOOKUP' at 1 in the
update of entry_holds_way (rtl/sf_tracker.sv), so a result that proceeds
writes result_holds_way into the entry that it names whatever that entry's
state. A directory result names the entry of the lookup that it carries, and
that entry stays in lookup from the lookup's issue until the result, which
the RTL states as an assertion on every result. A free entry's clear also
keeps priority. The write therefore never reaches an entry in another state,
and, as for control mutant 95 of seed 3 one term along the same condition, no
pin sees the mutant. The draw before the age matrix numbered it 94, and the
draw before the grant bound 95.

Mutant 29 holds victim_allocate[5] at 0 in the clear of entry_data
(rtl/sf_tracker.sv), so entry 5 keeps the data flag of its last request when
it is taken as a victim entry. Only the completion pick reads the flag, and
only for an active entry that is done. A victim entry is never active, and it
becomes one only through the free state, whose clear through the allocation
target acts at the same edge as every request's allocation. A request's flag
therefore holds the data responses since its own allocation in the RTL and in
the mutant alike, and no pin sees the mutant. The victim walk of test=hotset
takes entry 5 as a victim entry once for each of 16 agents that answer last,
and test=hotset passes on tests/cases/mutant_victim_data.patch. No committed
check proves the argument.

The draw with seed 2 on sf_slice_48 catches 29 of 30 and 17 of 20. Mutant 20,
the held clk_div2 bypass, fails test=registers. Control mutants 93 and 96 hold
the ACK_WAIT compare of ack_good at 1 for entry 35, so that a stray
acknowledgement of that entry is taken as good. The testbench's stray
acknowledgements had named entries up to 28 only, and the check of
test=registers in the table above, added for them, catches both. Mutant 7
and control mutant 90 are those of release 2.3's draw above, where the first
was mutant 8. Control mutants 92 and 102 are open weaknesses of the
testbench, listed in tb/pending with the test that each needs. Mutant 92
drops idle victim entries 13 to 16 from part of the retirement pick's prefix,
so that two victim entries can retire in one cycle, and mutant 102 leaves a
replayed miss in entry 27 asleep when a victim entry of its set retires. No
run makes two such victim entries wait to retire together, and a replay is
woken by a victim retirement only in the four victim wake rounds of
test=hotset and in one round of replay_behind_new_miss, none of them in entry
27. These numbers are those of the draw run with commit 7f21962's testbench
(runs/pin_faults_48.rst), which caught as many as the earlier run of the same
draw that numbered two of the survivors 8 and 101.

Two one-line faults at the pins of sf_slice_48 have checks of their own, the
last three rows of the table above. The first leaves ERR_INJECT bit 1, the
double flag, out of the clk_div2 domain's reset (rtl/sf_axi_regs.sv). An
injection takes the fields of the write that arms it, so the flag reaches a
pin only through an ERR_INJECT read after a reset that follows a write of the
flag, and only a register check that reads bits 7:1 sees it. The second
starts victim_retire_set at all ones instead of zero (rtl/sf_tracker.sv), so
a victim entry's retirement wakes the replays of set 255 instead of those of
its own set. A replay that waits for a victim of its line then sleeps until a
request entry of its set retires. When the miss that evicted the line is
acknowledged before the victim retires, the replay wakes on that
acknowledgement, stalls on the victim entry of its line and completes with
the same outcome, so only a round that holds the acknowledgement past the
retirement shows the fault. ``make -f checks.mk mutant_inject_double_reset``
runs test=reset_core and test=reset_div2 on the RTL, where both pass, and on
the first fault (tests/cases/mutant_inject_double_reset.patch), where both
fail on an ERR_INJECT read of 0x00000002 after a reset. ``make -f checks.mk
mutant_victim_wake`` does the same with test=hotset and the second fault
(tests/cases/mutant_victim_retire_set.patch), which fails at the first victim
wake round.

Where the checks run
--------------------

.. list-table::
   :header-rows: 1
   :widths: 46 24 30

   * - Check
     - Run by
     - Where
   * - the testbench on the RTL at 48 entries and 1.25 ns, all twelve runs
     - sign-off command, bench (sf_slice_48)
     - CI and ``make signoff``
   * - the testbench on the RTL at 24 entries and 1.25 ns, all twelve runs
     - sign-off command, bench (sf_slice_24)
     - CI
   * - the completion order check on release 3.0's RTL (commit e1bf78b),
       which must fail, and on the head's RTL, which must pass
     - completion_order_release
     - CI and ``make signoff``
   * - the credit limit phases of test=credits on the frozen RTL of release
       4.0 (commit 6dc90c7), which must fail, and on the head's RTL, which
       must pass
     - credit_limit_release
     - ``make signoff``
   * - the record order checks of test=reset_core and test=registers on the
       frozen RTL of release 4.0 (commit 6dc90c7), which must fail in each
       of the three cases, and on the head's RTL, which must pass
     - record_order_release
     - ``make signoff``
   * - the initial grant checks of test=reset_all on the RTL of release 4.0
       as signed off in sign-off run 23 (commit 6b7c736), which must fail in
       each of the three cases, and on the head's RTL, which must pass
     - credit_grant_release
     - ``make signoff``
   * - the scan step of test=errors at 1.25 and 1.111 ns, and the planted
       scan fault at both
     - scan_step_periods
     - CI and ``make signoff``
   * - the collision sweep on the RTL
     - inject_sweep
     - CI and ``make signoff``
   * - the six faults planted in the pending flag
     - inject_handshake_faults
     - ``make signoff``
   * - mutants of the RTL against the testbench
     - sign-off command, mutants
     - CI and ``make signoff``
   * - survivors that only shift mode shows, equal to the RTL in functional
       mode
     - mutant_proofs
     - by hand
   * - the survivor that only a four-state start shows, failing the
       four-state run
     - mutant_xprop
     - by hand
   * - test=registers on the RTL, and on the clk_div2 bypass held at its
       divider input with a failure after entry at each divider level, at
       1.25 and 1.111 ns
     - mutant_scan_entry
     - ``make signoff``
   * - test=credits on the RTL, and on the completion pick with ahead[3][38]
       or ahead[44][38] held at 0 with a failure, at 48 entries
     - mutant_completion_pair
     - ``make signoff``
   * - test=reset_core and test=reset_div2 on the RTL, and on ERR_INJECT
       bit 1 left out of the reset with a failure of each
     - mutant_inject_double_reset
     - CI and ``make signoff``
   * - test=hotset on the RTL, and on victim_retire_set started at all ones
       with a failure
     - mutant_victim_wake
     - CI and ``make signoff``
   * - line and branch coverage
     - sign-off command, coverage
     - CI and ``make signoff``
   * - every run on the synthesized and final netlists, from three random
       starts and an all-ones start
     - sign-off command, gate-level
     - ``make signoff``
   * - protocol models
     - ``make model``
     - outside CI
   * - insertion delay, skew within each clock and crossing skew, at SS and
       FF
     - check_clocks
     - ``make signoff``
   * - SLVT share of the placed cells
     - check_slvt
     - ``make signoff``
   * - scan shift through every chain of the final netlist
     - check_scan
     - ``make signoff``
   * - from an all-unknown start, no control output unknown from R on and
       each at its reset value from its clearing
     - check_xprop
     - ``make signoff``
   * - utilization, keep-outs, pin sides, macro orientation, two whole M8
       straps of each net over every macro, chains, spare cells and routing
       layers of the placed design
     - check_floorplan
     - CI and ``make signoff``
   * - the placed netlist proved equal to the RTL
     - equiv
     - CI
   * - early sign-off on the placed DEF
     - sign-off command, early
     - CI

CI runs ten steps on every landing. The sign-off command's lock, design,
bench, coverage and mutant checks on sf_slice_48 run in the background while
the others follow in this order: the bench at 24 entries (sf_slice_24), the
scan step at both periods, the collision sweep, the completion order check
against release 3.0's RTL, the two one-line faults of the table above, the
flow through detailed placement at 48 entries,
the floorplan check, the equivalence proof and the early sign-off. It aims at
20 minutes. The proof that rtl/ equals release 2.3's RTL belongs to commit
e1bf78b, which release 3.0 builds from, and is no longer run at the head. ``make
signoff`` rebuilds every stage from a clean checkout to GDS and the hand-off
views, runs the whole sign-off command and then the project's own checks,
whatever the command's verdict. The own checks print PASS or FAIL, and each
fails on a missing input, an unparsed line or a tool that does not finish. Each
of check_clocks, check_slvt, check_scan, check_xprop and equiv has a fault
target (``make -f checks.mk check_faults``) that plants a bad input and passes
only when the check rejects it. check_floorplan has its own, ``make
fault_floorplan``, which turns one mirrored directory macro back to R0, and
``make fault_floorplan_straps``, which moves the strap added over the payload
macro to M7.

check_xprop holds rst_core_n low for 12 cycles from an all-unknown start and
reads every 1-bit output of the slice after each clk_core edge. Each must be
known from R on and at its reset value from its clearing (S+1 in clk_core, S+5
in clk_div2, S+9 in clk_div4, as in *sf_slice interface*, section *Resets*)
until its domain runs. Its fault target removes the reset of the RAS queue
count, which leaves ras_valid unknown once the clk_div4 domain runs.

Latest results
--------------

Release 4.0, the deep tracker derivative sf_slice_48, is in progress (*Deep
tracker derivative (release 4.0)*). Sign-off run 25, ``signoff run`` with
--record on the working build of commit 6ba86e9, which holds the credit
limit, grant bound and record order repairs, gave SIGNOFF PASS at +54.5 ps of
setup and +11.1 ps of hold at the worst corner, a drop of 1.29%, and 92,269
placed cells. The own checks beside it passed but check_clocks, whose 40 ps
aim for clk_core's skew at SS the layout misses at 41.9 ps
(runs/grant_48.rst). Sign-off run 26, ``make signoff`` in a clean clone of
commit 26fc85e, whose testbench adds the checks of two one-line faults
(*Mutants*), rebuilt the same final DEF, gave SIGNOFF PASS with the same
figures and record 27 of 27, and every own check passed but check_clocks
(runs/pin_faults_48.rst).

Release 3.0, the speed grade 900, is sf_slice at a clk_core period of 1.111
ns in release 2.3's slot (*Speed grade 900 (release 3.0)*). Sign-off run 19,
``make signoff`` in a clean clone, gave the results of that section; the table
below holds release 2.0's at 800 MHz, as before. Releases 2.0 to 2.3 build
from commit 6a9073b.

Release 2.3 is commit 1e84c6c. Sign-off run 16, ``make signoff`` in a clean
clone of commit 396b36a, built release 2.0's layout and the three orders on
it in turn, and gave SIGNOFF PASS for release 2.0, uncorrected_mask and
payload_grid with every own check passing. inject_handshake failed one
gate-level run at the scan step of the collision sweep, a fault of the test
patch, which commit 1e84c6c mends. Sign-off run 17 rebuilt the order in the
same clone at that commit and gave SIGNOFF PASS with every own check and the
order's tests passing, and ``--release`` on its build gave SIGNOFF PASS. Release 2.3's timing differs from release 2.2's by 1.5
ps of setup at SS at most, and its other figures are release 2.2's (runs/,
*Change order inject_handshake: release 2.3*). Sign-off run 18, ``make signoff``
in a clean clone of commit 6a9073b, whose RTL, orders, flow and constraints
are those of 1e84c6c and whose testbench has two more checks of
test=hotset, gave SIGNOFF PASS on all four configurations with every own
check and the order's tests passing, rebuilt the four layouts byte for
byte, and ``--release`` on its build gave SIGNOFF PASS on inject_handshake.

Release 2.2 is signed off. Sign-off run 15, ``make signoff`` in a clean
clone of commit 1ef8056, built release 2.0's layout, uncorrected_mask on it
and payload_grid on that, and gave SIGNOFF PASS for all three configurations
with every own check passing on each layout, and ``--release`` on the same
build gave SIGNOFF PASS for each. Release 2.2 reads 0.86% on VDD and 0.61% on
VSS, and every other figure is release 2.1's within 0.5 ps of setup (runs/,
*Change order payload_grid: release 2.2*).

Release 2.1 is signed off. Sign-off run 12, ``make signoff`` in a clean
clone of commit 69dc8d8, built release 2.0's layout and the change order on
it, and gave SIGNOFF PASS for both configurations with every own check
passing on both layouts. The order's results are in *Uncorrected report mask
(release 2.1)* and in runs/ (*Change order uncorrected_mask: release 2.1*).
The table below gives release 2.0's results. Run 12 rebuilt release 2.0's
final layout byte for byte and gave the same figures as run 10, apart from
coverage and mutants, which the testbench's two new checks raised.

Release 2.0 was signed off in sign-off run 10, ``make signoff`` in a clean
clone of commit dc6373c, with every own check passing, on the derivative
outline (*Derivative outline (release 2.0)*). The run record
(*Tenth whole sign-off: release 2.0*, in runs/) compares it with release 1.0
(sign-off run 6, commit 9ed6a53, signed off) and release 1.1 (sign-off run
8, commit 0cafae7, not signed off).

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Check
     - Result
     - Source
   * - testbench
     - all twelve runs pass, 1,000 lookups and 500 updates per 1,000
       cycles, snoop latency 8, completion latency 3
     - sign-off run 10
   * - coverage
     - lines 99.6%, branches 99.5% (at least 90%); 99.5% and 99.3% in run
       10
     - sign-off run 12
   * - mutants
     - 28 of 30 caught (93.3%), control mutants 19 of 20 (95%); 27 of 30
       in run 10
     - sign-off run 12
   * - gate-level runs
     - every run passes on the synthesized and the final netlist from all
       four starts
     - sign-off run 10
   * - equivalence
     - final netlist proved equal to synthesis and to the RTL
     - sign-off run 10
   * - setup slack, SS (estimate)
     - 41.6 ps in func, 4.1 ns in shift
     - sign-off run 10
   * - hold slack (estimate)
     - 11.5 ps at FF, 23.1 ps at TT, 38.8 ps at SS in func, 13.2 ps at FF
       in shift (release target 10 ps)
     - sign-off run 10
   * - clock gates' enables
     - setup 223.5 ps at SS, hold 79.4 ps at FF, over 835 gates
     - ``make -f checks.mk gating_paths``, sign-off run 10
   * - power outside the macros, TT (estimate)
     - 13.00 mW (release target at most 13.1 mW), against release 1.1's
       12.99 mW and release 1.0's 17.44 mW
     - sign-off run 10
   * - cell area
     - 9,020.4 um2 (release target at most 9,180 um2), against release
       1.1's 9,090.7 um2
     - sign-off run 10
   * - static IR drop (estimate)
     - 1.89% (13.2 mV) at the payload macro, within the 3% limit and over
       the 1.5% design target
     - sign-off run 10
   * - clock insertion, SS
     - clk_core 290.0 to 326.0 ps, clk_div2 324.6 to 344.6 ps, clk_div4
       306.1 to 308.2 ps (caps 350, 420 and 420 ps)
     - check_clocks, sign-off run 10
   * - skew within each clock, SS
     - clk_core 36.0 ps (release target 40 ps), clk_div2 20.0 ps, clk_div4
       2.1 ps (limit 80 ps)
     - check_clocks, sign-off run 10
   * - crossing skew, SS
     - clk_core to clk_div2 50.3 ps, to clk_div4 9.9 ps (limit 80 ps),
       and 30.9 and 6.7 ps at FF
     - check_clocks, sign-off run 10
   * - neighbour arrival against the committed means
     - within 4.6 ps of the committed slow-corner means, neighbours at
       352.2, 419.7 and 426.6 ps at SS
     - check_budget, sign-off run 10
   * - SLVT share
     - 2.07% (limit 35%)
     - check_slvt, sign-off run 10
   * - scan shift
     - 10,530 scan flops shifted through all eight chains
     - check_scan, sign-off run 10
   * - four-state reset
     - 19 control outputs known from R and at their reset values from
       their clearing
     - check_xprop, sign-off run 10
   * - starting utilization
     - 54.02% of the core, 1.400:1
     - check_floorplan, sign-off run 10
   * - placed cells
     - 60,749 (48,392 synthesized, 720 spare, 835 clock gates), planned
       67,000
     - sign-off run 10

The slack, power and IR figures rest on the macros' typical-only views, so
they are estimates.
