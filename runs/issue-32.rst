issue-32: a START accepted as the core reset reaches the APB side
===================================================================

This record covers the mend of issue 32 and the runs made on it in two
sessions, on the 2.0 GHz Intel Xeon host of issue 27. The top of issue 27
had been laid out and routed without this mend, so the change was made on
that routed top by a metal-only ECO on a spare gate, and the top was not
laid out again. Every slack and power figure rests on the typical-only
fakeram Liberty and is an estimate.

Cause and mend
--------------

A START write is decoded with BUSY at 0. When the APB copy of
``core_rst_n`` falls in the next cycle, the START still completes without
PSLVERR, but the same copy clears its request in the stripe handshake, so
the START never reaches the core. The record of a started stripe
(``start_owned``) is cleared by that copy as well, and the START_LOST term,
``start_owned && !core_rst_n``, never fired: STATUS read 0x000. The term is
now ``(start_owned || start) && !core_rst_n`` (``1c10813``), so a START that
completes under the reset copy sets START_LOST at once. Nothing else in the
APB side lets a reset's clear win over an access that it accepts: a WDATA3
write under the core reset ends with PSLVERR and sets WEIGHT_REJECTED, and
an APB reset drops PREADY, so no access completes under it.

The bench's ``reset_core`` run now ends with a sweep (also run alone by
``+test=reset_start``): the fall of ``core_rst_n`` walks in 1.1 ns steps
over three ``apb_pclk`` cycles around a START write, from 26.05 ns before
the edge that samples the setup phase to 3.65 ns after it. Every START that
ends without PSLVERR must set START_LOST, every refused one must leave it
clear, and the sweep fails unless both outcomes occur. With Verilator on
the RTL:

======================  ==========================================================================
RTL                     ``+test=reset_core``
======================  ==========================================================================
before (``f39aad2``)    ``BENCH FAIL at 40179.700 ns: START_LOST stayed 0 after 9 accepted START
                        writes, core reset at -19.45 -18.35 -17.25 -16.15 -15.05 -13.95 -12.85
                        -11.75 -10.65 ns``
after (``1c10813``)     ``BENCH PASS``, 22 STARTs accepted, all with START_LOST, 6 refused, none
                        with it; the other eleven runs pass as well
======================  ==========================================================================

The run takes 44.1 us of simulated time against 38.7 us before, under a
second and a half of wall-clock either way. The offsets that failed are the
ones at which the reset copy falls between the setup phase's edge and the
access phase's; the issue's case, 7.6 ns before E1, lies among them. In this
sweep no START reaches a running stripe before the reset: the accepted ones
after the window are recorded through ``start_owned``.

Layout: the mend stage
----------------------

The layout keeps issue 27's routed top. Its netlist is the synthesis of the
base RTL, ``apb_regs.sv`` before the mend, which the new ``base`` stage makes
from ``rtl/apb_regs.sv`` and ``flow/epd/mend_base.patch`` with ``patch
--reverse``. Synthesized again from the base copy, the top gave the layout's
``synth.v`` again, equal line for line but for 191 source-path attributes,
so the stages from synthesis to respace were marked current
(``STAGE_RESTAMP=1 make epd-respace``) and not run again.

The new ``mend`` stage (``flow/epd/mend.sh``) works on the respace stage's
database. In gates, START_LOST's set term is an OA21 whose A1 input is
``start_owned``'s QN, and the decoded START's inverse is already a net that
feeds ``start_req`` and ``start_owned``. The stage finds both by structure,
takes the nearest free AND2 spare and drives the OA21's A1 with
AND2(``start_owned`` QN, START inverse), which is ``!(start_owned |
start)``. No cell moves. The four changed nets are routed among the others
held as special wiring, spliced into the DEF, and checked:

.. code-block:: text

   top: mend, START_LOST term _21146_ (OA21x2_ASAP7_75t_R), START inverse _11489_, start_owned QN _01031_
   top: mend, spare spare_29_and2x2_4 (AND2x2_ASAP7_75t_L), 13.5 um from the term
   top: mend, 4 nets to route: _01031_, _11489_, spare_29_low, u_apb_regs_no_owned_start
   top: mend, 4 nets routed, 0 open, 0 router markers
   top: COMPONENTS equal to the base, 1121510 entries
   top: 27027 nets held equal to the base, 4 changed nets spliced
   top: mend, placement legal, every net routed, antennas checked
   top: mend, 0 rule markers on changed nets, 0 between held nets, in (45.8, 113.6) to (78.8, 132.5)
   top: mend, extracted, slow corner, setup 22.7 ps (total 0.0 ps), hold 39.5 ps (total 0.0 ps)
   top: mend, extracted, fast corner, setup 193.1 ps (total 0.0 ps), hold 16.5 ps (total 0.0 ps)
   top: mend, extracted, 0 slew and 0 capacitance violators
   stage mend: done in 306 s

The first attempt of the stage stopped in its splice, since the respace
stage's DEF lists the blockages in another order than a DEF written from
its database; the splice now compares against the stage's own first DEF,
which holds every unchanged net as the database does. The new path
through the spare, from the APB inputs to ``start_lost``, has 5.03 ns of
setup slack at SS (``reports/mend_path.txt``).

.. image:: ../doc/pictures/epd_issue32.png
   :width: 400

The picture shows the mend's region, (44, 111) to (81, 135) um, drawn from
the mended database with ``flow/epd/picture.tcl`` and ``picture.py``
(``PICTURE_STAGE=final PICTURE_NETS=build/epd/mend_nets.txt
PICTURE_BOX="44 111 81 135" PICTURE_SCALE=24``): cells in grey, two spare
clusters in white, and the four changed nets in yellow. The AND2 is in the
left cluster, ``spare_29``.

The GDS stages then ran: ``make b0-top-gds`` streamed the mended A0 top and
the B0 top from its DEF (77 s).

Sign-off's netlist
------------------

``equiv`` proves the final netlist equal to the synthesized one, and
``rtl`` matches it to the RTL. The sign-off configurations of both tops
now name ``build/epd/rtl_synth/synth.v``, the synthesis of the RTL as it
stands (``make epd-rtl-synth``, 16,276 cells against the base's 16,239),
and CI's early check of the top synthesizes the same.

Sign-off
--------

Each level's run was made again at ``e1386f8`` (the tree of ``51dd999``
with the pictures' scripts and this record), on the RTL with both mends.
The slices' whole runs, with ``--release`` and ``lock``, beside the tops':

.. code-block:: text

   make signoff-slice SIGNOFF_FLAGS=--release SIGNOFF_JOBS=3
   PASS  bench        15 of 15 items passed, 2041 s
   PASS  slack        36 of 36 items passed, 4160 s
   PASS  drc          3 of 3 items passed, 6369 s
   SIGNOFF PASS epd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   make b0-signoff-slice SIGNOFF_FLAGS=--release SIGNOFF_JOBS=3
   PASS  bench        15 of 15 items passed, 3150 s
   PASS  drc          3 of 3 items passed, 6349 s
   SIGNOFF PASS epd_slice_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both tops ran every check but ``drc`` (``--only`` with the other 32, at 4
jobs). The bench, now with the sweep, passed on the RTL, and ``gatesim``
ran it on the synthesized and the final netlists; ``rtl`` and ``equiv``
proved the mended final netlist equal to the RTL and to its synthesis:

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 658 s
   PASS  bench        16 of 16 items passed, 842 s
   PASS  equiv        6 of 6 items passed, 1770 s
   PASS  slack        30 of 30 items passed, 2278 s
   PASS  gatesim      24 of 24 items passed, 2354 s
   SIGNOFF FAIL epd (not signed off): 27 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt, faults; not run: drc

``levels`` and ``record`` failed because the slices' runs, which they read,
were still going: ``power`` then counted the top's cells alone (18.3 mW
against 319.0 mW recorded). The first B0 top run was stopped by the kernel
for memory while four flat-timing sessions ran beside it, and was made
again at 6 jobs:

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 508 s
   PASS  equiv        6 of 6 items passed, 1144 s
   PASS  slack        30 of 30 items passed, 1280 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL epd_b0 (not signed off): 27 passed; failed: power, ir, levels; not applicable: antenna, rebuilt, faults; not run: drc

with ``power``, ``ir`` and ``levels`` in error, since the B0 slice's run had
not yet written its report. Once both slices' runs had ended, ``--only
power,ir,levels,record`` with an ``--out`` of its own passed at both tops:
319.0 mW (A0) and 319.0 mW (B0), 0.82% drop on each rail. So every check
but ``drc`` has passed at both tops on this layout: 29 at ``epd`` and 30 at
``epd_b0``. Setup and hold are as in issue 27's runs (+20.2 ps at SS, +16.5
ps at FF).

``drc`` was not run in that session, so neither top was signed off at
``e1386f8``.

Whole runs of the tops
----------------------

In the next session both tops' whole runs were made at ``73a5081``, whose
tree differs from ``e1386f8`` only in the README, the specification's text,
this record, the runs table and ``scripts/check_bad_inputs.sh``; no stage
input and no sign-off input changed. Every stage reported itself up to date,
so the layout is the one above. The two runs went side by side at 7 jobs
each, after the slices' reports of ``e1386f8`` that they read:

.. code-block:: text

   make signoff-top SIGNOFF_FLAGS=--release
   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 496 s
   PASS  gatesim      24 of 24 items passed, 715 s
   PASS  slack        30 of 30 items passed, 1038 s
   PASS  power        4 of 4 items passed, 1207 s
   PASS  mutants      2 of 2 items passed, 1508 s
   PASS  lvs          7 of 7 items passed, 1776 s
   PASS  ir           2 of 2 items passed, 1808 s
   PASS  routing      6 of 6 items passed, 1820 s
   PASS  drc          3 of 3 items passed, 9782 s
           note: the deck ran on 1300 of the die's 6498 windows; --seed draws others
           note: 151574 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS epd: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   make b0-signoff-top SIGNOFF_FLAGS=--release
   PASS  frozen       8 of 8 items passed, 397 s
   PASS  equiv        6 of 6 items passed, 1081 s
   PASS  lvs          7 of 7 items passed, 1979 s
   PASS  drc          3 of 3 items passed, 9888 s
           note: 151573 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS epd_b0: 31 passed; not applicable: antenna, rebuilt, faults

Both tops are signed off: ``epd`` with 30 checks passed and ``epd_b0`` with
31, as in release 1.2. The deck found no judged marker in its 1,300 of 6,498
windows at either top, and both GDS files hold every wire, via, pin and cell
of their databases. The figures are those of the runs at ``e1386f8``: setup
+20.2 ps (func SS), hold +16.5 ps (FF), 318.99 mW (A0) and 319.03 mW (B0) on
the workload at TT, 0.82% drop on each rail, mutants 90% of 30 and 95% of
20. Each run took about 2 hours 45 minutes, most of it in ``drc``, which
judged about seven windows a minute at each top with the two side by side;
issue 27's estimate of four a minute came from a run made beside other work.

The slices' whole runs were then made once more, at ``9123a3e`` (this
record's first account of the runs above, and no other change), each with
an ``--out`` of its own so that the reports that the tops' runs had read
stayed in place, side by side at 7 jobs:

.. code-block:: text

   signoff run signoff/epd_slice.toml -j 7 --release --out build/signoff/epd_slice_s16
   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 706 s
   PASS  drc          3 of 3 items passed, 2020 s
   PASS  mutants      2 of 2 items passed, 2058 s
   SIGNOFF PASS epd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/epd_slice_b0.toml -j 7 --release (-D as make b0-signoff-slice) --out build/signoff/epd_slice_b0_s16
   PASS  frozen       7 of 7 items passed, 385 s
   PASS  drc          3 of 3 items passed, 2011 s
   SIGNOFF PASS epd_slice_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

Their figures equal those at ``e1386f8``: setup +39.0 ps (A0) and +39.1 ps
(B0), hold +12.2 ps, 37.59 mW, 0 judged markers in 49 of 242 windows. Each
run took about 34 minutes, against an hour and three quarters at 3 jobs
beside the tops' runs in the session before.

Flat timing and checks
----------------------

=============================  ===================================================================
target                         result
=============================  ===================================================================
``make flat-timing``           PASS in func and shift: setup +17.6 ps (func SS), hold +12.2 ps (func
                               FF); ``scan_en`` insertion 0.95 to 3.66 ns at SS, as in issue 27
``make b0-flat-timing``        PASS: setup +17.1 ps (func SS), hold +12.2 ps (func FF); 54,224 of 54,224
                               SE pins timed from ``scan_en``, worst +1,622 ps (SS)
``make b0-top-xor``            PASS, the B0 top's layers below M1 equal the A0 top's
``make checks-top``            PASS; one spare in use (``spare_29_and2x2_4``), spares 2.59%, every
                               point within 28.8 um of a cluster; SLVT 6.0% by count
``make scan-shift``            PASS at both levels; at the top 45 chains at four ``apb_pclk`` phases
``make reset-x``               PASS at both levels
``make checks-bad``            PASS, each of the 8 bad inputs failed its check, after two of them
                               were mended (below)
``make handoff``               36 files (``HANDOFF_TARGETS=``, from this build); SS ``core_clk`` mean
                               register arrival 685.8 ps, as in issue 27
=============================  ===================================================================

``make checks-bad`` first stopped on two bad inputs that no longer fit the
slice of issue 27: ``spares_unstitched`` named spare flops
(``spare_0_sdfhx1_70``) that this slice numbers differently, so it is now
built from the first SDFHx1 of clusters 0 and 1; and ``b0_detour``, ten
buffers in front of each exponent register, took the slack into them from
400.9 to 149.8 ps, which ``check_b0`` rightly passed against its 120 ps bar.
With twenty buffers the check fails as it should (-128.5 ps).

Flat timing on bad inputs
-------------------------

After the whole runs, ``scripts/flat_timing_bad.sh`` ran with
``FLAT_SLICE_OUT=build/signoff/epd_slice FLAT_TOP_OUT=build/signoff/epd
FLAT_LIBS=build/epd_slice/synth.libs FLAT_ALLOW_NO_TOP_SPEF=0``, so that its
development cases, whose usual inputs are not in this build, read the
sign-off inputs as its other cases do. Each of the ten bad inputs failed
with its own message:

.. code-block:: text

   flat_timing_bad: missing_spef failed as expected: flat_timing: FAIL missing build/flat/bad/slice_no_ff/parasitics/FF.spef
   flat_timing_bad: no_top_spef failed as expected: flat_timing: FAIL missing build/flat/bad/top_no_spef/parasitics/SS.spef
   flat_timing_bad: tight_constraints failed as expected: flat_timing: func SS FAIL setup slack -471.2 ps at 44046 endpoints
   flat_timing_bad: tight_constraints failed as expected: flat_timing: func SS FAIL clock_slew core_clk over 20 ps at 60625 pins, see clock_slew.rpt
   flat_timing_bad: lost_parasitics failed as expected: flat_timing: func SS FAIL 800 loaded drivers lack parasitics, see parasitics_missing.rpt
   flat_timing_bad: garbled_reports failed as expected: flat_timing: func SS FAIL clock latency report for core_clk not parsed, see clock.rpt
   flat_timing_bad: garbled_reports failed as expected: flat_timing: func SS FAIL parasitic annotation line not parsed: Parasitics: most nets annotated
   flat_timing_bad: crash failed as expected: flat_timing: func SS FAIL sta crashed (segmentation fault)
   flat_timing_bad: late_slice failed as expected: flat_timing: func FF FAIL skew_budget u_slice_3 D +151.3 ps outside -28 to +82 ps
   flat_timing_bad: enable_held failed as expected: flat_timing: shift SS FAIL scan_enable no timed path from scan_en
   flat_timing_bad: enable_late failed as expected: flat_timing: shift SS FAIL scan_enable slack -2439.05 ps at u_slice_6/u_control.weight_high[59]$_DFFE_PP_/SE
   flat_timing_bad: failed as expected

A CI dry run (a clean clone of ``73a5081``, an empty HOME, ``bash .ci/run``)
passed in the same session.

Not run
-------

- A build of the top from an empty ``build/`` through the base and mend
  stages. The stages from synthesis to respace were marked current, not run,
  after the base synthesis gave the layout's netlist again.
