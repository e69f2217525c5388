=====================
Design review record
=====================

The plan was reviewed before design work by reviewers who had no part in
it and got only the requirements and the plan. They worked concrete cases
through it and reported the faults that they could show. A second reading of
the plan later added the cases D1 to D6. This table keeps each finding, the
fix that the specification now carries, and the test or run that covers it.
A row whose last column says *open* has no passing test or run yet.

Severity is high where data is lost, misrouted or deadlocked, medium where a
stated target is missed, and low where a contract was left unstated.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - A hit held for ordering sits on no page list, so it is never released,
       or an invalidation of its page completes while it still carries the
       old translation.
     - high
     - A held hit takes or merges into a miss-table entry in the returned
       state, loaded with the translation it read.
     - open
   * - R2
     - An entry cleared by an invalidation is reused while its completion is
       in flight, so the late completion fills the new page with the old
       frame. Also after a core reset.
     - high
     - A cleared entry waits in a discard state until its completion has
       arrived. A returned entry takes no new writes. Fills and
       invalidations pass one in-order sequencer. Tags stay outstanding
       across a core reset (see D2).
     - open
   * - R3
     - One invalidation at a time deadlocks against PCIe ordering when a
       completion sits behind a second invalidation.
     - high
     - An eight-deep invalidation queue at the top, and ``ats_cpl_*``
       accepted in every state.
     - open
   * - R4
     - Cache valid bits kept in SRAM have no reset, so the first lookup reads
       X and stale ways survive a core reset.
     - high
     - The 256 valid bits are flops cleared by ``rst_n``.
     - open
   * - R5
     - The TAP clears only on ``tck`` edges, so ``test_mode`` can power up at
       1 with no tester attached.
     - high
     - TAP registers are cleared asynchronously by ``trst_n``, which the
       integration asserts with power-on reset.
     - open
   * - R6
     - The ordering decision reads the scoreboard before the write ahead
       updates it, and two back-to-back misses on one page take two entries.
     - high
     - Decide in cycle 3 from the registered count with the write ahead
       bypassed in. Search and allocate in one cycle.
     - open
   * - R7
     - A released write stops counting as held too early, and its bank reads
       can slip without bound, so a later hit of its queue passes it.
     - high
     - A write counts as held until its header is in the output register. A
       release owns the output from first to last beat and starts only with
       the ingress pipeline empty, so no buffer write competes with it.
     - open
   * - R8
     - Relaxed-ordering writes leave holes in the sequence numbers, or pass
       held writes of their queue.
     - high
     - Only a relaxed-ordering write that hits may skip the hold. Every held
       write takes a sequence number and leaves in queue order.
     - open
   * - R9
     - Releasing pages in the order that translations return deadlocks when
       the first page's head is not the oldest write of its queue.
     - high
     - Any entry whose head has returned and is the oldest of its queue may
       start.
     - open
   * - R10
     - The held path runs at half a beat per cycle for short writes, and a
       full buffer has no stall.
     - high
     - Chunk start banks rotate with the row, header rows are written once,
       the free list is a bitmap in flops, ingress stalls below four free
       chunks, and a fully returned backlog drains before its queue accepts
       more.
     - open
   * - R11
     - A 2 MB translation sends every write to one 4 KB frame, a 2 MB
       invalidation clears one set, and a read-only translation is used for
       writes.
     - high
     - Decode the size bit into the requested page, sweep every covered set,
       and send writes untranslated without write permission.
     - open
   * - R12
     - One gather register per slice throttles a lone slice to 13.6 GB/s.
     - medium
     - A two-chunk buffer per slice and a skid stage at the TX register.
     - open
   * - R13
     - Fills, invalidations and releases push an accepted hit past 6 cycles.
     - medium
     - Lookups have priority, maintenance uses cycles without a header, and
       ingress is held off before a release owns the output.
     - open
   * - R14
     - One-cycle ``clk`` event pulses are lost on ``axil_aclk``, and an
       ``axil_aclk`` strobe is seen twice on ``clk``.
     - medium
     - Counters count on ``clk`` and are read across the synchronous
       crossing. Strobes are edge-detected.
     - open
   * - R15
     - MBIST runs with the functional logic live, or is restarted by a status
       scan.
     - medium
     - Start only in an idle slice with ingress stalled, clear the tables
       afterwards, and start from the TAP only on an Update-DR whose start bit
       is 1 (the captured start bit is always 0).
     - open
   * - R16
     - No lockup latch where a chain enters its first slice.
     - medium
     - Every top segment ends in a lockup latch.
     - open
   * - R17
     - In shift mode the outside divider makes ``axil_aclk`` pulse on every
       other shift pulse.
     - medium
     - The chip's clock control bypasses the divider in shift mode, as the
       integration notes require.
     - open
   * - R18
     - Interleaving, byte validity and the 4 KB rule on TX were unstated.
     - low
     - The interface specification states them.
     - open
   * - D1
     - A discarded entry is freed when its completion arrives although it
       still holds writes, so a new miss overwrites its list.
     - high
     - A discarded entry is freed only when its completion has arrived and
       its list is empty, in either order.
     - open
   * - D2
     - Two core resets toggle the epoch bit back, so an old completion
       matches a new request with the same tag.
     - high
     - The epoch bit is replaced by a tag-outstanding bit for each tag, held
       at the top outside the core reset and cleared by ``por_n``. A tag is
       not reused until its completion has arrived.
     - open
   * - D3
     - A successful translation with U set, or a held write on a read-only
       translation, leaves translated.
     - high
     - One rule for hits and releases: untranslated when refused, W is 0 or
       U is 1.
     - open
   * - D4
     - Cache and miss-table matches ignore ``pasid_valid`` and ``priv``, so a
       user write hits a privileged translation.
     - high
     - Both bits join the tag, the miss-table key and the request.
       Invalidations compare ``pasid_valid``.
     - open
   * - D5
     - A core reset loses queued invalidations, so the host never gets their
       completions.
     - high
     - The invalidation queue is held outside the core reset and processed
       again after it.
     - open
   * - D6
     - An accepted hit waits behind a miss that finds no free entry, far past
       6 cycles.
     - medium
     - The pipeline never stalls after acceptance. A held write that finds
       no free entry waits in a park queue, and ``in_ready`` falls until it
       empties.
     - open
