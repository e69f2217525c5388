=====================================================
t14 to t17: the top's channels, estimates and chains
=====================================================

Runs t14 to t17 took the top from synthesis to global route on the RTL frozen
at ``173342c``, with the slice views of run r07, each in a build folder of
its own under ``/var/cache/wtp-build`` (``make top-global-route
TOP_BUILD=...``, 4 threads). Run t15 was also routed in detail, by the
detailed route stage's script on its global route. The runs judge changes to
the top's flow against run t12; t15's changes are committed in ``741c809``.

What run t12 showed
===================

In t12 the detailed router left 4,629 violations, 4,103 of them in the
8.64 um channel between the slice rows. Its global route overflowed by
22,329 tracks. The upper row's ingress missed setup by up to 131 ps at
sign-off, on paths such as ``in5_va[28]`` to ``u_slice5``, whose last net ran
from a repeater at (518.4, 149.0) um down to the south strip, 67 um east
there and back up over the lower slice: about 370 um for a crossing of 165
um. The repeaters of such nets had been put over the lower slice by the
placement-stage repair and legalized into the channel between the columns.

Changes and their effect
========================

- t14: placement-stage estimates take M6's and M7's resistance and
  capacitance for signal wires, since a net that leaves its strip crosses the
  slices on those layers alone; the platform's signal value is that of the
  thin lower layers, 2.6 times M7's resistance. The repair before the tree
  then found 1,338 slew violations and 1,784 long wires where t12's found
  2,340 and 2,918, and inserted 4,509 buffers where t12's inserted 6,504.
  Each top scan segment now follows the last slice of its chain (see below),
  and the tree is built to 50 ps of clock slew.
- t15: the rows in the four channels between the columns are taken out with
  their taps, except within 10 um of each slice's ``clk`` pin, so that a
  buffer legalized off a slice goes north or south, in line with its wire.
- t16: as t15 with 5 um windows, and an attempt to take the rows out of the
  channel between the slice rows as well. That attempt removed none of those
  rows, since they run on into the west strip; t16 differs from t15 only in
  the windows.
- t17: the channel between the slice rows closed by a placement blockage as
  well. The repair's buffers for the lower row's outputs then went to the
  strips, up to 150 um from their wires: placement missed setup by 906 ps
  (``u_slice2`` to ``u_merge.g_gather[2]...data_q[9]``) and the run was
  stopped in global route.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner)
     - t12
     - t14
     - t15
     - t16
   * - Top cells placed
     - 34,963
     - 35,555
     - 30,415
     - 30,444
   * - Placed setup WNS, ideal clocks
     - -13.5 ps
     - +63.3 ps
     - +48.1 ps
     - +49.3 ps
   * - Global route overflow, tracks (edges short of tracks)
     - 22,329 (3,788)
     - 14,958 (461)
     - 7,936 (123)
     - 8,062 (126)
   * - Global route setup WNS, TNS after repair
     - -214.7 ps, -31,523 ps
     - -119.6 ps, -4,666 ps
     - -86.0 ps, -13,299 ps
     - -164.6 ps, -28,316 ps
   * - Global route hold WNS (fast)
     - +1.3 ps
     - +3.0 ps
     - +14.2 ps
     - +15.0 ps
   * - Detailed route violations
     - 4,629
     - not routed
     - 12
     - not routed
   * - Setup WNS, TNS after detailed route (router's extraction)
     - -123.4 ps, -1,745 ps
     - 
     - -62.6 ps, -1,153 ps
     - 
   * - Hold WNS after detailed route, slow and fast
     - -33.0 ps, -30.9 ps
     - 
     - +0.7 ps, -10.9 ps
     - 

The figures are from the stage logs of each build folder (``logs/*.log``,
lines ``setup_wns``, ``hold_wns`` and ``GRT-9038``). The t12 column repeats
``runs/t12_top_route_and_signoff.rst``.

Where the overflow stayed
=========================

The global route congestion reports were binned by area (t15, in tracks over
the derated capacity): 8,669 in the channel between the rows, 1,120 in the
channels between the columns (vertical), 603 over the slices (M6), and 112 in
the north strip. Of the 1,293 nets named in the row channel's crowded gcells
in t16, 556 run between two repeaters and most others from a lower slice's
north pins (``out_data``, ``out_addr``, ``atsreq_*``) to repeaters: the
lower outer slices' outputs travel east or west along that channel towards
the merge and the ATS arbiter in the middle of the north strip. Only 123
gcell edges were short of tracks outright; the rest of the overflow is
against the 0.3 derating of M2 to M5.

The 12 violations that detailed routing left in t15 are M5 spacing at the
slice edges, two for each slice, at the same place on each (x = 121.9 um
and 122.7 um from the slice's west edge, on its north and south edges), next
to the slice abstract's M5 obstruction around its pins.

Timing after the detailed route of t15
======================================

Worst setup ends at the slow corner, on the router's extraction:

- ``u_slice0`` to ``u_ats.ats_req_va[19]``, -62.6 ps, and to the gather
  registers of ``u_merge.g_gather[0]``, -36.8 to -49.6 ps. The lower west
  slice's outputs cross about 350 um to the middle of the north strip. The
  slice's own side of these ports met its 220 ps budget with 220 to 318 ps
  to spare (``atsreq_va`` and ``out_data``), through INVx1 chains.
- ``u_slice3`` to ``in3_ready``, -60.1 ps: the slice's ready leaves 444 ps
  after its ``clk`` pin, and the top's wire, reset gate and port buffer take
  153 ps.
- The upper row's ingress, ``in4_va[16]`` to ``u_slice4``, -26.0 ps: the top
  takes 147 ps from the port to the pin, through two repeaters in series.

These led to the new slice port budgets of run r08.

The top's scan segments
=======================

From t14 on, each top segment is stitched between the last slice of its
chain (``u_slice3``) and its ``scan_out`` port, instead of in front of the
lockup latch that enters ``u_slice0``. The latch then keeps ``scan_in[k]`` as
its input, as in the RTL, and no slice pin changes net: t12's equivalence
checks at the top failed on exactly these eight latches. In t14 the stitch
gave segments of 1,395 to 1,396 flops (0.07%), with one lockup latch where a
segment changes from ``axil_aclk`` to ``clk``.
