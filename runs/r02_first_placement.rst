====================================
r02: first slice placement
====================================

Run r02 took the committed slice RTL at 8bf9d48 through synthesis, floorplan,
scan swap, global placement, stitching, repair and detailed placement in
51 s on 8 threads (``make -f flow/slice/slice.mk slice-place`` on a copy of
that commit).

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Core
     - 190.080 x 144.720 um (aspect 0.761)
   * - Utilization, cells and macros with scan at the floorplan
     - 53.9%
   * - Utilization after detailed placement
     - 54.8%
   * - Scan flops
     - 6,543 in 8 chains of 817 and 818
   * - Instances after detailed placement
     - 32,020 (32,013 cells and 7 SRAMs)
   * - SLVT share
     - 6.3%
   * - Setup WNS and TNS, SS, ideal clocks
     - +26.6 ps, 0
   * - Placement density overflow
     - 0.099

The worst path runs from ``out_ready`` (220 ps outside the slice) through the
output queue's hold enable to ``u_output_queue.out_beat[123]``, with 26.6 ps to
spare. The early sign-off check (``signoff run signoff/wtp_slice.toml --early
build/wtp_slice/placed.def``) passed lock, placement, exceptions, constrained
and sdc in all four modes. Run r03 repeated the flow on the RTL of 36b3b89
(32,255 instances, WNS +21.5 ps, SLVT 3.1%), where the worst path runs from
``in_valid`` to ``u_ingress.ready``, and the same early check passed again.

Congestion
==========

The placement's routing estimate reads 1.11 of the target in its worst 1%
and 1.03 vertically in its worst 5%. The hottest strip is the pin edge of the
translation SRAM, whose 523 pins stand on one 46.8 um edge. Global routing
is not part of this stage, so no overflow or DRC count is recorded.

What is open
============

The slice holds 32,020 instances after placement, against the 24,000 of the
plan. Clock tree, hold repair and routing follow in the next stage.
