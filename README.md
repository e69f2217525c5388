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

*The top of release 1.2 (run t116): six slices in two rows, the merge,
ATS and invalidation logic in the north strip, AXI4-Lite, TAP and MBIST
control in the west, and the ingress pins on the south edge. The upper
row's ingress and the lower row's outputs cross the slices on M6 and M7.
The routed slice (run s34) is in `doc/wtp_slice.png`. Both pictures are
written by `make top-final-picture` and `make slice-final-picture`.*

**Release 1.2. Both levels give `SIGNOFF PASS`; the design is not signed
off, since flat timing across the levels misses by 6.7 ps (listed).**
Release 1.2 repairs three faults of the RTL, puts the supply bumps on one
50 um array, and lays both levels out again on the flows of main, which
clock the top from a trunk. The layouts are those that the flows of
`2877e69` build (slice s34, top t116). One `make -j3 signoff
SIGNOFF_OPTIONS=--record` on a clean clone of `2877e69`, with an empty build
folder, gave `SIGNOFF PASS` for `wtp_slice` (27 checks passed, figures
recorded; `lock` has nothing to compare with in a clone, and `signoff
lock` in the working tree passes) and `SIGNOFF PASS` for `wtp_top` (28 checks passed,
figures recorded), and ran the project's checks: all pass but flat timing,
which misses setup by 6.7 ps at SS at 12 ends of the upper row's ingress
(within release 1.1's 8.1 ps; `signoff/pending`, row `flat-timing`). In the
same clone `make handoff` wrote its manifest and `signoff run --release`
gave `SIGNOFF PASS` for the slice (28 checks, its figures within 2% of
the record) and `SIGNOFF PASS` for the top (29 checks, 26 figures within 2%
of the record, 7,253 s). The top's
scan shift with the final delays passed at SS and FF (190,084 bits each, no
error). The requirements sign the design off only when the project's own
checks pass too, so it is not signed off (`runs/t116_lockup_clock.rst`).
`doc/release_notes.rst` lists what the release holds.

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
- Neither level uses the DC clock gates, whose enable needs 107 ps of
  setup at SS; the slice leaves the top 300 ps of `out_ready`.
- The top's clock tree also covers the TAP's inverted `tck`, splits long
  single hops, and gives each slice column's trunk wire its own driver.
  On the routed top, slow data and clock pins get their drivers sized up
  or a buffer midway, a slice whose inputs miss while its outputs have
  room may get delay buffers ahead of its `clk` pin, and hold is repaired
  again after the last changes.
- The slice's scan check captures 16 patterns, and both levels' timing
  views account for paths through cell arcs from one output to another.
- The top's lockup latches behind `scan_in`, which open on the falling
  edge of `clk`, hang on upper nets of their taps' trees, so that they are
  clocked near the registers' mean (a stage after the routed repair,
  `flow/top/lockup_clock.tcl`).
- `make signoff` runs its steps in order, and under `make -j` the project's
  checks beside the sign-off runs; the timed scan shifts name each
  timing-check violation that the simulator reports.

## Targets and results

Slice figures are the sign-off of `wtp_slice` with `--record` (run s34);
top figures are the sign-off of `wtp_top` with `--record` (run t116) and
the project's checks on the same final layouts, all from the one
`make signoff` on a clean clone of `2877e69`, unless another run is
named. Release 1.1's figures are in `doc/release_notes.rst`.

| Item | Target | Slice | Top |
|---|---|---|---|
| Core clock, setup slack | 941 ps, 28 ps uncertainty, 5% OCV, every mode at SS | +38.9 ps, all four modes (sign-off) | +7.2 ps at SS, `in5_valid` into `u_slice5`, the worst of every mode and corner (sign-off); flat across the hierarchy -6.7 ps at SS, 12 ends, in `func`, `capture` and `mbist` (the upper row's ingress; listed) |
| Hold slack | 8 ps uncertainty, SS and FF | +12.5 ps (sign-off) | +11.0 ps at FF (`in0_data[126]` into `u_slice0`), the worst of every mode and corner (sign-off); flat: +32.7 ps at SS and +13.1 ps at FF in every mode |
| Hit throughput | 16 bytes per cycle | 16.0 (bench workload, sign-off) | |
| TX throughput | 64 bytes per cycle | | 64 (bench workload, sign-off) |
| Hit latency | at most 6 cycles | 5 cycles; the bench run test=hits checks every direct hit against 6 | |
| Static IR drop | 3% per rail, shared 1.0% slice and 2.0% top | 0.82% (sign-off) | VDD 1.82%, VSS 1.76%, with each slice drawing its own current (sign-off). Split: VDD 0.68% + 1.82% = 2.49%, VSS 0.82% + 1.76% = 2.58%, against 3% (`make ir-split`) |
| Supply bumps | 50 um pitch over the whole block | | one array at 50 um, 49 VDD and 49 VSS bumps, none closer than 50 um |
| Clock-pin slew | 60 ps, every corner and mode | worst 58.0 ps at SS, 48.0 ps at TT (check) | worst 54.1 ps at SS, 51.1 ps at TT and FF, in every mode (check) |
| Port skew, `clk` | 5% of the period (47.05 ps) from the mean, every corner | pass (sign-off) | 24.8 ps at SS, 31.9 ps at TT, 36.0 ps at FF (sign-off) |
| Mean `clk` arrival at all registers, SS and FF (flat check) | | | 489.5 and 338.3 ps; the top's own 474.6 and 319.0 ps, the slices' 494.1 and 344.2 ps |
| Instances as routed | first estimated 24,000 and 16,000 | 30,020 with 7 SRAMs, `MISS_ENTRIES` 4 | 44,604 routed; all levels 6 x 30,020 + 44,604 = 224,724 with 42 SRAMs |
| Power, all-hit workload | | 61.4 mW, most of it in SRAMs (estimate on typical-only SRAM views, sign-off) | 390.5 mW with the six slices (sign-off) |
| DRC, LVS | no error beyond a stock block's | pass (sign-off) | pass (sign-off; DRC on the windows that the command samples) |
| Equivalence with the synthesized netlist and the RTL | pass | pass | pass |
| Scan shift and MBIST on the final netlist | pass | pass on all 8 chains, with 16 captures, and with the final delays at SS and FF; MBIST with injected faults passes | pass (all 8 chains; MBIST through the TAP and AXI4-Lite with injected faults in all six slices); with the final delays pass at SS and FF (two timing-check rows each, on TAP registers in the first 0.33 ns, below) |
| Four-state simulation from an unknown start | pass | pass (RTL and final netlist) | pass (RTL and final netlist) |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.6% of branches (sign-off) | 99.8% of lines, 98.1% of branches (sign-off) |
| Mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 15 of 20 (sign-off) | 28 of 30, 20 of 20 (sign-off); one survivor (open, below) |
| Sign-off | SIGNOFF PASS at every level | PASS, 27 checks (`--record`); 28 with `--release` | PASS, 28 checks (`--record`); 29 with `--release` |

The instance count is the routed one, tap, fill and decap cells aside.
Figures near the SRAMs rest on their typical-only timing views and power
estimates, so they are estimates. The runs behind release 1.2 are recorded
in `runs/t116_lockup_clock.rst`, `runs/t111_signoff_restored.rst` and `runs/t101_repairs.rst`, those behind the clock trunk in
`runs/t82_clock_trunk.rst`, those behind release 1.1 in
`runs/t73_slew_and_reference.rst` and `runs/release_1.1.rst`, and those
behind release 1.0 in `runs/t35_top_closure_by_class.rst` and
`runs/release_1.0.rst`.

## What is closed and what is open

Closed:

- Specification (`doc/interface.rst`), plan (`doc/plan.rst`), integration
  notes with the bump map, the pin map and the test floor's sequences, and
  the design review record with a test or run for each finding (R1 to R18,
  D1 to D6, T1, C1 to C13, K1 to K7).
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
  hand-off views and SIGNOFF PASS with recorded figures (run s34).
- The top: floorplan, scan, clock trunk and trees, routing and GDS, with
  the bumps on one 50 um array and the scan lockup latches on their taps'
  upper nets (run t116); `SIGNOFF PASS` with recorded figures, 28 checks.
- One `make -j3 signoff SIGNOFF_OPTIONS=--record` from a clean clone of
  `2877e69` with an empty build folder: both levels `SIGNOFF PASS`, every
  project check but flat timing passing; `signoff run --release` passes
  at both levels too.
- The project's checks on the final layouts: clock-pin slew at both
  levels in every corner and mode, the four-state simulation of both
  final netlists, the chain reports, scan shift on every chain of both
  levels (the slice's with 16 captures), both levels' scan shift with
  the final delays at SS and FF, MBIST on both final netlists, the layout
  reports, the IR split and the count of the top's hold buffers by class
  (`make hold-classes`, 9,094).
- `make handoff`: GDS, LEF, Liberty and SPEF at three corners, simulation and LVS netlists, an SDC per mode and the chain reports of both levels, with checks of both levels' abstracts and timing views, all passing; the manifest is `runs/release_1.2_manifest.tsv`.
- Releases 1.0 and 1.1 (`doc/release_notes.rst`), each from a clean
  checkout of its layouts' flows.

Open:

- Flat timing across the levels misses setup by 6.7 ps at SS at 12 ends
  of the upper row's ingress, within release 1.1's 8.1 ps
  (`signoff/pending`, row `flat-timing`), so `make signoff` fails on that
  step and the design is not signed off. The paths are t114's (-5.0 ps);
  the flat run counts the ports from the register nearest the mean clock
  arrival of all registers, which now arrives 1.6 ps later.
- The timed scan shifts report two timing-check rows each, on TAP
  registers in the first 0.33 ns of the run, while `trst_n` holds the TAP
  in reset; they were read, not traced (`runs/t116_lockup_clock.rst`).
- The west tap's registers come about 50 ps late through the detour of its
  delay buffer, which the legalizer moved 86 um at the clock tree stage;
  holding the buffer beside its tap (trial t115) left route violations
  after the routed repair, so t116 keeps t114's tree and moves only the
  lockup latches.
- The slices' and the top's mean clock arrivals stand 19.5 ps apart at SS
  and 25.2 ps at FF (target 10 ps; `make flat-timing` on t116).
- The top's mutant check passes its bars, but a mutant survives:
  `drop_transfer` stuck at 1 in `u_slice3`'s miss table, which drops the
  entry of the last request offered every cycle while ATS is off. A test
  that holds that request's completion until ATS is on again, and then
  writes its page, would catch it; it is not written yet.
- The balance of the top's clock on global routes reads the wide trunk
  up to 120 ps slower than routed (the router's guides put a column wire
  on M2); the routed top's slice delays mend its effect, and on t116 no
  slice needed one.
- As before: the abstract's pin script extends only every second net's
  pins; the flows' final netlists carry fill and tap cells; repeated code
  in the benches.

## Release 1.2's runs

| Run | Command | Result |
|---|---|---|
| s34, t116 | `make -j3 signoff SIGNOFF_OPTIONS=--record` on a clean clone of `2877e69`, empty build folder | slice `SIGNOFF PASS`, 27 checks; top `SIGNOFF PASS`, 28 checks, 7,412 s; project checks pass but `flat-timing` (-6.7 ps at SS); `make signoff` fails on that step |
| s34 | `signoff run signoff/wtp_slice.toml --release`, same clone | `SIGNOFF PASS`, 28 checks |
| t116 | `signoff run signoff/wtp_top.toml --release`, same clone | `SIGNOFF PASS`, 29 checks, 7,253 s |
| both | `make handoff`, same clone | pass; manifest of 30 files (`runs/release_1.2_manifest.tsv`) |
| t116 | `make hold-classes`, same clone | pass, 9,094 hold buffers |
| t116 | `make scan-shift-top-timed`, SS and FF each in a check folder of its own, working tree (same final DEF) | SS pass in 5,644 s, FF pass in 5,670 s, 190,084 bits each, 0 errors |
| 2877e69 | `.ci/run` on a clean clone, empty home folder | 11 of 11 steps passed (940 s of steps) |

The clean clone rebuilt the slice byte for byte as s34 and the top's
routed repair as t114's (same DEFs), and its final top DEF is the same as
that of trial t116 in the working tree. Runs t114 and earlier are recorded
in `runs/t111_signoff_restored.rst`.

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
| `make signoff` | both levels to GDS, the sign-off command on each, and the project's checks below, in four ordered steps, each step's targets side by side under `make -j`; every step runs, and the target fails if any did |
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
