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

![Routed top, run t32](doc/wtp_top.png)

*The top of run t32: six slices in two rows, the merge, ATS and
invalidation logic in the north strip, AXI4-Lite, TAP and MBIST control in
the west, and the ingress pins on the south edge. The upper row's ingress
and the lower row's outputs cross the slices on M7. The routed slice is in
`doc/wtp_slice.png`.*

**Status: the slice is signed off, the top is not.** The RTL is frozen at
commit 173342c (see the plan document, section RTL freeze). The slice
`wtp_slice` gives SIGNOFF PASS with 29 checks and its figures recorded
(run s11, layout of 1f4d44a with the abstract of 10a93b1,
`runs/s11_slice_signoff.txt`). The top `wtp_top` of run t32 (flow of
bc46bd3 on the slice of s11) routes with no router violation. Its whole
sign-off run with `--record` was killed by the machine's memory limit after
22 checks, when other sign-off runs started beside it, so it gave no verdict
and recorded no figures; the constraint audits (exceptions, clocks,
constrained, sdc) did not run on t32 (`runs/t32_top_signoff.txt`). Of the
checks that ran, the top fails setup (-72.1 ps) and hold (-8.2 ps) on the
slices' ingress, slew at 12 pins, static IR at the slices' supply pins, and
V4 spacing at slice pins. Each miss stands in `signoff/pending` with its
figure and cause. A
trial flow with a hold repair on the routed database and a least ingress
delay of 40 ps in the slice (run t34) brought the top's setup to -47.0 ps
and its hold to +12.8 ps at sign-off (`--only slack`), but left 5 shorts;
it is recorded in
`runs/t32_top_grid_and_abstract.rst` and not yet in the flow.

## Targets and results

Figures are from the runs named. The slice's are run s11's (sign-off with
`--record` on the layout of 1f4d44a), the top's run t32's (the checks of its
whole sign-off run that finished, flow of bc46bd3 on the slice of s11),
unless another run is named. The project's own checks on these layouts ran from commit
e240777.

| Item | Target | Slice | Top |
|---|---|---|---|
| Core clock, setup slack | 941 ps, 28 ps uncertainty, 5% OCV, every mode at SS | +18.5 ps, all four modes (s11, sign-off) | -72.1 ps at SS in func, capture and mbist, 88 ends, on the upper row's ingress (t32, sign-off); -69.3 ps flat, 191 ends |
| Hold slack | 8 ps uncertainty, SS and FF | +12.5 ps (s11, sign-off) | -8.2 ps at FF, 57 ends on the lower row's ingress (t32, sign-off); +2.1 ps flat at FF |
| Hit throughput | 16 bytes per cycle | 16.0 (bench workload, sign-off s11) | |
| TX throughput | 64 bytes per cycle | | 64.0 (bench workload, sign-off t32) |
| Hit latency | at most 6 cycles | 5 cycles; the bench run test=hits checks every direct hit against 6 (CI build of 006a7f4) | |
| Static IR drop | 3% per rail, shared 1.0% slice and 2.0% top | 0.78% (s11, sign-off) | VDD 2.25%, VSS 2.44% at the slices' supply pins (t32, sign-off); the top's own cells 1.31% and 1.44%. Split: VSS 0.78% + 2.44% = 3.22% against 3%, added by hand, since the project's IR split check reads the top's sign-off report, which the killed run did not write |
| Utilization at start | 54% | 53.9% (layout report, s11) | |
| Channels | 12 um at most | 10.8 um (layout report, s11) | 9.936 um between columns, 8.64 um between rows (layout report, t32) |
| SLVT share | 32% of cells at most | 3.7% (layout report, s11) | 11.7% (layout report, t32) |
| Scan chains | within 2% at each level | 756 to 757 flops, 0.13% (s11) | 5,931 to 5,938 shifts, 0.12%; top segments 1,395 to 1,396 (t32) |
| Clock-pin slew | 60 ps, every corner and mode | worst 59.4 ps at SS (s11) | worst 76.3 ps at SS, 319 pins over at SS, 3 at TT, 2 at FF, in the merge's gated trees (t32) |
| Instances as placed | first estimated 24,000 and 16,000; 160,000 in all with 42 SRAMs | 31,671 with 7 SRAMs, `MISS_ENTRIES` 4 (s11) | 30,543 own placed, 46,536 routed (t32); all levels 6 x 31,671 + 46,536 = 236,562 routed, with 42 SRAMs |
| Power, all-hit workload | | 61.2 mW, most of it in SRAMs (estimate on typical-only SRAM views, s11) | power check passes (t32, sign-off) |
| DRC, LVS | no error beyond a stock block's | pass (s11) | DRC: V4 spacing, 39 markers in the sampled windows at slice pins; LVS pass; routing check pass, no end-of-line keep-out left at slice pins (t32) |
| Equivalence with the synthesized netlist and the RTL | pass | pass (s11) | pass (t32) |
| Scan shift and MBIST on the final netlist | pass | pass (all 8 chains, also timed at SS and FF; MBIST with injected faults) | pass (all 8 chains, 190,088 bits; MBIST with injected faults in all six slices) (t32) |
| Flat timing across the hierarchy | no negative slack | | setup -69.3 ps at SS in func, capture and mbist; hold +2.1 ps at FF (t32) |
| Coverage | 90% of lines and branches | pass (s11, sign-off) | pass (t32, sign-off) |
| Mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 15 of 20 (fd94341, `--only bench,mutants`) | 29 of 30, 20 of 20 (t32, sign-off) |
| Sign-off | SIGNOFF PASS at every level | PASS (s11) | not signed off: slack, electrical, ir and drc fail among the checks that ran; the constraint audits and record did not run (t32) |

The instance count is the routed one, tap, fill and decap cells aside; the
plan's estimate of 160,000 for all levels was corrected to the measured
sizes (plan document, section Size). Figures near the SRAMs rest on their
typical-only timing views and power estimates, so they are estimates. The
project's own checks behind these rows are recorded in
`runs/layout_checks.rst`, `runs/flat_timing.rst`,
`runs/scan_shift_slice.rst`, `runs/scan_shift_top.rst`,
`runs/mbist_slice_netlist.rst`, `runs/mbist_top_netlist.rst` and
`runs/four_state.rst` for earlier layouts, and for these layouts in
`runs/t32_project_checks.rst`. The top's closure runs are in
`runs/t32_top_grid_and_abstract.rst` and
`runs/s13_slice_pins_and_ingress.rst`.

## What is closed and what is open

Closed:

- Specification (`doc/interface.rst`), plan (`doc/plan.rst`), integration
  notes with the bump map and the test floor's sequences, and the design
  review record with a test or run for each finding (R1 to R18, D1 to D6,
  T1, C1 to C9).
- The ordering and invalidation protocol, model-checked in Murphi
  (`make model`, three runs, about 6 minutes).
- RTL of both levels, frozen at 173342c with each level's die outline as a
  sign-off goal on `die_area_um2` from the locked limits.
- Self-checking benches that pass on the RTL, on both mutant bars, and on
  the synthesized and final netlists of both levels (sign-off gatesim);
  their TAP and reset runs flush every scan chain. CI runs coverage with the
  bench and mutants.
- The slice: floorplan, scan, clock tree, routing, GDS, hand-off views and
  SIGNOFF PASS with recorded figures, with its own checks for clock slew,
  chain shift, MBIST and layout figures on its final layout. Its abstract
  clears the end-of-line room at its edge pins.
- The top's route: no router violation and the routing check passes (run
  t32), its equivalence with its
  synthesized netlist and with the RTL, LVS, its chain report, scan shift,
  MBIST, four-state check and layout report on its final layout.
- `make handoff`: GDS, LEF, Liberty and SPEF at three corners, simulation and
  LVS netlists, an SDC per mode and the chain reports of both levels, with a
  manifest and checks of the top's LEF and Liberty views.

Open:

- Setup on the upper row's ingress (-72.1 ps, `in4_sop` to `u_slice4`)
  and hold on the lower row's (-8.2 ps at FF). The trial of run t34 (hold
  repaired on the routed database, a 40 ps least ingress delay in the
  slice) reached -47.0 ps setup and +12.8 ps hold at sign-off, but left 9
  router violations in the south strip, where sign-off's LVS found 5
  shorts.
- Slew at 12 pins at SS, on the scan enable's fan-out to the merge's clock
  gates (worst 352.7 ps against 320 ps), and clock-pin slew at 319 pins at
  SS in the merge's gated trees (worst 76.3 ps).
- Static IR at the slices' supply pins (2.25% and 2.44%): the check draws
  each slice's current at the middle of each of its 27 supply strips per
  rail. Splitting the strips into pieces broke the top's route (runs t28,
  t33).
- V4 spacing at slice pins (39 markers in the sampled windows): the top's
  vias meet the slices' own vias at the pins, which the abstract shows on
  no via layer.
- The top's clock latency (C1): a trunk with matched branches is derived but
  not built.
- The flows' final netlists still carry fill and tap cells (the checks and
  the hand-off write their own without them); repeated code in the benches.
- Release 1.0 and a `make signoff` and `make handoff` from a clean checkout
  of its commit.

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
| `make top-scan-chains`, `make scan-shift-top`, `make mbist-top-netlist` | the top's chain report, scan shift and MBIST on its final netlist (the slice's: `scan-shift-slice`, `mbist-slice-netlist`) |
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
