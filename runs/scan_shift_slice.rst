=======================================
Scan shift on the final slice netlist
=======================================

``make scan-shift-slice`` shifts known patterns through the eight chains of
the routed slice with ``test_mode`` and ``scan_en`` at 1 and ``clk`` at
10 ns. Each ``scan_out[k]`` must return what entered ``scan_in[k]`` exactly
the chain's length later, inverted when the chain's inversion count is odd.
Lengths and inversions come from the stitcher's chain report
(``build/wtp_slice/reports/scan_chains.txt``), which counts every SDFH flop,
since these flops have only QN, and the inverters on the way to the
``DLLx1`` lockup latch. The latch is open while ``clk`` is low and the bench
samples ``scan_out`` in that phase, so it adds no shift. The bench
(``tests/scan_shift/wtp_slice_scan_shift_tb.sv``) runs from X with the
kit's cell models and the SRAM models of ``tb/sram``.

Three patterns of 1,514 shifts each go through every chain: a walking one,
a walking zero, and a pseudo-random sequence with its own seed per chain.
Then the bench captures and unloads 16 times and shifts a last pattern
(section Sixteen captures). It checks that the chains still shift, that no
captured bit is unknown, and that each chain captures. It does not predict
the captured values, since that needs ATPG, which is out of scope. The
first runs below used one capture.

The netlist is written from the final DEF
(``build/wtp_slice/final/wtp_slice.def``) by ``checks/final_netlist.tcl``,
without fill, tap and decap cells. It was byte for byte the netlist that
sign-off exported from the same DEF (``build/signoff/wtp_slice/layout/final.v``,
same DEF checksum). The flow's own ``final/wtp_slice.v`` still holds the
347,624 fill, tap and decap cells, whose L and SL flavours have no model, so
it is not used.

First run
=========

In a clean export of commit ``30cbf24`` (``build/checks/export_30cbf24``),
on the final DEF and chain report of the team build folder. The whole target
took 7 s, of which the simulation took under 2 s.

.. code-block:: text

   make -f checks/checks.mk scan-shift-slice \
       SLICE_FINAL_DEF=/work/main/build/wtp_slice/final/wtp_slice.def \
       SCAN_CHAIN_REPORT=/work/main/build/wtp_slice/reports/scan_chains.txt

.. code-block:: text

   final netlist: dropped 347624 fill, tap and decap cells, kept 31424
   chain 0: 757 shifts from scan_in to scan_out, 761 inversions, scan_out inverted
   chain 2: 756 shifts from scan_in to scan_out, 758 inversions, scan_out true
   cycle 0: walking one, 1514 shifts
   cycle 1514: walking zero, 1514 shifts
   cycle 3028: pseudo-random, 1514 shifts
   cycle 4543: one capture clock with scan_en 0
   cycle 4543: pseudo-random after capture, 1514 shifts
     chain 0: capture changed 12 of 757 bits, 0 unknown
     chain 2: capture changed 130 of 756 bits, 0 unknown
   6057 cycles, 24232 bits compared, 0 errors
   scan-shift wtp_slice: PASS

The final netlist's chains are therefore the ones that the stitcher
reported, although repair, the clock tree and routing came after it.

Failing runs
============

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Bad input
     - Result
   * - Netlist copy in which the SI pin of
       ``u_scoreboard.next_seq[5][6]`` (chain 3) takes the SI net of the
       flop before it, so chain 3 skips one flop
     - ``walking one: scan_out[3] is 0 at shift 757, expected 1 from shift
       0``, ``chain 3: 378 of 757 bits wrong``, the same in the other three
       patterns, ``scan-shift wtp_slice: FAIL``, make status 2
   * - Chain report path that does not exist
     - ``scan-shift wtp_slice: FAIL (no 8 chains in
       /nonexistent/scan_chains.txt)``, make status 2

The damaged netlist passed when the bench was given 756 shifts and an even
inversion count for chain 3, which is what the edit makes of the chain.

Timed runs
==========

``make scan-shift-slice-timed`` repeats the run with SDF written by OpenSTA
(``checks/final_sdf.tcl``) from the final netlist and the flow's extracted
SPEF, at the slow corner with maximum delays and at the fast corner with
minimum delays. A timing-check violation of a cell turns its output to X.
At commit ``22a7985`` in the team checkout it took 3 min 46 s.

.. code-block:: text

   scan-shift wtp_slice timed: SS delays at their max
     6057 cycles, 24232 bits compared, 0 errors
     PASS at SS in 108 s
   scan-shift wtp_slice timed: FF delays at their min
     6057 cycles, 24232 bits compared, 0 errors
     PASS at FF in 112 s
   scan-shift wtp_slice timed: PASS

To see a hold violation fail, the same simulation at the fast corner was run
by hand on a copy of the SDF with a 500 ps hold limit on the SI pin of
``u_scoreboard.next_seq[5][6]``. The flop went to X and the bench reported
``walking one: scan_out[3] is x at shift 759, expected 1 from shift 2``
and ``scan-shift wtp_slice: FAIL``, with simulator status 1.

Verilator
=========

A Verilator 5.046 build of the same bench and netlist (``--binary
--timing``, 5.7 minutes to build) did not agree. Verilator ignores the
kit models' specify blocks, which alone drive the ``delayed_*`` inputs of
each cell's function, so every chain failed. With copies of the models that
drive those nets from the pins, chain 0 shifted as if it were 751 flops
long instead of 757. The likely cause is the order in which Verilator
evaluates the 6 to 8 cell levels of the clock tree at zero delay, not the
netlist, since both timed runs above pass. This was not examined further.

Not covered
===========

The capture clock runs at the 10 ns shift period, so capture at the core
clock is left to sign-off's timing. The SRAM models' timing checks are
reported only, and the SRAMs are not on any chain. The simulator's SDF
summary lists 6,044 negative timing checks as infeasible, and what it does
with them was not examined. The top's chains, with their lockup latches at
each slice entry and ``axil_aclk`` pulsing with every shift pulse, are not
simulated yet.

Sixteen captures
================

On run s32 the check failed although the design captures: its one
pseudo-random load left all 27 output-queue clock gates closed (no slot
held data, and the write pointer named no slot), so the capture changed no
bit of chain 0, whose first flops are the queue's stored data. The bench now
captures 16 times, each capture between a full load and an unload: the
first load is the pseudo-random pattern with the inputs idle, the others
have ones at 8, 3 or 13 in 16 with every functional input driven from a
seed during the capture, and ``rst_n`` stays high. Each chain must change
in some capture at a flop whose neighbour toward ``scan_in`` held the same
value, which a flop that missed ``scan_en`` at 0 could not do. The shift
patterns are as before. On the release 1.2 slice (run s34):

.. code-block:: text

   chain 0: changed in 14 of 16 captures, 1155 bits, 722 where no shift could, 329 of 756 flops at least once
   chain 6: changed in 16 of 16 captures, 623 bits, 369 where no shift could, 211 of 757 flops at least once
   17427 cycles, 24232 bits compared, 0 errors
   scan-shift wtp_slice: PASS
   scan-shift wtp_slice timed: PASS at SS in 389 s, at FF in 344 s

The new criterion was seen to fail on two netlist copies of run s32: with
the SE pins of chain 5's 757 flops tied to 1 (``chain 5 changed only where
a shift would, so scan_en 0 did not reach its flops``), and with the clock
of chain 6's flops gated by ``scan_en`` (``no capture of 16 changed a bit of
chain 6``); in both the shift checks passed and make returned 2. Only a whole
chain with a broken scan enable is caught this way, not a few of its flops,
and the captured values are still not predicted, since there is no ATPG.
