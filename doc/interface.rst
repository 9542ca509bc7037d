==================
sf_slice interface
==================

The slice has four interfaces besides its clock, reset and scan pins. The home
agent on the west edge sends requests, takes completions and passes on
acknowledgements on clk_core. Four CCIX ports on the north edge carry snoops
out and responses in on clk_div2. The AXI4-Lite registers on the south edge run
on clk_div2, and RAS records leave on clk_div4. Ports of a divided clock change
only after that clock's rising edges, and div2_phase and div4_phase give its
phase to neighbours on clk_core. Latency and throughput limits are given in
*sf_slice specification*, sections *Pipeline and latency* and *Throughput*.

Ports
=====

Clocks, resets and scan
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - clk_core
     - in
     - 1
     -
     - 800 MHz clock (900 MHz for release 3.0)
   * - scan_clk
     - in
     - 1
     -
     - 100 MHz shift clock
   * - rst_core_n
     - in
     - 1
     - clk_core
     - whole-block reset, active low
   * - rst_div2_n
     - in
     - 1
     - clk_core
     - reset of the port units and AXI4-Lite registers, active low
   * - rst_div4_n
     - in
     - 1
     - clk_core
     - reset of the RAS unit, active low
   * - div2_phase
     - out
     - 1
     - clk_core
     - high in the cycle that ends on a clk_div2 rising edge
   * - div4_phase
     - out
     - 1
     - clk_core
     - high in the cycle that ends on a clk_div4 rising edge
   * - scan_mode
     - in
     - 1
     - static
     - 1 in shift mode
   * - scan_en
     - in
     - 1
     - scan_clk
     - shift enable
   * - scan_in
     - in
     - 8
     - scan_clk
     - chain inputs
   * - scan_out
     - out
     - 8
     - scan_clk
     - chain outputs in shift mode. After stitching each bit is the last
       flop of its chain, so its value in functional mode is not specified
       (the RTL ties it low before stitching)

Home agent
----------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ha_req_valid
     - in
     - 1
     - clk_core
     - request valid
   * - ha_req_ready
     - out
     - 1
     - clk_core
     - request ready, a register
   * - ha_req_data
     - in
     - 64
     - clk_core
     - request
   * - ha_cpl_valid
     - out
     - 1
     - clk_core
     - completion valid
   * - ha_cpl_ready
     - in
     - 1
     - clk_core
     - completion ready
   * - ha_cpl_data
     - out
     - 32
     - clk_core
     - completion
   * - ha_ack_valid
     - in
     - 1
     - clk_core
     - acknowledgement of one completion, no ready
   * - ha_ack_entry
     - in
     - 6
     - clk_core
     - tracker entry named by the acknowledged completion (0 to 23, or 0
       to 47 with 48 entries)

CCIX ports
----------

Each port n (0 to 3) has two lanes l (0 and 1) in each direction.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ccix<n>_snp<l>_valid
     - out
     - 1
     - clk_div2
     - snoop valid, one clk_div2 cycle per snoop
   * - ccix<n>_snp<l>_data
     - out
     - 80
     - clk_div2
     - snoop
   * - ccix<n>_snp<l>_credit
     - in
     - 1
     - clk_div2
     - one credit returned to the lane per clk_div2 cycle in which it is
       high
   * - ccix<n>_rsp<l>_valid
     - in
     - 1
     - clk_div2
     - response valid, one clk_div2 cycle per response, always accepted
   * - ccix<n>_rsp<l>_data
     - in
     - 24
     - clk_div2
     - response

AXI4-Lite
---------

All AXI4-Lite ports are on clk_div2. Addresses are 12 bits and data 32 bits.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - axi_awvalid, axi_awready
     - in, out
     - 1
     - write address handshake
   * - axi_awaddr
     - in
     - 12
     - write address
   * - axi_awprot
     - in
     - 3
     - ignored
   * - axi_wvalid, axi_wready
     - in, out
     - 1
     - write data handshake
   * - axi_wdata
     - in
     - 32
     - write data
   * - axi_wstrb
     - in
     - 4
     - byte strobes
   * - axi_bvalid, axi_bready
     - out, in
     - 1
     - write response handshake
   * - axi_bresp
     - out
     - 2
     - OKAY (0) or SLVERR (2)
   * - axi_arvalid, axi_arready
     - in, out
     - 1
     - read address handshake
   * - axi_araddr
     - in
     - 12
     - read address
   * - axi_arprot
     - in
     - 3
     - ignored
   * - axi_rvalid, axi_rready
     - out, in
     - 1
     - read data handshake
   * - axi_rdata
     - out
     - 32
     - read data
   * - axi_rresp
     - out
     - 2
     - OKAY (0) or SLVERR (2)

RAS bus
-------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ras_valid
     - out
     - 1
     - clk_div4
     - record valid
   * - ras_ready
     - in
     - 1
     - clk_div4
     - record ready
   * - ras_data
     - out
     - 32
     - clk_div4
     - record

Port timing
-----------

Each budget is the largest input or output delay outside the block, as a share
of its clock's period, counted from the block's mean clock arrival at its
registers. The smallest delay is 0. Every port also carries the offset between
the neighbours' clock arrival and the block's own, which is derived in *sf_slice
specification*, section *Port budgets*. An input may arrive that much later
than its budget, and an output must hold that much longer. Every input is
driven by BUFx4_ASAP7_75t_R and every output carries 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Ports
     - Mode
     - Clock
     - Input
     - Output
   * - ha_*
     - func
     - clk_core
     - 40% (500 ps; 444.4 ps in release 3.0)
     - 40% (500 ps; 444.4 ps)
   * - rst_*, div2_phase, div4_phase
     - func
     - clk_core
     - 40%
     - 40%
   * - scan_*
     - func
     - clk_core
     - 50%
     - 50%
   * - ccix*
     - func
     - clk_div2
     - 50% (1.25 ns; 1.111 ns)
     - 50% (1.25 ns; 1.111 ns)
   * - axi_*
     - func
     - clk_div2
     - 55% (1.375 ns; 1.222 ns)
     - 55% (1.375 ns; 1.222 ns)
   * - ras_*
     - func
     - clk_div4
     - 55% (2.75 ns; 2.444 ns)
     - 55% (2.75 ns; 2.444 ns)
   * - every port
     - shift
     - scan_clk
     - 50% (5 ns)
     - 50% (5 ns)

Handshakes
==========

Requests, completions, register transfers and RAS records use valid and ready.
A transfer takes place at an edge at which both are high. The source holds
valid high and its data stable until the transfer, and the slice does the same
for ha_cpl_valid, axi_bvalid, axi_rvalid and ras_valid. ha_req_ready is a
register. It falls when the skid buffer fills, during resets and the reset
sweep, and after a fatal link reset, so a request can be accepted in every
cycle only while nothing stalls intake.

Acknowledgements, snoops, responses and credits have no ready. Each
acknowledgement is one cycle of ha_ack_valid, and at most one is sampled per
clk_core cycle. Each snoop and each response is one clk_div2 cycle of its
valid, and each credit is one clk_div2 cycle of its credit input.

Requests
========

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 7:0
     - tag, the home agent's transaction tag, returned in the completion
   * - 53:8
     - line address PA[51:6]
   * - 57:54
     - requesting agent r (0 to 15)
   * - 61:58
     - opcode
   * - 63:62
     - reserved, ignored

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Line address
     - Address
     - Use
   * - 4:0
     - PA[10:6]
     - slice select, applied upstream and not checked, kept in the tag
   * - 12:5
     - PA[18:11]
     - set
   * - 45:13
     - PA[51:19]
     - kept in the tag

Directory entries
=================

Each way of a set holds one 64-bit codeword.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 37:0
     - tag, PA[51:19] in bits 37:5 and PA[10:6] in bits 4:0
   * - 39:38
     - state: 0 invalid, 1 shared, 2 unique, 3 taken as invalid
   * - 55:40
     - presence, bit a for agent a
   * - 63:56
     - check bits

A lookup hits a way whose state is shared or unique and whose tag equals the
request's. A unique entry has exactly one presence bit, its owner's.

The code is a (64,56) Hsiao code. Data bit j (0 to 55) is given the j-th 8-bit
value of weight three in ascending order (0x07, 0x0B, 0x0D, 0x0E, 0x13 and so
on), and check bit k the value with only bit k set. The check bits are the
exclusive or of the values of the data bits that are one. The syndrome is the
stored check bits exclusive-ored with the check bits recomputed from the stored
data. A zero syndrome means no error. A syndrome equal to the value given to
one bit is a single-bit error in that bit, which is corrected. Any other
syndrome is an uncorrectable error. The zero codeword is an invalid entry with
no presence bit.

Opcodes and outcomes
====================

The outcome of a lookup depends on the line's entry as the lookups ahead of it
left it (state S, presence P). The directory is written by the lookup, before
any snoop is answered, and responses never change it.

.. list-table::
   :header-rows: 1
   :widths: 18 24 26 18 14

   * - Opcode
     - Case
     - Directory
     - Snoops
     - Grant
   * - 0 READ_SHARED
     - miss
     - allocate, shared, P = {r}
     - none
     - SHARED
   * -
     - hit shared, r in P
     - unchanged, no write
     - none
     - SHARED
   * -
     - hit shared, r not in P
     - P gains r
     - none
     - SHARED
   * -
     - hit unique, owner o other than r
     - shared, P = {o, r}
     - SNP_TO_SHARED to o
     - SHARED
   * -
     - hit unique, owner r
     - unchanged, no write
     - none
     - UNIQUE
   * - 1 READ_UNIQUE, 2 CLEAN_UNIQUE
     - miss
     - allocate, unique, P = {r}
     - none
     - UNIQUE
   * -
     - hit unique, P = {r}
     - unchanged, no write
     - none
     - UNIQUE
   * -
     - any other hit
     - unique, P = {r}
     - SNP_INVALIDATE to every agent of P but r
     - UNIQUE
   * - 3 READ_ONCE
     - miss
     - unchanged, no allocation
     - none
     - NONE
   * -
     - hit unique, owner o other than r
     - unchanged, no write
     - SNP_ONCE to o
     - NONE
   * -
     - any other hit
     - unchanged, no write
     - none
     - NONE
   * - 4 EVICT
     - hit, r in P
     - P loses r, invalid when P becomes empty
     - none
     - NONE
   * -
     - hit with r not in P, or miss
     - unchanged, no write
     - none
     - NONE
   * - 5 to 15
     - reserved
     - unchanged, no error check
     - none
     - NONE

Every row that changes the directory writes it. A reserved opcode completes
with status OPCODE_ERROR, on a poisoned set too.

A miss that allocates takes the lowest-numbered invalid way that is not
excluded, or else the pseudo-LRU way among the ways that are not excluded. A
way is excluded while a live request entry of the same set holds it or a lookup
ahead has chosen it. A request entry holds its way from its lookup until its
acknowledgement if and only if the lookup hit or allocated with status OK. A
hit holds its way even when it writes nothing or leaves the entry invalid, and
a held way that is invalid is still excluded. When all eight ways are excluded
the request is replayed (see *Same set* below).

When the chosen way holds a valid line, that line is the victim. The new line
is written into the way at once, and a victim entry sends SNP_INVALIDATE,
marked as a back-invalidation, to every agent in the victim's presence vector.
The request that caused the eviction completes without waiting for the
back-invalidations. A victim always has a presence bit, because an EVICT that
empties a line writes it invalid.

Each set keeps seven pseudo-LRU bits in heap order. Bit 0 chooses between ways
0 to 3 and ways 4 to 7, bits 1 and 2 choose within those halves, and bits 3 to
6 choose within the pairs (0, 1), (2, 3), (4, 5) and (6, 7). A bit of one
points the victim to the upper half. The victim is found from bit 0 downward,
turning away from a half that has no way that is not excluded. Every lookup
that hits or allocates with status OK sets the bits on its way's path to point
away from that way. A replayed lookup and a miss that allocates nothing leave
the bits as they are. Reset clears the bits.

A double-bit error in any way of the set poisons the set. The lookup that finds
it and every later lookup of a poisoned set complete with status POISON and
grant NONE. They neither allocate, write nor snoop, and hold no way. A
single-bit error is corrected before use, and the lowest way with one is
written back in the lookup's write slot.

Completions
===========

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 7:0
     - tag
   * - 9:8
     - status: 0 OK, 1 POISON, 2 LINK_ERROR, 3 OPCODE_ERROR
   * - 11:10
     - grant: 0 NONE, 1 SHARED, 2 UNIQUE
   * - 12
     - data: some response to this request's snoops was RSP_DATA
   * - 16:13
     - snoops sent for this request (0 to 15), back-invalidations not
       counted
   * - 20:17
     - requesting agent
   * - 26:21
     - tracker entry, to be returned on ha_ack_entry
   * - 31:27
     - zero

Unless rst_core_n intervenes, every accepted request completes exactly once. It
completes when its lookup has finished and every response to its snoops has
arrived. A completion with status POISON, LINK_ERROR or OPCODE_ERROR carries
grant NONE.

A LINK_ERROR completion reports what happened before the link was lost. Its
snoop count is the number of the request's snoops that reached the CCIX pins.
That includes a snoop that leaves at the first clk_div2 edge after the fatal
reset is seen at S+1 (see *Resets*), because it was already loaded for that
edge. Its data bit is set when a response that the slice took for the request
was RSP_DATA.

Every completion must be acknowledged. The home agent acknowledges it with one
cycle of ha_ack_valid, with ha_ack_entry naming the completion's entry, after
the requester has acknowledged its grant. For grant NONE it may acknowledge at
once, from the cycle after the completion transfer. The entry keeps its line,
its way and its payload row until the acknowledgement is sampled, and can be
allocated again from the next cycle. The acknowledgement channel closes the
race in which a back-invalidation overtakes a grant. Until the requester holds
its grant, its line cannot be chosen as a victim, so no back-invalidation can
reach the requester before the grant.

An acknowledgement is dropped and reported (PROTOCOL, source 2) when it names
an entry that is not waiting for one. That covers a free entry, a victim entry,
an entry whose completion has not been transferred, an acknowledgement sampled
at the same edge as the completion transfer, and a second acknowledgement of
one completion. An acknowledgement sampled while the clk_core logic is in reset
has no effect.

Snoops
======

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 45:0
     - line address PA[51:6]
   * - 47:46
     - target agent, local index on this port
   * - 53:48
     - tracker entry that collects the response
   * - 55:54
     - snoop opcode: 0 SNP_INVALIDATE, 1 SNP_TO_SHARED, 2 SNP_ONCE
   * - 56
     - back-invalidation of a victim
   * - 60:57
     - requesting agent, 0 for a back-invalidation
   * - 68:61
     - request tag, 0 for a back-invalidation
   * - 79:69
     - zero

Each snoop targets one agent and leaves on that agent's port. A lane sends at
most one snoop per clk_div2 cycle, only while it has credit (*Credits*).
Either lane of a port may carry any of its snoops.

Responses
=========

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 5:0
     - tracker entry, from the snoop
   * - 7:6
     - responding agent, local index on this port
   * - 9:8
     - 0 RSP_INVALID, 1 RSP_SHARED, 2 RSP_DATA, 3 reserved
   * - 23:10
     - ignored

A response on port n for local index i clears pending bit 4n + i of its entry.
Responses may use either lane, up to two per port per clk_div2 cycle, and all
are taken. A response whose entry is not live, whose bit is not pending or
whose kind is 3 is dropped and reported (LOST_RESPONSE). Of two responses with
the same entry and agent at one clk_div2 edge of a port, the one on lane 1 is
dropped and reported. The kind of a response
to a back-invalidation carries no outcome in the slice, since data moves
outside it. While the clk_div2 domain is in reset no response is taken or
reported.

Credits
=======

Each lane has two 4-bit counts in its port unit, both zero after reset: the
credits that it holds and the snoops that it counts in flight, whose credits
have not come back. The link partner returns a credit by holding the lane's
credit input high for one clk_div2 cycle, and grants its initial credits the
same way after reset. A credit sampled at one clk_div2 edge is counted at the
next and can be spent by a snoop that leaves at the edge after that.

A lane sends a snoop only while it holds a credit and counts fewer snoops in
flight than its CREDIT_LIMIT field. The snoop spends one held credit and adds
one snoop in flight. A lane that holds more credits than a lowered limit goes
on spending them within that bound.

A grant and a returned credit look the same on the credit input. A credit that
comes while the lane counts a snoop in flight pays back that snoop and is then
held. A credit that comes while the lane counts none is a grant. A grant is
held if the lane then holds no more credits than the highest limit in force
since the port side left reset, which is at least the reset value of 8, and
otherwise it is dropped and reported as a credit overflow (PROTOCOL, source 1).
Both counts are taken after the snoop that leaves at the same edge. No credit
overflow is reported while the clk_div2 domain is in reset.

A partner that gives no more credits than that highest limit therefore has
none dropped, whatever the limit held when they came. A partner that gives
more has each credit beyond it dropped and reported, at a credit that comes
while the lane counts no snoop in flight, which can be later than the excess
grant.

A grant that comes while the lane counts a snoop in flight, as when the port
side is reset alone while snoops wait, is taken as that snoop's payback. The
lane then counts one snoop fewer in flight than the partner holds, and a
lowered limit lets that many more snoops leave, until the held-back payback
comes while the lane counts none in flight and is taken as a grant. The held
credits are always exact. Once the partner has returned every credit while the
lane sends nothing, as under a limit of 0, both counts are exact again.

A change of the limit changes neither count, so no credit is lost. A lowered
limit holds new snoops back until enough of those counted in flight have come
back, and a limit of 0 stops the lane, which keeps its credits until the limit
is raised. The lane then sends on every credit that the partner has given it.
A raised limit applies to grants counted from the first clk_div2 edge after
the write is taken, and a new limit applies to snoops that leave from the
second.

Tracker size
============

The tracker holds 24 entries up to release 3.0 and in the configuration
sf_slice_24, and 48 in release 4.0 (*sf_slice specification*, section *Deep
tracker derivative (release 4.0)*). Formats, handshakes and cycle bounds are
the same at both sizes. The size shows at the ports only in the range of
entry numbers, in STATUS, and in how many requests and snoops can wait.

.. list-table::
   :header-rows: 1
   :widths: 56 22 22

   * - Item
     - 24 entries
     - 48 entries
   * - entry numbers on ha_ack_entry, in snoop bits 53:48, response bits 5:0
       and completion bits 26:21
     - 0 to 23
     - 0 to 47
   * - STATUS bits 13:8, entries in use
     - 0 to 24
     - 0 to 48
   * - request entries in use at once, at most
     - 23
     - 47
   * - entries in use from which a new request waits at the head of intake
     - 23 - L
     - 47 - L
   * - entries with snoops waiting at one port, at most
     - 24
     - 48
   * - snoops waiting at one port, at most
     - 96
     - 192

A new request waits at the head of intake while fewer than L + 2 entries are
free at the start of the cycle, and a replay while fewer than L + 1 are free.
L (0 to 4) counts the lookups in D1, D2 and D3 and a lookup in S1 that takes a
victim entry. The tracker therefore holds intake back only once 19 to 23 of
24 entries, or 43 to 47 of 48, are in use. The skid buffer then fills and
ha_req_ready falls, as given in *Handshakes*. Write slots and line conflicts
stall intake at both sizes alike. A replay holds new requests back from the
retirement that wakes it until it enters I1, and a replay that waits for a
retirement holds nothing back. After a new request is
admitted at least one entry stays free, so request entries number at most 23
or 47, and only victim entries take the last one. At the round trips of the
specification's testbench (S = 16, G up to 6) both streams need at most 19.5
entries with their reserve, so intake never waits for an entry there at either
size. At the
derivative's snoop round trip of 56 cycles the all-update stream needs 39.5
entries, so 24 entries hold intake back and 48 do not.

Each port keeps the entries that have snoops for its four agents in age
order, with room for every entry of the tracker. Every live entry can
therefore wait at one port with up to four snoops, and none is dropped
however long the port's lanes stay without credit (*Credits*).

An acknowledgement or a response that names entry 24 to 63, or 48 to 63 at 48
entries, names no entry. It is dropped and reported as one that names a free
entry (PROTOCOL, source 2, or LOST_RESPONSE).

Registers
=========

Registers are 32-bit words at byte addresses. Address bits 1:0 are ignored.

.. list-table::
   :header-rows: 1
   :widths: 16 18 10 16 40

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ID
     - RO
     - 0x53460001
     - block identifier
   * - 0x004
     - CTRL
     - RW
     - 0x00000002
     - event and report enables, uncorrected report mask
   * - 0x008
     - STATUS
     - RO
     - 0x00000000
     - state of the slice
   * - 0x00C
     - ERR_INJECT
     - RW
     - 0x00000000
     - error injection
   * - 0x010
     - POISON_CLEAR
     - WO
     - reads 0
     - set to clear
   * - 0x014
     - CREDIT_LIMIT
     - RW
     - 0x88888888
     - credit limit per lane
   * - 0x018
     - RAS_DROPPED
     - RO
     - 0
     - RAS records dropped
   * - 0x020
     - LOOKUPS
     - RO
     - 0
     - lookups finished at D3, replays and reserved opcodes included
   * - 0x024
     - UPDATES
     - RO
     - 0
     - lookups that changed the directory
   * - 0x028
     - SNOOPS
     - RO
     - 0
     - snoops sent, back-invalidations included
   * - 0x02C
     - EVICTIONS
     - RO
     - 0
     - victims with back-invalidation
   * - 0x030
     - STALLS
     - RO
     - 0
     - clk_core cycles in which intake held a valid head because of a line
       conflict
   * - 0x034
     - REPLAYS
     - RO
     - 0
     - lookups replayed
   * - 0x038
     - CORRECTED
     - RO
     - 0
     - lookups that corrected a single-bit error in a set not poisoned
   * - 0x03C
     - UNCORRECTED
     - RO
     - 0
     - lookups that found a double-bit error in a set not yet poisoned
   * - 0x040 to 0x05C
     - POISON0 to POISON7
     - RO
     - 0
     - poison flag of set 32k + i in bit i of POISONk

Every other address, 0x01C included, is unmapped.

.. list-table::
   :header-rows: 1
   :widths: 20 12 12 56

   * - Register
     - Bits
     - Reset
     - Field
   * - CTRL
     - 0
     - 0
     - event_enable, sends POISON_CLEARED and INIT_DONE records
   * - CTRL
     - 1
     - 1
     - corrected_report_enable, sends CORRECTED records
   * - CTRL
     - 2
     - 0
     - uncorrected_report_mask, stops UNCORRECTED records (release 2.1)
   * - STATUS
     - 0
     - 0
     - init_done, the reset sweep has finished
   * - STATUS
     - 1
     - 0
     - link_fatal, a port-side reset alone has occurred
   * - STATUS
     - 2
     - 0
     - poison_any, some set is poisoned
   * - STATUS
     - 13:8
     - 0
     - tracker entries in use (0 to 24, or 0 to 48 with 48 entries)
   * - STATUS
     - 14
     - 0
     - inject_armed, a copy of ERR_INJECT bit 0
   * - ERR_INJECT
     - 0
     - 0
     - arm, cleared by the slice once the injection is applied
   * - ERR_INJECT
     - 1
     - 0
     - double, flips a second bit
   * - ERR_INJECT
     - 7:2
     - 0
     - codeword bit of the first flip, the second is at the next bit modulo
       64
   * - POISON_CLEAR
     - 7:0
     -
     - set whose flag is cleared
   * - CREDIT_LIMIT
     - 4m+3:4m
     - 8
     - limit of lane m = 2n + l (port n, lane l)

Bits not listed read 0 and ignore writes.

CTRL bit 2 is new in release 2.1, and release 2.0 reads it as 0 and ignores
writes to it. It is written with bits 0 and 1 when byte 0 is strobed. Its
reset value is 0, so CTRL still reads 0x00000002 after reset, and software
that writes whole words to CTRL with bit 2 at 0 sees the behaviour of release
2.0. While scan_mode is high the bit reads 0 and stops no record.

A write is taken only when AWVALID and WVALID are both high. AWREADY and WREADY
then rise together for one cycle, and BVALID follows. The next write is taken
only after the write response. ARREADY falls when a read address is taken and
rises at the first clk_div2 edge after the read data transfer, and RVALID
follows each read address with its data. Reads and writes run
independently. A read in progress together with a write to the same register
returns the old or the new value, and a read issued after the write response
returns the new value. A write takes effect by the time of its write response.

A read of an unmapped address returns 0 with SLVERR, and a write to one is
ignored with SLVERR. A write to a read-only register is ignored with OKAY, and
a read of POISON_CLEAR returns 0 with OKAY. A write acts only on its strobed
bytes. CTRL, ERR_INJECT and POISON_CLEAR act only when byte 0 is strobed, and
CREDIT_LIMIT takes each strobed byte.

ERR_INJECT holds one arm. A write with bit 0 set arms it with the written
fields, a later write replaces an arm that the slice has not yet applied, and
a write with bit 0 clear disarms it. The arm is applied once, to the directory
write of the first lookup whose D3 falls in a clk_core cycle in which the core
sees the arm, to the codeword of that lookup's own way, so a lookup already in
I1 to D2 can take it. Each injection carries the fields of the last write
taken before it. The reset sweep, correction write-backs and poison clears are
never injected. ERR_INJECT bit 0 and STATUS bit 14 read 1 from the write
response until the injection is applied.

The flip is made in the directory macro's write data only. Up to three later
lookups of the set, which take the injected lookup's write from the D3 merge,
see the entry as written. The first later lookup that reads the macro finds
the error.

From release 2.3, an arm written by a write answered OKAY is applied exactly
once, unless a later ERR_INJECT write or a reset is taken before its use, and
no arm is applied twice. The arm reaches the core at the write response, or 2
or 4 clk_core cycles after it when the write meets the use of the previous
arm. A lookup that takes the arm at a clk_div2 edge clears bit 0 two clk_core
cycles later, and one that takes it between edges three cycles later.

Releases up to 2.2 break this rule in one case. A write to ERR_INJECT with bit
0 set that is taken at either of the two clk_div2 edges after the core took
the previous arm is answered OKAY and takes bits 7:1, but the use of the
previous arm clears bit 0 and no second injection is made. With those
releases, software arms a new injection only once ERR_INJECT bit 0 reads 0,
after the previous one has been used.

A write to POISON_CLEAR writes the zero codeword into all eight ways of the set
in one write slot, ahead of new lookups, then clears the set's flag and raises
POISON_CLEARED. Its write response waits until the clear is done, and no clear
starts before the reset sweep has finished. The clear acts whether or not the
set is poisoned and forgets every copy recorded in the set, so software clears
a set only after flushing it from the remote caches. Lookups that enter I1
before the clear's slot see the old set and flag, and later ones see the
cleared set.

Counters are 32 bits wide, wrap, count in clk_core and are cleared only by
rst_core_n. A correction write-back takes a write slot but is not an update.
CORRECTED and UNCORRECTED each count at most one per lookup. LOOKUPS, UPDATES,
SNOOPS, EVICTIONS, CORRECTED and UNCORRECTED follow from the traffic, while
STALLS and REPLAYS also depend on timing. A counter read while traffic flows
returns its value at some cycle during the read.

RAS records
===========

.. list-table::
   :header-rows: 1
   :widths: 8 20 36 36

   * - Kind
     - Name
     - Raised when
     - Fields
   * - 1
     - CORRECTED
     - a lookup corrects a single-bit error, while corrected_report_enable
       is set
     - way 6:4, set 15:8, syndrome 23:16
   * - 2
     - UNCORRECTED
     - a lookup finds a double-bit error in a set not yet poisoned, while
       uncorrected_report_mask is clear (release 2.1)
     - way 6:4, set 15:8, syndrome 23:16
   * - 3
     - LINK_FATAL
     - a port-side reset alone is seen
     - none
   * - 4
     - LOST_RESPONSE
     - a response is dropped
     - entry 21:16, response kind 26:25, agent 28:27, lane 29, port 31:30
   * - 5
     - PROTOCOL
     - a credit overflows (source 1) or a stray acknowledgement arrives
       (source 2)
     - entry 21:16 (source 2), lane 25, port 27:26 (source 1), source 31:28
   * - 6
     - POISON_CLEARED
     - a poison clear finishes, while event_enable is set
     - set 15:8
   * - 7
     - INIT_DONE
     - the reset sweep finishes, while event_enable is set
     - none

The kind is in bits 3:0, and every bit not listed is zero. When one lookup
finds errors in several ways, the record names an uncorrectable way before a
correctable one, and the lowest such way.

A lookup raises CORRECTED or UNCORRECTED, never both. While
uncorrected_report_mask is set, a lookup that finds a double-bit error in a
set not yet poisoned still poisons the set, is counted in UNCORRECTED and
completes with POISON, but raises no record. The masked record takes no place
in the order below and is not counted in RAS_DROPPED, and the mask frees no
CORRECTED record. In release 2.0 every such lookup raises UNCORRECTED.

The core queues at most one record per clk_core cycle in a queue of four. When
several records are raised in one cycle, the first in the order LINK_FATAL,
UNCORRECTED, CORRECTED, LOST_RESPONSE, PROTOCOL, POISON_CLEARED, INIT_DONE is
queued, with the lowest port and lane first within a kind and a credit
overflow before a stray acknowledgement, and the others are dropped and counted
in RAS_DROPPED. A LOST_RESPONSE is raised one clk_core cycle after the credit
overflows sampled at the same clk_div2 edge, so the two never meet. The RAS unit takes one record per clk_div4
cycle into its own queue of eight while that has room, and offers the oldest on
ras_valid and ras_data. A record raised while the core queue is full or while
the clk_div4 domain is in reset is dropped and counted in RAS_DROPPED. The core
never waits on the RAS unit. Records that are not dropped leave in the order in
which they were raised.

Resets
======

Edge S is the first clk_core edge at which a reset pin is sampled low, and edge
R the first at which it is sampled high again. Each reset must be held for at
least its minimum length. The neighbours on each interface that a reset covers
must be in reset from edge S, because a domain keeps working until it is
cleared.

.. list-table::
   :header-rows: 1
   :widths: 14 10 36 40

   * - Reset
     - Minimum
     - Clears
     - Runs again from
   * - rst_core_n
     - 9 cycles
     - everything, at S+1 in clk_core, at S+4 or S+5 in clk_div2, at S+6 to
       S+9 in clk_div4
     - R+1 in clk_core, R+8 in clk_div2, R+14 in clk_div4
   * - rst_div2_n
     - 5 cycles
     - port units (credit counts zero, lanes idle) and AXI4-Lite registers,
       at S+4 or S+5
     - the second clk_div2 edge after R+1 (R+4 or R+5)
   * - rst_div4_n
     - 9 cycles
     - RAS unit and its queue, at S+6 to S+9
     - the second clk_div4 edge after R+1 (R+6 to R+9)

A domain that runs again from edge E samples its inputs and updates its outputs
from E. After rst_core_n the first rising edge of both divided clocks is at
R+2, and div2_phase and div4_phase are both high in the cycle that ends there.
These rules hold in silicon and in simulation from any start, two-state or
four-state. Under rst_core_n the control outputs of the divided domains already
go low at S+1, ahead of their clearing, and stay low until their domain runs.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Interface
     - rst_core_n
     - rst_div2_n alone
     - rst_div4_n alone
   * - home agent
     - ha_req_ready and ha_cpl_valid low from S+1, acknowledgements
       ignored, ha_req_ready high from R+257
     - ha_req_ready low from S+2 until rst_core_n, completions and
       acknowledgements go on
     - unaffected
   * - CCIX ports
     - lanes idle and inputs ignored from the clearing until R+8
     - lanes idle and inputs ignored from the clearing until the domain
       runs, no snoop after
     - unaffected
   * - AXI4-Lite
     - ready and valid outputs low from the clearing until R+8
     - as for rst_core_n, until the domain runs
     - unaffected
   * - RAS bus
     - ras_valid low from the clearing until R+14
     - unaffected
     - ras_valid low from the clearing until the domain runs
   * - phase outputs
     - low from S+1, valid from the cycle that ends at R+2
     - unaffected
     - unaffected

rst_core_n clears every register, and the directory is swept to the zero
codeword at edges R+1 to R+256, after which STATUS.init_done is set and
INIT_DONE is raised if event_enable has been set by then. A request presented
from R on is taken at R+258, the first edge at which ha_req_ready is sampled
high. An AXI4-Lite transfer presented from R on is taken once the clk_div2
domain runs. The link partners must send no credit and no response before R+8,
and must then grant their initial credits again. Because the directory forgets
every remote copy, the home agent and the CCIX port controllers must be reset
with rst_core_n, every remote cache must be invalidated, and no snoop or
response sent before the reset may arrive after it.

When rst_div2_n is released after rst_core_n, so that the sweep ends while
the clk_div2 domain is still in reset, ha_req_ready stays low until that
domain runs. It can rise one clk_core cycle before the domain's first running
clk_div2 edge, because a request taken at that edge already meets running
logic.

rst_div2_n while the clk_core logic is out of reset is a fatal link reset. The
slice sees it at S+1, sets STATUS.link_fatal and raises LINK_FATAL. Intake
closes from S+2 until rst_core_n. A request whose completion was already valid
keeps it, and one whose responses had all arrived by S+1 may complete with OK.
Every other accepted request, up to the last one taken at S+2, completes with
LINK_ERROR. Victim entries retire without their responses. Snoops still waiting
in the tracker at S+1 are dropped, and a snoop that is already in an offer
register leaves at the next clk_div2 edge. A response that arrives after the
fatal reset finds no waiting entry and is dropped, and it is reported as
LOST_RESPONSE unless the clk_div2 domain is in reset. For a response sampled
within two clk_core cycles of S+1 it is free whether it is taken or dropped. The
AXI4-Lite registers return to their reset values, and a register transfer in
progress is lost, so the register master must be idle or reset with rst_div2_n.
CTRL bit 2, uncorrected_report_mask (release 2.1), reads 0 after this reset,
as bits 0 and 1 return to their reset values, so CTRL reads 0x00000002 again.
When the port units run again their credit counts are zero, and the link
partners must send no credit and no response before the fourth clk_div2 edge
after R+1 and must then grant their initial credits again.

rst_div4_n alone loses the records in the RAS unit's own queue without counting
them. The core queue keeps its records and sends them once the RAS unit runs.
Records raised while the clk_div4 domain is in reset are dropped and counted.
That window opens at the first clk_div4 edge at or after S+2 and closes at the
first at or after R+2. For a record raised within two clk_core cycles of either
end it is free whether the record is dropped or sent.

When resets overlap, rst_core_n governs. A divided domain runs again only after
both its own pin and rst_core_n are released, by the later of the rules above.
rst_div2_n is fatal only if it falls while the clk_core logic is out of reset,
so rst_div2_n asserted with rst_core_n, or held past its release, is not fatal,
and intake stays closed until the clk_div2 domain runs. A rst_div2_n that falls
before rst_core_n is fatal, and its LINK_ERROR completions and LINK_FATAL
record can appear at the pins until rst_core_n clears the slice at its own S+1.

Where requests meet
===================

Home agent rules
----------------

The home agent sends a request only to the slice that PA[10:6] selects. It
sends no request for a line until the requester has acknowledged the grant of
the previous request for that line. It should pass that acknowledgement on no
later than the next request for the line, since that request otherwise stalls
intake until the acknowledgement arrives. ha_cpl_ready and ha_ack_valid never
wait on ha_req_ready, so a tracker full of finished entries always drains.
Every completion is acknowledged exactly once. A completion with grant NONE
leaves the requester nothing to acknowledge, so the home agent's ordering for
that line ends at the completion handshake. The data of an EVICT from a dirty
line travels with the request, and the home agent writes it to memory before it
forwards the request to the slice.

Remote agents
-------------

A remote agent answers every snoop from its cache state at that moment, also
for a line that it is itself requesting. An upgrade that is invalidated before
its grant arrives takes the line from the grant's data. The slice relies on no
order among snoops and responses, within a port or between ports, and a
completion follows every response of its entry.

Same line
---------

With the home agent rules, two requests for one line are never in flight
together. A request whose line matches a live entry stalls at the head of
intake, and every later request waits behind it, until that entry retires.
STALLS counts the cycles. The entry can be a request entry whose
acknowledgement the home agent has not yet passed on, and the stalled request
then sees the line as that request left it. It can also be a victim entry whose
back-invalidations are out.

A request whose line is chosen as a victim by a lookup ahead, at or after its
own conflict check, is replayed and looks the line up again after the victim
entry has retired. A request with a reserved opcode is never replayed, and
stalls on a live entry of its line like any request. A request that meets a victim of its line, by a stall or by
a replay, sees the line absent, and its requester is granted only after every
back-invalidation of the line has been answered. A lookup ahead that hits the
line holds its way, so a line never becomes a victim while a request entry for
it is live.

Same set
--------

Lookups of one set take effect as if they ran one at a time, in the order in
which they enter I1. Each sees the directory entries, the pseudo-LRU bits and
the poison flag of the set as the lookups ahead left them. The I1 order is the
order of acceptance, except that a replayed request re-enters later.

A replayed request keeps its entry and waits until an entry of its set retires.
It then re-enters ahead of new requests, through the conflict check and the
reserve rule, and new requests wait while a replay waits on the reserve rule. A
request can be replayed more than once. The order among several waiting replays
is free. Whether a request is replayed depends on when entries retire, so the
way that a replayed request takes follows from its re-entry.

Same port
---------

Each port sends its waiting snoops in the age order of their entries, up to one
per lane per clk_div2 cycle on the lanes that have credit. The order between
ports, between the two lanes of one cycle and among the snoops of one entry is
free. Snoops on a port without credit wait in the tracker, and the other ports
go on. Responses are taken in any number up to two per port per clk_div2 cycle,
and their order is free.

Same tracker entry
------------------

A request entry retires when its acknowledgement is sampled and a victim entry
when its last response arrives, and only then can the entry be allocated again.
Which free entry a request takes is free. An entry number therefore appears in
the snoops and completion of one request, or the back-invalidations of one
victim, from allocation to retirement.

Victims
-------

A victim entry sends its back-invalidations in age order with the other snoops,
sends no completion and retires on its last response. Its sharers include the
requester of the allocating request when that agent shares the victim.
EVICTIONS counts each victim and SNOOPS each back-invalidation.

Completion port
---------------

At most one completion is transferred per clk_core cycle. The order of
completions of different requests is free. The slice serves done entries in age
order, so no entry waits behind later ones. An entry is done when its lookup
has finished and every response to its snoops has been taken, one clk_core
cycle after the clk_div2 edge that samples the last response. While an entry
is the oldest done entry and ha_cpl_ready is high, its completion is valid at
most 3 cycles after the entry became done and is transferred at most 4 cycles
after it. Up to three completions of later requests, picked before the entry
was done, can be transferred ahead of it.

RAS queue
---------

Records are dropped when the core queue is full, when several are raised in one
cycle, or while the clk_div4 domain is in reset, as given in *RAS records*.
Every dropped record is counted.

AXI4-Lite
---------

Each channel carries one transaction at a time, and write address and write
data are taken together. Reads and writes overlap only as given in
*Registers*.
