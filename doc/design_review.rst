=====================
Design review record
=====================

The design review of the plan, made before design work from the
requirements and the plan alone, worked concrete cases through it and
reported the faults that it could show. A second reading of
the plan later added the cases D1 to D6, the top's layout runs added T1,
which changes the architecture and waits for its own review, and the
reading of the top's closure runs added C1 to C9, and the closure of the
project's own checks after release 1.0 added C10 to C12, and release 1.2's
layouts added C13. The top clock
trunk, which changes the clocking plan, had a review of its own from the
requirements and the plan alone, which added K1 to K7. This table keeps each finding, the
fix that the specification now carries, and the test or run that covers it.
Where the last column says *open*, that test or run does not exist or has not passed yet.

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
     - Slice bench ``test=ordering`` (R1 phase, release after the miss) and ``test=invalidation`` (R1 phase, page of the held hit invalidated). ``make model``, messages model.
   * - R2
     - An entry cleared by an invalidation is reused while its completion is
       in flight, so the late completion fills the new page with the old
       frame. Also after a core reset.
     - high
     - A cleared entry waits in a discard state until its completion has
       arrived. A returned entry takes no new writes. Fills and
       invalidations pass one in-order sequencer. Tags stay outstanding
       across a core reset (see D2).
     - Slice bench ``test=invalidation`` (three R2 phases). Top bench ``test=ats`` (two core resets with a request outstanding). ``make model``, messages model.
   * - R3
     - One invalidation at a time deadlocks against PCIe ordering when a
       completion sits behind a second invalidation.
     - high
     - An eight-deep invalidation queue at the top, and ``ats_cpl_*``
       accepted in every state.
     - Top bench ``test=invalidation`` (a completion behind invalidations on one ordered channel, eight queued). ``make model``, messages model.
   * - R4
     - Cache valid bits kept in SRAM have no reset, so the first lookup reads
       X and stale ways survive a core reset.
     - high
     - The 256 valid bits are flops cleared by ``rst_n``.
     - ``make four-state`` (slice: first lookup after reset, cached page misses after a core reset). Slice bench ``test=resets``.
   * - R5
     - The TAP clears only on ``tck`` edges, so ``test_mode`` can power up at
       1 with no tester attached.
     - high
     - TAP registers are cleared asynchronously by ``trst_n``, which the
       integration asserts with power-on reset.
     - ``make four-state`` (top: ``trst_n`` with ``tck`` stopped). Top bench ``test=tap``.
   * - R6
     - The ordering decision reads the scoreboard before the write ahead
       updates it, and two back-to-back misses on one page take two entries.
     - high
     - Decide in cycle 3 from the registered count with the write ahead
       bypassed in. Search and allocate in one cycle.
     - Slice bench ``test=ordering`` (R6 phase) and ``test=misses`` (back-to-back misses, one request). ``make model``, pipeline model.
   * - R7
     - A released write stops counting as held too early, and its bank reads
       can slip without bound, so a later hit of its queue passes it.
     - high
     - A write counts as held until its header is in the output register. A
       release owns the output from first to last beat and starts only with
       the ingress pipeline empty, so no buffer write competes with it.
     - Slice bench ``test=ordering`` (R7 phase). ``make model``, pipeline model.
   * - R8
     - Relaxed-ordering writes leave holes in the sequence numbers, or pass
       held writes of their queue.
     - high
     - Only a relaxed-ordering write that hits may skip the hold. Every held
       write takes a sequence number and leaves in queue order.
     - Slice bench ``test=ordering`` (two R8 phases, every completion order). ``make model``, pipeline model.
   * - R9
     - Releasing pages in the order that translations return deadlocks when
       the first page's head is not the oldest write of its queue.
     - high
     - Any entry whose head has returned and is the oldest of its queue may
       start.
     - Slice bench ``test=ordering`` (R9 phase, both orders). ``make model``, both models.
   * - R10
     - The held path runs at half a beat per cycle for short writes, and a
       full buffer has no stall.
     - high
     - Chunk start banks rotate with the row, header rows are written once,
       the free list is a bitmap in flops, ingress stalls below four free
       chunks, and a fully returned backlog drains before its queue accepts
       more.
     - Slice bench ``test=resources`` (R10 phase, 15.8 bytes per cycle over the stream, full write buffer).
   * - R11
     - A 2 MB translation sends every write to one 4 KB frame, a 2 MB
       invalidation clears one set, and a read-only translation is used for
       writes.
     - high
     - Decode the size bit into the requested page, sweep every covered set,
       and send writes untranslated without write permission.
     - Slice bench ``test=misses`` (2 MB completion, read-only) and ``test=invalidation`` (2 MB and 16 KB ranges). Top bench ``test=invalidation``.
   * - R12
     - One gather register per slice throttles a lone slice to 13.6 GB/s.
     - medium
     - A two-chunk buffer per slice and a skid stage at the TX register.
     - Top bench ``test=scaling`` (one, two, four and six slices).
   * - R13
     - Fills, invalidations and releases push an accepted hit past 6 cycles.
     - medium
     - Lookups have priority, maintenance uses cycles without a header, and
       ingress is held off before a release owns the output.
     - Slice bench ``test=hits`` (6-cycle limit checked on every direct hit, also during fills, invalidations and releases).
   * - R14
     - One-cycle ``clk`` event pulses are lost on ``axil_aclk``, and an
       ``axil_aclk`` strobe is seen twice on ``clk``.
     - medium
     - Counters count on ``clk`` and are read across the synchronous
       crossing. Strobes are edge-detected.
     - Top bench ``test=axil`` (events every cycle and every fourth cycle, COUNT_CLEAR once).
   * - R15
     - MBIST runs with the functional logic live, or is restarted by a status
       scan.
     - medium
     - Start only in an idle slice with ingress stalled, clear the tables
       afterwards, and start from the TAP only on an Update-DR whose start bit
       is 1 (the captured start bit is always 0).
     - Top bench ``test=mbist`` (both paths, second start, status scans, busy slice) and ``test=mbist_fault``. Slice bench ``test=mbist`` and two fault runs.
   * - R16
     - No lockup latch where a chain enters its first slice.
     - medium
     - Each chain enters ``u_slice0`` through the RTL's lockup latch, each slice chain ends in its own, and the top's segment follows the last slice, with one more latch where it changes clock.
     - ``make top-scan-chains`` checks a lockup at every slice entry and clock change on the final top; ``make scan-shift-top`` shifts through all eight chains of the final netlist (``runs/scan_shift_top.rst``). Shift-mode timing is in sign-off's slack check.
   * - R17
     - In shift mode the outside divider makes ``axil_aclk`` pulse on every
       other shift pulse.
     - medium
     - The chip's clock control bypasses the divider in shift mode, as the
       integration notes require.
     - Integration notes (Clocks). Scan shift simulation with both clocks driven as the notes state: open.
   * - R18
     - Interleaving, byte validity and the 4 KB rule on TX were unstated.
     - low
     - The interface specification states them.
     - Top bench: per-slice order, ``tx_bytes`` and flags on every chunk in every run, ``test=backpressure``.
   * - D1
     - A discarded entry is freed when its completion arrives although it
       still holds writes, so a new miss overwrites its list.
     - high
     - A discarded entry is freed only when its completion has arrived and
       its list is empty, in either order.
     - Slice bench ``test=invalidation`` (R2 phases: discarded entry held until its completion and an empty list).
   * - D2
     - Two core resets toggle the epoch bit back, so an old completion
       matches a new request with the same tag.
     - high
     - The epoch bit is replaced by a tag-outstanding bit for each tag, held
       at the top outside the core reset and cleared by ``por_n``. A tag is
       not reused until its completion has arrived.
     - Top bench ``test=ats`` (two core resets while a request is outstanding, a completion during a core reset).
   * - D3
     - A successful translation with U set, or a held write on a read-only
       translation, leaves translated.
     - high
     - One rule for hits and releases: untranslated when refused, W is 0 or
       U is 1.
     - Slice bench ``test=misses`` (W=0, U=1 and refused, on hits and on held writes).
   * - D4
     - Cache and miss-table matches ignore ``pasid_valid`` and ``priv``, so a
       user write hits a privileged translation.
     - high
     - Both bits join the tag, the miss-table key and the request.
       Invalidations compare ``pasid_valid``.
     - Slice bench ``test=misses`` (keys that differ only in ``pasid_valid`` or ``priv``). Top bench ``test=ats``.
   * - D5
     - A core reset loses queued invalidations, so the host never gets their
       completions.
     - high
     - The invalidation queue is held outside the core reset and processed
       again after it.
     - Top bench ``test=invalidation`` (core reset with invalidations queued) and ``test=resets``.
   * - D6
     - An accepted hit waits behind a miss that finds no free entry, far past
       6 cycles.
     - medium
     - The pipeline never stalls after acceptance. A held write that finds
       no free entry waits in a park queue, and ``in_ready`` falls until it
       empties.
     - Slice bench ``test=resources`` (full miss table, the hit behind the stalled miss leaves within 6 cycles).
   * - T1
     - Upper-row ingress has no register between the top's pins and the
       slice. On global-route parasitics the route from the south pins across
       the lower row takes 204 ps against the 120 ps that the slice's budget
       leaves, and the 5% derate on the top's clock latency takes about
       80 ps more, so the upper slices miss by up to 95 ps (run t10).
     - medium
     - Proposed: a two-entry skid register at each ingress port, which also
       registers ``inN_ready``. It adds one cycle outside the slice, where the
       6-cycle limit does not apply. Built and placed in run t11, and taken
       out again, since the clock tree could not reach two thousand
       registers in the south strip in step with the rest of the top.
       Without it, closing the column channels and a band of the west strip
       to cells took the miss to 76.3 ps at sign-off (run t21).
     - open: sign-off of run t21 (``signoff/pending``, slack)
   * - C1
     - The top's registers are clocked 920 to 970 ps after the ``clk`` edge
       at the slow corner (17 levels from a root on the west edge), so the
       5% derates on launch and capture take about 75 ps from every port
       path (runs t10, t21).
     - medium
     - Not fixed. The tree builder's clustering options cut the mean
       arrival at the top's registers from 790 to 758 ps and at the slices'
       ``clk`` pins from 578 to 536 ps on the placement of run t21, about
       4 ps of derate; on the full flow, with a 40 ps slew target, they
       gave 883 and 697 ps against 781 and 576 ps, and missed setup by 217
       ps at global route (run t47). A trunk to the die's middle with
       matched branches to the six slices has been derived but not built.
       The port paths meet setup without it (+15.1 ps at sign-off in the
       release 1.0 run and +15.8 ps in the release 1.1 run; the top's
       registers are clocked 684 and 701 ps after ``clk`` on average at
       SS) since the extraction matches sign-off's and hold is repaired
       only where it misses.
     - The trunk is built from ``f690b58`` and reviewed in K1 to K7
       (``runs/t82_clock_trunk.rst``: all registers 463.4 ps after ``clk``
       at SS on run t97); open: no release run on it yet
   * - C2
     - With a least delay of 0 on ``in_*``, the slice put three or four hold
       buffers, about 40 ps each at the slow corner, on most ingress pins,
       and its view handed that delay to the top on the paths that miss.
     - medium
     - Fixed. At the fast corner the top's ingress reaches each slice's
       pins from 16 ps before to 20 ps after the slice's mean register clock
       (run t30). The slice takes 40 ps of least ingress delay, and
       ``in_valid`` and ``in_sop`` 660 ps (run s14, SIGNOFF PASS; the plan's
       Ingress hold budget). The top repairs the rest of the hold on its
       routed and extracted wires, at the ends that miss only (181 cells in
       run t53, against 1,634 when every narrow end was padded).
     - Slice sign-off of s14 and of the release run; the release run's
       sign-off of the top: setup +15.1 ps and hold +9.7 ps in every mode
       and corner (``runs/release_1.0.rst``)
   * - C3
     - The top's slew misses are repair buffers in the rows kept at the
       upper slices' ``clk`` pins, fed over 330 to 454 um of wire, and the
       lower row's crossing loses time where its repeaters are legalized
       off its line.
     - medium
     - Partly. The upper row's ``in_valid`` and ``in_sop`` crossings, the
       first to miss, are routed at twice the width and spacing on M6 and
       M7. Repeater rows along the channels have not been built. The slew
       misses of run t21 are gone; those of t32 to t36 were the scan
       enable's tree to the merge's clock gates, which no repair saw while
       the layout mode held ``scan_en`` at 0; the repair on the routed top
       now frees it (336.6 ps at sign-off on t36, 156 ps in the flow's
       timer on t39). Setup and hold are repaired once more on the routed
       and extracted wires.
     - The release run's sign-off of the top: slack and electrical pass in
       every mode and corner (``runs/release_1.0.rst``)
   * - C4
     - The slice's abstract obstructs M4 and M5 up to each edge pin, so
       every top wire that ends on a pin breaks the end-of-line keep-out
       (120 in run t21), and the ``scan_out`` pins stand 0.096 um apart,
       where the top's vias broke V4 spacing.
     - medium
     - The abstract's obstruction is cut back around each edge pin, each pin
       covers its own wire along its track, and the ``scan_out`` pins stand
       0.48 um apart (1f4d44a). The router left 0 violations on the top in
       runs t30 to t32, and sign-off's routing check passes on t32. The
       top's V4 vias then met the slices' own vias at the pins (39 DRC
       markers on t32): the abstract now shows the slice's V3 and V4 cuts
       within 0.3 um of its edge as obstructions (V5 as well gave 42 router
       shorts, run t35). The router leaves 0 violations (t37, t53). The
       pin script skipped every second net of the slice's DEF, so 30 V4
       markers stayed at the lower slices' south pins at sign-off (t53);
       reading every net for the pin shapes as well moved the top's
       placement and cost 39 ps of setup (t62). The script now reads every
       net's cuts and shows those at the north and south pins; the top's
       flow blocks M5 over the slices' west and east pins before its
       detailed route, so the router reaches them on M4 (cuts shown there
       drew 10 cut shorts, t65; hidden, a top via stood 24 nm from a slice
       cut, t66). The 32 nm M7 pieces that the grid generator left at the
       east core edge are taken out before the detailed route (t63 showed
       that taking them out with the grid moves the placement).
     - Sign-off ``--only drc`` of t72 (PASS, 519 windows) and the release
       run's whole sign-off of the same layout (``runs/release_1.0.rst``)
   * - C5
     - The top's own cells dropped 1.76% on VDD and 2.41% on VSS at the
       north edge, above the TX port buffers, 56 um beyond the last VSS bump
       row (run t21).
     - medium
     - Bump rows centred in the die, so each rail has a row within 42 um of
       both edges (28.875 um since both rails share every row); M8 at
       2.0 um every 6.0 um for each rail; three M9 straps
       under each bump column. On run t30 (two M9 straps) the top's own
       cells dropped 1.29% on VDD and 1.49% on VSS. The check draws each
       slice's current at the middle of each of its 27 M6 supply pin
       shapes, along the slice's centre line, and its worst points were
       there (2.35% and 2.55% on t30, 2.25% and 2.44% on t32): up to 5.2 um
       of the 0.288 um pin, about 7 ohm, lay between a middle and the
       nearest M7 strap of its net. From run t35 an M7 strap of each net
       stands within 0.9 um of each column's pin middle. With each slice's
       61.1 mW counted, the top dropped 1.41% on VDD and 1.63% on VSS, worst
       at its own clock buffers by the north edge (run t53). Since the
       bumps of both rails stand on one 50 um array, each rail has half the
       bumps, so four M7 straps stand over each column of pin middles and a
       pair of M6 straps along the core's north edge (run t109).
     - Sign-off ``--only levels,power,ir`` of t53
       (``runs/t53_signoff.txt``); the release run's whole sign-off
       (``runs/release_1.0.rst``)
   * - C6
     - The bump map that the IR figures assume was not written down for the
       package.
     - low
     - The plan (Layers and supply, Bump map) derives it and the
       integration notes (Supply bumps) state it as a requirement.
     - Integration notes, section Supply bumps
   * - C7
     - The top grew from 30,434 cells placed to 46,271 routed (run t21).
     - low
     - Counted by kind with ``checks/cell_growth.py``: 10,951 hold
       buffers, 2,741 setup repair, 1,478 clock tree and 1,311 slew repair
       (t21). Most hold buffers sit on the top's own scan chains (5,591
       ``SI`` pins), whose neighbours differ in clock arrival. The hold
       repair on the routed top added 1,390 to 1,948 cells while it padded
       ends that met hold narrowly, and 181 since it takes only the ends
       that miss; run t53 grew from 32,368 cells placed to 46,971 routed,
       12,064 of them hold cells, release 1.0's layout (t72) to 46,933,
       12,028 of them hold cells, and release 1.1's (t75) from 30,566 to
       49,328, 14,236 of them hold cells. The delay cells in place of buffers for
       every hold repair changed the count little (13,021 against 13,275,
       run t38), since each chain hop takes one cell either way.
     - partly: the repair on the routed top; the chain hops stay
   * - C8
     - Surviving mutants: at the top the invalidation address bit 23 and a
       chain-entry lockup latch clock; in the slice 2 of 30 and 5 of 20 in
       the control draw.
     - medium
     - The benches' TAP and reset runs now shift a stream through every
       chain and check it comes out. The lockup mutants are caught (top and
       slice 29 of 30). Top 0 and slice 14, 90, 94, 102, 103 and 104 were
       each run against the whole bench with monitors on the mutated value:
       none changes a value the design reads (bit 4 of the chunk
       reservation counter never rises above 7, for example).
       ``make mutant-proof`` proves, for every cycle from reset and again by
       a bounded check of 36 cycles, that the original and the mutated
       fan-out started in one power-up state give equal outputs in every
       cycle except slice 0's address bit 23, which is equal in every cycle
       in which slice 0 reads it (the cycle after ``inv_valid``, when the
       slice raises ``inv_start``).
     - Top bench ``test=tap``, slice bench ``test=resets``, the scan shift
       simulation of the final netlist (chain 7 stuck X with the mutant),
       ``make mutant-proof`` for top 0
   * - C9
     - Coverage was not in CI.
     - low
     - ``make test-slice`` and ``make test-top`` run coverage with the bench
       and mutants.
     - CI steps function-slice and function-top
   * - C10
     - Clock pins over the constraints' 60 ps at the slow corner in release
       1.0: five in the slice (62.9 ps, behind one BUFx12 over long wires)
       and three in the top (70.7 ps, a BUFx12 fed over 120 um).
     - medium
     - The routed slice's drivers of clock pins over 54 ps go to the SLVT
       cell of the same size before fill (run s23); the top does the same
       in a stage of its own, and its repair stage sizes a leaf driver up
       once where a register's clock pin stays over 58 ps (run t75).
     - The slice's and the top's clock-slew checks in the release 1.1 run
       (``runs/release_1.1.rst``)
   * - C11
     - The top's repair stage and final report read the constraints before
       the extracted wires, so the ports' reference register, picked when
       they are read, differed from sign-off's: on run t73 the repair
       closed a path at +5.6 ps that the final report read at -9.5 ps.
     - medium
     - Both read the constraints after the wires, and the swap of clock
       drivers runs before, in a stage of its own (run t74): the repair and
       the final report agree, and sign-off read +15.8 ps on t75 where the
       flow read +15.7 ps.
     - Sign-off ``--only slack,electrical`` of t75
       (``runs/t73_slew_and_reference.rst``) and the release 1.1 run
   * - C12
     - Flat timing across the levels misses setup on core inputs where the
       top's own sign-off passes: the flat run counts the ports from the
       mean clock arrival of all registers, the slices' included, about
       24.5 ps later than the top's own reference (run t74).
     - medium
     - Not fixed. The repair stage cannot shorten those paths by sizing
       (t76), and a 25 ps flow margin on the core inputs in every stage
       closed them only to about -4 ps against the budget and broke an
       output (t78).
     - open: the flat timing check (``signoff/pending``, flat-timing).
       With the clock trunk it passes at SS on run t94 (+18.1 ps) and
       misses by 0.5 ps at one end on t97
   * - C13
     - A lockup latch on a port path opens on the falling edge of ``clk``,
       which the tree's buffers pass about 45 ps later than the rising
       edge at SS, so on a leaf among flip-flops it is clocked that much
       after them: the top's eight latches behind ``scan_in`` came 62 to
       70 ps after the registers' mean at SS, over sign-off's port skew of
       47.05 ps (run t114).
     - medium
     - The routed top moves each such latch to the first net up its own
       branch whose driver passes that edge within 20 ps of the mean
       (``flow/top/lockup_clock.tcl``): 11.1 and 21.7 ps after the mean on
       run t116.
     - the sign-off's clocks check on run t116: port skew 24.8 ps at SS,
       31.9 ps at TT, 36.0 ps at FF, no register over
   * - K1
     - With the trunk at the least width in 50 um steps, the farthest slice
       pin is reached 362 to 370 ps after ``clk`` at SS, so with the slice's
       225 ps the mean register arrival is 555 to 610 ps, over the 500 ps
       target; even ideal wires give 468 ps.
     - medium
     - The trunk, the column and the slice branches are routed at five
       times the least width and step 110 um (the plan's Top clock trunk),
       and the slice's tree is rebuilt of SLVT cells with gate copies, which
       takes its mean register clock from 251 to 175 ps at SS (run s30).
     - Flat check of run t97 (``runs/t82_clock_trunk.rst``): all
       registers 463.4 ps after ``clk`` at SS, against 727.1 ps in release
       1.1; no release run yet
   * - K2
     - A tree balanced at SS does not stay balanced at FF: the trunk's
       stages lose a third of their delay from SS to FF and a chain of
       ``BUFx4`` delay cells half, so the top's registers, delayed to the
       slices at SS, come early at FF, and hold between top and slices and
       on the ingress ports pays for it.
     - high
     - The delay common to the north spine's taps is made of trunk buffers
       placed by turns 60 um apart, ahead of the spine's head, so that it is
       partly wire like the slices' branches. The flow reports the balance
       of each slice at SS and FF on the routes.
     - open: the top's registers lead the slices' by 16.0 ps at SS and
       24.5 ps at FF on run t97, 6.2 and 15.3 ps on t94 (flat check),
       against a target of 10 ps
   * - K3
     - A delay buffer adds about 29 ps at SS, so a rule that adds one while
       a tap leads by more than 10 ps leaves taps up to 19 ps late, and 12
       rounds leave the spine's taps short.
     - medium
     - A tap gets a buffer while it leads by more than half a buffer's
       delay (12.5 ps), the spine's common delay comes first, and the rounds
       are 20.
     - The global route stage's tap report of run t97; the slices'
       registers were measured from the middle of the view's earliest and
       latest, which left the top's registers 16 ps early (K2)
   * - K4
     - The phase of ``axil_aclk`` at its pin is not stated: an edge that
       comes later than ``clk``'s comes out of the hold margin of paths from
       ``clk`` to ``axil_aclk``, and an earlier one out of the paths back,
       and a divider flop outside the block lags by its clock to output.
     - high
     - The integration notes (Clocks) state that the two rising edges must
       meet at the pins within the constraints' 8 ps hold uncertainty, with
       the divider's clock to output matched on the ``clk`` route.
     - Integration notes, section Clocks
   * - K5
     - A tap placed at the middle of its registers was driven from its
       anchor over one wire of any length, up to 197 um in the south strip,
       against about 88 um for 57 ps of slew at SS.
     - medium
     - A tap further than a pitch from its anchor gets repeaters on the way
       (``clk_feed*``).
     - ``make top-clock-slew`` on run t97: every trunk and feed pin under
       60 ps at SS; open: one pin of a clock gate's tree at 66.3 ps
   * - K6
     - Chain hops between taps pay the derates on the unshared clock path
       below the split, and the plan counted hops between leaves without
       those between taps.
     - medium
     - The chains are reordered by leaf driver after the tree, and the
       common delay of the spine's taps stands ahead of the spine's head.
       ``make hold-classes`` counts the hold buffers on chain hops.
     - ``make hold-classes`` on run t97: 1,883 hold buffers on chain hops,
       against 7,831 in release 1.1; 10,057 of 11,154 hops share a leaf
       driver (t94)
   * - K7
     - A chain that passes from ``clk`` to ``axil_aclk`` without a lockup
       latch would need 38 ps of hold at SS.
     - low
     - No fix needed: each top segment stitches its ``axil_aclk`` flops
       first, behind the last slice's lockup latch, and then passes to its
       ``clk`` flops through a lockup latch, so no chain passes from
       ``clk`` to ``axil_aclk`` at the top (scan stitch script).
     - ``make top-scan-chains`` on the final netlist
