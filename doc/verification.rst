Verification
============

The EPD is verified at the top level by one self-checking testbench
(``tb/epd_tb.sv``) against the bit-accurate reference model
(``model/epd_model.py``). The model writes every stimulus and every expected
parameter beat into ``tests/cases/`` (``model/gen_cases.py``). The testbench
loads the weights over APB, plays the hyper-synthesis block and the range
decoder, and compares every parameter beat. The slices are tested where they
stand, as ``dut.u_slice_0`` to ``dut.u_slice_7``.

You run the testbench through the sign-off command, at either level::

   signoff run signoff/epd.toml --only design,bench
   signoff run signoff/epd_slice.toml --only design,bench

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - cases
     - what it checks
   * - ``+test=workload``
     - workload
     - four tiles, range decoder replying after 0 to 16 cycles a beat, then exactly 16; prints the throughput figures
   * - ``+test=latency``
     - latency, latency_full
     - one position in flight: latent ``p`` held until positions ``p+1`` to ``p+3`` are out, then sent after a swept reply time and phase; the second case has five rows, so windows from row 3 on hold all 28 slots; prints the worst latency over both
   * - ``+test=edges``
     - edges, one_row_a, one_row_b, short, latency
     - all four weight sets; five stripes, each START written as soon as BUSY reads 0, with the next stripe's first hyper beat waiting at the port
   * - ``+test=stalls``
     - workload
     - parameter back-pressure with long holds, gaps on the hyper and latent ports, and latents returned in bursts of four positions
   * - ``+test=slice_weights``
     - slice_weights
     - a different weight set in each slice, loaded slice by slice
   * - ``+test=reset_core``
     - workload, short
     - core reset alone in mid-traffic at four offsets within a cycle, at the minimum length; START_LOST; a core reset during a weight-word write; a stripe of 513 rows cut by a reset; the core reset's fall swept in 1.1 ns steps over three ``apb_pclk`` cycles around a START write, where every START that ends without PSLVERR must set START_LOST and every refused one must leave it clear; then a clean decode
   * - ``+test=reset_apb``
     - workload, short
     - APB reset alone during a decode, which must finish; BUSY until the core reports; window accesses with PSLVERR; an access in the first cycle after the reset; then three stripes, each cut by a core reset 50 to 3,000 cycles after an APB reset, which must set START_LOST
   * - ``+test=reset_both``
     - workload, short
     - both resets from scrambled states, swept in 0.83 ns steps over a START and over a weight-word write; no stray stripe; then a clean decode
   * - ``+test=apb``
     - short
     - every register, W1C bits, unmapped addresses, START with ROWS = 0, a weight write in the cycle after START, START and CONFIG while BUSY, accesses during a core reset
   * - ``+test=replies``, ``+test=replies +seed=2``
     - workload, short
     - a reply time drawn once a position (0 to 64 cycles) with parameters taken on most cycles, so that a latent completes in the cycle in which a queued key job is taken
   * - ``+test=stagger``
     - workload, short
     - latents returned in bursts of four that start at tile 3, so that a tile-3 latent runs straight into the last latent of tile 0, then a second stripe

Every run also checks, in every cycle, that ``latent_ready`` is high exactly
when a latent beat is owed, that an offered parameter beat never changes or
falls, that no hyper beat is taken outside a stripe, that the handshake
outputs are low while a reset is in effect, and that BUSY never reads 0 while
the stripe still owes beats. A watchdog ends a run that stalls.

Figures
-------

From ``signoff run signoff/epd.toml --only design,bench`` at the commit that
the README names.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - bound
   * - ``bench_position_cycles``
     - 64
     - 512 / lanes = 64
   * - ``bench_lanes``
     - 8
     - 
   * - ``bench_latency_cycles``
     - 192
     - 240

The latency run measures 124 positions of two-row windows (at most 12
valid slots) at 172 cycles, and 316 positions of the five-row case at 172 to
192 cycles. Its 72 full windows (28 slots, row 3 or later, interior columns)
take 191 to 192 cycles, the worst at position 208 (row 3, column 4), almost
whatever the reply time (0 to 16 cycles) and arrival phase. The run fails if
the full windows miss any of the 17 reply times. This figure follows the
specification's definition, with no other position in flight. Under load
the workload run reads 196 to 258 cycles and the replies run up to 275,
since a latent then waits behind earlier positions; throughput stays at 64
cycles a position there. These loaded figures are notes in the runs' logs
and are not part of the figure.

Coverage and mutants
--------------------

The runs reach 100% of the RTL's lines and branches (``signoff`` coverage).
The mutant check catches 27 of 30 mutants over all modules (bar 85%) and 19
of 20 in control logic (bar 70%) on the RTL with the scan pipeline. The draw
before the pipeline caught 28 of 30, and a second draw (``--seed 2``) 29 of
30 and 20 of 20. The replies and stagger runs were written for three
survivors of the first draw, and catch them. The bench's hyper credit check
was written for a survivor of the pipeline's draw (``credit_two`` of the
hyper distribution stuck at 1) and catches it. Each remaining survivor was
read against the mutated model, and all but the last cannot change an
output:

.. list-table::
   :header-rows: 1

   * - survivor
     - why no output changes
   * - ``reciprocal.sv``: bit 6 of the sum stuck at 0 in ``sum == 0``
     - the sum is 0 or at least 255, so no sum has bit 6 alone
   * - ``projection_array.sv``: tile bit 1 stuck at 0 when the mean pass starts
     - the tile is loaded again before any store, flag or operand reads it
   * - ``value_array.sv``: the step enable of ``exponent_q`` stuck at 1
     - its only reader loads two cycles after a step, when both versions hold the same value
   * - ``projection_array.sv``: ``heads_wait[0]`` of slice 1 resets to 16 (second draw)
     - it counts down to 0 long before the first context after a reset can exist
   * - ``scan_pipeline.sv``: ``g_chain[28].retime_out`` stuck at 1
     - it changes ``scan_out[28]``, which the bench does not check: in the RTL
       the slice chains carry zeros, and in the netlists that the same bench
       runs on they carry the chain flops' data, so no check holds on both.
       This is a listed miss. The scan shift simulation covers the pipeline
       on the netlists, but no test of the RTL does

Two of the catches depend on timing: the slice-4 key job is lost only when a
latent completes in the cycle in which a queued job is taken, and the slice-6
value-array state only for some reply times (78 to 94 cycles in a sweep). If
the slice's schedule changes, the replies run must be checked again against
those mutants.

Checks seen to fail
-------------------

Each fault below was planted in a scratch copy of the RTL, and every run was
repeated. All ten were caught.

.. list-table::
   :header-rows: 1

   * - fault
     - runs that fail
   * - ``latent_ready`` one cycle late
     - all nine
   * - exponent table ``M[9]`` = 174 instead of 173
     - all nine
   * - CONFIG write accepted while BUSY
     - apb
   * - START_LOST never set
     - reset_core
   * - one hyper beat taken past the stripe's last
     - edges
   * - ``param_valid`` gated by ``param_ready``
     - stalls
   * - weight writes always to every slice
     - slice_weights
   * - latent owed count not cleared by a core reset
     - reset_core, reset_both
   * - WEIGHT_REJECTED never set
     - reset_apb, apb
   * - key job pushed although taken at once, every slice
     - workload, edges, reset_core, reset_apb

The model's self-checks (``python3 model/test_model.py``) recompute every case
file and fail on a corrupted expected beat.

Layout and timing checks of the project
---------------------------------------

The targets that ``signoff`` does not measure have checks of their own. Each
prints an ``ok`` or ``FAIL`` line for every item and exits non-zero on a
failure, a missing input or an unparsed report. ``make checks-bad`` builds a
bad input for each from a good database in ``build/checks/bad`` and expects
the check to fail.

.. list-table::
   :header-rows: 1

   * - check
     - what it measures
     - bad input that it failed on
   * - ``scripts/check_vt.tcl``
     - SLVT share of the standard cells, at most 35%
     - 21,502 cells swapped to SLVT (56.3%)
   * - ``scripts/check_spares.tcl``
     - spares 2 to 3% of the logic cell area, every gate type of the
       specification in each cluster, a cluster within 30 um of every point
       of the rows, spare flops on clock leaves, scan_en and chains
     - nine clusters deleted (1.34%, a point 124.6 um away); one spare flop
       moved to the clock port and one scan input tied low
   * - ``scripts/check_outline.tcl``
     - the slice rectangular at 53% starting utilization, the L's outline
       and area against the specification, channels at most 12 um
     - slice core widened by 10% (48.2%); ``u_slice_2`` moved 6 um north
       (a 17.88 um channel)
   * - ``scripts/check_b0.tcl``
     - ``round_half`` reaching all 16 accumulators; the hold slack into the
       exponent and table address registers unchanged when the SDC's pin
       uncertainties come off, so that their hold uncertainty is the clock's
       8 ps; and 120 ps of setup slack at SS on the exponent registers and
       the table address, with the SDC's extra 120 ps taken off
     - lane 5 cut from ``round_half``; twenty buffers ahead of every
       exponent register (-127.7 ps left); the constraints without the
       respin registers' hold line (their hold slack 8 ps higher)
   * - ``scripts/flat_timing.sh``
     - setup and hold of both levels flat in ``sta``, func and shift at SS and
       FF, with the top's SPEF and each slice copy's SPEF by ``-path``;
       clock latency, skew and clock-pin slew; each slice's register
       arrival against its stage registers', within the specification's
       window
     - a missing SPEF, a 400 ps period with a 20 ps clock slew limit, 100
       nets taken out of a SPEF, unparsable reports, a crashed ``sta``, one
       slice's ``core_clk`` made 150 ps late (``scripts/flat_timing_bad.sh``)
   * - ``scripts/handoff.sh``
     - every hand-off file of both steppings and levels present and
       non-empty, each Liberty view holding its cell and differing between
       SS and FF, the slice LEF a full abstract with M6 obstructions, equal
       pins in the A0 and B0 slice abstracts, checksums against the MANIFEST
     - missing and empty inputs, a renamed Liberty cell, equal SS and FF
       views, a stripped or full abstract in the wrong place, a moved pin,
       a tampered hand-off folder
   * - ``scripts/base_xor.py``
     - every layer below M1 of a B0 GDS equal to its A0 GDS
     - a GDS with one cell moved, a missing GDS (``make b0-checks-bad``)

``make scan-shift`` shifts a pattern through all 45 chains of both levels'
netlists, and ``make reset-x`` releases both resets from an all-unknown state
in Icarus and checks that no control output stays unknown.

Not covered
-----------

- No stripe of more than five rows is decoded to its end; 513 rows are
  started and cut by a reset.
- Seeds 1 and 2 are run, the second in the replies run only.
- The scan shift simulation has zero delay, so it checks the order of the
  clock domains along each chain, not their timing. It runs with
  ``apb_pclk`` at four phases (0, 1/4, 1/2 and 3/4 of the 10 ns shift
  period) against ``core_clk``. A chain that ends on a flop of the wrong
  domain shows only at phases above one half (``--bad-end`` moves the APB
  chain's last flop to ``core_clk`` and fails at 3/4 only), and by the same
  reasoning a wrong first flop would show only below one half, which has not
  been simulated.
- The hyper credit check of the bench (a beat ``h`` is accepted only while
  ``h < g + 64``, with ``g`` the beats gathered) relies on the gather reading
  at most 16 beats ahead of the port, a depth taken from the RTL and not
  from the specification.
- The flat timing window for a slice (-28 to +82 ps at FF) is derived from
  the specification's figures. On a slice made late on purpose, flat hold
  already failed from about +71 ps on D pins and +49 ps on scan inputs, so
  the window's late edge is looser than the hold check it stands for, and
  flat hold remains the binding test. The slice insertion that flat timing
  measures (132 ps at FF, 218 ps at SS) is also below the figures that the
  window was derived from (147 and 231 ps).
- The B0 slice Liberty gives 3.57 um2 less area than A0's, although both
  databases hold the same 345,860 instances of the same masters (21,244.475
  um2 in all); the cause was not found.
