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

![Routed top, release 1.1](doc/wtp_top.png)

*The released top (run t75, rebuilt by the release run): six slices in two
rows, the merge, ATS and invalidation logic in the north strip, AXI4-Lite,
TAP and MBIST control in the west, and the ingress pins on the south edge.
The upper row's ingress and the lower row's outputs cross the slices on M6
and M7. The routed slice is in `doc/wtp_slice.png`.*

**Release 1.1. The design is not signed off.** The sign-off command gave
`SIGNOFF PASS` for `wtp_slice` (27 checks passed) and for `wtp_top` (28
checks passed: setup +15.8 ps and hold +5.1 ps at worst over every mode and
corner, DRC, LVS, IR and power with the slices' current included), with the
figures recorded. Of the project's own checks, all pass but one: flat timing
across the levels misses setup by 8.1 ps at 14 core inputs at SS (below,
and `signoff/pending`, row `flat-timing`). The requirements sign the design
off only when every level passes and those checks pass, so it is not signed
off. Release 1.1 closes release 1.0's clock-pin slew misses at both levels.
The released layouts are those that commit `0108530` builds; `make -k
signoff SIGNOFF_OPTIONS=--record` and `make handoff` ran on a fresh clone
of `9b6b26e` (the same flows) with an empty `build/`
(`runs/release_1.1.rst`), and `doc/release_notes.rst` lists what the
release holds. The commits after `9b6b26e` up to `edd6422` change
documents and records, and add an optional give-back of hold buffers to the
top's repair stage, switched off, with which the top's flow rebuilt the
released top byte for byte (run t81). The figures below are from that run unless another run is
named. The RTL is frozen at commit 173342c (see the plan document, section
RTL freeze).

**Since release 1.1 the flows on main rebuild the clocking of both levels,
and no release run has been made on them yet.** From commit `4718e7a` the
slice's tree is built of strong SLVT buffers with copies of its clock gates,
and from `f690b58` the top is clocked from a trunk: `clk` on the north edge
over the column channel nearest the die's middle, a wide buffered trunk to
a buffer beside each slice's `clk` pin, a north spine with taps for the
top's own leaf trees, all of them delayed to the latest slice, and the scan
chains reordered by leaf clock driver (plan document, sections Slice clock
tree and Top clock trunk). `make` on main therefore no longer builds the
released layouts; check out `9b6b26e` for those. The trial runs on these
flows are in `runs/t82_clock_trunk.rst`, and the table below sets their
figures beside release 1.1's.

| Item | Target | Release 1.1 (`9b6b26e`, s23 and t75) | Flows of `01df775` (slice s30, top t97) |
|---|---|---|---|
| Mean `clk` arrival at all registers, SS and FF | at most 500 ps at SS | 727.1 and 444.6 ps | 463.4 and 319.7 ps (flat check) |
| Top's registers against the slices', SS and FF | within 10 ps | 32.9 and 20.0 ps | 16.0 and 24.5 ps, the top's earlier (flat check; run t94 on the flows of `f690b58`: 6.2 and 15.3 ps) |
| Clock-pin slew, top, every corner and mode | 57 ps at SS | 59.97 ps at SS | 66.3 ps at SS at one pin of a clock gate's tree (`clkbuf_1_0_0__13379_/A`), 64.9 ps at TT and 65.6 ps at FF there; every other pin under 60 ps (check) |
| Clock-pin slew at SS, slice | 57 ps | 59.4 ps | 53.5 ps |
| Buffers from `clk` to a slice pin, to a top register | | 12 to 14; 19 to 26 (mean 20.2) | 7 to 8; 13 to 20 (mean 15.1) |
| Slice insertion delay (view, SS, min and max) | | 210.8 and 254.8 ps | 144.4 and 186.0 ps |
| Hold buffers of the top (`make hold-classes`) | at most 7,000 | 14,236 | 6,306 |
| Top's own cells as routed | | 49,328 (1,598 clock tree) | 40,341 (1,144 clock tree) |
| Flat timing, setup at SS and hold at FF, every mode | no negative slack | -8.1 ps at 14 ends; +10.6 ps | -0.5 ps at 1 end (`in3_pasid[0]` into `u_slice3`) in `func`, `capture` and `mbist`; `shift` +331.6 ps; hold +6.9 ps at FF (check; run t94: +18.1 ps and +7.6 ps in `func`) |
| Setup and hold of the top (flow's final report) | | +15.7 and +5.3 ps | +13.7 and +6.9 ps |
| Power, all-hit workload | | 384.7 mW with the six slices, about 18.1 mW of it the top's own (sign-off) | the top's own 18.3 mW (trial sign-off of t94, which did not count the slices); each slice 61.6 mW (s30) |

The arrival figures are the late arrivals at SS, with the constraints' 5%
derate, as `make flat-timing` reports them on both final netlists. A whole
`signoff run` without `--record` on run t94 (the flows of `f690b58`, before
`01df775`'s slew changes) passed 27 checks, setup +18.2 ps and hold
+5.3 ps at worst over every mode and corner, DRC and LVS included, and
failed `levels` (the trial slice had no sign-off run of its own in place)
and `record` (its figures differ from release 1.1's). Flat timing passed on
t94 in every mode at SS and FF. On s30, the slice of main's flows, a whole
run without `--record` passed 27 checks and failed only `record` on its
smaller cell area.

## Targets and results

Slice figures are the release run's sign-off of `wtp_slice` (the layout of
run s23, rebuilt byte for byte); top figures are its sign-off of `wtp_top`
(the layout of run t75, rebuilt byte for byte), and the project's checks
of the same run, unless another run is named.

| Item | Target | Slice | Top |
|---|---|---|---|
| Core clock, setup slack | 941 ps, 28 ps uncertainty, 5% OCV, every mode at SS | +21.5 ps, all four modes (sign-off) | +15.8 ps, the worst of every mode and corner (sign-off); flat across the hierarchy -8.1 ps at SS, 14 ends, in `func`, `capture` and `mbist` |
| Hold slack | 8 ps uncertainty, SS and FF | +10.3 ps (sign-off) | +5.1 ps at FF, the worst of every mode and corner (sign-off); flat: see the flat timing row |
| Hit throughput | 16 bytes per cycle | 16.0 (bench workload, sign-off) | |
| TX throughput | 64 bytes per cycle | | 64 (bench workload, sign-off) |
| Hit latency | at most 6 cycles | 5 cycles; the bench run test=hits checks every direct hit against 6 (CI build of 006a7f4) | |
| Static IR drop | 3% per rail, shared 1.0% slice and 2.0% top | 0.65% (sign-off) | VDD 1.47%, VSS 1.56%, worst by the north edge, with each slice drawing its own 61.1 mW (sign-off). Split: VSS 0.65% + 1.56% = 2.21% against 3% |
| Utilization at start | 54% | 53.9% (layout report) | |
| Channels | 12 um at most | 10.8 um (layout report) | 9.936 um between columns (layout report) |
| SLVT share | 32% of cells at most | 6.1% (layout report) | 14.5% (layout report) |
| Scan chains | within 2% at each level | 756 to 757 flops, 0.13% | 5,931 to 5,938 shifts, 0.12%; top segments 1,395 to 1,396 |
| Clock-pin slew | 60 ps, every corner and mode | worst 59.4 ps at SS, 53.6 ps at TT, 52.0 ps at FF | worst 59.97 ps at SS (`clkbuf_2_3__f__13352_/A`), 52.7 ps at TT, 50.5 ps at FF |
| Instances as routed | first estimated 24,000 and 16,000; 160,000 in all with 42 SRAMs | 31,496 with 7 SRAMs, `MISS_ENTRIES` 4 | 30,566 own placed, 49,328 routed; all levels 6 x 31,496 + 49,328 = 238,304 routed, with 42 SRAMs |
| Power, all-hit workload | | 61.1 mW, most of it in SRAMs (estimate on typical-only SRAM views, sign-off) | 384.7 mW with the six slices (sign-off) |
| DRC, LVS | no error beyond a stock block's | pass (sign-off) | pass (sign-off; DRC on 519 of 2,592 windows, as the command samples them) |
| Equivalence with the synthesized netlist and the RTL | pass | pass | pass |
| Scan shift and MBIST on the final netlist | pass | pass (all 8 chains, also timed at SS and FF; MBIST with injected faults) | pass (all 8 chains, 190,088 bits, without delays and with the final delays at SS and FF through `make scan-shift-top-timed`; MBIST through the TAP and AXI4-Lite with injected faults in all six slices) |
| Flat timing across the hierarchy | no negative slack | | setup -8.1 ps at SS, 14 ends (`tx_ready` into `u_inv_fanout`, `in4_data` into `u_slice4`'s ingress registers), in `func`, `capture` and `mbist`; `shift` +315.4 ps; hold +27.7 ps at SS and +10.6 ps at FF in every mode |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.6% of branches (sign-off) | 99.6% of lines, 97.2% of branches (sign-off) |
| Mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 15 of 20 (sign-off) | 29 of 30, 20 of 20 (sign-off) |
| Sign-off | SIGNOFF PASS at every level | PASS | PASS |

The instance count is the routed one, tap, fill and decap cells aside; the
plan's estimate of 160,000 for all levels was corrected to the measured
sizes (plan document, section Size). Figures near the SRAMs rest on their
typical-only timing views and power estimates, so they are estimates. The
runs behind release 1.1 are recorded in `runs/t73_slew_and_reference.rst`
(s23 and t73 to t81), those behind release 1.0 in
`runs/t35_top_closure_by_class.rst` (t35 to t72) and `runs/release_1.0.rst`,
and the earlier layouts' checks in `runs/t53_project_checks.rst`,
`runs/t32_project_checks.rst`, `runs/layout_checks.rst`,
`runs/flat_timing.rst`, `runs/scan_shift_slice.rst`,
`runs/scan_shift_top.rst`, `runs/mbist_slice_netlist.rst`,
`runs/mbist_top_netlist.rst` and `runs/four_state.rst`.

## What is closed and what is open

Closed:

- Specification (`doc/interface.rst`), plan (`doc/plan.rst`), integration
  notes with the bump map, the pin map and the test floor's sequences, and
  the design review record with a test or run for each finding (R1 to R18,
  D1 to D6, T1, C1 to C12).
- The ordering and invalidation protocol, model-checked in Murphi
  (`make model`, three runs, about 6 minutes).
- RTL of both levels, frozen at 173342c with each level's die outline as a
  sign-off goal on `die_area_um2` from the locked limits.
- Self-checking benches that pass on the RTL, on both mutant bars, and on
  the synthesized and final netlists of both levels (sign-off gatesim);
  their TAP and reset runs flush every scan chain. CI runs coverage with the
  bench and mutants.
- The slice: floorplan, scan, clock tree, routing, GDS, hand-off views and
  SIGNOFF PASS with recorded figures (and with `--release`), with a 40 ps
  least ingress delay so that the top repairs the ingress hold where its
  paths are short. Its routed clock drivers near the slew limit go to SLVT
  before fill. Its clock-pin slew, chain shift (also timed at SS and FF),
  MBIST and layout report pass on its final layout.
- The top: floorplan, scan, clock tree, routing, GDS and SIGNOFF PASS with
  recorded figures: setup, hold, slew and load in every mode and corner,
  the clock checks and constraint audits, routing, DRC, LVS, equivalence,
  static IR and power with the slices' current. Its flow extracts as
  sign-off does and reads the constraints after the extracted wires for
  its last repair and its final report, repairs slew, setup and hold on
  the routed top only where they miss, puts the drivers of clock pins near
  the slew limit in SLVT and sizes up slow leaf drivers, and keeps its
  vias off the slices' west and east pins; the slice's abstract shows its
  own cuts at the north and south pins. Its clock-pin slew, chain report,
  scan shift (also with the final delays at SS and FF), MBIST, four-state
  check and layout report pass on its final layout.
- `make handoff`: GDS, LEF, Liberty and SPEF at three corners, simulation
  and LVS netlists, an SDC per mode and the chain reports of both levels,
  with a manifest and checks of both levels' abstracts and timing views
  (release run).
- Releases 1.0 and 1.1 (`doc/release_notes.rst`), each from a clean
  checkout of its layouts' flows.
- On main's flows (trial runs, no release yet): the top's clock trunk and
  the slice's faster tree, with the trunk's own design review (K1 to K7);
  the top's mean clock arrival under 500 ps at SS; the scan chains
  reordered by leaf clock driver; the top's hold buffers counted by class
  (`make hold-classes`) and under 7,000; the surviving top mutant's
  bounded proof in CI (`make mutant-proof`).

Open:

- Flat timing across the levels misses setup at SS on core inputs
  (`tx_ready` into `u_inv_fanout`, `in4_data` into `u_slice4`'s ingress),
  where the top's own sign-off passes with +15.8 ps. The flat run counts
  the ports from the mean clock arrival of all registers, the slices'
  included: its reference register is clocked 726.9 ps after `clk` at SS,
  the top's own sign-off's 701.3 ps (release run). The attempts are
  listed in `signoff/pending`. At the cause, the clock trunk on main's
  flows clocks all registers about 460 ps after `clk` at SS: flat timing
  passed at SS on run t94 (+18.1 ps) and misses by 0.5 ps at one end on
  run t97, the layout of main's flows, where the top's registers lead the
  slices' by 16.0 ps at SS and 24.5 ps at FF (target 10 ps). The slices'
  mean is estimated from the middle of their view's earliest and latest
  register, which lies about 10 ps before the true mean; a trial that
  weighted it toward the latest (t99) closed the gap to 10.5 ps but missed
  by 7.8 ps elsewhere.
- The top's clock-pin slew passes with 0.03 ps to spare at SS in release
  1.1. On main's flows one pin of a clock gate's tree reads 66.3 ps at SS
  (run t97), over the limit; sizing its driver up and routing it again
  made it worse (t98).
- Release 1.2 on main's flows: `make -k signoff SIGNOFF_OPTIONS=--record`
  and `make handoff` from a clean checkout, then `signoff run --release`
  on each level, have not been run. The trial sign-offs of s30 and t94
  above are the nearest.
- `signoff run --release` passed for the slice; the top's (about two and
  a half hours, and only in a run of its own after the recording run) was
  not run.
- The abstract's pin script extends only every second net's pins over
  their own wires (a known weakness, kept since reading every net moved
  the top's placement, t62). The flows' final netlists still carry fill
  and tap cells (the checks and the hand-off write their own without
  them); repeated code in the benches.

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
