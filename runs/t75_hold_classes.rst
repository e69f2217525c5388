==========================================
Hold buffers of top run t75 by path class
==========================================

Release 1.1's routed top (run t75) holds 14,236 hold buffers of its own
among 49,328 routed cells, as the cell growth count of its final DEF gives
them. This record counts them by the class of path that each one repairs,
so that each large class can be fixed at its cause. Chain hops in shift
mode hold 7,831 of them (55%) and the ingress paths from the ``inN_*``
ports into the slices 4,524 (32%).

How the count was made
======================

``make hold-classes`` runs ``checks/hold_classes.tcl`` in the router's own
tool and then compares its total with the cell growth count
(``checks/cell_growth.py``) of the same DEF. The run was on commit
``edd6422`` with the new target and script, on t75's final DEF and SPEF
and the views of slice run s23:

.. code-block:: text

   make -f checks/checks.mk hold-classes \
       TOP_FINAL=/var/cache/wtp-build/t75/final/wtp_top \
       HOLD_CLASSES_VIEWS=/var/cache/wtp-build/s23/views \
       HOLD_CLASSES_BUILD=/var/cache/hold_classes/run

The script follows each hold buffer back through single-input cells
(buffers, inverters and delay cells) to the pin that drives its path, and
forward through them to every end that it feeds. A chain of hold buffers
gives each of its cells the ends of the whole chain. The pair of driver and
end gives the class, in the order of the table below, and a buffer whose
loads reach several classes counts in the first of them. A lockup latch's
D counts as a chain hop, as the constraints' multicycle list treats it.
Two top registers share a leaf clock driver when the same cell drives both
clock nets.

Every class is then timed at the fast corner with the extracted wires,
chain hops in shift mode and the others in func mode. For each buffer the
worst hold path through its output gives the slack, and the delay of the
hold buffers on that path. A buffer is counted as needed at FF when that
slack is less than that delay, so that its path would miss hold without
them, the change of wire delay left aside. The worst, median and best
buffer's path of each class go into ``paths.rpt`` in the build folder.

The whole target took 13 s of wall time (the script 7 s, the cell growth
count 6 s) and at most 1.5 GB, on 4 threads.

Results
=======

.. code-block:: text

   hold-classes: total 14236 hold buffers, 14236 classified, 0 not classified, 20 reach several classes
   hold-classes: 7265 of 14236 hold buffers needed at FF, on paths whose slack is less than their hold buffers' delay
   hold-classes: 14236 hold buffers traced, 14236 in the cell growth count
   hold-classes: PASS

*Ends* are the distinct end pins of a class's buffers. Slack is the worst
and median hold slack at FF through the class's buffers, with the buffers
in place.

.. list-table::
   :header-rows: 1
   :widths: 6 44 10 8 10 10 12

   * - Order
     - Class
     - Buffers
     - Ends
     - Worst (ps)
     - Median (ps)
     - Needed at FF
   * - 1
     - Ingress to the lower row (``u_slice0`` to ``u_slice2``)
     - 3,682
     - 663
     - 5.2
     - 27.8
     - 3,677
   * - 1
     - Ingress to the upper row (``u_slice3`` to ``u_slice5``)
     - 842
     - 376
     - 5.7
     - 31.0
     - 648
   * - 2
     - Chain hop, shared leaf clock driver
     - 23
     - 23
     - 18.6
     - 25.4
     - 0
   * - 2
     - Chain hop, separate leaf clock drivers
     - 7,787
     - 5,545
     - 12.3
     - 30.8
     - 1,824
   * - 2
     - Chain hop into or out of a slice
     - 0
     - 0
     -
     -
     -
   * - 2
     - Chain hop, ``scan_in*`` port to lockup latch
     - 21
     - 8
     - 30.3
     - 35.6
     - 20
   * - 3
     - Slice to top register
     - 311
     - 119
     - 44.5
     - 98.5
     - 0
   * - 4
     - Top register to slice
     - 22
     - 22
     - 24.3
     - 30.6
     - 0
   * - 5
     - Top register to top register, same clock
     - 0
     - 0
     -
     -
     -
   * - 6
     - Crossing between ``clk`` and ``axil_aclk``
     - 13
     - 2
     - 48.4
     - 71.7
     - 11
   * - 7
     - Logic to top register (``clk``)
     - 618
     - 149
     - 31.1
     - 35.6
     - 523
   * - 7
     - Input port ``ats_*`` to top register (``clk``)
     - 300
     - 54
     - 37.5
     - 44.8
     - 300
   * - 7
     - Top register (``clk``) to output port ``tx_*``
     - 289
     - 289
     - 34.7
     - 39.4
     - 0
   * - 7
     - Logic to top register (``axil_aclk``)
     - 137
     - 49
     - 17.6
     - 27.7
     - 98
   * - 7
     - Top register (``clk``) to logic input
     - 116
     - 25
     - 51.3
     - 100.3
     - 116
   * - 7
     - Logic to logic input
     - 35
     - 97
     - 19.9
     - 42.7
     - 16
   * - 7
     - Input port ``s_axil_*`` to logic input
     - 20
     - 13
     - 19.5
     - 22.3
     - 19
   * - 7
     - Input port ``ats_*`` to logic input
     - 10
     - 3
     - 27.8
     - 34.2
     - 10
   * - 7
     - Top register (``tck``) to top register (``tck``)
     - 6
     - 6
     - 22.4
     - 26.3
     - 0
   * - 7
     - Top register (``axil_aclk``) to logic input
     - 3
     - 3
     - 71.7
     - 94.6
     - 2
   * - 7
     - Input port ``tx_*`` to logic input
     - 1
     - 1
     - 39.1
     - 39.1
     - 1
   * - 
     - Total
     - 14,236
     -
     -
     -
     - 7,265

Class 5 is empty because every path between two registers of one clock
that holds a buffer passes a logic cell (in the examples, the multiplexer
in front of an enable register), and a path that passes logic is named by
the logic's side. The worst hold
path through each such buffer names the registers and ports behind the
logic. Of the 618 buffers of *logic to top register* (``clk``), 384 are
timed from ``ats_*`` ports, 126 from ``clk`` registers, 58 from
``tx_ready`` and 50 from ``axil_aclk`` registers. All 116 of *top register
(clk) to logic input* are timed between ``clk`` registers, mostly
``u_ats.cpl_addr`` into ``u_ats.slice_cpl_addr``. For every class without
logic, the timed ends agree with the traced ones for every buffer.

Chain hops
==========

The top has 11,154 chain hops between two of its registers, and 3,971 of
them have both clock pins on the same leaf driver. The hold buffers avoid
those almost entirely. 23 buffers stand on 23 of the 3,971 shared-leaf
hops, and none of them is needed at FF. The other 7,787 stand on 5,545 of
the 7,183 hops between registers of different leaf drivers, 1,824 of them
needed at FF. No hold buffer stands on a slice's ``scan_in`` or
``scan_out`` pin. 21 buffers stand between the ``scan_in`` ports and the
lockup latches.

The worst hop leaves ``u_inv_fanout`` for ``u_mbist``, and its capture
clock comes 55.6 ps after its launch clock once the common path is
credited:

.. code-block:: text

   379.6  379.6   clock network delay (propagated)
    23.4  463.7 v hold33153/Y (BUFx4_ASAP7_75t_R)
   440.5  440.5   clock network delay (propagated)
    -5.3  443.2   clock reconvergence pessimism
          12.3   slack (MET)

Example paths
=============

Each line is the worst hold path at FF through the named buffer, with the
part of its delay that lies in hold buffers.

.. list-table::
   :header-rows: 1
   :widths: 18 12 44 10 16

   * - Class
     - Buffer
     - Path
     - Slack (ps)
     - Hold buffers (ps)
   * - Chain hop, separate leaves
     - ``hold33153``
     - ``u_inv_fanout.inv_addr[3]`` to ``u_mbist.status_fail_addr[46]/SI``
     - 12.3
     - 20.6
   * - Chain hop, separate leaves
     - ``hold39880``
     - ``u_merge...g_beat[0].data_q[54]`` to ``u_merge...g_beat[1].data_q[54]/SI``
     - 30.8
     - 14.5
   * - Chain hop, shared leaf
     - ``hold40932``
     - ``u_ats.slice_req_ready[0]`` to ``u_ats.slice_req_ready[1]/SI``
     - 18.6
     - 13.0
   * - Chain hop, port to lockup
     - ``hold35695``
     - ``scan_in[1]`` to ``g_chain[1].u_lockup.u_latch/D``
     - 30.3
     - 33.7
   * - Ingress, lower row
     - ``hold31830``
     - ``in0_ro`` to ``u_slice0/in_ro``
     - 5.2
     - 35.4
   * - Ingress, lower row
     - ``hold45832``
     - ``in1_data[6]`` to ``u_slice1/in_data[6]``
     - 27.8
     - 84.6
   * - Ingress, upper row
     - ``hold31592``
     - ``in4_data[22]`` to ``u_slice4/in_data[22]``
     - 5.7
     - 25.8
   * - Slice to top register
     - ``hold46044``
     - ``u_slice4/out_len[4]`` to ``u_merge...header_q[13]/D``
     - 44.5
     - 19.2
   * - Top register to slice
     - ``hold33960``
     - ``u_inv_fanout.inv_pasid[102]`` to ``u_slice5/inv_pasid[2]``
     - 24.3
     - 13.9
   * - Crossing
     - ``hold33087``
     - ``u_axil.mbist_start`` to ``u_mbist.axil_start_q/D``
     - 48.4
     - 64.1
   * - Logic to top register
     - ``hold35738``
     - ``ats_inv_reqid[4]`` to ``u_inv_queue.incoming[62]/D``
     - 31.1
     - 59.4
   * - ``ats_*`` port to top register
     - ``hold35442``
     - ``ats_cpl_addr[13]`` to ``u_ats.cpl_addr[13]/D``
     - 37.5
     - 73.8
   * - Top register to ``tx_*``
     - ``hold54093``
     - ``u_merge.tx_data[453]`` to ``tx_data[453]``
     - 34.7
     - 15.9
   * - ``tck`` domain
     - ``hold40174``
     - ``u_tap.u_status_sync.first_stage[49]`` to ``second_stage[49]/D``
     - 22.4
     - 11.9

The ingress paths are needed at FF because the slice's fast view asks
136 ps of hold at its input pins, behind a clock pin that the top's tree
reaches 81 ps before the mean register clock that the ports' delays count
from. The worst of them:

.. code-block:: text

   379.0  379.0   clock network delay (propagated)
     0.0  379.0 v input external delay
    27.9  434.5 v hold31830/Y (BUFx4_ASAP7_75t_R)
    12.5  447.0 v hold31831/Y (BUFx2_ASAP7_75t_R)
   297.6  297.6   clock network delay (propagated)
   136.3  441.8   library hold time
           5.2   slack (MET)

The lower row holds 5.6 buffers per ingress pin, the upper row 2.2.

Failure seen
============

The target was run once on a copy of the DEF in which the filler
``FILLER_0_10`` was renamed ``hold_filler_0_10``. The cell growth count
takes it for fill by its master, and the script for a hold buffer, which
it cannot trace. make stopped with status 2:

.. code-block:: text

   hold-classes: not classified: hold_filler_0_10 (FILLER_ASAP7_75t_R is no single-input cell)
   hold-classes: FAIL (1 of 14237 hold buffers not classified)
   hold-classes: 14237 hold buffers traced, 14236 in the cell growth count
   hold-classes: FAIL (the script stopped with status 1, log in /var/cache/hold_classes/run_bad_filler/run.log)
   hold-classes: FAIL (the totals differ, cell growth count in /var/cache/hold_classes/run_bad_filler/growth.log)

A second copy renamed the NAND2 ``_26143_`` to ``hold_26143_`` in the DEF
and its SPEF. Both counts then read 14,237, and the script failed on the
one buffer that it could not classify. A SPEF that could not be read made
the target fail as well.

Not checked
===========

- The slow corner was not timed, so a buffer that is not needed at FF may
  still be needed at SS. 6,971 buffers are not needed at FF, among them
  5,987 on chain hops and all 311 from the slices to top registers.
- The capture and MBIST modes were not timed. Chain hops were timed in
  shift mode alone and the other classes in func mode alone.
- *Needed at FF* leaves aside the change of wire delay when the buffers go.
- The slices' own hold buffers are not counted. The slice's views stand in
  for its logic.
