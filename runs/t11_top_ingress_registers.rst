=====================================================
t11: ingress registers at the top, built and removed
=====================================================

Run t11 tried the register stage that run t10 proposed for the upper row's
ingress (design review T1): a two-beat register at each of the six ingress
ports, in the top's south strip next to the pins. The RTL went in at
8f84026 and came out again at 173342c. Every step below ran ``make
top-place`` or ``make top-cts`` at 4 threads; none reached global route.
The top bench passed all twelve runs on each version of the register that
was placed, with its model's entry window still uncommitted.

What was built
==============

- A register per port (``wtp_ingress_skid``), first as a main and a skid
  register, then as two entries with a read pointer, so that the port's
  beat went straight into an entry and the entry select sat on the slice
  side.
- A south strip sized for the registers at the strips' utilization (16.2 um
  instead of 7.6 um; die 730.6 x 365.3 um), held by an inclusive region.
- Reset synchronizers beside each port, since one pair in the middle of the
  strip reached the far ports' ready pins 445 ps late at placement.

What placement showed
=====================

.. list-table::
   :header-rows: 1

   * - Version
     - Placed WNS, ideal clocks
     - Cause of the worst path
   * - main and skid register, no region
     - -444.6 ps
     - the upper ports' registers settled in the north strip
   * - main and skid register, region
     - -1,202.3 ps
     - the skid select drove 223 muxes along the strip, and the repair
       strung its buffers into a chain
   * - two entries, one read pointer
     - -1,672.9 ps
     - the same chain on the read select
   * - read select in eight copies, gates in the region
     - -87.6 ps to +2.9 ps
     - the event counters' reset and clear, the MBIST busy paths

The tree stage
==============

With the placement at +2.9 ps, the tree stage clocked the registers'
gated entries up to 330 ps after the top's mean at the fast corner, which
left every ingress input short of hold by 220 ps. Loading the entries
through enables instead of clock gates, and then gating them by groups of
28 bits, both ended the tree stage with setup missed by over 6 ns and hold
by over 1.1 ns, and the stage's repair added 24,000 to 35,000 buffers. The
tree's upper branches into the strip ran across the slices with 70 fF and
about 300 ps a stage, for example ``clkbuf_4_0_0_clk`` at 284.8 ps. A
trial on the placed database that moved the strip's 234 clock loads
behind one buffer in the middle of the strip still clocked the entries
from 830 to 1,088 ps against 864 to 892 ps for the merge.

The register stage was therefore taken out again. What was kept: the north
ports' own reset synchronizers, the event counters' own reset copy, and the
MBIST start reading each slice's busy through its status register. With
these, the placement of the top without the registers met setup on ideal
clocks (+3.4 ps, run t12).

Open
====

The upper row's ingress still has no register between the pins and the
slice. A register stage there needs a clock tree of its own for the south
strip, balanced to the top's registers, which the flow does not build.
