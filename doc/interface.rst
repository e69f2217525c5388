=========================
IKARIA-WTP interfaces
=========================

IKARIA-WTP takes posted memory writes from the DMA engines with untranslated
addresses, translates them through a per-slice translation cache, and sends
them to the PCIe transaction layer. This document specifies every port and
register of the top (``wtp_top``) and of the slice partition (``wtp_slice``),
and what you see at them. It is written so that a testbench can be built from
it alone. Where it and the implementation plan differ, this document holds.

Conventions
===========

All buses are little-endian vectors. Every valid/ready interface transfers on
a rising edge of its clock at which both ``valid`` and ``ready`` are 1. Once
``valid`` is 1 it stays 1, with its payload unchanged, until the transfer.
``valid`` never depends on ``ready`` in the same cycle. Fields marked "at
sop" are meaningful on the first beat of a write and are held constant for
every beat of that write.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Relation
   * - ``clk``
     - 941 ps
     - core clock of slices, merge, ATS arbiter, invalidation, MBIST
   * - ``axil_aclk``
     - 1882 ps
     - divided by two from ``clk`` outside the block; its rising edges
       coincide with every other rising edge of ``clk``
   * - ``tck``
     - 40 ns
     - asynchronous to both

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum assertion
     - What it clears
   * - ``por_n`` (top)
     - ``clk``
     - 4 ``clk`` cycles
     - everything that ``rst_n`` clears, and the link state that survives a
       core reset: the ATS tag-outstanding bits and the invalidation queue
   * - ``rst_n`` (top and slice)
     - ``clk``
     - 4 ``clk`` cycles
     - all core state: cache valid bits, miss table, write buffer free list,
       scoreboard, pipelines, merge buffers, ATS arbiter, invalidation
       fan-out, event counters and MBIST state
   * - ``axil_aresetn``
     - ``axil_aclk``
     - 4 ``axil_aclk`` cycles
     - the AXI4-Lite interface and every register held on ``axil_aclk``
   * - ``trst_n``
     - ``tck``
     - 40 ns, with or without ``tck`` edges
     - the TAP: Test-Logic-Reset, IDCODE selected, SCAN_MODE cleared

At the top, ``por_n`` and ``rst_n`` are asserted asynchronously and released
through a two-stage synchronizer on ``clk``. ``axil_aresetn`` is released
through a synchronizer on ``axil_aclk``. ``trst_n`` clears the TAP registers
asynchronously, so ``test_mode`` is 0 from the moment ``trst_n`` is low, with
no ``tck`` edge. The integration must assert ``trst_n`` and ``por_n`` with the
chip's power-on reset. At the slice, ``rst_n`` is synchronous to ``clk``.
``in_ready`` is 0 from the first ``clk`` edge at which ``rst_n`` is 0, and
``out_valid``, ``atsreq_valid``, ``inv_done``, ``evt_*`` and the MBIST outputs
from the second at the latest. The slice acts on its pulse inputs
(``inv_valid``, ``atscpl_valid``, ``mbist_start``) in every cycle in which
``rst_n`` is 1 at its port, the first cycle after a reset included, and
ignores them while ``rst_n`` is 0.

No port accepts a transfer while the logic behind it is in reset:

- ``inN_ready``, ``tx_valid``, ``ats_req_valid`` and ``ats_invcpl_valid`` close
  at the first ``clk`` edge after ``rst_n`` falls: they keep their values
  until that edge, a transfer at it counts on both sides, and they are 0 from
  it. The registered copy of the reset that the logic behind them takes falls
  one edge later. ``por_n`` closes them at once. They stay 0 until at least
  one cycle after the synchronized reset is released.
- ``ats_inv_ready`` is 0 while ``por_n`` is asserted and rises within four
  ``clk`` cycles after ``por_n`` is released. It stays usable during a
  core reset alone, because the invalidation queue is link state.
- ``ats_cpl_*`` has no ready. A completion that arrives while ``por_n`` is
  asserted is ignored. During a core reset alone it clears its tag's
  outstanding bit and is otherwise dropped.
- ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``, ``s_axil_bvalid`` and
  ``s_axil_rvalid`` are 0 while ``axil_aresetn`` is asserted.

What a reset of one domain alone does:

- Core reset (``rst_n``): every write that was accepted and has not left on
  ``tx_*`` is lost, and every cached translation is forgotten. Requests that
  were sent to the host stay marked outstanding until their completions
  arrive, and those completions are dropped, so an ATS tag is never reused
  while its old completion can still arrive. Invalidations that were accepted
  and not completed stay queued, and are processed again after the reset,
  so each one still gets exactly one ``ats_invcpl_*``. An MBIST run is aborted
  and its status cleared. AXI4-Lite registers keep their values. A TAP MBIST
  start that is crossing into ``clk`` during the reset is dropped, and a reset
  never starts a run.
- AXI4-Lite reset (``axil_aresetn``): the registers return to their reset
  values and a transfer in progress is abandoned (no response). Core traffic
  is not interrupted. ``CTRL.ats_enable`` returns to 1.
- TAP reset (``trst_n``): the TAP goes to Test-Logic-Reset, the instruction
  becomes IDCODE and ``test_mode`` falls to 0. A run already started is not
  affected.

Top ports
=========

Every top input is driven by ``BUFx2_ASAP7_75t_R`` and every output loaded
with 4 fF. Budgets are the external delays from the specification.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock, budget
     - Meaning
   * - ``clk``, ``axil_aclk``, ``tck``
     - in
     - 1
     -
     - clocks
   * - ``por_n``, ``rst_n``, ``axil_aresetn``, ``trst_n``
     - in
     - 1
     - asynchronous
     - resets, active low
   * - ``inN_valid``, ``inN_ready`` (N = 0 to 5)
     - in, out
     - 1
     - ``clk``, 518 ps
     - ingress handshake of slice N
   * - ``inN_data``
     - in
     - 128
     - ``clk``, 518 ps
     - payload beat
   * - ``inN_sop``, ``inN_eop``
     - in
     - 1
     - ``clk``, 518 ps
     - first and last beat of a write
   * - ``inN_queue``
     - in
     - 5
     - at sop
     - queue within the slice (global queue is 32 N + queue)
   * - ``inN_va``
     - in
     - 48
     - at sop
     - untranslated byte address of the first byte
   * - ``inN_pasid_valid``, ``inN_pasid``
     - in
     - 1, 20
     - at sop
     - PASID prefix present, and its value
   * - ``inN_priv``
     - in
     - 1
     - at sop
     - privileged-mode request
   * - ``inN_len``
     - in
     - 9
     - at sop
     - payload length in bytes, 1 to 256
   * - ``inN_first_be``, ``inN_last_be``
     - in
     - 4, 4
     - at sop
     - first and last DW byte enables, carried through unchanged
   * - ``inN_ro``
     - in
     - 1
     - at sop
     - relaxed ordering
   * - ``tx_valid``, ``tx_ready``
     - out, in
     - 1
     - ``clk``, 423 ps
     - TX chunk handshake
   * - ``tx_data``
     - out
     - 512
     - ``clk``, 423 ps
     - chunk payload, beat k of the chunk in bits 128 k + 127 to 128 k
   * - ``tx_bytes``
     - out
     - 7
     - ``clk``, 423 ps
     - payload bytes in this chunk, 1 to 64
   * - ``tx_src``
     - out
     - 3
     - ``clk``, 423 ps
     - slice that sent the chunk
   * - ``tx_sop``, ``tx_eop``
     - out
     - 1
     - ``clk``, 423 ps
     - first and last chunk of a write
   * - ``tx_translated``
     - out
     - 1
     - ``clk``, 423 ps
     - ``tx_addr`` is a translated (physical) address
   * - ``tx_addr``
     - out
     - 52
     - ``clk``, 423 ps
     - start address of the write, translated or not
   * - ``tx_queue``, ``tx_pasid_valid``, ``tx_pasid``, ``tx_priv``,
       ``tx_len``, ``tx_first_be``, ``tx_last_be``, ``tx_ro``
     - out
     - 5, 1, 20, 1, 9, 4, 4, 1
     - ``clk``, 423 ps
     - the write's header as it entered
   * - ``ats_req_valid``, ``ats_req_ready``
     - out, in
     - 1
     - ``clk``, 376 ps
     - translation request handshake
   * - ``ats_req_tag``
     - out
     - 7
     - ``clk``, 376 ps
     - slice in bits 6 to 4, miss-table entry in bits 3 to 0
   * - ``ats_req_va``
     - out
     - 36
     - ``clk``, 376 ps
     - untranslated page, address bits 47 to 12
   * - ``ats_req_pasid_valid``, ``ats_req_pasid``, ``ats_req_priv``
     - out
     - 1, 20, 1
     - ``clk``, 376 ps
     - PASID prefix and privileged-mode request
   * - ``ats_cpl_valid``
     - in
     - 1
     - ``clk``, 376 ps
     - translation completion, accepted in every cycle (no ready)
   * - ``ats_cpl_tag``
     - in
     - 7
     - ``clk``, 376 ps
     - tag of the request it answers
   * - ``ats_cpl_status``
     - in
     - 3
     - ``clk``, 376 ps
     - 0 success, any other value refused (UR, CA)
   * - ``ats_cpl_addr``
     - in
     - 40
     - ``clk``, 376 ps
     - translated address bits 51 to 12, with size encoding when ``s`` is 1
   * - ``ats_cpl_s``, ``ats_cpl_r``, ``ats_cpl_w``, ``ats_cpl_u``
     - in
     - 1 each
     - ``clk``, 376 ps
     - size, read, write and untranslated-only bits
   * - ``ats_inv_valid``, ``ats_inv_ready``
     - in, out
     - 1
     - ``clk``, 376 ps
     - invalidation request handshake
   * - ``ats_inv_itag``, ``ats_inv_reqid``
     - in
     - 5, 16
     - ``clk``, 376 ps
     - ITag and requester ID, returned in the completion
   * - ``ats_inv_pasid_valid``, ``ats_inv_pasid``
     - in
     - 1, 20
     - ``clk``, 376 ps
     - address space to invalidate
   * - ``ats_inv_addr``, ``ats_inv_s``
     - in
     - 36, 1
     - ``clk``, 376 ps
     - untranslated address bits 47 to 12 and size bit of the range
   * - ``ats_invcpl_valid``, ``ats_invcpl_ready``
     - out, in
     - 1
     - ``clk``, 376 ps
     - invalidation completion handshake
   * - ``ats_invcpl_itag``, ``ats_invcpl_reqid``
     - out
     - 5, 16
     - ``clk``, 376 ps
     - from the invalidation it completes
   * - ``s_axil_*``
     - 
     - 
     - ``axil_aclk``, 941 ps
     - AXI4-Lite slave: ``awvalid``, ``awready``, ``awaddr[11:0]``,
       ``awprot[2:0]``, ``wvalid``, ``wready``, ``wdata[31:0]``,
       ``wstrb[3:0]``, ``bvalid``, ``bready``, ``bresp[1:0]``, ``arvalid``,
       ``arready``, ``araddr[11:0]``, ``arprot[2:0]``, ``rvalid``, ``rready``,
       ``rdata[31:0]``, ``rresp[1:0]``
   * - ``tms``, ``tdi``, ``tdo``
     - in, in, out
     - 1
     - ``tck``
     - JTAG; ``tdo`` changes on the falling edge of ``tck``
   * - ``scan_en``
     - in
     - 1
     - static in each mode
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - ``clk`` in shift mode
     - scan chains 0 to 7

Slice ports
===========

The slice is instantiated six times as ``u_slice0`` to ``u_slice5`` with no
parameter override. ``in_*`` are the top's ``inN_*`` ports, wired straight
through. Every slice port is on ``clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock and core reset (synchronous, active low)
   * - ``in_*``
     - 
     - 
     - as ``inN_*`` above
   * - ``out_valid``, ``out_ready``
     - out, in
     - 1
     - output beat handshake
   * - ``out_data``, ``out_sop``, ``out_eop``
     - out
     - 128, 1, 1
     - beat payload, first and last beat of a write
   * - ``out_translated``, ``out_addr``
     - out
     - 1, 52
     - at sop: translated flag and start address
   * - ``out_queue``, ``out_pasid_valid``, ``out_pasid``, ``out_priv``,
       ``out_len``, ``out_first_be``, ``out_last_be``, ``out_ro``
     - out
     - 5, 1, 20, 1, 9, 4, 4, 1
     - at sop: the header as it entered
   * - ``atsreq_valid``, ``atsreq_ready``
     - out, in
     - 1
     - translation request to the top's arbiter
   * - ``atsreq_entry``
     - out
     - 4
     - miss-table entry (the low tag bits)
   * - ``atsreq_va``, ``atsreq_pasid_valid``, ``atsreq_pasid``,
       ``atsreq_priv``
     - out
     - 36, 1, 20, 1
     - as ``ats_req_*``
   * - ``atsreq_pending``
     - in
     - 16
     - bit e is 1 while a request with entry e's tag is outstanding at the
       host; entry e is never allocated while it is 1
   * - ``atscpl_valid``, ``atscpl_entry``
     - in
     - 1, 4
     - completion routed to this slice, and its entry
   * - ``atscpl_refused``, ``atscpl_addr``, ``atscpl_s``, ``atscpl_r``,
       ``atscpl_w``, ``atscpl_u``
     - in
     - 1, 40, 1, 1, 1, 1
     - as ``ats_cpl_*``; refused is status not 0
   * - ``inv_valid``
     - in
     - 1
     - one-cycle pulse: start an invalidation
   * - ``inv_pasid_valid``, ``inv_pasid``, ``inv_addr``, ``inv_s``
     - in
     - 1, 20, 36, 1
     - held from ``inv_valid`` until ``inv_done``
   * - ``inv_done``
     - out
     - 1
     - one-cycle pulse: the invalidation is complete in this slice
   * - ``cfg_ats_enable``
     - in
     - 1
     - 0: every write leaves untranslated and no request is sent. The slice
       registers it once; from then on no request is loaded into
       ``atsreq_*``, a request already on ``atsreq_valid`` stays until it
       transfers, a request that transfers while the registered copy is 0 is
       taken as dropped (the top does not send it), and every entry whose
       request is not sent releases its writes untranslated and is freed
   * - ``evt_hit``, ``evt_miss``, ``evt_held``
     - out
     - 1 each
     - one-cycle pulses, one per write (see Event counters)
   * - ``mbist_start``
     - in
     - 1
     - one-cycle pulse: run MBIST once the slice is idle
   * - ``mbist_busy``, ``mbist_done``, ``mbist_fail``
     - out
     - 1 each
     - levels. Busy rises at the ``clk`` edge after the one that takes
       ``mbist_start``. Done and fail hold until the next start or reset.
   * - ``mbist_fail_ram``, ``mbist_fail_addr``
     - out
     - 3, 8
     - first failing SRAM and address, valid when ``mbist_fail`` is 1
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan shift enable; test mode from the TAP
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - scan chains 0 to 7

Writes at ingress
=================

A write is ``ceil(len / 16)`` beats. Beat k carries payload bytes 16 k to
16 k + 15 in ``data`` bits 8 i + 7 to 8 i (byte i of the beat). ``sop`` is 1 on
beat 0 and ``eop`` on the last beat. The header fields are read on the sop
beat. ``va[1:0]``, ``first_be`` and ``last_be`` are carried to the output and not
interpreted. A write must not cross a 4 KB boundary (``va[11:0] + len`` at
most 4096), ``len`` must be 1 to 256, and beats of different writes never
interleave on one port. Any other input is outside this specification.

The page of a write is ``va[47:12]``. Its translation key is the page together
with ``pasid_valid``, ``pasid`` (compared only when ``pasid_valid`` is 1) and
``priv``.

Slice behaviour
===============

Lookup and the direct path
--------------------------

Every accepted write looks up the slice's translation cache: 64 sets indexed
by ``va[17:12]``, 4 ways, each way holding a translation key and the
translation returned for it. It also looks up the miss table, which holds the
translations that have returned and are not yet written to the cache. A write
whose queue has no write held, and that finds its key, leaves on the direct
path: with ``out_ready`` held at 1 its header beat is on ``out_*``, and
transferred, at most 6 cycles after it was accepted (the design takes 5).
Later beats follow at one per cycle. Direct writes sustain 16 bytes per cycle
for any mix of lengths.

A write leaves untranslated (``out_translated`` 0, ``out_addr`` equal to ``va``)
when its translation was refused, has W equal to 0, has U equal to 1, or
``cfg_ats_enable`` is 0. A held write whose release starts while
``cfg_ats_enable`` is 0 leaves untranslated as well. Otherwise a write leaves
translated, with ``out_addr`` equal to the 4 KB frame of its page followed by
``va[11:0]``. Every other field leaves as it entered.

Misses and the miss table
-------------------------

A write that does not find its key is held. It takes a miss-table entry
whose request is still outstanding for the same key, or a free entry, which
sends one request on ``atsreq_*`` (two back-to-back misses on one key send
one request). An entry whose request has been cleared by an invalidation
matches no new miss. The table has ``MISS_ENTRIES`` entries (4), numbered 0 up.
An entry e is allocated only when ``atsreq_pending[e]`` is 0.

A completion fills the entry with its translation (decoded to the 4 KB page
that was asked for, see below) and the entry becomes returned. A returned
entry takes no new writes. Its writes are released, and the translation is
written to the cache. The entry is freed when its list is empty and the
cache write is done or cancelled by an invalidation. A refused completion is cached too, with its refused
flag, so later writes to the page leave untranslated without a new request.

With the size bit ``s`` at 1, the completion's address field encodes a range
of ``2^(k+13)`` bytes, where k is the position of the lowest 0 bit in
``addr`` counted from bit 12 (bit 12 is position 0). The frame of the
requested page is the range base (``addr`` with bits below position k + 1
cleared) plus the page's offset inside the range.

When every entry is busy, the next miss stalls ingress: ``in_ready`` falls
and no write is accepted until an entry frees. Writes already accepted are
never stopped, so a hit accepted behind that miss still leaves within the
6-cycle limit. Writes that are held while no entry is free wait in a park
queue, in order, and take entries as they free. While any write is parked,
every later held write parks behind it, and only the head of the park queue
takes or merges into an entry, so writes in flight behind a parked write
can never take the entries that it waits for.

Ordering
--------

No write passes an earlier write of its queue, across translated and
untranslated writes, with one exception: a write with ``ro`` 1 that finds its
key leaves on the direct path even when its queue has writes held. Every
held write, relaxed or not, leaves in queue order. A write whose queue has
any write held is held as well, even on a hit. A held write that found its
key takes an entry loaded with that translation, in the returned state, or
joins a loaded entry of the same key whose release has not started.

A held write leaves through a release. A release may start for any entry
whose first write has its translation (or has been invalidated) and is the
oldest held write of its queue. While a release will own the output,
ingress is held off, so no accepted direct write waits behind it. When all
of a queue's held writes have their translations, the slice drains them
before it accepts another write, so the queue returns to the direct path
at one beat per cycle.

The write buffer holds 256 chunks of 64 bytes. Every miss-table entry, free
or in use, keeps one chunk reserved as the first chunk of its next write, so
256 minus ``MISS_ENTRIES`` chunks hold writes. A held write takes one chunk
for each 64 bytes and reserves one more as the first chunk of its entry's
next write. Ingress stalls while fewer than five chunks are free after the
reservations of the writes already accepted.

Invalidation
------------

``inv_valid`` starts an invalidation of every page in the range that
``inv_addr`` and ``inv_s`` encode as for completions. The range is the 4 KB
page ``inv_addr`` when ``inv_s`` is 0. When ``inv_s`` is 1, it is the
``2^(k+13)`` bytes from ``inv_addr`` with the bits below position k + 1
cleared, where k is the position of the lowest 0 bit in ``inv_addr``, or the
whole address space when ``inv_addr`` has no 0 bit. It matches cache ways and
miss-table entries whose key is in the range and whose ``pasid_valid`` and
``pasid`` equal the invalidation's (the PASID is compared only when
``pasid_valid`` is 1); ``priv`` is not compared. Matching cache ways are cleared,
sweeping every set that the range covers. A matching entry whose request is
outstanding is marked discarded: its completion will be dropped, and its
writes leave untranslated. An entry whose request has not yet been
transferred on ``atsreq_*`` still sends it, because ``atsreq_valid`` is never
withdrawn, and is discarded in the same way. A matching returned entry is cleared in the same
way. A matching fill that is waiting to be written is cancelled.

A completion and an invalidation that matches its key may arrive in the
same cycle. The invalidation then takes effect after the completion: the
translation is never cached, and the entry's writes leave untranslated.

``inv_done`` pulses once per ``inv_valid``, after every write held under a
matching entry, and every write that found a matching translation and is
still in the slice, has been transferred on ``out_*``. A discarded entry is
freed when its completion has arrived and its list is empty, in either order.

Output backpressure
-------------------

``out_ready`` may fall at any cycle. The slice then holds its output and,
when its output queue cannot take the beats in flight, lowers ``in_ready``.
No beat is lost or repeated.

Event counters
--------------

Each accepted write pulses exactly one of ``evt_hit`` (found its key and left
on the direct path), ``evt_miss`` (did not find its key) or ``evt_held`` (found
its key but was held for ordering). While ``cfg_ats_enable`` is 0, every write
counts as finding its key (``evt_hit``, or ``evt_held`` behind held writes of
its queue). The pulse comes within 8 cycles of acceptance.

Top behaviour
=============

TX merge
--------

The top gathers each slice's beats into chunks of up to 64 bytes (four beats,
or fewer at the end of a write), and sends one complete chunk per cycle on
``tx_*``, choosing among slices round-robin. A chunk carries its write's
header, ``tx_src``, ``tx_bytes`` (``min(64, len - 64 c)`` for chunk c),
``tx_sop`` on chunk 0 and ``tx_eop`` on the last chunk. Bytes of ``tx_data``
beyond ``tx_bytes`` are undefined. Chunks of different slices may interleave,
so the transaction layer must rebuild up to six writes at once; chunks of one
slice are never reordered and never interleave with another write of the
same slice. With every slice sending 256-byte hits and ``tx_ready`` held at 1,
``tx_valid`` is 1 in every cycle (64 bytes per cycle). ``tx_ready`` reaches
no slice combinationally.

ATS arbiter
-----------

Requests from the six slices are sent one at a time on ``ats_req_*``,
round-robin, with ``ats_req_tag`` equal to the slice and entry. The tag's
outstanding bit is set when the request is transferred and cleared when a
completion with that tag arrives. The slices and the arbiter take
``CTRL.ats_enable`` at the second ``clk`` edge after it changes, so a request
taken until then is still sent; the last can first show on
``ats_req_valid`` one ``clk`` cycle after the write's response is
transferred. While their copy is 0 only the request already on
``ats_req_valid`` when it fell is sent; requests that the slices offer after it are taken
and dropped, and their entries release their writes untranslated, so no tag
of theirs is outstanding. A completion that arrives at the edge that
transfers a request with its tag may be taken as that request's answer. A
completion is routed to its slice by ``ats_cpl_tag``. A completion whose tag
is not outstanding is dropped.

Invalidations
-------------

Up to eight invalidations are queued (the advertised Invalidate Queue
Depth), so ``ats_inv_ready`` is 1 while fewer than eight are queued. They are
processed one at a time, in order. Each is sent to all six slices; once all
six ``inv_done`` pulses are back and every chunk that the slices sent before
their ``inv_done`` has been transferred on ``tx_*``, the top sends
``ats_invcpl_*`` with the ITag and requester ID, and removes the entry. A
completion is never held behind an invalidation.

Event counters
--------------

Each slice's three event pulses are counted on ``clk`` in 32-bit wrapping
counters, read through AXI4-Lite.

AXI4-Lite registers
===================

One transfer at a time. A write takes effect when both its address and data
have been accepted, in either order, and ``bresp`` is OKAY. ``wstrb``, the
``prot`` inputs and address bits 1:0 are ignored. Reads of unlisted addresses
return 0 with OKAY, and writes to them are ignored. Read data is taken on
``axil_aclk`` from the ``clk`` registers directly, which is timed as a
synchronous crossing.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x5754_5001
   * - 0x004
     - CTRL
     - RW
     - bit 0 ``ats_enable`` (reset 1)
   * - 0x008
     - COUNT_CLEAR
     - WO
     - writing bit 0 as 1 clears every event counter once
   * - 0x010
     - MBIST_CTRL
     - RW
     - bits 5:0 slice mask; writing bit 31 as 1 starts MBIST in the masked
       slices (reads 0)
   * - 0x014
     - MBIST_STATUS
     - RO, W1C
     - bits 5:0 busy, 13:8 done, 21:16 fail, bit 24 ``start_ignored`` (sticky,
       write 1 to clear). ``start_ignored`` is held on ``axil_aclk``, so
       ``axil_aresetn`` clears it. Busy, done and fail are the slices' and keep
       their values.
   * - 0x020 + 4 s
     - MBIST_RESULT s (s = 0 to 5)
     - RO
     - bits 7:0 first failing address, 10:8 failing SRAM, bit 16 fail,
       bit 17 done
   * - 0x100 + 16 s + 4 e
     - COUNT s e (e = 0 hit, 1 miss, 2 held)
     - RO
     - event counter

An AXI4-Lite start that names a slice whose MBIST is busy is ignored for
every slice it names, and sets ``start_ignored``. The top reads each slice's
``mbist_busy`` through a register, so a start that reaches the core clock in
the first cycle after the slice's ``mbist_done`` rises is still ignored.

JTAG TAP
========

IEEE 1149.1 state machine, 4-bit instruction register, captured value
``0101``. Test-Logic-Reset selects IDCODE. Data registers shift LSB first.
Capture and shift act on the rising edge of ``tck``. The instruction and the
data registers' parallel outputs (``test_mode``, the MBIST mask, selection
and start) are updated on the falling edge of ``tck`` in Update-IR and
Update-DR, and reset on the falling edge in Test-Logic-Reset, so an update
takes effect even if ``tck`` stops low after that edge.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Register
   * - IDCODE
     - ``0001``
     - 32 bits, 0x1057_4001
   * - MBIST
     - ``1000``
     - 25 bits, below
   * - SCAN_MODE
     - ``1001``
     - 1 bit: ``test_mode``
   * - BYPASS
     - ``1111`` and every other code
     - 1 bit, captures 0

MBIST register. Capture-DR loads bit 0 as 0, bits 6:1 done, 12:7 fail, bit 13
any slice busy, bits 16:14 failing SRAM and 24:17 first failing address of
the selected slice. Update-DR takes bits 6:1 as the slice mask and 9:7 as the
selected slice for the next capture. If bit 0 is 1 and no masked slice is
busy, the masked slices start. Shifting back a captured value never starts a
run, because its bit 0 is 0.

SCAN_MODE register. Capture-DR loads ``test_mode``, Update-DR sets it.
``test_mode`` reaches the slices through a dont-touch buffer.

MBIST
=====

A start in a slice first lowers ``in_ready`` and waits until the slice is
idle: nothing in the pipeline, no write held and no request outstanding. It
then runs March C- on all seven SRAMs with solid backgrounds, and clears the
cache and miss table afterwards. ``mbist_busy`` rises at the ``clk`` edge
after the one that takes ``mbist_start`` and stays 1 until ``mbist_done``
rises. The first failing SRAM is numbered 0 to 3 for the data banks, 4 for
the header store, 5 for the tag SRAM and 6 for the translation SRAM; when
several fail in one cycle, the lowest number is reported, with its address.
Invalidations are completed during a run, and completions cannot arrive,
since none is outstanding.

A start that reaches the core clock from AXI4-Lite and one from the TAP in
the same cycle start the union of their masks.

Scan and test
=============

Eight chains per level. Top chain k runs from ``scan_in[k]`` through chain k
of slices 0, 1, 2, 5, 4, 3, then the top's segment k, to ``scan_out[k]``. In
``test_mode`` the SRAM read data is blocked to 0. ``scan_en`` enables every
clock gate.
