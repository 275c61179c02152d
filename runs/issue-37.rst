issue-37: hold uncertainty at the slice's respin registers
===========================================================

This record covers the runs for issue 37, made in two sessions on a
15-core 2.0 GHz Intel Xeon host; the first began with an empty
``build/``, and the second kept its A0 slice. Every slack
and power figure rests on the typical-only fakeram Liberty and is an
estimate.

Cause and change
----------------

The slice's func constraints (``flow/sdc/epd_slice_func.sdc``, Respin
margin) gave the clock pins of the 16 exponent and 16 table-address
registers a setup uncertainty of 147 ps (the clock's 27 ps and the 120 ps
respin margin) with ``-setup`` alone. An uncertainty set on a pin takes the
place of the clock's at that pin for setup and hold alike, so these 32
registers were timed for hold with no uncertainty instead of the clock's
8 ps. In ``sta`` on three ASAP7 flops with the same commands, the hold
check at a pin with ``-setup`` alone used 0 ps, and 8 ps once the pin was
also given ``-hold 8``.

The constraints now give the 32 pins ``-hold 8`` as well (``e515741``).
``scripts/check_b0.tcl`` took only the setup value off these pins before it
judged the 120 ps margin; with a hold value on the pins that would have left
them at 0 ps setup uncertainty, so it now takes both values off. It also
records the hold slack into the exponent and table address registers before
and after, and fails if it moves: the respin margin is for setup alone.

Runs
----

==============================================  =======================================================
run                                             result
==============================================  =======================================================
``make gds`` at ``e515741``, 6 threads          slice from synthesis to GDS, route stage 4,946 s
``make gds`` at ``7b14744`` beside it           the same flow with the constraints before the change,
                                                in a separate work tree, for comparison only
``make signoff-slice`` at ``e515741``           ``--release``, 7 jobs: ``SIGNOFF PASS epd_slice: 29
                                                passed; not applicable: frozen, antenna, rebuilt,
                                                levels, faults``
``make checks-slice`` at ``e515741``            ``checks-slice: PASS`` (vt, spares, outline, rails, b0)
``check_b0``, no hold line at the pins          ``FAIL (2)``, both hold groups 8.0 ps apart
``check_b0``, buffers ahead of the registers    ``FAIL (2)``, -127.7 ps into the exponent registers
                                                (twenty buffers ahead of every exponent register)
``make b0-gds b0-views b0-synth``, ``e515741``  ``stage eco: FAILED after 2170 s`` in its third of
                                                eight attempts; nothing after it ran
``make b0-gds b0-views b0-synth``, ``9b328ae``  4 threads: ECO clean in its seventh of eight attempts
                                                (``stage eco: done in 5524 s``); timing, GDS, views
                                                and B0 synthesis done
``make b0-signoff-slice`` at ``9b328ae``        ``--release``, 4 jobs: ``SIGNOFF PASS epd_slice_b0: 30
                                                passed; not applicable: antenna, rebuilt, levels,
                                                faults``
``make b0-xor b0-checks-bad``, ``9b328ae``      15 base layers equal to A0's; each bad input (moved
                                                cell, missing GDS, moved pin) failed
CI dry run at ``e515741``                       clean clone, empty HOME, ``bash .ci/run``: exit 0
==============================================  =======================================================

The two builds agree up to the repair stage (floorplan, scan, pdn and
repair databases equal byte for byte). The tree stage's hold repair, which
works to a 20 ps margin, put in 6,955 hold buffers with the change and
6,939 without it; the route stage's repair put in 29 in both. From there
the layouts differ. The build without the change was not signed off, and
no database of the slice signed off at ``e1386f8`` was at hand to compare
it with.

The A0 slice
------------

``check_b0`` on the routed slice::

   check_b0: ok: hold slack into the exponent registers 64.3 ps at SS under the constraints, 64.3 ps with the clock's own uncertainty
   check_b0: ok: hold slack into the table address registers 79.7 ps at SS under the constraints, 79.7 ps with the clock's own uncertainty
   check_b0: ok: worst setup slack into the exponent registers 399.1 ps at SS, u_softmax.table_address[0][1]$_SDFF_PN1_/QN to u_softmax.exponent_q[0][0]$_DFF_P_/D
   check_b0: ok: worst setup slack into the table address registers 168.1 ps at SS, u_softmax.maximum_q[0]$_DFFE_PP_/QN to u_softmax.table_address[1][2]$_SDFF_PN1_/D
   check_b0: ok: worst setup slack from the table address registers 399.1 ps at SS, u_softmax.table_address[0][1]$_SDFF_PN1_/QN to u_softmax.exponent_q[0][0]$_DFF_P_/D
   check_b0: PASS

With the hold line taken out of the constraints, the same slice gives::

   check_b0: FAIL: hold slack into the exponent registers 72.3 ps at SS under the constraints, 64.3 ps with the clock's own uncertainty: the constraints' hold uncertainty at the respin registers is not the clock's
   check_b0: FAIL: hold slack into the table address registers 87.7 ps at SS under the constraints, 79.7 ps with the clock's own uncertainty: the constraints' hold uncertainty at the respin registers is not the clock's

Both bad inputs were run by hand with the commands of
``scripts/check_bad_inputs.sh``, whose other cases need the top's database,
which this build does not have; ``make checks-bad`` was not run.

The sign-off run's figures, against the run at ``e1386f8`` (runs/issue-32.rst):

.. list-table::
   :header-rows: 1

   * - figure
     - ``e1386f8``
     - ``e515741``
   * - setup slack, func SS / TT / FF
     - +39.0 ps at SS
     - +38.8 / +197.6 / +290.2 ps
   * - hold slack, worst of func and shift
     - +12.2 ps (FF)
     - +12.1 ps (FF, ``u_projection.result_q[4][0]`` to the value store's
       ``wd_in[32]``)
   * - cell area
     - 7,328 um2
     - 7,329 um2 (57,450 placed cells)
   * - power on the workload (TT)
     - 37.59 mW
     - 37.59 mW
   * - IR drop, VDD / VSS
     - 0.42% / 0.49%
     - 0.42% / 0.49%
   * - DRC, LVS, router violations
     - 0 in 49 of 242 windows, pass, 0
     - 0 in 49 of 242 windows, pass, 0

The ``sdc`` check's ``uncertainty/func`` item passed here as it did before
the change; it does not look at uncertainties set on pins.

.. image:: ../doc/pictures/epd_slice_issue37.png
   :width: 200
   :alt: The routed slice of issue 37

The picture is ``make route-picture`` of this build.

The B0 slice
------------

The B0 ECO rewires spares on the routed A0 slice and routes the changed
nets among the held wires of the others (``flow/b0``). The router keeps
only the plain spacing to held wires, not the corner and line-end rules,
so the stage checks the rules around the routed nets once they are spliced
back, and tries again.

At ``e515741`` each attempt gave the held nets of the check's markers a
4 nm cap at their corners. On this A0 slice that did not finish:

- Attempt 1: the router left no violation, but the rule check of the
  spliced slice found 10 markers on changed nets (17 between held nets, as
  in A0), all near spare cluster 18 and the exponent registers, in (23.6,
  99.3) to (58.3, 170.1) um.
- Attempt 2, with the 8 held nets of those markers capped at their corners:
  6 markers on changed nets, two of them at the same spot as before.
- Attempt 3: the router itself left 1 violation, on M2 at (25.761, 101.070)
  um between the changed net ``_04543_`` and the held net ``_24517_``,
  whose corner was already capped. No spare pin lay under it, so the stage
  had no spare to leave out of a fourth attempt and stopped.

At ``9b328ae`` the held signal nets of each marker on a routed net, the
check's or the router's, are routed again with the changed nets in the
next attempt, as the top's respace stage does (doc/specification.rst,
Data hops over the west slices). The same A0 slice then gave, with the
same 15 spares and 35 changed nets in every attempt:

=======  ===========  ================================================
attempt  nets routed  rule markers on routed nets after the splice
=======  ===========  ================================================
1        35           10, near spare cluster 18 and the exponent
                      registers
2        43           5
3        48           3
4        51           2
5        53           2
6        55           2
7        57           0 (19 between held nets, as in A0)
=======  ===========  ================================================

Each marker after the first attempt lay between a net routed again and
one of its own held neighbours, in (26.4, 99.6) to (34.2, 116.6) um; the
router left no violation in any attempt. The stage took 5,524 s at 4
threads. The sign-off run counts 55 nets rerouted against A0, within the
goal of 60 (two of the 57 routed nets came out as in A0).

The B0 stage's own timing of the extracted slice::

   slice: B0, func slow, setup 38.8 ps (total 0.0 ps), hold 40.0 ps (total 0.0 ps)
   slice: B0, func fast, setup 290.1 ps (total 0.0 ps), hold 12.1 ps (total 0.0 ps)
   slice: B0, worst setup into the exponent registers at slow 230.1 ps
   slice: B0, worst hold into the exponent registers at fast 31.4 ps

The B0 abstract equals A0's (``flow/b0/same_abstract.py``: 226 pins), so
the tops' wires still land on its pins.

The sign-off run's figures, against the run at ``9123a3e``:

.. list-table::
   :header-rows: 1

   * - figure
     - ``9123a3e``
     - ``9b328ae``
   * - setup slack, func SS / TT / FF
     - +39.1 ps at SS
     - +39.0 / +197.6 / +290.0 ps
   * - hold slack, worst of func and shift
     - +12.2 ps (FF)
     - +12.1 ps (FF, ``u_projection.result_q[4][0]`` to the value store's
       ``wd_in[32]``)
   * - goals: cells added, removed, resized, moved; nets rerouted
     - 0, 0, 0, 0; 35
     - 0, 0, 0, 0; 55 (at most 60)
   * - frozen: ports, clock tree, placement, base layers, pins, outline
     - 0 changes
     - 0 changes
   * - power on the workload (TT)
     - 37.6 mW
     - 37.59 mW
   * - IR drop, VDD / VSS
     - 0.42% / 0.49%
     - 0.42% / 0.49%
   * - DRC, LVS, router violations
     - 0 in 49 of 242 windows, pass, 0
     - 0 in 49 of 242 windows, pass, 0
   * - mutants, all and control
     - 96.7%, 95.0%
     - 96.7% (29 of 30, one more proved equivalent), 95.0%

With 57 of the goal's 60 nets routed and seven of its eight attempts used,
the ECO has little room left on this layout; a layout whose markers spread
further would stop it.

Not run
-------

- Both tops. A top is built on the slice's views, which changed with the
  slice's layout; the A0 top's stages were started on the rebuilt slice in
  the second session, but a top from an empty ``build/`` takes about 8
  hours on this host, and the tops were neither finished nor signed off.
  The tops' sign-off at ``73a5081`` was on the slice before this change.
- Flat timing, the top's XOR and ``make checks-bad``, which need the tops.
