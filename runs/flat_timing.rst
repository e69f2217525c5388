=================================
Flat timing across the hierarchy
=================================

``make flat-timing`` times the top with all six slices read flat, from both
levels' final netlists and extracted wires. Each corner and mode runs in an
OpenSTA session of its own (``checks/flat_timing.tcl``, 4 threads). A session
fails on any negative slack, on a missing input, on a cell without a timing
view, on a driver with a load that no SPEF annotated, and on an unconstrained
endpoint. Each session prints one verdict line, and the target fails if any
session did.

None of the runs below used the top's final database, which did not exist
yet. The top netlist and SPEF of every run were a stand-in written from a
global route database. The figures therefore describe the stand-in and not
the final top.

What a session reads
====================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Input
     - Source
   * - Standard cells
     - The kit's NLDM Liberty of the corner (SS or FF) in R, L and SL, with
       the AO, INVBUF, OA, SIMPLE and SEQ groups at the releases that the
       top's flow reads
   * - SRAMs
     - ``fakeram_256x128`` and ``fakeram7_64x256`` from the platform, whose
       typical view is the only one and serves both corners
   * - Slice netlist
     - ``SLICE_FINAL_NETLIST``, which ``make slice-final-netlist`` writes from
       the final slice DEF without fill, tap and decap cells
   * - Slice wires
     - ``SLICE_FINAL_SPEF`` (``build/wtp_slice/final/wtp_slice.spef``), read
       once for each instance with ``read_spef -path u_sliceN``
   * - Top netlist and wires
     - ``TOP_FINAL.v`` and ``TOP_FINAL.spef``, where ``TOP_FINAL`` defaults to
       ``build/wtp_top/final/wtp_top``
   * - Constraints
     - ``flow/constraints/wtp_top.sdc`` in the mode named by
       ``SIGNOFF_MODE``, with propagated clocks

Where a SPEF has a copy for the corner beside it, such as
``wtp_top_slow.spef`` or ``wtp_slice_fast.spef``, that copy is read at that
corner instead. ``FLAT_TIMING_TOP_NETLIST``, ``FLAT_TIMING_TOP_SPEF``,
``FLAT_TIMING_SLICE_NETLIST`` and ``FLAT_TIMING_SLICE_SPEF`` name other
inputs, such as sign-off's ``parasitics/SS.spef`` of the slice.
``FLAT_TIMING_CORNERS`` and ``FLAT_TIMING_MODES`` narrow the run.

Setup is judged at the slow corner. Hold is judged at both corners. The
modes are func, shift, capture and mbist, which are the modes that sign-off
runs on the top. The layout mode is left out. It exists for the flow, and the
top's constraints time it exactly as func. In the current constraints mbist
also times the top as func does, but it stays in the run so that a later
difference shows.

Each session writes ``build/checks/flat_timing/CORNER_MODE.rpt`` with its
inputs, its figures and the worst five paths of each path group, setup and
hold, and keeps its whole log beside it.

Changes to the top's constraints in a flat session
====================================================

The top's constraints were written for a top that sees each slice as a
block. Read flat, four of their effects change, and the session restores
them.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Change
     - Reason
   * - The ten-period setup and the hold at the launching edge of the chain
       hop into each slice are set ``-through u_sliceN/scan_in*``.
     - The constraints set them ``-to`` the slice port, which is no endpoint
       once the slice is flat, so OpenSTA dropped them. Without this, the hop
       from ``u_slice4``'s lockup latch into ``u_slice3`` missed setup by
       488.8 ps in func mode.
   * - The SRAMs get 10% cell derating either way.
     - The slice's own constraints set this, since the SRAM view is typical
       only. The top's constraints derate every cell by 5%.
   * - In shift mode, a clock gate whose SE is held at 1 gets SE held at 0
       instead, and its enable check is taken off.
     - OpenSTA passes no rising edge through a clock gate held open by SE.
       Without the change, 34,542 endpoints of shift mode were unconstrained,
       most of them the SI pins of chains behind the 203 gates.
   * - In shift mode, the D check of each scan flop held on SI is taken off,
       and its D pin is left out of the unconstrained count.
     - The library checks D against the clock also while SE is 1, when the
       flop does not read D.

The port delays still count from the register nearest the mean arrival of
each clock, as the constraints measure it. Read flat, that mean takes in
the slices' registers too, while in the top's own timing it takes in only
the top's. On the 07:29 stand-in the reference of ``clk`` was
``u_slice1/u_miss_table.g_payload[3].key[53]`` at 872.2 ps at the slow
corner.

Stand-in of 07:29
=================

The top's global route database of 07:29 (sha256 ``4c005289...``), with its
wires estimated from the global routes. OpenROAD 26Q2 stops on this database
(``incompatible database schema revision 0.139 > 0.129``), so the router's
own tool wrote the stand-in, with the script below in
``build/flat_timing_dev/gr0729``. That session read setup at -218.9 ps and
hold at 37.1 ps at the slow corner, with the slices as blocks.

.. code-block:: tcl

   set flow_dir /work/main/flow/top
   set corners slow
   source $flow_dir/setup.tcl
   read_db /work/main/build/wtp_top/global_route.odb
   set ::clock_tree_built 1
   read_sdc $sdc_file
   set_propagated_clock [all_clocks]
   source $platform/setRC.tcl
   estimate_parasitics -global_routing -spef_file wtp_top.spef
   # taps dropped from the session's database, then
   write_verilog wtp_top.v

The slice was its final netlist (sha256 ``24341cad...``) and the flow's
final SPEF (sha256 ``66b356aa...``). The run was at commit ``3c49b3d``:

.. code-block:: text

   make -f checks/checks.mk flat-timing \
       FLAT_TIMING_BUILD=/work/main/build/flat_timing_dev/gr0729/run \
       TOP_FINAL=/work/main/build/flat_timing_dev/gr0729/wtp_top

.. list-table::
   :header-rows: 1
   :widths: 12 12 16 14 16 14 10 10

   * - Corner
     - Mode
     - Setup (ps)
     - Failing
     - Hold (ps)
     - Failing
     - Time (s)
     - Verdict
   * - slow
     - func
     - -209.7
     - 1,033
     - 30.4
     - 0
     - 189
     - FAIL
   * - slow
     - shift
     - 236.5
     - 0
     - 35.1
     - 0
     - 163
     - PASS
   * - slow
     - capture
     - -209.7
     - 1,033
     - 30.4
     - 0
     - 182
     - FAIL
   * - slow
     - mbist
     - -209.7
     - 1,033
     - 30.4
     - 0
     - 189
     - FAIL
   * - fast
     - func
     -
     -
     - 3.9
     - 0
     - 170
     - PASS
   * - fast
     - shift
     -
     -
     - 6.3
     - 0
     - 156
     - PASS
   * - fast
     - capture
     -
     -
     - 3.9
     - 0
     - 168
     - PASS
   * - fast
     - mbist
     -
     -
     - 3.9
     - 0
     - 168
     - PASS

The target took 23 min 15 s and ended with ``flat-timing: FAIL (3 of 8
sessions)`` and make status 2. Every session found no loaded driver without
wires and no unconstrained endpoint. It left out 62 drivers without a load. On the 04:12 stand-in these
were 38 unused AXI4-Lite input ports and the unused carry output of four
full adders in each slice.

The worst setup path runs from ``in3_data[16]`` through the top's repeaters
and four of the slice's hold buffers into
``u_slice3/u_ingress.data0[16]``, the upper row's ingress, which misses by
209.7 ps. The next four are also ``in3_data`` bits. The worst hold at the
fast corner is 3.9 ps, from the ports ``ats_inv_reqid[14]`` and
``ats_inv_pasid[8]``, and 4.0 ps from ``in2_data[14]`` into
``u_slice2/u_ingress.data0[14]``. In shift mode the worst hold is 6.3 ps on
a chain hop in ``u_merge``.

Stand-in of 04:12
=================

The first runs used the top's earlier global route database of 04:12
(sha256 ``919eaf07...``), made in the same way, with the same slice inputs.
At commit ``3c49b3d`` the target took 25 min 48 s and failed all eight
sessions.

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 18 18 14

   * - Corner
     - Modes
     - Setup (ps)
     - Failing
     - Hold (ps)
     - Failing
   * - slow
     - func, capture, mbist
     - -120.0
     - 991
     - -93.7
     - 99
   * - slow
     - shift
     - 325.2
     - 0
     - -93.7
     - 99
   * - fast
     - func, capture, mbist
     -
     -
     - -106.7
     - 376
   * - fast
     - shift
     -
     -
     - -106.7
     - 370

Setup missed on the upper row's ingress, from ``in3_data[73]`` into
``u_slice3/u_ingress.data0[73]``. Hold missed on chain hops between the
gated beat registers of ``u_merge``. On the worst of them the capturing
register's clock arrived 195 ps after the launching one's at the fast
corner. The router's own report of that database read -96.5 ps
of setup and -80.5 ps (slow) and -95.3 ps (fast) of hold, with the slices as
blocks.

Sessions took 156 to 224 s over both stand-ins. About 33 s went to
reading both netlists and the seven SPEF files, and 62 to 93 s to reading
the constraints, whose port delays measure every register's clock arrival.
An early session of the script, measured with ``/usr/bin/time -v``, peaked
at 4.3 GB. Before the session found all held flops and gates first and changed
the constraints after, each shift session took 11 minutes, since every query
after a change simulated the constants again.

Failing inputs
==============

Each of these ran one session, at commit ``3c49b3d`` on the stand-in of
04:12, and make ended with status 2.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Bad input
     - Result
   * - Slice SPEF that does not exist
     - ``FAIL (cannot read .../missing.spef)`` at once
   * - Default ``TOP_FINAL``, before the top's final database exists
     - ``FAIL (cannot read /work/main/build/wtp_top/final/wtp_top.v)``
   * - The top's SPEF given as the slice's
     - ``20196 loaded drivers unannotated, 38 unloaded ones left out, 177528
       partially annotated``, then ``FAIL (20196 loaded drivers unannotated,
       such as u_slice0/_26490_/Y, and 177528 partially annotated)`` after
       48 s
   * - Slice netlist in which one inverter names the cell
       ``INVx1_ASAP7_75t_X``
     - ``FAIL (6 cells without a timing view, such as u_slice0/_26801_
       (INVx1_ASAP7_75t_X))``, one for each slice
   * - Mode ``scan``
     - The constraints stop with ``unknown mode scan``, and the target
       reports ``FAIL (sta stopped with status 1, log in ...)``
   * - Empty ``wtp_top_fast.spef`` beside a missing ``wtp_top.spef``
     - The fast session read the corner's copy and stopped on its syntax
       error. The slow session reported that it cannot read
       ``wtp_top.spef``

Open points
===========

* No run has used the top's final netlist and extracted SPEF. The check is
  to be run again once ``make top-final`` has written them.
* The flat mean arrival of each clock takes in the slices' registers, so
  the port budgets are counted from another register than in the top's own
  timing. On the 07:29 stand-in the flat setup at the ports (-209.7 ps) was
  close to the router's figure with the slices as blocks (-218.9 ps).
* Only the flow's single slice SPEF was used. The flow writes no copy for
  each corner, and sign-off's ``SS.spef`` and ``FF.spef`` of the slice were
  identical.
* ``make flat-timing`` is not yet part of ``make project-checks-top``.

Final top database, run t12
===========================

``make flat-timing`` at ``365c1fa`` on run t12's final top netlist and SPEF
(the router's extraction, kept despite the route's faults) and the final
slice netlist and SPEF of run r07. Each session took 255 to 300 s.

.. list-table::
   :header-rows: 1

   * - Corner and modes
     - Setup
     - Hold
     - Verdict
   * - slow: func, capture, mbist
     - -168.6 ps, 534 failing ends
     - +4.1 ps
     - FAIL
   * - slow: shift
     - +304.8 ps
     - +4.1 ps
     - PASS
   * - fast: func, capture, mbist
     - 
     - -3.5 ps, 2 failing ends
     - FAIL
   * - fast: shift
     - 
     - -2.3 ps, 2 failing ends
     - FAIL

The setup misses are the upper row's ingress (run t12). No session had an
unconstrained end or an unannotated driver.

Final top database, run t21
===========================

``make flat-timing`` at ``dd11825`` on run t21's final top netlist and SPEF
and the final slice netlist and SPEF of run r08. Each session took 245 to
307 s.

.. list-table::
   :header-rows: 1

   * - Corner and modes
     - Setup
     - Hold
     - Verdict
   * - slow: func, capture, mbist
     - -70.4 ps, 323 failing ends
     - +31.7 ps
     - FAIL
   * - slow: shift
     - +386.7 ps
     - +31.7 ps
     - PASS
   * - fast: func, shift, capture, mbist
     - 
     - +10.3 ps
     - PASS

The worst setup path runs from ``in4_data[80]`` to
``u_slice4/u_ingress.data0[80]``, the upper row's ingress, as on the top's
own extraction (-56.0 ps there against the slice's timing view). No session
had an unconstrained end or an unannotated driver.
