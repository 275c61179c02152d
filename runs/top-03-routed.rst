top-03: the top's clock trunk, routing, GDS and first sign-off run
===================================================================

The top of top-02 went through its clock tree, routing, fill and GDS on the
views of the slice of slice-05, and then through a whole
``signoff run signoff/epd.toml``. Slack below is at SS with the flow's own
estimates unless a column says otherwise.

Clock tree
----------

The stock tree builder, run on the whole top, put its root at the centre of
the L's bounding box, outside the core, and reached the registers 586 to
1,260 ps after the port (674 ps of skew, ``clock_tree_synthesis`` with
clusters of 20 within 30 um). The top's ``core_clk`` is now a trunk
(``flow/epd/cts.tcl``): a root buffer at the port, a hub where the arms meet,
a buffer in each west channel and over each south slice, and a tap in each
of eight regions (the elbow, three channels, four strip segments) under which
the tree builder makes a local tree. Each slice's clock pin hangs on its
region's spine net through a buffer of its own. Delay chains then bring every
region's registers, and every slice's registers through its pin and its
Liberty clock tree path (231 ps at SS), to the latest region.

.. list-table::
   :header-rows: 1

   * - tree
     - latency at SS
     - spread of the region means
   * - stock, whole top
     - 586 to 1,260 ps
     - not balanced
   * - trunk, before the delay chains
     - 387 to 685 ps
     - 300 ps
   * - trunk, after two rounds of chains (this run)
     - 769 to 794 ps
     - 25 ps, slices included

The hops between channels are 227 um of M7 over a slice, about 100 ps each,
and set the insertion delay. Because the port delays count from the
registers' mean arrival, the 5% derates on a 780 ps tree cost every port path
about 80 ps, early and late, that no common path takes back.

Findings on the way
-------------------

- After the tree, ``hyper_valid`` missed setup into the hyper counters by
  34 ps: synthesis had folded the accept into the incrementers' carry chains,
  six gates behind the pin. The counters' next values are now kept wires
  (rtl/hyper_distribution.sv), and the paths met with +10.9 ps.
- ``scan_en`` had become one chain of about 130 buffers, 6.6 ns long. It is
  now a tree in each clock region, split in four by place (552 buffers).
- Port buffers now stand at their ports. Placed among their logic, they left
  the ports' own drivers a 100 um wire.
- Chain 4's scan ports counted from ``core_clk`` while its flops are on
  ``apb_pclk``; both SDCs now give them ``apb_pclk``.
- The input ports need about 90 ps of hold at FF for the same reason as the
  port setup. The HB delay cells are freed for hold repair. On the global
  routes the hold repair stopped at its first move for over 30 minutes in two
  runs, so the route stage repairs hold on placement parasitics.
- At global route, 507 nets broke the 320 ps slew limit, most of them 218 um
  repeater hops over the west slices that the global router ran up the
  slices' own 2.16 um margins on M3. Closing those margins below M7 left nine
  hops with no M7 track beside the straps, and the global route did not
  converge, so the margins stay open (see the closing note of this record).

.. list-table::
   :header-rows: 1

   * - step
     - SS setup (ps)
     - FF hold (ps)
     - slew violators
   * - repair, placement (M2/M5 estimate)
     - +5.7
     - not repaired
     - 18
   * - repair, global route estimate
     - -4.9
     - not repaired
     - 257 to 507
   * - after the tree, repaired and legalized
     - +0.5
     - +6.2
     - not measured
   * - global route
     - -9.0
     - -13.8
     - 507
   * - after repair on the global routes
     - -38.9
     - +3.0
     - 246

The router's own last estimate, after the repair on the global routes, is
-38.9 ps of setup (TNS -1,864 ps) and +3.0 ps of hold at FF, with 246 nets
above the slew limit. The worst are the 218 um hops over ``u_slice_0`` that
the global router runs up the slice's margin on M3 (735.8 ps at
``wire1397/A``).

After detailed routing
----------------------

Detailed routing ended with 0 violations after four passes (9,108, then
1,463, then 0), and the stage filled the rows, extracted the routes and wrote
the GDS (198 MB). On the extracted routes the flow reads:

.. list-table::
   :header-rows: 1

   * - corner
     - setup (ps)
     - setup TNS (ps)
     - hold (ps)
     - hold TNS (ps)
   * - SS
     - -191.7
     - -35,463
     - -117.9
     - -12,575
   * - FF
     - +8.8
     - 0
     - -134.0
     - -23,375

The worst setup paths are the hyper data inputs into ``hyper_data_q`` and
the worst hold paths the broadcast stages from one west channel to the
next. Both come from the trunk. After routing, the taps of the west channels
are clocked far later than balanced:

.. code-block:: text

   tap output (SS, late)   corner 520.4   channel1 823.9   channel2 1016.9   channel3 1075.4 ps
                           strip7 692.2   strip5 693.4     strip3 682.5       strip1 670.4 ps

Each 227 um hop of the west spine came out about 130 ps slower than its
estimate on M7, as the signal hops over the slices did: the global router
runs them up the slices' own margins on lower layers. The strip, which has no
such hops, stayed within 25 ps. The next run has to keep the trunk's hops on
M7 (a layer range or a non-default rule for those eight nets, or the margins
closed with room for the nine hops that overflowed), and then balance the
chains again on extracted parasitics, as a scripted ECO on the routed
database.

First sign-off run
------------------

``signoff run signoff/epd.toml`` on this GDS (patience 2). When this was
written, drc was still running. The rest:

.. list-table::
   :header-rows: 1

   * - checks
     - result
   * - lock, design, size, bench, structure, coverage, mutants, placement,
       crossings, lvs, parasitics, corners, macros, constrained, exceptions,
       sdc, power
     - pass
   * - slack
     - setup -64.3 ps at func SS (hyper_data into ``hyper_data_q``, 149
       endpoints, 4.07 ns in all); hold -117.9 ps at SS, -126.4 ps at TT,
       -134.0 ps at FF (broadcast stages between west channels, 240
       endpoints at FF); output hold -16.7 ps on ``scan_out[44]`` at FF
   * - clocks
     - port skew 88.8 ps at SS against 44.4 ps (all 336 port registers)
   * - electrical
     - 579 pins over the 320 ps slew limit at SS, worst 981 ps at
       ``wire2513/A``
   * - grid, ir
     - 968 supply pins of spare cells on no net (the top's spares are made
       dont_touch, and global_connect skips them), so ir cannot count their
       current
   * - equiv, rtl
     - 40 slice scan inputs (``u_slice_*/scan_in[*]``) rewired after
       synthesis by the top's scan stitching
   * - gatesim
     - every run stops at 0 ns on the slice RTL's assertion in
       ``output_stage.sv`` line 173, before any reset has acted
   * - routing
     - 42 nets with wires on M8, above the M7 limit, near the elbow; the
       global route runs M2 to M8 with M8's capacity taken, and the detailed
       router still used M8 on these

Each miss has its row in ``signoff/pending``. The spares' supplies are
fixed in ``flow/epd/spares.tcl`` for the next placement.

State at the end of this run
----------------------------

Flat timing (``make flat-timing``) on this run's netlist and SPEF. The
shift runs read the same hold misses (-118.5 ps at SS, -134.3 ps at FF) and
meet setup:

.. code-block:: text

   flat_timing: func SS setup wns -174.1 ps tns -30392.0 ps failing 288 worst hyper_data[22] -> u_hyper_distribution.hyper_data_q[22]$_DFF_P_/D
   flat_timing: func SS hold wns -118.5 ps tns -11873.7 ps failing 171
   flat_timing: func SS clock core_clk latency 629.98 ps ... to 1199.30 ps at u_slice_6/u_projection.latent_q[2][86]$_DFFE_PP_/CLK, skew 569.31 ps
   flat_timing: func SS clock_slew core_clk worst 607.32 ps at clkspine_west_2/A, 61649 pins, no clock-path limit in the SDC
   flat_timing: func FF hold wns -134.3 ps tns -22840.5 ps failing 351

The 607 ps slew at the input of the second west spine buffer confirms that
the trunk's hop runs on a resistive layer. ``make handoff`` and the top's scan
shift and reset simulations had not run.
An earlier attempt of this stage stopped at once because ``detailed_route``
no longer takes ``-bottom_routing_layer``; the layers are now set by
``set_routing_layers``.

The project's own checks on the database after the tree
(``make checks-top CHECK_TOP_STAGE=cts``) pass:

.. code-block:: text

   check_vt: ok: SLVT share 10.6%, at most 35%
   check_spares: ok: spares take 83.4 um2 of 4131 um2 of logic cells, 2.02%
   check_spares: ok: every core point within 28.9 um of a spare cluster, worst at (2.2, 226.0)
   check_spares: ok: all 88 spare flops on clock-tree leaves
   check_outline: ok: L area 234235.9 um2 against 234200.0 um2 in the specification (+0.02%)
   check_outline: ok: all 26 channels at most 12 um wide

.. image:: ../doc/pictures/epd_route.png
   :width: 200

The picture is drawn from the top's GDS with ``flow/scripts/layout_picture.py``
(``PICTURE_BUILD=build/epd PICTURE_NAME=epd_route PICTURE_SCALE=1.5
PICTURE_DEPTH=2``). M7, in cyan, carries the west arm's buses over the slices.
