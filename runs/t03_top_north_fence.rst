=====================================
t03: fence for the north logic, failed
=====================================

Run t03 tried to hold the merge, the ATS arbiter and the invalidation queue
in the north strip with an inclusive placement region, whose group held
every register of these modules by name (RTL of 0d2d052, stand-in slice).

Result
======

The router's global placer kept every cell that was not in the group out of
the region. The synthesized netlist names only registers by their module, so
the unnamed gates between the merge registers were pushed out of the north
strip. In the first try the scan swap had also dropped the swapped flops
from the group, and the whole north logic settled in the west strip.

.. list-table::
   :header-rows: 1

   * - Figure
     - t02
     - t03
   * - Placed WNS, SS, ideal clocks
     - -172.7 ps
     - -661.6 ps
   * - Placed TNS
     - -22,443 ps
     - -329,017 ps

The worst paths ran from the slices' ATS completion inputs and the merge's
gather registers across the die. The flow keeps no placement region. Run t04
steers the placer with soft blockages instead.
