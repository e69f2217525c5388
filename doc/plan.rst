================================
IKARIA-WTP implementation plan
================================

IKARIA-WTP holds the posted memory writes of a PCIe Gen5 x16 SmartNIC endpoint
while their addresses are translated. A write from a DMA engine enters one of
six slices and looks up the translation cache of that slice. On a hit it
leaves within 5 cycles. On a miss it waits in the write buffer of the slice
until the host answers the translation request, and then leaves translated, or
untranslated if the host refuses. The top merges the six slices onto one
512-bit TX stream and owns the ATS request, completion and invalidation
traffic, a 32-bit AXI4-Lite register block and a JTAG TAP.

The ports, registers and everything that you can observe at them are specified
in IKARIA-WTP interfaces, which holds wherever it and this plan differ. The
faults found when this plan was reviewed are kept, with their fixes, in the
Design review record, and the plan below includes the fixes. The kit is ASAP7
and the flow is OpenROAD-flow-scripts with the project's own floorplan, power
grid, scan and repair scripts. Each measured figure names the run that
produced it.

Levels and names
================

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned size (estimate)
     - SRAMs
   * - Slice partition
     - ``wtp_slice``
     - ``u_slice0`` to ``u_slice5`` in ``wtp_top``
     - 28,400 instances (24,000 first estimated)
     - 7
   * - Top
     - ``wtp_top``
     - one
     - 31,100 instances of its own (16,000 first estimated)
     - none

Instances are counted as placed: standard cells after global placement and
repair, plus macros, with tap, fill and decap cells left out. The planned
sizes are estimates, and section Size gives the measured counts that replace
them.

The slice has one size parameter, ``MISS_ENTRIES`` (4, from run r04). It may lie
between 4 and 16, the range that the 4-bit entry field of the ATS tag and the
16 tag-outstanding bits of each slice can serve. No instantiation overrides
it, and the six slices are copies of one hardened block.

The slice contains the modules below. The flop counts come from the synthesis
of commit ``bf48c83`` (``build/checks/head_src/build/wtp_slice/synth``).

.. list-table::
   :header-rows: 1
   :widths: 26 20 44 10

   * - Module
     - Instance
     - Job
     - Flops
   * - ``wtp_slice_control``
     - ``u_control``
     - ingress admission, reset pipeline
     - 11
   * - ``wtp_slice_ingress``
     - ``u_ingress``
     - ingress register at the south pins
     - 230
   * - ``wtp_slice_lookup``
     - ``u_lookup``
     - tag and translation SRAM ports, valid bits, four-way compare
     - 721
   * - ``wtp_slice_scoreboard``
     - ``u_scoreboard``
     - oldest and next sequence number of each queue
     - 553
   * - ``wtp_slice_decision``
     - ``u_decision``
     - way select, translated address, ordering decision
     - 303
   * - ``wtp_slice_miss_table``
     - ``u_miss_table``
     - entries, requests, completions, page lists
     - 1,273
   * - ``wtp_slice_park_queue``
     - ``u_park_queue``
     - held writes that found no entry
     - 743
   * - ``wtp_slice_chunk_pool``
     - ``u_chunk_pool``
     - write-buffer free list
     - 450
   * - ``wtp_slice_buffer``
     - ``u_buffer``
     - bank and header-store write ports
     - none
   * - ``wtp_slice_release``
     - ``u_release``
     - release of held writes
     - 495
   * - ``wtp_slice_maintenance``
     - ``u_maintenance``
     - cache fills and invalidations
     - 156
   * - ``wtp_slice_output_queue``
     - ``u_output_queue``
     - output register at the north pins and its queue
     - 1,378
   * - ``wtp_mbist``
     - ``u_mbist``
     - March C- controller over the seven SRAMs
     - 98

The top contains the modules below. The flop counts come from the top's
synthesis in ``build/wtp_top/synth``, made from the top RTL of commit
``0d2d052``.

.. list-table::
   :header-rows: 1
   :widths: 26 20 44 10

   * - Module
     - Instance
     - Job
     - Flops
   * - ``wtp_tx_merge``
     - ``u_merge``
     - one ``wtp_tx_gather`` per slice, round-robin, TX register and skid
       stage
     - 8,782
   * - ``wtp_ats_arbiter``
     - ``u_ats``
     - request arbiter, completion router, tag-outstanding bits
     - 380
   * - ``wtp_inv_queue``
     - ``u_inv_queue``
     - eight-deep invalidation queue
     - 723
   * - ``wtp_inv_fanout``
     - ``u_inv_fanout``
     - fan-out, collection of ``inv_done``, TX drain count
     - 140
   * - ``wtp_event_counters``
     - ``u_counters``
     - 18 event counters of 32 bits
     - 649
   * - ``wtp_axil_regs``
     - ``u_axil``
     - AXI4-Lite register block
     - 80
   * - ``wtp_mbist_ctrl``
     - ``u_mbist``
     - MBIST start and status
     - 102
   * - ``wtp_tap``
     - ``u_tap``
     - JTAG TAP, not scanned
     - 224
   * - ``wtp_reset_sync`` and own
     - ``u_por_sync``, ``u_core_sync``, ``u_axil_sync``
     - reset synchronizers and the registered resets
     - 15

SRAMs, clock gates, lockup latches, synchronizers and the ``test_mode`` buffer
stand behind the wrappers ``wtp_sram_256x128``, ``wtp_sram_64x256``,
``wtp_clock_gate``, ``wtp_lockup``, ``wtp_sync``, ``wtp_reset_sync`` and
``wtp_dont_touch_buf``.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Domain
   * - ``clk``
     - ``clk`` (both levels)
     - 941 ps
     - slices, merge, ATS arbiter, invalidation, event counters, MBIST
   * - ``axil_aclk``
     - ``axil_aclk`` (top)
     - 1882 ps
     - AXI4-Lite register block
   * - ``tck``
     - ``tck`` (top)
     - 40 ns
     - TAP

``axil_aclk`` is ``clk`` divided by two outside the block, and its rising
edges meet every other rising edge of ``clk``. The constraints therefore
create it with a waveform of ``{0 941}`` and time the two as related clocks,
so crossings between them need no synchronizer. Controls from ``axil_aclk``
reach ``clk`` as levels or as strobes that are edge-detected to one ``clk``
cycle, and register reads take the ``clk`` registers directly. ``tck`` is
asynchronous, and each crossing from or to it passes a ``wtp_sync``.

The top has four resets. ``por_n`` and ``rst_n`` are synchronized on ``clk``
(``u_por_sync``, ``u_core_sync``), and the core logic is in reset while either
is asserted. ``por_n`` alone clears the link state that must survive a core
reset: the 96 tag-outstanding bits of the ATS arbiter and the invalidation
queue. These bits replace the epoch bit of the earlier plan, which two core
resets could toggle back to its old value. ``axil_aresetn`` is synchronized on
``axil_aclk``, and ``trst_n`` clears the TAP asynchronously. ``rst_n``
clears only the first stage of its synchronizers at once; the second stage,
cleared at once only by ``por_n``'s synchronizer, takes it at the first
``clk`` edge. The synchronizer outputs close the ports, so on ``rst_n``
alone a port closes at that edge, and on ``por_n`` at once. A registered copy
fans out to the top's logic and to each slice, and falls one edge later, so
that a transfer at the closing edge counts on both sides of a port and no
port waits behind the reset tree. The
slice takes ``rst_n`` as a synchronous input and registers it once more
inside. Apart from the synchronizers and the TAP, registers reset
synchronously, because the kit's scan flops have no asynchronous reset. What
each reset clears, and its minimum length, are specified in IKARIA-WTP
interfaces, section Clocks and resets.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``axil_aclk``
     - ``scan_en``
     - ``test_mode``
     - MBIST
   * - ``func``
     - 941 ps
     - 1882 ps
     - 0
     - 0
     - idle
   * - ``shift``
     - 10 ns
     - 10 ns
     - 1
     - 1
     - idle
   * - ``capture``
     - 941 ps
     - 1882 ps
     - 0
     - 1
     - idle
   * - ``mbist``
     - 941 ps
     - 1882 ps
     - 0
     - 0
     - running

``tck`` is 40 ns in all modes. Placement and repair see a fifth mode,
``layout``, with the functional clocks. In the slice it leaves ``scan_en``
free, so that the flow buffers the scan enable. In the top it holds
``scan_en`` at 0 and gives every chain hop ten clock periods, because the
chains between the slices carry data only in shift mode, at 10 ns. The top
flow then repairs hold in a pass of its own with the shift constraints, and
the scan enable gets its buffer tree from the slew and load repair.
``test_mode`` comes from the TAP's SCAN_MODE register through
``u_test_mode_buf``, whose output pin the constraints hold by case analysis.
The TAP is not scanned, because it must keep the test setup while the chains
shift. In shift mode the chip's clock control bypasses the divider, so
``axil_aclk`` pulses once per shift pulse of ``clk``, as the Integration notes
require.

Slice clock tree
----------------

The slice's tree is built from the ``clk`` port after placement, with
``BUFx12f``, ``BUFx16f`` and ``BUFx24`` cells of the SL flavour and leaves of
up to 64 registers. Each level of the tree costs about 30 ps at the slow
corner, and the 22 clock gates set its depth: a gate of the output queue
clocks 228 registers over 120 by 95 um, and with its own tree below it the
tree builder padded every other register to match. The tree builder
therefore copies a gate whose registers lie far apart, so that each copy
drives a local group like a leaf buffer. The constraints limit the slew on
clock paths to 60 ps at every corner, the sign-off limit at the typical
corner, so the tree is built to meet it at the slow one. Its skew is bounded
at 30 ps, since sign-off holds the registers on port paths to within 30 ps
of their mean arrival. The seven SRAMs stay off the tree while it is built,
because the tree builder would clock them on a tree of their own, well ahead
of the registers, and every SRAM input would then need hold buffers. Each
SRAM then gets a ``BUFx16f`` of its own, of the leaf drivers' kind, fed from
the same net as the nearest leaf driver with no clock gate above it, so that
the SRAM is clocked with that leaf's registers. Hold is repaired at the slow
and fast corners with a margin of 15 ps, which leaves room for extraction
and for the top's flat timing.

.. list-table::
   :header-rows: 1

   * - Run
     - Tree
     - Latency at SS
     - View ``clk`` min and max at SS
     - Worst clock-pin slew at SS
   * - s23 (release 1.1)
     - ``BUFx4`` to ``BUFx12`` L, 8 levels
     - 252.8 to 271.1 ps
     - 210.8 and 254.8 ps
     - 59.4 ps
   * - s30
     - ``BUFx12f`` to ``BUFx24`` SL, gate copies, 7 levels
     - 179.2 to 203.1 ps
     - 144.4 and 186.0 ps
     - 53.5 ps

The latency is the tree builder's, the view figures are the rise arcs of the
slow timing view at 0 ps input slew, and the slew is that of ``make -f
flow/slice/slice.mk slice-clock-slew``. Sign-off's slack and electrical
checks pass on s30, with setup +40.2 ps and hold +12.1 ps.

Top clock trunk
---------------

Every port path at the top starts at the reference register of its clock,
the register clocked nearest the mean arrival, and ends at another register,
and the two share only the clock's port. The 5% derates on launch and
capture therefore take about a tenth of the clock latency from every port
path, and hold between registers whose clock paths split near the root pays
the same derate on the unshared part. Release 1.1 clocked the top from a
root on the west edge through up to 26 buffers: the top's own registers 701
ps after ``clk`` on average at SS, and all registers, the slices' included,
727 ps. The trunk cuts that latency and puts the slices and the top's own
registers at one time, so that the top's sign-off and flat timing count the
ports from the same reference.

About 77% of the registers are in the slices (6 x 6,062 against the top's
11,104), which the slice clocks about 175 ps behind its ``clk`` pin at SS
(run s30, 251 ps in release 1.1).
The slices' pins therefore set the trunk's length. They stand on the slices'
west edges, 57.2 um up a lower slice and 212.7 um up an upper one, so each is
reached through the channel between the slice rows and a column channel.
The ``clk`` pin stands on the north edge over the column channel nearest the
die's middle (316.4 um from the west edge), since the north strip holds
the top's registers and the trunk must also reach them. From there the way
to the farthest slice pin is 502 um: 198 um down the column channel to the
channel between the slice rows, 201 um along it to the east column and
103 um down to the lower slice's pin. A pin on the west edge at the height
of the row channel would leave 625 um to the east column's lower pin and
891 um to the north strip's east end.

.. list-table::
   :header-rows: 1

   * - Branch
     - Path
     - Buffers
   * - Root
     - ``clk`` pin to ``clk_root`` in the north strip
     - 1
   * - Slice trunk
     - down the column channel under the pin, with repeaters at the north
       strip's edge, beside the upper slice's pin and in the channel between
       the slice rows
     - 3
   * - Column branches
     - along the channel between the slice rows to a node west of each
       column's pins
     - 1 or 2
   * - Slice branches
     - from each column node to a buffer beside each slice's ``clk`` pin;
       a second buffer beside the node feeds the top's registers near the
       column, so that the long wires to the slices' pins carry little else
     - 1
   * - North spine
     - both ways along the north strip in 55 um steps, a tap at every
       second step
     - up to 12
   * - South and west taps
     - from each column node down past the lower slice's pin to the south
       strip, and to the west logic's corner
     - 2 or 3

The repeater pitch is set by slew. On the routes of run t82, a 100 um step
of ``BUFx16f`` at the least width read 68 ps of slew at the next buffer at
SS, over the constraints' 60 ps limit, and 50 um steps (run t86) cost 35 ps
each at SS, so that the farthest slice pin came 370 ps after ``clk``. The
kit's width tables allow five times the least width, so the trunk, the
column branches and the slice branches are routed at 0.16 um on M6 and M7
and 0.12 um on M4 and M5, with double spacing, and step 110 um
(``TOP_TRUNK_PITCH``). That reaches a lower slice's pin from the channel
between the rows, 103 um, in one step, and no repeater stands where the
column channels have no rows. The spine, the branches to the south strip
and the feeds to the taps keep the default rule, since wide wires along the
south strip crowded the ingress wires there, so the spine steps 55 um: at
110 um it read 77 ps of slew at SS (run t94). The trunk's buffers
stand on free sites at their planned places before the rest of the tree is
built.

Below each tap the tree builder grows a leaf tree over the top registers
nearest the tap, and a tree below each clock gate, to a slew of 42 ps on the
placement's estimate, since its routes add about half. Every clock cell of
the top is SLVT, like the slice's: a top tree of LVT cells lost half its
delay from SS to FF while the slices' branches lost a third, so that the
slices' registers, balanced with the top's at SS, came 85 ps after them at
FF (run t92), and every lower ingress bit took about five hold buffers.

The slices' branches are the latest, so the north spine as a whole, then
every tap and every earlier slice branch, is delayed by buffers ahead of
its last buffer until its registers are within half a delay buffer
(12.5 ps) of the latest slice's, first on the placement and again on the
global routes. Registers are taken midway between their early and late
arrival at SS, and a slice's registers at the middle of its timing view's
earliest and latest. The delay that all the spine's taps need goes ahead of
the spine's head, so that they share it and pay no derate on it between
them; it is made of the trunk's own buffers, placed by turns at the head
and 60 um along the strip, so that like the slices' branches it is partly
wire. The top's leaves that still lead the mean by more than the tree's
skew bound are then delayed alone. ``axil_aclk``,
whose registers stand in the west strip next to its pin, is delayed at its
port to the mean of ``clk``'s registers, as before, so that the two clocks
keep one phase at the registers.

Once the tree stands, the scan chains are reordered so that neighbours
share a leaf clock driver. A hop between two leaves sees their skew and the
derates on their unshared clock paths in shift mode, and such hops held
most of release 1.1's hold buffers. Each run of core clock flops keeps its
flops, its first and its last flop, so the chains keep their lengths and
lockup latches; on run t82's tree this took the hops between leaves from
6,978 to 1,260 for 15,000 um more chain wire.

.. list-table::
   :header-rows: 1

   * - Flat check, mean late arrival of ``clk``
     - Release 1.1 (t75)
     - Run t97
   * - All registers at SS
     - 727.1 ps
     - 463.4 ps
   * - Top's and slices' registers at SS
     - 701.9 and 734.8 ps
     - 451.1 and 467.1 ps
   * - Top's and slices' registers at FF
     - 429.3 and 449.3 ps
     - 300.9 and 325.4 ps

The trunk meets the 500 ps target, but the top's registers still lead the
slices' by more than 10 ps. The middle of a slice's view lies about 10 ps
before the mean of its registers, most of which sit near the latest, and
the top's tree still loses a larger share of its delay from SS to FF
(``runs/t82_clock_trunk.rst``).

Slice
=====

Pipeline
--------

A write on a queue with nothing held, that finds its key, goes straight
through five registers.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Stage
     - Register
     - Work in the cycle before it
   * - 0
     - ingress register at the south pins (``u_ingress``)
     - the beat and header from ``in_*``
   * - 1
     - tag SRAM address, the set's four valid bits, ``header1`` (``u_lookup``)
     - set index ``va[17:12]`` from stage 0
   * - 2
     - ``hit2`` and one-hot ``way2`` (``u_lookup``), translation SRAM
       address, miss-table search result
     - compare of the 256-bit tag line in all four ways
   * - 3
     - translated address, untranslated flag and hold decision
       (``u_decision``)
     - way select of the translation line, ordering decision
   * - 4
     - output register at the north pins (``u_output_queue``)
     - the beat from stage 3

A header accepted at a clock edge is loaded into stage 0 on that edge and into
the output register four edges later. With ``out_ready`` high it is
transferred on ``out_*`` at the fifth edge. That is 5 cycles of the 6 that the
specification allows, and the sixth is kept in reserve. Data beats follow at
one per cycle. Hit and way resolve in the cycle after the registered tag read,
as the specification fixes.

A tag way holds ``pasid_valid``, ``priv``, ``pasid`` and ``va[47:18]``, and
all of them are part of the key. A translation way holds the frame
``pa[51:12]``, the R, W and U bits and a refused flag. The two use 52 and 44
of their 64 bits. The 256 valid bits (64 sets by 4 ways) are flops cleared by
``rst_n`` and read beside the tag line. Hits and releases follow one rule. A
write leaves untranslated when its translation was refused, has W at 0 or U at
1, or when ``cfg_ats_enable`` is 0.

The ordering decision in stage 3 reads the held count that the scoreboard
registered for the write in stage 1, with the decision of the write one cycle
ahead bypassed in. A write is held when it misses, or when its queue holds
anything and it is not a relaxed-ordering write that found its key.

No stage stalls once a write is accepted. A condition that could stop a write
lowers ``in_ready`` instead, and it does so at the end of the write at
ingress, because it needs the whole write. The conditions are these:

- a park queue that is not empty
- a release
- an invalidation waiting for its writes
- MBIST
- a gap for maintenance
- too few free chunks

The output queue holds 6 beats, the output register and five slots. Ingress
accepts a beat only while the queue has room for it and for the beats in
stages 0 to 3. Nothing is then lost when ``out_ready`` falls, and with
``out_ready`` high direct writes run at one beat per cycle.

The SRAMs have no write mask, so a cache fill takes three SRAM slots: a tag
read, the merged tag write together with the translation read, and the merged
translation write. Fills and invalidation sweeps pass one sequencer
(``u_maintenance``) and use only cycles in which stage 0 holds no header,
which are the data beats after the first. When a slot has been wanted for 4
cycles, the slice lowers ``in_ready`` between writes to open a 2-cycle gap. A
fill reuses a way that holds the key, else the first invalid way, else the
victim of the set, which points at the way after its latest fill.

Miss table and park queue
-------------------------

A held write joins an entry of the miss table. A miss merges into an entry
whose request is still waiting for the same key, or takes a free entry, which
sends one request on ``atsreq_*``. A hit held for ordering merges into a
returned entry with the same translation, or takes a free entry in the
returned state, loaded with the translation it read. Search and allocation
happen in one cycle, so two back-to-back misses on one key send one request.
Entry e is allocated only while ``atsreq_pending[e]`` is 0, so a tag is not
reused while its old completion can still arrive.

.. list-table::
   :header-rows: 1
   :widths: 14 30 16 40

   * - State
     - Entered
     - Takes writes
     - Left
   * - waiting
     - on allocation by a miss
     - misses of its key
     - returned when the completion arrives, discarded when an
       invalidation matches
   * - returned
     - on a completion, or on allocation by a held hit
     - no
     - free when its list is empty and its cache fill is done
   * - discarded
     - when an invalidation matches a waiting or returned entry
     - no
     - free when its completion has arrived and its list is empty, in
       either order

A completion is decoded to the 4 KB page that was asked for and written to the
cache, refused ones included, so later writes to a refused page leave
untranslated without a new request.

A held write that finds no entry to join, or that arrives while the park queue
is not empty, is parked. Its data are already in the write buffer, and the
park queue keeps its key and chunk numbers in order. ``in_ready`` stays low
until the queue is empty, and a parked write joins an entry when one frees,
while stages 2 and 3 are empty and no release runs. The park queue has 5
places. With single-beat writes they hold the write that parks, the writes in
stages 0 to 2 behind it, and one more that ingress accepts before the
registered ``in_ready`` falls.

Write buffer
------------

Held writes are stored in four ``fakeram_256x128`` banks (``u_bank0`` to
``u_bank3``). A chunk is 64 bytes, one row in each bank, and the buffer holds
256 chunks. Beat k of chunk c is written to bank (c + k) mod 4 at row c, and a
release reads one bank per beat. A fifth ``fakeram_256x128``, the header store
(``u_header_ram``), holds one row per held write at the number of its first
chunk: the header, the page offset, the sequence number, the numbers of its
other chunks (up to three) and the link to the next held write of its entry.
Each row is written once, with the write's last beat. So that the link is
known when the row is written, each entry keeps one chunk reserved for its
next write.

The free list is a 256-bit bitmap in flops (``u_chunk_pool``), read through a
16-chunk window into a short queue of free chunk numbers. A write is admitted
only when the free chunks cover it together with the chunks reserved by the
writes in flight, so that no held write stops half-way for chunks that only a
release could free.

Each bank is single-ported. A release starts only with the ingress pipeline
empty and ``in_ready`` low. Buffer writes and release reads therefore do not
meet on a bank, and no arbitration between them is needed.

Ordering and release
--------------------

The scoreboard keeps, for each of the 32 queues, the 8-bit sequence numbers of
the oldest held write and of the next one, and the held count is their
difference. A write counts as held from its decision until its header is
loaded for output. Every held write, relaxed or not, takes a sequence number
and leaves in queue order.

A release may start for any entry whose first write has its translation, or
has been discarded, and is the oldest held write of its queue. No page then
waits for the head of another page. A release owns the output until its last
beat. It follows the entry's list one header-store row per cycle, issues one
bank read per beat into the output queue, and stops at the first write that is
not the oldest of its queue. Ingress stays closed while the release looks for
a follow-up release. A queue whose held writes all have their translations
thus drains before it accepts another write, and then returns to the direct
path.

Invalidation
------------

An invalidation first marks the matching miss-table entries and parked writes,
then sweeps every set that its range covers, reading each tag line in a free
slot and clearing the matching valid bits. A matching fill that has not been
written is cancelled, and the writes of a discarded entry leave untranslated.
The slice then waits until each write held under a matching entry, and each
write that found a matching translation, has been transferred on ``out_*``.
For the writes already in the output queue it counts down the beats that the
queue held, because the queue keeps its order. Then it pulses ``inv_done``.
Fills go on while an invalidation waits, because a write held behind a parked
write may need an entry that frees only after its fill. A completion and a
matching invalidation in the same cycle are taken in that order, and the
translation is not cached.

Top
===

The beats of each slice are gathered by a ``wtp_tx_gather`` into a two-chunk
buffer, so that one slice alone keeps its 16 bytes per cycle while its last
chunk waits to be sent. A round-robin arbiter sends one complete chunk per
cycle onto ``tx_*`` through an output register with a skid stage, so
``tx_ready`` reaches no gather. With all six slices sending 256-byte hits,
``tx_valid`` is high in every cycle, which is 64 bytes per cycle or 68 GB/s.
The merge, with its two-chunk buffers, holds 8,782 of the top's 11,095 flops,
and this is why the top exceeds its planned size.

The ATS arbiter sends one request at a time, round-robin over the slices, with
a 7-bit tag of slice and entry. Each of the 96 tags has an outstanding bit,
set when the request is transferred and cleared when its completion arrives. A
core reset marks the outstanding tags stale, so that their completions are
dropped. Completions are registered at the port, accepted in every cycle and
routed to their slice by the tag.

Invalidations are queued eight deep (``u_inv_queue``), which is the Invalidate
Queue Depth that the endpoint advertises, so that a completion does not wait
behind an invalidation. The queue is kept through a core reset. The fan-out
sends one invalidation at a time to all six slices, 15 cycles after a reset at
the earliest so that all slices have left their reset pipelines. Each slice
has its own copy of the held fields, so that each copy can stand by its
slice's pins (run t08). The top sends ``ats_invcpl_*`` once all six
``inv_done`` pulses are back and each chunk that a slice sent before its
``inv_done`` has left on ``tx_*``, which the fan-out counts per slice.

The AXI4-Lite block runs on ``axil_aclk`` and serves one transfer at a time.
The event counters count on ``clk``. MBIST is started from AXI4-Lite, with the
strobe edge-detected on ``clk``, or from the TAP at the falling edge of
``tck`` in Update-DR, through a
synchronizer from ``tck``. A reset does not start a run. The TAP has a 4-bit
instruction register and the data registers BYPASS, IDCODE, MBIST and
SCAN_MODE.

Timing budgets
==============

Budgets count from the mean clock arrival at the registers. The setup
uncertainty is 28 ps, and a full cycle leaves 913 ps for launch, logic, wire
and setup.

SRAMs
-----

Both SRAMs have a typical view only (0.7 V, 25 C). The constraints therefore
derate them by 10% either way instead of 5%. The SRAM figures in this plan are
therefore estimates.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Outline
     - Clock to output
     - Setup
     - Hold
   * - ``fakeram_256x128``
     - 16.72 x 84.0 um
     - 218 ps (240 ps derated)
     - 50 ps
     - 50 ps
   * - ``fakeram7_64x256``
     - 33.25 x 46.8 um
     - 218 ps (240 ps derated)
     - 50 ps
     - 50 ps

The figures are from the Liberty and LEF files of the two SRAMs in the kit.
Note that the 50 ps hold at the SRAM inputs exceeds a short register-to-SRAM
path, so hold repair must add delay there.

Hit path
--------

.. list-table::
   :header-rows: 1
   :widths: 10 44 20 26

   * - Into stage
     - Path
     - Fixed part
     - Left for logic and wire
   * - 0
     - ``in_*`` pins to the ingress register
     - 638 ps outside the slice
     - 275 ps
   * - 1
     - ingress register to the tag SRAM address
     - 50 ps SRAM setup
     - 863 ps
   * - 2
     - tag SRAM output through the four-way compare to ``hit2`` and ``way2``
     - 240 ps
     - 673 ps
   * - 2
     - ``header1`` to the translation SRAM address
     - 50 ps SRAM setup
     - 863 ps
   * - 3
     - translation SRAM output through way select and decision
     - 240 ps
     - 673 ps
   * - 4
     - stage 3 to the output register
     - none
     - 913 ps
   * - 4
     - a bank's read data through the release mux to the output register
     - 240 ps
     - 673 ps
   * - out
     - output register to the ``out_*`` pins
     - 520 ps outside the slice
     - 393 ps

The flop's own clock to output and setup come out of the last column. The row
of the release mux is not on the hit path. It carries released beats, where
the read data of the four banks meet. Ingress is the tightest. In the repaired
placement of commit ``9b849be``
(``build/checks/slice_src/build/wtp_slice/reports/repaired_setup.txt``, ideal
clocks) the worst path ran from ``in_valid`` to ``u_ingress.ready`` with 25.9
ps of slack. The compare after the tag SRAM is the next risk, because its 256
tag bits must leave the SRAM pins on a layer of which the slice owns only two
tracks in three.

Slice port budgets
------------------

The top has no register between its ingress pins and the slices, so the slice
registers ingress right at its pins. The ingress pins of an upper-row slice
stand about 164 um above the south edge of the top (the row offset in the top
floorplan of ``build/wtp_top``), and the route crosses the lower row on M7
with repeaters. The plan gives that route 120 ps, on top of the 518 ps that
the specification allows outside the top. The other slice ports meet a
register of the top across a channel, with 120 ps of wire and 100 ps at the
register. The numbers and their reasons are carried in the slice and top
constraints.

The global routes of run t10b, with the clocks balanced on them, do not
bear out the upper row's 120 ps. Its ingress takes 204 ps from the port to
the slice pin, and the 5% derates on the top's clock latency of about
920 ps take about 80 ps more, since a port path gets no reconvergence
credit; the upper ingress misses by 80 to 95 ps. The slice's own ingress
slack is +43 ps, less than the miss, so the budgets stand. The case for a
register stage on the upper row's ingress, which needs a design review of
its own, is in ``runs/t10_top_clock_balance_on_routes.rst``.

After the top's column channels were closed to cells (run t15), its
detailed route missed setup on three kinds of slice port, each with the
slice's side far inside its budget: the lower west slice's outputs to the
merge and the ATS arbiter (-62.6 ps, where the slice had 220 to 318 ps to
spare), the upper row's ``in_ready`` (-60.1 ps, 105 ps to spare) and the
upper row's ingress (-26.0 ps, 44 ps to spare). The outputs to the top's
registers now have 520 ps outside the slice and ``in_ready`` 720 ps, so
that the slice spends its slack on these ports (run r08); the ingress
budget stands, since the slice's ingress holds about 150 ps of hold
buffers at the slow corner against its 0 ps minimum input delay.

Ingress hold budget
~~~~~~~~~~~~~~~~~~~

With a least input delay of 0 on ``in_*``, the slice's own hold repair put
three or four buffers, about 40 ps each at the slow corner, on 221 of its 232
ingress ends, and its timing view handed that delay to the top on the upper
row's ingress, the top's tightest paths (run t10). The least delay that the
top gives a slice's ``in_*`` pins is its lower row's, at the fast corner:
from 16 ps before to 20 ps after the slice's mean register clock (run t30),
while the upper row's crossing gives a median of 39 to 62 ps there. So the
slice takes 40 ps as its least ingress delay, which is the upper row's
crossing less a margin of about the fast corner's spread between pins, and
the top repairs hold on the rest: on its routed and extracted wires, after
detailed routing, where the global route's estimates had been up to 65 ps
off (run t31). Hold is then repaired once, where the short paths are: the
top added about 1,400 hold cells for the lower row's ingress, and the slice
keeps one buffer or none on an ingress pin. ``in_valid`` and ``in_sop``,
which reach the registers, clock gate and ``in_ready`` logic of the
ingress stage, take 660 ps outside the slice against 638 ps for the other
ingress pins: 142 ps of the top's crossing in place of 120, since they
missed first on the upper row (run t30), and the slice meets them
(run s14).

.. list-table::
   :header-rows: 1
   :widths: 36 16 30 18

   * - Slice ports
     - Outside the slice
     - Made of
     - Inside the slice
   * - ``in_*`` inputs
     - 638 ps, at least 40 ps
     - 518 ps outside the top, 120 ps of the top's wire and repeaters;
       hold repaired by the top
     - 275 ps
   * - ``in_valid``, ``in_sop``
     - 660 ps, at least 40 ps
     - 518 ps outside the top, 142 ps of the top's wire and repeaters
     - 253 ps
   * - ``in_ready``
     - 720 ps
     - 518 ps outside the top, 202 ps of the top's wire, ready gate and
       port buffer
     - 193 ps
   * - inputs ``out_ready``, ``atsreq_*``, ``atscpl_*``, ``inv_*``,
       ``cfg_*``, ``mbist_*``, ``rst_n``
     - 220 ps
     - 120 ps of wire, 100 ps from the top's register
     - 693 ps
   * - outputs ``out_*``, ``atsreq_*``, ``inv_*``, ``evt_*``, ``mbist_*``
     - 520 ps
     - up to 400 um of the top's wire and two gates to its register
     - 393 ps
   * - ``scan_en``, ``test_mode``
     - 220 ps
     - as above
     - 693 ps
   * - ``scan_in``, ``scan_out``
     - 200 ps
     - ``scan_in`` counted from the falling edge, behind the upstream
       lockup latch
     - shift mode only

Top port budgets
----------------

.. list-table::
   :header-rows: 1

   * - Top ports
     - Outside (the specification's)
     - Inside the top
   * - ``inN_*`` inputs, ``inN_ready``
     - 518 ps
     - 395 ps, of which 275 ps in the slice
   * - ``tx_*`` outputs, ``tx_ready``
     - 423 ps
     - 490 ps
   * - ``ats_*``
     - 376 ps
     - 537 ps
   * - ``s_axil_*`` against ``axil_aclk``
     - 941 ps
     - 913 ps
   * - ``tms``, ``tdi`` against ``tck``
     - 10 ns
     - 30 ns
   * - ``tdo``, launched on the falling edge of ``tck``
     - 10 ns
     - 10 ns

Every top input is driven by ``BUFx2_ASAP7_75t_R`` and every output loaded
with 4 fF. The constraints of the top hold four timing exceptions, each with
its reason, and those of the slice hold none.

.. list-table::
   :header-rows: 1

   * - Exception
     - Reason
   * - ``set_max_delay`` of 941 ps from ``por_n`` and ``rst_n``, no hold
       check
     - asserted without a clock and released through a synchronizer
   * - ``set_max_delay`` of 1882 ps from ``axil_aresetn``, no hold check
     - the same, on ``axil_aclk``
   * - ``set_max_delay`` of 40 ns from ``trst_n``, no hold check
     - clears the TAP asynchronously
   * - ``set_max_delay`` of 941 ps between ``tck`` and the two core clocks,
       no hold check
     - each such crossing passes a synchronizer

Floorplan
=========

Slice outline
-------------

The slice is sized for 54% utilization at the start, counted as standard-cell
and macro area over the core area, on the synthesized netlist with each plain
flop counted as the scan flop that replaces it. The outline is about 4:3. The
floorplan script computes it from the netlist, and it therefore follows any
change of ``MISS_ENTRIES``. The figures below are from the floorplan of commit
``bf48c83`` (``build/checks/head_src/build/wtp_slice/logs/floorplan.log``).

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Quantity
     - Value
     - Derivation
   * - Standard cells with scan
     - 4,647.5 um2
     - synthesized netlist, flops counted as scan flops
   * - Macros
     - 10,134.6 um2
     - 5 x 16.72 x 84.0 + 2 x 33.25 x 46.8
   * - Core area
     - 27,374 um2
     - (4,647.5 + 10,134.6) / 0.54
   * - Core height
     - 144.720 um
     - sqrt(0.75 x 27,374) = 143.29 um, up to a multiple of 2.16 um
   * - Core width
     - 189.216 um
     - 27,374 / 144.720 = 189.15 um, up to a multiple of 0.432 um
   * - Utilization
     - 54.0%
     - 14,782.1 / (189.216 x 144.720)
   * - Die
     - 193.536 x 149.040 um
     - 2.16 um margin on each side

The height steps by 2.16 um, eight rows and a whole number of M4 tracks, so
that macros on either core edge keep their pins on the tracks. The width steps
by 0.432 um, a whole number of sites and M5 tracks. The macros take 37.0% of
the core and the standard cells 17.0%. The core must also be tall enough for
the write buffer above the south SRAMs with a halo between them, 84.0 + 46.8 +
2 x 2.16 = 135.12 um, which the utilization exceeds by 9.6 um. On the stitched
netlist of the same run, which also holds the buffers added during global
placement, the floorplan check measured 54.7%, inside its band of 54% plus or
minus 2 points (Slice floorplan and scan targets check, section First run).

Slice placement and pins
------------------------

The tag and translation SRAMs (``fakeram7_64x256``) stand in the south-west
and south-east corners, near the ingress, with their pins facing each other
across the compare and way-select logic. The write buffer stands as one group
on the north edge, centred, with its pins facing the release mux. From west to
east it holds the header store, pins facing west into the release control,
then the four banks in two pairs, each pair facing across a 10.8 um pin
channel. The group is 5 x 16.72 + 2 x 10.8 = 105.2 um wide. Each macro has a
2.16 um halo and stands at most 12 um from the core edge or a neighbour.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer
   * - South
     - ``in_*``
     - 225
     - M5
   * - North
     - ``out_*``, ``atsreq_*``, ``atscpl_*``, ``inv_*``
     - 420
     - M5
   * - West
     - ``clk``, ``rst_n``, ``cfg_*``, ``evt_*``, ``mbist_*``
     - 21
     - M4
   * - West or east
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 18
     - M4

The pin counts follow from the port widths in IKARIA-WTP interfaces. The north
edge, the busiest, has one pin per 0.45 um.

Top outline
-----------

The top is a 2:1 rectangle. The six slices stand in two rows of three, slices
0 to 2 in the lower row and 3 to 5 in the upper row, west to east, so that the
scan order 0, 1, 2, 5, 4, 3 runs as a U. Neither row is mirrored. Mirroring
the upper row about the x axis would turn its ingress pins away from the south
edge and its outputs away from the north strip. The top floorplan of
``build/wtp_top`` estimates the ingress and output routes of an upper slice at
37,033 um unmirrored and 131,577 um mirrored. The logic of the top itself sits
in a north strip (merge, TX register, ATS arbiter, invalidation queue and
fan-out) and a west strip (AXI4-Lite, TAP, MBIST control). The reset
synchronizers stand in a narrow south strip, between the six ready pins that
they close.

The channels are as narrow as the grids allow. The column pitch is a whole
number of 1.728 um, where the site, M5 and M7 grids meet, and each row origin
lies on both a row and the M6 grid. The north strip grows a row at a time
until it holds the north logic at 15% utilization, which leaves room for the
merge's east-west buses, because these can cross a slice only on every third
M6 track. At 20% the global route behind the clock tree overflowed in the
strip (run t09a); at 15% the die is 716.040 x 358.020 um (run t09b). The 2:1 outline then sets the width, and the west strip takes what
is left, which is far more than its logic needs. The placer keeps the part of
the west strip beside the upper row, and the channels, free of logic.

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Quantity
     - Top floorplan of ``build/wtp_top``
     - Same rules, slice of ``bf48c83``
   * - Slice outline
     - 192.240 x 146.880 um (stand-in abstract)
     - 193.536 x 149.040 um
   * - Channel between columns
     - 9.936 um
     - 8.640 um
   * - Channel between rows
     - 8.640 um
     - 6.480 um
   * - Top cells with scan
     - 5,244.7 um2, 4,738.1 um2 of them north
     - the same
   * - North strip
     - 23.76 um, filled to 30%
     - 23.76 um
   * - West strip
     - 71.71 um, filled to 2%
     - 74.74 um
   * - Die
     - 671.760 x 335.880 um
     - 676.080 x 338.040 um

The first column is the floorplan log of the top build in ``build/wtp_top``
(top RTL of commit ``0d2d052``). It used a stand-in slice abstract, since no
slice views had been written yet. The second column applies the same rules to
the slice outline above and is a calculation, not a run. The top floorplan on
the real slice abstract will give the final figures. Both keep the channels
under the 12 um limit. The cell area of the top is split between the strips in
proportion to the register area of the north modules.

Layers and supply
-----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Signal layers
     - Supply
   * - Slice
     - M1 to M6, two of every three M6 tracks
     - M1 and M2 rails, M5 straps of 0.12 um and M6 straps of 0.288 um at a
       5.376 um pitch, supply pins on M6
   * - Top
     - M1 to M7, one of every three M6 tracks over the slices
     - M6 straps also along the core's north edge, M7 straps of 0.544 um
       5.4 um apart by turns and four over each column of slices' supply pin
       middles, M8 straps of 2.0 um, 1.0 um apart, at a 6.0 um pitch for each
       rail, M9 straps of 4.0 um under the bump columns, one array of bumps
       of both rails at a 50 um pitch

The slice leaves every third M6 track to the top. A reserved track keeps
0.072 um from the M6 supply straps, the spacing that the M6 rules ask beside
a wire wider than 0.033 um, and the tracks nearer a strap are left out,
since no wire of the top could use them. In the floorplan of commit
``f7c8071`` this reserves 630 tracks. The slice's abstract closes M6 but for
these tracks, each with the M6 spacing to either side. The ingress
buses of the upper row cross the lower row on M7, and the outputs of the lower
row cross the upper row on M7. SLVT cells may be at most 32% of each level's
cells. They were 3.0% of the slice after global placement of ``bf48c83`` and
17.9% of the top's own cells after repair in ``build/wtp_top``.

The static IR drop is held at the all-hit workload with the TX stream
saturated. The drops of the two levels add from the bump to a slice cell, so
the specification's 3% per rail is split between them.

.. list-table::
   :header-rows: 1

   * - Level
     - Static IR limit
     - SRAM power for IR (estimate)
   * - Slice
     - 1.0%
     - 5 x 5 mW + 2 x 3 mW = 31 mW
   * - Top
     - 2.0%
     - 6 x 31 mW = 186 mW in the slices

The top takes the larger share because its mesh carries the current of all six
slices from the bumps down to their M6 pins, while the grid of a slice only
spreads the current of that slice over about 190 um. The SRAM powers are
estimates on abstract models. The measured drops, from the sign-off runs with
the activity of the all-hit workload, are in the README's table of targets
and in the integration notes, section Static IR drop.

Bump map
~~~~~~~~

The top is fed from one array of bumps on M9 at a 50 um pitch in x and in
y, as the specification asks, so no two bumps stand closer than 50 um. The
rails take the columns by turns, so bumps of one rail stand 100 um apart in
x and 50 um in y, and each rail has half the array's bumps.

A bump is placed only where its 16 um pad lies inside the die, with its
centre at least 8 um from each edge. Sign-off draws each slice's current
along the slice's north-south centre line, so the columns are placed with
those lines between a VDD and a VSS column, 25 um from each, and neither
rail carries a slice's current further than the other: on the die of
715.500 x 357.750 um the columns stand from x = 41.66 um. The rows are
centred in the die height: 7 rows 50 um apart span 300 um, so the first
stands at (357.75 - 16 - 300) / 2 + 8 = 28.875 um and the last as far from
the north edge. In run t21 a rail's last row stood 57.75 um from the north
edge, and the top's own cells there dropped 2.41% on VSS (The top's static
IR drop: where it lies).

.. list-table::
   :header-rows: 1

   * - Rail
     - Columns (x)
     - Rows (y)
     - Bumps
   * - VDD
     - 7, from 41.66 to 641.66 um
     - 7, from 28.875 to 328.875 um
     - 49
   * - VSS
     - 7, from 91.66 to 691.66 um
     - 7, from 28.875 to 328.875 um
     - 49

Each bump column stands over three M9 straps of its rail, 4.0 um wide, at
the column's x and 7 um either side of it, running north to south. The
kit's rule deck allows M9 4 um at most, so the 16 um pad, which covers the
middle strap and 3 of the 4 um of each outer one, feeds three times the M9
of the single strap of run t21. M8 runs east
to west at the layer's widest, 2.0 um, with the wide-metal spacing of 1.0 um
between the rails, so each rail has a strap every 6.0 um. The M7 straps
(0.544 um, 5.4 um apart, the rails by turns) carry the current on to the
slices' M6 supply pins and the top's own rows. Sign-off draws each slice's
current at the middle of each of its M6 supply pins, and the 0.288 um pin
carries it to the nearest M7 strap of its rail; with a strap of a rail
0.9 um to one side of the middle a slice dropped 1.8 mV more than with one
on either side. So four M7 straps stand over each column of pin middles,
0.9 um apart, each rail 0.45 um to one side and 1.35 um to the other, in
place of the regular straps there. The regular M6 straps end 7 um short of
the core's north edge, where the TX port buffers and the merge's output
registers stand, so a pair of M6 straps also runs along that edge.

The script writes the bumps to ``bumps_VDD.csv`` and ``bumps_VSS.csv`` in the
top's build folder, one line per bump with its centre, its pad size and its
voltage (0.63 V for VDD, 0 V for VSS). The router's own drop analysis takes
each bump from these files as one 16 um source. For sign-off, the script
writes each bump as five feed points on each of its three straps, at
y - 6, y - 3, y, y + 3 and y + 6 um, which spreads the bump over 12 um of
the 16 um that its pad covers. That gives 735 points for each rail in
``power_sources.toml``. The ``[power]`` sources of ``signoff/wtp_top.toml``
are a copy of that file, which must be copied again whenever the die, the
bumps or the M9 straps change. Sign-off takes the points as ideal supplies,
so its IR figures leave out the drop in the bumps and the package.

Test
====

Each level has 8 scan chains, ordered by placement, with lengths within 2% of
each other. Each slice chain ends in a ``DLLx1`` lockup latch. Top chain k
runs from ``scan_in[k]`` through the lockup latch in front of ``u_slice0``,
then chain k of slices 0, 1, 2, 5, 4 and 3, and then the top's segment k, to
``scan_out[k]``. The segment stands behind the last slice, so that the
latch keeps its input from the RTL and every slice pin keeps its net: the
stitch changes only SI pins and the ``scan_out`` ports, which the
equivalence check holds out in functional mode. A segment that passes from
``axil_aclk`` flops to ``clk`` flops has one more lockup latch there. The TAP's 224 flops and the six flops
of the reset synchronizers are not scanned. SRAM read data is blocked to 0 in
``test_mode``, because MBIST covers the memories.

.. list-table::
   :header-rows: 1
   :widths: 22 14 30 34

   * - Chains
     - Scan flops
     - Length
     - Run
   * - Slice, each
     - 6,411
     - 801 to 802 (0.12%)
     - scan stitch of commit ``bf48c83``
   * - Top segments
     - 10,865
     - 1,358 to 1,359 (0.07%)
     - scan stitch in ``build/wtp_top``
   * - Top chains
     - 49,331
     - 6,164 to 6,170 (0.10%)
     - segment k plus 6 times slice chain k, from the two runs above

At the 100 MHz shift clock, loading the longest top chain takes 61.7 us. The
top's lengths combine two runs and will be measured again once the top is
stitched on the final slice.

In each slice, ``u_mbist`` runs March C- over its seven SRAMs at once, with
the 64-row SRAMs enabled over the first 64 addresses only. March C- takes ten
operations per address, so a run over 256 rows takes about 2,560 ``clk``
cycles. The controller reports done, fail, the lowest-numbered failing SRAM
and its first failing address. A run starts only in an idle slice with ingress
closed, and the cache and miss table are cleared afterwards.

Size
====

``MISS_ENTRIES`` was set from the study in run r04, which synthesized the
slice at 4, 8 and 16 entries (25,578, 29,093 and 36,901 cells). Each entry
costs about 900 cells, and the smallest value, 4, brings the slice nearest
its estimate. It is still about 18% over the estimate as placed, so the
planned sizes below are corrected to the measured ones of release 1.2.
The slice is not padded or cut to meet an estimate.

.. list-table::
   :header-rows: 1
   :widths: 18 14 14 16 38

   * - Level
     - First estimate
     - Corrected plan
     - Measured
     - Run
   * - Slice
     - 24,000
     - 28,400
     - 28,378 placed, 30,020 routed, 7 of them SRAMs
     - release 1.2 layout (run s34), ``MISS_ENTRIES`` 4; release 1.1's s23
       routed 31,496
   * - Top, own
     - 16,000
     - 31,100
     - 31,122 placed, 44,604 routed
     - release 1.2 layout (run t116, t114's with its lockup latches moved);
       release 1.1's t75 placed 30,566 and
       routed 49,328, 14,236 of them hold buffers
   * - All levels
     - 160,000, with 42 SRAMs
     - 224,700 routed
     - 224,724 routed (6 x 30,020 + 44,604), with 42 SRAMs
     - s34 and t116

Tap, fill and decap cells are not counted. The top's growth from placement
to routing is mostly hold buffers (14,236 in run t75, 12,028 in t72),
which ``checks/cell_growth.py`` counts by kind. The top's count moves by
a few thousand cells from one placement to the next, since its placement
changes with any input and its repairs with the placement.

The top's first estimate did not count the two-chunk TX buffers (7,530
flops) or the per-slice copies of the invalidation fields. Its count moves
with its clock tree and repair, and run t09 measured 43,282 cells after global
routing repair. The locked cell limits (48,000 for the slice, 32,000 for the
top's synthesized netlist) are not changed by this correction.

RTL freeze
==========

The RTL of both levels is frozen at commit ``173342c``. From then on an RTL
change needs a reason from a report, a review finding or a failing test,
and the reason goes into ``runs/``. The die outlines below are the goals that
the sign-off holds each level to, as ``die_area_um2``.

.. list-table::
   :header-rows: 1
   :widths: 16 30 20 34

   * - Level
     - Outline
     - Area
     - Set by
   * - Slice
     - 190.512 x 146.880 um
     - 27,982.4 um2
     - 54% utilization at the start (run r07)
   * - Top
     - 715.500 x 357.750 um
     - 255,970.1 um2
     - the 2:1 arrangement of two rows of three slices with the north and
       west strips (run t12)

Verification
============

The specification and a reference model of each level come before the RTL.
Each level has a self-checking testbench, written from the specification
against the model by someone other than the RTL's author. The top bench runs
the six slices as RTL. Each has a sustained all-hit workload of 256-byte
writes, which prints ``FIGURE hit_bytes_per_cycle`` (slice, at least 16) or
``FIGURE tx_bytes_per_cycle`` (top, at least 64) and gives the activity for
power and IR.

The translation protocol (requests, completions, invalidations, releases and
their order) is model-checked in Murphi at the smallest size at which requests
collide, by one model of the messages and one of the slice pipeline. Each
counterexample becomes a test of the benches, and the results and what each
model leaves out are recorded in runs/.

Two checks of the project have their records in runs/. The four-state
simulation (Four-state simulation after reset) shows at both levels that no
control output is unknown after any reset. The floorplan check (Slice
floorplan and scan targets check) holds the placed slice to the utilization,
keep-outs, macro orientation, pin sides, routing layers and chains of this
plan. A scan shift simulation through every chain and the MBIST simulation run
on the final netlists of both levels. Timing, IR, DRC and LVS are judged by
the sign-off at each level.

The slice's routed timing and static IR drop come from its sign-off, run
r07 (setup +43.7 ps and hold +9.9 ps over every mode and corner, IR drop 0.80%
of the 1.0% share). The figures below are not measured yet. Each will come
from the run named.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run that will give it
   * - Top outline and channels on the final flow
     - top floorplan on the routed slice's abstract
   * - Static IR drop of the top
     - sign-off of the routed top
   * - Routed timing of the top and of the slice ports seen from it
     - sign-off of the routed top, every mode and corner
   * - Top chain lengths
     - top scan stitch on the final slice
   * - MBIST and scan shift results of the top
     - simulation on the top's final netlist (the slice's passed on its
       final netlist, runs ``scan_shift_slice`` and ``mbist_slice_netlist``)
