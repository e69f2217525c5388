===================================
Four-state simulation after reset
===================================

``make four-state`` runs one short testbench for each level in the
simulator's four-state mode. Every register and memory starts at X, every
input is held at a known value, and each reset is applied at the minimum
length that IKARIA-WTP interfaces gives in its section Clocks and resets.
From the release of a reset on, the testbench fails on any unknown control
output at a rising edge of its clock. ``tck`` never runs except to load
SCAN_MODE.

What each level checks
======================

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Level
     - Checks
   * - ``wtp_slice``
     - ``in_ready``, ``out_valid``, ``atsreq_valid``, ``inv_done``,
       ``evt_*``, ``mbist_busy``, ``mbist_done`` and ``mbist_fail`` are known
       after ``rst_n`` (4 cycles), and the header, entry or failing address is
       known whenever its valid is 1. A write offered in the first cycle after
       reset misses, is answered, and leaves translated with its data intact
       through the write buffer. A second write on the page hits. After a
       second core reset, a write on the cached page misses again.
   * - ``wtp_top``
     - Every ``inN_ready``, ``tx_valid``, ``ats_req_valid``, ``ats_inv_ready``,
       ``ats_invcpl_valid``, the five AXI4-Lite ready and valid outputs,
       ``tdo``, and ``out_valid`` and ``test_mode`` at each slice's ports are
       known. The core ports are 0 while ``por_n`` or ``rst_n`` is low,
       ``ats_inv_ready`` while ``por_n`` is low, and the AXI4-Lite ports while
       ``axil_aresetn`` is low. All four resets are asserted at power-up, each
       released after its own minimum, with a write on slice 0 and a read of
       ID and CTRL offered in the first cycle after each release. SCAN_MODE is
       then loaded with 1 through the TAP, ``tck`` stops, and ``trst_n`` is
       pulsed for 40 ns. ``test_mode`` must read 0 at all six slices while
       ``trst_n`` is low, and a write through the write buffer must leave
       with its data. ``rst_n``, ``axil_aresetn`` and ``por_n`` are then
       applied alone, each followed by an access in its first cycle.

The testbench also fails if no control output is unknown before the first
reset, because the run would then not have started from X. It stops after
20 errors. The top testbench observes the slices only at their ports, so it
runs unchanged on the netlists.

First run
=========

The run used a clean export of commit ``bf48c83`` in
``build/checks/head_src``, with the command below.

.. code-block:: text

   make four-state

.. code-block:: text

   cycle 3: before reset in_ready x out_valid x atsreq_valid 0 inv_done 0 mbist_busy 0
   cycle 7: rst_n released after 4 cycles
   cycle 7: first lookup in the first cycle after reset, a miss
   cycle 19: request for page 000012345 on entry 0
   cycle 39: write to 000012345040 left translated to 0000abcdef040 with its data
   cycle 256: lookup on the cached page in the first cycle after a core reset, a miss
   510 cycles watched after reset, 0 errors
   four-state wtp_slice: PASS
   cycle 3: before reset in_ready xxxxxx tx_valid x ats_req_valid x awready x test_mode at the slices xxxxxx
   cycle 7: por_n and rst_n released after 4 clk cycles
   cycle 12: axil_aresetn released after 4 axil_aclk cycles
   cycle 23: register 000 reads 57545001
   cycle 45: trst_n released after 40 ns with tck stopped, test_mode at the slices 000000
   cycle 48: write to 000012345040 left on TX translated to 0000abcdef040 with its data
   cycle 983: SCAN_MODE loaded through the TAP, test_mode at the slices 111111
   cycle 1225: trst_n released after 40 ns with tck stopped, test_mode at the slices 000000
   cycle 1257: write to 000076543100 left on TX translated to 0000135790100 with its data
   cycle 1502: write to 000012345040 left on TX translated to 00002468ac040 with its data
   cycle 1723: register 000 reads 57545001
   cycle 1969: write to 000076543100 left on TX translated to 0000abcdef100 with its data
   2161 core cycles watched, 0 errors
   four-state wtp_top: PASS
   four-state: PASS

Failing runs
============

Two scratch copies of the RTL of the same export, each with one fault of the
design review record, were run through the same targets with the design list
pointed at the copy. Both failed as they should. The lines below are the
testbench's own messages, which the simulator reported as errors.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Fault
     - Target
     - Result
   * - R4: the valid bits of ``wtp_slice_lookup`` are cleared by the table
       clear alone, not by ``rst_n``
     - ``make four-state-slice``
     - ``cycle 18: unknown control output: in_ready 1 out_valid 0
       atsreq_valid 0 inv_done 0 evt xxx mbist busy 0 done 0 fail 0``, then
       ``cycle 19: beat 0 of the write to 000012345040 did not leave
       (out_valid x)``, stop after 20 errors, ``four-state wtp_slice: FAIL``,
       make status 2
   * - R5: the TAP's update register, which holds ``test_mode``, is reset by
       ``trst_n`` only on a ``tck`` edge
     - ``make four-state-top``
     - ``cycle 3: test_mode at the slices is xxxxxx with trst_n low``, then
       ``cycle 4: unknown TAP output: tdo 0 test_mode at the slices
       xxxxxx``, stop after 20 errors, ``four-state wtp_top: FAIL``, make
       status 2

In the R4 run the first lookup after reset gives an unknown hit, so the
event pulses and then ``out_valid`` turn unknown and no request is sent. In
the R5 run ``test_mode`` never leaves X, because ``tck`` does not run.

Netlist trial
=============

``make four-state-netlist`` runs both benches on netlists, with the kit's R
cell models and renamed L and SL copies. Before the final netlists exist, it
was tried on the stitched slice netlist of the same export (scan inserted,
placed, before repair) and on ``build/wtp_top/placed.v`` as it stood in the team's
build folder, which was built from a working copy and not from a
commit. Both passed with the same cycle numbers as the RTL.

.. code-block:: text

   make four-state-netlist FOUR_STATE_SLICE_NETLIST=build/checks/head_src/build/wtp_slice/stitched.v \
       FOUR_STATE_TOP_NETLIST=build/checks/top_placed_snapshot.v

.. code-block:: text

   510 cycles watched after reset, 0 errors
   four-state wtp_slice: PASS
   2161 core cycles watched, 0 errors
   four-state wtp_top: PASS

Final slice netlist
===================

The flow's final slice netlist (``build/wtp_slice/final/wtp_slice.v``) did
not compile, because it still holds the fill cells, and the L and SL fill
cells have no model (``no module, interface, program or primitive is named
FILLER_ASAP7_75t_SL``). ``make four-state-netlist`` now takes the slice
netlist that ``checks/final_netlist.tcl`` writes from the final DEF without
fill, tap and decap cells. On it the slice bench passed at commit
``aabb0c2``, run alone with the same settings as that target (absolute
paths, since the simulator runs in the build folder):

.. code-block:: text

   make -f checks/checks.mk four-state-slice FOUR_STATE_BUILD=$PWD/build/checks/final_four_state_try \
       FOUR_STATE_CELLS="<the kit models of four-state-netlist>" \
       FOUR_STATE_SLICE_DESIGN=$PWD/build/checks/final_netlist/wtp_slice.v

.. code-block:: text

   cycle 318: write to 000076543100 left translated to 0000135790100 with its data
   510 cycles watched after reset, 0 errors
   four-state wtp_slice: PASS

Not covered
===========

The run starts from X, not from a random state, and holds the inputs at one
set of values. Resets during a transfer and in each cycle of a crossing are
left to the function testbench. The top has no final netlist yet, so
``make four-state-netlist`` fails at the top.
