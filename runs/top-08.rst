top-08: the respace stage on top-07's ECO routes
================================================

This run takes top-07's final top (the ECO stage with double spacing on M7
for the 64 hops over 300 ps, ``149a48e``; runs/top-07.rst) through the new
respace stage (``9cb784d``, ``e719564``, ``fc18a0a``), then streams, signs off and
checks it as top-07 was: in the release folder, by hand, on the slice of
runs/slice-06. The ECO stage's ``final.*`` of top-07 stand in for the
``filled.*`` that the ECO stage writes since ``9cb784d``. The figures marked
"flow" are the stage's own, on its extraction (SS for setup, FF for hold),
and rest on the fakeram Liberty, which has only a typical view, so they are
estimates; "sign-off" figures are ``signoff``'s.

What top-07 left
----------------

top-07's sign-off was open on four pins over the 320 ps slew limit at every
corner. On its extracted routes (``final.spef``, read against the balance
stage's ``eco_before.spef`` in a session of its own):

.. code-block:: text

   net        before the ECO route      after it                   resistance
   net3745    129.3 ps   23.5 fF        393.8 ps   59.1 fF         2.95 kOhm (unchanged)
   net2550    287.4 ps   43.4 fF        393.0 ps   58.9 fF         2.94 kOhm
   net2486    284.2 ps   44.9 fF        346.0 ps   49.4 fF         3.63 kOhm
   net415     330.7 ps                  328.2 ps   38.0 fF         strip net, 2 pins

The three hops had no rule. They kept their length and resistance and
gained coupling: the ECO stage routes the whole top again from its guides,
and each of them ended between two neighbours at the minimum spacing over
its whole length, where the balance stage's route had left a free track.
``net3745`` was at 129 ps before, so no threshold on the slews before the
route could have picked it, the 270 ps of the stopped trial included. The
64 spaced hops came out at 22 to 35 fF. ``net415`` runs from ``wire415``
(BUFx16f) 92 um up the elbow and 64 um along the south strip to
``wire414``. It was over the limit before the ECO stage's slew repair
too (330.7 ps), which inserted 16 buffers elsewhere and none on it; why the
repair passed it over was not read.

The respace stage
-----------------

``flow/epd/respace*.tcl`` run after the ECO stage, on its extracted
routes (``filled.*``):

1. every hop whose load slew is over 300 ps gets double spacing on M7;
   every other signal net over the 320 ps limit gets a buffer (its driver's
   cell) at the corner of its driver-to-load L that lies outside the
   slices and splits it more evenly, legalized among the fixed rest, and
   fill again. Tie cells' nets are left out: they carry a constant, and
   neither sign-off nor ``report_check_types`` counts their pins (the
   spares' two tie nets read 1,354 and 1,011 ps);
2. those nets lose their wires, and a session built from the DEF holds every
   other net as special wiring, shape for shape, and routes them alone
   (``flow/scripts/held_route.tcl``, shared with the B0 slice ECO);
3. the routed nets are spliced into the DEF (``flow/b0/splice.py``), and a
   session builds the final database from it, puts back the dont_touch
   marks that DEF drops (748), checks placement, routing and antennas, and
   checks the rules around the rerouted nets;
4. the final top is extracted and reported.

A first version gave every net over 300 ps double spacing on M3 to M7, the
five strip nets among them (``_03037_``, ``_02907_`` and three others
between 302 and 317 ps, none over the limit but ``net415``). Among the held
wires of the strip the router kept 68 markers (27 shorts, 30 spacing, 11
line-end) from its third pass on, all on those strip nets, and the session
was stopped. A hop routes on M7 over a slice, where the held wires leave
free tracks; the strip has none to spare, so a strip net over the limit now
gets a buffer instead, and one under it is left alone.

The stage on top-07's routes (11 minutes; the router at 8 threads, 0
markers in its last pass):

.. code-block:: text

   top: respace, 4 signal nets over the 320 ps limit: 6 hops over the 300 ps target to space, 1 other nets to buffer
   top: respace, hop net3745 393.8 ps, no rule, driven by wire3745 (BUFx16f_ASAP7_75t_L), spaced
   top: respace, hop net2550 393.0 ps, no rule, driven by wire2550 (BUFx16f_ASAP7_75t_L), spaced
   top: respace, hop net2486 346.0 ps, no rule, driven by wire2486 (BUFx16f_ASAP7_75t_L), spaced
   top: respace, hop net630 304.5 ps, no rule, driven by wire630 (BUFx16f_ASAP7_75t_L), spaced
   top: respace, hop net3621 303.9 ps, no rule, driven by wire3621 (BUFx16f_ASAP7_75t_L), spaced
   top: respace, hop net3585 300.0 ps, no rule, driven by wire3585 (BUFx16f_ASAP7_75t_L), spaced
   top: respace, net net415 328.2 ps from wire415 to wire414/A, respace_buffer_09384 BUFx16f_ASAP7_75t_R put at (121.77, 219.10), the load now on respace_net_09384
   top: respace, respace_buffer_09384 legalized at 121.77 219.24
   top: respace, 27121 nets held as special wiring, 527520 shapes
   top: respace, 8 nets routed, 0 open, 0 router markers
   top: 27123 nets held equal to the base, 8 changed nets spliced
   top: respace, placement legal, every net routed, antennas checked
   top: respace, 0 rule markers on changed nets, 0 between held nets, in (62.0, 128.3) to (185.7, 461.3)
   top: respace, after, extracted, slow corner, setup 18.5 ps (total 0.0 ps), hold 38.5 ps (total 0.0 ps)
   top: respace, after, extracted, fast corner, setup 191.5 ps (total 0.0 ps), hold 15.7 ps (total 0.0 ps)
   top: respace, after, extracted, 0 slew and 0 capacitance violators
   top: respace, after, hops: worst load slew 297.4 ps, 0 over the 320 ps limit

The rerouted nets' capacitance (SS extraction, before and after):

.. code-block:: text

   net3745   59.1 -> 21.7 fF   393.8 -> 132.7 ps
   net2550   58.9 -> 23.7 fF   393.0 -> 148.1 ps
   net2486   49.4 -> 26.9 fF   346.0 -> 173.2 ps
   net630    44.8 -> 20.5 fF   304.5 -> 114.0 ps
   net3621   45.5 -> 27.5 fF   303.9 -> 178.1 ps
   net3585   45.1 -> 28.1 fF   300.0 -> 182.9 ps
   net415    38.0 -> 15.7 fF   328.2 ->  76.7 ps, and respace_net_09384 10.6 fF, 70.8 ps

The first report of that session read setup -697.4 ps: it had read the
constraints without ``::clock_tree_built``, so the port budgets were taken
against an ideal clock; the stage sets it since ``e719564``, and the
figures above are from that version of the report.

The database built from DEF
---------------------------

``make checks-top`` on the first result failed in ``check_outline.tcl``: it
found a 228 um channel between ``u_slice_0`` and the elbow, and slices next
to nothing. A database built from DEF takes its core area from the rows'
bounding box, which for the L ends at the top channel's rows, 217 um under
the core's top (``(2.16, 2.16)`` to ``(562.46, 920.97)`` um against the
flow's ``(562.46, 1137.51)``), and DEF writes the 4,311 LOCKED tap cells as
FIRM. A dump of every cell, net and port of both databases showed no other
difference than the eight rerouted nets, their rule and the buffer. The
stage carries both over since ``fc18a0a``; it was run again from the same
input, and everything below is from that second result (``epd_resp2`` in
the release folder), whose DEF equals the first's.

Sign-off
--------

``signoff run signoff/epd.toml -j 8 --record`` in the release folder, on a
copy of the stage's final database, DEF, SPEF and GDS (streamed by
``flow/scripts/gds.sh``) with top-07's synthesis, and with an empty
``signoff/pending``:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 543 s
   PASS  slack        30 of 30 items passed, 544 s
   PASS  clocks       16 of 16 items passed, 642 s
   PASS  ir           2 of 2 items passed, 812 s
   PASS  lvs          7 of 7 items passed, 843 s
   PASS  routing      6 of 6 items passed, 921 s
   PASS  drc          3 of 3 items passed, 3853 s
         note: the deck ran on 1300 of the die's 6498 windows; --seed draws others
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS epd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Its figures (``runs/signoff.csv``): setup +19.6 ps and hold +15.7 ps over
every mode and corner, 318.9 mW on the workload at TT, 4,461.3 um2 of logic
cells, 560,492 um of wire. An earlier run on the first result of the
stage, with the pending rows of ``e719564``, passed electrical (13 of 13)
and failed only on its pending row, which then had nothing under it; that
row is gone. Two further runs on the first result were lost: one to the
machine's memory (killed at 6 minutes beside the slice runs of a clean
build) and one to a full disk in its DRC.

On the final database ``make checks-top`` passes (SLVT 5.7% by count,
spares 2.59% of 4,461 um2, the outline with its 26 channels, rails at most
5.4 um without a cut), the scan shift passes through 45 chains at
``apb_pclk`` phases 0, 0.25, 0.5 and 0.75, and the four-state reset
simulation passes (``scripts/scan_shift.py`` and ``scripts/reset_x.py`` with
``--database`` on this build).

Flat timing on that sign-off's netlist and SPEF (``scripts/flat_timing.sh``
in the release folder, two jobs of two threads) passes in both modes at SS
and FF:

.. code-block:: text

   flat_timing: func SS setup wns 20.2 ps tns 0.0 ps failing 0 worst hyper_valid -> u_hyper_distribution.beat[4]$_SDFFE_PP0P_/D
   flat_timing: func SS hold wns 33.4 ps tns 0.0 ps failing 0
   flat_timing: func FF setup wns 179.5 ps tns 0.0 ps failing 0
   flat_timing: func FF hold wns 12.2 ps tns 0.0 ps failing 0 worst u_slice_6/u_softmax.score_q[1][6]$_DFF_P_/QN -> u_slice_6/u_softmax.exponent_q[1][0]$_DFF_P_/SI
   flat_timing: shift SS setup wns 322.7 ps, hold wns 33.4 ps; shift FF setup wns 368.1 ps, hold wns 12.2 ps
   flat_timing: PASS

Every slice lies within its skew window (D from -4.1 to +5.4 ps at SS and
-0.4 to +10.0 ps at FF), the core_clk spread over all 54,546 register clock
pins is 146.4 ps at SS (622.8 to 769.2 ps), and the worst clock-pin slew is
149.8 ps.

The B0 top on this A0 top (``make b0-top-gds``, ``b0-top-xor`` and
``b0-signoff-top`` with ``B0_TOP_A0`` at this build, the B0 slice of
release 1.0): the base-layer XOR against the A0 top's GDS is clean, and its
sign-off (6 jobs) ends in ``SIGNOFF PASS epd_b0: 29 passed``, with
``frozen`` (8 of 8) and its goals (7 of 7) passing, electrical 13 of 13, DRC
clean in its 1,300 windows, setup +19.6 ps and hold +15.7 ps. Its flat timing
(``make b0-flat-timing``) passes in both modes: setup +19.9 ps at func SS
on ``hyper_valid``, hold +12.2 ps at FF, every slice within its window (D
from -4.1 to +5.4 ps at SS and -0.4 to +10.0 ps at FF).

The hand-off views of both steppings and levels were written from these
tops (``make handoff HANDOFF_TARGETS= TOP_BUILD=...`` in the release folder:
36 files, with the top's Liberty at SS, TT and FF for each stepping, each
corner in a session of its own).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure (sign-off unless marked)
     - top-07, M7 rule on 64 hops
     - top-08, respace stage
   * - sign-off, A0 top
     - SIGNOFF OPEN (27 passed; open: electrical)
     - SIGNOFF PASS (28 passed)
   * - sign-off, B0 top
     - SIGNOFF OPEN (28 passed; open: electrical)
     - SIGNOFF PASS (29 passed)
   * - pins over the slew limit at SS
     - 4 (worst 393.8 ps)
     - 0 (worst hop 297.4 ps, flow)
   * - setup, worst over modes and corners
     - +19.8 ps
     - +19.6 ps
   * - hold, worst over modes and corners
     - +15.7 ps
     - +15.7 ps
   * - cells added by the last stage
     - 108 (the ECO stage)
     - 1 BUFx16f (the respace stage, after the same 108)
   * - wire length
     - 560,574 um
     - 560,492 um
   * - power on the workload at TT
     - 318.9 mW
     - 318.9 mW
   * - flat timing
     - pass (setup +19.6 ps, hold +12.2 ps)
     - pass (setup +20.2 ps, hold +12.2 ps)

What was not done
-----------------

- The results are top-07's stages with the respace stage and the sign-offs
  after them, run by hand. The flow at ``fc18a0a`` runs the respace stage
  inside ``make epd``, but no clean run of it has reached the top's ECO
  stage yet; a clean run may route the ECO stage differently and leave other
  nets to the respace stage.
- The respace stage buffers only a net from one cell to one cell; any other
  net over the limit outside the hops stops the stage with an error. The
  hop rule is only double spacing on M7, so a hop whose L leaves no free
  track would end as a router marker, which also stops the stage.
- The sign-offs were not run with ``--release``.

.. image:: ../doc/pictures/epd_top08.png
   :width: 200

The picture is drawn from the respace stage's final GDS, with
``flow/scripts/layout_picture.py`` (``PICTURE_BUILD`` at that build,
``PICTURE_NAME=epd_top08 PICTURE_SCALE=1.5 PICTURE_DEPTH=2``). It differs
from top-07's only in the eight rerouted nets and the one buffer.
