==============================
Layout checks of both levels
==============================

Sign-off does not measure the start utilization, the channels, the SLVT
share, the chain lengths, the clock slew on the whole tree or the split of
the static IR drop between the levels. Four make targets in
``checks/checks.mk`` hold the layouts to these targets of the
implementation plan. Each prints its progress and ends with ``PASS`` or
``FAIL``, and make stops with status 2 on a failure or on an input that it
cannot read.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Target
     - What it checks
   * - ``layout-report-slice``
     - The slice's final database against the start utilization of 54% plus
       or minus 2 points, channels of at most 12 um, SLVT cells at most 32%,
       and 8 chains within 2% of each other. It writes
       ``build/wtp_slice/reports/layout_report.txt``.
   * - ``layout-report-top``
     - The same for the top's final database, which has no utilization
       target. Its chains are the top's segments and the whole chains, each
       segment followed by chain k of every slice. It writes
       ``build/wtp_top/reports/layout_report.txt``.
   * - ``top-clock-slew``
     - The slew at every pin of the top's clock trees at the three corners
       and the five modes of the top's constraints, against the clock-path
       limit that the constraints set.
   * - ``ir-split``
     - Sign-off's static IR drop of each level within its share (slice 1.0%,
       top 2.0%), and the two drops added rail by rail within 3%.

You can point each input at another file. The layout reports take
``LAYOUT_SLICE_DB``, ``LAYOUT_SLICE_FLOORPLAN``, ``LAYOUT_SLICE_NETLIST`` and
``LAYOUT_SLICE_CHAINS``, and the same names with ``TOP`` for the top. The
clock slew takes ``TOP_CLOCK_SLEW_DB`` and ``TOP_CLOCK_SLEW_SPEF``, which,
left empty, estimates the wires from the global routes. The IR split takes
``IR_SPLIT_SLICE_REPORT`` and ``IR_SPLIT_TOP_REPORT``.

How each figure is measured
===========================

Start utilization
-----------------

``checks/start_utilization.tcl`` reads the level's floorplan database for
the core area and adds up the synthesized netlist by its instance lines,
with each ``DFFHQNx`` flop counted at the area of the ``SDFHx`` flop of the
same drive that replaces it after the floorplan. Utilization is standard
cell plus macro area over the core area, as the plan defines it for the
slice. The report also checks that the floorplan database holds the same
cells as the netlist, so that a netlist synthesized again after the
floorplan fails. Two sessions are needed, because the router's tool holds
one database at a time.

Channels
--------

Each side of a macro (a slice at the top) faces the nearest macro whose
extent overlaps it across, or else the core edge. The gap is the distance
between the two placement boxes, halos not counted, over the length that
they share, and a gap between two macros is counted once. A gap of 20 um or
more is a placement area, such as the top's north and west strips or the
slice's logic beside its write buffer. Such gaps are listed as areas and
are not held to 12 um. A narrower gap is a channel and must be at most
12 um wide. The 20 um bound lies between the channel limit and the
narrowest strip of logic in either plan, the top's first north strip of
23.76 um, so a gap between 12 and 20 um fails as a wide channel.

SLVT share and chains
---------------------

The SLVT share counts the ``_SL`` cells among the level's standard cells in
the final database, tap, fill and decap cells aside. The top counts its own
cells only. The chain lengths come from the chain report of each level,
``build/wtp_slice/reports/scan_chains.txt`` for the slice and
``build/wtp_top/reports/scan_chains.txt`` for the top. Either the top's
stitch report, which gives each segment, or a report traced through the
slices, which also gives each whole chain's shifts, is accepted. Where the
shifts are missing, a top chain is its segment plus six times slice chain k.
The report's flops must add up to the scan flops (``SDFH``) in the
database, which fails a chain report that belongs to another layout.

Clock slew
----------

``checks/top_clock_slew.tcl`` reads the kit's cells and the slice's timing
view of one corner, the top's database and its SPEF, and the constraints of
one mode. It records the limit that ``set_max_transition -clock_path`` sets
(60 ps on every clock) and reads the slew at every pin of the clock network:
tree buffers, clock gates, delay buffers, register and latch clock pins, and
the slices' ``clk`` pins. A pin over the limit fails its corner and mode.
Without a SPEF the wires are estimated from the database's global routes
(``estimate_parasitics -global_routing``). The trees inside the slices are
checked by ``make slice-clock-slew``.

Top on a newer global route
---------------------------

A top build finished its global route at 07:29 in ``build/wtp_top``, from
the floorplan, netlist, placement and chain stitch of 07:22 (setup WNS
-199.9 ps, hold WNS +6.3 ps and 47,878 cells in its stage report). It is a
stand-in too, since it has no detailed routes. Its files belong to one run, so the report was run on copies of all four in
``build/checks/layout/top_stand_in_0729`` (database SHA-256 ``4c005289``),
with the flow's own stitch report.

.. code-block:: text

   make layout-report-top LAYOUT_TOP_DB=$D/global_route.odb LAYOUT_TOP_FLOORPLAN=$D/floorplan.odb \
       LAYOUT_TOP_NETLIST=$D/wtp_top.v LAYOUT_TOP_CHAINS=$D/scan_chains.txt
   make top-clock-slew TOP_CLOCK_SLEW_DB=$D/global_route.odb TOP_CLOCK_SLEW_SPEF=

.. code-block:: text

   start utilization: 68.4% of the core, standard cells 2.1%, cells outside the macros 6.3%
     ok    floorplan core (1.728 1.080 713.772 356.670) is the final core (1.728 1.080 713.772 356.670)
     ok    widest channel 9.936 um, at most 12 um
     ok    SLVT cells 5080 of 47878, 10.6%, at most 32%
     ok    top segments: lengths 1395 to 1396 differ by 0.07%, at most 2%
     ok    segment report's 11162 flops against 11162 scan flops of the top in the database
     ok    top chains: lengths 5931 to 5938 differ by 0.12%, at most 2%
   layout-report wtp_top: PASS (12 checks)

The channels are those of t10b except at the east edge, which is 1.404 um
here. The strips measure 45.63 um north and 119.232 um west.

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock pins
     - Worst slew
     - Pins over 60 ps
   * - slow
     - 14,647
     - 289.2 ps
     - 308
   * - typical
     - 14,647
     - 276.6 ps
     - 110
   * - fast
     - 14,647
     - 270.3 ps
     - 92

Again every mode gives its corner's figures, and all 15 fail. The worst pin
is ``clkbuf_10_5_0_clk/A`` on the trunk of ``clk``, where a ``BUFx8`` at
(520, 281) drives one ``BUFx4`` at (625, 160) through 46.0 fF of estimated
wire. At the slow corner 166 scan flop and 4 TAP flop clock pins, 122 tree
buffer inputs, 9 buffer outputs, 5 clock gates and the ``clk`` pins of
``u_slice4`` (76.4 ps) and ``u_slice5`` (72.0 ps) are over the limit. The
other four slices' ``clk`` pins lie between 15.5 and 28.2 ps.

IR split
--------

``checks/ir_split.py`` reads each level's ``report.json`` under
``build/signoff`` and takes sign-off's own figures: ``ir_drop_pct`` of the
IR check for the level's worst drop, and the number that opens the text of
the items ``drop/VDD`` and ``drop/VSS`` for each rail. The shares are the
``ir_drop_pct`` limits of ``signoff/wtp_slice.limits.toml`` and
``signoff/wtp_top.limits.toml``. A report that is missing, an IR check that
did not run or a missing figure fails, and so does a report whose final DEF
checksum differs from the DEF in the build.

Runs
====

All runs used the checks as of commit ``6574e8a``, with 4 threads, one at a
time. ``$D`` below stands for the folder of a stand-in's copies. Each layout report took under a second, and the fifteen clock slew
sessions of the top took 18 s together.

Slice on its final database
---------------------------

The slice's final database is ``build/wtp_slice/final/wtp_slice.odb``, whose
DEF has the SHA-256 ``91c158ac`` that the slice's sign-off report names as
its input. The floorplan database and the netlist are those of the same
build (``build/wtp_slice/floorplan.odb``, ``build/wtp_slice/synth``), and
the chain report is ``build/wtp_slice/reports/scan_chains.txt``.

.. code-block:: text

   make layout-report-slice

.. code-block:: text

   start utilization: netlist 25571 cells 4168.4 um2 with scan, 7 macros 10134.6 um2
   start utilization: floorplan 25571 cells 4168.4 um2 with scan, 7 macros 10134.6 um2, core 186.192 x 142.560 um
   start utilization: 53.9% of the core, standard cells 15.7%, cells outside the macros 25.4%
     ok    floorplan core (2.160 2.160 188.352 144.720) is the final core (2.160 2.160 188.352 144.720)
     ok    utilization at the start 53.9%, target 54% +- 2
           channel 10.800 um between u_bank0.u_ram and u_bank1.u_ram over 84.000 um
           channel 10.800 um between u_bank2.u_ram and u_bank3.u_ram over 84.000 um
           area    119.692 um between u_tag_ram.u_ram and u_translation_ram.u_ram over 46.800 um
           area    40.500 um between u_header_ram.u_ram and the west core edge over 84.000 um
           area    40.492 um between u_bank3.u_ram and the east core edge over 84.000 um
           11 sides abut another macro or the core edge
     ok    widest channel 10.800 um, at most 12 um
     ok    SLVT cells 988 of 31417, 3.1%, at most 32%
     ok    slice chains: lengths 756 to 757 differ by 0.13%, at most 2%
     ok    chain report's 6054 flops against 6054 scan flops in the database
   layout-report wtp_slice: PASS (10 checks)

The floorplan log of the same build gives the same 53.9%. The two 10.8 um
channels are the write buffer's pin channels. The other gaps open onto the
slice's logic.

Top on a stand-in
-----------------

The top's final database does not exist yet, because the top is being
rerouted. The top's checks were therefore run on a stand-in, the global
route database of run t10b. It is ``build/wtp_top/global_route.odb`` of
04:12 (SHA-256 ``919eaf07``), copied to ``build/checks/layout/top_stand_in``. Its
chain report is the one that ``make top-scan-chains`` traced on the same
database (``build/checks/top_standin/record_441a2bc/scan_chains.txt``),
since the top's stitch report in ``build/wtp_top/reports`` already belongs
to a newer placement. t10b's floorplan database had been overwritten by
then, so the start utilization comes from the top floorplan of 06:14 in
``build/wtp_top``, which is not the stand-in's.

.. code-block:: text

   make layout-report-top LAYOUT_TOP_DB=build/checks/layout/top_stand_in/global_route.odb \
       LAYOUT_TOP_CHAINS=build/checks/top_standin/record_441a2bc/scan_chains.txt

.. code-block:: text

   start utilization: 66.2% of the core, standard cells 2.5%, cells outside the macros 6.9%
     FAIL  floorplan core (1.728 1.080 728.352 363.960) is the final core (1.728 1.080 714.312 356.940)
     utilization at the start 66.2%, no target at this level
           channel 9.936 um between u_slice0 and u_slice1 over 146.880 um
           channel 8.640 um between u_slice0 and u_slice3 over 190.512 um
           channel 7.560 um between u_slice0 and the south core edge over 190.512 um
           channel 0.216 um between u_slice2 and the east core edge over 146.880 um
           area    120.960 um between u_slice0 and the west core edge over 146.880 um
           area    45.900 um between u_slice3 and the north core edge over 190.512 um
     ok    widest channel 9.936 um, at most 12 um
     ok    SLVT cells 4882 of 46877, 10.4%, at most 32%
     ok    top segments: lengths 1394 to 1395 differ by 0.07%, at most 2%
     ok    segment report's 11155 flops against 11155 scan flops of the top in the database
     ok    top chains as traced: lengths 5930 to 5937 differ by 0.12%, at most 2%
   layout-report wtp_top: FAIL (1 of 12 checks)

The only failure is the floorplan, which belongs to another run, as it
should fail. On the stand-in the column channels are 9.936 um, the row
channels 8.64 um, the south strip 7.56 um and the east edge 0.216 um. The
north strip (45.9 um) and the west strip (120.96 um) are placement areas.
Each segment plus six times slice chain k gives exactly the traced chain's
shifts.

.. code-block:: text

   make top-clock-slew TOP_CLOCK_SLEW_DB=build/checks/layout/top_stand_in/global_route.odb TOP_CLOCK_SLEW_SPEF=

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock pins
     - Worst slew
     - Pins over 60 ps
   * - slow
     - 15,608
     - 333.5 ps
     - 286
   * - typical
     - 15,608
     - 325.4 ps
     - 62
   * - fast
     - 15,608
     - 322.1 ps
     - 37

Every mode gives the same figures at its corner, and the target ends with
``top-clock-slew: FAIL (15 of 15 corners and modes)``. The worst pin is
``clkbuf_2_2__f__13356_/A`` in the north strip, on the tree below the
clock gate ``u_merge.g_gather[1].u_gather.g_slot[0].g_beat[1].u_data_gate``.
There a ``BUFx12`` drives three ``BUFx8`` that lie within 67 um of each
other through 54.4 fF of estimated wire. At the slow corner 197 register clock pins, 76
tree buffer inputs and 13 tree buffer outputs are over the limit. The
slices' ``clk`` pins stay at 23.7 ps or less. In the same session
``report_check_types -max_slew -violators`` lists the same pins at the same
slews against a 60 ps limit. These are global-route estimates on t10b and
must be measured again on the final database with its SPEF.

IR split
--------

The slice's sign-off report of 06:08 (``build/signoff/wtp_slice/report.json``,
verdict PASS, on the final DEF above) and the top's report, which holds only
a mutant run so far, give:

.. code-block:: text

   make ir-split

.. code-block:: text

   ir-split: shares slice 1.0%, top 2.0%, per rail at most 3.0%
     ok    shares add up to 3.00%, at most 3.0%
           IR check pass, worst 0.798%, VDD 0.769%, VSS 0.798%, report verdict PASS
     ok    slice drop 0.798%, within its share of 1.0%
     FAIL  top: the report's IR check is listed as not run (/work/main/build/signoff/wtp_top/report.json)
     FAIL  the sum needs the figures of both levels
   ir-split: FAIL (2 of 4 checks)

The split fails until the top's sign-off has run its IR check. Before that
report was written, a rerun of the slice's sign-off had removed its report,
and the check then failed with ``slice: no sign-off report at ...``. To run
the sum itself, the slice's report was given for the top as well, which
passes with VDD 0.769% + 0.769% = 1.538% and VSS 0.798% + 0.798% = 1.595%.
This only tests the reading and the sum.

Failing runs
============

Each bad input is a scratch copy in ``build/checks/layout``, or a path that
does not exist. Each ended with make status 2.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Bad input
     - Result
   * - Slice database with ``u_bank3`` moved 3.024 um east and 12,360
       buffers, inverters and two-input gates turned into their SLVT twins
     - ``FAIL  widest channel 13.824 um, at most 12 um``,
       ``FAIL  SLVT cells 13348 of 31417, 42.5%, at most 32%``
   * - Slice floorplan database with the core 20 um wider
     - ``FAIL  utilization at the start 48.7%, target 54% +- 2``
   * - Slice chain report with chain 3 shortened from 757 to 737 flops
     - ``FAIL  slice chains: lengths 737 to 757 differ by 2.71%, at most 2%``,
       ``FAIL  chain report's 6034 flops against 6054 scan flops in the database``
   * - Slice database path that does not exist
     - ``layout-report wtp_slice: FAIL (no input)``
   * - Top stand-in with the newer stitch report of ``build/wtp_top/reports``
     - ``FAIL  segment report's 13843 flops against 11155 scan flops of the
       top in the database``
   * - Top defaults, with no final database
     - ``layout-report wtp_top: FAIL (no input)``, and in ``top-clock-slew``
       ``clock slew slow func: cannot read .../build/wtp_top/final/wtp_top.odb``
   * - Top constraints without ``set_max_transition -clock_path``
     - ``clock slew slow func: the constraints set no clock-path slew limit``
   * - Top constraints with a clock-path limit of 400 ps, on the stand-in
     - ``0 over 400 ps`` in each run and ``top-clock-slew: PASS (6 corners
       and modes)`` for func and shift, so the limit is the one that the
       constraints set
   * - Slice report with VSS at 1.2% and ``ir_drop_pct`` 1.2
     - ``FAIL  slice drop 1.200%, within its share of 1.0%``
   * - Slice report naming another final DEF checksum
     - ``FAIL  slice: the report was run on another build/wtp_slice/final/wtp_slice.def than the one in the build``
   * - Slice report without ``ir_drop_pct``
     - ``FAIL  slice: the report's IR check has no ir_drop_pct figure``
   * - Slice report path that does not exist
     - ``FAIL  slice: no sign-off report at /nonexistent/report.json``

Open
====

- The top's figures rest on a stand-in. ``make layout-report-top`` and
  ``make top-clock-slew`` with their defaults read
  ``build/wtp_top/final/wtp_top.odb`` and ``wtp_top.spef`` and must be run
  once the top's final database exists, with the floorplan database and
  chain report of the same run.
- The top's clock trees exceed the 60 ps limit at every corner on both
  stand-ins' global routes, by up to 229 ps on the run of 07:29, where two
  slices' ``clk`` pins are over as well.
- ``make ir-split`` fails until the top's sign-off reports its IR drop.

Final top database, run t12
===========================

On run t12's final top database and SPEF, at ``365c1fa``:

- ``layout-report-top``: PASS (12 checks). Widest channel 9.936 um, SLVT
  cells 5,838 of 47,364 (12.3%), top segments 1,395 to 1,396 and whole
  chains 5,931 to 5,938.
- ``top-clock-slew``: FAIL at all 15 corners and modes. At the slow corner
  14 of 15,505 clock pins are over the 60 ps limit, the worst 73.7 ps at
  ``clkbuf_10_8_0_clk/A``; at the typical corner 3 (worst 64.7 ps) and at
  the fast corner 1 (61.9 ps), both at ``clkbuf_7_3__f_clk/A``.
- ``four-state-netlist`` (record Four-state simulation after reset): PASS on
  the final netlists of both levels, 2,161 core cycles of the top watched
  after reset with no unknown control output.

Final databases, runs r08 and t21
=================================

At ``dd11825``, on the final slice of run r08 and the final top of run t21
(``make -k project-checks-slice ... layout-report-top top-clock-slew``):

- ``layout-report-slice``: PASS (10 checks).
- ``slice-clock-slew``: PASS at every corner and mode, 6,745 clock pins,
  worst 52.3 ps at the slow corner.
- ``layout-report-top``: PASS (12 checks). Start utilization 68.4% with the
  slices (6.3% outside them), widest channel 9.936 um, SLVT cells 7,328 of
  46,271 (15.8%), top segments 1,395 to 1,396 and whole chains 5,931 to
  5,938.
- ``top-clock-slew``: PASS at all 15 corners and modes, 14,511 clock pins,
  worst 57.3 ps at the slow corner (``clkbuf_2_3__f__13359_/A``), 45.2 ps at
  the fast one. The tree is now built to 50 ps.
- ``four-state-netlist``: PASS on the final netlists of both levels, 510
  slice cycles and 2,161 top core cycles watched after reset.
