=========================================
The top's static IR drop: where it lies
=========================================

Sign-off's IR check had not finished on the top before this record. The
whole sign-off of ``make -k signoff`` from a clean checkout of ``1c4005b``
(the layout of run t12) then gave, for the top:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 6874 s
           fail drop/VDD: 2.9371 % (at most 2), 20.6 mV at u_slice1 (416.664, 81.585)
           fail drop/VSS: 3.7401 % (at most 2), 26.2 mV at u_slice2 (617.112, 81.201)
           note: static, with ideal supplies: VDD at the 490 points of power.sources; VSS at the 420 points of power.sources

Reading the check's ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` of
that run:

- The six worst points are the six slices, one point each at the slice's
  centre, where the check takes the slice's whole current: 14.0 to 20.6 mV
  on VDD and 19.2 to 26.2 mV on VSS.
- The top's own cells are worst along the north edge of the die, above the
  merge and the TX port buffers: 12.35 mV on VDD (1.76%) at
  ``u_merge.tx_data[187]`` (453.1, 355.1) um, and 16.9 mV on VSS (2.41%) at
  ``output1874`` (431.5, 356.4) um. The average drop is 0.93 mV on VDD.
- The VSS bumps' last row stands at y = 300 um and the VDD bumps' at
  325 um, 56 and 31 um from the north edge of the core.

So the miss is not only the slices' single points: the top's own grid loses
more than its 2.0% share on VSS at the north edge.

The router's own drop analysis
==============================

The flow's ``analyze_power_grid`` was run on the final top of run t21
(flow ``dd11825``) at the typical corner, with the bumps as 16 um sources,
from a session set up as the top's stages are (``flow/top/setup.tcl`` with
``corners typical``, the final database and constraints, the platform's
wire values, and M8 and M9 given 8.4e-3 and 8.9e-3). Its cell powers come
from Liberty, which gives the slices no current, so it judges the top's own
cells alone. The supply in the flow's bump files is 0.63 V.

.. list-table::
   :header-rows: 1

   * - Bump rows
     - VDD worst
     - VSS worst
   * - as built: VDD from y = 25 um, VSS from 50 um, 50 um apart
     - 15.9 mV (2.52%) at ``output1928`` (506.8, 356.1)
     - 20.7 mV (3.28%) at ``output2148`` (419.8, 356.4)
   * - centred, VSS from y = 16.4 um and VDD from 41.4 um
     - 14.9 mV (2.37%)
     - 17.9 mV (2.85%)
   * - centred, VDD from y = 16.4 um and VSS from 41.4 um
     - 17.1 mV (2.71%)
     - 15.6 mV (2.48%)

Every worst point lies in the top row of cells at the north edge, among the
TX port buffers. Moving the bump rows alone does not bring either rail
under 2%.

A trial build, t27, widened the straps that carry the north strip's
current to the bumps: M8 from 1.6 um to 2.0 um (the kit's widest) and M9
from 4 um to 8 um, in a checkout of its own on ``dd11825``, not committed.
Its layout routed with the same 12 violations, but its clock tree came out
otherwise (setup -76.0 ps and hold -28.8 ps after routing). The same
analysis on it:

.. list-table::
   :header-rows: 1

   * - Bump rows, on t27
     - VDD worst
     - VSS worst
   * - as built
     - 2.05%
     - 2.52%
   * - centred, VSS from y = 16.4 um and VDD from 41.4 um
     - 1.97%
     - 2.24%
   * - centred, VDD from y = 16.4 um and VSS from 41.4 um
     - 2.18%
     - 2.00%

Wider straps and moved bump rows bring the top's own cells to about 2%,
without the slices' current, which sign-off adds. Closing the top's share
needs more: straps over the north strip at a finer pitch, or the TX port
buffers spread along the edge. None of this is in the flow yet.
