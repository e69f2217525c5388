==============================================
t06: slice views from the placed slice, strips
==============================================

Run t05 replaced the stand-in slice by views of the slice's placed database
of run r03: its abstract (194.83 x 149.04 um, pins as placed) with the top's
M6 tracks left open, and a timing model written at SS with ideal clocks.
That model asks 61 ps of setup at the ingress pins and 575 ps at
``inv_addr``, and gives 261 ps from clock to ``out_data``. Run t05 also put
the ATS requests and completions just west and the invalidations just east
of the TX stream, since the invalidation registers had stood at the west end
of the north strip, 430 um from ``u_slice2``. Run t06 then sized
the strips for routing as well as cells. Both used the RTL of 0d2d052.
"Functional" below leaves out the scan enable and the chain ends between
slices, which the layout mode times at 941 ps.

Cause
=====

With the slice's own setup times the ingress routes had room, and the
invalidation fan-out, the ATS completion routing and the merge became the
worst paths. In t05 gather registers of ``u_slice1`` stood in the south
strip, half way between the lower row's north pins and the south edge, and
their select path ran down a column channel and back (-130 ps at
``u_merge.tx_header``).

Fix
===

Run t06 blocks the south strip and the west strip beyond a corner box for
the west logic, and sizes the strips at 20% for cells. A variant that left the channel between the rows open for
the lower slices' gather registers reached -5,029 ps of functional TNS, but
spread their east-west wires over the lower slices, where only every third
M6 track is free, and 10.6% of the die was over capacity.

.. list-table::
   :header-rows: 1

   * - Figure
     - t05
     - t06
   * - Die
     - 676.1 x 338.0 um
     - 697.1 x 348.6 um
   * - North and west strip
     - 23.8 and 70.0 um
     - 34.3 and 91.0 um
   * - Placed WNS and TNS, SS, ideal clocks
     - -391.8 ps, -17,779 ps
     - -326.4 ps, -10,059 ps
   * - Functional WNS and TNS
     - -229.7 ps, -13,851 ps
     - -215.0 ps, -6,245 ps
   * - Global route, share of the die over capacity
     -
     - 2.4% (worst gcell 309%)
   * - Top cells after placement, with buffers
     -
     - 34,808, 6,420 um2, SLVT 26.6%

Paths left in t06
=================

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Worst slack
     - Cause
   * - ``u_slice2/scan_en`` and the other slices
     - -326 ps
     - scan_en reaches six slices and 11,000 flops at 941 ps in the layout mode
   * - ``u_slice0/inv_addr`` (27 bits)
     - -215 ps
     - one register row drives all six slices, whose setup is 575 ps
   * - ``u_slice3/scan_in``, ``scan_out``
     - -147 ps
     - chain hops between slices timed from the falling edge at 941 ps
   * - ``in3_ready``, ``u_slice5/in_valid``
     - -143 ps
     - routes over the lower slices placed with repeaters in the channels

The scan figures fall away in the sign-off modes, where scan_en is held and
shift runs at 10 ns. The invalidation fan-out needs a register stage or copy
near each column, or a multicycle constraint on the held fields. The early
sign-off check (``signoff run signoff/wtp_top.toml --early
build/wtp_top/stitched.def``) passed lock, placement, exceptions and
constrained. It failed sdc, because the configuration gives no port entry
for the drivers, loads, ``tx_ready``, the ready outputs, the scan ports and
JTAG.
