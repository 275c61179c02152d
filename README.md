# Antisana-EPD

The Antisana-EPD is the attention entropy-parameter decoder of a learned-image decoder chip. For each position it gives the range decoder a mean and a scale index for all 128 latent channels, computed by an attention context model over a causal window of already decoded latents. It is built in ASAP7 at 1.125 GHz as eight identical hardened slices of 16 channels in an L-shaped top. A metal-only B0 respin carries the two v1.1 model changes.

<img src="doc/pictures/epd_issue27.png" alt="The top of issue 27, M7 over the west slices" width="200">

## Status

Release 1.2 (commit `1584e2e`) is the last signed-off release. One `make signoff SIGNOFF_FLAGS=--release` in a clean clone of that commit gave SIGNOFF PASS at `epd_slice` (29 passed), `epd_slice_b0` (30), `epd` (30) and `epd_b0` (31), with every other step passing (runs/release-1.2.rst).

Main is not signed off at every level. Issue 37's change of the slice's constraints (`e515741`: the 32 respin registers' clock pins get the clock's 8 ps hold uncertainty beside their 147 ps setup value) rebuilt the A0 slice and the B0 slice on it, and:

- `epd_slice` is signed off at `e515741`: a build from an empty `build/` and `make signoff-slice SIGNOFF_FLAGS=--release` gave SIGNOFF PASS (29 passed) (runs/issue-37.rst).
- `epd_slice_b0` is signed off at `9b328ae`: the B0 ECO, which now routes the held signal nets of each rule marker again with the changed nets, routed clean on the rebuilt A0 slice in its seventh of eight attempts, and `make b0-signoff-slice SIGNOFF_FLAGS=--release` gave SIGNOFF PASS (30 passed), with 55 nets rerouted against the goal's 60 (runs/issue-37.rst). The B0 abstract equals A0's, and `make b0-xor` found the 15 base layers equal.
- `epd` and `epd_b0` were signed off at `73a5081` (SIGNOFF PASS with `--release`, 30 and 31 passed) on the slice before the change, and have not been built on the rebuilt slices (Open).

Before issue 37, every level of both steppings had SIGNOFF PASS with `--release`: the tops at `73a5081` and the slices at `e1386f8` and again at `9123a3e`, three commits whose trees differ in no stage or sign-off input (runs/issue-32.rst). Those runs were made in a build carried across sessions, not in one clean clone as a release's are.

Main has since taken two changes of issue 27 and the mend of issue 32, which release 1.2 lacks, and the documents of issue 28:

- The APB register file keeps its record of a started stripe through an APB reset alone, so a core reset that later cuts the stripe sets START_LOST (`6454f9b`). The bench's `reset_apb` run tests it and fails on the earlier RTL.
- A START that completes while the APB copy of the core reset is low sets START_LOST, since that reset also clears its request (`1c10813`). The bench's `reset_core` run sweeps the core reset across a START write and fails on the earlier RTL at 9 of 28 offsets.
- The shift mode times `scan_en` from its pin to every scan flop: at the top from each clock's 5,000 ps input delay, bounded to the other clock's flops by one shift period (`9b1f105`), in each slice from a 6,500 ps input delay, and in flat timing across both levels, which fails where an SE pin carries no `scan_en` path or misses (`9d4e0c1`, `4c83e08`).

The top's layout is issue 27's (laid out at `8e0f735`), with issue 32's change made on a spare AND2 by the mend stage (`51dd999`): only four nets were routed again, and no cell was added or moved. The layout's stages read the base RTL, `apb_regs.sv` before issue 32, and sign-off proves the final netlist equal to a synthesis of the RTL as it stands (doc/specification.rst, Spare-gate change in the top). The B0 top is that layout with the B0 slice.

On a slower host than release 1.2's (runs/issue-32.rst), before issue 37:

- The A0 and B0 slices were signed off at `e1386f8` and at `9123a3e`: the slices' sign-off runs with `--release` gave SIGNOFF PASS at `epd_slice` (29 passed) and `epd_slice_b0` (30) both times, with the same figures. The slices are untouched by both RTL changes.
- Both tops were signed off at `73a5081`: `make signoff-top` and `make b0-signoff-top` with `--release` gave SIGNOFF PASS at `epd` (30 passed) and `epd_b0` (31), `drc` with no judged marker in 1,300 of 6,498 windows. Each run took about 2 hours 45 minutes at 7 jobs, the two side by side.
- Flat timing of both steppings, the B0 top's base-layer XOR, the project's checks of the top and the scan-shift and reset simulations at both levels passed on the mended layout, and `make checks-bad` passed once two of its bad inputs were mended to fit the current slice (`b7521bf`), at `e1386f8`. `scripts/flat_timing_bad.sh`, run on the sign-off inputs of `73a5081` (slices' and A0 top's runs) for all ten of its cases, saw each bad input fail flat timing with its own message.

`signoff/pending` is empty: no `signoff` check fails at these commits.

## Targets

The A0 slice's figures come from its sign-off run and checks at `e515741`, and the B0 slice's from its sign-off run, ECO and XOR at `9b328ae` (runs/issue-37.rst). The tops' figures come from the runs of the mended layout, built on the slice before issue 37 (runs/issue-32.rst): the whole sign-off runs at `73a5081`, which gave the same figures as the runs at `e1386f8`, and the project's checks at `e1386f8`. Every slack and power figure rests on the fakeram Liberty, which has only a typical view, so they are estimates. B0 differs from A0 only inside the slice, so its top shares A0's top figures except where a row gives its own.

| target | limit | A0 slice | A0 top | B0 slice | B0 top | source |
|---|---|---|---|---|---|---|
| throughput | `position_cycles * lanes <= 512` | 64 x 8 = 512 | 64 x 8 | 64 x 8 | 64 x 8 | `signoff` bench |
| latency without contention | 240 cycles | 192 cycles | 192 | 192 | 192 | `signoff` bench |
| setup, every mode and corner | no negative slack | +38.8 ps | +20.2 ps (func SS, `hyper_valid`) | +39.0 ps | +20.2 ps | `signoff` slack |
| hold, every mode and corner | no negative slack | +12.1 ps (FF) | +16.5 ps (FF) | +12.1 ps (FF) | +16.5 ps | `signoff` slack |
| flat timing across the levels | no negative slack, each slice within its skew window, every SE pin timed from `scan_en` | | PASS in func and shift: setup +17.6 ps (func SS), hold +12.2 ps (FF); each slice within its window (D -11.0 to +15.4 ps at SS, -2.3 to +16.8 ps at FF); 54,224 of 54,224 SE pins, worst +1,622 ps (SS) | | PASS: setup +17.1 ps (func SS), hold +12.2 ps (FF); each slice within its window; 54,224 of 54,224 SE pins, worst +1,622 ps (SS) | `make flat-timing`, `make b0-flat-timing` |
| port skew, clock-pin slew | 44.4 ps, 60 ps | pass | pass | pass | pass | `signoff` clocks |
| slew, capacitance, fanout | Liberty and SDC limits | pass | pass; worst hop 299.5 ps against 320 ps | pass | pass | `signoff` electrical |
| DRC | no class beyond a stock block's | 0 judged markers in 49 of 242 windows | 0 judged markers in 1,300 of 6,498 windows | 0 in 49 of 242 | 0 in 1,300 of 6,498 | `signoff` drc |
| LVS, equivalence | pass | pass, pass | pass, pass | pass, pass to the B0 RTL | pass, pass to the B0 RTL | `signoff` lvs, equiv |
| routing layers | M6 slice, M7 top | pass | pass, 0 router markers | pass | pass | `signoff` routing |
| static IR drop, worst of each rail | 2% slice, 1% top; 3% per rail for both levels together | VDD 0.42%, VSS 0.49% | VDD 0.82%, VSS 0.82% | VDD 0.42%, VSS 0.49% | VDD 0.82%, VSS 0.82% | `signoff` ir; both levels together VDD 1.24%, VSS 1.31% |
| rails strapped | no rail over 10.8 um without a cut to M3 | 5.4 um | 5.4 um | | | `scripts/check_rails.tcl` |
| power on the workload (TT) | | 37.6 mW | 319.0 mW, the slices counted at 37.6 mW each | 37.59 mW | 319.0 mW | `signoff` power |
| cell area | planned 28,000 cells a slice, 14,000 top | 7,329.0 um2 (47,934 cells synthesized) | 4,450.9 um2 of the top's own cells | 0 cells added, removed, resized or moved | 0 cells added, removed or moved | `signoff` size, goals, frozen |
| SLVT share | at most 35% | 17.6% | 6.0% | | | `scripts/check_vt.tcl` |
| outline | die_area_um2 goal | 109.51 x 215.19 um, 23,566 um2 | L of 564.6 x 1,139.7 um, 234,236 um2; bounding box 643,485 um2; 26 channels, widest 11.88 um | same | same | `signoff` goals, `scripts/check_outline.tcl` |
| spare cells | 2-3% of cell area, a cluster within 30 um | 2.09%, 25.1 um | 2.59%, 28.8 um; one AND2 in use (issue 32) | | | `scripts/check_spares.tcl` |
| B0 changes | at most 30 spare gates each, no cell added, moved or resized | | | floor 14 spares, rounding 1 tie-low; 55 nets rerouted (35 changed, the rest held nets of rule markers routed again) | XOR clean below M1 | `make b0-eco`, `signoff` goals, `scripts/base_xor.py` |
| scan chains | at most 1,500 flops | 5 chains | 45 chains at four `apb_pclk` phases | | | `make scan-shift` |
| mutants, all and control | 85% of 30, 70% of 20 | 96.7% (29 of 30, one more proved equivalent), 95.0% | 90.0% (27 of 30), 95.0% | 96.7%, 95.0% | 90.0%, 95.0% | `signoff` mutants, in each level's run |
| coverage, lines and branches | 90% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% | `signoff` coverage |

The mutant figures differ between the levels because each level's run draws its own mutants: the slice's run draws 30 from the slice's RTL, the top's run 30 from the whole design. CI's `make mutants` runs the top's configuration, so it gives the top's figures. The surviving mutants are read in doc/verification.rst.

## Open

Nothing is in `signoff/pending`, and none of these items is a failing check:

- The tops have not been built on the slices rebuilt for issue 37. Their sign-off at `73a5081` is on the slices before the change; a top from an empty `build/` takes about 8 hours on the Intel host, more than a session held after the slices. The A0 top's stages up to its reroute were started on the rebuilt slice's views but not finished. Flat timing, the B0 top's XOR and `make checks-bad` need the tops and were not run at `e515741` or later; the two bad inputs of `check_b0` were run by hand and failed as they should.
- The B0 ECO on the rebuilt A0 slice needed seven of its eight attempts and routed 57 nets, 55 of them counted as rerouted against the goal of 60: each attempt's rule markers lay between a net routed again and one of its own held neighbours, around spare cluster 18 (runs/issue-37.rst). A layout whose markers spread further would stop it.
- The mended top has not been built from an empty `build/`. Its stages from synthesis to respace were marked current (`STAGE_RESTAMP=1`) after the base synthesis gave the layout's netlist again, and the base and mend stages ran once, in the build that was signed off (runs/issue-32.rst). The hand-off views in `build/handoff` were written from this build (`make handoff HANDOFF_TARGETS=`).
- The slices' shift constraints assume that the top's tree brings `scan_en` to each slice pin within 1,500 ps. In flat timing of the routed top, the earliest SE pins inside `u_slice_4` and `u_slice_6` are reached 1,503 and 1,611 ps after the top's pin at SS, so the top may take more than its share there; the arrival at the slice pin is not reported on its own. The whole path, which the port budget bounds, keeps +1,622 ps at SS, and flat timing, which fails on any SE pin that misses it, is the check that binds.
- The slice flow still frees `scan_en` for its repair with a 6.5 ns bound, and the comment in `flow/scripts/load.tcl` still calls that the shift mode's budget, which is now 3,500 ps inside the slice. The bound does not bind (the slice's path takes 2.21 ns at SS), and any edit there reruns the whole slice, so it is left for the slice's next change; issue 37, which rebuilt the slice, asked for no other work.
- The top of issue 27 is the first whole top built with `3c0026e`, which merges the procedures that the reroute, balance, tree and respace stages shared as copies. It was built once, across two sessions; it has not been built a second time to compare.
- Repeatability was shown on one host only (runs/release-1.2.rst). The top built twice from an empty `build/epd`, in two sessions at commits that differ in no stage input, gave the same DEF at every stage, and the slice gave the same databases as release 1.1's. The A0 slice built for issue 27 on a 2.0 GHz Intel Xeon gave the same sign-off figures as release 1.2's, but no database of that release was at hand to compare byte for byte (runs/issue-27.rst). On the Intel host, the B0 slice's ECO stage run again at its pinned 4 threads gave routed DEFs equal byte for byte to the session before's.
- The respace stage routes its nets among held wires, whose corner and line-end rules its router does not see. It cleared the rule check in its second attempt on release 1.2's layout and in its first on issue 27's, and it stops after four. Other layouts have not been tried.
- The DRC deck runs on a fifth of each die's 10 um windows (the tool's draw): 49 of 242 on the slice and 1,300 of 6,498 on the top. The other windows are not checked by it.
- Every slack and power figure is an estimate on the typical-only SRAM Liberty.
- A0 has no clock gates (doc/specification.rst, Clock gating cost), and its top clocks its registers about 0.7 ns after the clock port at SS (doc/specification.rst, Clock insertion of the top).
- The tags are in this repository only.

## Running

```
bash .ci/run        # what CI runs: make ci
make slice          # the slice from RTL to GDS, in build/epd_slice
make epd            # the top from the slice's views to GDS, in build/epd
make signoff        # A0 and B0 at both levels, their sign-offs, flat timing, XORs, own checks, hand-off views, scan and reset simulations
make handoff        # GDS, LEF, Liberty per corner, netlists, SPEF and SDC of both steppings and levels, in build/handoff
make checks-bad     # show that each of the project's own checks fails on a bad input
```

A release is built with `make signoff SIGNOFF_FLAGS=--release` in a clean checkout whose `build/` is empty. On a 15-core AMD EPYC with 47 GB it took about 4.3 hours. On a 15-core Intel Xeon at 2.0 GHz the slice flow took 91 minutes and the top's reroute stage 3.1 times as long as on the AMD host, so a whole release would not fit a session there. `build/logs/signoff/host.txt` records the host's CPU, memory and tool versions, and each step's log lies beside it.

Each flow stage is redone only when the content of its inputs or its command changes. The placer and router repeat exactly only at a fixed thread count, so the counts are pinned: the slice flow at 6 threads (`SLICE_THREADS`), the top at 6 (`TOP_CORES`), the top's reroute, balance and ECO stages at 12 (`TOP_ROUTE_CORES`, `TOP_ECO_CORES`) and its respace and mend routes at 8 (`TOP_RESPACE_CORES`). `STAGE_RESTAMP=1` marks the stages that a make target would run as current without running them, for a change of the stage definitions that leaves their results as they are; it served once, when the top's layout stages were given the base RTL of issue 32 (runs/issue-32.rst). What was seen to repeat, and what was not, is in runs/release-1.2.rst.

`make ci` runs the model's self-checks, regenerates the test cases and compares them, runs the testbench through `signoff` at both levels, the coverage and mutant checks, the slice flow from a clean build through placement with its early checks, and the top's synthesis with its early sign-off. It takes about 15 minutes with an empty HOME.

Generated files go to `build/`, which is not committed and may be a link to a cache folder. The RTL is frozen at commit `a94c744`; an RTL change since then names its reason (a report, a review or a failing test) in its commit message.

## Tools

- `signoff`, the project's sign-off command. Only SIGNOFF PASS at every level is signed off.
- OpenROAD, OpenSTA (`sta`) and OpenROAD-flow-scripts (found through `$FLOW_HOME`), with the ASAP7 platform
- Yosys with `read_slang`
- Verilator and Icarus Verilog
- KLayout and its Python module
- Python 3
