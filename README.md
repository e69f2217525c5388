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

![Routed top, run t12](doc/wtp_top.png)

*The top of run t12: six slices in two rows, the merge, ATS and
invalidation logic in the north strip, AXI4-Lite, TAP and MBIST control in
the west, and the ingress pins on the south edge. The routed slice is in
`doc/wtp_slice.png`.*

**Status: not signed off.** The RTL is frozen at commit 173342c (see the
plan document, section RTL freeze). The slice `wtp_slice` gives SIGNOFF PASS
(run r07, commit bf388ea, repeated on the same layout in the work tree of
8f84026). The top `wtp_top` is routed and streamed to GDS and has a whole
sign-off report (run t12, commit 365c1fa for the flow, sign-off configuration of 2cc6fc1), which gives SIGNOFF FAIL:
setup and hold on the slice ports, slew on the upper row's ingress, DRC, LVS and parasitics from the route's faults, and the chain-entry lockup latches in equivalence, each listed in `signoff/pending` with its figure. The design is therefore not signed off as a whole.

## Targets and results

Figures are from the runs named, on the commit given in each row or above.

| Item | Target | Slice | Top |
|---|---|---|---|
| Core clock, setup slack | 941 ps, 28 ps uncertainty, 5% OCV, every mode at SS | +43.7 ps, all four modes (r07, sign-off) | -131.1 ps at SS in func, capture and mbist, 84 ends, on the upper row's ingress (t12, sign-off); -168.6 ps flat |
| Hold slack | 8 ps uncertainty, SS and FF | +9.9 ps (r07, sign-off) | -35.1 ps at SS, -23.0 ps at FF with 621 ends, on ingress inputs at the slices' pins (t12, sign-off) |
| Hit throughput | 16 bytes per cycle | 16.0 (bench workload, sign-off r07) | |
| TX throughput | 64 bytes per cycle | | 64.0 (bench workload, CI build of 6ba80e6) |
| Hit latency | at most 6 cycles | 5 cycles; the bench run test=hits checks every direct hit against 6 (CI build of 006a7f4) | |
| Static IR drop | 3% per rail, shared 1.0% slice and 2.0% top | 0.80% (r07, sign-off) | the sign-off run had not finished its IR check when this was written (t12) |
| Utilization at start | 54% | 53.9% (layout report on the layout of r07) | |
| Channels | 12 um at most | 10.8 um (layout report, r07) | 9.936 um between columns, 8.64 um between rows (layout report, t12) |
| SLVT share | 32% of cells at most | 3.1% (layout report, r07) | 12.3% (layout report, t12) |
| Scan chains | within 2% at each level | 756 to 757 flops, 0.13% (r07) | 5,931 to 5,938 shifts, 0.12%; top segments 1,395 to 1,396 (t12) |
| Clock-pin slew | 60 ps, every corner and mode | worst 52.2 ps at SS (r07) | 14 pins over, worst 73.7 ps at SS (t12) |
| Instances as placed | first estimated 24,000 and 16,000 | 31,424 with 7 SRAMs, `MISS_ENTRIES` 4 (r07) | 34,963 own placed, 47,364 routed (t12) |
| Power, all-hit workload | | 61.2 mW, 51.9 mW of it in SRAMs (estimate on typical-only SRAM views, r07) | power check passes; each slice counted at its own 61.16 mW (t12, sign-off) |
| DRC, LVS | no error beyond a stock block's | pass (r07) | fail: 977 markers in 7 rules in the sampled windows; LVS 21 shorts (one VDD to VSS) and 1 open, from the 4,602 violations left by the route (t12) |
| Scan shift and MBIST on the final netlist | pass | pass (all 8 chains; SRAM 2 address 93, SRAM 5 address 37) | pass (all 8 chains, 190,088 bits; SRAM 5 address 20, SRAM 2 address 201) |
| Flat timing across the hierarchy | no negative slack | | setup -168.6 ps at SS, hold -3.5 ps at FF (t12) |
| Coverage | 90% of lines and branches | pass (r07, sign-off) | pass (t12, sign-off) |
| Mutants caught | 85% of 30, 70% of 20 in control | 28 of 30, 15 of 20 (CI build of 006a7f4) | 28 of 30, 20 of 20 (t12, sign-off) |
| Sign-off | SIGNOFF PASS at every level | PASS (r07, bf388ea) | FAIL (t12) |

Figures near the SRAMs rest on their typical-only timing views and power
estimates, so they are estimates. The project's own checks behind these
rows are recorded in `runs/layout_checks.rst`, `runs/flat_timing.rst`,
`runs/scan_shift_slice.rst`, `runs/scan_shift_top.rst`,
`runs/mbist_slice_netlist.rst`, `runs/mbist_top_netlist.rst` and
`runs/four_state.rst`.

## What is closed and what is open

Closed:

- Specification (`doc/interface.rst`), plan (`doc/plan.rst`), integration
  notes, and the design review record with a test or run for each finding.
- The ordering and invalidation protocol, model-checked in Murphi
  (`make model`, three runs, about 6 minutes).
- RTL of both levels, frozen at 173342c with each level's die outline as a
  sign-off goal on `die_area_um2` (slice 190.512 x 146.880 um, top 715.500
  x 357.750 um).
- Self-checking benches that pass on the RTL, on both mutant bars, and on
  the synthesized and final netlists of both levels (sign-off gatesim).
- The slice: floorplan, scan, clock tree, routing, GDS, hand-off views
  (Liberty written one corner a session, from constraints without the
  driving cells) and SIGNOFF PASS, with its own checks for clock slew,
  chain shift, MBIST and layout figures on its final layout.
- The top's chain report, scan shift and MBIST on its final netlist with
  the final slice netlists inside, the four-state check of both levels'
  final netlists, and the layout report of the top.

Open:

- The top misses setup on the upper row's ingress (-168.6 ps flat, run
  t12): the port's 518 ps and the slice's budget leave about 74 ps for the
  crossing of the lower row, which takes about 270 ps. A register stage at
  the ports was built and taken out again, because the clock tree could not
  reach its registers in the south strip in step with the rest of the top
  (run t11, design review T1).
- The top's route is not clean: 4,602 violations of the router, 4,103 of
  them in the channels between the two slice rows, which the grids hold to
  8.64 um and which also carry about 2,000 repeaters (run t12). Sign-off's
  DRC and LVS fail on them.
- The top's clock tree exceeds the 60 ps clock slew limit at 14 pins at the
  slow corner (worst 73.7 ps).
- Sign-off's equivalence and RTL checks find the top's eight chain-entry
  lockup latches with another input than in the RTL, after the stitcher put
  the top's segments ahead of them.
- Every sign-off miss of the top is listed in `signoff/pending` with its
  figure.
- `make signoff` has not been run from a clean checkout in one pass; each
  of its steps was run on its own in the work tree (runs r07 and t12).
- The flows' final netlists still carry fill and tap cells; the checks
  write their own netlists without them.
- The duplicates command lists repeated port and instance blocks in the
  benches and checks, not cleaned up.

## Building and checking

`make` rebuilds every result from the committed files and the installed
tools. `build/` holds all results and is never committed; make it a link to a
folder with space (for example `/var/cache`) before the first build.

| Target | What it does |
|---|---|
| `make test` | lock, design, bench and mutant checks of both levels (sign-off command, `--only`) |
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
