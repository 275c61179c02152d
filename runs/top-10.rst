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
