==============================================================
t18 to t26: the top on the slice of r08, and what was tried
==============================================================

Runs t18 to t26 took the top from synthesis through detailed routing on the
RTL frozen at ``173342c``, with the slice views of run r08 (new port
budgets), 4 threads each. Run t18 ran in ``build/wtp_top`` on commit
``6acbc8b``; the others ran in build folders of their own under
``/var/cache/wtp-build`` with the settings named. Run t21 is the flow of
commit ``dd11825``, and its build was copied into ``build/wtp_top``, where
``make top-gds`` then found every stage up to date; it is the top that
this commit's sign-off and project checks judge.

.. list-table::
   :header-rows: 1

   * - Run
     - Change against the run before it
     - Global route: setup WNS, overflow tracks (edges short)
     - Detailed route: setup WNS, TNS, hold WNS (fast), violations left
   * - t18
     - slice views of r08 (``6acbc8b``)
     - -136.1 ps, 7,656 (783)
     - -53.3 ps, -3,643 ps, -8.8 ps, 13
   * - t19
     - a 75 um band of the west strip beside the slices closed to cells,
       with 10 um windows at the ``clk`` pins
     - -109.3 ps, 8,182 (889)
     - -24.6 ps, -359 ps, +6.1 ps, 579
   * - t20
     - no windows at the ``clk`` pins
     - stopped after the tree stage (placed -217.7 ps)
     - 
   * - t21
     - as t19, placement density 0.65 instead of 0.80 (``dd11825``)
     - -120.5 ps, 5,827 (2,740)
     - -56.0 ps, -2,516 ps, +10.3 ps, 12
   * - t22
     - as t21, the nets between the south strip and the upper row's
       ``in_*`` pins kept from the repairs, with a BUFx12f driver
     - -350.8 ps, 13,843 (2,965)
     - -105.0 ps, -3,738 ps, -69.9 ps, more than 400
   * - t23
     - as t22, no windows
     - stopped (tree stage -859.7 ps)
     - 
   * - t24
     - as t22, those nets also held to M6 and M7
     - -131.5 ps, 11,437 (3,035)
     - -211.4 ps, -5,702 ps, -6.3 ps, 384
   * - t25
     - as t21, no windows
     - stopped (tree stage -267.9 ps, hold -74.9 ps)
     - 
   * - t26
     - as t25, with a slice whose ``clk`` pin stands on its north edge
       (rebuilt in a build folder of its own, not signed off)
     - -78.5 ps, 9,104 (2)
     - -38.9 ps, -179 ps, -16.5 ps, 599

The figures are the stage logs' ``setup_wns``, ``setup_tns``, ``hold_wns``
and ``GRT-9038`` lines, and the detailed router's count of violations left.

What the runs showed
====================

- t18: with the slice's new budgets, no slice output or ``in_ready`` path
  was among the worst. The upper row's ingress led, with ``in3_data[74]``
  running from the port at x = 216.6 um west to a repeater at (117.9, 58.0)
  um in the west strip, up the west strip, and east along the channel
  between the rows to the pin at x = 222.3 um: 218 ps from the port to the
  pin at global route. The reset synchronizer's path into ``in0_ready`` and
  ``in3_ready`` missed by 52.8 ps after routing: its clock arrived 112 ps
  after the mean, at the end of a 21-level branch into the south strip.
- t19: the west band sent such repeaters north or south and took the worst
  setup after routing to -24.6 ps, but the middle of the north strip, where
  the merge stands, routed with 579 violations (more nets than tracks).
- t21: at a density of 0.65 the north strip routed, with 12 violations left,
  all M5 spacing at slice pins where the slice abstract's M5 obstruction
  reaches the edge (two on the north edge of each slice). Setup after
  routing is -56.0 ps, all on the upper row's ingress. The worst,
  ``in4_data[80]``, still takes a detour: its repeaters stood in the 10 um
  window at ``u_slice1``'s ``clk`` pin, 90 um west of the port, so that the
  path takes 170 ps from the port to the pin.
- t22 to t24: keeping the crossing nets whole left their routes to the
  global router, which took them far on the lower layers (``in3_data[119]``:
  49.5 fF and 515 ps of slew at the pin in t22). Holding them to M6 and M7
  (t24) did not cure that and moved the misses to the lower row.
- t20, t23, t25: without the windows, the tree's buffers for the slices'
  ``clk`` pins and the repair's buffers stood far from their pins, and the
  runs missed by 200 ps or more before global route.
- t26: with the slice's ``clk`` pin on its north edge, no window is needed
  and setup after routing came to -38.9 ps (TNS -179 ps), but hold went to
  -16.5 ps and the channel between the rows, by the lower middle slice's
  north pins, did not route (599 violations). This slice is not committed.

What stays open
===============

The upper row's ingress misses by up to 56 ps on the top's own extraction
(t21). The crossing of the lower row takes about 170 ps where a straight
wire with one driver would take about 100, because every repeater that a
repair puts on it is legalized off its line. The design review's register
stage (T1) or a repeater placement that keeps to the crossing's line are
the two ways seen so far; neither is built.
