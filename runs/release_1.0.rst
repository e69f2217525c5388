=====================================================
Release run of 1.0: make signoff and make handoff
=====================================================

What ran
========

- A fresh clone of the repository at commit ``921c6ba``, in
  ``/var/cache/wtp-rel``, with ``build/`` a link to an empty folder
  ``/var/cache/wtp-rel-build``. The clone has no locked limits beside it,
  so sign-off's lock check compared nothing (N/A).
- ``make -k signoff SIGNOFF_OPTIONS=--record`` with the Makefile's
  defaults (slice flow on 8 threads, top flow on 4, sign-off with ``-j 8``),
  started at 06:18:36. It built the slice from RTL to GDS and its views,
  signed it off (06:34), ran the slice's project checks, built the top to
  GDS (06:50), signed it off and ran the top's project checks. It ended at 10:00 (221 min) with both sign-off verdicts PASS; make ended
  with "Target 'signoff' not remade because of errors", since three of the
  project checks below fail.
- ``make -k handoff HANDOFF_RUN="release run of 921c6ba"`` in the same
  clone, started once the top's GDS was written (06:53), took 1 min 44 s
  and printed ``handoff: PASS``.
- The layouts are those of the runs that decided them: the slice's final
  DEF is byte for byte that of run s14, its abstract that of s21, and the
  top's final DEF byte for byte that of run t72
  (``runs/t35_top_closure_by_class.rst``).
- The slice's flow took under a minute and the top's about seven, far
  less than their first runs took on the same inputs; the sign-off
  command's checks took most of the run.

Sign-off
========

Both levels: ``SIGNOFF PASS``. The verdict lines, notes and figures are
in ``runs/release_1.0_signoff.txt``; the recorded figures in
``runs/signoff.csv``.

- ``wtp_slice``: 27 checks passed (the slice's sign-off took 15 minutes,
  06:19 to 06:34): setup +20.6 ps and hold +10.9 ps at worst over every
  mode and corner, IR 0.65%, 61.1 mW, 16 bytes per cycle of hits, 29 of 30
  and 15 of 20 mutants, DRC on 60 of 300 windows, LVS, equivalence with
  its synthesized netlist and with the RTL.
- ``wtp_top``: 28 checks passed (9,161 s, ending at 09:23): setup
  +15.1 ps (SS) and hold +9.7 ps (FF) at worst over every mode and corner;
  electrical, corners, parasitics, clocks (44 items), exceptions,
  constrained, sdc; routing, DRC on 519 of 2,592 windows, LVS,
  equivalence, RTL, structure, crossings, bench (TX 64 bytes per cycle),
  coverage (99.6% of lines, 97.2% of branches), mutants (29 of 30, 20 of
  20), gate-level simulation (24 of 24), grid, macros, placement; power
  384.7 mW with each slice counted at the 61.1 mW of its own run; static
  IR VDD 1.41% at ``clkbuf_0__13303_`` and VSS 1.63% at
  ``clkbuf_leaf_11__13303_``, both by the north edge; levels (the slice
  inside is the signed-off one) and goals (die areas).
- Against run t53's whole sign-off (the layout before the abstract and
  grid fixes): DRC went from 31 markers to none, and setup from +15.3 ps
  to +15.1 ps, hold from +10.8 ps to +9.7 ps.

Project checks
==============

The project's checks that ``make signoff`` runs after each level's
sign-off:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Slice clock-pin slew, 3 corners x 4 modes
     - FAIL at SS: 6,819 pins, 5 over 60 ps, worst 62.9 ps at
       ``clkbuf_leaf_60_clk/A``; 55.2 ps at TT and 52.8 ps at FF
   * - Slice scan shift, zero delay and with SDF at SS and FF
     - PASS, 24,232 bits compared in each run
   * - Slice MBIST on the final netlist
     - PASS: clean run in 2,570 cycles; SRAM 2 address 93 and SRAM 5
       address 37 read back from injected faults
   * - Slice layout report
     - PASS, 10 checks: start utilization 53.9%, widest channel 10.8 um
   * - Four-state simulation of both final netlists
     - PASS
   * - Top chain report
     - PASS: 8 chains of 5,931 to 5,938 shifts (0.12%), top segments of
       1,395 to 1,396 flops (0.07%)
   * - Top scan shift through every chain, zero delay
     - PASS: 47,505 cycles, 190,088 bits compared
   * - Top MBIST on the final netlist
     - PASS: started through ``trst_n`` and the TAP, and through
       AXI4-Lite; faults injected in SRAM 5 (tag, address 20) and SRAM 2
       (bank 2, address 201) of every slice read back as failing in all six
   * - Flat timing across the hierarchy, SS and FF x 4 modes
     - FAIL at SS in ``func``, ``capture`` and ``mbist``: setup -0.1 ps at
       1 end (``tx_ready`` into ``u_inv_fanout.drain_count[11]``), hold
       +25.4 ps; ``shift`` setup +307.7 ps; hold +12.9 ps at FF in every
       mode
   * - Top layout report
     - PASS, 12 checks: widest channel 9.936 um, SLVT 14.0% (6,584 of
       46,933 cells), chains as above
   * - Top clock-pin slew, 3 corners x 5 modes
     - FAIL at every corner: 14,507 pins; at SS 3 over 60 ps (70.7 ps at
       ``clkbuf_7_1_0_clk/A``, 64.1 ps at ``clkbuf_2_3__f__13337_/A``,
       62.9 ps at ``clkbuf_2_0__f__13380_/A``); at TT and FF that first pin
       alone, 66.5 and 64.9 ps
   * - IR split between the levels
     - PASS, 5 checks: VDD 0.602% + 1.412% = 2.014%, VSS 0.649% + 1.627% =
       2.276%, each within 3.0%, and each level within its share

The same top checks, run once more on the same clone with a build folder
of their own for the checks (``CHECKS_BUILD``) while the top's sign-off
was still running, gave the same figures.

Scan shift of the top with delays
---------------------------------

``make scan-shift-top-timed`` was written after the release run. Its
commands (``checks/final_sdf.tcl`` with the top's and each slice's
extracted wires read flat, and the simulator on the zero-delay run's file
list with ``-sdf max`` or ``min`` at the bench's ``u_dut`` and timing
checks that set X) were run by hand on the release run's netlists:

- SS, delays at their maximum: PASS, 47,505 cycles, 190,088 bits compared,
  0 errors; all 235,875 cells of the SDF matched, 0 timing-check
  violations. The simulation took about two hours.
- FF, delays at their minimum: PASS, 47,505 cycles, 190,088 bits compared, 0 errors; all 235,875 cells matched, 0 timing-check violations. The simulation took about two hours (08:27 to 10:20).


Release bars
============

``signoff run --release`` on the same clone of ``921c6ba`` (empty pending list): ``wtp_slice`` gave ``SIGNOFF PASS`` with 28 checks, its record check comparing the figures that the release run had recorded. ``wtp_top`` was not run with ``--release``: a whole sign-off of the top takes about two and a half hours (9,161 s in the release run), more than was left of the session.

Hand-off
========

``make handoff`` wrote 30 files under ``build/handoff`` and its manifest
``MANIFEST.tsv`` (copied to ``runs/release_1.0_manifest.tsv``, as
``flow/handoff/manifest.py`` generated it), each named with its level,
kind, corner or mode, SHA-256, the run (``release run of 921c6ba``), the
commit and the layout it came from:

- both levels: GDS; LEF abstract; Liberty views at the slow, typical and
  fast corners, each written in a session of its own from constraints
  without the driving cell; SPEF at each corner; the netlist for
  simulation (no fill, tap or decap cells, no supply pins) and the netlist
  for LVS (every placed cell, with supply pins), each labelled in its
  first line; SDC for ``func``, ``shift``, ``capture`` and ``mbist``; and
  the chain report.
- The checks of the views passed: each level's abstract against its
  layout, and the slice's abstract against the slice cell inside the top;
  each level's Liberty view at each corner against the level's own timing
  of its probed ports (slice 44 arcs, top 64 arcs, within 2 ps).
- The top's chain report: 8 chains of 5,931 to 5,938 shifts (0.12%, limit
  2%), top segments of 1,395 to 1,396 flops (0.07%), 7 lockups a chain
  and 8 on chain 7 (its 80 ``axil_aclk`` flops).
