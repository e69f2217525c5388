==========================================
t07: global placement without timing drive
==========================================

Run t07 repeated t06 (RTL of 0d2d052, slice views from the slice's placed
database) with the second global placement driven by routability alone.

Cause
=====

In t06 the routes over the slices, such as ``in5_valid`` into ``u_slice5``
and ``inv_addr`` into ``u_slice0``, ran round the slices through the column
channels with a repeater every 50 to 90 um. Timing-driven placement had
buffered these nets at points over a slice, where no cell may stand, and
legalization moved the buffers to the channels. The repair then worked on
the detours.

Result
======

.. list-table::
   :header-rows: 1

   * - Figure
     - t06
     - t07
   * - Placed WNS and TNS, SS, ideal clocks
     - -326.4 ps, -10,059 ps
     - -375.0 ps, -7,294 ps
   * - Functional WNS and TNS
     - -215.0 ps, -6,245 ps
     - -139.3 ps, -2,715 ps
   * - Functional endpoints that miss
     - 94
     - 47
   * - Global route, share of the die over capacity
     - 2.4% (worst gcell 309%)
     - 1.6% (worst gcell 208%)
   * - Top cells after placement
     - 34,808, 6,420 um2
     - 34,121, 6,988 um2

The worst slack is now the scan enable into ``u_slice2`` (-375 ps), which
the layout mode times at 941 ps. The worst functional paths are
``u_slice0/inv_addr`` (-139 ps, one register row for all six slices against
their 575 ps of setup), the chain hops between slices (-145 ps at
``scan_out``, timed from the falling edge at 941 ps) and ``u_slice3/in_valid``
(-110 ps). The chains stayed at 1,358 and 1,359 flops.
