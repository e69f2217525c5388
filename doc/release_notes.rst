=========================
IKARIA-WTP release notes
=========================

Release 1.0
===========

Release 1.0 hands over the slice ``wtp_slice`` and the top ``wtp_top``
(six slices, 42 SRAMs) in ASAP7 at 1.0625 GHz, with the views, netlists,
constraints, chain reports and test results that chip integration and the
test floor need.

Layouts
-------

The released layouts are those that commit ``921c6ba`` builds. Each level
is rebuilt from the committed files by ``make``: the slice is the layout
of run s14 (its final DEF was rebuilt byte for byte), and the top is the
layout of run t72 (likewise).

The release commit is the one whose README and these notes name 1.0.
Between ``921c6ba`` and it, only documents, run records and the recorded
figures changed, with three files that the flows do not read: the pin-map
listing ``flow/handoff/pin_map.py``, the timed scan-shift recipe of
``checks/checks.mk`` with the SDF writer ``checks/final_sdf.tcl`` (now
shared by the slice's target and the top's new one, and run again on the
release netlists), and the project's own rows of ``signoff/pending``,
which sign-off reads without judging by them. ``make`` builds the same
layouts from the release commit.

Sign-off from a clean checkout
------------------------------

``make -k signoff SIGNOFF_OPTIONS=--record`` ran once on a fresh clone of
``921c6ba`` in a folder of its own, whose ``build/`` was an empty folder
under ``/var/cache``; ``make handoff`` ran in the same clone once the top's
GDS was built. The record of the run, with the commands, times and the
verdict of every check, is ``runs/release_1.0.rst``.

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off verdict
     - Project's own checks
   * - ``wtp_slice``
     - ``SIGNOFF PASS``, 27 checks passed; lock, frozen, antenna, rebuilt,
       levels, faults and record not applicable (the clone has no locked
       limits beside it; the run recorded its figures)
     - scan shift at zero delay and timed at SS and FF, MBIST on the final
       netlist and the layout report pass; clock-pin slew fails at SS
       (5 pins, up to 62.9 ps)
   * - ``wtp_top``
     - ``SIGNOFF PASS``, 28 checks passed; lock, frozen, antenna, rebuilt,
       faults and record not applicable
     - four-state simulation, chain report, scan shift at zero delay, MBIST
       on the final netlist, the layout report and the IR split pass;
       clock-pin slew fails at every corner (at SS 3 pins, up to 70.7 ps)
       and flat timing misses setup by 0.1 ps at 1 end at SS

``signoff run --release`` on the same clone of ``921c6ba`` (empty pending list): ``wtp_slice`` gave ``SIGNOFF PASS`` with 28 checks, its record check comparing the figures that the release run had recorded. ``wtp_top`` was not run with ``--release``: a whole sign-off of the top takes about two and a half hours (9,161 s in the release run), more than was left of the session.

Figures
-------

From the release run's sign-off reports and project checks
(``runs/signoff.csv`` holds the recorded figures):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``wtp_slice``
     - ``wtp_top``
   * - Setup slack, worst of every mode and corner
     - +20.6 ps
     - +15.1 ps
   * - Hold slack, worst of every mode and corner
     - +10.9 ps
     - +9.7 ps
   * - Static IR drop (limit 1.0% slice, 2.0% top)
     - 0.65%
     - VDD 1.41%, VSS 1.63%; with the slice's, 2.28% of 3%
   * - Power, all-hit workload
     - 61.1 mW
     - 384.7 mW, the six slices included
   * - Throughput
     - 16 bytes per cycle of hits
     - 64 bytes per cycle on TX
   * - Die
     - 190.512 x 146.880 um
     - 715.500 x 357.750 um
   * - Instances as routed (tap, fill and decap aside)
     - 31,496 with 7 SRAMs
     - 46,933 own; 235,909 in all with 42 SRAMs
   * - SLVT share
     - 6.1%
     - 14.0%
   * - Scan chains
     - 8 of 756 to 757 flops
     - 8 of 5,931 to 5,938 shifts (0.12%)
   * - DRC, LVS, equivalence, coverage, mutants
     - pass
     - pass

Pending rows
------------

``signoff/pending`` of the release run (commit ``921c6ba``) was empty:
no sign-off check failed at either level. The release commit lists the
three misses of the project's own checks as rows of the project's own
(keys ``checks:*``), each with its figure, cause and attempts; sign-off
reads them as the project's and judges nothing by them:

- ``checks:slice-clock-slew``: 5 slice clock pins over 60 ps at SS, worst
  62.9 ps.
- ``checks:top-clock-slew``: 3 top clock pins over 60 ps at SS, worst
  70.7 ps, and one at TT and FF.
- ``checks:flat-timing``: setup -0.1 ps at SS at 1 end across the levels.

What is open
------------

- The three project-check misses above.
- The top's clock trunk (design review C1) is derived but not built.
- The scan shift of the top's final netlist with delays at SS and FF, a
  target added after the release run, passed when its commands were run
  by hand on the release netlists (``runs/release_1.0.rst``); the target
  itself has not yet run through make.
- Captured scan values are not predicted, since there is no ATPG.
- The SRAMs have typical-only timing views and estimated power, so figures
  near them, the power and the IR drops are estimates.
- The integration notes (section Known limits and open items) list the
  limits that chip integration must observe.
