release-1.2: both steppings at both levels from one clean build in one session
==============================================================================

This run builds A0 and B0 at both levels in a clean clone of commit
``1584e2e``, with the locked limits beside it and no ``build/`` folder,
through ``make signoff SIGNOFF_FLAGS=--release`` (``scripts/signoff_all.sh``),
so that each of the four sign-off runs in it is a ``signoff run --release``
of its configuration. It began and ended in one session, and nothing else
ran on the machine while it ran. It answers issue 19, whose clean build of
release 1.1 stopped in the top's respace stage. Every slack and power figure
rests on the fakeram Liberty, which has only a typical view, so they are
estimates.

Host
----

``build/logs/signoff/host.txt``, which the orchestrator now writes at its
start:

.. code-block:: text

   date: 2026-12-28T01:54:21Z
   commit: 1584e2e7516d5dd0bea7c51f7cc21b310b46a99c
   host: Linux 7.3.0-fc-v793 x86_64
   cores: 15, memory: 47 GB
   Model name:  AMD EPYC
   CPU family:  25
   Model:       1
   Stepping:    1
   Flags:       (among them) avx avx2 fma bmi2 adx sha_ni vaes; no avx512
   openroad: 26Q2
   yosys: Yosys 0.69+post (git sha1 v0.69)
   signoff: signoff 1.6d

top-10 (runs/top-10.rst) was built on the same host in the session before.

How the run went
----------------

The orchestrator's lines (``build/logs/signoff``), with the run's own time:

.. code-block:: text

   signoff_all: a0-slice-flow ended at 02:28:18
   signoff_all: a0-slice-signoff: SIGNOFF PASS epd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff_all: a0-slice-signoff ended at 02:54:12
   signoff_all: b0-slice: SIGNOFF PASS epd_slice_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff_all: b0-slice ended at 03:15:43
   signoff_all: a0-top-flow ended at 05:00:13
   signoff_all: a0-top-signoff: SIGNOFF PASS epd: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff_all: a0-top-signoff ended at 05:59:53
   signoff_all: b0-top: SIGNOFF PASS epd_b0: 31 passed; not applicable: antenna, rebuilt, faults
   signoff_all: b0-top ended at 06:00:11
   (flat timing of both steppings, the XORs, the B0 checks' bad inputs,
   checks-slice, checks-top and the hand-off views in two groups, and the
   scan shift and reset simulations in a third, beside each other)
   signoff_all: handoff ended at 06:11:00
   signoff_all: every step ended without an error
   real    256m38.973s

``lock`` passed in all four runs: the clone had the locked limits beside
it, and none of them was missing or changed. In the top's runs, ``drc``
took 3,573 s (A0) and 3,555 s (B0), the longest of their checks.

Stage times of the top (``build/epd/logs``; the slice's flow took 34
minutes before it, and the A0 slice's sign-off and the B0 slice ran beside
the top's flow):

==========  ========  ==========================================================
stage       seconds   threads
==========  ========  ==========================================================
views       62        6, one corner a session
synth       25
floorplan   5         6
scan        10        6
pdn         68        6
place       181       6
repair      92        6
cts         71        6
route       423       6
reroute     1,922     12
balance     1,678     12
eco         2,447     12
respace     2,109     6, and 8 for its route; clean in its second attempt
gds         21
==========  ========  ==========================================================

The top's flow took 2 h 32 min (02:28 to 05:00). In release 1.1's run the
reroute, balance and ECO stages, at 6 to 12 threads, took 78, 42 and 72
minutes; at 12 threads they took 32, 28 and 41 here.

The top repeats top-10
----------------------

Each stage's output of this build was compared with top-10's, which was
built from an empty ``build/epd`` on the same host in the session before,
at ``a73fd9b``. The commits between ``a73fd9b`` and ``1584e2e`` change no
input of any stage.

==================================  ==============================================
output                              compared with top-10's
==================================  ==============================================
A0 slice, every stage's .odb and    equal byte for byte (built in session 10 for
``final.def``                       release 1.1; only the SPEF's ``*DATE`` line
                                    differs)
top synth to route .odb             equal byte for byte
top reroute.odb                     2,672 bytes differ, same size; the stage's log
                                    is the same but for times and memory
top balance.odb                     10,158 bytes differ, same size; log as above
top eco log, ``filled.def``         equal; ``filled.def`` byte for byte
top respace log, ``respace.def``,   equal; the same seven hops spaced, the same
``final.def``                       strip net buffered, the same four M4 markers
                                    in the first attempt and a clean second one
==================================  ==============================================

So the top's layout repeats across sessions on this host, down to the
final DEF. The reroute and balance stages' databases differ in a few
thousand bytes that no later stage's DEF shows; their DEFs, written from each database by ``write_def`` after the run,
are equal byte for byte to top-10's. What those bytes hold was not read.
The host is the same for both builds, so nothing here shows what another
CPU would give.

The respace stage's first route left four M4 rule markers between the
spaced hop net3403 and the held net3791, although its router reported
none. The router holds every other net as special wiring and keeps only
the plain spacing to it, not the corner and line-end rules of M2 and up
(``flow/scripts/held_route.tcl``), so it cannot see these markers. The
stage keeps them as spots, and its second attempt routes net3791 again
with the picked nets, which clears them:

.. code-block:: text

   top: respace, 4 rule markers on changed nets, 0 between held nets, in (14.3, 215.3) to (191.7, 686.0)
   Error: respace_finish.tcl, 83 the rerouted nets break the rules, spots kept for the next attempt
   top: respace, route attempt 2 of 4
   top: respace, attempt 2, 1 held nets of earlier markers routed again with the picked nets
   top: respace, 14 nets routed, 0 open, 0 router markers
   top: respace, 0 rule markers on changed nets, 0 between held nets, in (14.3, 215.3) to (191.7, 686.0)
   top: respace, after, extracted, slow corner, setup 15.4 ps (total 0.0 ps), hold 28.5 ps (total 0.0 ps)
   top: respace, after, extracted, fast corner, setup 177.7 ps (total 0.0 ps), hold 15.7 ps (total 0.0 ps)
   top: respace, after, extracted, 0 slew and 0 capacitance violators
   top: respace, after, hops: worst load slew 298.9 ps, 0 over the 320 ps limit

Sign-off figures
----------------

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
     - +15.7 ps
     - +15.7 ps
   * - hold slack, every mode and corner
     - +12.2 ps
     - +12.2 ps
     - +15.6 ps
     - +15.6 ps
   * - power on the workload at TT
     - 37.59 mW
     - 37.59 mW
     - 318.88 mW
     - 318.92 mW
   * - cell area
     - 7,327.8 um2
     - 7,327.8 um2
     - 4,462.8 um2
     - 4,462.8 um2
   * - wire length
     - 283,639 um
     - 283,724 um
     - 560,028 um
     - 560,028 um
   * - IR drop, VDD and VSS
     - 0.42%, 0.49%
     - 0.42%, 0.49%
     - 0.82%, 0.82%
     - 0.82%, 0.82%
   * - mutants, all and control
     - 96.7%, 95.0%
     - 96.7%, 95.0%
     - 90.0%, 95.0%
     - 90.0%, 95.0%
   * - DRC windows run, judged markers
     - 49 of 242, 0
     - 49 of 242, 0
     - 1,300 of 6,498, 0
     - 1,300 of 6,498, 0

``record`` passed in all four runs against ``runs/signoff.csv``, which still
holds release 1.1's rows. The top's setup slack moved from +19.6 ps to
+15.7 ps and its hold slack from +15.7 ps to +15.6 ps, both within the 2%
of the period that ``record`` allows, so ``--record`` was not used. The
slice's figures equal release 1.1's.

The IR drops of the two levels add, because the top's analysis ends at the
slices' supply pins and the slice's begins there. Per rail the sum is
0.42% + 0.82% = 1.24% on VDD and 0.49% + 0.82% = 1.31% on VSS, against the
3% of the requirements.

The mutant figures differ between the levels because each run draws its
own 30 and 20 mutants: the slice's from the slice's RTL, the top's from
the whole design. The top's three survivors in all logic (a sum bit in the
reciprocal, a scan retiming output and a projection tile bit) and its one in
control logic are read in doc/verification.rst. CI's ``make mutants`` runs
the top's configuration.

Flat timing and the project's checks
------------------------------------

.. code-block:: text

   flat-timing      func SS setup +19.2 ps (hyper_valid), func FF hold +9.9 ps, shift SS +322.2 ps, shift FF +9.9 ps; PASS
   b0-flat-timing   func SS setup +20.7 ps, func FF hold +9.9 ps; PASS
   b0-xor           base_xor: PASS (slice)
   b0-top-xor       base_xor: PASS (top)
   b0-checks-bad    every bad input failed as it should
   checks-slice     check_vt, check_spares, check_outline, check_rails, check_b0: PASS
   checks-top       check_vt, check_spares, check_outline, check_rails: PASS
   scan-shift       5 chains of epd_slice; 45 chains of epd at apb_pclk phases 0, 0.25, 0.5, 0.75: PASS
   reset-x          epd_slice 64 samples, epd 160 samples: PASS

Each slice lies within its skew window (D from -21.3 to +4.6 ps at SS and
from -9.1 to +10.6 ps at FF, against -249 to +626 ps and -28 to +82 ps).
The core_clk spread over all register clock pins is 150.4 ps at SS (609.0
to 759.4 ps).

Hand-off
--------

The orchestrator now ends with ``make handoff HANDOFF_TARGETS=``, which
writes the hand-off views from the build that it has just signed off: 36
files in ``build/handoff``, listed in its MANIFEST, each top Liberty corner
in a session of its own. The mean register arrivals that the top's view
sessions print (without a driver at the clock pin):

======  ========  ========
corner  core_clk  apb_pclk
======  ========  ========
SS      680.8 ps  125.5 ps
TT      517.9 ps  98.5 ps
FF      422.4 ps  82.4 ps
======  ========  ========

B0 gives the same figures.

After the release: one copy of the top's shared procedures
------------------------------------------------------------

Issue 19 asked for the duplicated procedures of the balance and reroute
stages, and of the respace stage and ``closure.tcl``, to be merged. Commit
``3c0026e``, after the release, moves the clock balance procedures
(``balance_points``, ``point_arrival``, ``point_chain``,
``chain_stage_delay``) into ``closure.tcl``, the slice insertion reader and
``tree_sinks`` of the tree, reroute and balance stages into ``load.tcl``,
and the balance, ECO and respace stages' filler placement into
``fill_rows`` in ``closure.tcl``. Every command runs as before, in the same
order. Since ``load.tcl`` is an input of every top stage, the next build
runs the whole top again.

Each changed stage was run on this build's own input database, outside
make, at its pinned thread count, and compared with this build:

=========  ===================================================  ===========================================
stage      how far it ran                                       compared with release 1.2's build
=========  ===================================================  ===========================================
cts        whole                                                ``cts.odb`` equal byte for byte
reroute    stopped after its chains were set again on the       its first 65 ``top:`` lines equal
           global routes
balance    whole, with its fill and its final extraction        all 91 ``top:`` lines equal, ``balance.odb``
                                                                equal byte for byte
respace    its first session (``respace.tcl``), which picks     its 20 ``top:`` lines equal, ``respace.def``
           the nets and fills the rows again                    equal byte for byte
=========  ===================================================  ===========================================

No whole clean build has run at ``3c0026e`` yet.

What was not done
-----------------

- The top was not built on another host, so this run and top-10 show that
  the flow repeats across sessions on one machine, not across machines.
- The respace stage needed its second attempt, as in top-10. Its repair
  has not been tried on layouts other than top-09's and this one.
- The DRC deck ran, as in every run, on 49 of the slice's 242 windows and
  1,300 of the top's 6,498 (signoff's draw); the rest was not checked by it.
- What the few thousand bytes that differ in the reroute and balance
  stages' .odb files hold was not read; their DEFs are equal.

