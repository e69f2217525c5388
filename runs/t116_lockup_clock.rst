==================================================================
Runs t115 and t116: the top's port skew at the scan lockup latches
==================================================================

Run t114 (``runs/t111_signoff_restored.rst``) passed every slack, slew
and capacitance item of the top's sign-off, but its ``clocks`` check
missed port skew: the eight lockup latches behind the ``scan_in`` ports,
``g_chain[0]`` to ``g_chain[7].u_lockup.u_latch``, were clocked up to
69.9 ps after the mean clock arrival at the registers at SS, where
sign-off allows 5% of the period, 47.05 ps. (The pending row of that run
named them as driving ``scan_out``; they stand between ``scan_in[k]`` and
``u_slice0``'s chain input.) All runs use 4 threads for the top; the slice
is s34 throughout.

Cause
=====

Traced on t114's final database at SS (a session that reads the final
SPEF and the constraints, as sign-off does):

- A lockup latch (``DLLx``) opens on the falling edge of ``clk``, and the
  tree's buffers pass that edge about 45 ps later than the rising edge at
  SS. On a leaf among flip-flops a latch is therefore clocked that much
  after them: ``g_chain[1..7]`` on the south tap ``clk_tap4`` read 502.9 ps
  (fall edge, midway between early and late) where the mean is 441.0 ps.
- ``g_chain[0]`` on the west tap ``clk_tap5`` read 510.9 ps: the tap's
  delay buffer ``clkbuf_tap_delay18622``, added by the balance at the
  clock tree stage, was legalized 86 um west of the tap, and the wire
  from the column node to it and back to the tap (161 um against 11 um
  direct) delayed the tap's 92 registers by about 50 ps.

Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - t115
     - the balance's tap delay buffers put on a free site beside their
       tap and held there, at the clock tree stage (trial)
     - ``clk_tap5`` 551.0 -> 492.6 ps on the global routes, but the
       routed repair then added 1,305 cells (t114: 1,025) and left 32
       route violations in the channel west of the trunk (x 280 to 310 um,
       y 150 to 170 um) after its calls; ``g_chain[0]`` 479.4 ps and
       ``g_chain[1..7]`` 500.3 ps at SS on the final database. Not kept.
   * - t116
     - t114's routed database with a new stage after the routed repair,
       ``flow/top/lockup_clock.tcl`` (``8c5eb81``)
     - ``g_chain[0]`` to ``clknet_2_0_0_clknet_clk_tap5``, the tap's
       second level; ``g_chain[1..7]`` to ``clknet_0_clknet_clk_tap4``,
       the tap's root net; route left 0 violations; final report +7.7 ps
       setup and +10.6 ps hold

The stage moves each latch on a port path whose active edge arrives more
than ``TOP_LOCKUP_TOLERANCE`` (20 ps) from sign-off's mean clock arrival
to the first net up its own branch whose driver passes that edge within
the tolerance, or else the nearest; the trunk's nets are left out, since a
load there delays every register behind the tap (a first version put
``g_chain[1..7]`` on ``clknet_clk_tap4``, and the seven moves delayed the
tap's leaf from 502.9 to 519.4 ps). On t116's final database the latches read 452.1 ps
(``g_chain[0]``) and 462.7 ps (``g_chain[1..7]``) at SS, fall edge
midway, against the mean of 441.0 ps.

A clean clone of ``2877e69`` with an empty build folder rebuilt t116:
both final DEFs are the same bytes as t116's (and the top's routed repair
the same as t114's).

Sign-off and checks
===================

``make -j3 signoff SIGNOFF_OPTIONS=--record`` on a clean clone of
``2877e69`` with an empty build folder, then ``make handoff`` and
``signoff run --release`` on each level in the same clone, and
``make scan-shift-top-timed`` at SS and at FF, each in a check folder of
its own, on t116 in the working tree (the same final DEF).

The two sign-off verdicts and the end of the run (excerpt of its log):

.. code-block:: text

   SIGNOFF PASS wtp_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   PASS  clocks       44 of 44 items passed, 7242 s
   PASS  slack        96 of 96 items passed, 3796 s
   PASS  electrical   25 of 25 items passed, 3795 s
   PASS  routing      6 of 6 items passed, 7412 s
   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       24 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS wtp_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   flat-timing: FAIL (3 of 8 sessions)
   ir-split: PASS (5 checks)
   make signoff: failed in [signoff-top project-checks-top-layout]

``lock`` has no locked files to compare with in a clone outside the
project's folder; ``signoff lock`` in the working tree gives ``LOCK PASS``.
``record`` writes the figures with ``--record`` and compares them only
without it; the slice's figures came out as s34's, byte for byte in
``runs/signoff.csv``. ``make signoff`` fails because flat timing does (the
listed miss below); every other step passed.

The top's port skew items (clocks check):

.. code-block:: text

   port_skew/func/SS/clk 0.024799 ns (at most 0.04705), u_counters.clear_strobe_q$_DFF_P_/CLK at 0.466, mean 0.4412; 0 of 1020 port registers over
   port_skew/func/TT/clk 0.031872 ns (at most 0.04705), u_counters.clear_strobe_q$_DFF_P_/CLK at 0.3795, mean 0.3477; 0 of 1020 port registers over
   port_skew/func/FF/clk 0.035992 ns (at most 0.04705), u_counters.clear_strobe_q$_DFF_P_/CLK at 0.3341, mean 0.2981; 0 of 1020 port registers over

.. list-table::
   :header-rows: 1

   * - Check
     - Run
     - Result
   * - ``wtp_slice`` sign-off, ``--record``
     - s34, clean clone
     - ``SIGNOFF PASS``, 27 checks; setup +38.9 ps, hold +12.5 ps, IR
       0.82%, 61.4 mW, coverage 99.7/99.6%, mutants 29/30 and 15/20
   * - ``wtp_slice`` sign-off, ``--release``
     - s34, clean clone
     - ``SIGNOFF PASS``, 28 checks (``record`` 21 of 21 figures within 2%)
   * - ``wtp_top`` sign-off, ``--release``
     - t116, clean clone
     - ``SIGNOFF PASS``, 29 checks, 7,253 s (``record`` 26 of 26 figures
       within 2%)
   * - ``wtp_top`` sign-off, ``--record``
     - t116, clean clone
     - ``SIGNOFF PASS``, 28 checks, 7,412 s; setup +7.2 ps at SS
       (``in5_valid`` to ``u_slice5``), hold +11.0 ps at FF (``in0_data[126]``
       to ``u_slice0``); port skew 24.8 / 31.9 / 36.0 ps at SS / TT / FF;
       clock-pin slew 43.4 ps at TT; data-pin slew 285.1 ps at SS; IR VDD
       1.82%, VSS 1.76%; 390.5 mW; coverage 99.8/98.1%; mutants 28/30 and
       20/20; DRC 0, LVS, routing pass
   * - ``make top-clock-slew``
     - t116
     - PASS: 54.1 ps at SS, 51.1 ps at TT and FF, in every mode
   * - ``make flat-timing``
     - t116
     - setup -6.7 ps at SS at 12 ends in ``func``, ``capture`` and
       ``mbist`` (``in5_valid`` into ``u_slice5``, then ``in3_data[118]``,
       ``in5_pasid[2]``, ``in3_valid``); shift +488.2 ps; hold +32.7 ps at SS
       and +13.1 ps at FF
   * - four-state, chain report, scan shift, MBIST, layout reports, slice
       project checks
     - s34, t116
     - PASS (chains 5,932 to 5,938 shifts, spread 0.10%)
   * - ``make ir-split``
     - s34, t116
     - PASS: VDD 0.677% + 1.816% = 2.493%, VSS 0.817% + 1.764% = 2.582%
   * - ``make handoff``
     - clean clone
     - PASS, 30 files (``runs/release_1.2_manifest.tsv``)
   * - ``make scan-shift-top-timed`` at SS
     - t116
     - PASS in 5,644 s, 190,084 bits, 0 errors; 2 timing-check rows
   * - ``make scan-shift-top-timed`` at FF
     - t116
     - PASS in 5,670 s, 190,084 bits, 0 errors; 2 timing-check rows
   * - ``make hold-classes``
     - t116
     - PASS: 9,094 hold buffers traced, 9,094 in the cell growth count;
       2,866 on the lower row's ingress, 2,307 on chain hops between
       separate leaves, 1,577 on ``tx_*`` outputs, 1,286 on logic into top
       registers

Flat timing: the failing paths are t114's, with the same data arrival;
the flat run counts the ports from the register nearest the mean clock
arrival of all registers, which now arrives at 489.5 ps against 487.9 ps
on t114, so each slack reads 1.6 ps less. It stays listed in
``signoff/pending`` (row ``flat-timing``), within release 1.1's -8.1 ps.

Timing-check rows of the timed scan shifts
==========================================

The simulator now writes every timing-check violation to a file. Each run
has two, all on TAP registers (``DFFASRHQNx1``, falling-edge ``tck``), all
in the first 0.33 ns of the run, before the bench's first ``tck`` edge and
while the bench holds ``trst_n`` low. They were read from the files, not
traced further; at that time the TAP is held in reset, and the bench then
finds ``SCAN_MODE`` at 0 after ``trst_n`` and at 1 after setting it, and
every bit of every chain right.

.. code-block:: text

   SS: t     instance                          check   t_ref  t_event  limit  short_by
       322   u_tap.instruction[2]$_DFFE_NN0P_  $hold   314    322      17     9
       323   u_tap.instruction[1]$_DFFE_NN0P_  $hold   314    323      17     8
   FF: 192   u_tap.tdo$_DFF_NN0_               $setup  199    192      11     4
       202   u_tap.mbist_mask[3]$_DFFE_NN0P_   $hold   199    202      10     7

Before and after
================

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1 (s23, t75)
     - Release 1.2 first layouts (s32, t109)
     - t114
     - t116 (released)
   * - ``wtp_top`` sign-off
     - ``SIGNOFF PASS``
     - ``SIGNOFF FAIL``: slack, electrical, clocks, crossings
     - ``SIGNOFF FAIL``: slack and electrical on stale pending rows,
       clocks open on port skew
     - ``SIGNOFF PASS``, 28 checks
   * - Top setup at SS
     - +15.8 ps
     - -15.8 ps, ``in3_sop`` to ``u_slice3``, 5 ends
     - +7.1 ps
     - +7.2 ps, ``in5_valid`` to ``u_slice5``
   * - Top hold at FF
     - +5.1 ps
     - +5.5 ps
     - +10.5 ps
     - +11.0 ps
   * - Top port skew at SS (47.05 ps)
     - pass
     - pass
     - 69.9 ps, 8 lockup latches over
     - 24.8 ps, none over
   * - Top data-pin slew (320 ps)
     - pass
     - 14 pins over at SS, worst 413 ps
     - none over
     - none over, worst 285.1 ps at SS
   * - Top clock-pin slew in sign-off (60 ps at TT)
     - pass
     - 7 pins over, worst 66.1 ps
     - 43.4 ps
     - 43.4 ps
   * - Top clock-pin slew, project check, SS
     - 59.97 ps
     - 74.2 ps at 18 pins
     - 54.1 ps
     - 54.1 ps (51.1 ps at TT and FF), in every mode
   * - Flat timing at SS
     - -8.1 ps at 14 ends (listed)
     - -27.2 ps at 27 ends
     - -5.0 ps at 8 ends
     - -6.7 ps at 12 ends (listed; the same paths, counted from a
       reference 1.6 ps later)
   * - Slice scan shift
     - pass, also timed at SS and FF
     - capture check failed on chain 0; timed not run
     - pass with 16 captures, timed at SS and FF
     - the same layout (s34), rebuilt byte for byte
   * - Top scan shift with the final delays
     - pass at SS and FF
     - not run
     - SS pass, FF not run
     - PASS at SS (5,644 s) and FF (5,670 s), 190,084 bits each, 0 errors
   * - ``make handoff``
     - pass, manifest written
     - one arc 3.37 ps off, no manifest
     - pass, 30 files
     - pass, 30 files
   * - ``make signoff`` from a clean checkout
     - ran (``make -k signoff``)
     - not run
     - not run as one command
     - ran: both levels ``SIGNOFF PASS``; fails on flat timing alone

What failed or was not checked
==============================

- Flat timing misses setup by 6.7 ps at SS (listed), so ``make signoff``
  fails and the design is not signed off.
- The four timing-check rows of the timed scan shifts were read from the
  simulator's files, not traced.
- t115's placement of the tap delay buffers is not kept: the west tap's
  registers stay about 50 ps late through the detour on t116, which the
  timing and slew checks pass.
- ``.ci/run`` on a clean clone: 11 of 11 steps passed on a clean clone of ``2877e69`` with an empty home
  folder (940 s of steps); the later commits change documents and records.
