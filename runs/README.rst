Runs
====

Each row is one run of a level's flow that decided something. Slack is at the
slow corner with placement parasitics and ideal clocks unless the stage says
otherwise, and every figure rests on the fakeram Liberty, which has only a
typical view, so all of them are estimates. A record of each run is beside
this file.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - slice-01
     - epd_slice
     - repair (placement)
     - -7.4
     - -117.0
     - not run
     - 0 (global route by hand)
     - not run
     - 6,974
     - slice-01-first-placement.rst
   * - slice-02
     - epd_slice
     - repair (placement)
     - +31.3
     - 0
     - +12.3 before hold repair
     - 0 (global route by hand)
     - not run
     - 6,724
     - slice-02-port-registers.rst
   * - slice-03
     - epd_slice
     - repair (placement)
     - +14.9
     - 0
     - not run
     - not measured
     - not run
     - 6,725
     - slice-03-weight-write.rst
   * - slice-04
     - epd_slice
     - GDS, signoff run
     - +25.5 (SS, signoff)
     - 0
     - +4.1 (FF, signoff)
     - 0
     - 0
     - 6,966
     - slice-04-routed.rst
   * - top-01
     - epd
     - repair (placement)
     - -254.9
     - -4,727.8
     - not run
     - 310,012 (estimate after repair)
     - not run
     - 2,696 before repair
     - top-01-first-placement.rst
   * - top-02
     - epd
     - repair (placement)
     - +1.5 (-26.2 at GR)
     - 0
     - not run
     - 0
     - not run
     - not measured
     - top-02-closed-at-placement.rst
   * - slice-05
     - epd_slice
     - GDS, signoff run (SIGNOFF PASS)
     - +27.9 (SS, signoff)
     - 0
     - +11.7 (FF, signoff)
     - 0
     - 0
     - 7,333
     - slice-05-signoff.rst
   * - top-03
     - epd
     - GDS (flow's extraction); signoff run not finished
     - -191.7
     - -35,463
     - -134.0 (FF)
     - 0
     - 0 (router)
     - not measured
     - top-03-routed.rst
   * - top-04
     - epd
     - GDS after the reroute stage (flow's extraction)
     - -95.0
     - -9,823
     - -108.7 (FF)
     - 0
     - 0 (router); 104 nets on M8
     - not measured
     - top-04-reroute.rst
   * - slice-06
     - epd_slice
     - GDS, signoff run (SIGNOFF PASS)
     - +39.0 (SS, signoff)
     - 0
     - +12.2 (FF, signoff)
     - 0
     - 0
     - 7,328
     - slice-06-rebuild.rst
   * - top-05
     - epd
     - GDS, signoff run (SIGNOFF FAIL)
     - -9.9 (SS, signoff)
     - -148
     - +5.5 (FF, signoff)
     - 0
     - 12 (M6, in 1,300 of 6,498 windows); LVS 1 short
     - 4,360
     - top-05-balance.rst
   * - release-1.0
     - epd_slice, epd, epd_slice_b0, epd_b0
     - clean build of both steppings, signoff runs (slices SIGNOFF PASS)
     - +0.7 (top, signoff); +39.0 (slice)
     - 0
     - -34.5 (top FF, signoff); +12.2 (slice FF)
     - 0
     - 0 (top, in 1,300 of 6,498 windows); 1 M4 routing marker; LVS clean
     - 4,460 (top), 7,328 (slice)
     - release-1.0.rst
   * - top-06
     - epd
     - balance stage stopped in its eighth detailed-routing pass (flow's extraction of the reroute stage)
     - +21.6 (SS, reroute extracted)
     - 0
     - -4.3 (FF, reroute extracted); -6.5 before the balance stage's route
     - 0 (41 hop rules dropped by the global router)
     - 16 after seven passes of the balance stage's route
     - not measured
     - top-06-eco.rst
   * - top-07
     - epd
     - GDS, signoff run of the ECO stage without and with the M7 hop rule (SIGNOFF OPEN with the rule: slew only)
     - +19.8 (signoff, with the rule)
     - 0
     - +15.7 (FF, signoff)
     - 0 (no hop rule dropped)
     - 0 (in 1,300 of 6,498 windows); 0 routing markers; LVS clean
     - 4,461
     - top-07.rst
   * - top-08
     - epd
     - respace stage on top-07's ECO routes, GDS, signoff run (SIGNOFF PASS)
     - +19.6 (signoff)
     - 0
     - +15.7 (FF, signoff)
     - 0 (8 nets rerouted among held wires)
     - 0 (in 1,300 of 6,498 windows); 0 routing markers; LVS clean
     - 4,461
     - top-08.rst
   * - release-1.1
     - epd_slice, epd, epd_slice_b0, epd_b0
     - clean build of both steppings, signoff runs with --release (SIGNOFF PASS at all four)
     - +19.6 (top, signoff); +39.0 (slice)
     - 0
     - +15.7 (top FF, signoff); +12.2 (slice FF)
     - 0
     - 0 (top, in 1,300 of 6,498 windows); 0 routing markers; LVS clean
     - 4,461 (top), 7,328 (slice)
     - release-1.1.rst
   * - top-09
     - epd
     - repair stage with every range within M7, and every stage after it to GDS; no signoff run (the final DEF is release 1.1's byte for byte); more DRC draws
     - +18.5 (SS, flow's extraction, as release 1.1)
     - 0
     - +15.7 (FF, flow's extraction)
     - 0
     - 0 in further draws of the deck on release 1.1's GDS
     - 4,461
     - top-09.rst
   * - top-10
     - epd
     - the top from an empty build without mirroring, to GDS after four respace changes; signoff run without drc, bench, coverage and mutants (24 passed, goals failed for want of the bench figures), and drc alone (pass); B0 top 25 passed the same way
     - +15.7 (signoff)
     - 0
     - +15.6 (signoff)
     - 0 (0 slew violators after respace)
     - 0 (in 1,300 of 6,498 windows)
     - 4,463
     - top-10.rst
   * - release-1.2
     - epd_slice, epd, epd_slice_b0, epd_b0
     - clean build of both steppings in one session, signoff runs with --release (SIGNOFF PASS at all four), every other step and the hand-off in the same run; the top equals top-10's DEF for DEF
     - +15.7 (top, signoff); +39.0 (slice)
     - 0
     - +15.6 (top, signoff); +12.2 (slice)
     - 0
     - 0 (top, in 1,300 of 6,498 windows); 0 routing markers; LVS clean
     - 4,463 (top), 7,328 (slice)
     - release-1.2.rst
   * - issue-27
     - epd_slice, epd_slice_b0, epd
     - slices signed off again with scan_en timed in shift (epd_slice SIGNOFF PASS, epd_slice_b0 SIGNOFF PASS); top through reroute, balance stopped
     - +39.0 (slice, signoff); +54.1 (top after reroute, extracted)
     - 0
     - +12.2 (slice, signoff); -6.8 (top after reroute, FF, before balance)
     - 0
     - 0 (slice, in 49 of 242 windows); top not run
     - 7,328 (slice)
     - issue-27.rst
   * - issue-32
     - all four
     - issue 27's top with issue 32's mend on a spare AND2 (mend stage); slices signed off again at e1386f8 and 9123a3e, tops at 73a5081 (SIGNOFF PASS at all four, --release)
     - +20.2 (top, signoff); +39.0 (slice)
     - 0
     - +16.5 (top, signoff); +12.2 (slice)
     - 0
     - 0 (top, in 1,300 of 6,498 windows; slice, in 49 of 242); LVS clean
     - 4,451 (top), 7,328 (slice)
     - issue-32.rst
   * - issue-37
     - epd_slice, epd_slice_b0
     - slice rebuilt from synthesis with the respin registers' hold uncertainty (epd_slice SIGNOFF PASS at e515741, --release); B0 ECO stopped in its third attempt at e515741, and with the held nets of markers routed again it was clean in its seventh at 9b328ae (epd_slice_b0 SIGNOFF PASS, --release, 55 nets rerouted); tops not built
     - +38.8 (A0 slice, signoff); +39.0 (B0 slice)
     - 0
     - +12.1 (A0 slice, signoff); +12.1 (B0 slice)
     - 0
     - 0 (both slices, in 49 of 242 windows); LVS clean
     - 7,329 (both slices)
     - issue-37.rst
