=================================================================
Runs s24 to s30 and t82 to t96: the clock trunk and hold recovery
=================================================================

Release 1.1 clocked the top from a root on the west edge through up to 26
levels, and the slice through 8. Its registers were clocked 727 ps after
``clk`` on average at SS, three quarters of the period, so the 5% derates
on the reference register's clock and on the capturing register's took
about 70 ps from every port path, and flat timing missed setup by 8.1 ps
at 14 core inputs. The top's own registers and the slices' were 33 ps
apart, so the top's sign-off and the flat check counted the ports from
different times. The top carried 14,236 hold buffers, 29% of its cells.

These runs rebuilt the clocking of both levels. The design and its reasons
are in the plan (sections Slice clock tree and Top clock trunk), and the
review of the new plan in the design review record (K1 to K7).

Figures marked *flow* are the flows' own stage reports; *check* figures
come from the project's make targets (``flat-timing``, ``hold-classes``,
``top-clock-slew``, ``slice-clock-slew``) pointed at the run's files, with
the late clock arrival at SS (5% derate) as the flat check reports it;
*sign-off* figures come from ``signoff run`` on the run's layout with its
own ``--out``.

Slice tree (s24 to s30)
=======================

The slice's 22 clock gates set its depth: a gate of the output queue clocks
228 registers over 120 by 95 um, its own tree lay three levels below it,
and the tree builder padded every other register to match (CTS-0927: the
gates were reached 145 ps before the last register). The BUFx4 to BUFx12
LVT cells cost 35 to 45 ps a level.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Tree builder latency at SS
     - View ``clk`` min / max at SS
     - Worst clock-pin slew at SS
     - Setup / hold (flow)
   * - s23
     - release 1.1
     - 252.8 to 271.1 ps
     - 210.8 / 254.8 ps
     - 59.4 ps
     - +17.8 / +10.1 ps
   * - s24
     - BUFx12f to BUFx24 LVT, leaves of 64, gate copies
     - 203.2 to 223.2 ps
     - 163.3 / 205.5 ps
     - 53.2 ps
     - +30.4 / +12.0 ps
   * - s27
     - s24, the pin's buffer driving the first branches
     - 208.1 to 225.6 ps
     - 160.5 / 205.4 ps
     - 89.7 ps (fails)
     - +43.9 / +8.6 ps
   * - s30
     - s24 in SLVT, SRAM buffers of the same kind
     - 179.2 to 203.1 ps
     - 144.4 / 186.0 ps
     - 53.5 ps
     - +39.4 / +11.5 ps

s30 is the slice of ``4718e7a`` and ``d77d4dc``, with 29,750 instances
against 31,496. A whole ``signoff run`` on it, without ``--record``, passed
27 checks (setup +40.2 ps, hold +12.1 ps, 61.6 mW) and failed only
``record``, since its cell area (4,593.9 um2) lies 2.2% under the figure
recorded for s23:

.. code-block:: text

   FAIL  record       20 of 21 items passed, 0 s
           fail cell_area_um2: 4593.9, recorded as 4696.2 (within 93.9)
   SIGNOFF FAIL wtp_slice (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its scan shift and MBIST on the final netlist and its layout report pass
(``make -f checks/checks.mk`` in build folder ``t94_pc``).

Top trunk (t82 to t96)
======================

Each top run is a build folder of its own, on the slice of the run named.
Runs that share a placement started from a copy of the earlier run.

.. list-table::
   :header-rows: 1

   * - Run
     - Slice
     - Change
     - Result
   * - t82
     - s23
     - ``clk`` on the north edge, trunk of 120 um steps at twice the least
       width, 11 taps, leaf trees on the taps
     - the router drew the double width at the least (the kit's widths are
       1, 5, 9 times the least), 68 to 80 ps of slew at 100 to 120 um
       steps, 18,231 hold buffers, flat setup -33.1 ps
   * - t83, t84, t85
     - s23
     - 60 um steps with rows kept open in the column channels; chains
       reordered whole, in windows of 32 and not at all
     - repair buffers legalized into the open rows pulled their wires along
       the channels: 188,000 tracks of global-route overflow; the reorder
       in windows of 32 kept 84% of the hops between leaves
   * - t86
     - s23
     - the same rows closed to other cells by blockages, trunk buffers on
       free sites
     - overflow 5,700 tracks, but 50 um steps cost 35 ps each: slices
       clocked about 625 ps after ``clk`` on the global routes
   * - t87, t88
     - s23
     - 110 um steps at five times the least width
     - overflow 110,000 tracks along the south strip: the shift stage's
       ingress hold buffers legalized up to 130 um from their wires
   * - t90, t91
     - s23
     - one placement, least and five times the least width, taps measured
       midway between early and late like the slices
     - overflow 3,500 and 5,000 tracks; t91 flat setup -12.5 ps, top and
       slices 11 ps apart at SS and 25 ps at FF, 7,964 hold buffers
   * - t92, t93
     - s30
     - the faster slice; a spine delay of trunk buffers
     - global-route setup -1,265 ps: the top's LVT tree lost half its delay
       from SS to FF and the slices' branches a third, so the slices came
       85 ps after the top at FF and every lower ingress bit took about five
       hold buffers in shift mode
   * - t94
     - s30
     - every clock cell of the top in SLVT, like the slice's
     - top and slices 6 ps apart at SS and 15 ps at FF; flat timing
       passes; 5,609 hold buffers; 20 clock pins over 60 ps (spine and
       gated trees)
   * - t95
     - s30
     - spine of 55 um steps, a side buffer at each column node, BUFx24
       trunk, leaf trees built to 42 ps
     - 2 clock pins over 60 ps (66.2 ps), 6,306 hold buffers, setup
       +13.8 ps (flow)
   * - t96
     - s30
     - leaf trees built to 36 ps
     - the gated trees came later than the slices (top 474 ps against the
       slices' 455 to 473 ps on the global routes), the shift stage added
       4,015 hold buffers and the global route missed setup by 1,082 ps;
       stopped
   * - t97
     - s30
     - t95's tree (rebuilt the same), slow drivers in the leaf and gate
       trees sized up above 54 ps in the repair stage
     - 1 clock pin over 60 ps (66.3 ps), 6,306 hold buffers, setup
       +13.7 ps and hold +6.9 ps (flow); the layout of ``01df775``'s flows
   * - t98
     - s30
     - t97 with ``BUFx16f`` sized up too
     - the upsized drivers' nets, routed again, read up to 97.7 ps; not
       kept
   * - t99
     - s30
     - t97, with each slice's registers taken three quarters of the way
       from the view's earliest to its latest register instead of midway
     - top and slices 10.5 ps apart at SS, but flat setup -7.8 ps at 2
       ends, 2 clock pins over 60 ps (72.1 ps), setup +1.2 ps (flow); not
       kept
   * - t100
     - s30
     - t97 with the tree builder's buffers at most 60 um apart, against the
       79 um wire behind the slow pin
     - global-route setup -349.4 ps after its repair; stopped, not kept

Before and after
================

Run t97 is the layout of the flows of ``01df775``; t94 is the same
architecture before that commit's changes to the spine, the tree's slew
target and the driver sizing (see the table above).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (t75 on s23)
     - t94 on s30
     - t97 on s30
   * - Mean ``clk`` arrival at all registers, SS / FF (check)
     - 727.1 / 444.6 ps
     - 443.0 / 303.1 ps
     - 463.4 / 319.7 ps
   * - Top's own registers, SS / FF (check)
     - 701.9 / 429.3 ps
     - 438.3 / 291.4 ps
     - 451.1 / 300.9 ps
   * - Slices' registers, SS / FF (check)
     - 734.8 / 449.3 ps
     - 444.5 / 306.7 ps
     - 467.1 / 325.4 ps
   * - Top to slices, SS / FF
     - 32.9 / 20.0 ps
     - 6.2 / 15.3 ps
     - 16.0 / 24.5 ps
   * - Buffers from ``clk`` to a slice pin; to a top register
     - 12 to 14; 19 to 26 (mean 20.2)
     - 7 to 8; 13 to 19 (mean 14.7)
     - 7 to 8; 13 to 20 (mean 15.1)
   * - Derate on a port path, about a tenth of the mean latency
     - about 73 ps
     - about 44 ps
     - about 46 ps
   * - Flat timing at SS, setup in func (check)
     - -8.1 ps at 14 ends
     - +18.1 ps
     - -0.5 ps at 1 end
   * - Flat timing at FF, hold (check)
     - +10.6 ps
     - +7.6 ps (func)
     - +6.9 ps
   * - Clock-pin slew at SS, worst (check)
     - 59.97 ps
     - 78.3 ps, 20 pins over 60 ps
     - 66.3 ps, 1 pin over 60 ps
   * - Hold buffers of the top (``make hold-classes``)
     - 14,236
     - 5,609
     - 6,306
   * - Clock tree cells of the top
     - 1,598
     - 1,026
     - 1,144
   * - Top's own cells as routed
     - 49,328
     - 39,673
     - 40,341
   * - Top setup / hold (flow)
     - +15.7 / +5.3 ps
     - +17.4 / +5.2 ps
     - +13.7 / +6.9 ps

The top's hold buffers by class (``make hold-classes`` on the final DEF and
SPEF of each run, with the slice views of its run):

.. list-table::
   :header-rows: 1

   * - Class
     - t75
     - t94
     - t97
   * - Ingress to the lower row
     - 3,682
     - 2,398
     - 2,944
   * - Ingress to the upper row
     - 842
     - 269
     - 442
   * - Chain hops between leaves, within a leaf, from ``scan_in``
     - 7,787, 23, 21
     - 1,704, 46, 34
     - 1,791, 45, 47
   * - Slice to top register
     - 311
     - 302
     - 168
   * - Top register to ``tx_*``
     - 289
     - 0
     - 6
   * - Crossings between ``clk`` and ``axil_aclk``
     - 13
     - 11
     - 17
   * - Others (ATS ports, logic into registers, the TAP)
     - 1,268
     - 845
     - 846

After the reorder, 10,057 of the top's 11,154 chain hops share a leaf
driver, against 3,971 on t75. The lower row's ingress keeps the largest
class: each bit needs its hold at FF behind a slice whose view asks about
109 ps of hold at its pins, and only the shift mode's repair, where setup
is loose, can add the buffers.

Trial sign-off of t94
=====================

A whole ``signoff run signoff/wtp_top.toml -j 8`` on t94 and s30, without
``--record``, in a scratch checkout of ``d77d4dc`` with its own ``--out``
(7,618 s):

.. code-block:: text

   PASS  slack        84 of 84 items passed, 3901 s
   PASS  drc          3 of 3 items passed, 2037 s
   PASS  lvs          7 of 7 items passed, 926 s
   PASS  ir           2 of 2 items passed, 3706 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail wtp_slice: no run of its own has judged this GDS; see 'signoff help levels'
   FAIL  record       23 of 26 items passed, 0 s
           fail cell_area_um2: 7263.5, recorded as 7928.1 (within 159)
           fail power_mw: 18.347, recorded as 384.75 (within 7.69)
           fail wire_length_um: 1.154e+06, recorded as 1.1208e+06 (within 2.24e+04)
   SIGNOFF FAIL wtp_top (not signed off): 27 passed; failed: levels, record; not applicable: lock, frozen, antenna, rebuilt, faults

Setup +18.2 ps and hold +5.3 ps at worst over every mode and corner, TX 64
bytes per cycle. Without a sign-off of the slice's GDS in place the run did
not count the slices' current, so its power (18.3 mW) and static IR (VDD
1.33%, VSS 1.48%) are the top's own cells alone; release 1.1's 384.7 mW
held about 18.1 mW of the top's own. ``levels`` and ``record`` need the
release run, which records both levels in turn.

Flat timing on t94 passed in every mode at SS (setup +18.1 ps in func,
capture and mbist, +368.4 ps in shift, hold +31.4 ps) and at FF (hold
+7.6 ps).

Checks on the final layouts
===========================

On t94 and s30 (``make -f checks/checks.mk``, build folder ``t94_pc``):
four-state, the top's chain report (5,931 to 5,938 shifts, 0.12%), scan
shift through every chain at both levels, MBIST through the TAP and
AXI4-Lite with injected faults at both levels, and both layout reports
pass. On t97 (build folder ``t97_pc``) four-state, the chain report, scan
shift, MBIST and the layout report pass as well. The flat check ran on t97
in every mode at SS and FF and in func at TT; its only miss is the one end
above. ``doc/wtp_top_trunk.png`` is t97's routed top.

What failed or was not checked
==============================

- The top's clock-pin slew fails on t94 (20 pins at SS, worst 78.3 ps) and
  on t95 (2 pins, worst 66.2 ps at ``clkbuf_1_0_0__13379_/A``, 79 um from
  its driver in a clock gate's tree).
- The top's placement is chaotic in its inputs: the slice's new LEF moved
  it, and the placement of t92 put the shift stage's ingress hold buffers
  far from their wires until the top's tree was SLVT.
- No release run has been made on these flows. The sign-off of t94 ran
  without ``--record`` in a scratch checkout.
