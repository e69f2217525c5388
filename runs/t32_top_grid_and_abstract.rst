==================================================
Top runs t28 to t33: supply mesh, abstract, crossings
==================================================

Runs t28 to t33 took the top from run t21 onto the slice of run s11, whose
abstract clears the end-of-line room at its pins, and tried a new supply
mesh, a split of the slice's supply pins, wider crossings and the slice's
ingress budgets of run s13. Each ran the whole flow to GDS with 4 threads.
Figures are the flow's last report at the slow corner unless a sign-off
check is named.

.. list-table::
   :header-rows: 1

   * - Run
     - Slice, abstract
     - Grid
     - Other
     - Router violations
     - Setup
     - Hold
     - Cells
   * - t21
     - r08
     - M8 1.6 um, one M9 strap, rows from 25 um
     -
     - 12
     - -56.0 ps
     - +10.3 ps
     - 46,271
   * - t28
     - s11, supply pins split
     - new
     -
     - 3,738
     - -88.0 ps
     - -1.0 ps
     - 51,167
   * - t29
     - s11, supply pins split
     - old
     -
     - 3
     - -43.6 ps
     - -51.9 ps
     - 47,715
   * - t30
     - s11, whole supply pins
     - new, two M9 straps
     -
     - 0
     - -67.8 ps
     - -5.3 ps
     - 45,845
   * - t31
     - s13, whole supply pins
     - new, two M9 straps
     - crossings widened
     - 0
     - -25.2 ps
     - -50.3 ps
     - 51,797
   * - t32
     - s11, whole supply pins
     - new, three M9 straps
     - crossings widened
     - 0
     - -68.5 ps
     - +3.8 ps
     - 46,542
   * - t33
     - s11, supply pins split
     - new, three M9 straps
     - crossings widened
     - 23,305 during detailed routing (stopped)
     - -327.7 ps at global route
     -
     - 52,826

Abstract
========

With the slice's obstruction cut back around its edge pins, the router left
no violation in t30, t31 and t32, against 12 M5 spacings at the slices'
pins in t21. Splitting the slice's supply strips into 11 um pieces, so that
the top's drop analysis would feed each slice's current in along the
strips, wrecked the route twice (t28, t33), each time in the row channel
above ``u_slice0``, and t29 on the old grid missed hold by 51.9 ps. The
supply pins stay whole (10a93b1).

Supply mesh
===========

The sign-off IR check of t30 (``--only ir``, with the bump points of the
two straps that the grid generator kept) gave:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 1264 s
           fail drop/VDD: 2.3506 % (at most 2), 16.5 mV at u_slice1 (416.664, 81.585)
           fail drop/VSS: 2.5509 % (at most 2), 17.9 mV at u_slice5 (617.112, 236.721)

From its ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``, the top's own
cells are worst at ``load_slew34039`` (520.4, 223.8 um) with 9.05 mV on VDD
(1.29%) and at ``clkbuf_2_1__f__13303_`` (408.6, 354.8 um) with 10.4 mV on
VSS (1.49%), against 1.76% and 2.41% in t21. The worst points are the
slices', where the check draws each slice's current at the middle of each
of its 27 supply strips per rail. The grid generator had kept only two of
the three M9 straps under each bump in t30 and t31; at 7 um apart all three
stand (t32).

Crossings
=========

The upper row's ``in_valid`` and ``in_sop`` crossings, 20 nets from port to
slice pin, are routed at twice the width and spacing on M6 and M7 from t31
on. In t32 the three stages of ``in4_sop`` took 23.8, 59.0 and 50.9 ps
against 25.4, 61.5 and 57.7 ps in t30, and the path still misses by
68.5 ps, since the clock arrival at its launch reference moved 12 ps later.
The worst ends in t32 are all on ``u_slice4``'s ingress: ``in4_sop``
-68.5 ps, ``in4_valid`` -63.4 ps, ``in4_va[41]`` -62.7 ps, ``in4_data[81]``
-54.6 ps.

Clock tree trial
================

On the placement of t21, the clock tree stage alone was run three times
(``clock_tree_synthesis`` with the project's buffers and skew bound):

.. list-table::
   :header-rows: 1

   * - Options
     - Mean arrival at the top's registers
     - Mean arrival at the slices' ``clk`` pins
   * - as in the flow
     - 790.0 ps
     - 577.6 ps
   * - non-default rule on every level
     - 790.0 ps
     - 577.6 ps
   * - clusters of 30 sinks within 60 um, buffers at most 120 um apart
     - 758.2 ps
     - 536.3 ps

The tree's own registers start at 504 to 544 ps, and the slices' registers
are clocked their view's insertion delay after their pins, so the tree
balances the top's registers late. The options save about 4 ps of derate;
a trunk with matched branches has not been built.

Cell growth
===========

``checks/cell_growth.py`` on t32, placement against the final database:

.. code-block:: text

   kind                         early      late    growth
   clock tree                       0      1532     +1532
   hold buffers                     0     11745    +11745
   port buffers                  2293      1959      -334
   slew and load repair          4647      5271      +624
   setup repair                    98      3542     +3444
   logic                        23505     22487     -1018
   placed cells                 30543     46536    +15993

Most hold buffers stand on the top's own scan chains: on t21, 5,591 of the
SI pins of its scan flops had one or more.

Hold repair on the routed top (trial t34)
=========================================

Run t31 on the slice of s13 (least ingress delay 40 ps) had reached setup
-25.2 ps, but missed hold by 50.3 ps after detailed routing, since the top's
hold repair ran on global-route wires. A new stage after detailed routing
extracts the routed wires, repairs hold with a 5 ps margin, places the new
buffers with every other cell held, destroys the wires of the nets that the
buffers touch and routes them again. On a copy of t31's routed database
(margin 10 ps) it added 4,840 buffers and took hold from -50.3 to +13.6 ps
with setup -25.4 ps, and the router left no violation.

Run t34 ran the whole flow with that stage on slice run s14, which is s13
with ``in_valid`` and ``in_sop`` at 660 ps (s14 passed the slice's setup,
hold, slew and routing checks, ``--only slack,electrical,routing,placement``,
with setup +20.6 ps and hold +10.9 ps).
The stage added 1,948 buffers; the flow's last report gave setup -28.1 ps
(TNS -153.6 ps) and hold +11.7 ps, now with the worst end on the lower row
(``in1_data[2]``, -28.1 ps), whose hold buffers the top now carries. But
the router left 8 violations in the south strip near x = 155 um, where the
new buffers stand close together, and sign-off's LVS on t34 found the same
5 shorts (``--only lvs``), the routing check those 9 violations. With
``--only slack,electrical`` sign-off gave t34 setup -47.0 ps at SS (246
ends, 2.788 ns in all, ``in4_data[103]`` to ``u_slice4``) and hold
+12.8 ps, where t32 has -72.1 ps and -8.2 ps, and slew over the limit at 2
pins (``header_q[44]`` of the merge's third gather, 393.7 ps at SS), where
t32 has 12. An ``--only ir`` run of t34 counted no current in the slices,
so its 1.41% and 1.62% judge the top's own cells only. The flow keeps its hold repair at global route
until the stage routes clean; the trial stands in a branch of its own
(``trial-eco-hold``), outside the main line.
