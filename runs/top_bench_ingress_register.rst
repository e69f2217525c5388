=======================================
Top bench and the ingress registers
=======================================

The top's ingress registers (run t11) changed when a write reaches its
slice. This record gives what the top bench and its reference model needed
for them, the runs on the RTL with the registers, and what was kept once
the registers were taken out again at ``173342c``. Only the reset check
below is in the bench. The model's window was never committed, because the
RTL and the interface document no longer have the registers.

The model's window
==================

The section "Top behaviour / Ingress registers" of IKARIA-WTP interfaces,
as it stood at ``8f84026``, let a sop beat reach its slice in any cycle from
the one after its acceptance to the one in which the port accepts the
second beat after it. An invalidation or a completion that reached the
slice first counts as coming before the write. With the bench unchanged,
three runs failed on ``8f84026``.

.. list-table::
   :header-rows: 1

   * - Run
     - First error
   * - ``test=ats,seed=3``
     - slice 0 requested a page which it holds
   * - ``test=invalidation,seed=4``
     - an invalidation completed while a hit, accepted before it and still
       in the register, had not left
   * - ``test=backpressure,seed=5``
     - a relaxed-ordering write passed an earlier write without a cached
       translation

The model gave each write a window, opened one cycle after its acceptance
and closed by the second beat that its port accepted after the sop beat.
The window also closed at the write's first chunk on ``tx_*``. Each check
whose result depends on the order of a write against a completion, an
invalidation, a change of ``CTRL.ats_enable`` or a cache delivery took
either order inside the window and kept its old strictness outside it. An
invalidation had to wait only for writes whose window had closed by the
cycle in which it was accepted. A relaxed-ordering write could pass on a
translation delivered up to the end of its window. The bench also checked
that ``inN_ready`` falls only after the port has accepted a beat, and that
the ports open in the fourth cycle after a reset's release.

The ATS run was not a window case. Write 112 reached slice 0 eleven cycles
before its page's completion and parked behind earlier misses. By the
time it reached the head of the park queue, the entry of its page had
returned and took no new writes, so it took an entry of its own and sent
a second request. "Misses and the miss table" allows this, so the model
exempted a request for a cached page while a write of that page that can
have looked up the cache before the completion is still in the slice.
This case exists without the registers too, and the committed model still
reports it as an error.

Runs with the registers
=======================

Each run used ``signoff run signoff/wtp_top.toml -j 4`` with the groups
named below, on the RTL of the commit given. Times are for the whole
command.

.. list-table::
   :header-rows: 1

   * - RTL
     - Groups
     - Result
     - Time
   * - ``8f84026``, bench as committed
     - lock, design, bench
     - 9 of 12 runs pass
     - 79.7 s
   * - ``b2b6122``, with the window
     - lock, design, bench
     - 12 of 12 runs pass
     - 74.4 s
   * - ``49d5c6e``, with the window
     - lock, design, bench
     - 12 of 12 runs pass
     - 83.2 s
   * - ``49d5c6e``, with the window
     - lock, design, bench, mutants
     - 28 of 30 mutants caught, and 20 of 20 in control logic
     - 11 min 22 s

The two survivors were the same as in earlier runs: bit 23 of the
invalidation address register in ``wtp_inv_fanout`` inverted, and the clock
pin of lockup latch 7 in the TX merge stuck at 1. Three deliberate faults
in the register's ready were also tried in a scratch copy of the RTL. A
ready that ignores the reset and a ready gated by ``inN_valid`` failed all
ten runs that were tried, the two MBIST fault runs left out. A ready that also opened while the slice takes a beat from a
full register passed them, since that extra beat cannot be seen at
the ports.

Reset check kept
================

In IKARIA-WTP interfaces, section "Clocks and resets", ``inN_ready`` is 0
while ``rst_n`` or ``por_n`` is asserted. The bench judged it only from the
fourth edge of a reset. The top closes its ports as soon as a reset is
asserted, so the bench now requires 0 and a known value at every edge of a
reset, and for three edges after its release, as before. With
``inN_ready`` taken from the slice without the core reset, in a scratch
copy of the RTL, the ATS and invalidation runs now fail on the ready
itself. Before, only the resets run failed, on a stray chunk afterwards.

.. list-table::
   :header-rows: 1

   * - RTL
     - Groups
     - Result
     - Time
   * - ``173342c``
     - lock, design, bench
     - 12 of 12 runs pass
     - 86.8 s
   * - ``173342c``
     - lock, design, bench, mutants
     - 28 of 30 mutants caught, and 20 of 20 in control logic
     - 10 min 20 s

The survivors are the two named above.
