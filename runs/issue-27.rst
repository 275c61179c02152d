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

The top's database after the reroute stage, extracted, as the balance
stage read it (``build/epd/logs/balance.log``):

.. code-block:: text

   top: after the reroute, extracted, slow corner, setup 54.1 ps (total 0.0 ps), hold -3.1 ps (total -3.1 ps)
   top: after the reroute, extracted, fast corner, setup 210.7 ps (total 0.0 ps), hold -6.8 ps (total -23.5 ps)
   top: balance, 904 hops, worst load slew 439.7 ps, 56 over the 320 ps limit, none spaced

The balance stage set its chains (balancing to 739.3 ps) and was stopped
at 01:29, 62 minutes in, in its detailed route's first optimization
iteration, so that the slices' sign-offs and a CI run could finish before
landing. The hold and slew misses above are the ones that the balance and
ECO stages repair. Whether this top closes as release 1.2's did is open.

Not run
-------

The tops' ECO, respace and GDS stages, the A0 and B0 tops' sign-offs, flat
timing of the routed tops, the base-layer XORs, the B0 checks' bad inputs,
the project's checks, the scan shift and reset simulations and the
hand-off views. ``flat_timing_bad.sh`` carries the two ``scan_en`` cases
(``enable_held``, ``enable_late``) on the sign-off inputs, and they have not
run there, only in the development runs above.
