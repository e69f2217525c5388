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

![Routed top, run t53](doc/wtp_top.png)

*The top of run t53: six slices in two rows, the merge, ATS and
invalidation logic in the north strip, AXI4-Lite, TAP and MBIST control in
the west, and the ingress pins on the south edge. The upper row's ingress
and the lower row's outputs cross the slices on M6 and M7. The routed slice
is in `doc/wtp_slice.png`.*

**Status: the slice is signed off, the top is not.** The RTL is frozen at
commit 173342c (see the plan document, section RTL freeze). The slice
`wtp_slice` of run s14 gives SIGNOFF PASS with 28 checks and its figures
recorded (`runs/s14_slice_signoff.txt`). The top `wtp_top` of run t53 (the
flow of commit 1a41e86, which commit 9b389e7 builds the same) meets setup (+15.3 ps) and hold (+10.8 ps) at sign-off in every mode and
corner, and passes slew and load, the clock checks, the constraint audits,
LVS, equivalence, coverage, mutants and gate-level simulation, with static
IR within its share once the slices' current is counted. DRC stays open
(31 markers), and the project's clock-slew and flat-timing checks fail by a
few ps. Its whole sign-off run with `--record` (24 passed) gave FAIL on
slack, electrical, IR and record only because the rows of
`signoff/pending` for them had nothing failing under them any more; those
rows are removed. It also failed levels, and counted no current for the
slices in its power and IR, since the slice's GDS had been streamed again
(the same layout, with a new date in its header) after the slice's
sign-off; with the signed-off GDS put back, `--only levels,power,ir`
passed levels and read VDD 1.41% and VSS 1.63% with each slice's 61.1 mW. The sign-off miss, DRC, stands in `signoff/pending` with its
figures and cause, and every miss is in the list below. The run records are `runs/t35_top_closure_by_class.rst`
(closure runs t35 to t62, class by class), `runs/t53_signoff.txt` (the
whole sign-off run) and `runs/t53_project_checks.rst`.

## Targets and results

Figures are from the runs named: the slice's from run s14 (sign-off with
`--record` on the layout that commit 8388b48 builds; 9b389e7 builds the same
DEF), the top's from run t53 (the whole sign-off run with `--record`, and the
project's checks from commit fcec9d0, both on the layout of 1a41e86), unless
another run is named.

| Item | Target | Slice | Top |
|---|---|---|---|
| Core clock, setup slack | 941 ps, 28 ps uncertainty, 5% OCV, every mode at SS | +20.6 ps, all four modes (s14, sign-off) | +15.3 ps at SS, the worst of every mode and corner (t53, sign-off); flat across the hierarchy -3.6 ps at SS, 4 ends (t53) |
| Hold slack | 8 ps uncertainty, SS and FF | +10.9 ps (s14, sign-off) | +10.8 ps at SS, the worst of every mode and corner (t53, sign-off); flat +13.1 ps at FF |
| Hit throughput | 16 bytes per cycle | 16.0 (bench workload, sign-off s14) | |
| TX throughput | 64 bytes per cycle | | 64 (bench workload, t53 sign-off) |
| Hit latency | at most 6 cycles | 5 cycles; the bench run test=hits checks every direct hit against 6 (CI build of 006a7f4) | |
| Static IR drop | 3% per rail, shared 1.0% slice and 2.0% top | 0.65% (s14, sign-off) | VDD 1.41%, VSS 1.63%, worst at the top's clock buffers by the north edge, with each slice drawing the 61.1 mW of its own run (t53, `--only levels,power,ir`). Split: VSS 0.65% + 1.63% = 2.28% against 3% |
| Utilization at start | 54% | 53.9% (layout report, s14) | |
| Channels | 12 um at most | 10.8 um (layout report, s14) | 9.936 um between columns, 8.64 um between rows (layout report, t53) |
| SLVT share | 32% of cells at most | 6.1% (layout report, s14) | 14.0% (layout report, t53) |
| Scan chains | within 2% at each level | 756 to 757 flops, 0.13% (s14) | 5,931 to 5,938 shifts, 0.12%; top segments 1,395 to 1,396 (t53) |
| Clock-pin slew | 60 ps, every corner and mode | worst 62.9 ps at SS, 5 pins over; 55.2 ps at TT (s14) | worst 68.0 ps at SS, 12 pins over; 61.1 ps at TT, 1 pin; 58.8 ps at FF (t53) |
| Instances as routed | first estimated 24,000 and 16,000; 160,000 in all with 42 SRAMs | 31,496 with 7 SRAMs, `MISS_ENTRIES` 4 (s14) | 32,368 own placed, 46,971 routed (t53); all levels 6 x 31,496 + 46,971 = 235,947 routed, with 42 SRAMs |
| Power, all-hit workload | | 61.1 mW, most of it in SRAMs (estimate on typical-only SRAM views, s14) | 384.7 mW, 366.7 mW of it in the six slices (t53, `--only levels,power,ir`) |
| DRC, LVS | no error beyond a stock block's | pass (s14) | DRC: 30 V4 spacing markers at the lower slices' south pins and 1 V7 enclosure marker at a clipped M7 strap, in the sampled windows (pending); LVS pass (t53) |
| Equivalence with the synthesized netlist and the RTL | pass | pass (s14) | pass (t53) |
| Scan shift and MBIST on the final netlist | pass | pass (all 8 chains, also timed at SS and FF; MBIST with injected faults) (s14) | pass (all 8 chains, 190,088 bits; MBIST with injected faults in all six slices) (t53) |
| Flat timing across the hierarchy | no negative slack | | setup -3.6 ps at SS in func, capture and mbist, 4 ends; hold +13.1 ps at FF (t53) |
| Coverage | 90% of lines and branches | pass (s14, sign-off) | pass (t53, sign-off) |
| Mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 15 of 20 (fd94341, `--only bench,mutants`) | pass (t53, sign-off) |
| Sign-off | SIGNOFF PASS at every level | PASS (s14) | not signed off: DRC open; the whole run also failed levels (the slice GDS's date) and four stale pending rows, now removed (t53) |

The instance count is the routed one, tap, fill and decap cells aside; the
plan's estimate of 160,000 for all levels was corrected to the measured
sizes (plan document, section Size). Figures near the SRAMs rest on their
typical-only timing views and power estimates, so they are estimates. The
project's own checks behind these rows are recorded in
`runs/t53_project_checks.rst`, and for earlier layouts in
`runs/t32_project_checks.rst`, `runs/layout_checks.rst`,
`runs/flat_timing.rst`, `runs/scan_shift_slice.rst`,
`runs/scan_shift_top.rst`, `runs/mbist_slice_netlist.rst`,
`runs/mbist_top_netlist.rst` and `runs/four_state.rst`.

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
  SIGNOFF PASS with recorded figures (s14), with a 40 ps least ingress
  delay so that the top repairs the ingress hold where its paths are short.
  Its chain shift, MBIST and layout figures pass on its final layout.
- The top's flow: extraction for its last repairs and its final report as
  sign-off extracts (the flow's final setup read -9.8 ps where sign-off read
  -10.2 ps, run t44), a repair of slew, setup and hold on the routed and
  extracted top that takes only the ends that miss, the scan enable's tree
  repaired for slew, and M7 straps at the slices' supply pin middles.
- The top's route: no router violation and LVS passes (t53; sign-off's
  routing check passed on t37), its equivalence with its synthesized
  netlist and with the RTL, its chain report, scan shift, MBIST, four-state
  check and layout report on its final layout (t53).
- Setup, hold, slew and load, the clock checks and the constraint audits of
  the top at sign-off (t53), and its static IR with the slices' current.
- `make handoff`: GDS, LEF, Liberty and SPEF at three corners, simulation and
  LVS netlists, an SDC per mode and the chain reports of both levels, with a
  manifest and checks of the top's LEF and Liberty views (last run on t32).

Open:

- The top's DRC: 30 V4 spacing markers at the lower slices' south pins,
  where the abstract left out the slice's own cuts because its pin script
  skipped every second net of the slice's DEF, and one V7 enclosure marker
  on an M7 strap that the grid generator clipped to 32 nm at the core's
  east edge (`signoff/pending`). With every net read (branch
  `trial-abstract-cuts`, run t62) no V4 marker remains, but the changed pin
  shapes moved the top's placement and tree, and the flow's setup fell to
  -24.0 ps; the top has to close again on that abstract.
- Clock-pin slew against the constraints' 60 ps: the top has 12 pins over
  at SS (up to 68.0 ps, the first buffers behind the merge's clock gates)
  and one at TT (61.1 ps); the slice has 5 at SS (up to 62.9 ps). Built to
  a 45 ps target the slice reads 48.2 ps (s17), but the top on it needed
  122 ps more clock insertion and missed setup (t60); upsizing the top's
  clock drivers on the routed top moved its mean register clock and cost
  25 ps of setup (t55).
- Flat timing across the levels misses setup by 3.6 ps at 4 ends at SS
  (t53), where sign-off, which times the slices by their views, passes.
- The top's clock latency (C1): a trunk with matched branches is derived but
  not built.
- The flows' final netlists still carry fill and tap cells (the checks and
  the hand-off write their own without them); repeated code in the benches.
- The top's recorded figures (`runs/signoff.csv`, written by the t53 run)
  hold its power without the slices (18.1 mW), as that run counted it; a
  whole run on the signed-off slice GDS counts 384.7 mW and must record
  again.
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
