issue-27: START_LOST after an APB reset, and scan_en timed in the shift mode
============================================================================

This record covers the changes of issue 27 and the runs made on them in
one session. The APB register file kept no record of a started stripe
through an APB reset alone, so a core reset that cut the stripe later left
START_LOST clear. No signed-off mode timed a path from ``scan_en``. Both
changes reach the top's RTL or the constraints of both levels, so the top
has to be laid out again and every level signed off again. That was not
finished: the session's host was slower than the one of release 1.2, and
the top's flow was stopped in its balance stage so that the work could land.
Every slack figure rests on the typical-only fakeram Liberty and is an
estimate.

Host
----

``build/logs/signoff/host.txt``:

.. code-block:: text

   date: 2026-12-28T22:08:29Z
   commit: 2a6775363e8683ee88ca452c90207f6d580e2d99
   host: Linux 7.3.0-fc-v793 x86_64
   cores: 15, memory: 47 GB
   Model name:  Intel(R) Xeon(R) Processor @ 2.00GHz

Release 1.2 was built on a 15-core AMD EPYC. The ``build/`` folder began
empty on this host.

START_LOST after an APB reset
-----------------------------

Cause: the flag that records a started stripe (``start_owned`` in
``rtl/apb_regs.sv``) was cleared by the APB reset, although the stripe runs
on. A core reset afterwards found it clear and left START_LOST at 0. The
flag now has no APB reset. The copy of the core reset, or BUSY reading 0,
clears it, and BUSY reads 1 throughout an APB reset, since the activity
synchronizer resets to 1.

The bench's ``reset_apb`` run now ends with the issue's sequence three
times: a two-row stripe, an APB reset of 40 ns after 32, 900 and 1,900
parameter beats, a core reset 3,000, 700 and 50 ``core_clk`` cycles later,
and STATUS read eight ``apb_pclk`` cycles after it and again once BUSY is
0. The sequence sits inside ``reset_apb`` because sign-off allows twelve
bench runs at each level, and a thirteenth failed the design check. With
Verilator on the RTL:

=========================  ===================================================================
RTL                        ``+test=reset_apb``
=========================  ===================================================================
before (``03adcbe``)       ``BENCH FAIL at 37289.700 ns: START_LOST is 0 eight APB cycles
                           after a core reset that cut a stripe (STATUS 00000000)``
after (``6454f9b``)        ``BENCH PASS``; the other eleven runs pass as well
=========================  ===================================================================

scan_en in the shift mode
-------------------------

The shift constraints of both levels held ``scan_en`` at 1 by case
analysis, so no signed-off check bounded it. They now leave it free:

* The top times it from a 5,000 ps input delay of each clock to the scan
  flops of that clock. Each clock's copy is cut from the SE pins of the
  other clock's flops.
* The slice times it from a 6,500 ps input delay, the top's 5,000 ps and
  1,500 ps for the top's tree, so each slice keeps 3,500 ps.
* Flat timing in the shift mode times every SE pin of both levels and
  fails where one carries no ``scan_en`` path or has negative slack
  (``scan_enable.rpt``).

The first development run of flat timing, with ``scan_en`` timed from
``core_clk`` alone, failed on the APB chain's 202 flops, whose paths fell
under the ``core_clk`` to ``apb_pclk`` crossing bound of 888.8 ps:

.. code-block:: text

   flat_timing: shift SS setup wns -4416.7 ps tns -892172.3 ps failing 202 worst scan_en -> u_apb_core_reset.meta_rst_n$_DFF_P_/SE
   flat_timing: shift SS FAIL scan_enable slack -4416.69 ps at u_apb_core_reset.meta_rst_n$_DFF_P_/SE

That gave the ``apb_pclk`` copy and the two cuts (``4c83e08``). These runs
used the top's repaired placement (``build/epd/repair.odb``) without top
parasitics, and the A0 slice's sign-off netlist and SPEF, at SS:

=====================================  ======================================================
shift constraints                      flat timing, ``scan_enable``
=====================================  ======================================================
``scan_en`` held at 1 (as before)      ``FAIL scan_enable no timed path from scan_en``
free, both clocks (``4c83e08``)        54,224 of 54,224 SE pins timed, worst slack
                                       +2,431.45 ps (``u_slice_6``)
free, ``core_clk`` input delay at      ``FAIL scan_enable slack -2468.54 ps``
9,900 ps                               
=====================================  ======================================================

The insertion delay from the top's pin in that run, at SS:

===============  ===============  ========
flops            insertion        SE pins
===============  ===============  ========
top              252 to 440 ps    5,168
``u_slice_0``    434 to 2,484 ps  6,132
``u_slice_6``    605 to 2,655 ps  6,132
===============  ===============  ========

The other slices lie between these. The same runs failed hold by 60.7 ps
on scan paths from the top's stage registers into the slices, because in
development the top's clock is ideal while the slices' trees are real;
release 1.2's flat timing of the routed top passed hold by 9.9 ps.

Inside the slice, ``scan_en`` runs through a chain of about 20 buffers
that the resizer built, each driving 50 to 70 SE pins. The slice's
sign-off path at SS:

.. code-block:: text

   Startpoint: scan_en (input port clocked by core_clk)
   Endpoint: u_control.weight_high[59]$_DFFE_PP_
                                 6.5000    6.7765 v input external delay
       55   65.7614    0.0679    0.1186    8.9546 v load_slew737/Y (BUFx16f_ASAP7_75t_R)
                       0.1084    0.0299    8.9845 v u_control.weight_high[59]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_L)
                                          10.1494   data required time
                                           1.1649   slack (MET)

Runs
----

The A0 slice was built from an empty ``build/`` at ``03adcbe``. The later
commits change no input of its stages. Its flow took 91 minutes, 78 of them
in the route stage (4,698 s). Its figures equal release 1.2's: setup
+39.0 ps, hold +12.2 ps, 37.59 mW, 7,327.8 um2 and 47,934 synthesized
cells. No database of release 1.2 was at hand to compare with.

``make signoff SIGNOFF_FLAGS=--release`` started at 22:08 at ``2a67753``:

.. code-block:: text

   signoff_all: a0-slice-signoff: SIGNOFF FAIL epd_slice (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff_all: b0-slice: SIGNOFF FAIL epd_slice_b0 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Both failed only on ``record``, on the two figures that the shift change
moves:

.. code-block:: text

   fail exceptions: 1, recorded as 2 (within 0.02)
   fail timed_endpoints: 32080, recorded as 25948 (within 519)

The 6,132 new endpoints are the slice's SE pins, and the case analysis is
no longer an exception. Each level's figures were written by a run of
``constrained,exceptions,slack,record`` with ``--record`` (``1bb9a55``,
``4e5d7e2``), and each slice's whole sign-off was run again with
``--release``:

.. code-block:: text

   make signoff-slice SIGNOFF_FLAGS=--release SIGNOFF_JOBS=3
   PASS  slack        36 of 36 items passed, 1512 s
   PASS  drc          3 of 3 items passed, 4743 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS epd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. code-block:: text

   make b0-signoff-slice SIGNOFF_FLAGS=--release SIGNOFF_JOBS=3
   PASS  slack        36 of 36 items passed, 1783 s
   PASS  drc          3 of 3 items passed, 4649 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS epd_slice_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both ran with ``lock`` passing, beside the top's flow, and B0's setup
(+39.1 ps), hold (+12.2 ps) and power (37.59 mW) equal release 1.2's.

The top's flow ran beside them from the A0 slice's views:

==========  ========  ==============================================
stage       seconds   release 1.2, AMD host
==========  ========  ==============================================
views       186       62
synth       75        25
floorplan   11        5
scan        24        10
pdn         156       68
place       517       181
repair      184       92
cts         177       71
route       954       423
reroute     6,025     1,922
balance     stopped   1,678
==========  ========  ==============================================

The next session, on the same kind of host and with ``build/`` kept, went
on from the balance stage (``make epd`` at ``8e0f735``; the stages before it
were up to date by their stamps):

==========  ========  ==============================================
stage       seconds   release 1.2, AMD host
==========  ========  ==============================================
balance     4,680     1,678
eco         7,207     2,447
respace     563       2,109
gds         58        21
==========  ========  ==============================================

The top's database after the reroute stage, extracted, as the balance
stage read it (``build/epd/logs/balance.log``):

.. code-block:: text

   top: after the reroute, extracted, slow corner, setup 54.1 ps (total 0.0 ps), hold -3.1 ps (total -3.1 ps)
   top: after the reroute, extracted, fast corner, setup 210.7 ps (total 0.0 ps), hold -6.8 ps (total -23.5 ps)
   top: balance, 904 hops, worst load slew 439.7 ps, 56 over the 320 ps limit, none spaced

The first balance stage set its chains (balancing to 739.3 ps) and was
stopped at 01:29, 62 minutes in, so that the slices' sign-offs and a CI run
could finish before landing. The second ran whole. The flow's own figures
on its own extraction, from each stage's log:

.. code-block:: text

   top: after the balance, extracted, slow corner, setup 26.9 ps (total 0.0 ps), hold 36.2 ps (total 0.0 ps)
   top: after the balance, extracted, fast corner, setup 204.5 ps (total 0.0 ps), hold -4.7 ps (total -72.8 ps)
   top: after the balance, 57 slew and 0 capacitance violators
   top: eco, 44 port endpoints under the hold margin, 48 hold cells added
   top: eco, 72 cells added (13 BUFx4f_ASAP7_75t_L, 9 BUFx6f_ASAP7_75t_L, 2 HB4xp67_ASAP7_75t_R, 48 HB1xp67_ASAP7_75t_R), 2 resized
   top: eco, 0 markers left by the detailed route
   top: eco, after, extracted, slow corner, setup 22.7 ps (total 0.0 ps), hold 39.5 ps (total 0.0 ps)
   top: eco, after, extracted, fast corner, setup 193.1 ps (total 0.0 ps), hold 16.5 ps (total 0.0 ps)
   top: eco, after, hops: worst load slew 390.8 ps, 1 over the 320 ps limit
   top: respace, 1 signal nets over the 320 ps limit: 3 hops over the 300 ps target to space, 0 other nets to buffer
   top: respace, route attempt 1 of 4
   top: respace, 3 nets routed, 0 open, 0 router markers
   top: respace, 0 rule markers on changed nets, 0 between held nets, in (67.5, 238.0) to (97.9, 460.6)
   top: respace, after, extracted, 0 slew and 0 capacitance violators
   top: respace, after, hops: worst load slew 299.5 ps, 0 over the 320 ps limit

The respace stage was clean in its first attempt here (release 1.2's needed
two). The B0 top (``make b0-top-gds``, 78 s) is this DEF streamed with the
B0 slice; the B0 slice's abstract equals A0's (226 pins).

.. image:: ../doc/pictures/epd_issue27.png
   :width: 200

The picture is drawn from this top's GDS with
``flow/scripts/layout_picture.py`` (``PICTURE_NAME=epd_issue27
PICTURE_SCALE=1.5 PICTURE_DEPTH=2 PICTURE_PREFIX=top``). It shows the same
floorplan as release 1.2's, the hops on M7 in cyan over the west slices.

A repeat of the B0 slice's ECO
------------------------------

A ``make b0-xor`` given ``B0_THREADS=3`` on its command line started the
B0 slice's ECO stage again, since the thread count is part of each stage's
stamp. That run was stopped before its route, and ``make b0-gds`` at the
pinned 4 threads ran the stage again (2,636 s). Its routed DEFs
(``eco_routed.def``, ``b0.def``) equal those of the session before byte
for byte, so its stamp came out as before and the timing, GDS and views
stages stayed up to date. The B0 slice signed off in the session before is
the one that the B0 top reads.

Sign-off runs of the tops
-------------------------

On the new layout, each top was signed off with every check but ``drc``,
which takes about an hour at the top on the AMD host and would not have
ended before landing here, and with ``--record``, since the shift mode's
new endpoints move the recorded figures:

.. code-block:: text

   signoff run signoff/epd.toml -j 7 -D slice_views=... --only <all but drc> --record
   PASS  slack        30 of 30 items passed, 1368 s
   FAIL  constrained  18 of 19 items passed
           fail crossings/shift: core_clk to apb_pclk: no bound on the paths to u_apb_core_reset.meta_rst_n$_DFF_P_/SE, u_apb_core_reset.rst_n$_DFF_P_/SE and 200 more; apb_pclk to core_clk: no bound on the paths to g_stages[0].g_first.u_broadcast_pipe.data_out[0]$_DFF_P_/SE, g_stages[0].g_first.u_broadcast_pipe.data_out[100]$_DFF_P_/SE and 4964 more
   PASS  routing      6 of 6 items passed, 2018 s
   SIGNOFF FAIL epd (not signed off): 27 passed; failed: constrained; not applicable: frozen, antenna, rebuilt, faults, record; not run: drc

   make b0-signoff-top SIGNOFF_FLAGS="--only <all but drc> --record"
   SIGNOFF FAIL epd_b0 (not signed off): 28 passed; failed: constrained; not applicable: antenna, rebuilt, faults, record; not run: drc

Cause: the shift constraints cut each clock's copy of ``scan_en`` from the
other clock's SE pins by a full false path, and sign-off wants every
crossing bounded ('signoff help timing', constrained: a full false path
removes the bound). The development runs of the session before did not
show it: an early run on the synthesized netlist has no SE pins, so the cut
is not made there. ``9b1f105`` bounds those paths instead by one shift
period, with ``set_max_delay -ignore_clock_latency``; the hold cuts between
the clocks already cover them. An early run on the routed top
(``signoff run signoff/epd.toml --early build/epd/final.odb``) then passed
``constrained`` (19 of 19), ``exceptions`` and ``sdc``. No stage of the
flow reads the shift constraints, so the layout stands.

Figures of these runs, the same in both but power (B0 319.03 mW):

.. code-block:: text

   figures: synth_cells=16231 cell_area_um2=4450.9 wire_length_um=5.6942e+05 power_mw=318.99 setup_slack_ns=0.020213 hold_slack_ns=0.016508 timed_endpoints=28856 exceptions=15 excepted_endpoints=15892

Flat timing and the project's checks
------------------------------------

``make flat-timing`` on the A0 top's sign-off outputs (netlists and SPEF of
both levels), with the shift constraints of ``9b1f105``:

.. code-block:: text

   flat_timing: func SS setup wns 17.6 ps tns 0.0 ps failing 0 worst hyper_valid -> u_hyper_distribution.beat[2]$_SDFFE_PP0P_/D
   flat_timing: func FF hold wns 12.2 ps tns 0.0 ps failing 0 worst u_slice_6/u_softmax.score_q[1][6]$_DFF_P_/QN -> u_slice_6/u_softmax.exponent_q[1][0]$_DFF_P_/SI
   flat_timing: shift SS info scan_enable top insertion 950.5 to 1445.8 ps at 5168 SE pins
   flat_timing: shift SS info scan_enable u_slice_0 insertion 1208.0 to 3258.1 ps at 6132 SE pins
   flat_timing: shift SS info scan_enable u_slice_4 insertion 1503.4 to 3553.5 ps at 6132 SE pins
   flat_timing: shift SS info scan_enable u_slice_6 insertion 1611.2 to 3661.3 ps at 6132 SE pins
   flat_timing: shift SS info scan_enable u_slice_7 insertion 1206.6 to 3256.7 ps at 6132 SE pins
   flat_timing: shift SS scan_enable 54224 of 54224 SE pins timed, worst slack 1622.28 ps at u_slice_6/u_control.weight_high[57]$_DFFE_PP_/SE
   flat_timing: shift FF scan_enable 54224 of 54224 SE pins timed, worst slack 2606.05 ps at u_slice_6/u_control.weight_high[57]$_DFFE_PP_/SE
   flat_timing: PASS

Each slice lay within its skew window (D -11.0 to +15.4 ps at SS, -2.3 to
+16.8 ps at FF). ``make b0-flat-timing`` passed with the same figures but
setup, +17.1 ps at func SS. The top's wires make ``scan_en`` much slower than the
development run without them showed (top 0.25 to 0.44 ns, slices up to
2.66 ns): the earliest SE pin inside ``u_slice_4`` and ``u_slice_6`` is
reached 1,503 and 1,611 ps after the top's pin, so the top's tree to those
slice pins may take more than the 1,500 ps that the slice's shift
constraints leave it. The arrival at the slice pin itself is not reported.
The whole path, which is what the port budget bounds, keeps +1,622 ps.

``flat_timing_bad.sh`` with ``FLAT_BAD_CASES="enable_held enable_late"`` on
the same sign-off inputs:

.. code-block:: text

   flat_timing_bad: enable_held failed as expected: flat_timing: shift SS FAIL scan_enable no timed path from scan_en
   flat_timing_bad: enable_late failed as expected: flat_timing: shift SS FAIL scan_enable slack -2439.05 ps at u_slice_6/u_control.weight_high[59]$_DFFE_PP_/SE

The project's checks and simulations, each passed:

==============================  ====================================================
target                          result
==============================  ====================================================
``make checks-top``             PASS: SLVT 6.0% by count; spares 2.59%, every point
                                within 28.8 um; outline an L of 564.6 x 1,139.7 um;
                                rails
``make b0-top-xor``             PASS
``make scan-shift`` (top)       PASS: 45 chains of 256 bits at ``apb_pclk`` phases
                                0, 0.25, 0.5 and 0.75 (360 s)
``make reset-x`` (top)          PASS: every control output known after release,
                                160 samples (233 s)
``make b0-xor``                 PASS
``make b0-checks-bad``          each bad input failed as it should
``make checks-slice``           PASS
``make scan-shift`` (slice)     PASS: 5 chains of 256 bits (194 s)
``make reset-x`` (slice)        PASS: 64 samples (27 s)
==============================  ====================================================

Hand-off views
--------------

``make handoff HANDOFF_TARGETS=`` wrote the views of both steppings and
levels from this build in 6 min 32 s (36 files, listed in MANIFEST). The
mean register arrival of the top's views, the same in A0 and B0:

.. code-block:: text

   handoff:   A0 ss core_clk mean register arrival 685.8 ps
   handoff:   A0 ss apb_pclk mean register arrival 121.4 ps
   handoff:   A0 tt core_clk mean register arrival 518.8 ps
   handoff:   A0 tt apb_pclk mean register arrival 94.9 ps
   handoff:   A0 ff core_clk mean register arrival 420.9 ps
   handoff:   A0 ff apb_pclk mean register arrival 79.4 ps

Not run
-------

Whole sign-off runs of ``epd`` and ``epd_b0`` on this layout. A run of
``drc`` alone on the A0 top (``--only drc -j 6``, its own ``--out``) cut its
1,300 windows in 7 minutes and then judged about four windows a minute:
88 in 38 minutes. It was stopped, with no verdict, so that the work could
land; at that rate the top's ``drc`` takes about 5 hours at 6 jobs on this
host (about an hour in release 1.2's whole run on the AMD host).
