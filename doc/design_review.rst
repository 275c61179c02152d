Design review
=============

The architecture was checked against the requirements before design work
began, and each fault that could be shown with a concrete case is listed
below with its fix and the test or run that covers it. Rows S1 to S5 come
from a second reading of the architecture. A covering test marked planned
does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 29 22

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - With the projection passes in the order key, value, scale, mean, a
       context is ready at frame phase 54 and its heads wait for phase 32 of
       the next frame. The latency is 241 cycles, the tile loop 257 and the
       mean frame 64.25 cycles.
     - serious
     - Pass priority key, then scale and mean, then value, which gives the
       frame key, scale, mean, value. Each slice holds two latent registers.
     - ``+test=latency``, ``+test=workload``
   * - 2
     - Lane counts other than 8 miss 512/N or 240 cycles. At N = 9 the
       projection array needs 18 weights a cycle from a word of 16, at N = 7
       a position takes 74 to 76 cycles, and at N = 6 the latency budget
       alone reaches 240.
     - serious
     - ``LANES`` stays 8. If the first synthesis is far from 28,000 cells a
       slice, the planned size is corrected instead.
     - sizing record of the first synthesis in ``runs/`` (planned),
       ``+test=workload`` (``FIGURE lanes``)
   * - 3
     - A frame that runs freely from phase 0 makes the latency depend on the
       range decoder. A reply after 2 cycles gives 254 cycles.
     - serious
     - With nothing else in flight each pass starts as soon as its inputs
       are in, and the older slots are scored ahead of the latent.
     - ``+test=latency``, sweeping the reply time from 0 to 16 cycles and the
       arrival phase
   * - 4
     - Valid and a registered ready are high and ``core_rst_n`` falls 0.3 ns
       before an edge. The neighbour retires the beat while the input
       register takes its reset value, and the beat is lost. The other
       handshake outputs behave alike.
     - serious
     - Both edges of each reset are synchronized, and the handshake outputs
       and the functional flops take the same synchronizer output. A beat
       then completes only at an edge at which the logic is out of reset
       (see S2).
     - ``+test=reset_core``, ``+test=reset_apb``, ``+test=reset_both``,
       each at several offsets within a cycle with valid held high
   * - 5
     - BUSY reaches the APB domain two edges late. A weight write 20 ns
       after START still sees BUSY low, ends with OKAY and writes the weight
       store during a frame.
     - serious
     - The APB domain sets BUSY in the cycle in which the START write
       completes.
     - ``+test=apb``, a weight write in the cycle after START, expecting
       PSLVERR and unchanged weights
   * - 6
     - In a one-row stripe followed at once by a new one, the latents of the
       last position of each tile are never called for. Either the latent
       port blocks, or the next stripe takes a stale key and every key is
       one position off.
     - serious
     - Every owed latent beat is accepted, BUSY falls after the last key and
       value are written, and a first position waits for no latent.
     - ``+test=edges``, with case one_row_a followed at once by one_row_b
   * - 7
     - The B0 mean rounding had no shared control. A constant rounding
       input is removed by synthesis with the flops of the discarded bit,
       and B0 would need 16 new flops. A one-lane output stage also delayed
       the last beat by 11 cycles.
     - serious
     - Base means have the output precision, and the mean rounding is the
       requantization of the mean pass, controlled by the ``round_half`` net
       that reaches all 16 requantizers and is live in A0. The output stage
       has four lanes.
     - check of the ``round_half`` fan-out on the A0 netlist (planned),
       ``+test=latency``, B0 equivalence to the changed RTL (planned)
   * - 8
     - The B0 exponent gate has no setup reserve. Spare gates 30 um away add
       about 100 ps at SS to a path that A0 closes with tens of picoseconds,
       and B0 may not resize.
     - serious
     - The table address and the exponents are registered. A0 keeps 120 ps
       of setup slack at SS on these paths by a tighter path constraint, and
       clusters stand within 10 um.
     - slack report of these paths on A0 in ``runs/`` (planned), B0
       ``signoff`` slack (planned)
   * - 9
     - In the func mode ``scan_out`` gets 444 ps, but a chain end in the far
       west slice is about 600 ps from the pin.
     - serious
     - A flop in the elbow at each scan port, stitched as the first or last
       bit of its chain.
     - ``signoff`` slack in the func mode at the top, scan shift simulation
       through all chains (planned)
   * - 10
     - The broadcast depth and the pipeline fills were undercounted. The
       farthest slice is six registers from the port, and each pass has a
       fill of two cycles.
     - minor
     - Slices are ordered on the arms so that slices 7 and 0 are nearest the
       elbow, and the budget is recounted to 203 cycles.
     - ``+test=latency``
   * - 11
     - An average over a whole run reads 64.9 cycles a position (256
       positions in 16,384 + 225 cycles) against a goal without slack.
     - minor
     - ``position_cycles`` is the steady-state interval between the first
       parameter beats of consecutive positions.
     - ``+test=workload``
   * - 12
     - Latency counted from the acceptance of the latent hides a wait at the
       latent port.
     - minor
     - Latency counts from the first cycle in which the last beat is valid.
     - ``+test=latency``
   * - 13
     - The spare mix named a multiplexer, which ASAP7 does not have.
     - minor
     - The mix uses NAND2, NOR2, AND2, OR2, AOI22, OAI22, XOR2, XNOR2,
       inverters and tie cells.
     - spare siting in ``flow/scripts/spares.tcl``
   * - 14
     - A core corner beside the 33 um query store lies more than 30 um from
       any spare, and a 40 um grid over the channels of the top needs 61
       clusters, 3.6% of its cell area.
     - minor
     - The query store keeps off the corners. Clusters are sited by a
       coverage script, in the top on the centre lines of the channels.
     - coverage report of ``flow/scripts/spares.tcl``,
       ``scripts/check_floorplan`` (planned)
   * - 15
     - The reset ports had no timing bound.
     - minor
     - ``set_max_delay`` and ``set_false_path -hold``, each with a written
       reason.
     - ``signoff`` constrained, crossings and exceptions
   * - 16
     - Building the B0 top again would move its cells.
     - minor
     - The B0 top is the A0 top database with the slice views swapped.
     - base-layer XOR against the A0 GDS (planned), ``signoff`` frozen on B0
       (planned)
   * - 17
     - DFFHQx4 has no scan twin.
     - minor
     - It is kept out of synthesis.
     - ``flow/scripts/scan.tcl`` stops on a flop without a twin, scan shift
       simulation (planned)
   * - 18
     - A chain could end on the first stage of a synchronizer.
     - minor
     - The stitching script keeps the first stage off chain ends.
     - ``signoff`` crossings
   * - 19
     - The wording of the cell ceilings did not match the sign-off, which
       lets a synthesized netlist hold 1.5 times the ``cells`` setting.
     - minor
     - Wording only.
     - ``signoff`` size
   * - S1
     - BUSY is cleared only by the done handshake. A core reset during a
       stripe loses the done, and every later weight access fails until the
       APB is reset too. After an APB reset alone, BUSY at 0 admits a weight
       write during a frame, and BUSY at 1 never clears after power-up.
     - serious
     - BUSY resets to 1 and is cleared only when the core reports, through
       a fresh handshake, that it is out of reset, idle and has no start
       pending. A START lost to a core reset sets START_LOST.
     - ``+test=reset_core``, ``+test=reset_apb``, ``+test=reset_both``,
       ``+test=apb``
   * - S2
     - Asynchronous gating of the handshake outputs cannot stop a transfer.
       If ``core_rst_n`` falls 150 ps before an edge, the range decoder,
       which needs ``latent_ready`` 311 ps ahead, still counts the beat
       while the EPD drops it. A little earlier, the ready changes inside the
       setup window of the neighbour. Neither simulation nor timing shows
       it.
     - serious
     - Assertion and release of each reset are both synchronized. The
       handshake outputs and the functional reset come from the same
       clocked synchronizer output, and the minimum reset length includes
       its delay.
     - ``+test=reset_core`` and ``+test=reset_both`` at offsets within a
       cycle, ``signoff`` crossings
   * - S3
     - The B0 compare on the table address need not resolve 12.0. A
       difference of 12.0 plus one score LSB has the address of 12.0, and an
       address that saturates below 12.0 defeats the compare.
     - serious
     - The score format is settled. Scores are rounded to 1/16 before the
       maximum, the address holds up to 255 steps, and ``d > 12.0`` is
       ``a > 192``.
     - ``model/test_model.py`` at 192 and 193 steps in B0, case edges with
       differences of 192, 193 and over 255 steps under ``+test=edges``
   * - S4
     - After a core reset in mid-position the hyper source resumes at beat
       10, and every later position is shifted by ten beats. The ports carry
       no position marker, and nothing reports it.
     - serious
     - After ``core_rst_n`` both neighbours must discard partial and
       outstanding transfers and restart at beat 0 (interface, Resets). The
       testbench restarts its drivers with the reset and checks the stripe
       that follows.
     - ``+test=reset_core``, ``+test=reset_both``
   * - S5
     - The APB chain had ``core_clk`` flops at both ends. The last one
       captures from an ``apb_pclk`` flop across unrelated clock trees and
       loses a bit in shift, which neither timing with asynchronous clocks
       nor a zero-delay shift simulation shows.
     - serious
     - The APB chain has ``apb_pclk`` flops next to its pins. Only the core
       chains have ``core_clk`` end flops.
     - ``signoff`` crossings, in which a scan path between the two clocks
       would be an unlisted crossing, and the scan shift simulation through
       all chains (planned)

Top closure changes
-------------------

The changes of runs/top-05 (the clock trunk's drop buffers and split root
run, the balance stage, the cut rows beside the slices, the spare sizing,
the scan port pipeline in the RTL and the routing layers) were checked the
same way, against the requirements and the changed plan only. Rows T1 to
T11 are the faults that could be shown with a concrete case.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 29 22

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - Setting the chains on global-route estimates with M6 and M7 at a fifth
       of their resistance, for a wide trunk rule, would also have made every
       other clock net on those layers five times too fast, and OpenROAD
       already scales a non-default rule's resistance.
     - serious
     - The wide rule was dropped (the global router stalled or stopped with
       it), and so was the scaling.
     - reroute log, runs/top-05
   * - T2
     - Chains that can only be lengthened move in steps of one BUFx4 (26.6 ps
       at SS), and their FF delay scales unlike a hop's wire, so regions can
       end a step apart and drift at FF.
     - moderate
     - None yet. The balance stage prints each point's extracted arrival.
     - ``signoff`` clocks: port skew 17.3 / 16.0 / 15.2 ps at SS / TT / FF
   * - T3
     - A blockage band of 6 um around the slices could miss a rail whose
       first M6 strap lies up to 6.48 um away.
     - serious
     - The band is 8 um, and a rail check over every row of the core fails
       on any rail with more than 10.8 um between cuts to M3.
     - ``scripts/check_rails.tcl`` (``make checks-top``), widest 5.4 um
   * - T4
     - The cut-row check would have counted the floorplan's tap cells as
       cells in the cut rows.
     - moderate
     - Taps are left out of the check, and the cut removes them with their
       stretch.
     - place stage, runs/top-05
   * - T5
     - Sizing the top's spares for 1.58 times the placed area leaves more
       than 3% if the cells grow by less than 1.32 times.
     - moderate
     - The growth was measured as mostly repair buffers on long nets, which
       the new trunk does not change; the sizing stays and is checked.
     - ``scripts/check_spares.tcl``: 2.65% in runs/top-05
   * - T6
     - The M6 blockage that replaces the abstract's M6 obstruction, put in
       after pdngen, lets pdngen run the core grid's M6 straps across the
       slices, where they meet the slices' own M6.
     - serious
     - The blockage goes in before pdngen (``9b7cdd5``).
     - ``signoff`` lvs (1 short) and drc (12 M6 markers) in runs/top-05;
       a trial pdn stage with no strap over a slice; a whole run is planned
   * - T7
     - The hand-off's slice abstract without its M6 obstruction lets a user of
       that LEF alone route M6 over a slice.
     - moderate
     - None yet; the README and the integration notes name it.
     - planned
   * - T8
     - The margins of a flipped slice must be blocked at its far edge, not
       at its pin edge, or every pin of the south slices would be stranded.
     - serious
     - The blockages are placed from the slice's orientation.
     - ``signoff`` routing, opens 0 of 27,108 nets; a probe found no slice
       pin under a margin blockage
   * - T9
     - The scan pipeline's retiming registers of the top's own chains are
       rewired by stitching, and a bench check on ``scan_out`` cannot hold
       on both the RTL and the netlists, so their mutants survive.
     - moderate
     - Only ``scan_in[4:0]`` and ``scan_out[4:0]`` are listed as inserted;
       the survivor is listed as a miss.
     - ``signoff`` equiv and rtl pass; mutants survivor in
       doc/verification.rst
   * - T10
     - The scan ports of the pipeline need func-mode port budgets, and the
       APB chain's ports its own clock.
     - moderate
     - The constraints already time them.
     - ``signoff`` constrained and crossings pass
   * - T11
     - A cut row's remaining rail, shared with the next row, could still lack
       its cuts.
     - moderate
     - The rail check judges every rail of the remaining rows.
     - ``scripts/check_rails.tcl``

B0 respin logic
---------------

The rewritten B0 section of the specification (the exponent floor built on
the inverted table address, and the rounding change through a spare
tie-low) was checked against the requirements and that section only. The
floor network was evaluated on all 256 addresses and the rounding on means
half an LSB on either side of an integer, both signs, with no fault. Rows B1
to B6 are the remaining findings.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 29 22

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - The A0 constraints keep the table-address to exponent paths 120 ps
       below the period, and B0 is timed with the same constraints. A path
       at zero slack against that bound fails it in B0 even though it meets
       the period.
     - moderate
     - None needed while B0 meets the bound. The B0 slice is timed with the
       A0 constraints, so any such path shows as a setup miss.
     - ``signoff`` slack on ``epd_slice_b0``, ``flow/b0/timing.tcl``
   * - B2
     - The OAI22 has four inputs for three signals. With the AND of bits 7
       and 6 on one input pair and the two OR terms on the other, every
       address is right. Other assignments give wrong exponents from
       address 5 on.
     - moderate
     - The specification names the pins: the NOR2 output on A1 and A2, the
       two OR terms on B1 and B2.
     - equivalence of the B0 netlist to the changed RTL (``signoff`` equiv)
   * - B3
     - The network assumes that each table-address flop holds the true
       address, so that QN is its inverse. An inverter ahead of a D pin
       would flip one term.
     - minor
     - None in the plan. The ECO reads the polarity from the netlist it
       edits.
     - ``signoff`` equiv on ``epd_slice_b0``
   * - B4
     - The clusters beside the exponent registers hold exactly the cells of
       both ports, so an uneven split between the ports leaves one port a
       NAND2 short of its nearest cluster.
     - minor
     - The ECO takes the nearest free spare of each type, from any cluster,
       and prints the cells that it used.
     - ``make b0-eco`` log, ``signoff`` goals on ``epd_slice_b0``
   * - B5
     - A ``round_half`` net with loads other than the 16 requantizers and
       the scan input would see those loads tied low as well.
     - minor
     - The ECO moves only the functional loads and keeps the scan load. The
       B0 bench runs the half-LSB cases of both signs.
     - B0 bench cases ``b0_*``, ``signoff`` equiv
   * - B6
     - "Round half up" gives 0 for -0.5. A convention of rounding away from
       zero would give -1.
     - minor
     - The requirements' wording is kept (toward plus infinity), and the
       reference model and its cases use it.
     - ``tests/cases/b0_*``
