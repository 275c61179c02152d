Antisana-EPD specification
==========================

The entropy-parameter decoder (EPD) gives the range decoder a mean and a
scale index for each of the 128 latent channels of every position. It runs an
attention context model over the already decoded latents of a causal window of
four rows by eight columns. The chip carries two EPDs, one per decode pipe.

Eight identical slices (``epd_slice``, instances ``u_slice_0`` to
``u_slice_7``) each own 16 channels. Slice ``s`` owns channels ``16s`` to
``16s+15``. The slices never exchange data, so each one is a complete
attention model of its 16 channels. The top (``epd``) holds the APB register
file, the weight loader, the hyper-feature distribution, the latent
broadcast, the parameter gather and the sequencer.

The core clock ``core_clk`` runs at 1.125 GHz (888.8 ps) at the SS corner,
0.63 V and 100 C. The APB clock ``apb_pclk`` runs at 100 MHz and is
asynchronous to it. The lane count ``LANES`` (N) is 8.

Normal operation
----------------

You load the weights over APB while the decoder is idle, write the number of
rows and the weight set, and write START. The decoder then takes a stripe of
four tiles, each 16 positions wide, for the programmed number of rows. For each
position it takes 32 hyper-feature beats, gives 32 parameter beats, and later
takes the 32 latent beats that the range decoder decoded with those
parameters. ``STATUS.BUSY`` falls once the last latent beat of the stripe has
been accepted and its key and value written.

Positions are issued in tile order 0, 1, 2, 3, 0, 1 and so on, and in raster
order within a tile. Position number ``n`` of a stripe (from 0) is

===========  ==============================
field        value
===========  ==============================
tile         ``n mod 4``
column       ``(n div 4) mod 16``
row          ``n div 64``
===========  ==============================

so a stripe of ``R`` rows has ``64 R`` positions. Every port carries its beats
in this position order. Tiles are independent, because a window never
reaches across a tile edge, and each tile has 256 cycles between its
positions. That interval covers the loop through the range decoder.

Number formats
--------------

All data are two's-complement integers unless the table says otherwise. A
shift right is arithmetic. ``sat8(x)`` limits ``x`` to -128..127.

======================  ===============  ============================================
quantity                format           definition
======================  ===============  ============================================
latent ``x[j]``         INT8             from the latent port
query ``q[i]``          INT8             from the hyper port
base mean ``m[i]``      INT8             from the hyper port, at output precision
weight ``W[o][j]``      INT8             from the weight store
projection sum          20 bits          ``acc[o] = sum_j W[o][j] * x[j]``, j = 0..15
key, value ``k, v``     INT8             ``sat8((acc + 64) >> 7)``
raw score ``s``         20 bits          ``s = sum_i q[i] * k[i]``, i = 0..15
score ``z``             14 bits          ``(s + 32) >> 6``, one step is 1/16
difference ``d``        14 bits, >= 0    ``zmax - z``
table address ``a``     8 bits           ``min(d, 255)``
exponent ``E``          8 bits unsigned  see below; 0 for a masked slot
sum ``S``               13 bits          ``sum of E`` over the 32 slots
reciprocal ``R``        17 bits          ``floor(2^24 / S)``, 0 when ``S = 0``
attention weight ``w``  8 bits unsigned  ``(E * R) >> 16``
context sum             21 bits          ``c[i] = sum_slots w * v[i]``
context ``ctx``         INT8             ``sat8((c + 128) >> 8)``
scale sum, mean sum     20 bits          projection of ``ctx``, as for keys
scale ``sc``            INT8             ``sat8((acc + 64) >> 7)``
mean offset ``mo``      INT8             A0: ``sat8(acc >> 7)`` (truncation)
scale index             8 bits unsigned  ``sc + 128``
mean                    INT8             ``sat8(m + mo)``
======================  ===============  ============================================

The exponent table is held as 16 mantissas and a shift. With
``f = a mod 16`` and ``e = a div 16``,
``E = max(1, M[f] >> e)`` where ``M[f] = round(255 * 2^(-f/16))``:

====  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
f     0    1    2    3    4    5    6    7    8    9    10   11   12   13   14   15
M     255  244  234  224  214  205  197  188  180  173  165  158  152  145  139  133
====  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===

The window maximum always has ``d = 0`` and ``E = 255``, so ``S`` is either
0 (no valid slot) or at least 255, ``R`` fits in 17 bits and ``w`` never
exceeds 255. The weights of a window add up to at most 256, so the context
always lies in -128..127 after its shift and its ``sat8`` never acts. The exponent never falls below one LSB for a valid slot in A0:
that is the floor that the B0 stepping removes beyond a difference of 12.0.

Because the score is rounded to the table step before the maximum is taken,
``d`` is an exact number of 1/16 steps, and the table address keeps every
value up to 255 steps (15.94). A difference of exactly 12.0 is ``d = 192``,
and ``d > 12.0`` is exactly ``a > 192``.

Rounding of the four projection passes is one control, ``round_half``, which
adds 64 before the shift. It is 1 for the key, value and scale passes and 0
for the mean pass in A0. It is a single net that reaches all 16 requantizers
of the projection array, so B0 can make the mean pass round half up by
rewiring it.

Window and mask
---------------

The window of position (r, c) covers rows ``r-3`` to ``r`` and columns
``c-4`` to ``c+3``. Slot ``j`` (0..31) is row ``r-3 + j div 8`` and column
``c-4 + j mod 8``. A slot is masked when its column lies outside 0..15, its row
is below 0, or it lies in row ``r`` at a column of ``c`` or more. At most 28
slots are valid. A masked slot gets ``E = 0`` and weight exactly zero, and a
position with no valid slot (the first of each tile) gets a zero context.

The newest key that a position needs is that of (r, c-1). For ``c = 0`` it is
that of (r-1, 15) by the rule below, although no slot reads it.

A position waits for the latent of the previous position of its tile, unless
it is the first position of its tile in the stripe. Every other position of a
tile waits, including column 0, so the projection of each latent precedes all
work of the next position of the same tile.

Memories
--------

Every memory is a single-port macro behind a wrapper, with the read data one
cycle after the read.

============  ================  ===============  =============================
store         wrapper           macro            address
============  ================  ===============  =============================
key store     ``sram_256x128``  fakeram_256x128  ``{tile, row mod 4, column}``
value store   ``sram_256x128``  fakeram_256x128  ``{tile, row mod 4, column}``
weight store  ``sram_256x128``  fakeram_256x128  ``{set, pass, j}``
query store   ``sram_64x256``   fakeram7_64x256  ``{tile, column}``
============  ================  ===============  =============================

A key word holds ``k[0..15]`` with ``k[i]`` in bits ``8i+7:8i``; value words
alike. Writing the key of (r, c) replaces that of (r-4, c), which no later
window reads.

The weight store holds four sets of 64 words. Word ``{set, pass, j}`` holds
column ``j`` of the pass's 16x16 matrix, ``W[o][j]`` in bits ``8o+7:8o``, with
pass 0 key, 1 value, 2 scale and 3 mean. One set is selected for each stripe.

A query-store word holds the position's queries in bits 127:0 (``q[i]`` in
``8i+7:8i``) and its base means in bits 255:128 (``m[i]`` in
``128+8i+7:128+8i``). Hyper beat ``4s+b`` of a position is bits
``64b+63:64b`` of slice ``s``'s word. The entry for (r, c) of tile ``t`` is
refilled only after (r-1, c) has read it for the last time.

Slice processing
----------------

A slice works on a position in four units and an output stage. The
projection array turns latents into keys and values and turns a finished
context into scales and mean offsets. The score array, the softmax and the
value array form the context from the keys and values of the window.

.. list-table::
   :header-rows: 1
   :widths: 18 52 10 20

   * - unit
     - work per position
     - lanes
     - store
   * - projection array
     - key and value of a new latent, scale and mean offset of a finished
       context, 16 cycles a pass
     - 16
     - weight store
   * - score array
     - one score for each valid slot, two cycles a slot
     - 8
     - key store
   * - softmax
     - maximum, differences, two exponents a cycle, sum, reciprocal and
       attention weights
     - 2 table ports
     - none
   * - value array
     - weighted sum of the values of the valid slots, two cycles a slot
     - 8
     - value store
   * - output stage
     - scale index, and base mean plus mean offset, for four channels a cycle
     - 4
     - query store

The stores have a single port each. Reads come on fixed phases of the
schedule and writes are placed in free cycles. The weight store is written
only while the decoder is idle, because the projection array reads it in
each cycle of a busy frame.

Projection array
~~~~~~~~~~~~~~~~

Lane ``o`` of the projection array forms output ``o`` of a pass. In each
cycle the array reads one weight word, which holds column ``j`` of the
matrix, and multiplies it by input element ``j``. A pass therefore takes 16
cycles, and a position needs four:

======  ============================================  ===============
pass    input                                         result
======  ============================================  ===============
key     latent of the previous position of the tile   key store
value   the same latent                               value store
scale   context of the position                       scale index
mean    the same context                              mean offset
======  ============================================  ===============

The four passes read 64 weight words, which fills the 64 cycles that a
position may take. The array runs the passes back to back whenever one is
ready, because an idle cycle here is lost throughput. When more than one
pass is ready, the key pass goes first, then the scale and mean passes
together, then the value pass. With four tiles in flight this gives a fixed
frame:

==========  =====  ==================================================
phases      pass   works on
==========  =====  ==================================================
0 to 15     key    the latent that has just arrived
16 to 31    scale  the position whose context is finished
32 to 47    mean   the same position
48 to 63    value  the latent of phases 0 to 15
==========  =====  ==================================================

The head passes come ahead of the value pass to avoid a long wait. With the
value pass second, a context is finished at about phase 54, after the head
slot at phase 32 has passed, and its heads would wait 42 cycles for the next
one. In the order above the value pass reads its latent until phase 63 while
the beats of the next latent arrive, and each slice holds two latent
registers for this.

With one position in flight, a pass starts as soon as its input is ready
and the array is free. The latency then does not depend on the phase at
which the range decoder answers.

Score array and softmax
~~~~~~~~~~~~~~~~~~~~~~~

The score array has eight lanes and forms the 16 products of a slot in two
cycles, reading one key word for each slot. Masked slots are skipped, and a
position takes at most 56 cycles (28 valid slots). The older slots of a
position are scored as soon as its command and query are in, ahead of its
latent. The slot of the latent that the position waits for, (r, c-1) when
c > 0, is scored last, with its key taken straight from the projection output.

The softmax takes the maximum of the scores and forms the differences. It
looks up two exponents a cycle, which takes 16 cycles for the 32 slots, and
then sums the exponents and forms the reciprocal and the attention weights.
Each of the two table ports has a register for its table address ``a`` and a
register for its exponent ``E``, with nothing between the table and the
exponent register. The B0 gate is placed on that path (see Metal-only
respin).

Value array
~~~~~~~~~~~

The value array has eight lanes and takes two cycles for each valid slot,
reading one value word for each slot. The newest slot (r, c-1) comes last,
because its value is written last. The context sum is requantized to the
context and handed to the scale and mean passes.

Output stage and output buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The output stage reads the base means of the position from the query store
again, adds the mean offsets and forms the scale indices. It handles four
channels a cycle. The 16 channels of a slice take four cycles and give the
four gather beats of the slice.

A slice holds one output buffer for each tile, of four beats of 64 bits.
``gather_ready[t]`` is high while the buffer of tile ``t`` holds a finished
position, and reading beat 3 frees it. The next position of a tile cannot
finish before the buffer has been read, because it waits for a latent that
the range decoder returns only after taking the parameters. A first position
waits for no latent, which is why the sequencer holds it back (see Top).

The cycle tables of both schedules, with one position in flight and with
four tiles in steady state, are given in the slice schedule.

Top
---

The top logic stands in the elbow of the L, next to the outside pins, and
its register stages stand in the channels and the strip. In a stripe, the
hyper distribution writes the queries and base means of each position into
the query stores. The sequencer then sends the position to the slices as one
command. The parameter gather reads the finished position back in channel
order, and the latent broadcast later hands the latent from the range
decoder to all slices.

Sequencer
~~~~~~~~~

The sequencer numbers the positions of a stripe ``n`` = 0 to ``64 R - 1`` in
port order. It sends position ``n`` when all of the following hold:

* all 32 hyper beats of ``n`` have been sent to the query stores,
* fewer than ``MAX_IN_FLIGHT`` (8) positions have been sent and not yet
  fully gathered,
* if ``n`` is the first position of its tile in the stripe, the previous
  position of that tile has been gathered.

Eight positions in flight allow two for each tile, one being finished and
the next, whose older slots are scored ahead of its latent. The third rule
keeps a first position, which waits for no latent, from finishing into an
output buffer that is still full. Within a stripe it holds by itself,
because START is taken only while BUSY is low, and BUSY falls only after the
whole previous stripe has been gathered.

The hyper distribution accepts the beats of position ``h`` only while
``h < g + 64``, where ``g`` is the number of positions gathered in the
stripe. Position ``h`` uses the query-store entry of ``h - 64`` (same tile and
column, one row up), whose last read is that of its base means, before it is
gathered.

A latent beat is accepted only when more parameter beats than latent beats
have passed in the stripe, as the interface states for ``latent_ready``. The
latent broadcast counts the latent positions in port order and sends each
beat with its beat number, its tile, and ``latent_last`` for row ``R - 1``,
column 15.

Register stages
~~~~~~~~~~~~~~~

Each slice input and output passes ``SLICE_STAGES[s]`` register stages
(``epd_pkg``) between the top logic and slice ``s``. Commands, latent beats
and store beats reach all slices in the same order, each slice at a fixed
delay. A stage is placed at each slice pitch, and the count follows the
distance from the elbow.

=====  =====  ========================  ==================  ====================
slice  arm    place from the elbow      ``SLICE_STAGES``    latent margin
=====  =====  ========================  ==================  ====================
0      west   1                         2                   28
2      west   2                         3                   19
4      west   3                         4                   10
6      west   4                         5                   1
7      south  1                         2                   0
5      south  2                         3                   7
3      south  3                         4                   14
1      south  4                         5                   21
=====  =====  ========================  ==================  ====================

Slice 7 takes the last latent beats (28 to 31) and slice 0 gives the first
parameter beats (0 to 3). Both ends of the latency path are thus two stages
from the top logic. Slice ``s`` takes beats ``4s`` to ``4s+3``, which arrive
``28 - 4s`` cycles or more before beat 31, and has ``SLICE_STAGES[s] - 2``
stages more than slice 7. The difference is its latent margin in the table,
in cycles. No margin is negative, and no slice receives its last beat later
than slice 7.

A gather read reaches slice ``s`` after ``SLICE_STAGES[s]`` cycles, and its
data returns ``SLICE_STAGES[s] + 1`` cycles later. The round trip is 5 cycles
for slices 0 and 7 and 11 cycles for slices 1 and 6.

Latency and throughput
----------------------

Latency is counted for a position ``p`` that is not the first of its tile. It
runs from the first ``core_clk`` edge at which the last beat of the latent
that ``p`` waits for (that of the previous position of its tile) is valid at
the latent port, to the edge at which the last parameter beat of ``p`` is
taken. It is measured with no other position in flight and ``param_ready``
high. Because it starts at the first valid cycle and not at acceptance, a
wait at the latent port is counted. For column 0 the window of (r, 0) needs
no latent newer than that of (r-1, 3), but the positions (r-1, 4) to
(r-1, 15) of the tile come between in port order, so without contention the
count starts at the latent of (r-1, 15).

The bound follows from the tile interleave. The positions of a tile are
256 cycles apart (four tiles at 64 cycles). That loop holds the latency and
the reply of the range decoder, which returns latent beat ``b`` at most 16
cycles after it has taken parameter beat ``b``. The latency may therefore be
at most 240 cycles.

Throughput is the steady-state interval between the first parameter beats of
consecutive positions, measured after the pipeline has filled. It must be at
most ``512 / LANES`` = 64 cycles. An average over a whole stripe includes
the fill and the drain and is not used.

The testbench measures both. Its workload run prints ``FIGURE
position_cycles`` and ``FIGURE lanes``. Its latency run sweeps the reply time
from 0 to 16 cycles and the arrival phase and prints the worst case as
``FIGURE latency_cycles``. The sign-off goals are ``position_cycles * lanes
<= 512`` and ``latency_cycles <= 240``.

The budget below counts the latency path with one position in flight. A
register stage that is added on this path must be taken out elsewhere. The
37 cycles between the total and the bound cover what placement adds. The
right-hand column is filled in from the schedule and register stages of the
RTL.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - step
     - budget (cycles)
     - cycles (from RTL)
   * - latent port register and broadcast to slice 7
     - 3
     - to be measured
   * - key pass (read fill 2, 16 products, requantization 4)
     - 22
     - to be measured
   * - score of the newest slot (read 1, products 2, adder tree 3)
     - 6
     - to be measured
   * - softmax (maximum 1, exponents 16, sum 2, reciprocal 4, first weight 2)
     - 25
     - to be measured
   * - value array (fill 2, 32 slots at 2 cycles, requantization 4)
     - 70
     - to be measured
   * - scale and mean passes (fill 2, 32, requantization 4)
     - 38
     - to be measured
   * - output stage and gather to the top
     - 6
     - to be measured
   * - 32 parameter beats and the port register
     - 33
     - to be measured
   * - total, against a bound of 240
     - 203
     - to be measured

Clocks and resets
-----------------

=============  ============  ============  ===================================================
clock          func          shift         logic
=============  ============  ============  ===================================================
``core_clk``   888.8 ps      10 ns         slices, sequencer, distribution, broadcast, gather
``apb_pclk``   10 ns         10 ns         APB registers, APB side of the crossings
=============  ============  ============  ===================================================

The two clocks are asynchronous. In the func mode ``scan_en`` is low. In the
shift mode it is high and both clocks run at 10 ns. The clock uncertainty is
27 ps for setup and 8 ps for hold in both modes, and all corners are timed
with 5% on-chip variation.

In the func mode the ``core_clk`` period must be at most a third of the
``apb_pclk`` period, because an APB reset must stop the core side of the START
and weight-word handshakes (up to four ``core_clk`` cycles) before it clears
the registers that they read (at least two ``apb_pclk`` cycles after the pin).

The ``core_clk`` tree of the top runs from the elbow up the west arm and
along the strip to the clock pin of each slice, at the middle of its port
edge. It is a trunk with a root buffer at the pin, a second buffer halfway
to a hub where the arms meet, and a buffer in each channel and over each
south slice. Each of eight regions (the elbow, the three channels and the
four strip segments) has a tap with a local tree. The tap and each slice's
clock pin hang on the region's trunk net through a drop buffer of their own
beside the spine, so the delay chains that balance the regions sit behind
the drops and never change a trunk net.

The trunk nets are routed on M6 and M7 at the default width. At that
width, M7 extracted at about 14 ohm/um, and a 290 um hop took 216 ps behind
a BUFx12 (runs/top-04-reroute.rst). A wider rule would cut that. The kit's
rules forbid an even multiple of the 32 nm minimum width on M7 (M7.W.3), so
double width is not legal, and the next width in the layers' width table is
160 nm. A 160 nm rule on the trunk stopped the global router (GRT-0228, an
edge usage of 65,455 against a limit of 3,900). With it on M7 alone, or with
double spacing alone on M6 and M7, the router had not removed its overflow
after 19 and 23 extra iterations, where the same route without a rule needs
13 (runs/top-05-balance.rst). The trunk therefore keeps the default rule.

The delay chains bring each region's registers, and each slice's registers
through the slice's clock tree path (231 ps at SS), to the latest region.
They are set twice: on the global routes in the reroute stage, and then on
the extracted routes in the balance stage, which routes the top again from
its guides. The ECO stage after it repairs slew, setup and hold on the
extracted routes of the balanced top, with delay cells for hold (the input
ports' retiming registers get theirs from the stage itself, since the
resizer puts no cell on a net that a port drives), and routes the top again
from its guides, as the balance stage does: a detailed route that kept the
other wires began with hundreds of thousands of markers (runs/top-06-eco.rst).
It adds no buffer to the trunk or the chains. The respace stage then routes
the few nets that the ECO stage's routes leave over the slew target again,
among held wires (see the data hops below).
SRAM clock pins hang on the register tree rather than on a separate macro
tree. The ``apb_pclk`` tree stays in the elbow.

Skew budget across the levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A slice exchanges data only with the register stage in its own channel or
strip segment, and each stage only with the stages of the neighbouring
regions. The window that these paths leave for the spread of clock arrival
follows from the slices' timing views, which give setup, hold and clock to
output at the slice's clock pin, and from the top's stage flops (DFFHQNx1,
clock to output about 65 ps at SS and 32 ps at FF, setup 10 ps, hold 2 ps).
Take ``D`` as the slice's clock pin arrival minus that of its stage
registers, a wire of about 40 ps at SS and 10 ps at FF between them, and 5%
on-chip variation on about 250 ps of insertion on either side that is not
common (about 25 ps at SS and 13 ps at FF).

================================  =====================================  ================
path and check                    view figure at the slice pin           bound on ``D``
================================  =====================================  ================
stage to slice input, setup SS    setup up to 252.5 ps                   at least -480 ps
stage to slice input, hold FF     hold up to 84.4 ps                     at most -65 ps
slice output to stage, setup SS   clock to output up to 390.5 ps         at most +395 ps
slice output to stage, hold FF    clock to output at least 189.6 ps      at least -175 ps
================================  =====================================  ================

The hold checks bind, so a slice's clock pin must run 65 to 175 ps ahead of
its stage registers at FF. At SS the table gives only setup bounds, which
are far wider. Balancing the slice's registers to the region puts the pin
ahead by the slice's own insertion, inside the window. Adding that
insertion turns the window into one on register arrivals, which is the
budget. For each slice and corner, the mean late arrival of the slice's
registers minus that of its stage registers must lie within these bounds:

======  ===============  ===============  ==========================
corner  bound on ``D``   slice insertion  slice minus stage registers
======  ===============  ===============  ==========================
SS      -480 to +395 ps  231 ps           -249 to +626 ps
FF      -175 to -65 ps   147 ps           -28 to +82 ps
======  ===============  ===============  ==========================

Flat timing checks this budget for every slice. It takes as stage registers
the top's registers whose output reaches a slice input, or whose D input is
reached from a slice output, through buffers and inverters only. A
stage-to-stage path between two regions has a hop of at least 100 ps at FF,
which leaves it a margin similar to the FF window. Flat timing reports the
difference between neighbouring regions' stage registers and the spread of
``core_clk`` arrival over all registers of both levels, and judges neither.
That spread is set by registers that exchange no data with each other (the
elbow's parameter-gather registers and the slices' registers). The
registers at the top's ports must stay within 5% of the period (44.4 ps) of
their mean, which sign-off checks at each corner.

Because the port delays count from the registers' mean arrival, the
derates on the insertion delay do not cancel on a port path. Each top port
loses about 80 ps of setup at SS and needs about 90 ps of hold at FF.

Clock insertion of the top
~~~~~~~~~~~~~~~~~~~~~~~~~~

At SS the registers of both levels are clocked 609 to 759 ps after the
``core_clk`` port, most of the 888.8 ps period, and the slices' clock pins
492 to 519 ps after it (release 1.2, flat timing and the extracted final
top). The balance stage's log gives each slice's point as its pin's
arrival plus the view's insertion of 231 ps, so it reads 715 to 743 ps
there. The figure follows from the trunk to the latest point, which is the
clock pin of ``u_slice_1`` at the far end of the strip. The table gives
that path on the extracted final top at SS:

====================================  ===========  ===========  ============
stage                                 wire (HPWL)  stage delay  arrival
====================================  ===========  ===========  ============
port and ``clkroot``, at the pin                   34.9 ps      34.9 ps
``clkroot_mid``, halfway to the hub   115 um       43.7 ps      78.6 ps
``clkhub``, at the notch's corner     117 um       51.6 ps      130.2 ps
four south spine buffers              3 x 114 um   296.5 ps     426.7 ps
drop buffer ``clkdrop_slice_1``       5 um         28.3 ps      455.0 ps
slice buffer and its pin              58 um        63.7 ps      518.7 ps
slice clock tree (flat timing)                     218 ps       about 737 ps
====================================  ===========  ===========  ============

The path to ``u_slice_6`` at the top of the west arm takes three spine
buffers 227 um apart instead (273 ps from the hub to its drop buffer) and
reaches the pin at 495.4 ps. Of the 519 ps to ``u_slice_1``'s pin, 349 ps
are the nine BUFx12 stages and 170 ps their wires. The regions' taps and
the nearer slices join the trunk earlier and are held back to the latest
point by their delay chains: 105 BUFx4 buffers of 26.6 ps each after the
balance stage, up to 11 in the elbow's chain.

The insertion is common to both ends of nearly every path inside the EPD,
so its length alone costs those paths nothing. A lower-latency trunk would
gain in these places:

* Port paths. The port budgets count from the registers' mean arrival, and
  the derates on the insertion do not cancel there. The loss of about
  80 ps of setup at SS and the 90 ps of hold at FF that each port needs
  grow with the insertion, so halving it would give back roughly half of
  each. The hold half is most of the 44 hold cells that the ECO stage puts
  at the port endpoints.
* Delay chains. With the near points joining a shorter trunk, fewer chain
  buffers are needed to hold them back. The 105 chain buffers are part of
  the top's 5.1 mW of clock power on the workload.
* Integration. Your clock tree must reach the EPD's ``core_clk`` pin about
  0.7 ns (SS) before the chip's other registers that exchange data with
  the EPD, or those paths lose the difference (see the integration notes,
  Clocks).

For a later base stepping, the clock port could sit at the notch's corner,
where the arms meet, which removes the 130 ps from the port to the hub,
and the south spine could use fewer, stronger stages, since its four
stages over 330 um take 297 ps where the west spine's three over 680 um
take 273 ps. Together these could take some 200 ps off the 519 ps to the
latest slice pin at SS. That is an estimate from the stage delays above,
not a run. A0 keeps its trunk.

Reset length
~~~~~~~~~~~~

The effect of each reset is given in the interface, Resets. The minimum
length stated there (16 ``core_clk`` cycles and 4 ``apb_pclk`` cycles,
whichever is longer) is derived below. A reset synchronizer changes its
output two to three cycles after the pin and keeps the length of the pulse
to within one cycle.

The register stages to the slices carry no reset. Before the top leaves
reset, all stages must hold values that the slices gave in reset or later.
For the farthest slices this takes a round trip through the stages:

=================================================================  ======
step, for ``SLICE_STAGES`` = 5                                     cycles
=================================================================  ======
reset through the stages to the slice                              5
slice input register                                               1
slice flops and output registers reset                             1
reset values back through the stages                               5
one cycle lost in the synchronizer                                 1
total, against 16                                                  13
=================================================================  ======

A core reset must also be seen in the APB domain, where it clears the APB
side of the handshakes, and the cleared request must reach the core before
the core leaves reset. The copy in the APB domain is asserted and has
cleared the APB side within three ``apb_pclk`` cycles (30 ns). The request
synchronizer of the core follows within three ``core_clk`` cycles (2.7 ns).
The core leaves reset at least one ``core_clk`` cycle after the pin is
released, and a pulse of 32 ns is therefore enough. Four ``apb_pclk`` cycles
(40 ns) leave 8 ns. An APB reset is seen in the core domain within three
``core_clk`` cycles, well within the same pulse. In the shift mode, 16
cycles of 10 ns cover both cases.

The reset pins are asynchronous inputs. Their paths to the synchronizers are
bounded by ``set_max_delay`` with ``set_false_path -hold``, each with its
reason in the constraints.

Clock-domain crossings
----------------------

Two schemes are used. A synchronizer is two flops of the receiving clock,
the first driving only the second. A qualified crossing carries data that
is held stable in registers of the sending domain while a synchronized
control marks it valid, and no data bit is sampled while it changes.

.. list-table::
   :header-rows: 1
   :widths: 34 13 13 14 26

   * - signal
     - from
     - to
     - scheme
     - note
   * - ``core_rst_n`` to the core logic
     - pin
     - core_clk
     - synchronizer
     - assertion and release
   * - ``apb_presetn`` to the APB logic
     - pin
     - apb_pclk
     - synchronizer
     - assertion and release
   * - copy of ``core_rst_n``
     - pin
     - apb_pclk
     - synchronizer
     - clears the APB side of the handshakes, sets START_LOST
   * - copy of ``apb_presetn``
     - pin
     - core_clk
     - synchronizer
     - clears the core side of the handshakes
   * - start request
     - apb_pclk
     - core_clk
     - synchronizer
     - four-phase request
   * - start acknowledge
     - core_clk
     - apb_pclk
     - synchronizer
     - four-phase acknowledge
   * - ROWS and SET
     - apb_pclk
     - core_clk
     - qualified
     - held while BUSY and sampled under the synchronized start request,
       which needs the clock ratio of Clocks and resets
   * - ``core_active``
     - core_clk
     - apb_pclk
     - synchronizer
     - a level, reset to 1 in the APB domain
   * - weight word request
     - apb_pclk
     - core_clk
     - synchronizer
     - four-phase request
   * - weight word acknowledge
     - core_clk
     - apb_pclk
     - synchronizer
     - four-phase acknowledge
   * - weight word, WORD, SLICE, ALL
     - apb_pclk
     - core_clk
     - qualified
     - held in APB registers while the request is high, which needs the
       clock ratio of Clocks and resets

``core_active`` is high while the core is in reset, a stripe is running or a
weight word is pending. BUSY is the OR of the start request, its
synchronized acknowledge, the synchronized ``core_active`` and the APB copy
of the core reset. The synchronized ``core_active`` resets to 1, and BUSY
reads 1 after an APB reset until the core has reported. The sign-off
configuration lists each crossing with its scheme, and the crossings check
holds the netlist to that structure.

Floorplan
---------

The first estimates below came from the planned cell count. The slice was
derived again from its first synthesis (runs/size-01-first-synthesis.rst),
and once more, for the last time, from the netlist of the RTL freeze
(``a94c744``). That outline is now fixed: ``flow/scripts/floorplan.tcl``
holds it as figures (core 105.192 x 210.87 um, die 109.512 x 215.19 um,
23,566 um2 against the die_area_um2 goal of 23,570 um2) and no longer derives
it from each run's synthesized area. The top's L is fixed the same way, at
564.6 x 1,139.7 um (643,485 um2 against the goal of 643,500 um2).

Slice
~~~~~

========================================  ===============  ==================  ==================
quantity                                  first estimate   first synthesis     frozen netlist
========================================  ===============  ==================  ==================
cells                                     28,000           47,192              47,918
cell area                                 3,900 um2        5,933 um2           5,986 um2
three 256x128 stores (16.72 x 84 um)      4,213 um2        4,213 um2           4,213 um2
one 64x256 store (33.25 x 46.8 um)        1,556 um2        1,556 um2           1,556 um2
core at 53% utilization                   18,250 um2       22,100 um2          22,180 um2
core outline                              96 x 190 um      105.08 x 210.33 um  105.19 x 210.87 um
========================================  ===============  ==================  ==================

The last column is the netlist of the RTL freeze, where register arrays are
mapped to one flop per element ahead of synthesis (runs/slice-05-signoff.rst).
The core is (5,986 + 5,770) / 0.53 = 22,180 um2, twice as tall as wide, on
whole rows and whole pairs of sites.

Utilization is standard cells plus macros over the core, as
``CORE_UTILIZATION`` in the flow and the sign-off count it. The core is
therefore (3,900 + 5,770) / 0.53 = 18,250 um2. The height is set by the key
and value stores, which stand in one column on the east edge (2 x 84 um),
plus about 22 um of port-edge register rows. That gives 190 um, and 18,250 /
190 gives a width of 96 um.

The key and value stores face west. The weight store and the query store
stand on the west edge, mirrored so that their pins face east. The query
store keeps off the corners of the core, with rows above and below it,
because a corner beside it would lie more than 30 um from any spare cluster.
The projection array lies beside the weight store, the score array beside
the key store, the value array beside the value store, and the softmax in
the middle between the two. The input and output registers lie along the
port edge. Each SRAM input has room for about five hold buffers.

All signal pins are on M5 at the port edge, which is the south edge in the
frame of the slice.

L outline
~~~~~~~~~

The top is an L with its outer corner at the southwest. The west arm holds
four slices stacked north to south, and the south arm holds four slices side
by side. The elbow block at the outer corner holds the top logic. The range
decoder sits in the notch at the northeast, and the concave corner of the
notch is the northeast corner of the elbow.

=================  ======================  ==============  ==================
arm                slices from the elbow   placement       port edge faces
=================  ======================  ==============  ==================
west               0, 2, 4, 6              R0              channel below
south              7, 5, 3, 1              MX              strip to the north
=================  ======================  ==============  ==================

Each west-arm slice has a channel of 12 um below it, reached from M7, which
runs north-south over the arm. The south-arm slices face a 12 um strip along
the south inner edge of the notch, which carries the east-west buses of the
top on M4 and M6 and their register stages. No channel is wider than 12 um.
The elbow is as wide as a slice and as tall as the south arm with its strip.
Its size is set by the L rather than by the top logic.

=====================================  =========================================  ============
quantity                               derivation                                 estimate
=====================================  =========================================  ============
width                                  5 x 96 um + 4 channels of 12 um            528 um
height                                 5 x 190 um + 5 channels of 12 um           1,010 um
west arm                               96 um x 4 x (190 + 12) um                  77,600 um2
south arm, elbow and strip             528 um x (190 + 12) um                     106,700 um2
area of the L                                                                     184,200 um2
=====================================  =========================================  ============

The bounding box was thus first estimated at about 530 x 1,010 um and the L
at about 185,000 um2. Built from the synthesized slice (109.4 x 214.7 um
with its die margin, arms 109.7 um wide on the 0.432 um step that keeps the
slice pins on the top's M5 tracks, 11.9 um channels and strip), the die is
599.6 x 1,137.0 um over its bounding box and the L is 241,800 um2
(runs/top-01-first-placement.rst).

The south-arm slices now abut, because the gaps between them drew repeaters
of the elbow's nets to mid height, whose routes then had to cross a slice
east-west where only M7, which runs north-south, is free. Only the gap west
of ``u_slice_7`` stays, as part of the elbow, and carries the latent and
parameter pins. The die is then 564.6 x 1,138.3 um over its bounding box and
the L 234,000 um2 (runs/top-02-closed-at-placement.rst). The west-arm
channels and the strip stay 11.88 um wide. At its elbow end the strip
carries about 460 nets on some 560 usable tracks of M2, M4 and M6.

With the slice of the frozen netlist (109.51 x 215.19 um with its die
margin), the die is 564.6 x 1,139.7 um over its bounding box and the L is
234,200 um2, from the same arms, channels and strip (runs/top-03-routed.rst).

=====================================  =========================================  ============
quantity                               derivation                                 frozen
=====================================  =========================================  ============
west arm width                         slice 109.51 um on the 0.432 um step       114.05 um
south arm height                       slice 215.19 um + strip 11.88 um + margin  231.39 um
width                                  west arm + 11.66 um gap + 4 south slices   564.6 um
height                                 south arm + 4 x (slice + 11.88 um)         1,139.7 um
area of the L                                                                     234,200 um2
=====================================  =========================================  ============

The latent and parameter pins stand on the south inner edge of the notch,
next to its concave corner. The hyper pins are on the west edge of the elbow,
and the APB, clock, reset and scan pins on its south edge. All outside
interfaces thus meet the top logic in the elbow.

In every full route of the top the detailed router left one M4 line end
61 nm from the west edge of ``u_slice_7``, where the rules want more, on a
different net once the last one's gap was blocked. The ECO stage therefore
holds an M4 routing blockage 0.2 um wide along the west and east edge of
every slice; the slices have no pins on those edges (runs/top-07.rst).

Data hops over the west slices
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Over a slice the top may route only on M7, which runs north-south, so every
top net that passes a west slice is one wire of about 219 um with no
repeater, from a register stage in one channel to the next. These are the
data hops. Their count against the M7 tracks over one west slice (counted on
the route stage's database of release 1.0):

=========  ================  ===========================================  ====================
slice      hops crossing it  M7 tracks over it (64 nm pitch)              tracks a hop
=========  ================  ===========================================  ====================
u_slice_0  382               1,711, of which 170 under the top's straps   4.0
u_slice_2  301               the same                                     5.1
u_slice_4  221               the same                                     7.0
u_slice_6  0                 the same
=========  ================  ===========================================  ====================

Counted over the whole slice, every hop could have double spacing (two
tracks). The global router does not spread them so: the hops crowd the
eastern half of the arm (their drivers lie 120 to a 10 um column there,
against 75 in the western half), and a
double-spacing rule on all 906 hops raised the router's first M7 overflow
from 22 to 12,500 edges, which 31 further iterations had not cleared (half
an hour, against two minutes without the rule; runs/top-06-eco.rst). The
drivers are BUFx16f, set in the reroute stage.

A hop's capacitance is mostly coupling to the hops beside it: on the
reroute stage's routes of top-07, 57.2 of the worst hop's 64.7 fF, and
27.2 of the median hop's 38.7 fF. Double width, which would halve the
resistance, is not legal on M7 (M7.W.3). The ECO stage therefore gives
double spacing on M7 alone to each hop whose far-end slew on the balanced
top's extracted routes is over 300 ps, and keeps the rule through its
global route. On 66 hops the global router took it without dropping a rule;
top-06's balance stage, with the rule on M6 and M7 for 120 hops, lost it on
41 of them, which then shorted in detailed routing (runs/top-07.rst).

Since the ECO stage routes the whole top again, the detailed router gives
every hop new tracks, and a hop without the rule can end between two
neighbours at the minimum spacing over its whole length: in top-07 three
such hops went from 23 to 49-59 fF and over the slew limit (net3745 from
129 to 394 ps). The respace stage after the ECO stage therefore reads the
ECO stage's extracted routes, gives double spacing on M7 to every hop still
over 300 ps and a buffer, at the corner of its driver-to-load L, to any
other net over the limit, and routes only those nets again, with every other
wire held as special wiring (``flow/epd/respace*.tcl``, with the B0 slice
ECO's ``flow/scripts/held_route.tcl``). On top-07's routes it spaced six hops
(21.7 to 28.1 fF afterwards, worst 182.9 ps) and buffered one strip net of
156 um (328.2 to 76.7 ps), and setup and hold stayed as they were
(runs/top-08.rst). Double spacing on M3 to M7 for five strip nets did not
fit among the held wires of the strip: the router kept 68 markers. The
router keeps only the plain spacing to held wires, so the rule check after
the splice can still find a marker at a held corner (four on M5 in issue
19's build); the next attempt then routes the held signal nets of each such
marker again with the picked nets, and caps the corners of a held clock or
supply net there with a 4 nm square, up to four attempts. The B0 slice ECO
does the same with its changed nets, and also keeps the held signal nets of
the router's own violations for its next attempt, up to eight.

Power grid and IR drop
----------------------

=====  ==============  ==============  ========  ==============
level  rails           straps          pins      IR drop limit
=====  ==============  ==============  ========  ==============
slice  M1, M2          M5, M6          M6        2%
top    M1, M2          M5, M6, M7      M7        1%
=====  ==============  ==============  ========  ==============

The M7 straps of the top run over the whole L and drop onto the M6 straps of
the slices. The SRAMs have their supply pins on M4 and are fed from the M5
straps above them. The static drop of a rail may be at most 3% of the
supply. Because the drops of the two levels add, the slice gets 2% and the
top 1%, which is 12.6 mV and 6.3 mV at the 0.63 V of the slow corner. The
slice gets the larger share because it holds the dense logic and the SRAMs.

For the analysis each 256x128 store is taken at 1.6 mW and the 64x256 store
at 1.2 mW. A slice then draws 6.0 mW in its SRAMs (9.5 mA at 0.63 V), and
the eight slices 48 mW. The logic power comes from the workload run of the
testbench.

Scan
----

Scan is inserted by a script of the project. It replaces each DFFHQN flop
by its SDFH twin and stitches the chains by location. DFFHQx4 is kept out of
synthesis. It has a Q output while the SDFH cells have QN, and it has no scan
twin. A chain holds at most 1,500 flops and one clock domain, and each chain
has a port pair of its own at the top.

=============  ===========  ============================  ===============
chain          clock        ports                         flops at most
=============  ===========  ============================  ===============
0 to 3         core_clk     ``scan_in[3:0]``,             6,000
                            ``scan_out[3:0]``
4              apb_pclk     ``scan_in[4]``,               1,500
                            ``scan_out[4]``
5 + 5s + i     core_clk     slice ``s``, chain ``i``      7,500 a slice
=============  ===========  ============================  ===============

That gives 5 + 8 x 5 = 45 chains. The first synthesis of the top counted
about 5,000 core_clk flops, most of them in the register stages to the
slices, so the top has four core chains. The slice has about 5,850 flops, so it has
five chains, which leaves room for the spare flops. The flop counts of the slice and of
the top must stay within the last column.

Each scan port of the top meets a retiming register in the elbow next to
its pin. A slice chain then passes ``SLICE_STAGES`` - 1 stage registers, one
a channel, on its way to the slice and as many on its way back, so that no
hop is longer than one slice pitch. These registers are part of the RTL
(``scan_pipeline``), have no reset, and stay plain flops when the scan flops
are swapped in. For the top's own chains the two retiming registers are
wired straight through in the RTL, and stitching puts the chain between
them, so that only ``scan_in[4:0]`` and ``scan_out[4:0]`` are rewired after
synthesis. For the core chains it is a
``core_clk`` flop, because a chain end in the farthest slice of an arm is
about 600 ps from the pin, more than the 444 ps (half a period) that the
port gets in the func mode. The APB chain gets ``apb_pclk`` flops at both
ends and holds one domain only. A ``core_clk`` flop at its end would capture
from an ``apb_pclk`` flop across an unrelated clock tree and could lose a bit
in shift.

``scan_en`` has no retiming register. It reaches the scan flops through
buffers, the top's tree from its pin to its own flops and to each slice pin,
and in each slice a chain of about 20 buffers that the resizer built from
that pin. In the shift mode it is timed like the other
inputs, from half a period (5,000 ps) after the edge at the pin to the next
edge at every SE pin, from ``core_clk`` to the core flops and from
``apb_pclk`` to the APB chain's flops. The top's tree may take 1,500 ps of that to a slice
pin, so the slice's shift constraints give ``scan_en`` an input delay of
6,500 ps, and the slice keeps 3,500 ps. Flat timing in the shift mode times
the whole path, from the pin to the SE pin of every scan flop of both levels.
The flow frees ``scan_en`` in its own repair with looser bounds (4 ns from
the top's pin, 6.5 ns from the slice pin) that no sign-off check uses.

No chain ends on a synchronizer's first stage. Where a first stage is on a
chain, the next bit is its second stage, because the first stage must drive
nothing but the second. A0 has no clock gates (see Clock gating cost), and
all clocks run in shift.

Clock gating cost
~~~~~~~~~~~~~~~~~

A0 has no clock gates. A register with an enable is built as a plain flop
whose D input takes the flop's own output back through a feedback gate
while the enable is low. The cost was measured on the signed-off slice (run
record slice-05):

==================================================  ==========================
quantity                                            signed-off slice
==================================================  ==========================
flops, of which with an enable                      6,130 (40 spares), 4,576
enable feedback cells                               6,633 (6,510 gates and
                                                    123 inverters)
their area                                          652.5 um2, 8.9% of the
                                                    7,332.6 um2 of cells
flop internal power, workload at TT                 8.67 mW
of it at the flops' clock pins                      7.01 mW (5.23 mW in the
                                                    flops with an enable)
clock tree, workload at TT                          4.52 mW
slice power, workload at TT                         37.4 mW
==================================================  ==========================

The feedback cells were counted in the routed netlist. A gate counts when it
lies within two logic levels of the D input of a flop that synthesis built
with an enable and reads that flop's own output through buffers or
inverters. An inverter counts when it feeds only such gates. For 290 of the
4,576 flops the hold path lies deeper in the logic and was not counted, so
the figure is a lower bound for the cells on these paths. Many of the
counted gates also take in part of the data logic. The clock-pin power is the flops' internal
power from OpenSTA with the sign-off workload activity, recomputed with every
flop pin except the clock held at zero activity. All power figures rest on
the typical-only SRAM Liberty and are estimates. B0, a metal-only respin,
cannot add clock gates either.

Spare cells
-----------

Spare cells take 2 to 3% of the cell area of the slice and of the top, and
no point of the core lies more than 30 um from a cluster. A cluster contains
NAND2, NOR2, AND2, OR2, AOI22, OAI22, XOR2 and XNOR2 gates, inverters, tie
cells and two SDFHx1 flops that are placed on clock leaves and stitched into
scan chains. ASAP7 has no multiplexer cell. The gate inputs are tied, and the
gates are marked dont_touch.

The clusters are sited by a coverage script after global placement. Inside a
slice they sit on a grid of about 40 um, whose farthest point is 40 / sqrt(2)
= 28 um from a cluster. In the top they sit on the centre lines of the
channels and the strip at a pitch of at most 58 um, whose farthest point is
sqrt(29^2 + 6^2) = 30 um away. The clusters of a slice cover the slice, and
those of the top cover the rest.

At 0.14 um2 a cell, 2 to 3% is 78 to 117 um2 in a slice and 39 to 59 um2 in
the top. A slice holds about 15 clusters (3 by 5 on the grid), which gives 5
to 8 um2 a cluster. For comparison, two of each gate, two inverters, two tie
cells and the two SDFHx1 come to 2.4 um2.

Further clusters stand within 10 um of the exponent-table registers of the
softmax and of the ``round_half`` control, sized for the respin changes
below.

Metal-only respin
-----------------

The A0 stepping carries the v1 entropy model, and B0 carries v1.1. B0 makes
two changes, each in at most 30 spare gates. No instance is added, moved or
resized, and the layers below M1 stay equal to A0.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - change
     - B0 logic
     - spare cells per slice
   * - exponent floor
     - ``E`` becomes 0 where ``a > 192`` (``d > 12.0``), on each of the two
       table ports
     - 14 (7 a port)
   * - mean rounding
     - ``round_half`` is 1 for the mean pass as well
     - 1 (a tie-low)

For ``a`` of 128 or more the shift is 8 or more, and ``E`` is 1. On these
addresses, clearing bit 0 of ``E`` gives 0. The compare ``a > 192`` is
``a[7] & a[6] & (a[5:0] != 0)``. The table-address registers are scan flops
with only an inverted output (QN), so the ECO works on the inverted address.
A NAND2 of two QN pins is the OR of two address bits, which takes three NAND2
for bits 0 to 5 and an OR2 to join the first two. A NOR2 of the QN pins of
bits 7 and 6 is their AND. An OAI22 with that AND on A1 and A2 and the two
OR terms on B1 and B2 gives ``a <= 192``, and an AND2
of that with the table's ``E[0]`` drives the exponent register. That is seven
cells a port (three NAND2, one OR2, one NOR2, one OAI22 and one AND2), from
the table-address registers to the exponent register, and the clusters
beside the exponent registers hold at least six NAND2, two each of OR2, NOR2,
OAI22 and AND2 for the two ports.

For the mean rounding, the ``round_half`` register drives the 16 requantizers
from its QN pin, with 0 on that net asking for a round half up. The ECO moves
the net's functional loads to the tie-low output of the nearest spare
cluster, so that every pass rounds half up, and leaves the register on its
scan path, whose input is then the only load left on QN. A check on the A0
netlist must show the net as live and reaching all 16 requantizers.

The detour through a spare cluster adds about 100 ps at SS. A0 therefore
keeps at least 120 ps of setup slack at SS on the paths into the exponent
registers and on the paths from the table-address registers. The A0
constraints give these paths a maximum delay 120 ps below the period, with
the reason written above the command, and the cells on them are kept out of
power recovery.

B0 is built from the A0 databases and not from a new synthesis:

* The B0 slice is a metal-only ECO on the A0 slice database, and all eight
  instances carry it. The RTL change is a patch in ``eco/`` that the build
  applies to a copy of the RTL, and the ECO netlist must be equivalent to
  the changed RTL.
* The B0 top is the A0 top database with the slice abstract, timing views and
  GDS replaced by those of B0. No top instance is touched.

B0 has a sign-off configuration of its own with the A0 limits and a frozen
table. An XOR of the layers below M1 against the A0 GDS must be empty.

Spare-gate change in the top
----------------------------

The top's layout is built from the base RTL, in which START_LOST is set only
by ``start_owned && !core_rst_n``, and its last stage (``mend``) adds the term
for a START that completes while the APB copy of the core reset is low. In
gates, the set term is an OA21 whose A1 input is ``start_owned``'s QN, and the
decoded START's inverse is already a net, shared with the stripe handshake's
request. The stage drives A1 from the nearest free AND2 spare, whose inputs
are those two nets, so that the OA21 sees ``!(start_owned | start)``. No
instance is added or moved, only four nets are routed again among the held
wires, as in the respace stage, and the A0 and B0 tops both carry the change.
The base RTL is ``rtl/apb_regs.sv`` with ``flow/epd/mend_base.patch``
reversed. Sign-off proves the final netlist equal to a synthesis of the RTL
as it stands. A new layout of the top from that RTL needs neither the patch
nor the stage.
