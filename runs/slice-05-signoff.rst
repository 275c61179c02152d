slice-05: register arrays by element, 20 ps of hold, and a clean rtl check
==========================================================================

The last sign-off run of slice-04 left ``rtl`` open with 484 registers and
16 SRAM data inputs whose next states differed from the RTL, all element 1
of an array or fed by one. The netlist named them so::

   u_control.key_jobs[0][0] .. [0][3], u_control.key_jobs[1][0] .. [1][3]

where the RTL has ``logic [1:0] key_jobs [4]``. Yosys's memory passes had
merged neighbouring elements into words of twice the width (the shift
``key_jobs[i] <= key_jobs[i + 1]`` reads two neighbours), and the flops took
the merged word's name, so ``key_jobs[1][0]`` held bit 0 of element 2. The
check pairs registers by name, and pairs of the same name compared different
bits. equiv passed because both of its netlists share the naming, and the
bench passed because nothing was wrong with the logic.

The fix is a canonicalize hook (``flow/epd_slice/canonicalize.tcl``) that
maps every register array to one flop per element before synthesis runs its
memory passes. The top uses the same hook. The netlist then names
``key_jobs[1][0]`` as element 1, bit 0. The RTL is unchanged.

The same rerun raised the hold margin of the tree and route stages from 10
to 20 ps, because 10 ps had come out at +4.1 ps in sign-off and flat timing
reads a few ps worse. The thread count of the slice flow is pinned at 6.

.. list-table::
   :header-rows: 1

   * - figure
     - slice-04
     - slice-05
   * - synthesized cells
     - 47,192
     - 47,918
   * - core
     - 105.08 x 210.33 um
     - 105.19 x 210.87 um
   * - setup slack, func SS (signoff)
     - +25.5 ps
     - +27.9 ps
   * - hold slack, worst mode at FF (signoff)
     - +4.1 ps
     - +11.7 ps (shift), +12.4 ps (func)
   * - cell area, placed cells
     - 6,966 um2, 52,522
     - 7,333 um2, 57,643
   * - clock latency, skew, clock-pin slew (SS)
     - 257 ps, 27.6 ps, 31.5 ps
     - 261 ps, 28.0 ps, 36.6 ps
   * - IR drop
     - 0.57%
     - 0.46% (3.2 mV)
   * - power on the workload (TT)
     - 37.2 mW
     - 37.4 mW (18.7 mW in the SRAMs, an estimate from their typical Liberty)
   * - DRC, router violations, LVS
     - 0, 0, pass
     - 0, 0, pass
   * - rtl
     - 484 registers differ
     - pass; 6 of 19,196 compare points rest on 20,000 random cycles

The first whole run of this build (``signoff run signoff/epd_slice.toml``)
passed 26 checks. It failed rtl only because its pending row no longer had
anything failing under it, and record because the figures of
runs/signoff.csv were those of slice-04 (cell area +5%, wire length +7%).
The row was removed and the run repeated with ``--record``.

Not checked here: the slice's timing inside the top, which flat timing
covers (scripts/flat_timing.sh), and the SRAMs' slow and fast behaviour,
which their typical-only Liberty cannot show.

.. image:: ../doc/pictures/epd_slice_route.png
   :width: 200
