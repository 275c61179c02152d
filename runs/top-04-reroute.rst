top-04: the top routed again with its long hops held to M6 and M7
===================================================================

The routed top of top-03 missed hold by 134 ps and had 88.8 ps of port skew
because its west clock spine ran up the slices' own 2.16 um margins on M5,
about 130 ps slower a hop than estimated. The same margins carried the data
hops over the west slices on M3, up to 981 ps of slew. This run adds a stage
after ``route``: ``flow/epd/reroute.tcl`` (``make epd-reroute``, flow at
commit ``3321c9e``). Slack below is the flow's own, at SS for setup and FF
for hold, unless a line says otherwise.

What the stage does
-------------------

- It connects the 968 supply pins of the spare cells (484 cells), which
  global_connect skips because the spares are dont_touch. The supply fix of
  ``flow/epd/spares.tcl`` moved here, so that the placed top stays the one
  that was built.
- It removes every wire of the routed top and routes it again. The global
  router gives its clock layer range to every clock-typed net that drives no
  register clock pin. The stage sets that range to M6-M7 (M8 without
  capacity, as in the route stage) and types the 905 data nets that span a
  west slice ``CLOCK`` for the global routes only, so that the trunk (root,
  hub, spines) and these hops are routed with the clock's range.
- It balances the delay chains ahead of the eight region taps and the eight
  slice buffers again, on the global routes, in two rounds: the latest point
  that the chains can reach was 834.3 ps, and every point ended between
  820.7 and 846.4 ps (10 delay buffers added, 3 taken out).
- It repairs slew and setup on the global routes and hold on placement
  parasitics, as the route stage does, and routes in detail with an M8
  blockage.

Two attempts before it
----------------------

- An ECO that kept the other wires and rerouted only the trunk, the hops
  and the 42 nets on M8 stopped in the detailed router's third pass, after
  49 minutes, on a pin without an access point::

     [ERROR DRT-1231] Pin g_stages\[1\].g_next.u_broadcast_pipe.data_out\[54\]$_DFF_P_/SI does not have access point

  An incremental global route on that database had also kept every net on
  its old guides. A whole global route routes only the nets that have no
  wires and keeps the others' guides, which is what the stage now uses.
- The stage's first run routed with 0 violations in 46 minutes, found 104
  nets with wires on M8 and stopped before writing its database. The
  database is now written first, and the count is reported.

Global routes and estimates
---------------------------

.. list-table::
   :header-rows: 1

   * - step
     - SS setup (ps)
     - FF hold (ps)
     - slew violators
   * - global route
     - -22.9
     - -13.7
     - not counted
   * - delay chains set again
     - -2.7
     - +11.5
     - not counted
   * - hold repair, placement parasitics
     - +0.3
     - +1.6
     - not counted
   * - after repair, global routes
     - -34.4 (TNS -1,271)
     - +13.5
     - 173

The global router held the hops mostly: 119 of the 905 have no guide on
M7. It did not hold the whole trunk: ``clknet_west_1``, the spine from the
first channel to the second, got guides on M4 and M5 and one on M7, and the
trunk as a whole got 72 guides on M4 and 58 on M5 where its pins need 33
each. In the ECO attempt above, whose global route ran only on the rerouted
nets, every trunk net had its guides on M6 and M7. The cause is not found.

After detailed routing
----------------------

Detailed routing ended with 0 violations; 104 nets have 208 um of wire on M8
in all, despite the routing layers and the blockage. On the extracted
routes:

.. list-table::
   :header-rows: 1

   * - corner
     - setup (ps)
     - setup TNS (ps)
     - hold (ps)
     - hold TNS (ps)
   * - SS
     - -95.0
     - -9,823
     - -60.8
     - -1,265
   * - FF
     - +106.8
     - 0
     - -108.7
     - -7,196

Against top-03 (SS setup -191.7 ps, FF hold -134.0 ps on the same
extraction), both improve. The worst setup path is now the scan input
``scan_in[42]`` into its retiming flop, and the worst hold path still the
broadcast stages from one west channel to the next. 502 pins are over the
slew limit at SS (top-03: 579), worst 920 ps at ``wire696/A``.

The clock, point by point (SS, late, registers' mean arrival; a slice's is
its pin's arrival plus its view's 231 ps):

.. code-block:: text

   global routes   all sixteen points 820.7 to 846.4 ps
   extracted       corner 756.6  channel1 829.7  channel2 974.1  channel3 1063.6
                   strip7 788.9  strip5 775.0    strip3 768.5    strip1 749.5
                   u_slice_0 780.9  u_slice_2 831.6  u_slice_4 1006.4  u_slice_6 1070.0
                   u_slice_7 783.6  u_slice_5 768.3  u_slice_3 767.9   u_slice_1 757.6

The spread fell from 555 to 314 ps. The spines, as routed and extracted
(arrival at the next spine buffer's input, SS, late):

.. code-block:: text

   net             length      on M7/M5       R        C       hop
   clknet_hub      439.5 um    350.8 on M7    6.0 kohm 70.7 fF  clkspine_west_1/A at 234 ps
   clknet_west_1   290.3 um    226.9 on M5    5.9 kohm 68.4 fF  clkspine_west_2/A at 511 ps, slew 616 ps
   clknet_west_2   290.9 um    229.1 on M7    4.1 kohm 57.1 fF  clkspine_west_3/A at 727 ps, slew 355 ps
   clknet_west_3    56.9 um     48.6 on M6    1.0 kohm  5.7 fF

The hop left on M5 takes 277 ps and the hop on M7 216 ps: M7 helps, but
with about 0.2 fF/um extracted, a 290 um spine behind a BUFx12 is still
twice the 100 ps that placement estimated. The global-route estimates put
the two upper channels 145 and 228 ps earlier than the extraction does, so
the chains set on the global routes could not see it. The next steps are to
give the trunk's hops a wider rule on M7 and to hold every hop there (fixed
wires drawn before the global route, or the partial global route that held
them), and then to set the chains on the extracted routes as a scripted ECO
that routes from the guides, which avoids DRT-1231.

Sign-off and checks
-------------------

See the sign-off section added below when the run has finished.

.. image:: ../doc/pictures/epd_reroute.png
   :width: 200

The picture is drawn from this run's GDS with ``flow/scripts/layout_picture.py``
(``PICTURE_BUILD=build/epd PICTURE_NAME=epd_route PICTURE_SCALE=1.5
PICTURE_DEPTH=2``, copied to ``doc/pictures/epd_reroute.png``). M7, in cyan,
now covers the west slices with the data hops.
