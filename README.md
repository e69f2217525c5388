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

![Routed slice, run r07](doc/wtp_slice.png)

*The routed slice of run r07: the write buffer's five 256x128 SRAMs on the
north edge, the tag and translation SRAMs in the south corners.*

**Status: not signed off.** The slice `wtp_slice` gives SIGNOFF PASS (run r07, commit bf388ea).
The top `wtp_top` is placed and has a clock tree and a global route, but it
misses setup by 96.5 ps and hold by 95 ps, mostly on the ingress of the
upper row of slices, so it is not routed or signed off yet (run t10). The design is therefore not
signed off as a whole. The RTL is not frozen.

## Targets and results

Figures are from the runs named, on the commit given in each row.

| Item | Target | Slice | Top |
|---|---|---|---|
| Core clock, setup slack | 941 ps, 28 ps uncertainty, 5% OCV, every mode at SS | +43.7 ps, all four modes (r07, sign-off) | -0.5 ps placed on ideal clocks (t08, 7eedd6c); -96.5 ps at global route (t10, 416dd9c): open |
| Hold slack | 8 ps uncertainty, SS and FF | +9.9 ps (r07, sign-off) | -95.3 ps at global route (t10): open |
| Hit throughput | 16 bytes per cycle | 16.0 (bench workload, sign-off r07) | |
| TX throughput | 64 bytes per cycle | | 64.0 (bench workload, CI build of 6ba80e6) |
| Hit latency | at most 6 cycles | 5 cycles; the bench run test=hits checks every direct hit against 6 (CI build of 006a7f4) | |
| Static IR drop | 3% per rail, shared 1.0% slice and 2.0% top | 0.80% (r07, sign-off) | not run |
| Utilization at start | 54% | 54.5% (floorplan check, CI build of 6ba80e6) | |
| Channels | 12 um at most | | 9.07 and 6.48 um (t08) |
| SLVT share | 32% of cells at most | 3.1% (final slice, r07 flow) | 24.7% (t07) |
| Scan chains | within 2% at each level | 756 to 757 flops, 0.13% (CI build of 6ba80e6) | own segments 1,394 to 1,395 (t08) |
| Instances as placed | first estimated 24,000 and 16,000 | 31,424 with 7 SRAMs, `MISS_ENTRIES` 4 (r07) | 34,585 own (t08) |
| Power, all-hit workload | | 61.2 mW, 51.9 mW of it in SRAMs (estimate on typical-only SRAM views, r07) | not run |
| DRC, LVS | no error beyond a stock block's | pass (r07) | not run |
| Mutants caught | 85% of 30, 70% of 20 in control | 28 of 30, 15 of 20 (CI build of 006a7f4) | 28 of 30, 20 of 20 (CI build of 006a7f4) |
| Sign-off | SIGNOFF PASS at every level | PASS (r07, bf388ea) | not run |

Figures near the SRAMs rest on their typical-only timing views and power
estimates, so they are estimates.

## What is closed and what is open

Closed:

- Specification (`doc/interface.rst`), plan (`doc/plan.rst`), integration
  notes, and the design review record with a test or run for each finding.
- The ordering and invalidation protocol, model-checked in Murphi
  (`make model`, three runs, about 6 minutes).
- RTL of both levels, and self-checking benches that pass on the RTL, on
  both mutant bars, and (slice) on the synthesized and final netlists.
- The slice: floorplan, scan, clock tree, routing, GDS, hand-off views and
  SIGNOFF PASS, with the project's own checks for clock slew, chain shift
  and MBIST on its final netlist.
- Equivalence of the stitched slice and top netlists with their RTL.

Open:

- The top misses setup by 96.5 ps at global route (run t10), after its
  clocks were balanced against the slices on the routes. The upper row's
  ingress crosses the lower row and needs a register stage, an
  architecture change that waits for its review (finding T1 in the design
  review record). Hold misses by 95 ps inside the merge. Detailed routing,
  GDS and the top's sign-off follow that.
- The top's scan shift and MBIST simulations on its final netlist, flat
  timing across the hierarchy, the top's clock slew and IR split checks.
- RTL freeze and the die outlines in the locked limits.
- CI took 13 minutes on a clean clone of commit 006a7f4 (10 steps passed), most of it the mutant checks.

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
