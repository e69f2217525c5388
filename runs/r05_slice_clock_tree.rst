===================================
r05: slice clock tree and the SRAMs
===================================

Run r05 built the slice's clock tree (``make -f flow/slice/slice.mk
slice-cts``, 8 threads) in four trials on the placed slice. The first used
the RTL of 64b7701, the other three that of 841a14d, each with the slice
flow as it stood before f7c8071. The tree is built with the SRAM clock pins
taken off the clock net, and each SRAM is then hung on the register tree.
The first three trials differed in how the SRAMs were hung on it.

Cause
=====

In the first trial each SRAM clock pin was joined to the nearest leaf net of
the tree. Four of the seven SRAMs (``u_bank1``, ``u_bank2``, ``u_header_ram``
and ``u_tag_ram``) landed on leaves below a clock gate, which would have
stopped their clock with the gate's enable. The leaves also drive a 25 fF
SRAM clock pin with buffers sized for 10 to 50 flops, and 169 clock pins
broke the new 60 ps limit on clock slew, the worst at 188.8 ps
(``u_output_queue.out_beat[127]``).

The second trial took only leaves that reach the ``clk`` port through
buffers alone (75 of them). The third gave each SRAM a buffer of its own,
of the leaf driver's size and fed from the same net as that driver. Eight
pins still broke the limit: 85.8 ps at the output of an SRAM's buffer, and
64.9 ps at the inputs of the buffers on the net above the leaf.

Fix
===

Each SRAM now gets a ``BUFx12_ASAP7_75t_L`` of its own beside the nearest
ungated leaf driver, fed from that driver's input net, so that the SRAM is
clocked with that leaf's registers. The tree is then evened out once more
with the SRAM buffers in it (``tools/clock_tree_settings.tcl``). The slew
limit itself is new in the constraints: ``set_max_transition -clock_path 60``
holds sign-off's 60 ps at every corner, so the tree is built to meet it at
the slow one.

.. list-table::
   :header-rows: 1

   * - Figure (SS, placement estimate)
     - Trial 1
     - Trial 3
     - Trial 4
   * - SRAMs on gated leaves
     - 4
     - 0
     - 0
   * - Pins over the clock slew limit
     - 169
     - 8
     - 0
   * - Worst slew at a clock pin
     - 188.8 ps
     - 85.8 ps
     - under 60 ps

Trial 4 ended with a setup WNS of +26.5 ps and a fast-corner hold WNS of
+15.0 ps, the hold margin, after legalization (``reports/clock_tree.txt``).
Hold repair at both corners took 2,553 buffers there. In trial 1, 1,710 of
its 2,748 hold buffers drove a scan flop's ``SI``, behind the ``QN`` of the
flop before it in the chain, which may hang on another leaf. The second
trial's slew was not read.
