# Antisana-EPD

The Antisana-EPD is the attention entropy-parameter decoder of a learned-image decoder chip. For each position it gives the range decoder a mean and a scale index for all 128 latent channels, computed by an attention context model over a causal window of already decoded latents. It is built in ASAP7 at 1.125 GHz as eight identical hardened slices of 16 channels in an L-shaped top, and a metal-only B0 respin carries the two v1.1 model changes.

<img src="doc/pictures/epd_top08.png" alt="Top of top-08, M7 in cyan over the west slices" width="200">

**Issue 19 is open: release 1.1 (commit `f6fba04`, tag `release-1.1`; runs/release-1.1.rst) is the last signed-off release, but its top does not rebuild from a clean checkout.** A clean `make signoff` at `bc73166` on another machine built both slices as the release did, figure for figure, but its top left the release's layout from the repair stage on, and its respace stage stopped on four rule markers between a spaced hop and a held neighbour. Here the top's place and repair stages mirrored a different handful of cells from run to run (`optimize_mirroring`: three repair runs on one database gave three results). Since `7134e98` the top flow mirrors no cell, and the respace stage routes again, up to four attempts, with each held corner that the rule check found too close capped, as the B0 slice ECO does; at that commit the place, repair, tree and route stages each gave the same database byte for byte when run twice. top-10 (runs/top-10.rst) built the top from an empty `build/epd` on this flow; its respace stage needed four more changes on the way (it now buffers any net between cells, beside a driver that is no buffer, and routes the held neighbours of a marker again), and at `a73fd9b` the stage builds the final top in its second attempt. A `signoff run` of `epd` on it without `drc`, `bench`, `coverage` and `mutants` passed 24 checks (setup +15.7 ps, hold +15.6 ps, 318.9 mW, slew, LVS, routing and `record` among them) and failed only `goals`, whose throughput and latency figures come from the `bench` check that it left out; a run of `drc` alone passed (1,300 of 6,498 windows). The B0 top's run without those four checks passed 25, failed only `goals` for the same reason, and its DRC was not run. Flat timing passes on it at A0 (func SS setup +19.2 ps, FF hold +9.9 ps) and B0 (+20.7 ps, +9.9 ps), and so do `checks-top`, both base-layer XORs, the scan shift and the four-state reset simulation. Until one whole sign-off run of both tops passes, the figures below are release 1.1's.

Release 1.1: `make signoff SIGNOFF_FLAGS=--release` in a clean checkout, begun with an empty `build/`, built A0 and B0 at both levels at `f6fba04` (the A0 slice and the top up to its route stage were built in that checkout in the session before, and kept because their content stamps matched), and each of its four sign-off runs is a `signoff run --release` of its configuration: SIGNOFF PASS at `epd_slice` (28 passed), `epd_slice_b0` (29), `epd` (29) and `epd_b0` (30), each with `record` passing against `runs/signoff.csv`. Flat timing of both steppings, the base-layer XORs at both levels, the B0 checks' bad inputs, `checks-slice`, `checks-top`, the scan shift and the four-state reset simulation all pass on that build, in the orchestrator's last step (`make signoff` exit 0). The top it built is top-08's (runs/top-08.rst) cell for cell and wire for wire, in the checkout where top-08 was built; issue 19 shows that this did not hold elsewhere. `signoff/pending` is empty. Since `eb26416` no router range of the flow reaches M8 (runs/top-09.rst). Release 1.0 (commit `67ce234`, tag `release-1.0`; runs/release-1.0.rst) signed off the slices only; its top missed hold by 34.5 ps and the slew limit on 61 pins, and left one M4 marker.

## Targets

The figures come from release 1.1 (runs/release-1.1.rst): the sign-off runs of `make signoff SIGNOFF_FLAGS=--release` in a clean checkout of commit `f6fba04`. The slice columns equal release 1.0's, and the top columns equal top-08's (runs/top-08.rst), whose layout the release run built again exactly; where a row names a run of top-08, the release run printed the same figure. Every slack and power figure rests on the fakeram Liberty, which has only a typical view, so they are estimates. B0 differs from A0 only inside the slice, so its top shares A0's top figures except where a row gives its own.

| target | limit | A0 slice | A0 top | B0 slice | B0 top | run |
|---|---|---|---|---|---|---|
| throughput | `position_cycles * lanes <= 512` | 64 x 8 = 512 | | 64 x 8 = 512 | | bench `+test=workload` |
| latency without contention | 240 cycles | 192 cycles, over full 28-slot windows and the reply-time sweep | | 192 | | bench `+test=latency` |
| setup, every mode and corner | no negative slack | +39.0 ps (func SS) | +19.6 ps, every mode and corner passes | +39.1 ps | +19.6 ps | `signoff` slack |
| hold, every mode and corner | no negative slack | +12.2 ps (FF) | +15.7 ps, every mode and corner passes (88 hold cells before the scan-input retiming registers) | +12.2 ps | +15.7 ps | `signoff` slack |
| flat timing across the levels | no negative slack; each slice's register arrival within the window of the specification | | PASS in func and shift: setup +20.2 ps (func SS), hold +12.2 ps (FF); every slice within its skew window (D -4.1 to +5.4 ps at SS, -0.4 to +10.0 ps at FF); core_clk spread 146.4 ps at SS, clock-pin slew at most 149.8 ps | | PASS in func and shift: setup +19.9 ps (func SS), hold +12.2 ps (FF); every slice within its window, as A0 | `make flat-timing`, `make b0-flat-timing` |
| port skew, clock-pin slew | 5% of the period (44.4 ps); 60 ps | 12.2 ps | pass at every corner | pass | pass | `signoff` clocks |
| slew, capacitance, fanout | Liberty and SDC limits | pass | pass at every corner: the respace stage spaced six hops and buffered one strip net (worst hop 297.4 ps against 320 ps; 4 pins over in top-07) | pass | pass, as A0 | `signoff` electrical |
| DRC, LVS | clean | 0 (and 0 in five more draws, runs/top-09.rst), pass | 0 in the 1,300 of 6,498 windows that the deck ran on (and 0 in two more draws, runs/top-09.rst); LVS pass | 0, pass | 0 in 1,300 windows; LVS pass | `signoff` drc, lvs |
| routing layers | M6 slice, M7 top | pass | pass: 0 nets above M7, 0 markers | pass | pass | `signoff` routing |
| static IR drop | 2% slice, 1% top | 0.42% VDD, 0.49% VSS | pass (within 1% on both rails) | pass | | `signoff` ir |
| rails strapped | no rail over 10.8 um without a cut to M3 | 5.4 um | 5.4 um | | | `scripts/check_rails.tcl` |
| power on the workload (TT) | | 37.6 mW | 318.9 mW, the eight slices counted at 37.6 mW each | 37.6 mW | | `signoff` power |
| cells | planned 28,000 a slice, 14,000 top | 47,934 synthesized | 4,461.3 um2 of logic cells routed | 0 added, removed, resized or moved | 0 added, removed or moved | `signoff` size, goals |
| SLVT share | at most 35% | 17.6% | 5.7% | | | `scripts/check_vt.tcl` |
| outline | die_area_um2 goal | 109.51 x 215.19 um, 23,566 um2 (goal 23,570) | L of 564.6 x 1,139.7 um, 643,485 um2 bounding box (goal 643,500); 26 channels, widest 11.88 um | same | same | `signoff` goals, `scripts/check_outline.tcl` |
| spare cells | 2-3% of cell area, cluster within 30 um | 2.09%, 25.1 um | 2.59% of 4,461 um2, 28.8 um, full mix with 88 spare flops on clock leaves and in chains | | | `scripts/check_spares.tcl` |
| B0 changes | at most 30 spare gates each, no cell added, moved or resized | `round_half` on 16 of 16 lanes, 167.2 ps into and 400.9 ps from the table-address registers | | floor 14 spares, rounding 1 tie-low; 35 nets rerouted; exponent registers +233.6 ps at SS | | `make b0-eco`, `signoff` goals, frozen |
| base layers below M1 | equal to A0 | | | XOR clean | XOR clean | `scripts/base_xor.py` |
| equivalence | netlist equal to its RTL | pass | pass | pass, to the changed RTL | pass (the top's netlist to the B0 RTL) | `signoff` equiv |
| scan chains | at most 1,500 flops | 5 chains | 45 chains, at four `apb_pclk` phases, through the spare flops | | | `make scan-shift` |
| mutants | 85% of 30, 70% of 20 in control | 90.0%, 95.0% | 90.0%, 95.0% | | | `signoff` mutants |
| coverage | 90% of lines and branches | 100%, 100% | 100%, 100% | | | `signoff` coverage |

A0 has no clock gates. Every register with an enable is a plain flop with a feedback gate at its D input, so all 6,130 flops of a slice are clocked every cycle. On the signed-off slice of slice-05 the enable feedback takes at least 6,633 cells (652.5 um2, 8.9% of the cell area), and on the workload at TT the flops' clock pins draw 7.0 mW and the clock tree 4.5 mW of the slice's 37.4 mW. These are estimates on the typical-only SRAM Liberty (doc/specification.rst, Clock gating cost).

## Status

Closed: the specification (doc/specification.rst, doc/interface.rst, doc/slice_schedule.rst), the integration notes (doc/integration.rst), the design-review table (doc/design_review.rst, with the B0 rows), the RTL of both levels, the reference model (model/) with its A0 and B0 cases (tests/cases/), the self-checking testbench (tb/), the B0 ECO (flow/b0/, 15 spare cells, every wire below and beside the changed nets held), and the project's own checks and flat timing, each seen to fail on a bad input (doc/verification.rst). Release 1.1 (runs/release-1.1.rst), from one clean `make signoff SIGNOFF_FLAGS=--release`: SIGNOFF PASS at `epd_slice`, `epd_slice_b0`, `epd` and `epd_b0`, with setup and hold at every mode and corner, slew and capacitance at every corner, the clocks and port skew, routing within M7 without a marker, DRC, LVS, IR drop, equivalence and the gate-level simulation at each; flat timing in both modes at both steppings, the base-layer XORs, the project's checks at both levels, the scan shift through 45 chains at four `apb_pclk` phases and the four-state reset simulation pass on the release build. The hand-off views of both steppings and levels were written from the release build (`make handoff HANDOFF_TARGETS=`, 36 files); their Liberty, LEF, netlists and SDCs equal top-08's byte for byte.

Open: nothing in `signoff/pending`, which is empty. Known limits, none of them a failing check:

- The respace stage (since `981f007`) buffers any net between cells that is over the slew limit outside the hops, but stops on a net with a port; it routes again the signal nets with M1 or M2 wires over a new buffer, so a clock wire there stays in the buffer's way; and it stops when the router leaves a marker, when a rule marker lies between rerouted nets only, or after four attempts. A rule marker between a rerouted net and a held one sends it to another attempt, with that held corner capped and, from the second attempt on, the held net routed again too (runs/top-10.rst).
- The DRC deck runs on a fifth of each die's 10 um windows (the tool's draw). Further draws (`--seed`) on release 1.1's GDS found no marker either: five more of 49 windows on the slice (about 119 of its 242 windows checked in all, counted from the window files) and two more of 1,300 on the top, the second of which failed its comparison of GDS and database because the flow wrote those files again while it ran (runs/top-09.rst); the windows that no draw took are not checked by it.
- Of the top flow at `7134e98`, only the place, repair, tree and route stages were run twice and compared; the reroute, balance and ECO stages, an hour or more of detailed routing each, were not (runs/top-10.rst).
- Every slack and power figure is an estimate on the typical-only SRAM Liberty.
- A0 has no clock gates (see above); clock gating is a later job.

## RTL freeze

The RTL is frozen at commit `a94c744`. From there on, an RTL change needs a reason from a report, a review or a failing test, named in its commit message.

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
make signoff        # A0 and B0 at both levels, their sign-offs, flat timing, XORs, own checks, scan and reset simulations
make handoff        # GDS, LEF, Liberty per corner, netlists, SPEF and SDC of both steppings and levels, in build/handoff
make checks-bad     # show that each of the project's own checks fails on a bad input
```

Each flow stage is redone only when the content of its inputs or its command changes. The slice flow runs at 6 threads (`SLICE_THREADS`) and the top at 6 (`TOP_CORES`), except the stages that route the whole top in detail, reroute and balance at 12 (`TOP_ROUTE_CORES`) and ECO at 12 (`TOP_ECO_CORES`), and the respace stage's route of a few nets among held wires, at 8 (`TOP_RESPACE_CORES`; its stubborn-tile iterations reached 45 GB at 12); the placer and router repeat exactly only at a fixed count. The top flow leaves `optimize_mirroring` out, since it flipped other cells from run to run on the same database (runs/top-10.rst); the slice flow still runs it, and no slice build has been seen to differ. The hand-off SDCs source the sign-off tool's `sdc.tcl` for `at_mean_arrival`.

`make ci` runs the model's self-checks, regenerates the test cases and compares them, runs the testbench through `signoff` at both levels, the coverage and mutant checks, the slice flow from a clean build through placement with its floorplan, constraint and early sign-off checks, and the top's synthesis with its early sign-off. It took about 15 minutes in a clean clone with an empty HOME.

Generated files go to `build/`, which is not committed and may be a link to a cache folder.
