===============
Protocol models
===============

Two Murphi models check the coherence protocol of the slice and the directory
pipeline that carries it. The message model covers the agents, the home agent
and the slice as processes that exchange messages. The pipeline model covers
I1 to S1 cycle by cycle with the tracker beside it. Both are in ``model/`` and
``make model`` runs them through ``model/run.sh``, outside CI. The script
generates each checker with rumur, compiles it with ``-O2 -mcx16`` and runs it
on four threads with a limit of 300 s.

Every model run is listed below. A variant sets the constants in its row and
must fail on exactly the property named, so each property is seen to fail once.
A run that cannot be built, runs past its limit or gives any other result
fails ``make model``. The figures were taken on the team's build machine with
other jobs running.

.. list-table::
   :header-rows: 1
   :widths: 34 30 22 7 7

   * - Run
     - Constants
     - Expected result
     - States
     - Time (s)
   * - message
     - as written
     - pass
     - 5,275,099
     - 64
   * - message_release_on_completion
     - ACK_HOLDS_WAY false
     - ordering property fails
     - 1,180
     - 0
   * - message_release_on_completion_presence
     - as above, CHECK_ORDER false
     - presence property fails
     - 2,395
     - 0
   * - message_release_on_completion_owner
     - as above, CHECK_PRESENCE false
     - single owner fails
     - 265,633
     - 2
   * - pipeline
     - as written (two ways, four entries)
     - pass
     - 404,371
     - 17
   * - pipeline_four_ways
     - WAYS 4, ENTRIES 5, OTHER_SETS and CHECK_PROGRESS false
     - pass
     - 6,534,224
     - 118
   * - pipeline_no_replay_reserve
     - REPLAY_RESERVE false
     - eviction finds no free entry
     - 240,080
     - 2
   * - pipeline_one_deep_bypass
     - BYPASS_DEPTH 1
     - serial directory view fails
     - 2,036
     - 0
   * - pipeline_plru_bypass_on_write
     - PLRU_BYPASS_ALWAYS false
     - serial pseudo-LRU view fails
     - 42,624
     - 0
   * - pipeline_no_victim_replay
     - VICTIM_REPLAY false
     - lookup proceeds on a live line
     - 23,865
     - 0
   * - pipeline_replay_skips_conflict_check
     - REPLAY_CONFLICT_CHECK false
     - lookup proceeds on a live line
     - 181,010
     - 2
   * - pipeline_replay_misses_retire
     - REPLAY_SEES_RETIRE false
     - progress fails
     - 433,415
     - 17

The whole of ``make model`` takes about four minutes. The state counts are
after symmetry reduction over agents, lines and tracker entries.

Message model
=============

Contents
--------

The model holds two remote agents, two lines that map to one set of one way,
three tracker entries and one home agent. The directory way holds a line, a
state (shared or unique) and a presence bit per agent. Each agent keeps a
cache state per line (invalid, shared, unique clean, unique dirty) and has at
most one request outstanding per line.

.. list-table::
   :header-rows: 1
   :widths: 26 24 50

   * - Message
     - Path
     - Delivery
   * - request
     - agent to home agent
     - the home agent forwards it to the intake when no earlier request for
       the line waits for its acknowledgement
   * - intake head
     - home agent to slice
     - one at a time, in order, stalled by the conflict check and the
       reserve rule
   * - snoop, back-invalidation
     - slice to agent, by the port
     - any order
   * - response
     - agent to slice, by the port
     - any order
   * - completion
     - slice to home agent
     - taken in any order once every response of the entry is in
   * - grant
     - home agent to agent
     - any order against snoops
   * - requester's acknowledgement
     - agent to home agent
     - any order
   * - acknowledgement (``ha_ack_valid``)
     - home agent to slice
     - any order, never waits

Snoops and responses overtake one another freely, which covers every choice of
lane, so the model relies on no order within a port. A lookup is one atomic
step that applies the opcode table of the interface document to the one way.
A new request enters only with two free entries and a replay with one, which
is the reserve rule with no lookups in flight. An entry holds its way from its
lookup until the acknowledgement, and a miss that finds the way held is
replayed until an entry retires. Agents may issue READ_SHARED, READ_UNIQUE
(also as an upgrade from shared), READ_ONCE and EVICT, write a unique line,
and drop a shared line without a message.

Checks
------

Every receive rule asserts that its message is expected: a response must match
a pending bit, an acknowledgement must name an entry that waits for one, a
grant must find a request outstanding, and no message slot is written twice.
The invariants are listed below.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Property
     - Statement
   * - single owner
     - an agent with a unique copy is the only agent with a copy of the line
   * - data
     - every valid copy holds the last data written to its line
   * - presence
     - every copy is in the directory's presence vector, or an invalidating
       snoop to that agent is in flight
   * - ordering
     - while a victim entry is live, no grant of its line is in flight and no
       other entry holds its line
   * - directory
     - a valid entry has a sharer, and a unique entry has exactly one

Deadlock freedom is checked by a rule that can stop new requests at any time.
After it fires, a state in which no rule can fire must be the drained state,
with every entry free and nothing in flight. Every rule after the stop
consumes a message or advances an entry, and a replay becomes ready only when
another entry retires, so no cycle exists among those states and the check
covers livelock as well.

Left out
--------

The model has one set and one way, so victim choice and the pseudo-LRU are not
in it. CLEAN_UNIQUE is left out because its directory action equals
READ_UNIQUE. Poison, ECC, credits, resets and the reserved opcodes are left
out. The lookup is atomic, so the pipeline timing belongs to the pipeline
model.

Pipeline model
==============

Contents
--------

The model runs one clk_core cycle per clock rule. It holds the directory
macro of one set, the pseudo-LRU flops, the head of the skid buffer, the
stage registers D1, D2, D3 and S1, the results of the last three D3 stages,
and the tracker. A lookup's read data is taken at I1 and travels with it, the
held-way mask is read from the tracker at D2, and the pseudo-LRU bits are read
at D2 with the bypass from the D3 stage of the same cycle. D3 merges the last
three D3 results into the read data, youngest last, excludes the held ways and
the ways chosen by the three lookups ahead, and picks the hit, the lowest
invalid way, the pseudo-LRU way or a replay. S1 writes the directory in a
write slot, in which no lookup issues, and updates the tracker at the end of
the cycle, including the victim entry.

Acknowledgements and last responses are modelled as retirements that can occur
between any two cycles after an entry's S1, which is earlier than the design
allows and therefore covers it. The outcome of a lookup that the directory
contents do not fix is chosen freely at D3: a hit writes nothing, writes, or
invalidates the entry (the last sharer's EVICT), and a miss allocates or not
(READ_ONCE and EVICT). Requests for other sets take entries, pass through the
pipeline and may write and take a victim entry of their own.

The written model has two ways and four entries, with five lines, so that
four same-set lookups are in flight, the set starts with two free ways and
the tracker can be full. The four-way run uses the 3-bit pseudo-LRU tree and
five entries, without other sets and without the progress check, to stay
within the time limit.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Property
     - Statement
   * - unique lines
     - no two valid ways of the set hold one line, counting the write in S1
   * - serial view
     - at D3 the merged read data equals the directory with every earlier
       write applied, and the pseudo-LRU bits equal the flops with every
       earlier update applied
   * - victim
     - a victim is never a way held by a live entry or by the lookup in S1
   * - victim entry
     - an eviction always finds a free tracker entry at S1
   * - live line
     - a lookup that is not replayed proceeds only when no other entry holds
       its line, and no two entries that have passed S1 hold one line
   * - progress
     - after new requests stop, every entry can retire and the pipeline
       empties (a liveness property)

Left out
--------

The model has one set with two or four ways, so the eight-way tree is checked
only at its two lower levels. The same-cycle retirement bypass of the conflict
check, which only lets a stalled request go one cycle sooner, is left out.
ECC, poison, the reset sweep and poison-clear writes, which also take write
slots, are left out, and so are snoop sending and completion timing beyond
the retirement of entries.

Decisions
=========

Writing the models fixed the rules below. Each is a rule that the
specification must state.

#. An entry holds its way if and only if its lookup hit or allocated. A hit
   holds its way even when it writes nothing or invalidates the directory
   entry, and a held way that is invalid is still excluded from allocation.
#. Every hit and every allocation makes its way the most recently used. A
   replay and a miss that allocates nothing leave the pseudo-LRU bits alone.
#. The pseudo-LRU victim among the ways not excluded is found from the root
   by following each node's bit, taking the other branch wherever every way
   below the followed one is excluded.
#. A ready replay passes the same line conflict check as a new request,
   against every live entry except its own. While it stalls on the check or
   on the reserve rule, new requests wait behind it.
#. A replay is recorded as ready instead of waiting when an entry of its set
   retired in any cycle from its I1 cycle to its S1 cycle. A window that opens
   at D2 is enough only because no entry can retire within two cycles of its
   own S1.
#. The reserve rule counts the lookups in D1, D2 and D3 and a lookup in S1
   that takes a victim entry, against the free entries at the start of the
   cycle.
#. Every eviction writes the directory at S1, so its S1 cycle is a write slot
   and no request can pass the conflict check between the victim compare at
   D3 and the victim entry's record.
#. A victim entry retires on its last response and wakes the replays of its
   set like any other retirement.
#. For a grant of NONE the home agent acknowledges at the completion
   handshake, and its per-line ordering ends there.
#. The data of an EVICT from a dirty line travels with the request, and the
   home agent writes it to memory before forwarding the request.
#. An agent answers every snoop from its state at that moment, also for a line
   that it is requesting. An upgrade that is invalidated before its grant
   takes the line from the grant's data.
#. The design relies on no order among snoops and responses. A completion
   follows every response of its entry.

Counterexamples
===============

Each counterexample is a directed scenario of the testbench in
``tests/cases/``, run by ``+test=scenarios``. The scenarios pass on the design
as specified. Where a design without the rule is caught depends on the check
named in the last column.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Scenario
     - Trace
     - Caught without the rule by
   * - model_release_on_completion
     - Design review rows 1 and 20. With the entry
       released at the completion handshake, a miss in the set evicts the line
       while its grant is in flight. The back-invalidation reaches the
       requester first and finds nothing, the grant then arrives, and the
       directory has no record of the copy. A later READ_UNIQUE from the other
       agent misses, is granted, and the line has two owners.
     - the bench's check that no snoop reaches a line whose grant is not yet
       acknowledged (acknowledgements are held)
   * - model_no_replay_reserve
     - Design review rows 3 and 21. A new request
       is admitted with two free entries while a replay becomes ready, and
       the replay then re-enters with one free entry. Both lookups evict, and
       the second finds no entry at S1.
     - the reference model's snoops and completions; the scenario fills 30
       entries and assumes 32
   * - model_one_deep_bypass
     - Design review row 7. Back-to-back misses into a set with two free ways.
       The later lookup merges only the write of the lookup just ahead,
       reads the first allocation's way as invalid and no longer sees the
       directory as if serial.
     - the probes, whose invalidations must reach every sharer
   * - model_plru_bypass_on_write
     - Design review row 8. A hit that writes nothing updates the pseudo-LRU
       bits, and a miss right behind it reads the bits from before the hit.
     - the reference model's back-invalidation target
   * - model_no_victim_replay
     - Design review row 6. A request passes its conflict check in the cycle in
       which its line is chosen as victim, is not replayed and is looked up
       while the victim entry of its line is live.
     - the reference model's completions and snoops
   * - model_replay_skips_conflict_check
     - A request replayed because its line was chosen as victim is woken by
       the retirement of another entry of the set and re-enters while the
       back-invalidation of its line is still out.
     - the reference model's completions and snoops
   * - model_replay_misses_retire
     - The replayed lookup read the held ways at D2, and the entry that frees
       a way retires before the replay is recorded at S1. The replay then
       waits for a retirement that never comes.
     - the scenario's idle wait times out

The last three counterexamples are new. The fixes are the decisions on the
replay's conflict check and on the wake-up window above.

The scenarios for the reserve rule and the lost wake-up set up the trace's
situation, but the cycle in which the retirements land decides whether a design
without the rule fails. The scenario commands can release responses per agent
but acknowledgements and completions only all at once, so those two
scenarios are not certain to catch a design without the rule. The models
remain the proof for them.
