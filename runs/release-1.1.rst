release-1.1: both steppings at both levels signed off from one clean build
==========================================================================

This run builds A0 and B0 at both levels in a clean checkout of commit
``f6fba04``, whose ``build/`` began empty, through
``make signoff SIGNOFF_FLAGS=--release`` (``scripts/signoff_all.sh``), so
that each of the four sign-off runs in it is a ``signoff run --release`` of
its configuration (``epd_slice``, ``epd_slice_b0``, ``epd``, ``epd_b0``).
A release run compares the main figures with ``runs/signoff.csv`` and
writes nothing there; the rows it compared are those of release 1.0 for
the slices and of top-08 for the tops. Every slack and power figure rests
on the fakeram Liberty, which has only a typical view, so they are
estimates.

How the run went
----------------

The checkout was cloned and the build begun at ``bfd9088`` in the session
before, and pulled forward with the commits after it. The flow's stages are
stamped by the content of their inputs and commands (``flow/*/stage.sh``),
and at ``f6fba04`` every stage of the A0 slice and of the top up to its
route stage read "up to date": the commits in between changed none of
their inputs. Of the run that session began, the A0 slice's flow and its
sign-off had ended, the B0 slice had been built, and the top's reroute
stage had been stopped with the session. This session's orchestrator ran
everything from the top's reroute stage on, and every sign-off again. A
first orchestrator in this session was started without ``--release`` and
stopped after four minutes, before any stage or sign-off had finished, to
give the sign-off runs the release bars.

The orchestrator's lines (``build/logs/signoff``):

.. code-block:: text

   signoff_all: a0-slice-signoff: SIGNOFF PASS epd_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   signoff_all: b0-slice: SIGNOFF PASS epd_slice_b0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   signoff_all: a0-top-flow ended at 08:03:31
   signoff_all: a0-top-signoff: SIGNOFF PASS epd: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   signoff_all: a0-top-signoff ended at 09:35:56
   signoff_all: b0-top: SIGNOFF PASS epd_b0: 30 passed; not applicable: lock, antenna, rebuilt, faults
   signoff_all: b0-top ended at 09:37:11
   signoff_all: flat-timing started at 09:37:11
   signoff_all: flat-timing ended at 09:41:33
   signoff_all: b0-flat-timing ended at 09:46:23
   (b0-xor, b0-top-xor, b0-checks-bad, checks-slice, checks-top and
   scan-shift each started and ended in turn, without an error)
   signoff_all: reset-x ended at 10:09:32
   signoff_all: every step ended without an error
   make signoff exit 0

The A0 top's release run (``signoff run signoff/epd.toml -j 7 -D
slice_views=... --release``), beside the B0 top's:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 694 s
   PASS  slack        30 of 30 items passed, 695 s
   PASS  clocks       16 of 16 items passed, 907 s
   PASS  lvs          7 of 7 items passed, 1064 s
   PASS  routing      6 of 6 items passed, 1202 s
   PASS  drc          3 of 3 items passed, 5535 s
           note: the deck ran on 1300 of the die's 6498 windows; --seed draws others
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS epd: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The B0 top's (``signoff/epd_b0.toml``) adds ``frozen`` (8 of 8: every A0
top cell and wire kept) and its own goals (7 of 7), and passes the same
checks. The figures of the four runs:

.. list-table::
   :header-rows: 1

   * - figure
     - epd_slice
     - epd_slice_b0
     - epd
     - epd_b0
   * - setup slack, every mode and corner
     - +39.0 ps
     - +39.1 ps
     - +19.6 ps
     - +19.6 ps
   * - hold slack, every mode and corner
     - +12.2 ps
     - +12.2 ps
     - +15.7 ps
     - +15.7 ps
   * - power on the workload at TT
     - 37.59 mW
     - 37.59 mW
     - 318.9 mW
     - 318.9 mW
   * - cell area
     - 7,327.8 um2
     - 7,327.8 um2
     - 4,461.3 um2
     - 4,461.3 um2
   * - wire length
     - 283,640 um
     - 283,720 um
     - 560,490 um
     - 560,490 um
   * - latency, throughput (bench)
     - 192 cycles, 64 x 8
     - 192 cycles, 64 x 8
     - 192 cycles, 64 x 8
     - 192 cycles, 64 x 8

``record`` passed in every run (20 of 20 figures at the slices, 22 of 22 at
the tops, within 2% of ``runs/signoff.csv``, a slack within 2% of the
period). ``lock`` was not
applicable: the clean checkout has no locked limits beside it.

Flat timing and the project's checks
------------------------------------

The orchestrator runs these one after the other once both tops' sign-offs
have ended (its fourth step, 09:37 to 10:09), and every one of them ended
without an error. Ahead of it, so as to have them before the session's
end, the same make targets and the same flat-timing script had also run in
the same checkout on the same build while the tops' DRC ran
(``build/logs/hand``; flat timing into folders of its own), with these
lines:

.. code-block:: text

   b0-xor exit 0          base_xor: 15 base layers compared in 37 s, PASS
   b0-top-xor exit 0      base_xor: 15 base layers compared in 540 s, PASS
   b0-checks-bad exit 0   b0: every bad input failed as it should
   checks-slice exit 0    checks-slice: PASS (check_b0: table address registers +400.9 ps at SS)
   checks-top exit 0      check_vt, check_spares, check_outline, check_rails: PASS; checks-top: PASS
   scan-shift exit 0      5 chains of epd_slice (phase 0); 45 chains of epd at apb_pclk phases 0, 0.25, 0.5, 0.75: PASS
   reset-x exit 0         epd_slice 64 samples, epd 160 samples: PASS
   flat-timing exit 0     func SS setup +20.2 ps (hyper_valid), func FF hold +12.2 ps; PASS
   b0-flat-timing exit 0  func SS setup +19.9 ps (hyper_valid), func FF hold +12.2 ps; PASS

Every slice of the A0 top lies within its skew window (D from -4.1 to
+5.4 ps at SS), the core_clk spread over all register clock pins is
146.4 ps at SS (622.8 to 769.2 ps), and the worst clock-pin slew is
149.8 ps, as in top-08.

The first hand run of the B0 flat timing started its four sessions at once
(the script's default of four jobs, 5.2 GB each) beside the two tops'
sign-offs, which left 3 GB of the machine's 47 free; it was stopped before
the kernel had to kill anything, and run again with one job at a time.
The orchestrator's own run comes after the sign-offs, with nothing beside
it.

The top's flow repeats top-08
-----------------------------

At a fixed thread count the placer and router repeat exactly. The clean
run's reroute, balance and ECO stages printed the same lines as top-06's
reroute and top-07's balance and ECO stages (the ``top:`` lines and every
detailed-routing pass's marker count), and its respace stage the same lines
as top-08's:

.. code-block:: text

   top: respace, 8 nets routed, 0 open, 0 router markers
   top: respace, 0 rule markers on changed nets, 0 between held nets, in (62.0, 128.3) to (185.7, 461.3)
   top: respace, after, extracted, slow corner, setup 18.5 ps (total 0.0 ps), hold 38.5 ps (total 0.0 ps)
   top: respace, after, extracted, fast corner, setup 191.5 ps (total 0.0 ps), hold 15.7 ps (total 0.0 ps)
   top: respace, after, extracted, 0 slew and 0 capacitance violators
   top: respace, after, hops: worst load slew 297.4 ps, 0 over the 320 ps limit

Its ``final.def`` equals top-08's line for line but for one unused
non-default rule, ``hop_space`` (double spacing on M6 and M7), that top-08
carried over from top-06's stages and that the flow no longer defines:
every component, pin, net and wire is the same. The layout picture of
top-08 (doc/pictures/epd_top08.png) is therefore the picture of this
release's A0 top.

Timing of the stages in this session (6 threads, but 12 for the balance
stage's route and 8 for the ECO and respace stages' routes): reroute 04:31
to 05:49 (detailed route 67 minutes), balance to 06:35 (42 minutes), ECO to
07:52 (72 minutes), respace to 08:03 (10 minutes) and the GDS. Detailed
routing peaked at 18.9 GB (balance).

Hand-off
--------

``make handoff HANDOFF_TARGETS= HANDOFF_DIR=build/handoff`` in the clean
checkout, on the release build (4 minutes, each top Liberty corner in a
session of its own): 36 files, listed in its MANIFEST. Its Liberty at SS,
TT and FF, LEFs, netlists and SDCs of both steppings and levels equal the
files handed off from top-08 byte for byte; the SPEFs differ only in their
``*DATE`` line. The GDS files were not compared with top-08's (their
headers carry the time of writing); the DEF comparison above stands for
the A0 top.

What was not done
-----------------

- The run was not begun and ended in one session: its A0 slice and the top
  up to the route stage were built in the session before, in the same
  checkout, and kept because their stamps matched (see above).
- The DRC deck ran, as in every run, on 1,300 of the top's 6,498 windows
  (signoff's draw); the rest of the top was not checked by it.
- ``lock`` was not compared in the clean checkout (no locked limits beside
  it); the project's own checkout compares it in CI.
