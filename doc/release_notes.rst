=========================
IKARIA-WTP release notes
=========================

Release 1.2
===========

Release 1.2 repairs three faults of the RTL, restores the requirement on
the supply bumps, settles the outcomes that the specification left open,
and lays both levels out again on the flows of main, which clock the top
from a trunk (plan document, sections Slice clock tree and Top clock
trunk). Both levels give ``SIGNOFF PASS`` from one ``make signoff`` on a
clean clone. **The design is not signed off:** the project's flat timing
check across the levels misses setup by 6.7 ps at SS (below), and the
requirements sign the design off only when the project's checks pass too.

Repairs
-------

- **ATS requests with ATS off.** With ``cfg_ats_enable`` at 0 the slice
  loads no request into ``atsreq_*``; a request already shown stays until
  it transfers and is then taken as dropped, and every entry whose request
  is not sent releases its writes untranslated and is freed. A miss that
  was parked behind a full miss table unparks as found. The top's arbiter
  drops every request taken while its copy of ``CTRL.ats_enable``, taken at
  the second ``clk`` edge after the bit changes, is 0, so from then on only
  the request already on ``ats_req_valid`` reaches the host. Tests: ``ats_off_parked`` and
  ``ats_off_queued`` (slice), ``ats_off`` (top).
- **The TAP's update edge.** The instruction register and the data
  registers' parallel outputs (``test_mode``, the MBIST mask, selection and
  start) are updated on the falling edge of ``tck`` in Update-IR and
  Update-DR, and reset on the falling edge in Test-Logic-Reset, so an
  update takes effect with ``tck`` stopped low after it. Test:
  ``tap_update_edge``.
- **The ports' reset edge.** ``rst_n`` clears only the first stage of its
  synchronizers at once; their second stage takes it at the next ``clk``
  edge. ``inN_ready``, ``tx_valid``, ``ats_req_valid`` and
  ``ats_invcpl_valid`` therefore close at the first ``clk`` edge after
  ``rst_n`` falls, and the logic behind them takes the reset one edge
  later, so a transfer at the closing edge counts on both sides; ``por_n``
  closes them at once. Test: ``reset_ports``.
- Each test opens an existing bench run, so that each bench keeps to the
  12 runs that sign-off allows, and fails on the RTL before its repair
  (``runs/t101_repairs.rst``).

Supply bumps
------------

The bumps of both rails stand on one array at a 50 um pitch, the rails by
turns from column to column, so no two bumps are closer than 50 um (they
stood 35.4 um apart on the diagonal before). Each rail has 49 bumps. To
keep the top within its 2.0% share of the static IR drop, four M7 straps
stand over each column of the slices' supply pin middles and a pair of M6
straps runs along the core's north edge. The integration notes, section
Supply bumps, give the map.

Layouts
-------

Both levels were built by ``make -j3 signoff SIGNOFF_OPTIONS=--record`` on
a clean clone of ``2877e69`` with an empty build folder
(``runs/t116_lockup_clock.rst``; the earlier runs of this release in
``runs/t111_signoff_restored.rst`` and ``runs/t101_repairs.rst``).

- The slice (run s34): the repaired RTL with its pins at the positions of
  run s30, which ``flow/slice/pin_positions.tcl`` fixes. It uses no DC
  clock gate, whose enable needs 107 ps of setup at SS, and leaves the top
  300 ps of ``out_ready``.
- The top (run t114): the repaired RTL on s34. Its clock balance at global
  route legalizes only its own new buffers and aims at the latest slice
  branch within a delay step of the slices' median. The tree builder also
  covers the TAP's inverted ``tck``, single hops over 50 um get a buffer
  midway, and each slice column's trunk wire has its own driver. On the
  routed top, slow data and clock pins get their drivers sized up or a
  buffer midway after the setup repair, with a last hold repair behind
  them, and a slice whose inputs miss while its outputs have room may get
  delay buffers ahead of its ``clk`` pin (none did).
- The top (run t116) is t114's layout with one stage more after the
  routed repair: the eight lockup latches behind ``scan_in``, which open on
  the falling edge of ``clk`` and sat 62 to 70 ps after the registers'
  mean at SS on their leaves, hang on upper nets of their taps' trees
  (``flow/top/lockup_clock.tcl``), 11.1 and 21.7 ps after the mean.

Sign-off
--------

``make -j3 signoff SIGNOFF_OPTIONS=--record`` on a clean clone of
``2877e69`` with an empty build folder, then ``make handoff`` and
``signoff run --release`` on each level in the same clone.

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off verdict
     - Project's own checks
   * - ``wtp_slice``
     - ``SIGNOFF PASS``, 27 checks passed, figures recorded (the same as
       run s34's); lock, frozen, antenna, rebuilt, levels, faults and
       record not applicable. With ``--release``: ``SIGNOFF PASS``, 28
       checks
     - clock-pin slew (worst 58.0 ps at SS), scan shift on all 8 chains
       with 16 captures, also with the final delays at SS and FF, MBIST on
       the final netlist, four-state and the layout report pass
   * - ``wtp_top``
     - ``SIGNOFF PASS``, 28 checks passed, figures recorded; lock, frozen,
       antenna, rebuilt, faults and record not applicable. With
       ``--release``: ``SIGNOFF PASS``, 29 checks
     - four-state simulation, chain report, scan shift, MBIST on the final
       netlist, the layout report and clock-pin slew (worst 54.1 ps at SS)
       pass; the scan shift with the final delays passes at SS and FF;
       flat timing misses setup by 6.7 ps at 12 ends at SS (listed, within
       release 1.1's 8.1 ps); the IR split passes; ``make handoff`` passes
       and writes its manifest (``runs/release_1.2_manifest.tsv``)

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``wtp_slice``
     - ``wtp_top``
   * - Setup slack, worst of every mode and corner
     - +38.9 ps
     - +7.2 ps (SS, ``in5_valid`` into ``u_slice5``)
   * - Hold slack, worst of every mode and corner
     - +12.5 ps
     - +11.0 ps (FF)
   * - Port skew of ``clk`` at SS, TT, FF (limit 47.05 ps)
     - pass
     - 24.8, 31.9, 36.0 ps
   * - Static IR drop (limit 1.0% slice, 2.0% top)
     - 0.82%
     - VDD 1.82%, VSS 1.76%; with the slice's, 2.49% (VDD) and 2.58% (VSS) of 3%
   * - Power, all-hit workload
     - 61.4 mW
     - 390.5 mW, the six slices included
   * - Throughput
     - 16 bytes per cycle of hits
     - 64 bytes per cycle on TX
   * - Clock-pin slew at SS, TT, FF (limit 60 ps)
     - 58.0, 48.0, 44.9 ps
     - 54.1, 51.1, 51.1 ps
   * - Instances as routed (tap, fill and decap aside)
     - 30,020 with 7 SRAMs
     - 44,604 own, 9,094 of them hold buffers; 224,724 in all with 42 SRAMs
   * - Coverage and mutants
     - 99.7% of lines, 99.6% of branches; 29 of 30 and 15 of 20 mutants
     - 99.8% of lines, 98.1% of branches; 28 of 30 and 20 of 20 mutants; one survivor (``drop_transfer`` stuck at 1 in ``u_slice3``)

What is open
------------

- Flat timing across the levels: -6.7 ps at SS at 12 ends of the upper
  row's ingress (``signoff/pending``, row ``flat-timing``); the design is
  therefore not signed off.
- The timed scan shifts report two timing-check rows each on TAP
  registers in the first 0.33 ns, with ``trst_n`` low; read, not traced.
- The surviving top mutant needs a test that holds the dropped request's
  completion until ATS is on again.
- The integration notes (section Known limits and open items) list the
  limits that chip integration must observe.

Release 1.1
===========

Release 1.1 hands over the same slice ``wtp_slice`` and top ``wtp_top``
as release 1.0, with the clock-pin slew of both levels within the
constraints' 60 ps at every corner and mode. The RTL, the ports, the pins
and the chain reports are those of release 1.0. **The design is not
signed off:** both levels give ``SIGNOFF PASS``, but the project's flat
timing check across the levels still misses setup, and the requirements
sign the design off only when those checks pass too.

Layouts
-------

The released layouts are those that commit ``0108530`` builds; the release
run used a fresh clone of ``9b6b26e``, whose flows are the same. The slice
is the layout of run s23 and the top that of run t75 (both final DEFs
rebuilt byte for byte by the release run).

- The slice: release 1.0's placement and route (s14), with the one clock
  driver whose leaf pins read up to 62.9 ps at SS put in the SLVT cell of
  the same size, whose layout is the same. Its timing views change with
  it, so the top was placed again.
- The top: a new placement on those views. Its repair stage and final
  report now read the constraints after the extracted wires, as sign-off
  does, so that they time the ports against sign-off's reference register
  (design review C11); the swap of clock drivers to SLVT runs in a stage of
  its own ahead of it, and the repair stage sizes up a leaf clock driver
  whose register still reads over 58 ps (C10).
- Commits after ``9b6b26e`` change documents and records, and add the
  repair stage's give-back of hold buffers switched off, which rebuilt the
  released top byte for byte (run t81).

Sign-off from a clean checkout
------------------------------

``make -k signoff SIGNOFF_OPTIONS=--record`` ran on a fresh clone of
``9b6b26e`` with an empty ``build/``, and ``make handoff`` in the same
clone; the record of the run is ``runs/release_1.1.rst``.

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off verdict
     - Project's own checks
   * - ``wtp_slice``
     - ``SIGNOFF PASS``, 27 checks passed (``--release``: 28); lock,
       frozen, antenna, rebuilt, levels, faults and record not applicable
     - clock-pin slew (worst 59.4 ps at SS), scan shift at zero delay and
       timed at SS and FF, MBIST on the final netlist and the layout report
       pass
   * - ``wtp_top``
     - ``SIGNOFF PASS``, 28 checks passed; lock, frozen, antenna, rebuilt,
       faults and record not applicable; not run with ``--release``
     - clock-pin slew (worst 59.97 ps at SS), four-state simulation, chain
       report, scan shift at zero delay and with the final delays at SS
       and FF, MBIST on the final netlist, the layout report and the IR
       split pass; flat timing misses setup by 8.1 ps at 14 ends at SS

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``wtp_slice``
     - ``wtp_top``
   * - Setup slack, worst of every mode and corner
     - +21.5 ps
     - +15.8 ps
   * - Hold slack, worst of every mode and corner
     - +10.3 ps
     - +5.1 ps
   * - Static IR drop (limit 1.0% slice, 2.0% top)
     - 0.65%
     - VDD 1.47%, VSS 1.56%; with the slice's, 2.21% of 3%
   * - Power, all-hit workload
     - 61.1 mW
     - 384.7 mW, the six slices included
   * - Throughput
     - 16 bytes per cycle of hits
     - 64 bytes per cycle on TX
   * - Clock-pin slew at SS, TT, FF (limit 60 ps)
     - 59.4, 53.6, 52.0 ps
     - 59.97, 52.7, 50.5 ps
   * - Instances as routed (tap, fill and decap aside)
     - 31,496 with 7 SRAMs
     - 49,328 own; 238,304 in all with 42 SRAMs
   * - SLVT share
     - 6.1%
     - 14.5%
   * - Scan chains
     - 8 of 756 to 757 flops
     - 8 of 5,931 to 5,938 shifts (0.12%)
   * - DRC, LVS, equivalence, coverage, mutants
     - pass
     - pass

Pending rows
------------

``signoff/pending`` holds no row for a sign-off check. It holds the one
miss of the project's own checks, under a key without a colon, with its
figure, cause and attempts:

- ``flat-timing``: setup -8.1 ps at SS at 14 ends across the levels.

What is open
------------

- Flat timing across the levels (above). Its cause is the port reference:
  the flat run counts the core inputs from the mean clock arrival of all
  registers, the slices' included (726.9 ps after ``clk`` at SS), and the
  top's own sign-off from its own registers (701.3 ps).
- The top's ``signoff run --release``, which runs only in a run of its own
  after the recording run (about two and a half hours).
- The top's clock trunk (design review C1) is derived but not built.
- Captured scan values are not predicted, since there is no ATPG.
- The SRAMs have typical-only timing views and estimated power, so figures
  near them, the power and the IR drops are estimates.
- The integration notes (section Known limits and open items) list the
  limits that chip integration must observe.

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
