=========================================
t02: top strip height and north pin plan
=========================================

Runs t01 and t02 took the top RTL of b526309 through the top's flow
(``make top-place``) on a stand-in slice of 192.24 x 146.88 um, whose
Liberty gives every ingress pin the slice's whole budget of 250 ps as setup.
They were judged by the placed timing and by a global route of the placed
database with a layer adjustment of 0.3 on M2 to M7.

Cause
=====

Run t01 sized the strips for the top's cells at 50% and let the pin placer
spread the TX and ATS pins along the whole north edge. The north strip came
out 15.4 um high. The merge's 512-bit chunks, which every TX bit gathers
from all six slices, then ran east and west in a strip too thin for them::

  [INFO GRT-9011] Tightest area (257.6, 238.3) (259.9, 240.5) um: 618% of
  what detailed routing can fill; 25.5% of the die is above 100%.

Fix
===

Run t02 sized the strips at 30%, put the TX pins over the middle column so
that each outer column's chunks cross one column boundary, and put the ATS
pins beside them.

.. list-table::
   :header-rows: 1

   * - Figure
     - t01
     - t02
   * - North strip height
     - 15.4 um
     - 24.8 um
   * - Die
     - 655.0 x 327.5 um
     - 673.9 x 337.0 um
   * - Placed WNS and TNS, SS, ideal clocks
     - -181.3 ps, -23,723 ps
     - -172.7 ps, -22,443 ps
   * - Global route, share of the die over capacity
     - 25.5%
     - 3.1%
   * - Global route, worst gcell
     - 618%
     - 305%

What remained
=============

In t02 the worst paths ran from the core reset synchronizers, placed in the
north strip, to the six ``inN_ready`` outputs on the south edge (-172.7 ps),
and over the lower slices to the upper slices' ingress pins (-153 ps). The
repair stopped after a few passes and reported the target as out of reach.
The remaining congestion sat where merge logic had spilled into the channels
between the slices. Run t04 took up both.
