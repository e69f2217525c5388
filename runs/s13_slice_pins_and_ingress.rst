==============================================
Slice runs s11 to s13: edge pins and ingress
==============================================

Three slice runs changed how the slice meets the top at its edge.

Edge pins and the abstract (s11)
================================

In the top's sign-off of run t21 the routing check found 120 end-of-line
keep-outs between the top's wires and the slices, and the DRC 3 V4 spacing
markers at the upper slices' ``scan_out`` pins. The slice's abstract merged
its obstruction on M4 and M5 right up to every pin along the edge (one
rectangle of M5 from 82.272 to 89.208 um covered the strip from 0 to
0.084 um around ``in_data[80]`` and its neighbours), so every wire of the
top that ended on a pin had obstruction inside its keep-out.

``flow/slice/abstract_pins.py`` now edits the abstract after it is written.
Within 0.3 um of the edge the slice has no metal on its pin layers but the
pins' own wires, which the script reads from the routed DEF:

- each pin shape is extended over the wire of its own net on its own track
  (270 of the 684 edge pins in s11);
- the obstruction is cut back around each pin by 0.072 um on both sides
  and 0.1 um beyond its inner end;
- a wire of another net inside a cleared box stays obstructed (5 in s11;
  the slice's router runs a few wires along the edge there).

The eight ``scan_out`` pins now stand ten M4 tracks (0.48 um) apart instead
of two. Slice run s11 (1f4d44a) gave SIGNOFF PASS, with setup +18.5 ps,
hold +12.5 ps and IR 0.78% (``runs/s11_slice_signoff.txt``). On the top,
run t30 on this abstract left the router no violation, against 12 in t21.

A trial split each supply strip into 11 um pieces, since the top's drop
analysis feeds a block's current in at the middle of each supply pin shape
(``ir/VDD.current.csv`` of run t21 shows each slice's current entering at
x = 416.664 um on each of its 27 strips, the middle of u_slice1). Top run
t28 on the split abstract and the new M8 and M9 mesh left 3,738 router
violations in the row channel above u_slice0, and t29 with the split
abstract on the old grid missed hold by 51.9 ps at the flow's last report,
while t30 with whole strips routed clean. The split was taken out again.

Ingress hold (s12, s13)
=======================

With a least input delay of 0 on ``in_*``, the slice put hold buffers,
about 40 ps each at the slow corner, on most ingress pins: four on 169 pins
in r08 and three on 203 in s11. The slice's own view hands that delay to
the top on exactly the paths that miss. The top's crossing already gives the
upper row's pins much of that delay at the fast corner. A flat probe of run
t30 at the fast corner, in the functional mode, measured the least arrival
at each slice's ingress pins against the mean clock arrival at that slice's
registers:

.. list-table::
   :header-rows: 1

   * - Slice
     - Least
     - 10th percentile
     - Median
   * - u_slice0
     - -6.4 ps
     - -1.1 ps
     - 5.9 ps
   * - u_slice1
     - 5.1 ps
     - 10.7 ps
     - 17.2 ps
   * - u_slice2
     - -15.7 ps
     - -4.1 ps
     - 0.5 ps
   * - u_slice3
     - 1.5 ps
     - 15.9 ps
     - 38.9 ps
   * - u_slice4
     - 20.2 ps
     - 22.2 ps
     - 61.7 ps
   * - u_slice5
     - -9.1 ps
     - -7.6 ps
     - 0.6 ps

So no budget above 0 holds for every pin without the top's help. Trial
runs s12 and s13 took a least delay of 40 ps on ``in_*``, leaving the top's
own hold repair to add delay where its paths are shorter. The top's worst
ingress paths in t30 were ``in4_sop`` (-67.8 ps) and ``in4_valid``
(-55.1 ps), whose logic inside the slice is deepest (the accept term feeds
the ingress registers' enables, two clock gates and the next ``in_ready``).
The trials gave those two a tighter budget, so that synthesis and repair
would bring them to their registers sooner.

.. list-table::
   :header-rows: 1

   * - Run
     - ``in_*`` budget, max / min
     - ``in_valid``, ``in_sop`` max
     - Hold buffers per ingress pin
     - Setup arc at ``in_data[80]``, slow view
     - Setup arc at ``in_sop``
     - Slice setup at the flow's end
   * - s11
     - 638 / 0 ps
     - 638 ps
     - mostly 3
     - -69.4 ps
     - -30.6 ps
     - +11.3 ps
   * - s12
     - 638 / 40 ps
     - 700 ps
     - mostly 1
     - -151.1 ps
     - -43.2 ps
     - -9.5 ps (``in_valid``)
   * - s13
     - 638 / 40 ps
     - 675 ps
     - mostly 1
     - -148.7 ps
     - -13.7 ps
     - -3.4 ps total

The setup arcs are read at the fourth slew and first load of each view's
table. The tighter budget did not shorten ``in_sop`` inside the slice: its
arc came out later in s13 than in s11, and the slice's own sign-off of s13
failed setup by 5.5 ps, ``in_sop`` to the header clock gate's enable, in
func, capture and mbist.

Top run t31 on s13 (flow of 1f4d44a with the new grid and the widened
``in_valid`` and ``in_sop`` crossings) gave setup -25.2 ps at the flow's last
report, against -68.5 ps for run t32 on s11, and 0 router violations. But
hold missed by 50.3 ps at the slow corner, at ``u_slice3/in_data[81]``,
whose hold arc in the slice's slow view is now 217.4 ps: the top's hold
repair runs on global-route wires, where the same path was 65 ps slower
than after detailed routing. The next step is a hold repair on the routed
database, as a scripted ECO stage, with the budget kept at 40 ps.

The layouts of record stay on the slice of s11, whose constraints are those
of r08.
