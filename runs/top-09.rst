top-09: every router range within M7, the top built again from its repair stage
================================================================================

The repair stage's congestion measurement was the last place in the flow
whose router range reached M8: ``flow/epd/repair.tcl`` set
``set_routing_layers -signal M2-M8 -clock M4-M8`` with every M8 track taken
(adjustment 1.0), a workaround from before top-05 for the global router,
which closes the layer just above a block's highest obstruction over the
whole block when that layer is the top one. Since top-05 the slice abstract
ends its obstructions at M5 (``flow/epd/slice_views.tcl``), and every later
stage routes within M2 to M7 with M7 open over the slices. Commit
``eb26416`` sets the repair stage's range to M2 to M7 as well, and no range
of the flow now names M8. The stage writes ``repair.odb`` before that
route, so its database was not expected to change; the run below checks
it, and builds the top again from there.

The run
-------

In the checkout of release 1.1 (runs/release-1.1.rst), pulled to
``eb26416``, ``make epd`` (the flow at its pinned thread counts: 6, and 12
for the balance stage's route and 8 for the ECO and respace stages'). The
A0 slice and the top's stages up to placement read "up to date"; the repair
stage and every stage after it ran again. Every slack figure rests on the
fakeram Liberty, which has only a typical view, so it is an estimate.

The repair stage
----------------

Its log up to ``top: wrote repair.odb`` is the release's line for line. The
new measurement route (M2 to M7) read:

.. code-block:: text

   release 1.1 (M2 to M8, M8 closed)   at global route, setup -4.1 ps (total -7.8 ps), 315 slew violators
   top-09 (M2 to M7)                   at global route, setup -4.5 ps (total -8.8 ps), 278 slew violators

``repair.odb`` itself was not the release's: written out as DEF, four cells
had another orientation (``_13771_`` and ``_13772_``, INVx1, and the two
SDFHx1 registers ``data_out[108]`` and ``data_out[109]`` of
``g_stages[1].g_next.u_broadcast_pipe``, all near (503, 221) um; N against
FN, FS against S). The stage was run a second time in this session, outside
make, on the same ``place.odb``: its DEF equals the first run's of this
session. So the stage repeated within the session but not the run of the
session before on the same inputs and command; the four orientations come
from its detailed placement and mirroring, and why they differ was not
found.

The stages after it
-------------------

By the reroute stage the four cells have the release's orientations again
(the tree and route stages' databases were not compared with the
release's), and every stage prints the release's lines:

.. code-block:: text

   stage     against release 1.1
   cts       the same top: lines
   route     the same top: lines and detailed-routing marker counts
   reroute   the same top: lines and marker counts (48 passes); its database written as DEF equals the release's line for line
   balance   the same top: lines
   eco       the same top: lines and marker counts
   respace   the same top: lines; final.def equals the release's byte for byte (SHA-256 b6d757cc...)

The respace stage's last lines, as in release 1.1 and top-08:

.. code-block:: text

   top: respace, after, extracted, slow corner, setup 18.5 ps (total 0.0 ps), hold 38.5 ps (total 0.0 ps)
   top: respace, after, extracted, fast corner, setup 191.5 ps (total 0.0 ps), hold 15.7 ps (total 0.0 ps)
   top: respace, after, extracted, 0 slew and 0 capacitance violators
   top: respace, after, hops: worst load slew 297.4 ps, 0 over the 320 ps limit

Stage times in this session, beside DRC runs of 6 to 7 cores: repair and
tree stages to 10:37, route to 10:51, reroute 10:51 to 12:25 (94 minutes), balance to
13:20, ECO to 14:40, respace and GDS to 14:51.

The top that the flow at ``eb26416`` builds is therefore release 1.1's A0
top, whose sign-off (``signoff run --release``: SIGNOFF PASS, 29 passed)
and flat timing are in runs/release-1.1.rst; the B0 top is built from it
and the unchanged B0 slice. The full sign-off runs were not repeated on this
build, since they would read the same database, DEF and SPEF. The GDS was
streamed again by the GDS stage, and ``signoff run signoff/epd.toml -j 2
--only lvs,routing`` on this build held it to the database and traced it:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 517 s
           (gds/wires: 0 wires, vias or pins of the database are missing from the GDS;
            gds/cells: 0 cells differ between the GDS and the database; opens 0 of 27131 nets)
   PASS  routing      6 of 6 items passed, 640 s
           (0 nets above M7, 0 violations, 0 shorts, 0 of 27129 signal nets open)
   figures: wire_length_um=5.6049e+05
   SIGNOFF PARTIAL epd (not signed off): 2 passed

More windows for the DRC deck
-----------------------------

``signoff`` runs the kit's deck on a fifth of a die's 10 um windows, and
``--seed`` draws others. While the top was built, ``signoff run ... --only
drc --seed N`` ran on release 1.1's GDS files (the A0 slice, which the run
above did not touch, and the A0 top, which it built again the same):

.. code-block:: text

   level      draw      windows          markers   stock markers (not judged)   time
   epd_slice  release   49 of 242        0         15,965                       in the release run
   epd_slice  seed 2    49 of 242        0         16,468                       1,205 s, 2 cores
   epd_slice  seed 3    49 of 242        0         16,026                       1,376 s
   epd_slice  seed 4    49 of 242        0         14,993                       1,441 s
   epd_slice  seed 5    49 of 242        0         15,987                       1,374 s
   epd_slice  seed 6    49 of 242        0         15,451                       1,351 s
   epd        release   1,300 of 6,498   0         151,230                      in the release run
   epd        seed 2    1,300 of 6,498   0         155,500                      5,811 s, 7 cores
   epd        seed 3    1,300 of 6,498   0         159,761                      about 100 minutes, 6 cores; see below

Seed 3 of the top ended in SIGNOFF FAIL: its deck found no marker, but its
two items that hold the GDS to the database failed (249,285 wires, vias or
pins and 1,323 cells). Its windows were cut from release 1.1's GDS at 13:33
to 13:40, and the run above wrote the top's ``final.odb`` at 14:43 and
``final.gds`` at 14:45, while that draw was still running; its comparison
read files that had changed under it. The same two items on the files as
they stand after the run (the ``lvs`` run above) find 0 and 0. The deck's
result of seed 3 is counted here as a draw of the release's GDS; its failed
items come from running it beside a flow that wrote its inputs, not from
the layout.

The stock-marker counts differ from draw to draw, so each seed drew other
windows. How many windows the draws share was not counted exactly: a count
of each window file's shapes by the 10 um grid cell that most of its
layers' bounding boxes centre on gives 119 distinct windows of the slice's
242 over its six draws, but on the top it puts some nearly empty windows
(a few shapes near a window's edge) into their neighbours' cells, so no
figure is given for the top. The rest of each die
was not checked by the deck in any run.

What was not done
-----------------

- The repair stage's difference from the session before was not traced to
  its cause.
- The full ``signoff`` runs of both tops, flat timing and the project's
  checks were not run again on this build (see above).
