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

Sign-off
--------

``signoff run signoff/epd.toml -j 10 --record`` on this GDS (patience 2)
ended in ``SIGNOFF FAIL epd (not signed off): 19 passed; failed: grid, drc;
open: gatesim, equiv, rtl, routing, ir, slack, clocks, electrical`` after
3,208 s, with its figures in ``runs/signoff.csv`` (power 318.6 mW, the eight
slices at 37.4 mW each):

.. list-table::
   :header-rows: 1

   * - checks
     - result
   * - lock, design, size, structure, bench, coverage, placement, crossings,
       mutants, lvs, power, macros, parasitics, corners, constrained,
       exceptions, sdc
     - pass
   * - grid
     - passes; it failed only on the pending row for the spares' supply
       pins, which this stage connected, and the row is removed
   * - slack
     - setup -56.5 ps at func SS (``scan_in[5]`` into its retiming flop,
       119 endpoints, 2.98 ns in all; top-03: -64.3 ps, 149); hold
       -60.8 ps at SS, -89.8 ps at TT, -108.7 ps at FF in both modes
       (broadcast stages from one west channel to the next, 142 endpoints
       at FF; top-03: -134.0 ps, 240); the output hold miss on
       ``scan_out[44]`` is gone
   * - clocks
     - port skew 48.3 ps at SS (56 of 336 port registers), 46.5 ps at TT,
       45.5 ps at FF (3) against 44.4 ps (top-03: 88.8 ps, all 336)
   * - electrical
     - 502 pins over the 320 ps slew limit at SS, worst 938 ps at
       ``wire2361/A`` (top-03: 579, 981 ps)
   * - ir
     - runs now that the spares are on the supplies, and fails: 24.7% on
       VDD (173 mV at ``clkslice_1``, 507.9 218.4) and 23.6% on VSS (165 mV
       at 110.9 467.1) against 1%. 3,899 instances lie below 1% on VDD,
       among them the whole row at y = 218.43 just above the south slices,
       and 272 on VSS. All but 3 of these lie in four rows 1.08 um from a
       slice's edge (y = 218.43, 240.03 and 694.17 on VDD, 467.1 on VSS),
       which is the halo of the slices' power grid in ``flow/epd/pdn.tcl``;
       those rows' rails likely lack their vias to the straps (not yet
       checked in the layout). Cells need to keep out of those rows at the
       next placement.
   * - routing
     - 104 nets with wires on M8 (top-03: 42)
   * - drc
     - 1 marker, ``M8.S.5`` at (2.59, 681.52), on those M8 wires, in the
       1,300 of the die's 6,498 windows that the deck ran on; 156,956
       markers in 24 rules that stock blocks break too are not judged
   * - equiv, rtl, gatesim
     - unchanged from top-03

Flat timing (``make flat-timing``) on this run's netlist and SPEF:

.. code-block:: text

   flat_timing: func SS setup wns -101.3 ps tns -11352.6 ps failing 247 worst scan_in[5] -> scan_in_retime_5/D
   flat_timing: func SS hold wns -61.5 ps tns -1297.0 ps failing 48
   flat_timing: func SS clock core_clk latency 655.22 ps ... to 1084.25 ps at u_slice_6/u_projection.latent_q[2][86]$_DFFE_PP_/CLK, skew 429.03 ps
   flat_timing: func SS clock_slew core_clk worst 615.78 ps at clkspine_west_2/A, 61663 pins, no clock-path limit in the SDC
   flat_timing: func FF setup wns 91.5 ps tns 0.0 ps failing 0
   flat_timing: func FF hold wns -109.0 ps tns -7772.6 ps failing 189
   flat_timing: shift SS setup wns 303.5 ps, hold wns -61.5 ps; shift FF setup wns 361.8 ps, hold wns -109.0 ps

The flat skew fell from 569 to 429 ps; the worst clock slew is still at the
input of the second west spine buffer, behind the hop on M5.

Other runs on this database:

.. code-block:: text

   scan_shift: PASS 45 chains of epd return 256 bits each after exactly their length, no X (83 s)
   reset_x: PASS every control output of epd known after release, 160 samples (121 s)
   check_vt: ok: SLVT share 10.1%, at most 35%
   check_spares: FAIL: spares take 83.4 um2 of 4423 um2 of logic cells, 1.89%, not 2 to 3%
   check_spares: ok: every core point within 28.9 um of a spare cluster, worst at (2.2, 226.0)
   check_outline: ok: all 26 channels at most 12 um wide
   handoff: 15 files in build/handoff, listed in MANIFEST

The spares fell below 2% because the repairs of the route and reroute
stages added cells; the clusters need to grow at the next placement.

.. image:: ../doc/pictures/epd_reroute.png
   :width: 200

The picture is drawn from this run's GDS with ``flow/scripts/layout_picture.py``
(``PICTURE_BUILD=build/epd PICTURE_NAME=epd_route PICTURE_SCALE=1.5
PICTURE_DEPTH=2``, copied to ``doc/pictures/epd_reroute.png``). M7, in cyan,
now covers the west slices with the data hops.
