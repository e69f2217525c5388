=============================================
t10: top clock balance on the global routes
=============================================

Runs t10a and t10b reran the top's global route stage (``make
top-global-route``, 4 threads) from t09b's clock tree, on the flow of
d029d01 with the new balance step uncommitted and the slice views of
``build/wtp_slice/views``. Both end at global route; neither was routed in
detail. The stage as committed in 416dd9c, which only names the delay
buffers differently, repeated t10b's figures exactly. Port slack by group
comes from ``make top-port-slack`` on t10b's ``global_route.odb``, and from
the same timing of the saved databases of t09b and t10a.

Cause
=====

The tree stage balances the top's registers against the slices' registers
(the slice's ``clk`` pin plus the insertion delay of its timing view) on the
placement's estimate. On t09b's global routes the top's registers grew far
more than the slices' branches. Timed on the same database first with the
placement estimate and then with the routes (slow corner, late arrivals):

.. list-table::
   :header-rows: 1

   * - Registers
     - Placement estimate
     - Global routes
   * - ``u_merge`` (8,782)
     - 771.3 ps
     - 982.0 ps
   * - ``u_ats``, ``u_inv_queue``
     - 768.6, 768.4 ps
     - 960.3, 963.5 ps
   * - ``u_counters`` (649), ``u_mbist`` (102)
     - 748.4, 758.9 ps
     - 802.1, 841.9 ps
   * - slice ``clk`` pins
     - 467 to 498 ps
     - 520 to 565 ps

The growth sits in the buffers of the north strip's trunk and leaf nets,
which drive more wire on the routes than on the estimate: one trunk net of a
``u_merge`` branch went from 7.5 fF and 49 ps on the estimate to 17.4 fF and
97 ps on the routes. The layers' capacitance per micron differs by less
than a third, so the routes there are about twice as long as the estimate;
the routes themselves were not drawn. The wires' own delays stay at 40 ps or
less. The axil_aclk delay chain and the slices' short branches stay where
the estimate put them. At global route the top's registers therefore came
141 to 187 ps after each slice's registers (slow corner, nominal), and the
registers outside the north strip 140 to 180 ps before those inside it.

Fix
===

The global route stage now times the tree on the routes and balances it
there before repair (``flow/top/clock_balance.tcl``):

- t10a: buffers on the net into each slice's ``clk`` pin and on the
  axil_aclk port, one at a time, until each slice's registers and the mean
  of axil_aclk's lie within 10 ps of the mean of clk's top registers.
- t10b: first, each leaf net of clk whose registers lead the top's mean by
  more than the tree's skew bound (30 ps) gets one buffer per round until it
  is within 10 ps, the mean being fixed before any delay; then the slices and
  axil_aclk as in t10a. Seven rounds; 478 leaf buffers, 45 on the slices and
  9 on axil_aclk.

From the stage log of t10b::

  clock balance: routed tree, slow, top's registers at 920.3 ps, behind each slice's by 171.0, 155.0, 148.0, 187.0, 165.7, 141.2 ps
  global_route: 478 delay buffers on the top's early leaves, 45 on the slices' clk, 9 on axil_aclk
  clock balance: balanced, slow, top's registers at 928.9 ps, behind each slice's by -15.9, -5.1, -11.8, -0.0, -18.5, -18.2 ps
  clock balance: balanced, fast, top's registers at 596.3 ps, behind each slice's by 9.0, 20.6, 9.9, 23.5, 11.6, 0.3 ps

After the repair that follows, ``make top-port-slack`` reads the top's
registers 12 to 31 ps before each slice's at the slow corner and within
15 ps at the fast one. The top's own registers span 955 to 1,003 ps from
the 5th to the 95th percentile (late arrivals, timed on the saved
database), against 803 to 1,002 ps on t09b.

Before and after
================

.. list-table::
   :header-rows: 1

   * - Figure
     - t09b
     - t10a, slices and axil_aclk
     - t10b, leaves too
   * - Setup WNS and TNS on the routes, before repair
     - -357.6 ps, -224,556 ps
     - -289.0 ps, -27,711 ps (balanced)
     - -119.1 ps, -18,068 ps (balanced)
   * - Setup WNS and TNS after repair
     - -300.5 ps, -201,606 ps
     - -174.2 ps, -24,271 ps
     - -96.5 ps, -9,529 ps
   * - Hold WNS after repair, SS and FF
     - -87.9, -93.0 ps
     - -101.3, -123.0 ps
     - -80.5, -95.3 ps
   * - Edges over adjusted capacity, tracks over
     - 9,210, 9,518
     - 11,850, 12,293
     - 10,751, 11,084
   * - Top cells, area
     - 43,282, 7,595 um2
     - 46,548, 7,850 um2
     - 46,877, 7,880 um2
   * - Upper ingress, lower ingress
     - -293.3, -150.4 ps
     - -126.1, -7.7 ps
     - -95.4, -2.3 ps
   * - ``in_ready``, upper and lower rows
     - +144.3 ps (all)
     - -30.0, +22.1 ps
     - -55.1, -16.8 ps
   * - Slices to the top's registers
     - -16.2 ps (``mbist_busy``)
     - -174.2 ps (``mbist_busy``)
     - -86.5 ps (``atsreq_va``), -50.7 ps (``mbist_busy``)
   * - Top's registers to the slices
     - -188.9 ps (``atsreq_ready``)
     - -9.3 ps
     - -33.5 ps (``atscpl_addr``)

The edges over the adjusted capacity all have free tracks. A second setup
repair on t10b's routes was tried and taken back by the repair itself
(WNS -96.3 ps, TNS -9,564 ps), so the repair has converged on this tree.

What the ports still miss
=========================

The upper row's ingress misses by 80 to 95 ps (slices 4, 5 and 3). On
t10b's worst path (``in3_data[73]`` to ``u_slice3``) the port's data leaves
at 518 ps after the reference register's late clock arrival of 968.1 ps,
crosses the lower row in 203.7 ps through the input buffer and four
``BUFx12f`` repeaters, and meets the slice's ``clk`` pin at its early
arrival of 649.1 ps; the report gives no reconvergence credit between the
port's reference register and the slice. At a clock
latency of about 920 ps the 5% derates on either side take about 80 ps from
every port path in this way; inside the slice, at 245 ps of latency, they
take about 25 ps.

The slice cannot give this back. Its flat timing view already carries its
own slack: timed alone on its routed database and SPEF (functional mode,
slow corner), its worst ingress paths have +43.1 ps (``in_data[92]`` to
``u_ingress.data0[92]``, through four hold buffers) and +48.9 ps
(``in_valid`` to the enable of ``u_ingress.u_header_gate``, through none).
Moving the ingress budget from the slice to the top only changes what each
side is asked for; the flat slack at the top stays at -95 ps until either
side becomes faster. The gap is larger than the slice's slack, so the
budgets were left as they are and neither set of constraints changed.

The crossing itself is long because its repeaters can only stand in the
channels. On t10b the worst net leaves the port at x = 213 um, is
buffered at x = 178 um in the south strip, runs west to the channel at
x = 119 um, climbs it through three repeaters and turns east in the row
channel to the slice pin at x = 224 um, y = 164 um: about twice the
direct way. A trial on t10b's database that removed the 1,658 repeaters of
the upper ingress and drove each net from a ``BUFx16f`` port buffer
instead made it worse: 47.7 fF on the worst net, 477 ps of slew at the
slice pin and -269.7 ps of setup slack on the routes, and the legalizing
moved cells by up to 73 um. It was not kept.

Two changes would close the upper ingress. Neither is in this run.

- A register stage at the top on the upper row's ingress, as a two-entry
  skid buffer per upper port next to the south pins. The port side then has
  the top's usual 395 ps inside, and the crossing a full cycle less the
  slice's 275 ps, about 640 ps. ``inN_ready`` of the upper ports comes from
  the skid buffer's own state, which also removes the upper ``in_ready``
  miss (-55 ps), and the handshake at the port keeps its cycle. It costs one
  cycle of ingress latency on three of the six ports and about 450 flops
  per upper slice for 224 ingress bits. Whether the lower row takes the
  same stage, so that all six ports keep one latency, and what the extra
  cycle does to the ordering between ports are for the design review that
  an architecture change needs.
- Without a new stage: raise the slice's ingress hold budget (its ``-min``
  of 0 ps) to the top's least ingress delay, so that the slice's flow no
  longer pads 221 of its 232 ingress ends with three or four hold buffers
  (about 40 ps each at the slow corner), which the top must then hold at
  the fast corner; and make ``in_valid`` and ``in_sop``, which have no hold
  buffers to lose, reach their registers and clock gate roughly 95 ps
  sooner inside the slice. Each 100 ps less clock latency at the top
  returns about 10 ps on the port paths as well. A trial tree from t09b's
  placement with ``BUFx16f`` and ``BUFx24`` cells in its trunk and root
  reached the top's registers at 665.0 ps instead of 724.4 ps at the tree
  stage, with 19 levels instead of 17, worth about 6 ps there; it was
  stopped before its repair and global route.

Open
====

- Setup misses on the lower row's outputs into ``u_ats`` (-86.5 ps): the
  slice pin drives the 30.8 fF crossing wire itself, and the repair leaves a
  ``BUFx3`` at 136 ps slew on the crossing of the upper slice. The
  ``mbist_busy`` paths miss by 50.7 ps; on t09b the worst of them ran
  through six repeaters and five gates of ``u_mbist`` to ``mbist_start``.
- Hold fails on 369 ends inside ``u_merge`` at the fast corner (-95.3 ps in
  the stage report, -106.7 ps when ``make top-port-slack`` times the saved
  database; the cause of that difference was not looked for). Some of
  ``u_merge``'s registers are clocked as late as 1,120 ps, against a 95th
  percentile of 1,003 ps, and the balance step only delays early leaves.
  The hold repair on t10b found 1,636 ends short and inserted 4,256 hold
  buffers. By its log, the rows of the north strip are packed where 890 of
  the remaining fixes would go, and most of the ends left have no setup
  slack to give up.
- The repair after the balance moves the top's mean down by 12 ps, so the
  slices end 12 to 31 ps late at the slow corner; the balance is not run
  again after the repair.
- Detailed route, fill, the top's GDS and the top's sign-off were not run:
  setup misses by 96 ps at global route, beyond the 50 ps at which the flow
  starts detailed routing.
