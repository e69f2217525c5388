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

![Routed top, run t21](doc/wtp_top.png)

*The top of run t21: six slices in two rows, the merge, ATS and
invalidation logic in the north strip, AXI4-Lite, TAP and MBIST control in
the west, and the ingress pins on the south edge. The upper row's ingress
and the lower row's outputs cross the slices on M7. The routed slice is in
`doc/wtp_slice.png`.*

**Status: not signed off.** The RTL is frozen at commit 173342c (see the
plan document, section RTL freeze). The slice `wtp_slice` gives SIGNOFF PASS
with its current port budgets (run r08, constraints of 6acbc8b). The top
`wtp_top` is routed and streamed to GDS by the flow of dd11825 (run t21)
and has a whole sign-off report (`runs/t21_top_signoff.txt`), which gives SIGNOFF FAIL with 20 checks passed: setup on the upper row's ingress (-76.3 ps at the slow corner, 186 ends), slew at 34 pins, static IR drop (VDD 2.94% and VSS 3.74% against the top's 2.0% share), 3 DRC markers at the upper slices' `scan_out` pins, 120 end-of-line keep-outs at slice pins in the routing check, and the top's figures not yet recorded. Equivalence, RTL, LVS and parasitics failed there only on pending rows of run t12 under which nothing failed; those rows are removed. Each
miss is listed in `signoff/pending` with its figure and cause. `make -k
signoff` has been run once from a clean checkout, of 1c4005b (the layout of
run t12): slice SIGNOFF PASS, top SIGNOFF FAIL (`runs/make_signoff_clean.rst`).

## Targets and results

Figures are from the runs named, on the commit given in each row or above.
The slice's figures are run r08's, the top's run t21's (flow dd11825 on the
slice of r08), unless another run is named.

| Item | Target | Slice | Top |
|---|---|---|---|
| Core clock, setup slack | 941 ps, 28 ps uncertainty, 5% OCV, every mode at SS | +34.7 ps, all four modes (r08, sign-off) | -76.3 ps at SS in func, capture and mbist, 186 ends, on the upper row's ingress (sign-off); -70.4 ps flat, 323 ends |
| Hold slack | 8 ps uncertainty, SS and FF | +11.9 ps (r08, sign-off) | +4.3 ps at FF, every mode (sign-off); +10.3 ps flat at FF |
| Hit throughput | 16 bytes per cycle | 16.0 (bench workload, sign-off r08) | |
| TX throughput | 64 bytes per cycle | | 64.0 (bench workload, sign-off t21) |
| Hit latency | at most 6 cycles | 5 cycles; the bench run test=hits checks every direct hit against 6 (CI build of 006a7f4) | |
| Static IR drop | 3% per rail, shared 1.0% slice and 2.0% top | 0.76% (r08, sign-off) | VDD 2.94%, VSS 3.74% (sign-off): worst at the slices' centres, where the check puts each slice's whole current; the top's own cells reach 1.74% on VDD and 2.41% on VSS at the north edge. IR split FAIL: VSS 0.74% + 3.75% = 4.49% against 3% |
| Utilization at start | 54% | 53.9% (layout report, r08) | |
| Channels | 12 um at most | 10.8 um (layout report, r08) | 9.936 um between columns, 8.64 um between rows (layout report) |
| SLVT share | 32% of cells at most | 5.1% (layout report, r08) | 15.8% (layout report) |
| Scan chains | within 2% at each level | 756 to 757 flops, 0.13% (r08) | 5,931 to 5,938 shifts, 0.12%; top segments 1,395 to 1,396 |
| Clock-pin slew | 60 ps, every corner and mode | worst 52.3 ps at SS (r08) | worst 57.3 ps at SS, none over |
| Instances as placed | first estimated 24,000 and 16,000 | 31,758 with 7 SRAMs, `MISS_ENTRIES` 4 (r08) | 30,434 own placed, 46,271 routed |
| Power, all-hit workload | | 61.2 mW, 51.9 mW of it in SRAMs (estimate on typical-only SRAM views, r08) | power check passes (sign-off) |
| DRC, LVS | no error beyond a stock block's | pass (r08) | DRC: V4 spacing, 3 markers in the sampled windows at the upper slices' `scan_out` pins; LVS: pass; routing check: 120 end-of-line keep-outs at slice pins |
| Equivalence with the synthesized netlist and the RTL | pass | pass (r08) | pass |
| Scan shift and MBIST on the final netlist | pass | pass (all 8 chains, also timed at SS and FF; SRAM 2 address 93, SRAM 5 address 37) | pass (all 8 chains, 190,088 bits; SRAM 5 address 20, SRAM 2 address 201) |
| Flat timing across the hierarchy | no negative slack | | setup -70.4 ps at SS, hold +10.3 ps at FF |
| Coverage | 90% of lines and branches | pass (r08, sign-off) | pass (sign-off) |
| Mutants caught | 85% of 30, 70% of 20 in control | 28 of 30, 15 of 20 (sign-off r08) | 28 of 30, 20 of 20 (sign-off) |
| Sign-off | SIGNOFF PASS at every level | PASS (r08) | FAIL (t21) |

Figures near the SRAMs rest on their typical-only timing views and power
estimates, so they are estimates. The project's own checks behind these
rows are recorded in `runs/layout_checks.rst`, `runs/flat_timing.rst`,
`runs/scan_shift_slice.rst`, `runs/scan_shift_top.rst`,
`runs/mbist_slice_netlist.rst`, `runs/mbist_top_netlist.rst` and
`runs/four_state.rst`; the top's runs in `runs/t14_top_channels_and_estimates.rst`
and `runs/t18_top_west_band_and_density.rst`, and the IR drop's analysis in
`runs/ir_top_diagnosis.rst`.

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
- The top's route: the channels between the columns and a band of the west
  strip are closed to cells, so that repeaters stand in line with their
  wires; the router leaves 12 violations (all M5 spacing at slice pins)
  where it left 4,602, and sign-off's LVS passes.
- The top's equivalence with its synthesized netlist and with the RTL: the
  top's scan segments now follow the last slice of each chain.
- The top's clock slew, chain report, scan shift, MBIST, four-state check
  and layout report on its final layout.
- `make -k signoff` run once from a clean checkout (of 1c4005b), and a
  whole sign-off of the top of run t21.

Open:

- The top misses setup on the upper row's ingress (-76.3 ps at sign-off,
  -56.0 ps on the flow's own extraction, -70.4 ps flat): repeaters on the
  crossing of the lower row are
  still legalized off its line. The design review's register stage (T1), or
  repeaters kept in line with the crossing, would close it; neither is built.
- 34 pins over the slew limit at the slow corner (worst 685.8 ps against
  320 ps): repair buffers in the rows kept at the slices' `clk` pins, fed
  over 330 to 454 um of wire. A slice with its `clk` pin on its north edge
  needs no such rows (run t26), but did not yet route clean.
- The top's static IR drop exceeds its 2.0% share at the north edge, above
  the TX port buffers (`runs/ir_top_diagnosis.rst`); the straps and bump rows
  that feed the north strip are to be widened and moved.
- The top's DRC shows 3 V4 spacing markers at the upper slices' `scan_out`
  pins in the sampled windows, and the routing check 120 end-of-line
  keep-outs where the top's wires meet slice pins inside the abstract's
  obstruction; neither is mended.
- The top's figures are not yet recorded in `runs/signoff.csv`: a whole
  run with `--record` takes about three hours.
- Every sign-off miss of the top is listed in `signoff/pending` with its
  figure.
- The flows' final netlists still carry fill and tap cells; the checks
  write their own netlists without them.
- The duplicates command lists repeated port and instance blocks in the
  benches, and 4 pairs of places in the checks, not cleaned up.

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
