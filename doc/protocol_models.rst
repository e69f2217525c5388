=====================
Protocol models
=====================

The ordering and invalidation protocol of IKARIA-WTP is checked in two
Murphi models. The messages model follows requests, completions,
invalidations, core resets and writes between one slice, the top and the
host. The pipeline model follows one slice cycle by cycle through its five
stages, with its cache, miss table, held counts and write buffer lists.
Both are small on purpose. Two miss-table entries, two pages and two queues
are the fewest at which two requests can meet on one entry or one page
while two queues interleave. The rumur model checker turns each model into a
C verifier that explores every reachable state.

Running the models
==================

You need the Debian package ``rumur`` (version 2025.02.02 was used). The
make fragment ``model/murphi/model.mk`` defines the target ``model``, which
you run as ``make model`` from the repository root, or as
``make -f model/murphi/model.mk model``. It generates each verifier under
``build/model``, compiles it with ``cc -O2 -mcx16 -pthread`` and runs it.
Each run writes its log to ``build/model/NAME.log`` and prints its covers,
its result and its state count. The target stops at the first run that
fails. The verifiers use four threads (``MODEL_THREADS``). CI does not run
the models.

.. list-table::
   :header-rows: 1

   * - Run
     - Source
     - Size
   * - ``wtp_messages``
     - ``wtp_messages.m``
     - 2 entries, 2 pages, 2 queues, 3 writes, 2 invalidations, 2 core resets
   * - ``wtp_pipeline``
     - ``wtp_pipeline.m``
     - 2 entries, 2 ways, 2 pages, 2 queues, 3 writes of 1 or 2 beats,
       1 invalidation
   * - ``wtp_pipeline_park``
     - ``wtp_pipeline.m`` with other sizes
     - 2 entries, 2 ways, 3 pages, 1 queue, 5 writes of 1 beat, no
       invalidation

A run fails on any of the following:

- an invariant or assertion that does not hold, including every check
  listed below,
- a message that arrives in a state that does not expect it (the model
  raises an error),
- a deadlock, which is a state other than the quiet end state with no
  successor,
- a cover that no state reached.

Each rule of both models asserts that it raises a progress measure made of
the positions of the writes, the stage of the invalidation and the stages of
the entries. The state graph therefore has no cycles, apart from a no-op
rule that is enabled only when the design is quiet. A state from which
quiet can't be reached then ends in a state without a successor, which the
verifier reports as a deadlock. rumur's own liveness check gives the same
answer but ran at about 1,600 states a second on the 19 million states of
an earlier park-size run, so it is not used.

Messages model
==============

The model holds one slice and the parts of the top that it talks to. A write
is one chunk. The host answers requests in any order and sends completions
and invalidations on one ordered channel, as the PCIe receive path does.

.. list-table::
   :header-rows: 1

   * - Part
     - What the model holds
   * - Ingress
     - writes with a queue, a page and the relaxed-ordering bit, looked up
       in the cache and in fills that are not yet written
   * - Miss table
     - entries that are free, outstanding, discarded or returned, with
       their lists in acceptance order, and the park queue
   * - Cache
     - one line per page, mapped or empty at the start
   * - ATS arbiter
     - the tag-outstanding bits, which survive a core reset
   * - Host
     - answers success, refused or read-only, and remaps a page before it
       sends that page's invalidation, keeping at most two outstanding
   * - Receive channel
     - one ordered channel of up to four messages
   * - Invalidation
     - a queue of two (standing for eight), processed one at a time, with
       the slice's ``inv_done`` and the wait for the chunks ahead of it on TX
   * - Output
     - the slice's output and the top's merge as one ordered queue, then TX
   * - Core reset
     - up to two, at any point

A remapped translation is marked with the invalidation that the host sent
for it. The model checks the following.

.. list-table::
   :header-rows: 1

   * - Check
     - Where
   * - No write is lost or sent twice
     - every output write is queued once, and TX takes it once
   * - No write passes an earlier write of its queue, except a relaxed hit
       that passes a held write
     - TX
   * - No write leaves translated with a translation whose invalidation
       has completed
     - TX
   * - No cache line, miss-table entry or write in the device holds a
       remapped translation when its invalidation completes, and every
       write that ``inv_done`` waited for has left
     - invalidation completion
   * - Every invalidation gets exactly one completion, across core resets
     - invalidation completion, and deadlock
   * - A completion answers the request of its own entry, and no request is
       sent on a tag that is still outstanding
     - completion, request, and an invariant
   * - An entry is freed only with an empty list and no request
       outstanding
     - every free
   * - Every held write leaves and every invalidation completes once the
       host answers
     - deadlock

The covers require that a held hit parks, a parked miss takes a freed
entry, a completion arrives while an invalidation waits for writes, a
completion from before a core reset is dropped, a discarded entry with
writes gets its completion, a relaxed hit passes a held write, a write
leaves with a remapped translation before its invalidation completes, a
core reset interrupts an invalidation, and a second core reset finds a
request outstanding.

The model leaves out the other five slices, because each slice acts alone
and the top waits for all six. It also leaves out PASID, the privileged bit,
range invalidations and the size bit (each key is one page), cache
replacement, multi-chunk writes, the write buffer's capacity,
``cfg_ats_enable``, MBIST, ``por_n`` and the handshake of ``ats_invcpl_*``,
which the host takes at once. A core reset is one step, so no completion
arrives during it.

Pipeline model
==============

The model is one slice, advanced one clock edge at a time. A write is
accepted in cycle 0, its tags are read in cycle 1, its queue's held count is
read in cycle 2, and in cycle 3 it is decided from that count with the
decision of the write one cycle ahead bypassed in, and the miss table is
searched and allocated. Its header is in the output register in cycle 4 and
transferred at the next edge. ``out_ready`` is held at 1. A data beat
follows its header through the same stages. Held beats go to the write
buffer lists, and a release moves them into the output register one beat a
cycle.

Completions and the invalidation arrive between edges in any number and
order. Fills and the invalidation's clear are written between edges, in a
cycle in which stage 1 holds no header, and a fill may evict the other page
from the set of two ways. ``in_ready`` is computed from the registered state
alone, and is 0 while a release is starting or running, while a write is
parked, or while a queue's held writes all have their translations. A
release starts only with stages 0 to 3 empty and no write open at ingress,
takes any entry whose first write is the oldest held write of its queue, and
owns the output until its last beat. No beat in the pipeline ever waits.
Instead, the model raises an error if two beats need the output register in
one cycle.

The model checks the same order, translation and loss properties as the
messages model at ``out_*``, and also that the beats of two writes never
interleave on ``out_*``, that a direct write leaves at most 6 cycles after
acceptance, that a release never starts before its last beat is in the
buffer, and that the held counts equal the held writes. At ``inv_done`` no
cache way or entry may hold the remapped translation. The covers require a
merge into an outstanding entry, a relaxed hit passing a held write, a
direct write leaving 5 cycles after acceptance, a write leaving with the old
translation before ``inv_done``, a two-beat release, a release of a
discarded entry, a write parking, a parked write taking an entry, a miss
finding its translation in the miss table, the bypass holding a write, a
held hit, a fill evicting a way, ingress stalled by a drained queue, two
parked writes, and a discarded entry holding writes. A cover that one size
can't reach is written as met at that size.

The second run, ``wtp_pipeline_park``, uses three pages, one queue and five
one-beat writes without the invalidation. This is the smallest size at which
a parked write can wait behind writes that merged after it (see Park queue
starvation below). With two queues it took 533 seconds.

The model leaves out output backpressure and the output queue, the write
buffer banks and their slips (no buffer write can meet a release read, since
a release runs with an empty pipeline), the buffer-full stall, the second
cycle of the cache's read-modify-write, the sequencer's forced gap (a fill
may wait for a free cycle indefinitely), the ATS request path (a completion
may arrive any time after allocation), the sequence numbers of the
scoreboard (acceptance order stands in for them), event counters and MBIST.

Results
=======

These runs were made with ``make model`` in the repository root. The whole
target took 6 minutes 24 seconds, and every cover was hit.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Seconds
     - Result
   * - ``wtp_messages``
     - 10,646,828
     - 56,208,738
     - 196
     - no error
   * - ``wtp_pipeline``
     - 9,460,926
     - 30,434,791
     - 130
     - no error
   * - ``wtp_pipeline_park``
     - 3,267,377
     - 8,191,691
     - 37
     - no error

Rules the specification leaves open
===================================

The models had to settle the following cases, which IKARIA-WTP interfaces
does not state. The first three were settled by the counterexamples below,
and the slice RTL already follows them.

.. list-table::
   :header-rows: 1

   * - Case
     - Rule in the models
   * - An invalidation matches an entry whose request has not yet been
       transferred on ``atsreq_*``
     - The entry is discarded and still sends its request, since
       ``atsreq_valid`` can't be withdrawn. It is freed when that
       completion has arrived and its list is empty.
   * - An invalidation cancels the fill of a returned entry
     - The entry is freed as soon as its list is empty.
   * - A write must be held while another write is parked
     - It parks behind the parked write, even if an outstanding entry has
       its key. Only the head of the park queue takes or merges into
       entries.
   * - A completion reaches a free entry
     - The slice drops it. This happens only for a request sent before a
       core reset, because a free entry whose tag is outstanding is never
       allocated.
   * - A write misses in the cache at its tag read, but its translation has
       returned by cycle 3
     - The miss-table search in cycle 3 finds the returned entry whose fill
       is still waiting, and the write is a hit with that translation.
   * - A held write found its key
     - It always takes a new entry in the returned state and never merges,
       since a returned entry takes no new writes. Merging it into a
       returned entry whose release has not started is not covered.
   * - A stall condition arises between the beats of a write
     - The stalls act only on the first beat of a write. A release waits for
       the open write, so stalling its later beats would deadlock.
   * - A release can start
     - It starts at the first edge at which it may, from any eligible entry,
       one write at a time.
   * - A completion and an invalidation reach the slice in one cycle
     - The specification applies the invalidation after the completion.
       The pipeline model checks both orders, and both are safe.
   * - A write looks up a page after its invalidation arrived but before the
       clear is written
     - It carries the old translation, and ``inv_done`` waits for it. The
       clear is written before ``inv_done``.

Counterexamples
===============

Each scenario below is written for a directed testbench run. The scenarios
name pages A, B and so on, all with one PASID, and writes of 16 bytes on
queue 0 unless stated.

Discarded entry whose request was not sent
------------------------------------------

The messages model deadlocked while a discarded entry waited for a
completion to a request that it had never sent. The entry is never freed,
and once every entry is lost this way ingress stalls for good.

1. Hold ``atsreq_ready`` at 0.
2. Send W0 to page A, which misses. ``atsreq_valid`` rises for entry e.
3. Pulse ``inv_valid`` for page A.
4. Expect W0 on ``out_*`` untranslated, then ``inv_done``.
5. Raise ``atsreq_ready``. Expect the request for entry e to be
   transferred.
6. Answer it with success. Expect no write to leave translated.
7. Repeat steps 1 to 6 ``MISS_ENTRIES`` + 1 times. Every repetition must
   send its request and complete.

Covered by run ``test=invalidation,seed=6`` of the slice bench, phases
"unsent request".

Fill cancelled after the last write left
----------------------------------------

The messages model deadlocked after an invalidation cancelled the fill of a
returned entry whose writes had all left. Read literally, the entry waits
for a cache write that never comes.

1. Send W0 to page A, which misses, and answer with success.
2. Keep the tag read busy with single-beat hits on queue 1, so the fill is
   not yet written, while W0 leaves translated.
3. Pulse ``inv_valid`` for page A in the next cycle. Expect ``inv_done``.
4. Send a write to page A. Expect ``evt_miss`` and a new request.
5. Repeat ``MISS_ENTRIES`` + 1 times, as for the previous case.

Covered by run ``test=invalidation,seed=6`` of the slice bench, phases
"cancelled fill".

Park queue starvation
---------------------

This is a fault in the specification. A miss that finds no free entry is
parked, and the writes accepted behind it are still decided. If they miss
on keys whose entries are outstanding, they merge into those entries, as
Misses and the miss table allows. Once the older writes of those entries
have left, every entry holds only writes that wait behind the parked write,
and the parked write waits for an entry. The park-size run found this with
two entries in 25 seconds (2,342,123 states) when the rule above was taken
out.

Every entry must end up holding one of the writes that were in flight
behind the parked one. Four are in flight when ``in_ready`` falls in the
cycle after the decision, and one more for each cycle that it falls later.
The case can therefore occur with the 4 entries that the specification
sets. With 8 entries it would need ``in_ready`` to fall four cycles late.

1. Hold every completion.
2. Send back to back on queue 0 single-beat misses to pages K1, K2, K3 and
   K4. They take all four entries.
3. Without a gap, send a miss to page K5, which parks, and misses to K1,
   K2, K3 and K4.
4. Answer the requests of K1 to K4 with success, and every later request
   as it comes.
5. Expect all nine writes on ``out_*`` in the order sent.

Covered by run ``test=resources,seed=5`` of the slice bench, phase "park
queue starvation".

The suggested rule is the one the models use. While any write is parked,
every write that must be held parks behind it, and only the head of the
park queue takes or merges into an entry.

Checking that the models can fail
=================================

Each rule below was broken in a scratch copy of a model, which was not
kept. Every run reported the violation named.

.. list-table::
   :header-rows: 1

   * - Rule broken
     - Run
     - Reported
     - States
     - Seconds
   * - Allocation ignores the tag-outstanding bit
     - messages
     - request sent on a tag that is still outstanding
     - 1,742
     - 0
   * - The invalidation queue holds one while the host sends two
     - messages
     - deadlock
     - 246,718
     - 3
   * - An invalidation leaves a returned entry's translation and fill
     - messages
     - invalidation completed with its translation in the miss table
     - 443,819
     - 5
   * - A discarded entry never sends an unsent request
     - messages
     - deadlock
     - 828,050
     - 10
   * - A cancelled fill does not free its entry
     - messages
     - deadlock
     - 811,994
     - 12
   * - The decision ignores the write one cycle ahead
     - pipeline
     - write passed an earlier write of its queue
     - 223,690
     - 2
   * - A release starts with writes still in the pipeline
     - pipeline
     - release started before its last beat was buffered
     - 64,338
     - 1
   * - A release ignores whether its first write is oldest in its queue
     - pipeline
     - write passed an earlier write of its queue
     - 116,824
     - 0
   * - A held write merges while another write is parked
     - park size
     - deadlock
     - 2,342,123
     - 25

The traces of these runs give the following directed tests.

Invalidation queue (top bench). On slice 0, send W0 to page B and W1 to
page A, both misses, then W2 to page B. Let both requests go out. From the
host, send in this order on one path, each after the one before is
accepted: the invalidation of A, the invalidation of B, the completion for
B, the completion for A. Expect ``ats_inv_ready`` at 1 for both
invalidations, W0, W1 and W2 on ``tx_*`` in that order, W1 untranslated, and
exactly one ``ats_invcpl_*`` for each invalidation. With one invalidation
at a time, the completion for B waits behind the second invalidation and
nothing moves. Covered by run ``test=invalidation,seed=4`` of the top bench,
phase "two invalidations ahead of the completions".

Tag reuse across core resets (top bench). On slice 0, send W0 to page A,
which misses, and let its request go out. Assert ``rst_n`` for 4 cycles,
twice. Send W1 to page B, which misses. Expect its request on another
entry, or none while every entry's tag is outstanding. Then send the
completion for W0's tag with A's frame. Expect it to be dropped, and W1 to
leave with B's own translation. Covered by run ``test=resets,seed=10`` of
the top bench, phase "two core resets with a request outstanding".

Fill against invalidation (slice bench). Send W0 to page A and W1 to page
B, both misses. Answer A with success and pulse ``inv_valid`` for A in the
next cycle, while single-beat hits keep the tag read busy. Expect
``inv_done``, then a miss and a new request for the next write to A.
Covered by run ``test=invalidation,seed=6`` of the slice bench, phases "fill
against invalidation".

Bypass of the write ahead (slice bench). Send W0 to page A, which misses,
and W1 to page A in the next cycle, both on queue 0. Answer A's request in
the cycle after W0's decision, so that W1 finds the returned translation.
Expect W1 after W0 on ``out_*``. Repeat with W0 missing on B and W1
hitting a cached page A. Covered by run ``test=ordering,seed=4`` of the slice
bench, phases "bypass of the write ahead".

Release from the oldest write (slice bench). Send two 32-byte writes on
queue 0 to page A, back to back, and answer A's request between their
decisions, so the second becomes a held hit with its own entry. Expect the
first write before the second on ``out_*``. Covered by run
``test=ordering,seed=4`` of the slice bench, phases "release from the oldest
write".

Release with an empty pipeline (slice bench). Send a 32-byte miss to page
A, then two single-beat writes to page A on the same queue, and answer A's
request while the two are in the pipeline. Expect the three writes in order
on ``out_*``, with no beat of another write between the two beats of the
first. Covered by run ``test=ordering,seed=4`` of the slice bench, phases
"release with an empty pipeline".
