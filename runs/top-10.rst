top-10: the top built again from an empty build, without mirroring, with a respace attempt loop
===============================================================================================

Issue 19 reported that release 1.1 does not rebuild from a clean checkout:
on another machine of the project's kind, plain ``make signoff`` at
``bc73166`` built and signed off both slices as the release did, figure for
figure, but the top's layout left release 1.1's from its repair stage on
(293 slew violators at the repair stage's measurement route, against 278 in
top-09; 75 hold cells in the ECO stage, against the release's 88), and the
respace stage stopped: its router reported 0 markers for the six hops it
spaced, and the rule check on the spliced database then found four M5
markers between a spaced hop (net1275) and a held neighbour (net1273).
That build is not in this repository's reach; this run looks for the
cause here, changes the flow, and builds the top again from an empty
``build/epd``.

Every slack and power figure below rests on the fakeram Liberty, which has
only a typical view, so each is an estimate.

Where the top stops repeating
-----------------------------

The top's stages were run again outside make, at their pinned thread count
(6), on databases of the release checkout (the A0 slice views and the
top's ``pdn.odb`` and ``place.odb`` of release 1.1's build), and each
result was written out and compared instance by instance (name, cell,
location, orientation):

.. code-block:: text

   stage    input                  runs here   result
   place    release's pdn.odb      2           equal to each other byte for byte; 3 cells
                                               mirrored otherwise than in the release's place.odb
   repair   release's place.odb    3           three different repair.odb files: 2 to 8 cells
                                               mirrored otherwise between any two of them, and
                                               against the release's (2 to 6) and top-09's (4);
                                               the third run, with address randomization off
                                               (setarch -R), differed from both others as well

Every difference is a mirror flip about the cell's vertical axis (R0
against MY, MX against R180) of an INVx1 or SDFHx1 cell in the rows at
y = 220 to 224 um; no cell moved or changed its master. Only
``optimize_mirroring`` flips cells that way, and it runs at the end of
both stages. With it left out of the repair stage (a copy of the script),
two runs on one ``place.odb`` gave the same ``repair.odb`` byte for byte.
Why the command flips other cells from run to run was not read in its
source; it flips a cell whenever that does not lengthen its nets, so on a
tie the outcome depends on the order of its candidates.

This is the likeliest source of what issue 19 saw: a flip moves a pin by
at most a cell's width, but every later stage routes, repairs and inserts
cells on what the stage before left, and a different pin position is a
different route.

The changes (``7134e98``)
-------------------------

- ``optimize_mirroring`` is left out of the top's place and repair
  stages (``flow/epd/place.tcl``, ``flow/epd/repair.tcl``). On the repair
  stage's own estimate this leaves more pins a few picoseconds over the
  slew limit before the tree (184 pins, the worst 6.3 ps over, against 32
  with the flips) and 300 slew violators at the measurement route (277
  with them); the later stages repair slew on extracted routes. The slice
  flow (``flow/scripts/place.tcl``) still mirrors: issue 19's slice came
  out figure for figure as the release's, and no run here has shown it to
  vary.
- The respace stage routes, splices and checks in a loop of up to four
  attempts (``flow/epd/respace.sh``), as the B0 slice ECO does
  (``flow/b0/eco.sh``): a rule marker between a rerouted net and a held
  net is kept, and the next attempt puts a 4 nm square cap on each corner
  of that held net inside the marker, which the router then keeps clear
  of. A marker between rerouted nets alone, a failed route, or a fourth
  failed attempt still stops the stage. The caps' code moved from
  ``flow/b0/route.tcl`` to ``flow/scripts/held_route.tcl``, which both
  use. Tried on top-09's ``respace.def`` with one made-up spot on a held
  M5 corner: ``1 held nets with corners found too close in earlier
  attempts, 1 corners capped``, and the seven nets routed.
- The reroute and ECO stages route at 12 threads, like the balance stage
  (``TOP_ROUTE_CORES``, ``TOP_ECO_CORES``); they ran at 6 and 8, so
  their results were going to change with the mirroring in any case.

The build
---------

In the checkout of release 1.1 (runs/release-1.1.rst), pulled to
``7134e98``, ``build/epd`` was moved away whole, so the top began empty:
``make epd`` ran every top stage from the slice views on. The A0 slice's
build was kept: its inputs did not change, its stamps matched, and issue
19's slice, built on another machine, gave release 1.1's figures to the
picosecond. The B0 slice ran again beside it (``make b0-signoff-slice``),
since its routing script changed: its ECO routed the 35 changed nets clean
in its fourth attempt, after caps on the held corners that the first
three attempts' checks found (release 1.0's needed five).

Repeats of the new flow's stages
--------------------------------

Each of the first stages was run a second time outside make, on the
build's own input database, at the stage's thread count, and its output
database compared byte for byte with the build's (``cmp``):

.. code-block:: text

   stage    threads   second run against the build
   place    6         equal byte for byte
   repair   6         equal byte for byte
   cts      6         equal byte for byte
   route    6         equal byte for byte (its detailed route included)

The reroute, balance and ECO stages, each an hour or more of detailed
routing, were not run twice.

The reroute stage was run a second time too, outside make, at its 12
threads and at low priority beside the build's balance and ECO stages:
every line of its log but the times equals the build's, and the DEF
written from each ``reroute.odb`` is the same byte for byte. The two
``reroute.odb`` files themselves differ in 1,540 bytes, in one stretch
about 200 kB into the file, where the database keeps technology data; what
those bytes hold was not found.

The stages of the build
-----------------------

.. code-block:: text

   stage      time     threads   lines
   place      192 s    6
   repair     89 s     6         setup +4.7 ps, 51 slew violators on the placement estimate;
                                 at the measurement route -5.2 ps, 232 slew violators
   cts        69 s     6
   route      416 s    6         after repair, 0 slew and 0 capacitance violators
   reroute    1936 s   12        0 nets with wires on M8 (release 1.1: 78 minutes at 6)
   balance    1662 s   12        50 slew violators after the balance (release 1.1: 67)
   eco        2451 s   12        44 port hold cells, 56 cells added and 15 resized; 0 markers;
                                 extracted: setup +16.3 ps (SS), hold +15.7 ps (FF),
                                 6 slew violators, worst hop 391.4 ps, 3 hops over 320 ps

The respace stage, as committed at ``7134e98``, found seven hops over the
300 ps target and one other net over the 320 ps limit, ``_03155_``: a
90 um strip net from a scan flop's QN (SDFHx1) to a scan input beside it
and an INVx1 at its far end, 330.7 ps there. It stopped, as the known
limit said it would: only a net from one cell to one cell was buffered.
Three changes followed, each run on the same ECO stage output:

- ``fde5881``: any net between cells is buffered. The buffer drives the
  loads over the limit (here both), stands halfway along an L from the
  driver to their centre, outside the slices, and is a BUFx4f of the
  driver's threshold flavour unless the driver is a buffer. Its corner
  rule put the buffer at one end of a straight net. The route then kept
  two M2 shorts at the new buffer's pins with held wires through all 24
  iterations, and its stubborn-tile iterations peaked at 45 GB at 12
  threads; the stage stopped on the router markers.
- ``d6f8cc7``: the nets on M1 to M3 within a micron of a new buffer were
  routed again with the picked nets (68 of them), and the route was
  pinned at 8 threads. After eight iterations it still had 18 markers on
  M2 to M7, and the run was stopped.
- ``527a7b3``: only the signal nets with an M1 or M2 wire or via over the
  buffer's cell box are routed again: 7 nets, among them both that had
  shorted. 16 nets routed with 0 router markers (145, 19, 12, 5, 5, 3, 3,
  0 over the iterations). The rule check on the spliced database then
  found 9 markers (5 corner spacing, 3 line-end keep-out and 1 line-end
  spacing, on M3 and M4) between rerouted nets and 6 held ones, and the
  stage's new loop routed again with those corners capped: 4 of the 6
  held nets had a corner inside a marker, and the second attempt still
  left 5 markers, so the run was stopped.
- ``981f007``: from the second attempt on, the held nets of the earlier
  markers are routed again with the picked ones (a clock net stays held
  and capped). The four attempts, each with 0 router markers:

  .. code-block:: text

     attempt   nets routed   rule markers after the splice
     1         16            9 (6 held nets)
     2         22            4 (new held neighbours in the strip, one a clock leaf net)
     3         25            1 (M2, beside the new buffer)
     4         26            5 (M3, x = 120 to 200 um, y = 218 to 221 um)

  Each attempt took new neighbours of the strip's dense M2 and M3 wires
  into the route, and the markers moved with them: the stage stopped after
  its fourth attempt (59 minutes).
- ``a73fd9b``: the buffer stands beside the driver when the driver is no
  buffer. A scan flop's QN is slow for its weak drive, not for the RC of
  90 um of wire, which a BUFx4f drives well; beside the driver, the new
  buffer's net can take the tracks that the old net leaves free, where a
  buffer halfway along put two new nets through the strip.

The respace stage at ``a73fd9b``
--------------------------------

``make epd`` on the same ECO stage output (2,073 s, with the first
session's pick and buffer):

.. code-block:: text

   top: respace, net _03155_ 330.7 ps from g_stages[7].g_first.u_broadcast_pipe.stage[0], 2 of its 2 loads
        over the limit, respace_buffer_09426 BUFx4f_ASAP7_75t_L put at (101.44, 219.91)
   top: respace, respace_buffer_09426 legalized at 101.142 220.05
   top: respace, 4 nets routed again to free the new buffers' pins   (a clock leaf net over it stays held)
   attempt 1: 13 nets, 0 router markers; 4 rule markers on M4 between the spaced hop net3403 and the held net3791
   attempt 2: net3791 routed again with them; 0 router markers; 0 rule markers
   top: respace, after, extracted, slow corner, setup 15.4 ps (total 0.0 ps), hold 28.5 ps (total 0.0 ps)
   top: respace, after, extracted, fast corner, setup 177.7 ps (total 0.0 ps), hold 15.7 ps (total 0.0 ps)
   top: respace, after, extracted, 0 slew and 0 capacitance violators
   top: respace, after, _03155_ 29.6 ps, respace_net_09426 120.1 ps
   top: respace, after, hops: worst load slew 298.9 ps, 0 over the 320 ps limit

The seven spaced hops read 89.7 to 173.8 ps afterwards, and net3791, routed
again in the second attempt, 184.4 ps. These are the flow's own figures on
its own extraction; the GDS was streamed (21 s).

.. image:: ../doc/pictures/epd_top10.png
   :width: 200

The picture is drawn from top-10's GDS with ``flow/scripts/layout_picture.py``
(``PICTURE_NAME=epd_top10 PICTURE_SCALE=1.5 PICTURE_DEPTH=2
PICTURE_PREFIX=top``). Like top-08's, it shows the hops on M7 in cyan over
the west slices; the layout differs from release 1.1's cell for cell, since
no cell is mirrored and every stage from placement on routed another
layout.

Sign-off runs on top-10
-----------------------

In the same checkout, after ``make epd``, and within what was left of the
session (release 1.1's ``build/signoff/epd`` and ``epd_b0`` moved away
first):

.. code-block:: text

   make signoff-top TOP_SIGNOFF_JOBS=4 SIGNOFF_FLAGS="--only <every check but drc, bench, coverage, mutants>"
     SIGNOFF FAIL epd: 24 passed; failed: goals; not applicable: lock, frozen, antenna, rebuilt, faults;
     not run: bench, coverage, mutants, drc
     setup +15.678 ps, hold +15.6 ps, 318.88 mW, cell area 4,462.8 um2, wire 560,030 um; record 14 of 14
   make b0-signoff-top TOP_SIGNOFF_JOBS=4 SIGNOFF_FLAGS="--only <the same>"
     SIGNOFF FAIL epd_b0: 25 passed; failed: goals; not applicable: lock, antenna, rebuilt, faults;
     not run: bench, coverage, mutants, drc
     0 cells added, removed or moved, 0 nets rerouted; setup +15.678 ps, hold +15.61 ps, 318.92 mW
   signoff run signoff/epd.toml -j 10 --only drc --out build/signoff/epd-top10-drc
     PASS drc, 3 of 3 items (SIGNOFF PARTIAL: the one check); the deck ran on 1,300 of the die's
     6,498 windows; 2,533 s
   make flat-timing      PASS: func SS setup +19.2 ps, func FF hold +9.9 ps
   make b0-flat-timing   PASS: func SS setup +20.7 ps, func FF hold +9.9 ps
   make checks-top       exit 0
   make b0-xor, b0-checks-bad, checks-slice   exit 0 (on the B0 slice built in this session)
   make b0-top-xor       exit 0 (base layers of the B0 top equal A0's)
   make scan-shift       PASS: 5 chains of the slice; 45 chains of the top at apb_pclk phases 0, 0.25, 0.5, 0.75
   make reset-x          PASS at both levels

``goals`` failed in both runs for one reason only: its throughput and
latency items read figures that the ``bench`` check measures, and these
runs left ``bench`` out. Every other item of ``goals`` passed (the die area,
and at B0 no cell added, removed or moved and no net rerouted). The
layout-dependent checks all passed, ``slack``, ``electrical``, ``lvs``,
``routing``, ``ir``, ``power`` and ``record`` among them. These are not a
sign-off: only one whole run of each top, with ``drc`` and the benches, can
give SIGNOFF PASS.

Host
----

top-10 ran on the host of release 1.2 (runs/release-1.2.rst, Host): an AMD
EPYC of family 25, model 1, with 15 cores and 47 GB. Release 1.2 built the
top again there in the next session, and every stage's DEF equalled
top-10's.

What was not done
-----------------

- No whole sign-off run of either top; see above.
- No clean ``make signoff`` from an empty ``build/``: the A0 slice's build
  and sign-off run were release 1.1's (its inputs did not change).
- The balance and ECO stages were not run twice; the reroute stage's
  database differed in 1,540 bytes from its repeat, and what they hold was
  not found.
- Why ``optimize_mirroring`` differs from run to run was not read in its
  source.
- The respace stage's route among held wires is still its weak part: its
  first two changes here stopped on router markers, and its third on rule
  markers that moved with each attempt. The change that worked, a buffer
  beside its weak driver, was tried on this one layout only.
