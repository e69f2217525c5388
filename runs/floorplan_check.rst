========================================
Slice floorplan and scan targets check
========================================

``make floorplan-check`` reads the slice's stitched DEF
(``build/wtp_slice/stitched.def``, written by ``make slice-ci``) and the
slice flow settings (``flow/slice/config.mk``) in OpenROAD, and holds them to
the targets of the implementation plan, sections Floorplan and Test. It prints one line
for each check and ends with ``floorplan-check: PASS`` or ``FAIL``. A missing
DEF or setting fails. You can point ``FLOORPLAN_CHECK_DEF`` and
``FLOORPLAN_CHECK_CONFIG`` at other files.

The stitched DEF holds the netlist with scan before repair, which is the
netlist that the start utilization counts. On a placed DEF the utilization
includes the repair buffers.

What is checked
===============

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Target
     - Rule
   * - Utilization
     - ``CORE_UTILIZATION`` and the measured utilization are both within
       54% +- 2 points. Measured is standard-cell plus macro area over the
       core area, taps and fill aside.
   * - Macros legal
     - 2 ``fakeram7_64x256`` and 5 ``fakeram_256x128``, each placed, inside
       the core and overlapping no other macro, with every signal pin centred
       on a track of its layer.
   * - Keep-outs
     - ``MACRO_HALO`` is above 0 and no row comes within it of a macro. Once
       every cell stands on a row, no cell may either. A global placement
       leaves cells in a keep-out that legalization clears, so on the stitched
       DEF the cells are not held to it.
   * - Gaps
     - Each macro is at most 12 um from the core edge or a neighbour, and the
       write buffer forms one row with channels of at most 12 um.
   * - Orientation
     - The ``fakeram7_64x256`` pair stands at most 12 um from the south edge
       with pins facing each other. Each ``fakeram_256x128`` stands at most
       12 um from the north edge with its pins facing south, or west or east
       toward the release logic (the middle 90% of the ``u_release`` cells
       reaches past the pin edge), with at least twice the halo free in front
       of the pins.
   * - Pin sides
     - ``in_*`` south, ``out_*``, ``atsreq_*``, ``atscpl_*`` and ``inv_*``
       north, ``cfg_*``, ``evt_*`` and ``mbist_*`` west, ``scan_*`` and
       ``test_mode`` west or east. Other pins are listed.
   * - Routing layers
     - Signal pins on M2 to M6, supply pins on M6 only, no supply shape or
       obstruction above M6, signal routes (where the DEF has them) on M2 to
       M6, and every third M6 track (``M6_RESERVED_PHASE``) either blocked for
       the top or beside a supply strap.
   * - Scan chains
     - ``SCAN_CHAINS`` is 8. Each chain is followed from ``scan_in[k]``
       through the SI pins, across buffers and inverters, to a ``DLLx*``
       lockup latch whose output reaches ``scan_out[k]``. No flop is reached
       twice, every scan flop is on a chain, the lengths differ by at most 2%
       of the shortest, and ``scan_en`` reaches every SE pin without
       inversion.

First run
=========

The slice flow was run through ``make slice-ci`` (4 threads) in a clean
export of commit ``bf48c83`` in ``build/checks/head_src``, since the team's
slice build had no placement yet. The check then ran there.

.. code-block:: text

   make slice-ci THREADS=4
   make floorplan-check

.. code-block:: text

   ok    utilization 54.7% of the core (cells 4830.9 um2, macros 10134.6 um2, core 27383.3 um2), target 54% +- 2
   placement not legalized (31493 cells off the rows), so cells are not held to the keep-outs
   ok    write buffer channel between u_bank0.u_ram and u_bank1.u_ram is 10.800 um
   ok    the fakeram7_64x256 pair faces each other: u_tag_ram.u_ram pins east, u_translation_ram.u_ram pins west
   ok    u_header_ram.u_ram pins face west toward the release logic with 42.012 um free in front
   ok    0 of 682 interface pins on the wrong edge
   other pins on west: clk rst_n
   ok    every third M6 track kept from the slice: 668 reserved, 108 beside supply straps, 0 open
   ok    chain 0: scan_in[0] -> 801 flops (...) -> g_chain\[0\].u_lockup.u_latch (DLLx1_ASAP7_75t_SL) -> scan_out[0]
   ok    0 of 6411 scan flops on no chain
   ok    chain lengths 801 to 802 differ by 0.12%, at most 2%
   ok    scan_en reaches SE of 6411 of 6411 scan flops, 0 more inverted
   floorplan-check: PASS (81 checks)

An earlier export (``9b849be``) was taken on through repair and detailed
placement, and its placed DEF was checked as well. There the first version of
the check failed 6 of 8 chains, because repair had resized their lockup
latches to ``DLLx2``. The check now takes any ``DLLx*`` latch as the lockup
and prints its master. The placed DEF then passed 88 checks, including no
cell within any keep-out, at 54.8% utilization after repair.

Failing runs
============

Each bad input is a scratch copy of the first run's DEF or settings.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Bad input
     - Result
   * - ``CORE_UTILIZATION = 0.70`` in a copy of the settings
     - ``FAIL  CORE_UTILIZATION 70.0% in the flow settings, target 54% +- 2``,
       ``floorplan-check: FAIL (1 of 81 checks)``, make status 2
   * - ``out_valid`` moved from the north edge to the south edge in the DEF
     - ``out_valid on south, expected north``,
       ``FAIL  1 of 682 interface pins on the wrong edge``,
       ``floorplan-check: FAIL (1 of 81 checks)``, make status 2
   * - ``u_tag_ram`` turned from ``FN`` to ``N``, pins toward the core edge
     - ``FAIL  the fakeram7_64x256 pair faces each other: u_tag_ram.u_ram
       pins west, u_translation_ram.u_ram pins west``,
       ``floorplan-check: FAIL (1 of 81 checks)``, make status 2
   * - The first SI pin of chain 6 taken off ``scan_in[6]``
     - ``FAIL  chain 6: 0 scan inputs after scan_in[6]``,
       ``FAIL  801 of 6411 scan flops on no chain``,
       ``floorplan-check: FAIL (2 of 80 checks)``, make status 2
   * - A DEF path that does not exist
     - ``floorplan-check: cannot read /nonexistent.def``,
       ``floorplan-check: FAIL (no input)``, make status 2

Not covered
===========

Signal routes were not checked, because no routed slice DEF exists yet. The
check has not run on the team's ``build/wtp_slice``, which had no placement
when this was written.

Track reservation beside wide straps
====================================

The slice flow later kept each reserved M6 track 0.072 um from the supply
straps, as the spacing table asks beside a wide wire, so 27 tracks near the
straps were no longer reserved. The check counted blocking by the layer's
minimum spacing only and failed on the CI build of commit 6ba80e6::

  FAIL  every third M6 track kept from the slice: 630 reserved, 108 beside supply straps, 27 open

It now takes each strap's spacing from the layer's spacing table for the
strap's width, which is the room that a wire of the top would need as well::

  ok    every third M6 track kept from the slice: 630 reserved, 135 beside supply straps, 0 open
  floorplan-check: PASS (81 checks)

A scratch copy of that DEF with one M6 blockage moved to M5 fails::

  FAIL  every third M6 track kept from the slice: 629 reserved, 135 beside supply straps, 1 open
  floorplan-check: FAIL (1 of 81 checks)
