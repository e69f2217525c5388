# IKARIA-WTP

IKARIA-WTP is the ATS write translation path of a PCIe Gen5 x16 SmartNIC
endpoint, in ASAP7 at 1.0625 GHz (941 ps). DMA engines post writes with
untranslated addresses into six slices. Each slice looks its writes up in a
4-way translation cache and sends hits on at one 16-byte beat per cycle. A
miss is held in the slice's write buffer until the host answers the ATS
translation request, and then leaves translated, or untranslated if the host
refuses. The top merges the six slices onto one 512-bit TX stream and owns
the ATS request, completion and invalidation traffic, a 32-bit AXI4-Lite
register block and a JTAG TAP. It is built as six copies of the hardened
slice `wtp_slice` (7 SRAMs each) under the top `wtp_top`.

![Routed top, release 1.2](doc/wtp_top.png)

*The top of release 1.2 (run t109): six slices in two rows, the merge,
ATS and invalidation logic in the north strip, AXI4-Lite, TAP and MBIST
control in the west, and the ingress pins on the south edge. The upper
row's ingress and the lower row's outputs cross the slices on M6 and M7.
The routed slice is in `doc/wtp_slice.png`. Both pictures are written by
`make top-final-picture` and `make slice-final-picture`.*

**Release 1.2. The design is not signed off.** Release 1.2 repairs three
faults of the RTL and puts the supply bumps on one 50 um array, and lays
both levels out again on the flows of main, which clock the top from a
trunk. The sign-off command gave `SIGNOFF PASS` for `wtp_slice` (28 checks
passed, figures recorded) and `SIGNOFF FAIL` (25 checks passed; slack, electrical, clocks and, on the configuration it ran with, crossings failed) for `wtp_top`. Of the
project's own checks, flat timing across the levels misses setup by
27.2 ps at 27 ends at SS, and the top's clock-pin slew, the slice's scan
capture check and one arc of the hand-off's view check miss (rows in
`signoff/pending`). The requirements sign the design off only when every
level passes and those checks pass, so it is not signed off. The layouts
are those that the flows of `f813788` build (the later commits change a
project check, the sign-off configuration's crossing entry, documents and
records). They were built in a build folder that began empty
on this machine, signed off with `make signoff-slice
SIGNOFF_OPTIONS=--record` and `make signoff-top SIGNOFF_OPTIONS=--record`,
and checked with `make project-checks-top`, `make project-checks-slice`
and `make handoff` on the same build; no release run from a clean clone
was made (`runs/t101_repairs.rst`). `doc/release_notes.rst` lists what the
release holds.

What release 1.2 changes:

- Once the slices and the arbiter have taken `CTRL.ats_enable` at 0, at
  the second `clk` edge after it changes, no translation request leaves
  the block but the one already on `ats_req_valid`; the entries whose
  requests are dropped release their writes untranslated.
- The TAP updates its registers, and applies Test-Logic-Reset, on the
  falling edge of `tck`, as IEEE 1149.1 asks.
- On `rst_n` alone, `inN_ready`, `tx_valid`, `ats_req_valid` and
  `ats_invcpl_valid` close at the first `clk` edge after `rst_n` falls,
  and the logic behind them takes the reset one edge later, so a transfer
  at the closing edge counts on both sides of the port; `por_n` closes
  them at once.
- Each repair has its test in the benches (slice: `ats_off_parked`,
  `ats_off_queued`; top: `ats_off`, `tap_update_edge`, `reset_ports`),
  which fails on the RTL before the repair and passes after it.
- The bumps of both rails stand on one array at a 50 um pitch, so no two
  bumps are closer than 50 um; each rail has 49 bumps (98 before).
- The specification settles the outcomes that it left open (the
  invalidated range with `inv_s`, the reserved chunks, the reset edges,
  `mbist_busy`'s edge and others).
- The slice's pins stand at fixed positions (those of run s30),
  and the top's flow legalizes only the clock balance's new buffers and
  balances toward the slices' median branch.

## Targets and results

Slice figures are the sign-off of `wtp_slice` with `--record` (run s32);
top figures are the sign-off of `wtp_top` with `--record` (run t109) and
the project's checks on the same final layouts, unless another run is
named. Release 1.1's figures are in `doc/release_notes.rst`.

| Item | Target | Slice | Top |
|---|---|---|---|
| Core clock, setup slack | 941 ps, 28 ps uncertainty, 5% OCV, every mode at SS | +17.5 ps, all four modes (sign-off) | -15.8 ps at SS in `func`, `capture` and `mbist`, `in3_sop` to `u_slice3/in_sop`, 5 of 24,807 ends (sign-off; miss); flat across the hierarchy -27.2 ps at SS, 27 ends, in `func`, `capture` and `mbist` (`in3_sop`, `in0_valid` and `in4_valid` into the slices' ingress header clock gate) |
| Hold slack | 8 ps uncertainty, SS and FF | +12.1 ps (sign-off) | +5.5 ps at FF (`in2_va` into `u_slice2`), the worst of every mode and corner (sign-off); flat: +30.2 ps at SS and +12.4 ps at FF in every mode |
| Hit throughput | 16 bytes per cycle | 16.0 (bench workload, sign-off) | |
| TX throughput | 64 bytes per cycle | | 64 (bench workload, sign-off) |
| Hit latency | at most 6 cycles | 5 cycles; the bench run test=hits checks every direct hit against 6 | |
| Static IR drop | 3% per rail, shared 1.0% slice and 2.0% top | 0.70% (sign-off) | VDD 1.82%, VSS 1.77%, with each slice drawing its own 61.6 mW (sign-off). Split: VDD 0.70% + 1.82% = 2.52% against 3% |
| Supply bumps | 50 um pitch over the whole block | | one array at 50 um, 49 VDD and 49 VSS bumps, none closer than 50 um |
| Clock-pin slew | 60 ps, every corner and mode | worst 51.6 ps at SS, 43.5 ps at TT, 41.0 ps at FF (check) | worst 74.2 ps at SS at `clkbuf_1_0_0__13339_/A`, 18 pins over 60 ps; 72.6 ps at TT, 73.3 ps at FF (check; miss) |
| Mean `clk` arrival at all registers, SS and FF (flat check) | | | 494.3 and 340.7 ps; the top's own 483.1 and 325.1 ps, the slices' 497.7 and 345.4 ps |
| Instances as routed | first estimated 24,000 and 16,000 | 30,228 with 7 SRAMs, `MISS_ENTRIES` 4 | 42,098 routed; all levels 6 x 30,228 + 42,098 = 223,466 with 42 SRAMs |
| Power, all-hit workload | | 61.6 mW, most of it in SRAMs (estimate on typical-only SRAM views, sign-off) | 390.3 mW with the six slices (sign-off) |
| DRC, LVS | no error beyond a stock block's | pass (sign-off) | pass (sign-off; DRC on 519 of 2,592 windows, as the command samples them) |
| Equivalence with the synthesized netlist and the RTL | pass | pass | pass |
| Scan shift and MBIST on the final netlist | pass | shift passes on all 8 chains, but the capture check fails on chain 0 and the timed shift did not run behind it; MBIST with injected faults passes | pass (all 8 chains; MBIST through the TAP and AXI4-Lite with injected faults in all six slices); not run with the final delays (`make scan-shift-top-timed`) |
| Four-state simulation from an unknown start | pass | pass (RTL and final netlist) | pass (RTL); pass (final netlist) |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.6% of branches (sign-off) | 99.8% of lines, 98.1% of branches (sign-off) |
| Mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 15 of 20 (sign-off) | 28 of 30, 20 of 20 (sign-off); one new survivor (open, below) |
| Sign-off | SIGNOFF PASS at every level | PASS | FAIL: slack, electrical, clocks, and crossings on its configuration (25 checks passed; rows in `signoff/pending`) |

The instance count is the routed one, tap, fill and decap cells aside.
Figures near the SRAMs rest on their typical-only timing views and power
estimates, so they are estimates. The runs behind release 1.2 are recorded
in `runs/t101_repairs.rst`, those behind the clock trunk in
`runs/t82_clock_trunk.rst`, those behind release 1.1 in
`runs/t73_slew_and_reference.rst` and `runs/release_1.1.rst`, and those
behind release 1.0 in `runs/t35_top_closure_by_class.rst` and
`runs/release_1.0.rst`.

## What is closed and what is open

Closed:

- Specification (`doc/interface.rst`), plan (`doc/plan.rst`), integration
  notes with the bump map, the pin map and the test floor's sequences, and
  the design review record with a test or run for each finding (R1 to R18,
  D1 to D6, T1, C1 to C12, K1 to K7).
- The ordering and invalidation protocol, model-checked in Murphi
  (`make model`, three runs, about 6 minutes).
- RTL of both levels, with the three repairs of release 1.2 and each
  level's die outline as a sign-off goal on `die_area_um2` from the locked
  limits.
- Self-checking benches that pass on the RTL, on both mutant bars, and on
  the synthesized and final netlists of both levels (sign-off gatesim);
  each of release 1.2's repairs has a test that fails without it. CI runs
  coverage with the bench and mutants, and the surviving top mutant's
  bounded proof (`make mutant-proof`).
- The slice: floorplan with fixed pins, scan, clock tree, routing, GDS,
  hand-off views and SIGNOFF PASS with recorded figures.
- The top: floorplan, scan, clock trunk and trees, routing and GDS, with
  the bumps on one 50 um array; its whole sign-off run with `--record` passed 25 checks (bench, coverage, mutants, design, equivalence with the netlist and the RTL, gatesim, DRC, LVS, routing, placement, grid, power, IR, parasitics, corners, constraints and audits, macros, levels, goals) and failed four (slack, electrical, clocks, and crossings on its configuration); the IR split between the levels passes (`make ir-split`).
- `make handoff`: GDS, LEF, Liberty and SPEF at three corners, simulation and LVS netlists, an SDC per mode and the chain reports of both levels, with checks of both levels' abstracts and timing views; on this release one arc of the slice's slow view is 3.37 ps off its layout, so the target fails and writes no manifest (open, below).
- Releases 1.0 and 1.1 (`doc/release_notes.rst`), each from a clean
  checkout of its layouts' flows.

Open:

- The top's setup at SS misses by 15.8 ps at 5 ingress ends of the first
  column (`in3_sop` into `u_slice3`), and flat timing across the levels by
  27.2 ps at 27 ends, on the same ingress: the rebuilt slice asks about
  13 ps more hold at its ingress pins than run s30, and the top pads the
  lower row's short paths. `signoff/pending`, rows `wtp_top:slack` and
  `flat-timing`.
- Data-pin slew at the top: 14 pins over the 320 ps limit at SS, worst
  413 ps in the merge's header registers (`wtp_top:electrical`); not yet
  analysed.
- The top's clock-pin slew: 18 pins over 60 ps at SS, worst 74.2 ps in a
  clock gate's tree, then the trunk's first column buffer and the TAP's
  falling-edge registers (`top-clock-slew`); sign-off's clocks check,
  which judges it at TT, fails at 7 pins, worst 66.1 ps at the TAP's
  `mbist_mask[1]` (`wtp_top:clocks`).
- The whole sign-off run of the top failed `crossings` because the
  configuration it ran with still named the core reset synchronizers'
  second stages as `rst_n`'s crossing; `c15a4ba` names the first stages,
  and a run of `--only crossings` on the same layout passes (12 of 12).
- The slice's scan shift passes on every chain, but its capture check
  fails on chain 0 (`scan-shift-slice`), and the timed shift did not run
  behind it; `make handoff` fails one arc of the slice's slow view by
  3.37 ps (`handoff`), so its manifest was not written.
- No `signoff run --release` and no clean-clone release run of these
  layouts; the top's timed scan shift (`make scan-shift-top-timed`) was
  not run.
- The slices' and the top's mean clock arrivals stand 14.6 ps apart at SS
  and 20.3 ps at FF (target 10 ps), and the top's hold buffers were not
  counted on this layout (`make hold-classes`).
- The top's mutant check passes its bars, but a new mutant survives:
  `drop_transfer` stuck at 1 in `u_slice3`'s miss table, which drops the
  entry of the last request offered every cycle while ATS is off. A test
  that holds that request's completion until ATS is on again, and then
  writes its page, would catch it; it is not written yet.
- As before: the abstract's pin script extends only every second net's
  pins; the flows' final netlists carry fill and tap cells; repeated code
  in the benches.

## Building and checking

`make` rebuilds every result from the committed files and the installed
tools. `build/` holds all results and is never committed; make it a link to a
folder with space (for example `/var/cache`) before the first build.

| Target | What it does |
|---|---|
| `make test` | lock, design, bench, mutant and coverage checks of both levels (sign-off command, `--only`) |
| `make slice-place`, `make top-place` | synthesis, floorplan, scan, placement of each level |
| `make slice-ci`, `make flow-gate`, `make floorplan-check` | slice flow through global placement, and its gates |
| `make slice-equiv`, `make top-equiv` | equivalence of each level's stitched netlist with its RTL |
| `make early-slice`, `make early-top` | constraints of each level held to the limits before routing |
| `make four-state` | four-state simulation of both levels from an unknown start |
| `make slice-gds`, `make top-gds` | each level to GDS; `make slice-views` writes the slice's hand-off views |
| `make signoff` | both levels to GDS, the sign-off command on each, and the project's checks below; `make -k signoff` runs on past a failure |
| `make top-scan-chains`, `make scan-shift-top`, `make mbist-top-netlist` | the top's chain report, scan shift and MBIST on its final netlist (the slice's: `scan-shift-slice`, `mbist-slice-netlist`); `make scan-shift-slice-timed` and `make scan-shift-top-timed` shift with the final delays at SS and FF |
| `make flat-timing` | both final netlists flat, each slice's SPEF by instance, every mode at the slow and fast corners |
| `make layout-report-slice`, `make layout-report-top`, `make top-clock-slew`, `make ir-split` | start utilization, channels, SLVT share, chains, clock-pin slew and the IR split between the levels |
| `make handoff` | the hand-off views of both levels under `build/handoff`, with a manifest and the view checks |
| `make model` | the Murphi models of the protocol (outside CI) |
| `bash .ci/run` | what CI runs on every landing |

The project needs the installed `signoff` command, which is its sign-off:
only `SIGNOFF PASS` at every level counts as signed off. It also needs the
team's synthesis, layout, simulation and equivalence tools, which are named,
with their versions and the step each runs, in `tools/README.rst`, and
OpenROAD, Yosys, Verilator and KLayout with the ASAP7 platform of
OpenROAD-flow-scripts.

## Documents

- `doc/plan.rst`: the implementation plan, with its floorplan, clocking and
  the derivation of the main sizes and margins
- `doc/interface.rst`: every port and register, and what you see at them
- `doc/integration.rst`: what the chip must provide
- `doc/design_review.rst`: the review findings, their fixes and their tests
- `doc/protocol_models.rst`: the Murphi models and what they found
- `runs/`: one table of the runs (`runs.csv`) and a record of each run that
  decided something
