# Antisana-EPD

The Antisana-EPD is the attention entropy-parameter decoder of a learned-image decoder chip. For each position it gives the range decoder a mean and a scale index for all 128 latent channels, computed by an attention context model over a causal window of already decoded latents. It is built in ASAP7 at 1.125 GHz as eight identical hardened slices of 16 channels in an L-shaped top, and a metal-only B0 respin will carry two model changes.

<img src="doc/pictures/epd_slice_route.png" alt="Routed slice" width="160"> <img src="doc/pictures/epd_reroute.png" alt="Rerouted top, M7 in cyan over the west slices" width="160">

The slice is signed off (SIGNOFF PASS). The top is routed again with its long hops on M7 (runs/top-04), with 0 router violations and a GDS. Its second whole sign-off run misses setup by 56.5 ps and hold by 108.7 ps, because one hop of its west clock spine still runs on M5 and the upper west channels are clocked 200 to 300 ps late; it also misses IR drop, port skew, slew and the top-layer limit, and equiv, rtl and gatesim stay open (all in `signoff/pending`). The B0 respin is not started.

## RTL freeze

The RTL is frozen at commit `a94c744`. From there on, an RTL change needs a reason from a report, a review or a failing test, named in its commit message.

## Targets

Slice figures come from the passing sign-off run of runs/slice-05 (flow at commit `9c12878`). Top figures come from the top's second whole sign-off run (SIGNOFF FAIL), on the rerouted top of runs/top-04 (flow at commit `3321c9e`), or from the flow or the project's scripts where the row says so. Every slack and power figure rests on the fakeram Liberty, which has only a typical view, so they are estimates.

| target | limit | slice | top | run |
|---|---|---|---|---|
| throughput | `position_cycles * lanes <= 512` | 64 x 8 = 512 | | bench `+test=workload` |
| latency without contention | 240 cycles | 172 cycles | | bench `+test=latency` |
| setup, every mode and corner | no negative slack | +27.9 ps (func SS) | -56.5 ps (func SS), 119 endpoints, 2.98 ns in all | `signoff` slack |
| hold, every mode and corner | no negative slack | +11.7 ps (shift FF) | -108.7 ps (FF, both modes), 142 endpoints, 6.09 ns in all | `signoff` slack |
| flat timing across the levels | no negative slack | | setup -101.3 ps (func SS), hold -109.0 ps (FF, both modes), flat core_clk skew 429 ps (SS) | `make flat-timing` on the top's sign-off netlist and SPEF |
| clock latency, skew (SS) | port skew 5% of the period | 261 ps, 28.0 ps; port skew 16.4 ps | port skew 48.3 ps against 44.4 ps; the regions' mean arrivals run from 750 to 1,064 ps (flow's extraction) | `signoff` clocks; top: flow log |
| DRC, LVS | clean | 0, pass | LVS pass; DRC 1 marker (M8.S.5, on the M8 wires) in the 1,300 of 6,498 windows the deck ran on; 0 router violations, 104 nets on M8 | `signoff` drc, lvs, routing |
| global route overflow | 0 | 0 | 0 | flow logs |
| static IR drop | 2% slice, 1% top | 0.46% | 24.7% on VDD, 23.6% on VSS, in rows at the slices' edges | `signoff` ir |
| power on the workload (TT) | | 37.4 mW | 318.6 mW, the eight slices counted at 37.4 mW each | `signoff` power |
| cells | planned 28,000 a slice, 14,000 top | 47,918 synthesized, 57,643 placed | 15,622 synthesized, 26,407 logic cells routed | `signoff` size; top: `scripts/check_vt.tcl` |
| SLVT share | at most 35% | 13.1% | 10.1% routed | `scripts/check_vt.tcl` |
| slice core at 53% starting utilization | rectangular | 105.19 x 210.87 um, 53.0% | | `scripts/check_outline.tcl` |
| L outline | from the slice | | 564.6 x 1,139.7 um, 234,200 um2 | `scripts/check_outline.tcl` |
| channels between slices | at most 12 um | | 26 channels, widest 11.88 um | `scripts/check_outline.tcl` |
| spare cells | 2-3% of cell area, cluster within 30 um | 2.28%, 25.3 um | 1.89% routed (below 2%: repair added cells), 28.9 um | `scripts/check_spares.tcl` |
| B0 provisions | `round_half` on all 16 lanes, 120 ps on the exponent registers | 16 of 16, 161.6 ps | | `scripts/check_b0.tcl` |
| scan chains | at most 1,500 flops | 5 chains, 256 bits shifted through each | 45 chains of up to 1,245 flops, 256 bits shifted through each on the rerouted top | `make scan-shift` |
| mutants | 85% of 30, 70% of 20 in control | 96.7%, 95.0% | | `signoff` mutants |
| coverage | 90% of lines and branches | 100%, 100% | | `signoff` coverage |
| B0 respin | at most 30 spare gates a change | not started | | |

## Status

Closed: the specification (doc/specification.rst, doc/interface.rst, doc/slice_schedule.rst), the design-review table (doc/design_review.rst), the RTL of both levels (frozen), the reference model (model/) with its cases (tests/cases/), the self-checking testbench (tb/), the slice from RTL to GDS with SIGNOFF PASS, and the project's own checks and flat timing in `sta`, each seen to fail on a bad input (doc/verification.rst). The top runs from RTL to GDS (`make epd`, with the reroute stage of runs/top-04); `make handoff` writes both levels' views, and `make scan-shift` and `make reset-x` pass on the rerouted top.

Open (the top's rows are in `signoff/pending`):

- The top's clock trunk: after the reroute, the spine from the first west channel to the second still runs on M5, and even on M7 a 290 um spine takes over 200 ps, so the west channels are clocked 200 to 300 ps after the elbow. Sign-off reads setup -56.5 ps (scan and hyper inputs), hold -108.7 ps (broadcast stages between channels) and 48.3 ps of port skew. Next: a wider rule and fixed wires on M7 for the trunk, then the chains set on the extracted routes by a scripted ECO (runs/top-04).
- IR drop at the top: 24.7% on VDD and 23.6% on VSS (first measured in this run, now that the spares are on the supplies). All but 3 of the low points lie in four rows 1.08 um from a slice's edge, the halo of the slices' power grid, whose rails likely lack their vias; cells need to keep out of those rows at the next placement.
- 502 pins over the slew limit at SS, hops over the west slices of which 119 kept no route on M7.
- 104 nets of the top have wires on M8, above its M7 limit, although the detailed router ran with M2-M7 and an M8 blockage.
- The top's spare cells fell to 1.89% of its logic cell area after repair (`check_spares` fails); the clusters need to grow at the next placement.
- The top's equiv and rtl see the slices' scan inputs rewired after synthesis, and its gatesim stops at 0 ns on a slice assertion that judges before reset. The guard changes the slice's synthesized netlist (a trial synthesis), so it waits for a rebuild of both levels.
- The top's drc finds 1 M8 spacing marker on those M8 wires, in the 1,300 of 6,498 windows that its deck ran on.
- The hand-off has the top's GDS, abstract LEF, netlist, SPEF and SDC, but no Liberty view of the top.
- The B0 ECO.

## Tools

- `signoff`, the project's sign-off command. Only SIGNOFF PASS at every level is signed off.
- OpenROAD, OpenSTA (`sta`) and OpenROAD-flow-scripts (found through `$FLOW_HOME`), with the ASAP7 platform
- Yosys with `read_slang`
- Verilator and Icarus Verilog
- KLayout and its Python module
- Python 3

## Running

```
bash .ci/run        # what CI runs: make ci
make slice          # the slice from RTL to GDS, in build/epd_slice
make epd            # the top from the slice's views to GDS, in build/epd
make signoff        # both levels, then sign-off of each, flat timing, own checks, scan and reset simulations
make handoff        # GDS, LEF, Liberty per corner, netlists, SPEF and SDC of both levels, in build/handoff
make checks-bad     # show that each of the project's own checks fails on a bad input
```

Each flow stage is redone only when the content of its inputs or its command changes. The slice flow runs at 6 threads (`SLICE_THREADS`) and the top at 6 (`TOP_CORES`); the placer and router repeat exactly only at a fixed count. The hand-off SDCs source the sign-off tool's `sdc.tcl` for `at_mean_arrival`.

`make ci` runs the model's self-checks, regenerates the test cases and compares them, runs the testbench through `signoff` at both levels, the coverage and mutant checks, the slice flow from a clean build through placement with its floorplan, constraint and early sign-off checks, and the top's synthesis with its early sign-off. It took about 12 minutes on 8 cores in a clean clone with an empty HOME.

Generated files go to `build/`, which is not committed and may be a link to a cache folder.
