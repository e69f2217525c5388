=============================================
Scan chains and scan shift on the top netlist
=============================================

The top's eight chains each run from ``scan_in[k]`` through the top's own
segment k and then through chain k of slices 0, 1, 2, 5, 4 and 3 to
``scan_out[k]``. Two targets check them on the top's final database.
``make top-scan-chains`` reports the chains, and ``make scan-shift-top``
shifts patterns through them in the final top netlist with the final slice
netlists inside.

The runs recorded here were made on a pre-final stand-in, because the top's
final database does not exist yet. The stand-in is the top's previous
global route, from before the ingress skid registers were added to the RTL.
It has no detailed routes and no fill. Every figure below belongs to that
stand-in and must be measured again on the final database.

Chain report
============

``checks/top_scan_chains.tcl`` reads the database and follows each chain by
object, from the ``scan_in[k]`` port through buffers and inverters to the
next scan input it reaches. That input is a scan flop's SI, a lockup
latch's D, a slice's ``scan_in`` bit or a ``scan_out`` port. Each flop's and
latch's clock is traced back through the clock tree and the clock gates to
its port. A slice adds the length and inversions of its chain of the same
number, taken from the slice's chain report
(``build/wtp_slice/reports/scan_chains.txt``), and that chain must end in
its lockup latch. The script uses no instance or net names. Only the ports
``scan_in`` and ``scan_out`` are named, and the expected slice order is the
make variable ``TOP_SCAN_SLICE_ORDER``.

The check fails when any of the following holds:

- a net on the path reaches no scan input, or more than one
- a chain ends on another chain's ``scan_out``, or enters a slice at
  another bit
- a top flop feeds a flop on another clock without a latch between them
- a top flop or a port feeds a slice without a latch between them
- a slice's chain has no lockup latch before its ``scan_out``
- the slices are passed in another order than the documented one
- a top scan flop is on no chain
- the chain lengths, or the top segments, spread by more than 2% of the
  longest

The report goes to ``build/wtp_top/reports/scan_chains.txt``, where it
replaces the stitcher's report of the same name. It has one summary line
per chain, its lockups, and every cell in order with its master, role,
running shift count and clock.

Shift run
=========

The bench (``tests/scan_shift/wtp_top_scan_shift_tb.sv``) starts from X with
the kit's cell models and the SRAM models of ``tb/sram``. It first pulses
``trst_n``, loads SCAN_MODE through the TAP and sets ``test_mode``, then
reads SCAN_MODE back. It expects 0 after ``trst_n`` and 1 after the update.
Then it releases ``por_n``, ``rst_n`` and ``axil_aresetn`` over 4 clocks with
``tck`` stopped. ``clk`` and ``axil_aclk`` pulse together at 10 ns, as the
clock control drives them in shift mode, with ``scan_en`` at 1.

Three patterns of twice the longest chain go through every chain: a walking
one, a walking zero and a pseudo-random sequence. Each ``scan_out[k]`` must
return what entered ``scan_in[k]`` exactly the chain's length earlier,
inverted when the chain's inversion count is odd. Lengths and inversions
come from the top's chain report. ``scan_out`` is sampled while ``clk`` is
low, when the last slice's lockup latch is open, so the latches add no
shift. Then ``scan_en`` goes to 0 for one capture pulse, and a fourth
pattern shifts the captured state out. After the capture the bench checks
only that the chains still shift, that no captured bit is unknown, and that
each chain holds at least one changed bit. It does not predict the captured
values, since that needs ATPG, which is out of scope.

Stand-in
========

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Input
     - Path and identity
   * - Top database
     - copy of ``build/wtp_top/global_route.odb`` of 04:12 in
       ``build/checks/top_standin/global_route.odb``, SHA-256 ``919eaf07``
   * - Top netlist
     - written from it by ``make top-final-netlist``: 46,883 cells after
       12,404 tap cells were dropped, SHA-256 ``f91df951``
   * - Slice netlist
     - ``make slice-final-netlist`` from
       ``build/wtp_slice/final/wtp_slice.def``: 31,424 cells
   * - Slice chain report
     - ``build/wtp_slice/reports/scan_chains.txt``

The simulated design has 235,427 cells, 46,883 in the top and six times
31,424 in the slices, and 42 SRAM models.

First run
=========

In a clean export of commit ``441a2bc`` (``build/checks/export_441a2bc``),
with the report and netlist written beside the stand-in, so that the
flow's own report was left alone. The simulator ran with 4 threads.

.. code-block:: text

   make -f checks/checks.mk scan-shift-top \
       TOP_FINAL_ODB=/work/main/build/checks/top_standin/global_route.odb \
       TOP_FINAL_NETLIST=/work/main/build/checks/top_standin/record_441a2bc/wtp_top.v \
       TOP_SCAN_CHAIN_REPORT=/work/main/build/checks/top_standin/record_441a2bc/scan_chains.txt \
       SLICE_FINAL_DEF=/work/main/build/wtp_slice/final/wtp_slice.def \
       SCAN_CHAIN_REPORT=/work/main/build/wtp_slice/reports/scan_chains.txt \
       TOP_SLICE_LEF=/work/main/build/wtp_slice/views/wtp_slice.lef

.. list-table::
   :header-rows: 1

   * - Chain
     - Top flops
     - Shifts
     - Inversions
     - Buffers
     - Lockups
   * - 0
     - 1,395
     - 5,937
     - 5,961
     - 1,095
     - 7
   * - 1
     - 1,394
     - 5,936
     - 5,936
     - 635
     - 7
   * - 2
     - 1,395
     - 5,931
     - 5,943
     - 382
     - 7
   * - 3
     - 1,394
     - 5,936
     - 5,936
     - 705
     - 7
   * - 4
     - 1,394 (80 on ``axil_aclk``)
     - 5,936
     - 5,948
     - 648
     - 8
   * - 5
     - 1,394
     - 5,936
     - 5,948
     - 1,035
     - 7
   * - 6
     - 1,395
     - 5,937
     - 5,937
     - 1,068
     - 7
   * - 7
     - 1,394
     - 5,930
     - 5,942
     - 985
     - 7

Every chain passes the slices in the documented order and has the top's
lockup latch in front of ``u_slice0`` and each slice's own latch behind it.
Chain 4 has the one extra latch, ``scan_lockup_4`` on ``axil_aclk``, where
its segment changes to ``clk``. No chain has an inverter outside the flops.

.. code-block:: text

   top-scan-chains: chain lengths 5930 to 5937, spread 0.12% (limit 2.0%)
   top-scan-chains: top segments 1394 to 1395, spread 0.07% (limit 2.0%)
   top-scan-chains: PASS
   test_mode: SCAN_MODE captured 0 after trst_n and 1 after setting it
   cycle 0: walking one, 11874 shifts
   cycle 11874: walking zero, 11874 shifts
   cycle 23748: pseudo-random, 11874 shifts
   cycle 35623: one capture clock with scan_en 0
   cycle 35623: pseudo-random after capture, 11874 shifts
     chain 0: capture changed 344 of 5937 bits, 0 unknown
     chain 3: capture changed 1418 of 5936 bits, 0 unknown
     chain 7: capture changed 718 of 5930 bits, 0 unknown
   47497 cycles, 190052 bits compared, 0 errors
   scan-shift wtp_top: PASS
   scan-shift wtp_top: simulation took 12 s

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
   * - ``top-final-netlist`` and ``top-scan-chains``
     - 0.5 s together
   * - simulation, compile included
     - 7 to 12 s over the runs made for this record, 0.58 GB peak
   * - whole ``scan-shift-top`` target
     - 15 to 18 s

The machine was shared with other jobs, which explains the spread.

Failing runs
============

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Bad input
     - Result
   * - Database copy in which ``scan_lockup_4`` and the top's lockup
       latch of chain 0 are taken out and their input and output nets joined
     - ``chain 0: u_merge.skid_data\[455\]$_DFF_P_ feeds u_slice0 without a
       lockup latch`` and ``chain 4: u_axil.s_axil_rdata\[0\]$_DFFE_PP_ on
       axil_aclk feeds u_counters.count\[457\]$_DFF_P_ on clk without a
       lockup latch``, ``top-scan-chains: FAIL (2 faults)``, make status 2
   * - Slice chain report copy whose chain 2 has no lockup latch
     - ``chain 2: slice chain 2 leaves u_slice0 without a lockup latch`` and
       the same for the five other slices, ``FAIL (6 faults)``, make status 2
   * - ``TOP_SCAN_SPREAD_LIMIT=0.1``
     - ``chain lengths spread by 0.12%``, ``FAIL (1 fault)``, make status 2
   * - No final database at the default path
     - ``top-scan-chains: FAIL (cannot read .../build/wtp_top/final/wtp_top.odb)``,
       make status 2
   * - Netlist copy in which the SI pin of
       ``u_merge.g_gather[3].u_gather.g_slot[0].header_q[2]`` (flop 100 of
       chain 3) takes the SI net of the flop before it, with the report of
       the unchanged database
     - ``walking one: scan_out[3] is 1 at shift 5936, expected 0 from shift
       0``, ``chain 3: 2968 of 5938 bits wrong``, the same in the other
       three patterns, ``scan-shift wtp_top: FAIL``, make status 2

The damaged netlist passed when the bench was given 5,935 shifts and 5,935
inversions for chain 3, which is what the edit makes of the chain.

The DEF input (``TOP_FINAL_DEF``) was tried on a copy of the top's placed
DEF from a later run (written at 05:49, 13,843 top scan flops). It read,
and the chain report and the shift run passed, with chains of 6,266 to
6,273 shifts.

On the final database
=====================

Once ``build/wtp_top/final/wtp_top.odb`` exists, the defaults are the final
paths:

.. code-block:: text

   make -f checks/checks.mk scan-shift-top

Set ``TOP_FINAL_DEF`` to read the final DEF instead of the database.

Not covered
===========

The run is at zero delay, and the stand-in has no detailed routes, so shift
hold across the six slices is left to sign-off's shift-mode timing and to a
timed run on the final netlist, which does not exist yet. The capture pulse
runs at the 10 ns shift period. Captured values are not predicted, since
there is no ATPG. The TAP is not on any chain, and its registers start from
``trst_n``.

Final top database, run t12
===========================

``make -k top-scan-chains scan-shift-top mbist-top-netlist layout-report-top``
at ``365c1fa`` with the defaults, on ``build/wtp_top/final/wtp_top.odb`` of
run t12 and the final slice netlist of run r07:

- ``top-scan-chains``: PASS. Eight chains of 5,931 to 5,938 shifts (spread
  0.12%), top segments of 1,395 to 1,396 flops (0.07%), seven lockup latches
  on each chain and eight on chain 1, where it changes from ``axil_aclk`` to
  ``clk``, and every chain passes the slices in the order 0, 1, 2, 5, 4, 3.
- ``scan-shift-top``: PASS. 47,505 cycles, 190,088 bits compared, 0 errors;
  the capture pulse left no unknown bit in any chain. The simulation took
  8 s.

Final top database, run t21
===========================

``make -k project-checks-slice four-state-netlist top-scan-chains
scan-shift-top mbist-top-netlist flat-timing layout-report-top
top-clock-slew`` at ``dd11825``, on ``build/wtp_top/final/wtp_top.odb`` of
run t21 and the final slice netlist of run r08. Each top segment now
follows the last slice of its chain.

- ``top-scan-chains``: PASS. Eight chains of 5,931 to 5,938 shifts (spread
  0.12%), top segments of 1,395 to 1,396 flops, seven lockup latches on each
  chain (the RTL's latch in front of ``u_slice0`` and the six slices' own)
  and eight on chain 7, whose segment holds the 80 ``axil_aclk`` flops and
  changes to ``clk`` through ``scan_lockup_7``. Every chain passes the
  slices in the order 0, 1, 2, 5, 4, 3 and then its top segment.
- ``scan-shift-top``: PASS. 47,505 cycles, 190,088 bits compared, 0
  errors; the capture pulse changed 401 to 1,063 bits a chain and left no
  unknown bit.
