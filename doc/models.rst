RSCH models
===========

We keep three models of RSCH next to the RTL. The reference model in Python gives, for a
scenario of commands, beats, doorbells and credit updates, the exact TLPs that leave the east
port. Two Murphi models, checked with rumur, cover what the reference model cannot: every
interleaving of the messages between the command front end, the buffer manager, RSCH and the
host, and every cycle-by-cycle interleaving in the grant pipeline and the CQ state pipeline.
All three are written from the specification and the interface description, not from the RTL.

Reference model
---------------

``model/rsch_model.py`` uses only the Python standard library. The class ``Rsch`` takes the
port transfers (``cmd_context``, ``cmd_page``, ``cmd_doorbell``, ``cmd_sq_head``,
``west_beat``, ``credit_update``, ``apb_write``) and ``run()`` grants and sends until nothing
more can move. It keeps the same state as the block: contexts and page pointers per tag, the
open-chunk table, 64 slots, one list per SQ, the WRR position, the builder's four grants, the
credit counters with their infinite flags, and per CQ the base, size, head, tail, phase and
free count. Its output is the ordered list of TLPs (header fields, address and all dwords, and
the beats with ``tlp_sop``, ``tlp_eop`` and ``tlp_last_dw``) with a retirement event after
each entry.

A scenario is a JSON file with a ``config`` (requester ID, SQ weights and CQs, CQ bases and
sizes, credit limits, consumed counts and infinite flags) and a list of ``steps``:

============== =================================================================================
step           effect
============== =================================================================================
``command``    context and page-pointer messages of one command (tag, PRP1, CID, SQ, DW0,
               length, status, page list)
``data``       all beats of the listed commands, one command after the other
``interleave`` the beats of the listed commands, one beat of each in turn
``run``        grant and send until RSCH is blocked or idle
``doorbell``   CQ head doorbell
``sq_head``    SQ-head message
``credits``    new credit limits or infinite flags
``partner``    run against a link that returns every credit as soon as it takes a TLP, with
               the given header and data buffer sizes
``apb``        register write
============== =================================================================================

A beat that finds no free slot first runs the scheduler, as the block would hold ``bm_ready``
low until a slot is freed. Payload dword ``n`` of a command is ``CID << 16 | n``, so a test can
check where each dword lands in host memory. ``python3 model/rsch_model.py tests/cases/wrr.json`` prints the TLPs.

The model works at transaction level, so it has no cycles. Grants run ahead of the sender up
to the builder's four grants, and TLPs leave in grant order with each entry straight behind its
command's last data TLP. Because only credits, CQ space and builder room gate a grant, and the
WRR choice depends only on the lists and CQ space, this gives the same TLP order as the block
whenever the scenario puts its steps where the block would see them.

``tests/test_model.py`` (pytest, scenarios in ``tests/cases``) checks the model against rules
it recomputes itself:

=============================== ================================================================
test                            what it checks
=============================== ================================================================
split at all offsets            12 KB commands at PRP1 offsets ``0x620 + 4d`` for d = 0 to 7,
                                with the split from page 0, 1 and 2 (context and macro, odd and
                                even page), the lengths ``L1 = (4096 - o) / 4`` and ``64 - L1``,
                                the second address, and every payload dword at its host address
page-pointer interleave          pages p and p + 1 of every tag in different macros
maximum command                 64 KB at PRP1 offset ``0xFFC``: 272 data TLPs, page 16 used,
                                every dword in place, all slots free at the end
credits 17 and 18               4 KB at offset 4: with 17 data credits left for chunk 15 both
                                parts (63 + 1 dwords) leave and the entry waits, with 18 the
                                entry leaves too, with 16 only the first part does
minimum partner                 1 header and 16 data credits, every TLP still leaves
modular wrap                    consumed counts just below 2^16 and 2^12, limits past the wrap,
                                and the rule at its exact boundaries
infinite flags                  checks pass and the counters still count
CQ cases                        a full CQ holds only the last chunk, a doorbell releases it,
                                wrap and phase, two doorbells add up, a doorbell past the tail
                                is dropped and sets ``BAD_DOORBELL``, ``CQ_SIZE`` resets the state
formats                         exact header dwords, one-dword TLP byte enables, beats and
                                ``tlp_last_dw``, entry dwords, SQ head taken when the entry is
                                built, retirement right after the entry
order and contracts             WRR order with weights 2, 1 and 0, no data of a command after
                                its entry, ``STATUS.CONTRACT`` on a beat without context and on
                                a last beat off a chunk end, and a tag written before retirement
=============================== ================================================================

The tests were seen to fail on a broken model: a credit rule that allows one credit less (3
tests fail), the split length one dword too long (35 fail), no CQ gate on last chunks (4 fail)
and a wrong ``fmt`` field (29 fail).

Message model
-------------

``model/murphi/rsch_messages.m`` models each agent as a few rules that send and take
messages. The command port and the link are in-order FIFOs. The west port and ``cmd_done`` are
direct handshakes.

=============== ===================================================================================
agent           rules
=============== ===================================================================================
front end       starts a read on a free tag when its CQ has an entry set aside (contract 5),
                sends the context, frees the tag on ``cmd_done`` and passes head doorbells on
buffer manager  sends a command's beats (two per chunk here) once its context is taken, only
                while ``bm_ready`` (a free slot), opening a chunk only while fewer than half the
                slots hold a partly filled one (contract 4)
RSCH            takes context and doorbell messages and links chunks to their SQ. It grants any
                eligible SQ (list not empty, credits for a full TLP, builder room, CQ space for a
                last chunk), reserves the CQ entry and builds the entry in grant order. It sends
                the head job's next TLP after the credit check and debit, frees the slot after
                a chunk's last TLP and retires the tag after the entry.
host and link   takes TLPs in order and returns their credits, consumes entries at its head and
                rings head doorbells
=============== ===================================================================================

A chunk goes out as one or two TLPs, chosen at the grant. Credits are scaled: a whole chunk
takes 2 data credits, a split chunk 2 + 1, an entry 1, against 2 header and 3 data credits of
link buffer.

Checks. Every message that its receiver does not expect in its state is an error. Ownership: a
context for a tag that RSCH has not retired, a beat for a tag without context, a ``cmd_done``
for a tag the front end does not hold, an entry written over one the host has not consumed, a
doorbell past the tail, and a credit overrun. Data: each data TLP carries the generation of the
context it was built from and of the command whose chunk it carries, and the host checks that
both match the command that owns that buffer. Order: the host expects the chunks (and the parts
of a split chunk) of each command in order, and the entry only after the last data write, at the
position and phase it expects. Deadlock: rumur reports any state with no move, and a liveness
property requires that from every state all tags can become free again.

======================= ===================================================== =========== ========
configuration           size                                                  states      time
======================= ===================================================== =========== ========
messages_one_cq         2 tags, 2 SQs, 1 CQ of 3 entries shared by both SQs,  1,064,253   15 s
                        2 slots, 2 builder grants, commands of 1 or 2 chunks
messages_two_cq         as above, 2 CQs of 2 entries, one per SQ              1,886,031   25 s
messages_stalled_cq     as two CQs, the host never consumes CQ 0              396,119     4 s
======================= ===================================================== =========== ========

All three pass. It leaves out page-pointer messages and ``cmd_ready`` falling for a
page-pointer write, SQ-head messages, APB, resets, the pipeline timing (the next model covers
that) and the WRR order, which it replaces by any eligible choice.

Grant pipeline model
--------------------

``model/murphi/rsch_grant_pipeline.m`` has one rule per clock edge. It computes every register
from the values of the cycle before, as the RTL will. Its state holds the tables the pipeline
reads and writes:

- head, tail and not-empty flag of each SQ, and the next pointer, busy, last and split flags of
  each slot
- the eligibility register, the two-cycle grant spacing, the registered ``cq_space``,
  ``credit_ok`` and ``builder_room`` flags and the CQ free counts
- the builder's held grants with their age, and the entry FIFO
- the credit counters (limit minus consumed, the only thing the rule depends on)
- the CQ state macro (head, tail, phase per CQ) and both stages of the CQ state pipeline, with
  the command port's waiting doorbell

In each edge, in the order the code computes them:

1. Eligibility is registered from this cycle's lists and flags.
2. The job that read its grant in the previous cycle (cycle 5) raises ``cpl_req`` for a last
   chunk.
3. The head job at the credit-check age checks and debits its next TLP (data part or entry) in
   one step and loads it for the east port. A slot is freed after its chunk's last TLP.
4. Stage 2 of the CQ state pipeline computes and writes the word (tail advance with phase, or
   head and freed entries). Stage 1's request moves to stage 2 with the macro's old word, or
   with stage 2's new word when both are for the same CQ. A new request enters stage 1, an
   entry build first, else the waiting doorbell.
5. A grant is made from the eligibility register when no grant was made in the previous cycle.
   It pops the list and, for a last chunk, decrements the CQ free count. A doorbell leaving
   stage 2 in the same cycle adds its freed entries to the same count.
6. A chunk completed on the west side takes a free slot and is linked to its SQ's tail.
7. The flags ``cq_space``, ``builder_room`` and ``credit_ok`` are loaded from the new counts.

The host consumes entries and rings doorbells, and the link returns credits, between any two
edges.

Checks: a grant of an empty queue, a CQ reservation with no free entry, more grants held than
the builder takes, an entry built over one the host has not consumed, an entry not built when
its turn comes, a doorbell past the tail, a credit overrun, a CQ state word that differs from the
word obtained by applying every update in request order, and an invariant that each CQ's free
count plus its reserved and written entries is the size minus one. A liveness property requires
that from every state all lists, jobs and pipeline stages can drain.

==================== ================================================================ ========= ======
configuration        size                                                             states    time
==================== ================================================================ ========= ======
pipeline             2 SQs, 2 slots, 1 CQ of 2 entries shared by both SQs, 2 builder  419,584   15 s
                     grants, credit check 3 cycles after the grant, 2 header and 3
                     data credits, chunks whole or split, doorbells that may repeat
                     the last head
pipeline_one_grant   as above with 1 builder grant, so ``builder_room`` gates grants  227,648   8 s
pipeline_two_cq      as pipeline with 2 CQs of 2 entries, one per SQ, whole chunks    541,584   22 s
                     only, and no repeated doorbells
==================== ================================================================ ========= ======

All three pass. With a CQ of two entries a doorbell can only meet an entry build of its own CQ
if the host may repeat its last head, so the first configuration allows that. The third checks
the meetings of different CQs in the pipeline (with forwarding on any CQ it fails) and leaves
the same-CQ meetings to the first. With repeated doorbells added to the third, one run passed
with 7,411,440 states in 292 s, most of it in the liveness proof. That is too close to the
limit to keep in the suite. With split chunks as well, a run was stopped at five minutes after
36 million states. Cut down to stay under five minutes, the model also leaves out:

- a third slot (over 8 million states, not finished in five minutes)
- cycles 5 to 10 at full length. The credit check comes 3 cycles after the grant instead of 7,
  and every TLP takes one cycle instead of up to 9 beats. ``cpl_req`` still comes in cycle 5.
- APB requests in the CQ state pipeline, the ``fc_`` port register stage, ``tlp_ready``,
  staging reads and the WRR order (any eligible SQ may be chosen)
- modular wrap of the credit counters, which the reference model's tests cover

Writer's decisions
------------------

The specification left these open, and the models take them as follows.

- ``cpl_req`` is raised in cycle 5, when the builder reads the grant register. The entry is then
  in stage 1 in cycle 6, written in cycle 7, and ready long before the header check in cycle 11.
- The entry reads tail, phase and SQ head when it is built, so the reference model builds it in
  grant order at the grant.
- A doorbell adds its freed entries to the free count in the cycle stage 2 writes the head.
- A chunk linked to an SQ in the cycle its only chunk is popped becomes the head and the tail.
- The flags that eligibility reads are loaded from the next value of their counts (see the
  first counterexample below).
- ``bm_ready`` falls for every beat, also for one that continues an open chunk, because it
  depends only on the slot pool.
- A doorbell head above the CQ's size field is treated as past the tail (dropped, with
  ``BAD_DOORBELL``).
- Scaled credit counters only follow the PCIe rule while the largest request is below half the
  modulus, so the models use 4 (header) and 8 (data) with requests of at most 2. At full width a
  request is at most 16 of 2^16, so the block is far from that limit.

Counterexamples and the specification
-------------------------------------

================================================== ===========================================================
case                                               proposed rule
================================================== ===========================================================
``cq_space`` registered from the free count, one   The unit boundaries call ``cq_space`` and ``builder_room``
cycle late. SQ 0 holds chunk A (last), CQ 0 has    "registered". State that each is loaded from the next value
one free entry. A is granted in cycle n and CQ 0   of its count in the same edge (or that eligibility reads the
drops to 0 while last chunk B is linked behind it. counts directly), so neither is ever a cycle behind. With
``cq_space`` is still 1 in cycle n + 1, so         ``builder_room`` one cycle late the builder takes a grant
eligibility for B is registered and B is granted   more than it can hold (seen with one grant held).
in cycle n + 2 with no free entry.                 ``credit_ok`` may lag, as the check at the header is exact.
A host stops consuming CQ 0. Without contract 5,   Keep contract 5 and give its reason: it is not needed for
the last chunk of a second CQ 0 command holds      entry ownership (RSCH's CQ gate alone keeps that) or while
slot 0, a CQ 1 command holds slot 1 with a partly  every CQ is eventually consumed, but it stops one CQ's host
filled chunk, ``bm_ready`` is low since no slot is from holding slots that other CQs need. Also state that
free, and nothing can move.                        ``bm_ready`` falls for continuing beats too.
A chunk linked to an SQ in the cycle its only      Add to "Where requests meet": link and pop of one SQ in one
chunk is popped                                    cycle both happen, and the linked chunk becomes head and tail.
``cpl_req`` has no stated cycle                    State that it is raised in cycle 5.
A doorbell head above the size field               State that it is dropped with ``BAD_DOORBELL``, as a head
                                                   past the tail.
================================================== ===========================================================

The first is a fault of the specification as written. Read literally, it lets two grants two
cycles apart take one CQ entry, the case that the grant spacing is there to prevent. The others are silences.

All five rules are now in the specification, except that the entry request is raised in cycle 8
(the builder takes the SQ from the grant and the CID and DW0 from the context). The bench's
``cq`` run covers the first case (two SQs mapped to one CQ with one free entry, and a full CQ
whose entries must never be overwritten), every run holds the bench's host to contract 5, and
the ``random`` and ``wrr`` runs link and pop one SQ in the same cycle. The design spaces grants
four cycles apart, wider than the two cycles modelled, which only removes interleavings. The message model found no fault
in the message protocol itself at these sizes.

Broken variants
---------------

We broke one rule at a time, and each time rumur found a counterexample.
``model/run_models.sh --broken NAME`` rebuilds a model with that rule broken through its
constants and passes only when rumur finds the counterexample (``--broken all`` runs every
one). The state counts are from one run of ``--broken all``. With four threads they change a
little from run to run. The two weight-0 variants show that the liveness properties can fail.
In the message model every such failure is also a deadlock that rumur reports first, so that
variant turns the deadlock check off.

==================== =================================== =====================================================
name                 change                              counterexample found
==================== =================================== =====================================================
tag-reuse            tag freed at its last beat, not at  context for a tag that RSCH has not retired (463
                     ``cmd_done``                        states)
tag-reuse-unchecked  as tag-reuse, and RSCH takes the    chunk written to another command's buffer, seen by
                     early context with no error         the host (714 states)
open-chunks          two partly filled chunks allowed    deadlock: both slots hold open chunks, ``bm_ready``
                                                         low (400 states)
no-cq-gate           no CQ gate and no contract 5        a third entry built into a CQ of three entries, so
                                                         the next doorbell is past the tail (57,279 states)
no-reservation       no contract 5, host stops CQ 0      deadlock as in the table above (8,539 states)
grant-gap            grants one cycle apart              a one-chunk queue granted twice (141 states)
no-forward           no forwarding in the CQ pipeline    a doorbell behind an entry build writes back the old
                                                         tail, CQ state update lost (424 states)
forward-any-cq       forwarding without the CQ compare   CQ state update lost (951 states)
cq-space-lag         ``cq_space`` one cycle late         CQ entry reserved twice (400 states)
builder-room-lag     ``builder_room`` one cycle late     builder holds too many grants (420 states)
check-lag            credit check one cycle behind its   a TLP right behind another is checked against the
                     debit                               credits before the other's debit, link credit
                                                         overrun (17,425 states)
zero-weight-messages SQ 1 never granted (weight 0), with liveness violated, its commands never complete
                     rumur's deadlock check off          (542,024 states)
zero-weight-pipeline SQ 1 never granted (weight 0)       liveness violated, its chunks never drain
                                                         (355,040 states)
==================== =================================== =====================================================

Running
-------

``model/run_models.sh`` (``make model``, outside CI) installs nothing. It needs ``rumur``
(Debian package ``rumur``, version 2025.02.02 here) and ``gcc``, builds every configuration in
``build/model`` with four threads and ``gcc -O2 -mcx16``, and fails if a tool is missing, a
model reports an error, or a run takes more than five minutes. The six configurations take
about two and a half minutes together, and ``--broken all`` about as long.
``python3 -m pytest -q tests`` runs the reference model's tests.
