EPD integration notes
=====================

The EPD (``epd``) is a hard macro in the shape of an L, 564.6 x 1,139.7 um
over its bounding box, built in ASAP7. Its eight slices (``epd_slice``) are
hardened once and placed inside it, four in the west arm and four in the
south arm. The top logic sits in the elbow at the southwest, and the range
decoder is expected in the notch at the northeast. The EPD runs ``core_clk``
at 1.125 GHz and ``apb_pclk`` at 100 MHz.

Two steppings are delivered. A0 implements the v1 entropy model. B0 carries
the two v1.1 changes as a metal-only respin of A0: the slice is rewired
through placed spare cells above M1, and the top's own cells and wires are
A0's. Both steppings have the same pins, outline, abstracts, clocks and
power grid, so everything below holds for both unless a section says
otherwise.

Both steppings are signed off at both levels in release 1.2 (run record
release-1.2), built by one clean run of the flow in one session. The
hand-off views below were written from that build, at the end of the same
run.

Pins
----

Coordinates are in the frame of the abstract (``epd.lef``), with the origin
at the southwest corner of the L. The concave corner of the notch is at
(114.05, 231.39) um. Every signal pin is 0.3 um long and lies wholly inside
the die, with one end on the edge.

.. list-table::
   :header-rows: 1
   :widths: 34 8 58

   * - pins
     - layer
     - place
   * - ``hyper_valid``, ``hyper_data``, ``hyper_ready``
     - M4
     - west edge of the elbow, y = 160.4 to 225.4 um, 1 um pitch
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - M5
     - south edge, x = 4.0 to 38.0 um, ``scan_in[i]`` beside ``scan_out[i]``
   * - ``apb_presetn`` and the APB bus
     - M5
     - south edge, x = 40.0 to 102.1 um
   * - ``apb_pclk``, ``core_rst_n``, ``core_clk``
     - M5
     - south edge, x = 106.0, 108.1 and 110.0 um
   * - ``latent_*``, ``param_*``
     - M5
     - south edge of the notch (y = 231.39 um), x = 114.5 to 124.1 um
   * - ``VDD``, ``VSS``
     - M7
     - straps over the whole L (see Power)

The port list and the meaning of each port are given in the EPD interface,
Ports of the top.

Port budgets
------------

Each port delay in the constraints counts from its clock at the mean clock
arrival of the EPD's own registers, not from the clock pin. Your clock tree
must therefore deliver the edge to the neighbouring registers at that mean
arrival (see Clocks). The SDCs find it with ``at_mean_arrival``, from the
sign-off tool's ``sdc.tcl``, which they source. Your timing tool needs that
file or an equivalent ``-reference_pin`` for each port group.

The table gives the func mode. The budget is the part of the period that the
outside may use, and the EPD keeps the rest less the 27 ps of setup
uncertainty. Every minimum delay is 0 ps.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - ports
     - clock
     - input max
     - output max
   * - ``latent_valid``, ``latent_data``, ``param_ready``
     - core_clk
     - 311 ps
     -
   * - ``latent_ready``, ``param_valid``, ``param_data``
     - core_clk
     -
     - 311 ps
   * - ``hyper_valid``, ``hyper_data``
     - core_clk
     - 444 ps
     -
   * - ``hyper_ready``
     - core_clk
     -
     - 444 ps
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
       ``apb_pwdata``
     - apb_pclk
     - 4,500 ps
     -
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - apb_pclk
     -
     - 4,500 ps
   * - ``scan_en``, and ``scan_in`` and ``scan_out`` but chain 4
     - core_clk
     - 444.4 ps
     - 444.4 ps
   * - ``scan_in[4]``, ``scan_out[4]``
     - apb_pclk
     - 5,000 ps
     - 5,000 ps

In the func mode ``scan_en`` is held low by case analysis. In the shift mode
both clocks run at 10 ns and every port gets half of its clock's period
(5,000 ps). ``scan_en`` is then timed from its pin to every scan flop, the
slices' included, from each of the two clocks: to that clock's own flops
as a path of the clock, and to the other clock's flops within one shift
period, so your tester may change it up to 5,000 ps after an edge of either
clock at its pin.
Its insertion delay is given in Clocks. Sign-off
drives every input with a BUFx2 and loads every output with 5 fF.

The reset pins are asynchronous. Their paths to the synchronizers are bounded
to 444.4 ps by ``set_max_delay`` and have no hold check.

Clocks
------

=============  ========  ========  ==========================
clock          func      shift     uncertainty, setup / hold
=============  ========  ========  ==========================
``core_clk``   888.8 ps  10 ns     27 ps / 8 ps
``apb_pclk``   10 ns     10 ns     27 ps / 8 ps
=============  ========  ========  ==========================

The two clocks are asynchronous, and every crossing between them is inside
the EPD. All corners are timed with 5% on-chip variation. If you run the
clocks at other rates, the ``core_clk`` period must be at most a third of the
``apb_pclk`` period in the func mode, because an APB reset must stop the core
side of the START and weight-word handshakes (up to four ``core_clk`` cycles)
before it clears the registers that they read (at least two ``apb_pclk``
cycles after the pin).

The insertion delay below is the mean clock arrival at the top's own
registers, from the sessions that write the hand-off Liberty on the flow's
extraction of issue 27's layout (``make handoff``), without a driver at the
clock pin. B0 gives the same figures.

=======  ========  ========
corner   core_clk  apb_pclk
=======  ========  ========
SS       685.8 ps  121.4 ps
TT       518.8 ps  94.9 ps
FF       420.9 ps  79.4 ps
=======  ========  ========

``scan_en`` has no clock of its own. Flat timing of the routed top with
both levels' netlists and parasitics (``make flat-timing``, runs/issue-27.rst)
gives its insertion from the top's pin:

===========  ===================  ===================  ========
SE pins      SS                   FF                   pins
===========  ===================  ===================  ========
top's own    951 to 1,446 ps      602 to 968 ps        5,168
slices'      1,207 to 3,661 ps    752 to 2,607 ps      6,132 each
===========  ===================  ===================  ========

The latest pins are in ``u_slice_6``, whose SE pins are reached 1,611 to
3,661 ps after the top's pin at SS. The whole path leaves +1,622 ps of slack
at SS against the 5,000 ps budget. Inside the slice, the slice's sign-off
gives at most 2.21 ns from the slice pin (slack +1.16 ns against the 3,500 ps
that its shift constraints leave it). The top's share, up to each slice pin,
is not reported on its own: it is at most the earliest arrival inside the
slice, 1,207 to 1,611 ps, which for ``u_slice_4`` and ``u_slice_6`` is above
the 1,500 ps that the slice's constraints assume. Flat timing, which times
the whole path, is the check that binds. These figures rest on the
typical-only SRAM Liberty and are estimates.

The top's port registers lie within the 44.4 ps (5% of the period) that
sign-off allows around their mean at every corner, and every clock pin is
within the 60 ps slew limit. In flat timing of issue 27's layout every
register of both levels is clocked 622 to 775 ps after the ``core_clk`` pin
at SS. The slices' registers are clocked at means of 719 to 762 ps, of
which 218 ps lie inside the slice, as flat timing reads the slice's tree. The specification derives the insertion from the
trunk (Clock insertion of the top).

Resets
------

Both resets are active low and synchronized, assertion and release, by two
plain flops of the receiving clock, so both clocks must run during reset.
Each pin also has a copy synchronized into the other domain.

================  ==========  =====================  ===============================================
reset             domain      synchronizers          minimum low time
================  ==========  =====================  ===============================================
``core_rst_n``    core_clk    core_clk, apb_pclk     16 ``core_clk`` and 4 ``apb_pclk`` cycles,
                                                     whichever is longer
``apb_presetn``   apb_pclk    apb_pclk, core_clk     the same
================  ==========  =====================  ===============================================

At the nominal clocks the minimum is 40 ns, set by the four ``apb_pclk``
cycles. In the shift mode, with both clocks at 10 ns, it is 160 ns. The
derivation is in the specification, Reset length, and the effect of each
reset in the EPD interface, Resets.

A core reset clears the stripe and every slice, and the ports carry no
position marker, so the EPD cannot tell where a neighbour stands afterwards.
After ``core_rst_n`` the neighbours must therefore discard partial and
outstanding transfers. The hyper-synthesis block restarts at beat 0 of the
first position of the next stripe, and the range decoder drops every latent
beat that it still owes.

Power
-----

.. list-table::
   :header-rows: 1
   :widths: 10 20 40 30

   * - level
     - supply pins
     - layer
     - IR drop share, limit at 0.63 V
   * - slice
     - ``VDD``, ``VSS``
     - M6 straps
     - 2%, 12.6 mV
   * - top
     - ``VDD``, ``VSS``
     - M7 straps, 0.544 um wide at a 10.8 um pitch for each net
     - 1%, 6.3 mV

The static drop of a rail may be at most 3% of the supply across both
levels, and the table gives each level's share. The drop is analysed with
every M7 strap of the top fed from above. In release 1.2's sign-off runs
the slice's worst drop is 0.42% on VDD and 0.49% on VSS, and the top's,
which ends at the slices' supply pins, 0.82% on both rails. The sums are
1.24% on VDD and 1.31% on VSS.

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff``
(``HANDOFF_DIR`` moves it) and lists them with their checksums in
``MANIFEST``. It fails if any view below is missing or empty, if a Liberty
view holds no cell of its level, or if a level's SS and FF views are equal.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - file
     - content
   * - ``epd.gds``
     - layout of the top, the slices' layouts included
   * - ``epd.lef``
     - abstract of the top
   * - ``epd_ss.lib``, ``epd_tt.lib``, ``epd_ff.lib``
     - timing model of the top, one a corner
   * - ``epd.v``
     - netlist of the top, without fill and tap cells
   * - ``epd.spef``
     - extracted wires of the top, without the slices
   * - ``epd_func.sdc``, ``epd_shift.sdc``
     - constraints by mode
   * - ``epd_slice.gds``, ``.lef``, ``.v``, ``.spef``, ``_ss.lib``,
       ``_tt.lib``, ``_ff.lib``, ``_func.sdc``, ``_shift.sdc``
     - the same for the slice, from its sign-off build

==========  =======  ============
corner      supply   temperature
==========  =======  ============
SS          0.63 V   100 C
TT          0.70 V   25 C
FF          0.77 V   0 C
==========  =======  ============

The Liberty views are written for the func mode, one corner per session,
because a session with several corners loaded gives the fast view the slow
clock-to-output delays. You should note the following when you use them:

* They carry no on-chip variation. The model writer sets the derates aside,
  and the SS view comes out the same with and without them, so your own
  derates apply.
* They leave out the driving cell of the constraints, which would otherwise
  be counted in every arc, so your own drivers apply.
* Each clock-to-output arc holds the longest path only. At SS the shortest
  paths were 70 to 225 ps shorter on the four outputs that were compared
  (``param_valid``, ``latent_ready``, ``hyper_ready``, ``apb_pready``), so a
  hold check on an EPD output against the view is optimistic by up to that
  much. Check hold on those paths with the netlist and SPEF.
* ``scan_en`` has no arcs in the func views. Shift timing needs the netlist,
  SPEF and the shift SDC.
* ``VDD`` and ``VSS`` appear as input pins without a supply attribute.
* The clock pins carry ``min_clock_tree_path`` and ``max_clock_tree_path``
  values from the model writer, which were not checked against the
  registers' arrivals. The SS minimum lies below the TT minimum, so take the
  insertion delay from the table in Clocks instead.

The top's view at each corner reads the slice's view of the same corner.

Hand-off by stepping
--------------------

The hand-off holds one folder for each stepping, ``a0`` and ``b0``, and each
of them contains an ``epd_slice`` and an ``epd`` folder with the files of
Hand-off views. B0 changes metal inside the slice only, so the top's own
cells and wires are the same in both steppings. The table gives the source
of each file.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - file
     - ``a0``
     - ``b0``
   * - ``epd_slice.gds``, ``epd_slice.spef``
     - A0 slice build
     - B0 slice build, after its ECO extraction
   * - ``epd_slice.lef``, ``epd_slice.v``
     - written from the A0 slice's final database
     - written from the B0 slice's final database
   * - ``epd_slice_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - A0 slice views
     - B0 slice views
   * - ``epd.gds``
     - A0 top build
     - B0 top build, the A0 top with the B0 slice layout
   * - ``epd.lef``, ``epd.v``, ``epd.spef``
     - written from or copied out of the A0 top build
     - the same files as ``a0``
   * - ``epd_ss.lib``, ``epd_tt.lib``, ``epd_ff.lib``
     - top views with the A0 slice views
     - top views with the B0 slice views
   * - SDC files
     - the project's constraints by mode
     - the same files as ``a0``

``MANIFEST`` in the hand-off folder lists every file with its SHA-256
checksum and its source. Its first two columns can be read by
``sha256sum -c``. To check a copied hand-off against it, together with the
file set and the Liberty checks below, run ``HANDOFF_VERIFY=1
HANDOFF_DIR=<folder> bash scripts/handoff.sh``.

The slice abstract in the hand-off is written with every layer that the
slice uses closed over the block, M6 included. The abstract that the top's
own flow reads from the slice views leaves M6 open, because the top places
its own M6 blockage over each slice, so you must not take that copy for
integration. ``make handoff`` fails in any of these cases:

* an input is missing or empty, the B0 slice's extraction among them,
* a slice or top Liberty view holds no cell of its level, or its SS and FF
  views are equal,
* a hand-off slice abstract has no M6 obstruction, or the views' abstract
  has one,
* the B0 slice abstract differs from A0's in any pin or outside its pins.

It also reports in how many lines the B0 slice and top Liberty views differ
from A0's, without judging the count.

``make handoff`` first remakes both steppings through ``gds``, ``epd``,
``b0-gds``, ``b0-views`` and ``b0-top-gds``. To hand off finished builds as
they stand, set ``HANDOFF_TARGETS`` empty and point ``SLICE_BUILD``,
``TOP_BUILD``, ``B0_BUILD`` and ``B0_TOP_GDS`` at them.

Estimates
---------

These figures rest on models that are not sign-off quality:

* The SRAMs have only a typical Liberty. The constraints derate their
  delays by 10% either way at every corner, but their slow and fast
  behaviour is not modelled, so every slack, clock-to-output and power
  figure of both levels is an estimate.
* For IR drop each 256x128 store is taken at 1.6 mW and the 64x256 store at
  1.2 mW.
* The top is timed against the slice's abstract and timing views. Flat
  timing on the top's sign-off netlist and SPEF of release 1.0 read setup
  -16.9 ps at SS on ``hyper_valid``, which the views do not show, and hold
  -34.8 ps at FF; on release 1.2's it passes in both modes (setup
  +19.2 ps at SS, hold +9.9 ps at FF).

