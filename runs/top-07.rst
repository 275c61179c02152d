top-07: balance and ECO stages without the top-06 hop rule, hold at the ports
==========================================================================

This run takes the top of top-06 from its reroute stage (same synthesis,
floorplan, placement, tree, route and reroute; runs/top-06-eco.rst) through
the balance and ECO stages again, on the slice of runs/slice-06. The
figures marked "flow" are the stages' own, on their extraction (SS for
setup, FF for hold), and rest on the fakeram Liberty, which has only a
typical view, so they are estimates; "sign-off" figures are ``signoff``'s.

Why top-06 stopped
------------------

top-06's balance stage gave 120 hops a double-spacing rule on M6 and M7.
At six threads its detailed router needed 38, 44, 17, 19, 27, 8 and 8
minutes for its first seven passes and still held 16 markers, among them
full-length M7 shorts between hops over ``u_slice_0`` (for example
``net2562`` and ``net2963`` from y = 240.9 to 456.4 um), where the global
router had dropped the rule from 41 of the hops (``GRT-0273``). The run was
stopped in its eighth pass.

Changes
-------

- Balance stage (``c8b29e2``): no hop rule; the hops are only counted
  against the slew limit. The balance and ECO stages get thread counts of
  their own in ``flow/top.mk`` (12 and 8), pinned like the others.
- ECO stage:

  - new and changed nets are estimated from placement before the repairs
    (``d0321fe``); the first run repaired on wire load models
    (``EST-0027``) and added no hold cell;
  - hold cells before the input ports' retiming registers
    (``repair_port_hold`` in ``flow/epd/closure.tcl``, ``d0321fe``). The
    resizer's hold repair found 47 endpoints under its margin at FF, added
    4 cells and left 44, every one a ``scan_in`` port into its retiming
    register: it put no cell on a net that a port drives;
  - an M4 routing blockage of 0.2 um along each slice's west and east edge
    (``block_slice_edges``, ``d0321fe``). In every full route of the top one
    M4 line end stopped 61 nm from a slice's edge, where the rules want more:
    ``net382`` in release 1.0 and in top-06's reroute stage, ``net1913`` in
    this run's balance stage once ``net382``'s gap was blocked. The slices
    have no pins on those edges (all on M5, at the south edge);
  - double spacing on M7 for the hops whose far-end slew is over 300 ps
    (``149a48e``), described below. A first try with double width on M7
    (``ed2f129``) was stopped in its detailed route: the kit's widths table
    for M7 goes from 32 to 160 nm, so 64 nm breaks M7.W.3 (``91f3fa8``).

The hops' capacitance
---------------------

On the reroute stage's extracted routes (``reroute.spef``, SS), the hops'
far-end slew and their capacitance:

.. code-block:: text

   net2458  worst hop   457.2 ps   64.7 fF, of which 57.2 fF coupling, 7.6 fF to ground   3.43 kohm
   net2542              455.9 ps   65.8 fF, of which 58.8 fF coupling                      3.40 kohm
   net2887  median hop  233.9 ps   38.7 fF, of which 27.2 fF coupling                      2.95 kohm

The worst hops differ from the median in coupling, not in length or
resistance: they run between neighbouring hops for their whole length. The
hops' drivers lie about 120 to a 10 um column in the eastern half of the
arm (x = 60 to 110 um) against 75 in the western half, summed over the
three west slices that the hops cross.

Global-route trials on the reroute stage's database, with the reroute
stage's settings and the hops held to M6 and M7 (2 threads each):

.. code-block:: text

   {M7 *2} width   on the 66 hops over 300 ps   overflow cleared in 31 extra iterations, no rule dropped
   {M7 *2} spacing on the 66 hops over 300 ps   overflow cleared in 31 extra iterations, no rule dropped
   160 nm width    on the 64 hops over 320 ps   overflow left after extra iteration 50 of 50 (14 minutes); stopped

Results
-------

Balance stage (12 threads, 30 minutes; detailed route 27.5 minutes, 8,631,
1,449, 1,009, 10, 2, 2 and then 1 marker in each later pass):

.. code-block:: text

   top: after the reroute, extracted, fast corner, setup 200.7 ps (total 0.0 ps), hold -4.3 ps (total -51.5 ps)
   top: balance, 906 hops, worst load slew 457.2 ps, 64 over the 320 ps limit, none spaced
   top: balance, 14 delay buffers added
   top: after the balance, extracted, slow corner, setup 14.5 ps (total 0.0 ps), hold 32.6 ps (total 0.0 ps)
   top: after the balance, extracted, fast corner, setup 197.5 ps (total 0.0 ps), hold -7.5 ps (total -164.0 ps)

The regions' mean register arrivals (slow, late) after the balance ran from
725.7 ps (channel 2) to 746.0 ps (strip 1), and the slices' from 726.5 to
748.6 ps. The one marker left was ``net1913``'s M4 line end at a slice's
edge (above).

ECO stage without a hop rule (``91f3fa8``, 8 threads, 41 minutes; detailed
route 8,611, 1,551, 957, 33, 6, 6 and 0 markers):

.. code-block:: text

   top: eco, before, extracted, fast corner, setup 193.5 ps (total 0.0 ps), hold -4.5 ps (total -58.5 ps)
   top: eco, after hold repair, fast corner, setup 193.5 ps (total 0.0 ps), hold -3.9 ps (total -54.6 ps)
   top: eco, 44 port endpoints under the hold margin, 88 hold cells added
   top: eco, 108 cells added (4 HB4xp67_ASAP7_75t_R, 6 BUFx4f_ASAP7_75t_L, 10 BUFx6f_ASAP7_75t_L, 88 HB1xp67_ASAP7_75t_R), 0 resized
   top: eco, 0 markers left by the detailed route
   top: eco, after, extracted, slow corner, setup 22.2 ps (total 0.0 ps), hold 35.0 ps (total 0.0 ps)
   top: eco, after, extracted, fast corner, setup 193.5 ps (total 0.0 ps), hold 15.7 ps (total 0.0 ps)
   top: eco, after, hops: worst load slew 455.4 ps, 63 over the 320 ps limit

Sign-off of the top without a hop rule (``signoff run signoff/epd.toml -j
13 --record`` on a copy of the ECO stage's final database and GDS, with the
pending rows of ``35b8c93``): SIGNOFF FAIL, 25 passed. Setup +22.8 ps and
hold +15.7 ps over every mode and corner, and the slack check failed only
on its pending row, which had nothing left under it (``nothing fails under
the pending row epd:slack: remove the row``); the routing check likewise on
the M4 marker's row. DRC passed in its 1,300 windows, LVS, IR, clocks,
equivalence, the gate-level simulation and the goals passed. Open: slew, 64
pins at SS over 320 ps (worst ``wire3374/A`` 455.4 ps), 63 at TT and FF.

Flat timing on that sign-off's netlist and SPEF (``scripts/flat_timing.sh``
in the release folder, two jobs of two threads) passes in both modes at SS
and FF:

.. code-block:: text

   flat_timing: func SS setup wns 25.1 ps tns 0.0 ps failing 0 worst hyper_valid -> u_hyper_distribution.beat[4]$_SDFFE_PP0P_/D
   flat_timing: func SS hold wns 33.2 ps tns 0.0 ps failing 0
   flat_timing: func FF setup wns 183.9 ps tns 0.0 ps failing 0
   flat_timing: func FF hold wns 12.2 ps tns 0.0 ps failing 0 worst u_slice_0/u_softmax.score_q[1][6]$_DFF_P_/QN -> u_slice_0/u_softmax.exponent_q[1][0]$_DFF_P_/SI
   flat_timing: shift SS setup wns 322.7 ps, hold wns 33.2 ps; shift FF setup wns 368.1 ps, hold wns 12.2 ps
   flat_timing: PASS

Every slice lies within its skew window (D from -3.2 to +5.4 ps at SS and
-0.4 to +10.0 ps at FF), the core_clk spread over all 54,546 register clock
pins is 146.8 ps at SS (624.4 to 771.1 ps), and the worst clock-pin slew is
138.3 ps, where release 1.0 had 411 ps at the west spine's second buffer.

ECO stage with double spacing on M7 for the 64 hops over 300 ps
(``149a48e``, run beside the first in a folder of its own at 6 threads; 77
minutes of detailed routing, 8,849, 1,484, 951, 21, 1, 1, 2, 2 and 0
markers):

.. code-block:: text

   top: eco, 906 hops, worst load slew 456.4 ps, 62 over the 320 ps limit, 64 over the 300 ps target given hop_space_m7
   top: eco, 233 nets to route again (changed 168 ruled 64 marker 1)
   top: eco, 0 markers left by the detailed route
   top: eco, after, extracted, slow corner, setup 18.5 ps (total 0.0 ps), hold 39.2 ps (total 0.0 ps)
   top: eco, after, extracted, fast corner, setup 191.5 ps (total 0.0 ps), hold 15.7 ps (total 0.0 ps)
   top: eco, after, extracted, 4 slew and 0 capacitance violators
   top: eco, after, hops: worst load slew 393.8 ps, 3 over the 320 ps limit

The four pins left: three hops that had no rule (``net3745`` 393.8 ps,
``net2550`` 393.1 ps and ``net2486`` 346.0 ps, all between x = 81 and 89
um over ``u_slice_0``), which were under 300 ps before the route and gained
neighbours when the spaced hops took their tracks, and ``wire414/A``
(328.2 ps), a net of the south strip that is no hop.

Sign-off of the top with the rule (``signoff run signoff/epd.toml -j 7
--record``, on a copy of that stage's final database and its GDS, with the
pending rows of ``03c2ac2``):

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 4 pins over; worst wire3744/A 0.3938 ns (at most 0.32), wire2549/A 0.393 ns (at most 0.32)
         fail slew/func/FF: 4 pins over; worst wire3744/A 0.3804 ns (at most 0.32), wire2549/A 0.3797 ns (at most 0.32)
   PASS  slack        30 of 30 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
         note: the deck ran on 1300 of the die's 6498 windows; --seed draws others
   PASS  lvs          7 of 7 items passed
   SIGNOFF OPEN epd (not signed off): 27 passed; open: electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record

Its figures (``runs/signoff.csv``): setup +19.8 ps and hold +15.7 ps over
every mode and corner, 318.9 mW on the workload at TT, 4,461 um2 of logic
cells, 560,574 um of wire. Flat timing on its netlist and SPEF passes in
both modes (setup +19.6 ps at func SS on ``hyper_valid``, hold +12.2 ps at
FF inside ``u_slice_6``; every slice within its skew window, D from -4.1 to
+5.7 ps at SS and -0.2 to +10.0 ps at FF; core_clk spread 146.4 ps at SS
over 54,546 clock pins, clock-pin slew at most 149.8 ps). On its final
database ``make checks-top`` passes (SLVT 5.7%, spares 2.59% of 4,461 um2
with every point within 28.8 um of a cluster, 26 channels at most 12 um,
rails at most 5.4 um without a cut), the scan shift passes through 45
chains at ``apb_pclk`` phases 0, 0.25, 0.5 and 0.75, and the four-state
reset simulation passes (``scripts/scan_shift.py`` and
``scripts/reset_x.py`` with ``--database`` on this build).

The B0 top on this A0 top (``make b0-top-gds``, ``b0-top-xor`` and
``b0-signoff-top`` with ``B0_TOP_A0`` at this build, the B0 slice of
release 1.0): the base-layer XOR against the A0 top's GDS is clean, and its
sign-off (5 jobs) ends in ``SIGNOFF OPEN epd_b0 (not signed off): 28
passed; open: electrical``, with the A0 top's four slew pins, ``frozen``
and its goals passing, DRC clean in its 1,300 windows, setup +19.8 ps and
hold +15.7 ps. Its flat timing (``make b0-flat-timing``) passes in both
modes with the A0 top's figures (setup +19.6 ps at func SS, hold +12.2 ps at
FF, every slice within its window).

The rule at 270 ps
------------------

To take in the hops that gained neighbours, the ECO stage was run once more
with the rule on the hops over 270 ps: 121 hops. The global router cleared
its overflow in 16 extra iterations and dropped no rule; the detailed
router's first pass took 29.5 minutes at 8 threads and left 8,394 markers
(8,849 with 64 ruled hops). The run was stopped in its second pass, when the
machine had 4 GB of memory left beside the two tops' sign-off runs; it has
no result.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure (sign-off unless marked)
     - release 1.0
     - top-07, no hop rule
     - top-07, M7 rule on 64 hops
   * - setup, worst over modes and corners
     - +0.7 ps
     - +22.8 ps
     - +19.8 ps
   * - hold, worst over modes and corners
     - -34.5 ps (FF)
     - +15.7 ps
     - +15.7 ps
   * - pins over the slew limit at SS
     - 61 (worst 445.1 ps)
     - 64 (worst 455.4 ps)
     - 4 (worst 393.8 ps)
   * - routing markers
     - 1 (M4)
     - 0
     - 0
   * - flat timing
     - setup -16.9 ps, hold -34.8 ps
     - pass (setup +25.1 ps, hold +12.2 ps)
     - pass (setup +19.6 ps, hold +12.2 ps)
   * - verdict
     - SIGNOFF FAIL (DRC and LVS on pending rows with nothing under them; open slack, slew, routing)
     - SIGNOFF FAIL (two pending rows with nothing under them; else open on slew only)
     - SIGNOFF OPEN (slew only)

Builds and folders
------------------

The stages up to the reroute stage are top-06's (flow at ``2b94ffe``). The
reroute stage's script has since had its shared procedures moved into
``flow/epd/closure.tcl`` (``90573aa``); that version has not been through a
run. The balance stage ran at ``c8b29e2``; the ECO stage without the
rule at ``91f3fa8`` in the build folder, and with the rule at ``149a48e``
in a folder of its own, each on a copy of the balance stage's database.
Sign-off ran in the release folder on copies of each final database and GDS.
The stage commands were run by hand with the commands that ``make`` gives,
so that the reroute stage was not run again.

Next
----

- Spread the hops over the whole width of the west arm, where the western
  half has free M7 tracks: place the hop registers of each channel across
  its width, or give the hops a rule and a route that keeps them apart from
  the global route on, instead of spacing a few after the fact.
- Let the ECO stage look at its own extraction and give the rule to any hop
  still over the limit, in a second round, within the memory that the
  sign-off runs leave.

.. image:: ../doc/pictures/epd_top07.png
   :width: 200

The picture is drawn from the top GDS of the ECO stage with the rule, with
``flow/scripts/layout_picture.py`` (``PICTURE_BUILD`` at that build,
``PICTURE_NAME=epd_top07 PICTURE_SCALE=1.5 PICTURE_DEPTH=2``).
