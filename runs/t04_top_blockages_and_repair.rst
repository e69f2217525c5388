=======================================================
t04: soft blockages, reset synchronizers and repair effort
=======================================================

Run t04 took the RTL of 0d2d052 through the top's flow on the stand-in
slice, with five changes, each from a path or a picture of the runs before.
They were made one at a time on shorter runs, and t04 is the first run with
all five.

Changes
=======

- Soft placement blockages over the channels between the columns and the
  rows, and over the west strip beside the upper row. Merge logic had
  settled there, and from the channels its wires had no way east or west
  but every third M6 track over the slices.
- A global placement density of 0.8 instead of 0.6, so that the merge
  stays together in the north strip.
- The four flops of the ``por_n`` and ``rst_n`` synchronizers, found as the
  registers behind the ``inN_ready`` outputs, are fixed in the middle of the
  south strip. Their outputs close the six ready outputs directly, so they
  stand between them. The rest of the top takes a registered copy.
- Pins keep 5 tracks to their neighbours. The packed ATS pins had made the
  worst gcell of t02 at the die's north edge.
- The repair runs at the router's high effort. At normal effort it took the
  target for out of reach and stopped at -129 ps on the same database, and
  at high effort it reached -57 ps in 61 s on 4 threads.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - t02
     - t04
   * - Placed WNS, SS, ideal clocks
     - -172.7 ps
     - -53.4 ps
   * - Placed TNS
     - -22,443 ps
     - -3,290 ps
   * - Worst path
     - core reset to ``in5_ready``
     - ``in4_pasid`` to ``u_slice4``, over ``u_slice1``

The remaining misses were the ingress routes over the lower slices, against
the stand-in's setup of 250 ps, and the ATS completion routing (-34 ps).
