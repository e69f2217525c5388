=====================================================================
Top runs t35 to t66: hold on the routed top, pin cuts, grid, extraction
=====================================================================

Runs t35 to t66 took the top from the flow of run t32 (commit ``bc46bd3``)
through the changes of commits ``ced54dd`` to ``376555b``, one class of miss
at a time. Each run is a build folder under ``build/`` of its own; runs that
share a stage with an earlier one started from a copy of it, and the stage
stamps redid every stage whose inputs had changed. The slice is run s14
(``in_*`` least delay 40 ps, ``in_valid`` and ``in_sop`` at 660 ps), whose
whole sign-off with ``--record`` gave SIGNOFF PASS with 28 checks (setup
+20.6 ps, hold +10.9 ps, 61.1 mW). Its rebuild after the constraint
comment of ``e31c306`` wrote the same DEF, byte for byte.

Figures marked *flow* are the flow's own stage reports; figures marked
*sign-off* come from ``signoff run --only`` on the run's final layout, with
its own ``--out``.

Router violations and shorts after the hold repair (trial t34)
==============================================================

Trial t34 repaired hold on the routed top and left 8 violations after one
detailed-route call, 5 of them shorts, all within 2 um of x = 155 um in the
south strip.

- The repair stage now routes again until clean, in up to three calls, and
  frees the kit's delay cells (``HB1xp67`` to ``HB4xp67``) for the hold
  repair alone.
- t37 (``8388b48``): 0 violations after the main route and after the
  repair's first call. Sign-off ``--only routing,lvs``: both pass
  (routing 6 of 6, LVS 7 of 7).

V4 spacing at the slice pins
============================

Sign-off's DRC of t32 marked 39 V4 spacing faults at slice pins, where the
top's V4 cuts stood closer than 33 nm to the slice's own, which the
abstract did not show.

- t35: the abstract shows the slice's V3, V4 and V5 cuts within 0.3 um of
  its edge as obstructions. The router left 42 ``Cut Short`` markers on V5,
  seven at the north edge of each slice, where the top lands its V5 on the
  slice's own cut of the same net.
- t37: V3 and V4 only (298 cuts then, 278 now). 0 router violations.
- Sign-off's DRC of the final candidate: see below.

IR drop at the slices' supply pins
==================================

Sign-off draws each slice's current at the middle of each of its 27 supply
pins per rail (``ir/VDD.current.csv`` of the t32 run: 3.2 mA into the node
at x = 416.664 um, 1.7 mA of it along 4.5 um of the 0.288 um M6 pin to the
nearest VDD strap). With the top's M7 straps 10.8 um apart per net, the pin
itself carried the current up to 5.2 um, about 7 ohm.

- From t35 on, ``power_grid.tcl`` adds an M7 strap of a net at a column's
  pin middle wherever no strap of that net stands within 0.5 um: five
  straps (VDD and VSS at 216.216 um, VDD at 416.664 um, VSS 0.9 um beside
  the middles of the second and third columns). Its log lists them.
- An ``--only power,ir`` run does not count the slices' current (t36:
  18.1 mW, the top's cells alone), so the figure needs the ``levels`` check
  in the same run; see below.

Flow against sign-off: extraction
=================================

On t36, sign-off read setup -35.8 ps where the flow's final report read
-3.0 ps. The path ``in3_data[123]`` to ``u_slice3`` took 39 ps more at
sign-off, 28 ps of it on one wire of 2.2 kohm and 32 fF after
``rebuffer18188``: 86.2 ps of delay with the flow's SPEF, 114.6 ps with
sign-off's, whose resistance and capacitance for that net agree within 1%
and 3%. The router's extraction cuts the wire into 46 segments, OpenROAD's
into 8. The router's timer given sign-off's SPEF gives the same 114.6 ps.
Setting the kit's cut resistance for the router's extraction changed
nothing (t41 wrote the same SPEF as t40).

- From ``3dc1ff6`` the repair stage and the final report extract with
  OpenROAD (``flow/top/extract.tcl``), as sign-off does.
- On t43, which is t41 with that extraction, the routed top read -9.8 ps
  of setup where the router's own extraction had read -1.4 ps.

Slew of the scan enable at the merge's clock gates
==================================================

The layout mode holds ``scan_en`` at 0, and the timer gives a net held
constant no slew, so no repair ever saw its tree. Sign-off judges slew in
every mode and read 336.6 ps against 320 ps at 9 ``SE`` pins of the
merge's clock gates (t36).

- From t39 the repair stage frees ``scan_en`` and the test mode for its
  slew repair. The worst of those pins read 362 ps on t36 and 156 ps on
  t39 in the router's timer with the clock enable free.

Clock-pin slew
==============

The project's clock slew check on t39 (slow corner, func) found 6 of 14,507
clock pins over 60 ps, up to 66.9 ps, at the inputs of the first buffers
behind the merge's clock gates and two MBIST status registers (t32: 319
pins).

- t40 and t43 upsized the drivers of every clock pin over 54 ps in three
  rounds: 27 drivers. Each larger driver loaded the one ahead of it, and on
  t43 setup fell from -9.8 ps to -49.5 ps at the slices' ingress.
- t44 (no upsizing): -9.8 ps.
- t48: one round, 11 drivers: -46.2 ps.
- t55 and t56 (on t53's repair): one round gave -10.8 ps, three rounds
  -7.0 ps, against +15.4 ps without. The mean register clock, which the
  port budgets count from, came 30.7 ps later at the slow corner, since each
  larger driver loads the one ahead of it in the merge's trees.
- The global routes see the same pins, more pessimistically (t53: 51 pins
  over 60 ps, up to 96.8 ps). From t57 the drivers are upsized there, ahead
  of the balancing of the routed tree.

Clock tree options (trials, stopped)
====================================

- t46, tree slew target 40 ps in place of 50: the top's registers were
  clocked at 903 ps and the slices' pins at 709 ps (t41: 781 and 576), and
  the routed top missed setup by 99.3 ps and hold by 50.8 ps. Stopped.
- t47, the same with the tree builder's clustering options: 883 and 697
  ps, and global route missed setup by 217 ps. Stopped.

Hold repair on the routed top
=============================

With sign-off's extraction in the flow, the flow's final report and
sign-off agree: t44 read -9.8 ps of setup in the flow and -10.2 ps at
sign-off (``--only slack,electrical``, func, slow corner), hold +9.7 and
+14.3 ps.

On t44 the path ``in3_data[25]`` to ``u_slice3`` missed hold by 5.9 ps at
the slow corner and 1.8 ps at the fast one before the repair, and the
repair put two ``HB1xp67`` and one ``HB3xp67`` on it, about 200 ps at the
slow corner: sign-off then read +146.9 ps of hold there and -10.2 ps of
setup. The repair had padded every end that met hold narrowly as well,
1,634 cells for 172 ends that missed. With ``-hold_missed_only``:

.. list-table::
   :header-rows: 1

   * - Run
     - Repair on the routed top
     - Cells added
     - Setup, flow
     - Hold, flow
   * - t44
     - hold margin 5 ps, delay cells
     - 1,634
     - -9.8 ps
     - +9.7 ps
   * - t49
     - the same, ``HB1xp67`` alone
     - 1,853
     - -9.9 ps
     - +9.7 ps
   * - t50
     - the same, plain buffers alone
     - 1,832
     - -9.8 ps
     - +9.7 ps
   * - t52
     - setup repair may size unlocked cells
     - 1,629
     - -4.5 ps
     - +9.8 ps
   * - t53
     - and hold repair of missed ends only
     - 181
     - +15.4 ps
     - +5.5 ps
   * - t54
     - the same at a hold margin of 0
     - 153
     - +15.6 ps
     - +0.3 ps

t51 repeated t44 with the same inputs and gave the same figures.

Slice clock slew (trials s16, s17, t60)
=======================================

The project's clock slew check fails on the slice of s14: 5 pins over
60 ps at the slow corner, up to 62.9 ps (s11: 59.4 ps). The slice's tree is
built to the constraints' limit itself.

- s16, tree built to 50 ps: 59.9 ps at worst, setup +24.2 ps in the flow.
- s17, tree built to 45 ps: 48.2 ps at worst, setup +28.2 ps, hold
  +11.8 ps.
- t60, the top on s17: the top's tree needed 122 ps more insertion to meet
  the slices' registers (``clk`` at the top's registers at 903.7 ps
  against 781.3 ps), and the flow's final report read -20.3 ps on the
  ``in*_ready`` outputs. The slice keeps the tree of s14 (commit
  ``284cdcd``), and its slew stays open.
- The SLVT swap of the top's repair stage, tried on the final slice of
  the release run (a scratch session outside the flow): the one driver
  over 54 ps, ``clkbuf_4_6__f_clk``, feeds all five pins; in SLVT the
  check reads 59.4 ps at SS with no pin over 60 ps, and the flow's timer
  gives the same setup (+17.8 ps) and hold (+10.1 ps) as before. The swap
  changes the slice's timing views, on which the top's tree and placement
  are built, so the top would have to close again on it; it is not in
  release 1.0.

The abstract's pin script (trial t62)
=====================================

The whole sign-off of t53 kept 30 V4 spacing markers at the lower slices'
south pins. Each is a top cut beside a slice cut that the abstract did not
show: the pin script matched each net of the slice's DEF up to its closing
``;`` and the line break after it, so every second net was skipped (795 wire
segments, 278 cuts and 273 extended pins, against 1,618, 571 and 548 when
every net is read). With every net read (commit ``a4afd8d``, on the branch
``trial-abstract-cuts``), the changed pin shapes moved the top's placement
and tree: ``clk`` reached the top's registers at 830.5 ps against 781.3 ps,
and the flow's final report read -24.0 ps of setup on ``in3_ready`` (t62).
The router left 0 violations after two calls of the repair's detailed
route. Main keeps the abstract of s14 (commit ``9b389e7``).

The abstract's cuts and the clipped M7 strap (trials t63 to t66)
================================================================

Each trial took the slice layout of s14 and a new abstract; t66 ran the
flow of commit ``376555b`` (whose abstract script differs from t66's only
by a comment), the others the steps towards it. Figures are the flow's
final report.

.. list-table::
   :header-rows: 1

   * - Run
     - Abstract; grid
     - Placement
     - Setup, hold (flow)
     - Router violations after the repair
   * - t63
     - cuts of every net (s20), pins as in s14; clipped strap taken out
       with the grid
     - moved (global placement -6,434.3 ps against t53's -6,743.7 ps)
     - -0.7 ps, +5.2 ps
     - 11
   * - t64
     - as t63; grid as in t53
     - as t53
     - +14.3 ps, +5.3 ps
     - 10
   * - t65
     - as t63; clipped strap taken out before the detailed route
     - as t53
     - +14.3 ps, +5.3 ps
     - 10, each a V4 cut short at a west or east pin
   * - t66
     - cuts on west and east pins left out (s21); as t65
     - as t53
     - +15.6 ps, +5.7 ps
     - 0

- The cut obstructions change nothing before routing: t64 placed and built
  its tree as t53 did. The grid's shapes do: taking out the two 32 nm M7
  pieces with the grid (t63) moved every cell, so they are taken out ahead
  of the detailed route (``flow/top/clipped_straps.tcl``; each net's grid
  is checked whole after it).
- At the west and east M4 pins the top's router lands a V4 exactly on the
  slice's own cut of the same net; with that cut shown as an obstruction it
  reported 10 cut shorts (t65), each the full 24 by 24 nm of both cuts. Those
  25 cuts (V3 and V4) are left out of the abstract; at the north and south
  pins, where t53's markers stood, every cut stays shown.
- The pin extension still reads every second net (273 of 684 pins
  extended), since reading all of them moved the placement (t62); this is
  listed as a known weakness in the script.
- Sign-off of t66 with ``--only drc,routing``: routing passed (6 of 6
  items); DRC ran on 519 of 2,592 windows, found no V7 marker and none at
  the north and south pins, and kept 1 V4 spacing marker at
  (321.44, 166.48) um: on ``u_slice4``'s west
  pin ``scan_in[1]``, with the slice's cut hidden, the router put its own
  via on the pin's other M5 track, 24 nm from the slice's cut. A probe of
  the whole edge bands (KLayout's V4 spacing at the deck's 33 nm, around
  every slice edge, outside the repository) found 39 such pairs on t53, 5
  on t66 and t70, all at west pins.
- t71 drew those cuts as shapes of the pins themselves, clipped to the
  pins' boxes: the placement moved all the same (global placement
  -6,468.0 ps against -6,743.7 ps), and the flow's final report read
  -20.8 ps of setup and +2.4 ps of hold.
- t72 (on t70's global route) blocks M5 over the 234 west and east pins of
  the six slices ahead of the detailed route (``flow/top/side_pins.tcl``),
  so the router reaches them on M4 from outside: 0 router violations,
  0 pairs in the edge-band probe, flow setup +11.9 ps and hold +5.2 ps.

Clock-pin slew by threshold voltage (trials t67 to t70)
=======================================================

Each trial repeated t66's repair stage on its routed database. The clock
slew figures are the project's check (``make top-clock-slew``) at the slow
and typical corners in ``func``; setup and hold are the flow's.

.. list-table::
   :header-rows: 1

   * - Run
     - Change in the repair stage
     - Pins over 60 ps, SS (worst)
     - Pins over 60 ps, TT (worst)
     - Setup, hold (flow)
   * - t66
     - none
     - 12 (68.0 ps)
     - 1 (60.8 ps)
     - +15.6 ps, +5.7 ps
   * - t67
     - drivers of clock pins over 54 ps to the SLVT cell of the same size
       (11 drivers)
     - 3 (64.1 ps)
     - 0 (59.4 ps)
     - +11.8 ps, +5.5 ps
   * - t68
     - t67, and the 5 drivers still over the target to BUFx24
     - not run
     - not run
     - -9.0 ps, +9.5 ps
   * - t69
     - t67, and the nets still over the target routed at double width
     - not run
     - not run
     - -8.7 ps, +9.4 ps

In t68 and t69 the faster branches moved the clock's mean arrival, and
``in3_valid`` into ``u_slice3`` missed. t67's change is kept (commit of
this record); t70 ran it from the committed script.

The first whole sign-off run of t53 stopped after 13 checks when the disk
filled with the trial builds, and was run again from the start.
