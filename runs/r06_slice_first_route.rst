=======================
r06: first routed slice
=======================

Run r06 took the slice from the clock tree through global route, detailed
route and fill to a GDS (``make -f flow/slice/slice.mk slice-gds``, 8
threads), first on the RTL of 841a14d with 8 miss entries (row r06a), then
on that of 4fa6f34 with 4 (row r06b). Synthesis to GDS takes about 80 s.
Two faults showed up, one in the router's own check and one in sign-off.

Cause
=====

The router's check of the finished layout (``reports/final_drc.rpt``)
found 27 spacing faults on M6, each between a VSS strap and one of the
obstructions that keep every third M6 track for the top. The floorplan had
kept each reserved track 0.032 um from the straps, but the M6 spacing table
asks 0.072 um beside a wire wider than 0.033 um, and the straps are 0.288 um
wide. The gaps were 0.065 um.

``signoff run signoff/wtp_slice.toml --only slack,electrical,clocks,routing``
then failed one item::

    FAIL  electrical   24 of 25 items passed, 218 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: in_sop

The repair stage buffers every port, but its setup repair rebuilt the cone
behind ``in_sop`` and folded the port's buffer into the gates.

Fix
===

The floorplan now keeps the reserved tracks 0.072 um from the straps, which
leaves 630 tracks to the top instead of 668, and the repair stage marks the
682 port buffers dont-touch right after it inserts them. The same checks on
the rebuilt layout (RTL of 4fa6f34, flow of f7c8071) passed: slack 72 of
72, electrical 25 of 25, clocks 20 of 20, routing 6 of 6, placement,
macros and grid.

.. list-table::
   :header-rows: 1

   * - Figure
     - 8 entries, 841a14d
     - 4 entries, before the fixes
     - 4 entries, after
   * - Instances after routing
     - 36,061
     - 31,800
     - 31,424
   * - Setup WNS, SS, global route
     - +22.6 ps
     - +9.6 ps
     - +29.7 ps
   * - Setup WNS, SS, extracted
     - +42.7 ps
     - +20.3 ps
     - +38.6 ps
   * - Hold WNS, FF, extracted
     - +10.9 ps
     - +12.3 ps
     - +12.4 ps
   * - Router's check after fill
     - 27
     - 0
     - 0
   * - Reserved M6 tracks
     - 668
     - 630
     - 630

The second column already had the wider spacing. Global routing of the last
layout left no gcell edge over its track count, and 20 edges took 21 tracks
of the 25% that the router keeps back for detailed routing. The fullest spot
is the mouth of the pin channel between ``u_bank2`` and ``u_bank3``. The
detailed route then ended with no violations. The kit's technology LEF has
no antenna rules and its library no diode, so the antenna step finds
nothing. The slack figures in this table are the flow's own, from its
extraction.
