===============================================
t09: top clock tree and global route, no route
===============================================

Runs t09a and t09b took the top from placement through the clock tree, the
shift-mode hold pass behind the tree and global route with repair
(``make top-global-route``, 4 threads), on the flow of 452c5b4 with the new
stages uncommitted and the slice views of ``build/wtp_slice/views``. Neither
was routed in detail: both end at global route with setup missed by 300 ps
or more. Nothing was streamed, and sign-off was not run on the top.

New stages
==========

- ``clock_tree``: trees built to the 60 ps clock slew limit that the top's
  constraints now state, with the slices' insertion delay taken from their
  timing view; ``axil_aclk`` delayed at its port by a chain of buffers to
  the mean arrival of ``clk``; the constraints read again behind the tree;
  repair of slew, load and setup, and hold at both corners with a 15 ps
  margin.
- ``clock_shift_hold``: the shift-mode hold pass of the placement, again on
  the tree, at both corners.
- ``global_route``: M2 to M7 at a layer adjustment of 0.3, then repair of
  slew, load, setup and hold on the routes' parasitics, as in the trial
  noted in t08; an antenna check.
- ``detail_route``, ``final`` and ``stream`` are written as in the slice
  flow but have not run. The stream was tried on t09b's placed DEF only: it
  wrote a GDS with each slice as an instance of the slice's own cell
  (771,834 instances inside it), and no cell without layout but the SRAMs.

The first attempt at t09a's global route repair buffered 5,796 nets into
or over the slices against switching neighbours: 9,769 buffers, and the
worst slack in the setup repair went from -288 ps to -773 ps. It was
stopped. No limit of the project asks for these cures, so the route stage
now turns them off (``tools/route_settings.tcl``), and t09a was run again.

Causes
======

Global route of t09a overflowed in the north strip: of the gcell edges over
their adjusted capacity, 93% lay in the strip, four in five of them
horizontal.
The clock tree, the hold buffers and the east-west buses of the merge all
cross it, and where the router detoured it stretched clock and data nets.
One clock leaf net there took 198 ps, and a net from ``u_ats`` to
``u_slice2/atscpl_addr[8]`` 709 ps. t09b makes the north strip taller,
sizing it at 15% of its cells instead of 20% (45.9 um instead of 35.4 um;
die 716.0 x 358.0 um instead of 695.0 x 347.5 um). That cleared most of the
overflow.

The setup misses that remain are the slices' ports. At global route the
top's registers are clocked well after the slices': the mean arrival of
``clk`` at the top's registers is 911 ps at the slow corner, against about
500 ps at the slices' ``clk`` pins plus the 220 to 230 ps of insertion that
their view gives. At the tree stage the two were balanced (724 ps against
483 ps plus insertion); the deep tree of the top's registers, 17 levels
with the merge's clock gates in it, grew by about 190 ps on the routes'
parasitics and the slices' short branches did not. On t09b's global route, by slice
pin:

.. list-table::
   :header-rows: 1

   * - Slice pins
     - Worst setup slack
   * - ``in_*``, upper row (672 ends)
     - -293.3 ps
   * - ``in_*``, lower row (672 ends)
     - -150.4 ps
   * - ``atsreq_ready``, ``atsreq_pending``, ``out_ready``, ``inv_addr``
     - -188.9, -137.4, -117.8, -149.8 ps
   * - ``atscpl_valid``, ``atscpl_entry``
     - -108.7, -95.3 ps
   * - Outputs ``out_*``, ``atsreq_*``, ``in_ready``
     - +101.7, +18.0, +144.3 ps
   * - Output ``mbist_busy``
     - -16.2 ps

Skew between the slices and the top's registers trades the slice inputs
against the slice outputs, and the outputs have at most about 100 ps to
give, with ``mbist_busy`` and ``atsreq_va`` far less. A lower-row ingress
path shows the budget: the port's modelled driver and the port buffer take
106 ps to reach the slice pin a few microns away, where the slice's own
constraints leave the top 120 ps (518 ps outside, 638 ps assumed by the
slice). An upper-row ingress net adds about 100 ps more to cross the lower
slice on M7, with no room for a repeater over it. No clock skew closes both
directions, so the top cannot meet the slice's current budgets by layout
alone.

Hold fails for the same reason at the fast corner: a slice's ``out_data``
leaves its ``clk`` pin at 306 ps and reaches a merge register clocked at
638 ps (-88.9 ps). The repair added thousands of hold buffers and still left
1,877 ends failing at the fast corner.

Before and after
================

.. list-table::
   :header-rows: 1

   * - Figure
     - t09a, strip at 20%
     - t09b, strip at 15%
   * - Placed WNS, SS, ideal clocks
     - -2.6 ps
     - -74.0 ps
   * - Tree levels of clk, top registers' mean arrival, slices' clk pins
     - 19, 729.3 ps, 500.6 ps
     - 17, 724.4 ps, 483.3 ps
   * - Delay buffers on axil_aclk, its mean arrival
     - 25, 741.1 ps
     - 24, 727.6 ps
   * - Setup WNS and TNS after the tree
     - -126.0 ps, -39,411 ps
     - -167.2 ps, -41,152 ps
   * - Hold WNS after the shift pass, FF
     - 13.6 ps
     - 15.0 ps
   * - Global route: edges over adjusted capacity, tracks over, die above 100%
     - 39,817, 57,107, 2.1%
     - 9,210, 9,518, 0.3%
   * - Setup WNS on global route, before repair
     - -288.2 ps
     - -357.6 ps
   * - Setup WNS and TNS on global route, after repair
     - -663.9 ps, -105,035 ps
     - -300.5 ps, -201,606 ps
   * - Hold WNS on global route, SS and FF
     - -77.6 ps, -107.8 ps
     - -87.9 ps, -93.0 ps
   * - Top cells, area
     - 47,470, 8,136 um2
     - 43,282, 7,595 um2

The flow keeps the taller strip, since overflow is what global route is
judged by; its ideal-clock placement is worse, but that figure counts the
slices' insertion delay as free time on every slice input (the slices'
views hold their internal clock latency, and on ideal clocks the top's
registers have none), so the placement of t08 and t09a was optimistic by
about 230 ps on those paths.

Open
====

- Detailed route, fill, the top's GDS and the top's sign-off were not run.
  The global route misses setup by 300 ps and hold by 93 ps, and the
  rules of the flow hold detailed routing back until timing nearly meets.
- The budgets between the slice and the top need to be set again: the
  slice's ingress (638 ps outside), its ``from_top`` inputs (220 ps) and
  its outputs leave the top too little to cross a slice, or the top
  needs a register stage on the upper row's ingress. The slice's views
  then change, and the top's tree must balance on the routes' parasitics
  rather than on the placement's estimate.
- The top's constraints gained a 60 ps clock slew limit; the top has no
  clock slew check of its own yet, as the slice has.
- The power sources in ``signoff/wtp_top.toml`` are those of t09b's die.
- The slice's own sign-off (run at 02:43) ended FAIL on its mutants, so the
  top's ``levels`` check would fail even with a routed top.
