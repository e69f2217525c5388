=============================================
make -k signoff from a clean checkout, once
=============================================

``make -k signoff`` ran once from a fresh clone of the repository at commit
``1c4005b``, in a folder of its own under ``/var/cache`` whose ``build/``
was empty, with the Makefile's defaults (slice flow on 8 threads, top flow
on 4, sign-off with ``-j 8``). It rebuilt both levels from RTL to GDS, ran
the sign-off command on each and then the project's checks. The run began
at 11:47 and its last sign-off verdict came at 15:21; the top's sign-off
alone took 10,220 s, most of it in IR (6,874 s into the run) and in the
constraint audits.

The layouts it built are those of runs r07 (slice) and t12 (top): the top's
stage logs gave the same figures as t12 (setup -123.4 ps after the route),
and its sign-off the same misses.

Slice
=====

SIGNOFF PASS, 28 checks passed; lock, frozen, antenna, rebuilt, levels and
faults not applicable (the clone has no locked limits beside it, so the lock
compared nothing). The slice's own checks that followed (clock slew at every
corner and mode, scan shift at zero delay and timed at SS and FF, MBIST with
faults, layout report) passed.

Top
===

SIGNOFF FAIL: 19 checks passed; failed routing, ir and record; open (every
failing item under a pending row of that commit) equiv, rtl, drc, lvs,
parasitics, slack and electrical; lock, frozen, antenna, rebuilt and faults
not applicable.

.. code-block:: text

   FAIL  routing      3 of 39 items passed, 10220 s
           fail opens: 1 of 50864 signal nets open: net8770 (_32638_/B1 on M1 at 381.915 331.407 um does not reach _26569_/B1)
           fail rules/Corner_Spacing/M4: 69 in build/signoff/wtp_top/routing/violations.txt: ...
   FAIL  ir           0 of 2 items passed, 6874 s
           fail drop/VDD: 2.9371 % (at most 2), 20.6 mV at u_slice1 (416.664, 81.585)
           fail drop/VSS: 3.7401 % (at most 2), 26.2 mV at u_slice2 (617.112, 81.201)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for wtp_top: run once with --record, and commit it

- routing: the router's checker found the t12 route's violations and its
  one open net; no pending row of ``1c4005b`` named this check, since no
  earlier whole run of the top had reached it.
- ir: see ``runs/ir_top_diagnosis.rst``. This was the first IR figure of
  the top.
- record: the top's figures had never been recorded.
- The open checks failed as ``signoff/pending`` of ``1c4005b`` describes:
  the eight chain-entry lockup latches (equiv, rtl), 21 shorts and one open
  (lvs), 977 markers in 7 rules (drc), the open net's parasitics, 15 pins
  over their slew limit, and setup -131.1 ps with hold -35.1 ps (slack).

The top's own checks
====================

After the top's sign-off, ``make -k`` went on with the top's project
checks, on the same layout:

- PASS: four-state (both levels), ``top-scan-chains``, ``scan-shift-top``
  (190,088 bits), ``mbist-top-netlist``, ``layout-report-top`` (12 checks).
- FAIL: ``flat-timing``, setup -168.6 ps at the slow corner (534 ends) and
  hold -3.5 ps at the fast one (2 ends), as in run t12;
  ``top-clock-slew``, 14 of 15,505 pins over 60 ps at the slow corner,
  worst 73.7 ps, as in run t12; ``ir-split``:

.. code-block:: text

   ir-split: shares slice 1.0%, top 2.0%, per rail at most 3.0%
     FAIL  top drop 3.740%, within its share of 2.0%
     FAIL  VDD: slice 0.769% + top 2.937% = 3.706%, at most 3.0%
     FAIL  VSS: slice 0.798% + top 3.740% = 4.538%, at most 3.0%
   ir-split: FAIL (3 of 5 checks)

``make -k signoff`` ended with status 2 after 261 minutes.

What came after
===============

The layout of run t21 (flow ``dd11825``) has its own whole sign-off; the
README gives its verdict. The flow changes between ``1c4005b`` and
``dd11825`` are recorded in ``runs/t14_top_channels_and_estimates.rst`` and
``runs/t18_top_west_band_and_density.rst``.
