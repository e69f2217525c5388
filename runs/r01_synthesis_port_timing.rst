=====================================
r01: port paths in slice synthesis
=====================================

The first synthesis of the slice RTL (run r01a, 27,966 cells) met the clock
by its own layout estimate to within 24 ps, yet its timing report showed
invalidation inputs 267 ps late:

.. code-block:: text

   Endpoint u_maintenance.mark_mask[34]$_DFFE_PP_/D, slack -267.0328
   Startpoint inv_s, rising edge of clk
     220.0000   220.0000   input delay and latency
   ...         1150.2219   arrival (20 AND gates in a row)

Cause
=====

The size mask of an invalidation (``addr ^ (addr + 1)``) was built as a
ripple of AND gates. The synthesis estimate counts input delays from the
clock source when no latency is given, so every input gained the 145 ps of
the estimated clock tree and the chain looked fast enough. Sign-off counts
port budgets from the mean clock arrival at the registers, so inputs gain
nothing from the tree.

Fix
===

The synthesis script now sets a zero clock latency, which ends the tree
estimate, so port paths are built against the budget as sign-off reads it.
It also leaves the unstitched scan ends untimed, since each ``scan_in`` drives
its lockup latch and ``scan_out`` directly until layout stitches the chain.

The estimate also listed ``test_mode`` paths into the cache valid bits, 39 ps
late. ``test_mode`` is held by case analysis in every sign-off mode, so the
layout mode of the SDC now holds it at 0 as well, and repair buffers its net
with the case ports.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - r01a
     - r01b
   * - Worst slack, ideal clocks (ps)
     - -267.0
     - -95.6
   * - Worst path
     - ``inv_s`` to ``mark_mask``
     - ``u_chunk_pool`` group to ``free_bits``
   * - Layout estimate (ps)
     - -24
     - -43
   * - Cells
     - 27,966
     - 28,069

Both runs read the slice RTL of the working copy before it was committed, so
they can't be repeated from a commit. Run r02 repeats the flow on the
committed RTL.
