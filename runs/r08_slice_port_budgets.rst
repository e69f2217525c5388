========================================================
r08: the slice with new port budgets, signed off
========================================================

Run r08 rebuilt the slice (``make slice-gds slice-views``, 8 threads) on the
RTL frozen at ``173342c`` with new port budgets in its constraints, and ran
its whole sign-off (``make signoff-slice``). The budgets come from the top's
detailed route of run t15 (``runs/t14_top_channels_and_estimates.rst``),
where three kinds of slice port missed at the top while the slice's side of
them had slack to spare.

.. list-table::
   :header-rows: 1

   * - Slice ports
     - Outside the slice before
     - Outside the slice now
   * - outputs to the top's registers (``out_*``, ``atsreq_*``, ``inv_*``,
       ``evt_*``, ``mbist_*``)
     - 220 ps
     - 520 ps
   * - ``in_ready``
     - 638 ps
     - 720 ps
   * - ingress inputs, inputs from the top's registers, test and scan ports
     - unchanged
     - unchanged

Slice figures
=============

From a timing session of the final slice netlist and SPEF at the slow corner
with the committed constraints (``sta``, as in ``checks/clock_slew.tcl``):

- ``atsreq_va[*]`` now leaves its register and reaches the pin about 200 ps
  earlier than in r07 (arrival 539 ps against 738.5 ps from the clock
  source), with 120.2 ps of slack against the 520 ps budget.
- ``out_data[*]``: 58.6 ps of slack against 520 ps, about 40 ps earlier than
  in r07.
- ``in_ready``: arrival 385.3 ps against 435.8 ps in r07, 67.4 ps of slack
  against 720 ps.

Sign-off
========

``make signoff-slice`` on this layout, with the constraints of this change:
SIGNOFF PASS, 29 checks passed (frozen, antenna, rebuilt, levels and faults
not applicable). From ``build/signoff/wtp_slice/report.json``:

.. list-table::
   :header-rows: 1

   * - Figure
     - r07
     - r08
   * - Setup slack, worst mode and corner
     - +43.7 ps
     - +34.7 ps
   * - Hold slack, worst mode and corner
     - +9.9 ps
     - +11.9 ps
   * - IR drop
     - 0.80%
     - 0.76%
   * - Power
     - 61.2 mW
     - 61.2 mW
   * - Placed cells
     - 31,424 routed
     - 31,758
   * - Clock slew, worst
     - 
     - 34.5 ps
