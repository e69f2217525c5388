===========================================
t12: the top routed, streamed and signed off
===========================================

Run t12 took the top from synthesis to GDS (``make top-gds``, 4 threads)
on the RTL frozen at ``173342c`` and the flow of ``365c1fa``, with the
slice views of ``build/wtp_slice/views`` (the slice of run r07), and then
ran the whole sign-off on it. The route is not clean and the top does not
sign off; this record says where it stands and why.

Flow figures
============

From the stage logs (slow corner unless named):

.. list-table::
   :header-rows: 1

   * - Stage
     - Top cells
     - Setup WNS, TNS
     - Hold WNS
   * - Placement, ideal clocks
     - 34,963
     - -13.5 ps, -42 ps
     - +17.0 ps
   * - Clock tree
     - 42,945
     - -201.0 ps, -36,105 ps
     - +15.0 ps (FF)
   * - Global route, after balance and repair
     - 47,364
     - -214.7 ps, -31,523 ps
     - +1.3 ps (FF)
   * - Final, the router's extraction of a route with faults
     - 47,364
     - -123.4 ps, -1,745 ps
     - -33.0 ps (SS), -30.9 ps (FF)

The tree reached the top's registers at 706.9 ps and the slices' ``clk``
pins at 484.0 ps on the placement's estimate, 18 levels. On the global
routes the balance step added 424 delay buffers on the top's early leaves,
20 on the slices' ``clk`` and 6 on ``axil_aclk``, and left the slices
within 15 ps of the top's registers at the slow corner.

The worst setup paths at global route are the upper row's ingress, as in
run t10: ``in3_data[16]`` to ``u_slice3`` at -199.9 ps before the slice
layers were closed. The port's budget is counted from a top register at
862.6 ps and the slice's registers take the data at its ``clk`` pin plus
its insertion delay, which leaves about 74 ps for the port buffer and the
crossing of the lower row, against about 270 ps that it takes.

Route
=====

The first detailed route of t12 ran top wires through the gaps that the
slice's abstract leaves on M1 to M5 and left 1,818 violations, most of
them over ``u_slice5``. The top now closes M1 to M5 over each slice, short
of its pins (``365c1fa``), so it crosses a slice only on M7 and the
abstract's open M6 tracks. Global route then overflowed by 22,329 tracks
on 13,787 gcell edges, mostly in the channels between the rows, and
detailed routing stopped with 4,629 violations after six rounds because
the count no longer fell. The final check of the filled layout counts
4,602: 4,103 of them lie in the channels between the two rows, 314 over
the upper row, 143 in the north strip and 42 over the lower row (1,774
shorts, 1,562 end-of-line keep-outs, 576 end-of-line spacings). Those
channels are 8.64 um tall, the next step of the row and M6 grids being
17.28 um, over the 12 um limit, and they hold about 2,000 of the repair's
repeaters besides the lower row's 1,260 north pins and the upper row's
675 south pins.

A trial that closed the row channels to cells (build
``/var/cache/wtp-build/t13``, not committed) missed setup by 2,245 ps after
placement repair and was stopped.

Sign-off
========

See the sign-off section of the README for the verdict, the failing
classes and their figures, and ``signoff/pending`` for each listed miss.
