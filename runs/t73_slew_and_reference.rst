==========================================================================
Runs s23 and t73 to t81: clock-pin slew, the ports' reference, flat timing
==========================================================================

These runs took the three project checks that release 1.0 failed (clock-pin
slew at both levels and flat timing) from the flows of release 1.0
(commit ``8be52ec``). Each run is a build folder of its own; a run that
shares stages with an earlier one started from a copy of it, and the stage
stamps redid every stage whose inputs had changed.

Figures marked *flow* are the flows' own stage reports; *sign-off* figures
come from ``signoff run --only`` (or a whole run) on the run's final
layout, with its own ``--out``; *check* figures come from the project's
make targets (``slice-clock-slew``, ``top-clock-slew``, ``flat-timing``)
pointed at the run's files.

Slice clock-pin slew (s23)
==========================

Release 1.0's slice read 62.9 ps at SS at five leaf buffers, all behind the
BUFx12 ``clkbuf_4_6__f_clk`` over long wires.

- s23 (``3ea1105``): a stage of its own extracts the routed slice and lists
  the drivers of clock pins over 54 ps at SS; the final stage puts them in
  the SLVT cell of the same size before fill. The layout of that cell is
  the same, so no wire changes. On s14's route this is that one driver.
- Check: worst 59.4 ps at SS, 53.6 ps at TT, 52.0 ps at FF, all at
  ``clkbuf_leaf_60_clk/A``; none over 60 ps in any mode.
- Flow: setup +17.8 ps, hold +10.1 ps. Sign-off, whole run without
  ``--record``: ``SIGNOFF PASS``, 28 checks, setup +21.5 ps, hold
  +10.3 ps, 61.1 mW.
- The slice's timing views change (the registers behind that driver are
  clocked earlier), so the top is placed again on them: the top's
  placement is chaotic in its inputs, so every figure of the top below is
  of a new placement.

The top's repair read the ports' reference too early (t73, t74)
=================================================================

- t73 (flow of ``8be52ec`` on s23): the repair stage on the routed top
  ended at +5.6 ps of setup, and the final report, on the same wires and
  cells plus fill, read -9.5 ps at 1 end (``in4_data[47]`` into
  ``u_slice4``).
- Cause: the constraints give the core ports' delays from the register
  nearest the mean clock arrival, which they pick when they are read. The
  repair stage and the final report read them right after the database,
  before the extracted wires (and the repair before its swap of clock
  drivers to SLVT), so each picked a register on unloaded wires, and not
  the same one: the repair's reference came 15 ps earlier than the final
  report's. Sign-off reads its wires first.
- t74 (``0108530``): the swap of clock drivers is a stage of its own
  (``flow/top/clock_drivers.tcl``), and the repair and final stages read
  the constraints after the extracted wires. Flow: setup +15.7 ps and hold
  +5.3 ps, the repair stage and the final report agreeing.

Top clock-pin slew (t74, t75)
=============================

- t74, check: 1 pin over 60 ps at SS, ``u_mbist.status_busy[1]``'s clock
  pin at 66.8 ps; TT worst 52.7 ps. Its leaf driver, a BUFx4 (in SLVT
  after the swap), fed that register over 103 um of M6, beside two
  registers next to it.
- t75 (``0108530``): the repair stage sizes a leaf clock driver (one whose
  loads are all registers) up once where a register's clock pin stays over
  58 ps at SS after the swap; here that BUFx4 to BUFx8. Trunk drivers are
  left alone: sizing them cost 20 ps or more of setup in runs t40 to t69.
- Check on t75 at SS, all five modes: worst 60.0 ps at
  ``clkbuf_2_3__f__13352_/A``, none over 60 ps.
- Flow: setup +15.7 ps, hold +5.3 ps. Sign-off ``--only
  slack,electrical``: both pass, setup +15.8 ps at SS and hold +5.1 ps at
  FF, the worst over every mode and corner.
- t77 rebuilt t75's last stages from the committed scripts (the swap's
  search now shared with the slice, ``flow/common/clock_drivers.tcl``):
  the same final DEF, byte for byte.

Flat timing (t74, t76, t78 to t81)
==================================

The flat check times the top and the six slices' final netlists and wires
in one session, with the top's constraints. There the core ports count from
the register nearest the mean clock arrival of all registers, the slices'
included; sign-off of the top alone counts them from the top's own
registers, since the slices are macros to it.

- t74, check at SS in ``func``: setup -8.1 ps at 14 ends, all inputs:
  ``tx_ready`` into ``u_inv_fanout`` and ``in4_data`` into ``u_slice4``'s
  ingress registers. The same ends read +16.4 to +16.6 ps in the top's
  final report, so the flat reference sits about 24.5 ps later. Hold at
  FF: +10.6 ps, none failing. (Release 1.0's t72: -0.1 ps at 1 end.)
- The paths: ``tx_ready`` runs through the invalidation fan-out's counter
  logic and three hold buffers; ``in4_data[35]`` crosses the lower row on
  a BUFx3 driving 33 fF (97 ps of slew) into two hold buffers of the
  slice's 40 ps ingress budget.
- t76: the repair stage's setup margin at 40 ps instead of 20. The repair
  found 117 ends under the margin and sized the same 10 cells as t75;
  every figure stayed. In a scratch session on t75's final database, the
  same repair at a 45 ps margin, with high effort and the highest price of
  area against period that the tool takes, changed nothing: it reported
  that further steps gained less than they cost. Sizing cannot shorten
  these paths where the repair stage may not move cells.
- t78 (a trial, not committed): a flow margin of 25 ps on the core
  clock's data inputs in every stage, which sign-off and the checks do not
  see. The flow's final report read -29.0 ps against that margin on
  ``in3_valid`` into ``u_slice3`` (about -4 ps against the budget itself),
  -27.9 ps on ``tx_ready``, and missed ``in3_ready`` by 8.4 ps, an output
  that the margin does not touch; the clock-driver stage needed 23 SLVT
  swaps. Not adopted.

- t79 and t80 (``fc92a01``, trials on t77's routed top): the repair stage
  gives back hold buffers on the core inputs' setup-critical paths. Those
  ends kept 35 to 74 ps of hold at FF on t77 (a scratch session on its
  final database): the global route stage's hold repair had padded them
  on estimated wires with a 15 ps margin. For each end whose worst path
  starts at an input port and has under 45 ps of setup, the hold buffer
  nearest the end goes where the worst hold through it keeps a margin,
  and the hold repair that follows mends any end that then misses.

  .. list-table::
     :header-rows: 1

     * - Run
       - Hold margin
       - Buffers given back
       - Flat check, SS ``func``
       - Flow setup, hold
     * - t77
       - none given back
       - 0
       - -8.1 ps, 14 ends (on t74)
       - +15.7 ps, +5.3 ps
     * - t79
       - 40 ps
       - 45
       - -8.0 ps, 4 ends
       - +15.7 ps, +5.3 ps
     * - t80
       - 30 ps
       - 180
       - -3.6 ps, 2 ends
       - +15.7 ps, +5.3 ps

  On t80 the two ends left are ``in4_va[47]`` into ``u_slice4``, a
  crossing of the lower row with no hold buffer in the top, and ``in0_sop``
  into ``u_slice0``'s header clock gate, where the hold repair put back a
  delay cell (47 ps at SS) after a buffer was given back, behind a BUFx2
  port buffer. The flat check at FF and sign-off were not run on t79 and
  t80. The give-back is committed switched off (target 0), which rebuilt
  t77's final DEF byte for byte (t81); taking it on changes the released
  top, which then needs a whole sign-off of its own.

Flat timing stays open (``signoff/pending``). A flat-aware closure needs
the top's inputs about 25 ps faster than its own sign-off asks, on paths
whose delay is mostly crossing wire and the slices' ingress hold budget.
The give-back of t80, with the last two paths' port buffer and crossing
sized, is the next step.

Sizes
=====

t75 holds 49,328 cells of its own as routed, tap, fill and decap cells
aside (t72: 46,933), 23,755 of them other than buffers and ties; all
levels 6 x 31,496 + 49,328 = 238,304 instances, with 42 SRAMs.

Growth by kind, from the placed DEF to the final one (``checks/cell_growth.py``
on t75): 30,566 cells placed and 49,328 routed; 14,236 hold buffers (t72:
12,028), 1,598 clock buffers, 3,581 setup-repair cells, +834 slew and load
repair, -34 port buffers and -1,453 logic cells (sized or merged by the
repairs).

Release 1.1
===========

The release run (``runs/release_1.1.rst``) rebuilt s23 and t75 byte for
byte from a fresh clone of ``9b6b26e`` and signed both off (``SIGNOFF
PASS``; top setup +15.8 ps, hold +5.1 ps). Its project checks confirm the
figures above: clock-pin slew passes at both levels (top 59.97 ps at SS),
and flat timing fails as on t74.
