================================
r07: first sign-off of the slice
================================

Run r07 signed off the routed slice of the flow at f7c8071 (RTL of 4fa6f34,
31,424 instances) with ``signoff run signoff/wtp_slice.toml -j 8 --out
build/signoff/wtp_slice``, four times on the same layout, in 13 to 18
minutes each. The lines of the last run are in ``r07_slice_signoff.txt``.

Cause
=====

The first run failed four checks besides the bench's mutants:

* ``structure``: the eight ``DLLx1`` lockup latches that end the scan chains
  (``g_chain[k].u_lockup.u_latch``) were not listed as allowed latches.
* ``power`` and ``ir``: the configuration named the workload
  ``test=workload``, which is neither one of the bench's runs nor plusargs,
  since the runs now carry a seed (``test=workload,seed=1``).
* ``record``: ``runs/signoff.csv`` had no row for the slice yet.

Fix
===

The configuration now lists the lockup latches under ``[[allow]]`` with
their reason, names the workload ``test=workload,seed=1``, and the second
run wrote the slice's figures to ``runs/signoff.csv`` (``--record``). The
layout was the same in all four runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
     - Fourth run
   * - Checks passed
     - 23
     - 26
     - 27
   * - Checks failed
     - mutants, structure, power, ir, record
     - mutants
     - none
   * - Setup slack, worst mode and corner
     - +43.7 ps
     - +43.7 ps
     - +43.7 ps
   * - Hold slack, worst mode and corner (FF)
     - +9.9 ps
     - +9.9 ps
     - +9.9 ps
   * - Power at the all-hit workload
     - not run
     - 61.2 mW, 51.9 mW of it in the SRAMs
     - the same
   * - Static IR drop
     - not run
     - 0.80% (5.6 mV), limit 1.0%
     - the same

The second run's verdict was ``SIGNOFF FAIL``, on ``mutants`` alone: the
slice bench caught 23 of 30 mutants over all modules (85% needed) and 11 of
20 in control logic (70% needed). That is a fault of the bench, not of the
layout, and it went into ``signoff/pending``. The third run, on the checkout
of 3d6cc69, found that the bench now catches 27 of 30 and 15 of 20, so that
nothing failed under the pending row any more, and that the bench's new
figure ``bench_r10_held_bytes_per_cycle`` was not yet in
``runs/signoff.csv``. Commit bf388ea dropped the row, and the fourth run, on
the checkout of bf388ea with ``--record``, gave::

    PASS  mutants      2 of 2 items passed, 857 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS wtp_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The run was made in an exported checkout, where the locked limits were not
beside it, so ``lock`` shows not applicable and its line is left out of
``r07_slice_signoff.txt``. In the work tree, where they are, the lock check passes.

Other figures of the last run: clock latency 244.8 ps at SS, clock skew
27.1 ps, port skew 13.3 ps, clock slew 34.8 ps at the typical corner, and no
DRC violation beyond the 25,782 markers in the 11 rules that stock blocks
also break. The flow's own clock slew check (``make -f flow/slice/slice.mk
slice-clock-slew``) read 52.2 ps at worst at SS, 39.2 ps at TT and 35.3 ps
at FF, over 6,813 pins of the clock network in each of the four modes.

What is open
============

The SRAM delays and powers rest on typical-only views, so slack, power and
IR drop near the SRAMs are estimates. The DRC deck ran on 60 of the die's
300 windows. Sign-off does not trace the scan chains (it compared the
netlists with ``scan_en`` at 0 only). ``make scan-shift-slice`` shifts
patterns through the eight chains of the final netlist instead, and was not
part of this run.
