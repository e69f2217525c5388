==================
Integration notes
==================

IKARIA-WTP is delivered as one hardened top, ``wtp_top``, that holds six
copies of the hardened slice ``wtp_slice``. You integrate it with the DMA
engines on the south edge, the PCIe transaction layer and ATS logic on the
north edge, and the register bus, JTAG and test control on the west edge.
The ports and registers are specified in IKARIA-WTP interfaces. These notes
give what the chip, the package and the test floor must provide. Measured
figures name the run that produced them, and the runs are recorded in
``runs/``.

Clocks
======

``clk`` runs at 1.0625 GHz (941 ps). ``axil_aclk`` must be ``clk`` divided by
two outside the block (531.25 MHz, 1882 ps), with a 50% duty cycle and each
rising edge on a rising edge of ``clk`` at the block's pins. The constraints
create it with the waveform ``{0 941}`` and time the two clocks as one
synchronous family, so the skew between them at the pins must be balanced
like any clock skew, and the divider must never be replaced by an
independent source. The constraints take both rising edges at the pins at
the same time, and the block's paths between the two clocks keep only the
8 ps of hold uncertainty that the constraints give every path. An
``axil_aclk`` edge that reaches its pin later than the ``clk`` edge comes
straight out of the hold margin of the paths from ``clk`` to ``axil_aclk``,
and an earlier one out of the paths back, so the divider's own clock to
output must be matched on the ``clk`` route outside the block to within
that uncertainty at every corner. ``tck`` runs at 25 MHz (40 ns) at most, is asynchronous
and may stop at any time. A start of MBIST from the TAP is one ``tck`` period
long and is synchronized on ``clk``, so ``tck`` must stay at or below a
quarter of the frequency of ``clk`` in every mode.

In scan shift mode the chip's clock control must bypass the divider, so
that ``clk`` and ``axil_aclk`` pulse together, once per shift cycle, at
100 MHz (10 ns, 50% duty cycle). With the divider in place a chain that
passes from a ``clk`` flop through a lockup latch into an ``axil_aclk`` flop
would drop or repeat bits. In capture mode the divider is back in place and
both clocks run at their functional periods.

Clock insertion delay
---------------------

The chip's clock tree must deliver ``clk`` to the block's pin, and the
block's own tree then takes the time below to reach its registers. In
release 1.1 the ``clk`` pin stands on the west edge, 249.0 um from the
south-west corner. From release 1.2 it stands on the north edge,
316.428 um from the west edge, on M5, over the column channel nearest the
die's middle, and the top's clock trunk starts there (plan document,
section Top clock trunk). Each figure is the mean late arrival, with the
constraints' 5% derate, over the registers named, as ``make flat-timing``
reports it on both final netlists; the spread is the earliest and latest
register.

.. list-table::
   :header-rows: 1

   * - Corner
     - Release 1.1: all registers (spread)
     - Release 1.1: top's, slices'
     - Release 1.2 (run t116): all registers (spread)
     - Release 1.2: top's, slices'
   * - SS
     - 727.1 ps (678.7 to 762.1)
     - 701.9, 734.8 ps
     - 489.5 ps (437.8 to 551.6)
     - 474.6, 494.1 ps
   * - TT
     - not measured
     - not measured
     - not measured
     - not measured
   * - FF
     - 444.6 ps (412.8 to 473.3)
     - 429.3, 449.3 ps
     - 338.3 ps (289.9 to 390.2)
     - 319.0, 344.2 ps

The block's ports are timed against the register nearest the mean arrival
of each clock, so a chip that balances its own registers with the block
should treat the mean as the block's insertion delay, and the spread as
its skew.

Resets
======

Assert ``por_n`` and ``trst_n`` with the chip's power-on reset. ``por_n``
clears the link state (outstanding ATS tags and queued invalidations), so
assert it also on a link reset, and never on a core reset alone. ``rst_n`` is
the core reset and may be asserted alone while the link stays up. On
``rst_n`` alone, ``inN_ready``, ``tx_valid``, ``ats_req_valid`` and
``ats_invcpl_valid`` close at the first ``clk`` edge after ``rst_n`` falls,
so the partners see each transfer at a clock edge, as the block counts it;
``por_n`` closes them at once.
``trst_n`` clears the TAP without any ``tck`` edge, so ``test_mode`` is 0 from
power-up even with no tester attached. What each reset clears is specified
in IKARIA-WTP interfaces, section Clocks and resets.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum assertion
     - Release
   * - ``por_n``
     - 4 ``clk`` cycles
     - two-stage synchronizer on ``clk``
   * - ``rst_n``
     - 4 ``clk`` cycles
     - two-stage synchronizer on ``clk``
   * - ``axil_aresetn``
     - 4 ``axil_aclk`` cycles
     - two-stage synchronizer on ``axil_aclk``
   * - ``trst_n``
     - 40 ns, with or without ``tck`` edges
     - not synchronized, the TAP stays in Test-Logic-Reset until ``tms``
       moves it

The clocks must run while ``por_n``, ``rst_n`` and ``axil_aresetn`` are
asserted, because the registers behind the synchronizers reset
synchronously.

Transaction layer
=================

The TX stream carries chunks of up to 64 bytes. Chunks from different slices
interleave, so the transaction layer must rebuild up to six writes at once,
keyed by ``tx_src``. Within one slice, chunks arrive in order and one write's
chunks are never interleaved with another write of that slice. Writes never
cross a 4 KB boundary, because the DMA engines must not issue such writes.

Translation completions must be accepted by the block in every cycle in
which ``ats_cpl_valid`` is 1, and the block never stalls them. Invalidation
requests are queued eight deep, which is the Invalidate Queue Depth that
the function must advertise.

Pins and port budgets
=====================

Pin map
-------

The pin sides are fixed by the top's pin script, and the positions within
each side come from the placer. The positions below are those of the final
DEF of the release 1.2 layout (run t116), in um
from the south-west corner of the 715.500 x 357.750 um die, as
``flow/handoff/pin_map.py`` lists them. The east edge has no pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer
     - Position
   * - North
     - ``ats_req_*``, ``ats_cpl_*``
     - 122
     - M5
     - x = 291.9 to 321.2 um
   * - North
     - ``tx_*``
     - 624
     - M5
     - x = 353.4 to 511.8 um, over the middle column
   * - North
     - ``ats_inv_*``, ``ats_invcpl_*``
     - 104
     - M5
     - x = 512.0 to 536.7 um
   * - South
     - ``in0_*``, ``in3_*``
     - 450
     - M5
     - x = 149.1 to 270.1 um, under the west column
   * - South
     - ``in1_*``, ``in4_*``
     - 450
     - M5
     - x = 350.0 to 470.5 um, under the middle column
   * - South
     - ``in2_*``, ``in5_*``
     - 450
     - M5
     - x = 550.2 to 670.9 um, under the east column
   * - West
     - ``s_axil_*``
     - 112
     - M4
     - y = 2.0 to 355.5 um
   * - West
     - ``scan_in``
     - 8
     - M4
     - y = 3.0 to 153.9 um
   * - West
     - ``scan_out``
     - 8
     - M4
     - y = 221.4 to 224.7 um
   * - West
     - resets, JTAG, ``axil_aclk`` and ``scan_en``
     - 10
     - M4
     - listed below
   * - North
     - ``clk``
     - 1
     - M5
     - x = 316.4 um

From south to north, the single west pins stand at ``axil_aresetn`` 13.5 um,
``tdo`` 18.3 um, ``axil_aclk`` 45.9 um, ``tms`` 55.3 um, ``tdi`` 91.5 um,
``rst_n`` 167.1 um, ``por_n`` 167.4 um, ``trst_n`` 175.1 um, ``tck``
283.3 um and ``scan_en`` 318.1 um.

Each slice has its pins on the sides below, at the fixed positions of
``flow/slice/pin_positions.tcl`` (those of run s30; slice outline
190.512 x 146.880 um).

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer
   * - South
     - ``in_*``
     - 225
     - M5
   * - North
     - ``out_*``, ``atsreq_*``, ``atscpl_*``, ``inv_*``
     - 420
     - M5
   * - West
     - ``clk``, ``rst_n``, ``cfg_ats_enable``, ``evt_*``, ``mbist_*``,
       ``scan_en``, ``test_mode``, ``scan_in``
     - 31
     - M4
   * - East
     - ``scan_out``
     - 8
     - M4
   * - Over the core
     - ``VDD``, ``VSS``
     - 27 shapes each
     - M6

Port budgets
------------

The specification gives the budgets of the ingress, TX, ATS and AXI4-Lite
ports, and the implementation plan those of the other ports. Each is an
external delay against the clock named, counted from the mean clock arrival at the
block's registers, with 0 ps as the minimum. Every top input is driven by
``BUFx2_ASAP7_75t_R`` and every output loaded with 4 fF, so the chip must
meet the same drive and load.

.. list-table::
   :header-rows: 1

   * - Top ports
     - Clock
     - Outside the block
   * - ``inN_*`` inputs, ``inN_ready``
     - ``clk``
     - 518 ps
   * - ``tx_*`` outputs, ``tx_ready``
     - ``clk``
     - 423 ps
   * - ``ats_*``
     - ``clk``
     - 376 ps
   * - ``s_axil_*``
     - ``axil_aclk``
     - 941 ps
   * - ``tms``, ``tdi``
     - ``tck``
     - 10 ns
   * - ``tdo``, launched on the falling edge
     - ``tck``
     - 10 ns
   * - ``scan_en``
     - ``clk``
     - 220 ps
   * - ``scan_in``, ``scan_out``
     - ``clk``
     - 200 ps

Between the levels, each slice is built to the budgets below, which the top
meets on its side. They are derived in the implementation plan, section
Slice port budgets.

.. list-table::
   :header-rows: 1

   * - Slice ports
     - Outside the slice
     - Made of
   * - ``in_*`` inputs
     - 638 ps, and at least 40 ps after the slice's mean register clock
     - 518 ps outside the top and 120 ps of the top's wire and repeaters;
       the top adds hold delay where its own path is shorter
   * - ``in_valid``, ``in_sop``
     - 660 ps, and at least 40 ps
     - 518 ps outside the top and 142 ps of the top's wire and repeaters
   * - ``in_ready``
     - 720 ps
     - 518 ps outside the top and 202 ps of the top's wire, reset gate and
       port buffer
   * - inputs from the top's registers (``rst_n``, ``out_ready``,
       ``atsreq_ready``, ``atsreq_pending``, ``atscpl_*``, ``inv_*``,
       ``cfg_*``, ``mbist_start``)
     - 220 ps
     - 120 ps of wire and 100 ps at the top's register
   * - outputs to the top's registers (``out_*``, ``atsreq_*``,
       ``inv_done``, ``evt_*``, ``mbist_*``)
     - 520 ps
     - up to 400 um of the top's wire and two gates
   * - ``scan_en``, ``test_mode``
     - 220 ps
     - as for the inputs from the top's registers
   * - ``scan_in``, ``scan_out``
     - 200 ps
     - ``scan_in`` counted from the falling edge of ``clk``, behind the
       upstream lockup latch

Test
====

Modes
-----

The block has four modes. ``test_mode`` comes from the TAP's SCAN_MODE
register, and ``scan_en`` is a top-level port that the tester holds static
within each mode.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``clk``
     - ``axil_aclk``
   * - ``func``
     - 0
     - 0
     - 941 ps
     - 1882 ps, divided
   * - ``shift``
     - 1
     - 1
     - 10 ns
     - 10 ns, divider bypassed
   * - ``capture``
     - 1
     - 0
     - 941 ps
     - 1882 ps, divided
   * - ``mbist``
     - 0
     - 0
     - 941 ps
     - 1882 ps, divided

To enter functional mode, assert all four resets at power-on, hold
``scan_en`` at 0, start the clocks and release the resets. ``test_mode`` is 0
from ``trst_n`` on.

To enter scan mode, take these steps in order:

#. Pulse ``trst_n`` for at least 40 ns, then move the TAP to Run-Test/Idle.
#. Load the instruction SCAN_MODE (``1001``) and shift a 1 into its register.
   ``test_mode`` rises at the falling edge of ``tck`` in Update-DR. You can
   read the value back in the next data register scan.
#. Assert ``por_n``, ``rst_n`` and ``axil_aresetn`` for at least 4 clock
   pulses and release them. Keep them released for the rest of the test,
   because the ten flops of the reset synchronizers are not on the chains
   and must hold 1.
#. Keep the TAP out of Test-Logic-Reset, for example in Run-Test/Idle or
   with ``tck`` stopped. Test-Logic-Reset clears SCAN_MODE.
#. Switch the clock control to bypass the divider, set ``scan_en`` to 1 and
   shift at 10 ns.
#. For each capture, set ``scan_en`` to 0, restore the divider and apply the
   capture pulses at 941 ps on ``clk`` (1882 ps on ``axil_aclk``). Then set
   ``scan_en`` to 1 and shift again.

To leave scan mode, clear SCAN_MODE through the TAP or pulse ``trst_n``, and
then reset the core with ``por_n`` or ``rst_n`` and the register block with
``axil_aresetn``, since the chains leave every scanned register in an
arbitrary state.

To run MBIST, the block must be in functional mode with ``test_mode`` at 0,
because in ``test_mode`` the SRAM read data is blocked to 0 and every march
element that reads 1 would fail. Start and read it as described under MBIST
below.

TAP
---

The TAP follows the IEEE 1149.1 state machine with a 4-bit instruction
register. Capture-IR loads ``0101``. Instructions and data registers shift
least significant bit first. ``tdo`` changes on the falling edge of ``tck``
and drives 0, not high impedance, outside Shift-IR and Shift-DR.
Test-Logic-Reset, entered by ``trst_n`` or by five ``tck`` cycles with ``tms``
at 1, selects IDCODE and clears SCAN_MODE and the MBIST register's slice mask
and selection, at the falling edge of ``tck`` in that state (at once with
``trst_n``). Update-IR and Update-DR take effect at the falling edge of
``tck`` in those states, so ``tck`` may stop low after it. The TAP has no boundary-scan register.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
     - Length
   * - IDCODE
     - ``0001``
     - ``0x1057_4001``: version ``0x1`` (bits 31:28), part ``0x0574``
       (27:12), manufacturer ``0x000`` (11:1), bit 0 at 1
     - 32
   * - MBIST
     - ``1000``
     - MBIST, below
     - 25
   * - SCAN_MODE
     - ``1001``
     - ``test_mode``, loaded at Capture-DR and set at Update-DR
     - 1
   * - BYPASS
     - ``1111`` and every other code
     - captures 0
     - 1

In the MBIST register, the lowest bit of each six-bit field (done, fail and
mask) belongs to slice 0.

.. list-table::
   :header-rows: 1

   * - Bits
     - Capture-DR loads
     - Update-DR takes
   * - 0
     - 0
     - start: 1 starts the masked slices if none of them is busy
   * - 6:1
     - done of slices 0 to 5
     - slice mask
   * - 9:7
     - fail of slices 0 to 2
     - selected slice, read at the next Capture-DR. A selection of 6 or 7
       captures 0 in bits 24:14.
   * - 12:10
     - fail of slices 3 to 5
     - ignored
   * - 13
     - 1 while any slice is busy
     - ignored
   * - 16:14
     - failing SRAM of the selected slice
     - ignored
   * - 24:17
     - first failing address of the selected slice
     - ignored

Shifting back a captured value never starts a run, because its bit 0 is 0.

Scan chains
-----------

Each level has eight chains, and top chain k runs from ``scan_in[k]``
through a lockup latch on ``clk``, chain k of slices 0, 1, 2, 5, 4 and 3,
and the top's own segment k, to ``scan_out[k]``. Each slice ends every chain
in a ``DLLx1`` lockup latch. The top's lockup latch behind each ``scan_in``
hangs on an upper net of its tap's clock tree, so that the falling edge
that opens it comes near the registers' mean arrival (452.1 and 462.7 ps
at SS, against a mean of 441.0 ps, run t116). The top's segment of chain 7 holds the 80
``axil_aclk`` flops first and passes to its ``clk`` flops through one more
latch, on ``axil_aclk``. The SRAMs, the TAP and the reset synchronizers are
not on any chain.

The constraints give ``scan_in`` and ``scan_out`` 200 ps outside the block
against the rising edge of ``clk``. Change ``scan_in`` and sample
``scan_out`` while ``clk`` is low, as the shift simulation does. A chain
returns on ``scan_out[k]`` what entered ``scan_in[k]`` the number of shifts
below earlier, inverted where the table says so. The longest chain takes
59.4 us to load at 10 ns.

.. list-table::
   :header-rows: 1

   * - Chain
     - Shifts
     - Top segment
     - Each slice
     - Lockup latches
     - ``scan_out``
   * - 0
     - 5,932
     - 1,396
     - 756
     - 7
     - true
   * - 1
     - 5,937
     - 1,395
     - 757
     - 7
     - inverted
   * - 2
     - 5,932
     - 1,396
     - 756
     - 7
     - true
   * - 3
     - 5,937
     - 1,395
     - 757
     - 7
     - inverted
   * - 4
     - 5,937
     - 1,395
     - 757
     - 7
     - inverted
   * - 5
     - 5,938
     - 1,396
     - 757
     - 7
     - true
   * - 6
     - 5,937
     - 1,395
     - 757
     - 7
     - inverted
   * - 7
     - 5,937
     - 1,395
     - 757
     - 8
     - inverted

The figures are the chain reports of the release 1.2 layouts (slice s34:
756 to 757 flops, spread 0.13%; top t116: 5,932 to 5,938 shifts, spread
0.10%, top segments spread 0.07%), as ``make top-scan-chains`` wrote them.
The scan shift simulations pass on both levels' final netlists, also with
the final delays at SS and FF (``runs/t111_signoff_restored.rst``).

MBIST
-----

Each slice runs March C- over its seven SRAMs at once. A start first closes
the slice's ingress and waits until the slice is idle, with nothing in the
pipeline, no write held and no translation request outstanding. After a
power-on reset a slice is idle at once. After a core reset alone it waits for
the completions of the requests that are still outstanding at the host. A run
then takes about 2,570 ``clk`` cycles
(2.4 us), as measured in MBIST on the final slice netlist, and clears the
cache and miss table at its end. Done and fail hold until the next start or
reset, and a core reset aborts a run. The failing SRAM is numbered as
follows, and when several fail in one cycle the lowest number is reported.

.. list-table::
   :header-rows: 1

   * - Number
     - SRAM
     - Addresses
   * - 0 to 3
     - write buffer banks ``u_bank0`` to ``u_bank3``
     - 0 to 255
   * - 4
     - header store
     - 0 to 255
   * - 5
     - tag SRAM
     - 0 to 63
   * - 6
     - translation SRAM
     - 0 to 63

To run MBIST through the TAP:

#. Load the instruction MBIST (``1000``).
#. Shift the MBIST register with bit 0 at 1, the slices to test in bits 6:1
   and the slice to read in bits 9:7. The run starts from the falling edge of
   ``tck`` in Update-DR if none of
   the named slices is busy. A TAP start that names a busy slice is dropped
   without a flag.
#. Scan the register again with bit 0 at 0 and the same bits 9:7, until
   bit 13 of the captured value is 0 and the done bits of the named slices
   are 1. A run lasts about 61 ``tck`` periods.
#. Read done (bits 6:1), fail (bits 12:7), and the failing SRAM (16:14) and
   first failing address (24:17) of the selected slice from that capture. To
   read another slice, scan once with its number in bits 9:7 and bit 0 at 0,
   and read the next capture.

To run MBIST through AXI4-Lite:

#. Write MBIST_CTRL with the slice mask in bits 5:0 and bit 31 at 1.
#. Read MBIST_STATUS until the busy bits of the named slices are 0 and their
   done bits 1. If ``start_ignored`` is 1, the start named a busy slice and
   was ignored for every slice that it named. Write 1 to bit 24 to clear it.
#. Read MBIST_RESULT of each slice for its failing SRAM and first failing
   address.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Access
     - Fields
   * - 0x010
     - MBIST_CTRL
     - RW
     - bits 5:0 slice mask (bit 0 is slice 0), bit 31 written as 1 starts
       the masked slices and reads 0
   * - 0x014
     - MBIST_STATUS
     - RO, W1C
     - bits 5:0 busy, 13:8 done, 21:16 fail, bit 24 ``start_ignored``
   * - 0x020 + 4 s
     - MBIST_RESULT s (s = 0 to 5)
     - RO
     - bits 7:0 first failing address, 10:8 failing SRAM, bit 16 fail,
       bit 17 done

A start from AXI4-Lite and one from the TAP that reach ``clk`` in the same
cycle start the union of their masks. The MBIST runs on the final netlists
of both levels passed in the release run, with injected faults reported
at the expected SRAM and address: in the slice SRAM 2 at address 93 and
SRAM 5 at address 37; in the top SRAM 5 at address 20 and SRAM 2 at
address 201 of all six slices (``runs/release_1.1.rst``; the same in
release 1.0).

Supply
======

Layers
------

.. list-table::
   :header-rows: 1

   * - Level
     - Signals
     - Supply
   * - Slice
     - M2 to M6, clocks on M4 to M6, two of every three M6 tracks, pins on
       M4 and M5
     - M1 and M2 rails, M5 and M6 straps, supply pins on M6
   * - Top
     - M2 to M7, clocks on M4 to M7, one of every three M6 tracks and M7
       over the slices, pins on M4 and M5
     - M6 straps also along the core's north edge, M7 straps of 0.544 um
       5.4 um apart by turns and four over each column of slices' supply pin
       middles, M8 straps of 2.0 um every 6.0 um for each rail, three M9
       straps of 4.0 um under each bump column, bumps on M9

The slice leaves every third M6 track over its core to the top. The top
routes no signal on M8 or M9.

Supply bumps
------------

The block takes its supply from bumps on its own M9, placed by the top's
power-grid script and written to ``bumps_VDD.csv`` and ``bumps_VSS.csv`` in
the top's build folder (x and y of the centre in um from the die's
south-west corner, pad size in um, voltage). The package must provide these
bumps as placed. The derivation is in the implementation plan, section
Layers and supply.

.. list-table::
   :header-rows: 1

   * - Requirement
     - VDD
     - VSS
   * - Pattern
     - one square array of both rails at a 50 um pitch, the rails by turns
       from column to column
     - the same array
   * - Pitch within the rail
     - 100 um in x, 50 um in y
     - 100 um in x, 50 um in y
   * - Columns (x)
     - 7, from 41.66 to 641.66 um
     - 7, from 91.66 to 691.66 um
   * - Rows (y)
     - 7, from 28.875 to 328.875 um
     - 7, from 28.875 to 328.875 um
   * - Bumps
     - 49
     - 49
   * - Pad
     - 16 um
     - 16 um
   * - Straps under each bump column
     - three on M9, 4.0 um wide, at the bump's x and 7 um either side
     - three on M9, 4.0 um wide, at the bump's x and 7 um either side

No two bumps stand closer than 50 um, centre to centre: a VDD and a VSS
bump side by side in a row, or two bumps of one rail in a column. The rows
stand 28.875 um from the south and the north edge, and the columns are
placed so that each column of slices' supply pin middles lies between a
VDD and a VSS column, 25 um from each.

The IR figures below assume each bump to be an ideal supply, fed at five
points on each of its three straps, at y - 6, y - 3, y, y + 3 and y + 6 um.
These are 735 points for each rail, the ``[power]`` sources of the top's
sign-off configuration. The drop in the bumps and the package is not
included, and the 3% per rail is already shared out between the slice and
the top, so the chip's supply budget must carry the package's drop on its
own.

Static IR drop
--------------

The drops of the two levels add from the bump to a slice cell, so the
specification's 3% per rail is split into 1.0% for the slice and 2.0% for
the top. The slice's check feeds it from its 27 M6 pin shapes per rail as
ideal supplies. The top's check feeds it from the bump points above, and
draws each slice's current at the middle of each of the slice's 27 M6
supply pin shapes per rail, so along the slice's north-south centre line.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - VDD
     - VSS
     - Run
   * - Slice
     - 1.0%
     - 0.68% (4.74 mV)
     - 0.82% (5.72 mV)
     - release 1.2 (run s34), sign-off, met
   * - Top, with each slice drawing its 61.4 mW
     - 2.0%
     - 1.82% (12.7 mV)
     - 1.76% (12.3 mV)
     - release 1.2 (run t116), sign-off, met
   * - Sum
     - 3.0%
     - 2.49%
     - 2.58%
     - met (``make ir-split``)

The figures are those that ``make ir-split`` read from both levels'
sign-off reports.

Timing views
============

Each level has one constraints file for all its modes,
``flow/constraints/wtp_top.sdc`` and ``flow/constraints/wtp_slice.sdc``. The
mode is taken from the Tcl variable ``SIGNOFF_MODE``, or else from the
environment variable ``SIGNOFF_MODE`` or ``SDC_MODE``, and is ``layout``
when none is set. Sign-off times the four modes at the slow (SS),
typical (TT) and fast (FF) corners.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Held by case analysis
     - Used by
   * - ``func``
     - ``clk`` 941 ps, ``axil_aclk`` 1882 ps, ``tck`` 40 ns
     - ``scan_en`` 0, ``test_mode`` 0
     - sign-off
   * - ``shift``
     - ``clk`` and ``axil_aclk`` 10 ns, ``tck`` 40 ns
     - ``scan_en`` 1, ``test_mode`` 1
     - sign-off, the top flow's shift hold repair
   * - ``capture``
     - as ``func``
     - ``scan_en`` 0, ``test_mode`` 1
     - sign-off
   * - ``mbist``
     - as ``func``
     - ``scan_en`` 0, ``test_mode`` 0
     - sign-off
   * - ``layout``
     - as ``func``
     - top ``scan_en`` 0 and ``test_mode`` 0, slice ``test_mode`` 0
     - placement and repair, and the slice's timing views

At the top, ``test_mode`` is held at the output of ``u_test_mode_buf``.
Outside shift mode every chain hop is given ten periods of its capturing
clock, because scan data moves only in shift mode. The slice's timing views
(``wtp_slice_slow.lib``, ``wtp_slice_typical.lib`` and
``wtp_slice_fast.lib``, with the SDC and SPEF of each corner and
``wtp_slice.lef``) are written in the ``layout`` mode, one corner per
session, without the port driving cells. The top uses them in every mode.
Both constraint files source the sign-off command's ``/opt/signoff/sdc.tcl``
to count port delays from the mean clock arrival, so a timing session
without it cannot read them.

Known limits and open items
===========================

Release 1.2 is not signed off. Both levels give ``SIGNOFF PASS``, but
flat timing across the levels misses by a few picoseconds, and it stands
in ``signoff/pending``:

- Flat timing across the levels misses setup by 6.7 ps at SS at 12 of the
  upper row's ingress ends, where sign-off with the slices' timing views
  passes with +7.2 ps. The flat run counts the ports from the register
  nearest the mean clock arrival of all registers, the slices' included
  (489.5 ps after ``clk`` at SS), and the top's sign-off from the mean of
  the top's own registers (474.6 ps on the same measure). The
  ingress budget (518 ps before the clock) should be kept against the
  earlier reference, or the inputs given about 7 ps more.

These limits also apply:

- The MBIST simulations of the top ran without delays. The top's scan
  shift passed without delays, and with the final delays at SS and FF
  (``make scan-shift-top-timed``, every bit right); the simulator reports
  two timing-check rows in each run, on TAP registers in the first
  0.33 ns while ``trst_n`` holds the TAP in reset. Shift-mode hold also
  rests on sign-off (+11.0 ps at FF, the worst of every mode) and flat
  timing (+13.1 ps at FF in ``shift``). The slice's shift ran with the
  final delays at SS and FF.
- Captured scan values are not predicted, since there is no ATPG.
- The SRAMs have typical-only timing views and estimated power, so figures
  near them, the power and the IR drops are estimates.
- The bump map and its IR figures follow the top's power-grid script and
  floorplan. When either changes, the bump files, the sign-off sources and
  the figures in section Supply change with them.
