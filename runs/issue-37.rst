issue-37: hold uncertainty at the slice's respin registers
===========================================================

This record covers the runs for issue 37, made in one session on a
15-core 2.0 GHz Intel Xeon host whose ``build/`` started empty. Every slack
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

=========================================  ======================================================
run                                        result
=========================================  ======================================================
``make gds`` at ``e515741``, 6 threads     slice from synthesis to GDS, route stage 4,946 s
``make gds`` at ``7b14744`` beside it      the same flow with the constraints before the change,
                                           in a separate work tree, for comparison only
``make signoff-slice``, ``--release``,     ``SIGNOFF PASS epd_slice: 29 passed; not applicable:
7 jobs                                     frozen, antenna, rebuilt, levels, faults``
``make checks-slice``                      ``checks-slice: PASS`` (vt, spares, outline, rails, b0)
``check_b0`` on the constraints without    ``FAIL (2)``, both hold groups 8.0 ps apart
the respin registers' hold line
``check_b0`` on twenty buffers ahead of    ``FAIL (2)``, -127.7 ps into the exponent registers
every exponent register
``make b0-gds b0-views b0-synth``          ``stage eco: FAILED after 2170 s`` in its third of
                                           eight attempts; nothing after it ran
CI dry run at ``e515741``                  clean clone, empty HOME, ``bash .ci/run``: exit 0
=========================================  ======================================================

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

The B0 ECO rewires spares on the routed A0 slice and routes the 35 changed
nets among the held wires of the others. On this A0 slice it did not finish:

- Attempt 1: the router left no violation, but the rule check of the
  spliced slice found 10 markers on changed nets (17 between held nets, as
  in A0), all near spare cluster 18 and the exponent registers, in (23.6,
  99.3) to (58.3, 170.1) um.
- Attempt 2, with the 8 held nets of those markers capped at their corners:
  6 markers on changed nets.
- Attempt 3: the router itself left 1 violation, on M2 at (25.761, 101.070)
  um between the changed net ``_04543_`` and the held net ``_24517_``,
  whose corner was already capped. No spare pin lay under it, so the stage
  had no spare to leave out of a fourth attempt and stopped.

The B0 slice, its views and its sign-off were therefore not made at
``e515741``; ``epd_slice_b0`` has no sign-off on the changed constraints.
The B0 slice takes the same constraints file, so the change is in it, but
it has not been built.

Not run
-------

- The B0 slice, for the reason above.
- Both tops. A top is built on the slice's views, which changed with the
  slice's layout, and a top from an empty ``build/`` takes about 8 hours on
  this host, more than a session holds after the slice. The tops' sign-off
  at ``73a5081`` was on the slice before this change.
- Flat timing, the XORs and ``make checks-bad``, which need the tops.
