=====================================================================
Runs s31 to s32 and t101 to t108: the repaired RTL laid out again
=====================================================================

What changed
============

Three repairs of the RTL (commits ``e86be8a``, ``f27764c`` and
``107232f``) and their bench tests (``7054ea5``):

- With ``cfg_ats_enable`` at 0 the slice loads no translation request, the
  entries whose requests are not sent release their writes untranslated,
  and the top's arbiter sends only the request already on
  ``ats_req_valid``.
- The TAP updates its instruction and data registers, and applies
  Test-Logic-Reset, on the falling edge of ``tck``.
- On ``rst_n`` alone the ports close at the first ``clk`` edge, from the
  second stage of the reset synchronizers, which ``rst_n`` no longer clears
  at once.

Both levels were laid out again on this machine, whose build folder began
empty. All runs use 8 threads for the slice and 4 for the top.

Bench tests, before and after
=============================

The five new tests, run in Verilator on the RTL of ``7054ea5`` (before the
repairs), each fail on their own check:

.. code-block:: text

   ats_off_parked   [61] MISMATCH atsreq_* loaded a request (entry 0, page 00000c804)
                    after the slice registered cfg_ats_enable at 0
   ats_off_queued   the same for entries 1, 2 and 3 at cycles 69 to 71; 4 writes never leave
   ats_off          ERROR [cycle 172] ats_req_valid with tag 10 page f50e9670a after the
                    request shown when CTRL.ats_enable fell had left (12 requests sent)
   tap_update_edge  ERROR [cycle 896] test_mode is 0 after the falling edge in Update-DR
   reset_ports      ERROR [cycle 195] 5 ps after rst_n fell 355 ps into the cycle:
                    ats_req_valid 0 ats_invcpl_valid 0 tx_valid 0 inN_ready 000000,
                    expected 1 1 1 111111

Sign-off allows 12 bench runs at each level, so each new test was then
put at the start of an existing run (``886083d``). In that arrangement,
``signoff run ... --only bench`` in a scratch checkout with the RTL of
``7054ea5`` fails the slice's ``misses`` and ``ordering`` runs and the
top's ``ats``, ``tap`` and ``resets`` runs, each on its new test's check
(``ats_off``: tag 10 sent after the shown request had left;
``tap_update_edge``: the MBIST run with ``tck`` stopped did not fail at
SRAM 0; ``reset_ports``: the valids 0 five ps after ``rst_n`` fell 169 ps
into the cycle), and on the repaired RTL both benches pass every item.

Slice layouts
=============

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Instances
     - Setup / hold (flow's final report)
   * - s30r
     - the RTL and flows of ``345e689`` rebuilt here (s30's layout)
     - 29,750
     - +39.4 / +11.5 ps
   * - s31
     - the repaired RTL, pins placed by the cells as before
     - 29,621
     - +44.4 / +10.9 ps
   * - s32
     - the repaired RTL, pins at s30's positions (``3485fba``)
     - 30,228
     - +24.7 / +12.1 ps

The slice's pins were placed by its cells after a first global placement,
so s31 moved 554 of its 686 pins. From ``3485fba`` the pins stand where
s30's stood. The slice's timing views still change with its layout: on s32
the ingress needs about 13 ps more hold at its pins than on s30, and its
clock insertion is 14 ps longer at the earliest register.

Top layouts
===========

.. list-table::
   :header-rows: 1

   * - Run
     - Slice and change
     - Global route (after repair)
     - Final report
   * - t101
     - s31; the ports closed by a separate flop behind the synchronizers
     - -669.4 ps (that flop to ``in4_ready``; its tap clocked at 873.6 ps)
     - stopped
   * - t102
     - t101 with the taps' delay buffers placed at the tap (not kept)
     - -718.8 ps
     - stopped
   * - t103
     - t102 with the whole reset chain fixed in the south strip (not kept)
     - -770.7 ps (``in3_data[69]`` into ``u_slice3``); routed -455.2 ps
     - stopped
   * - t104
     - s31; the ports closed by the synchronizers' second stage (the RTL
       kept)
     - -1,063.5 ps
     - stopped
   * - t105
     - the same top RTL on s30r
     - -46.4 ps
     - not run
   * - t106
     - the same top RTL on s32
     - -568.2 ps
     - stopped
   * - t107
     - t106 with only the balance's new buffers legalized (``b475808``)
     - -53.4 ps
     - -74.0 ps (``in3_valid``), hold +4.8 ps
   * - t108
     - t107 with the balance aimed near the slices' median (``b0a4c6a``)
     - -35.5 ps
     - -14.8 ps (``in3_data[9]``), hold +2.9 ps, 42,869 cells

What the runs showed:

- t101 to t103: the separate flop that closed the six ready pins sat in
  the south strip with the synchronizers, and its paths to the pins missed
  by up to 718 ps at global route, on a tap that the balance had delayed
  behind a buffer driving its long feed (193 ps of slew). The RTL was
  changed to close the ports with the synchronizers' own second stage,
  which keeps the netlist's flops as they were.
- t104 and t105, the same top RTL: on the old slice the top reached
  -46.4 ps at global route, as release 1.1's flows did on it
  (-21.7 ps in a run of the old RTL here), and on s31 -1,063.5 ps.
- t106: with the pins fixed the top still failed. After the first routes
  the balance inserted about 100 delay buffers, and legalizing the whole
  placement moved 46,000 cells by 6.8 um on average; the 13,484 nets that
  it rerouted overflowed the south strip, and setup went from -263.7 to
  -1,059.2 ps.
- t107: with the cells already placed held while the legalizer runs, the
  buffers moved 51 um in all and setup after the balance was -119.6 ps.
  But the first column's slice branches read about 80 ps behind the other
  columns on the first routes, the balance delayed every other tap to
  them, and after detailed routing the first column's clk pins came about
  100 ps before the others' (266 and 253 ps against 362 and 367 ps at
  SS): its ingress missed by 74 ps.
- t108: a branch more than one delay step (25 ps) behind the slices'
  median is no longer followed. The final report's worst paths are the
  first column's ingress (``in3_*`` and ``in0_*``), which has to meet the
  slice's 13 ps larger hold window as well.
- t109, the layout that the next sections sign off: the bumps on one 50 um
  array (``f813788``) need the grid changed on M6 and M7 as well, so the
  top was laid out again from its floorplan: -15.1 ps and hold +5.2 ps in
  the flow's final report, 42,098 instances. t110, the same without the M6
  straps along the north edge, gave -18.2 ps and +6.6 ps and was not kept.

Supply bumps
============

On one 50 um array each rail has 49 bumps where it had 98. With only the
M9 straps moved (columns of the two rails by turns), sign-off's static drop
on a trial layout of the flows of ``345e689`` was 2.05% on VSS, over the
top's 2.0% share; with four M7 straps over each column of the slices' pin
middles it was 1.85%, and with a pair of M6 straps along the core's north
edge as well 1.82% (sign-off ``--only levels,power,ir`` on trial layouts,
each slice drawing its own current). The last is the grid of ``f813788``.

Sign-off of the layouts
=======================

- ``make signoff-slice SIGNOFF_OPTIONS=--record`` on s32 (``886083d`` for
  the bench; the layout's flows are those of ``3485fba``): ``SIGNOFF
  PASS``, 28 checks passed: setup +17.5 ps and hold +12.1 ps at worst
  over every mode and corner, IR 0.70%, 61.6 mW, coverage 99.7% of lines
  and 99.6% of branches, 29 of 30 and 15 of 20 mutants, DRC on 60 of 300
  windows, LVS, equivalence. A first run, before the new tests were put
  inside existing runs, failed ``design`` on 14 bench runs (at most 12).
- ``make signoff-top SIGNOFF_OPTIONS=--record`` on t109 (``f813788``'s
  flows, started at ``f813788``): ``SIGNOFF FAIL``, 25 checks passed, 24
  figures recorded, in 9,644 s. IR passed (VDD 1.82% and VSS 1.77%, each
  slice drawing its own current), power 390.3 mW, coverage 99.8% of lines
  and 98.1% of branches, 28 of 30 and 20 of 20 mutants, DRC on 519 of
  2,592 windows, LVS, routing and levels. Failed: ``slack`` (setup
  -15.8 ps at SS in ``func``, ``capture`` and ``mbist``, ``in3_sop`` to
  ``u_slice3/in_sop``, 5 of 24,807 endpoints; hold +5.5 ps at FF,
  ``in2_va`` into ``u_slice2``), ``electrical`` (max slew at 14 data pins
  at SS, worst 413 ps against 320 ps in the merge's header registers),
  ``clocks`` (clock-pin slew at TT, 7 of 11,406 pins over 60 ps, worst
  66.1 ps at the TAP's ``mbist_mask[1]``) and ``crossings`` (below).
- The configuration of that run still named the second stages of the core
  reset's synchronizers as ``rst_n``'s crossing, so ``crossings`` failed;
  with ``c15a4ba``'s configuration, ``signoff run signoff/wtp_top.toml
  --only crossings`` on the same layout passes 12 of 12.
- Project checks on the same build (``make -k project-checks-top``,
  ``make -k project-checks-slice``, ``make four-state-netlist``):

  .. code-block:: text

     flat timing slow func/capture/mbist: FAIL, setup -27.2 ps with 27 failing endpoints, hold 30.2 ps
     flat timing slow shift: PASS, setup 406.0 ps, hold 34.2 ps
     flat timing fast func/shift/capture/mbist: PASS, hold 12.4 ps
     clk arrival, SS: top 483.1 ps, slices 497.7 ps, all 494.3 ps (445.2 to 520.4)
     clk arrival, FF: top 325.1 ps, slices 345.4 ps, all 340.7 ps (299.8 to 364.4)
     clock slew slow: 14042 pins, worst 74.2 ps at clkbuf_1_0_0__13339_/A, 18 over 60 ps
     clock slew typical: worst 72.6 ps, 9 over 60 ps; fast: worst 73.3 ps, 9 over 60 ps
     slice clock slew: worst 51.6 ps (SS), 43.5 ps (TT), 41.0 ps (FF), 0 over 60 ps
     top-scan-chains: chain lengths 5932 to 5938, spread 0.10%; top segments 1395 to 1396, spread 0.07%
     scan-shift wtp_top: PASS; mbist-top-netlist: PASS; layout-report wtp_top: PASS (12 checks)
     scan-shift wtp_slice: every chain shifts; the capture changed no bit of chain 0: FAIL
     mbist-slice-netlist: PASS; layout-report wtp_slice: PASS (10 checks)
     four-state wtp_slice: PASS; four-state wtp_top: PASS (final netlists, after 53707be)
     ir-split: PASS, VDD 0.704% + 1.820% = 2.52% of 3%

- ``make -k handoff``: the abstract checks of both levels and five of the
  six timing-view checks pass; the slice's slow view differs from its
  layout by 3.37 ps at ``out_ready``'s setup arc (tolerance 2 ps), so the
  target failed and wrote no manifest.
- CI: ``.ci/run`` on a clean clone of ``53707be`` with an empty home
  folder passed 11 of 11 steps in 1,302 s.
