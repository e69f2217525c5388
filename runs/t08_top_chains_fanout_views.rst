===================================================
t08: chain timing, invalidation copies, slice views
===================================================

Run t08 took the top through placement (``make top-place``) at 7eedd6c, with
the slice's own views from ``build/wtp_slice/views`` (abstract and slow
timing view of the routed slice, 190.512 x 146.880 um). Runs t08a and t08b
add one change at a time to the flow of t07, so that each change is measured
alone. All three ran on 4 threads.

Causes
======

The worst paths of t07 had three causes.

- The layout mode left ``scan_en`` free and timed every chain hop at 941 ps.
  The repair chased ``scan_en`` into the six slices (-375 ps) and the hops
  between slices, which run from the slice's lockup latch on the falling
  edge (-145 ps at ``scan_out``). Neither path carries data at that period.
  ``scan_en`` is static in every signed-off mode, and a chain moves data only
  in shift mode, at 10 ns.
- One register row in the north strip held ``inv_addr`` and the other
  invalidation fields for all six slices (-139 ps at ``u_slice0/inv_addr``).
- The slice views of t07 were written from the slice's placed database with
  ideal clocks and a hand-made abstract.

Fixes
=====

- The layout mode of ``wtp_top.sdc`` now holds ``scan_en`` at 0, as in
  ``func``, and gives every chain hop ten periods of its capturing clock.
  Holding SE at 0 is not enough by itself, because the library checks SI
  against the clock without a condition. A new stage, ``shift_hold``, reads
  the shift mode after the setup repair and repairs hold there.
- ``wtp_inv_fanout`` keeps one copy of the held fields for each slice
  (58 flops each). Synthesis keeps all six, since its script keeps every
  register.
- The flow reads the slice views of the slice flow by default.

.. list-table::
   :header-rows: 1

   * - Figure
     - t07
     - t08a
     - t08b
     - t08
   * - Changes
     - none
     - views
     - views, layout mode
     - views, layout mode, copies
   * - Placed WNS, SS, ideal clocks
     - -375.0 ps
     - -292.8 ps
     - -68.5 ps
     - -0.5 ps
   * - Placed TNS
     - -7,294 ps
     - -5,123 ps
     - -1,424 ps
     - -0.5 ps
   * - Worst end
     - ``u_slice2/scan_en``
     - ``u_slice2/scan_en``
     - ``in3_ready``
     - ``u_slice5/in_data[124]``
   * - Hold WNS, layout mode
     - 21.1 ps
     - 17.2 ps
     - 16.4 ps
     - 19.4 ps
   * - Top cells, area
     - 34,121, 6,988 um2
     - 33,967, 6,346 um2
     - 33,939, 6,333 um2
     - 34,579, 6,488 um2

Timed in the new layout mode, t08a misses by -127.8 ps (``in3_ready``) and
-75.0 ps (``u_slice0/inv_addr[14]``), and t08b still misses by -31.3 ps at
``u_slice0/inv_addr[0]``. In t08 the invalidation pins of all six slices meet
with 37.4 ps to spare. Each copy stands over its own column, in the north
strip, and those for ``u_slice1`` and ``u_slice2`` partly in the channel
between the rows, beside their pins.

Chains and scan enable in t08
=============================

The shift pass found nothing to repair: shift-mode hold was 18.5 ps before
and after it, with ideal clocks. The chains came out at 1,394 and 1,395
flops. ``scan_en`` got its buffer tree from the slew and load repair, 483
buffers in 17 levels over 11,232 loads.

The slice's abstract leaves 630 of the 2,295 M6 tracks over each slice open,
every third track except under the slice's M6 straps. Each gap lies on a
track of the top's M6 grid at both row origins, with the M6 spacing on both
sides.

Global route
============

Run t08's placed database was routed globally (``global_route`` with M2 to
M7 at a layer adjustment of 0.3, then ``estimate_parasitics
-global_routing``), as for t02 to t07::

  [INFO GRT-9011] Tightest area (302.1, 213.2) (304.4, 215.5) um: 124% of
  what detailed routing can fill; 0.0% of the die is above 100%.

.. list-table::
   :header-rows: 1

   * - Ends
     - Placement estimate
     - Global route
   * - All, WNS and TNS
     - -0.5 ps, -0.5 ps
     - -129.4 ps, -2,339 ps
   * - Upper slices' ingress pins, 672 ends
     - -0.5 ps
     - 0.6 ps
   * - Lower slices' ingress pins, 672 ends
     - 145.8 ps
     - 133.6 ps
   * - ``in*_ready``
     - 18.6 ps
     - 44.1 ps
   * - Slice ``inv_*`` pins
     - 37.4 ps
     - -5.8 ps
   * - Slice ``atsreq_*`` and ``atscpl_*`` inputs
     - 44.1 ps
     - -96.3 ps
   * - Registers of ``u_ats``
     - 45.7 ps
     - -129.4 ps
   * - Registers of ``u_merge``
     - 78.7 ps
     - -111.4 ps
   * - Registers of ``u_inv_fanout``
     - 47.4 ps
     - -63.6 ps

The ingress of the upper slices, which can cross the lower row only on M7,
meets on the global route, so no repeaters were added in the channels and no
pins were moved. The global route is worse in the north strip. There the
repair drove long east-west wires with small buffers under the placement
estimate, and the global route prices these wires higher
(``u_slice2/atsreq_entry[1]`` to ``u_ats.ats_req_tag[1]`` runs through a
``BUFx4`` and two ``BUFx2`` stages, with slews up to 244 ps). The top flow
has no repair on global route parasitics yet.

A trial outside the flow repaired setup on the global route parasitics of
this database, with the repair settings of the top, then legalized and
rerouted the changed nets. It resized 6,433 cells, added no buffers and
grew the cell area by 0.2%. The routed estimate went from -129.4 ps and
-2,339 ps to 10.0 ps and 0 ps, with hold at 16.3 ps, and the worst end is
again an upper slice's ingress pin (``u_slice5/in_data[54]``).

Open
====

- Sign-off's ``func`` and ``capture`` modes still time the chain hops at
  941 ps, because SI is checked without a condition. On t08's placed
  database the ``func`` mode misses by -285.0 ps (``u_slice4/scan_in[2]``)
  and -8,200 ps in total over 54 chain ends. OpenSTA 3.1.0 on the placed
  netlist times the same ends in ``func``. The signed-off modes were left as
  they are.
- The north strip misses by -129 ps on the global route. The top flow
  needs a repair on global route parasitics, as the slice flow has, which
  closed it in the trial above.
- Hold was repaired on ideal clocks only. The top has no clock tree yet.
