=====================================================
Release run of 1.1: make signoff and make handoff
=====================================================

What ran
========

- A fresh clone of the repository at commit ``9b6b26e``, in
  ``/var/cache/wtp-rel11``, with ``build/`` a link to an empty folder
  ``/var/cache/wtp-rel11-build``. The clone has no locked limits beside
  it, so sign-off's lock check compared nothing (N/A). Its flows are those
  of ``0108530``; ``9b6b26e`` renames the project's own rows of
  ``signoff/pending``, which no flow reads.
- ``make -k signoff SIGNOFF_OPTIONS=--record`` with the Makefile's
  defaults (slice flow on 8 threads, top flow on 4, sign-off with ``-j 8``).
  A first start at 11:38 with ``--record --release`` together built the
  slice and stopped at its sign-off: the command refuses to record in a
  release run (``SIGNOFF ERROR: CI and releases compare figures with the
  record; write it in a run of its own``). It was stopped and started
  again at 11:43:35 with ``--record`` alone; the slice's stages were
  already built and make did not redo them.
- The run signed off the slice (ending 12:02), ran the slice's project
  checks, built the top to GDS (12:14), signed it off (9,404 s) and ran
  the top's project checks. Both sign-off verdicts are ``SIGNOFF PASS``;
  make ended with errors, since flat timing fails (below).
- The layouts are those of the runs that decided them: the slice's final
  DEF is byte for byte that of run s23, and the top's that of runs t75
  and t77 (``runs/t73_slew_and_reference.rst``).
- ``make -k handoff HANDOFF_RUN="release run of 9b6b26e"`` in the same
  clone, started once the top's GDS was written (12:16), took about 3
  minutes and printed ``handoff: PASS``.
- ``signoff run signoff/wtp_slice.toml --release`` in the same clone, once
  the slice's figures were recorded.
- ``make scan-shift-top-timed`` in the same clone, once for each corner
  (``SCAN_SHIFT_TIMED_CORNERS=SS:max`` and ``FF:min``), each with a
  ``CHECKS_BUILD`` of its own, beside the top's sign-off.
- The top's clock-slew, layout-report and IR-split targets ran once more
  in the same clone with a ``CHECKS_BUILD`` of their own while the flat
  timing sessions of the main run were still going; the main run's own
  sessions of the same targets gave the same figures. Make ended at
  15:27:54 with ``Target 'signoff' not remade because of errors``, flat
  timing being the one failing target.
- About 13:40 the disk filled with trial builds beside the run; they were
  deleted. The sign-off's DRC had written its last window at 13:09, no
  log of the run reports a write error, and every check reached a verdict.

Sign-off
========

Both levels: ``SIGNOFF PASS``. The verdict lines, notes and figures are in
``runs/release_1.1_signoff.txt``; the recorded figures in
``runs/signoff.csv``.

- ``wtp_slice``: 27 checks passed: setup +21.5 ps (``in_valid`` to the
  ingress header clock gate) and hold +10.3 ps at worst over every mode
  and corner, IR 0.60% on VDD and 0.65% on VSS, 61.1 mW, 16 bytes per
  cycle of hits, 29 of 30 and 15 of 20 mutants, DRC on 60 of 300 windows,
  LVS, equivalence with its synthesized netlist and with the RTL.
- ``wtp_top``: 28 checks passed: setup +15.8 ps (SS, ``beat_ready`` of
  the merge to ``u_slice2/out_ready``) and hold +5.1 ps (FF) at worst over
  every mode and corner; electrical, corners, parasitics, clocks (44
  items), exceptions, constrained, sdc; routing, DRC on 519 of 2,592
  windows, LVS, equivalence, RTL, structure, crossings, bench (TX 64 bytes
  per cycle), coverage (99.6% of lines, 97.2% of branches), mutants (29 of
  30, 20 of 20), gate-level simulation (24 of 24), grid, macros,
  placement; power 384.7 mW with each slice counted at the 61.1 mW of its
  own run; static IR VDD 1.47% at ``max_length3099`` and VSS 1.56% at
  ``_24868_``, both by the north edge; levels (the slice inside is the
  signed-off one) and goals (die areas, TX throughput).
- Against release 1.0: setup +15.1 to +15.8 ps, hold +9.7 to +5.1 ps, IR
  VDD 1.41% to 1.47% and VSS 1.63% to 1.56%, power the same.

Release bars
============

``signoff run --release`` for ``wtp_slice`` on the same clone: ``SIGNOFF
PASS`` with 28 checks, its record check comparing the figures that the
run had just recorded. ``wtp_top`` was not run with ``--release``: the
command records and applies the release bars only in runs of their own,
and a whole sign-off of the top takes about two and a half hours (9,404 s
here), more than was left of the session after the recording run.

Project checks
==============

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Slice clock-pin slew, 3 corners x 4 modes
     - PASS: 6,819 pins, none over 60 ps; worst 59.4 ps at SS, 53.6 ps at
       TT and 52.0 ps at FF, all at ``clkbuf_leaf_60_clk/A``
   * - Slice scan shift, zero delay and with SDF at SS and FF
     - PASS, 24,232 bits compared in each run
   * - Slice MBIST on the final netlist
     - PASS, 3 runs with injected faults read back
   * - Slice layout report
     - PASS, 10 checks: start utilization 53.9%, widest channel 10.8 um,
       SLVT 6.1% (1,911 of 31,489 cells), chains 756 to 757 (0.13%)
   * - Four-state simulation of both final netlists
     - PASS
   * - Top chain report
     - PASS: 8 chains of 5,931 to 5,938 shifts (0.12%), top segments of
       1,395 to 1,396 flops (0.07%)
   * - Top scan shift through every chain, zero delay
     - PASS: 47,505 cycles, 190,088 bits compared
   * - Top scan shift with the final delays, ``make scan-shift-top-timed``
     - PASS at SS (delays at their maximum, 7,387 s) and at FF (at their
       minimum, 7,295 s): 47,505 cycles and 190,088 bits compared in each,
       0 errors, 0 timing-check violations
   * - Top MBIST on the final netlist
     - PASS: started through ``trst_n`` and the TAP, and through
       AXI4-Lite; faults injected in SRAM 5 (tag, address 20) and SRAM 2
       (bank 2, address 201) read back as failing in all six slices
   * - Flat timing across the hierarchy, SS and FF x 4 modes
     - FAIL at SS in ``func``, ``capture`` and ``mbist``: setup -8.1 ps at 14 ends
       (``tx_ready`` into ``u_inv_fanout``'s ``in_merge`` and ``drain_count``
       registers, ``in4_data`` into ``u_slice4``'s ingress registers), hold
       +27.7 ps; ``shift`` setup +315.4 ps; hold +10.6 ps at FF in every
       mode
   * - Top layout report
     - PASS, 12 checks: widest channel 9.936 um, SLVT 14.5% (7,174 of
       49,328 cells), chains as above
   * - Top clock-pin slew, 3 corners x 5 modes
     - PASS: 14,751 pins, none over 60 ps; worst 60.0 ps at SS
       (59.97 ps at ``clkbuf_2_3__f__13352_/A``, read to two decimals in a
       scratch session on the same files), 52.7 ps at TT, 50.5 ps at FF
   * - IR split between the levels
     - PASS, 5 checks: VDD 0.602% + 1.465% = 2.07%, VSS 0.649% + 1.565% =
       2.21%, each within 3.0%, and each level within its share

Hand-off
========

``make handoff`` wrote 30 files under ``build/handoff`` and its manifest
``MANIFEST.tsv`` (copied to ``runs/release_1.1_manifest.tsv``, as
``flow/handoff/manifest.py`` generated it), each named with its level,
kind, corner or mode, SHA-256, the run (``release run of 9b6b26e``), the
commit and the layout it came from. Its commit column reads
``9b6b26e...-dirty``: the clone's ``runs/signoff.csv`` held the figures
that the slice's ``--record`` run had written an hour before; no other
file differed from the commit.

- The kinds of files are those of release 1.0: GDS, LEF abstract, Liberty
  views at three corners (each written in a session of its own), SPEF at
  each corner, the simulation and LVS netlists, an SDC per mode and the
  chain report, for each level.
- The checks of the views passed: each level's abstract against its
  layout (684 slice and 2,339 top signal pins), the slice's abstract
  against the slice cell inside the top, and each level's Liberty view at
  each corner against the level's own timing of its probed ports (slice
  44 arcs, top 64 arcs, within 2 ps).
