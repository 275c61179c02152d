EPD interface
=============

This page gives what is seen at the ports and registers of ``epd`` and of
``epd_slice``. Every valid/ready port transfers a beat on a rising edge of its
clock at which both valid and ready are high. Once valid is high it stays high,
with the data unchanged, until the beat is taken.

Ports of the top
----------------

=====================  =====  ======  ==========  =============================================
port                   dir    width   clock       use
=====================  =====  ======  ==========  =============================================
``core_clk``           in     1                   core clock, 888.8 ps
``core_rst_n``         in     1       async       core reset, active low
``apb_pclk``           in     1                   APB clock, 10 ns
``apb_presetn``        in     1       async       APB reset, active low
``latent_valid``       in     1       core_clk    decoded-latent beat valid
``latent_data``        in     32      core_clk    beat ``b``: channels ``4b`` to ``4b+3``, INT8, channel ``4b+i`` in bits ``8i+7:8i``
``latent_ready``       out    1       core_clk    decoded-latent beat accepted
``param_valid``        out    1       core_clk    parameter beat valid
``param_data``         out    64      core_clk    beat ``b``: channels ``4b`` to ``4b+3``, 16 bits each
``param_ready``        in     1       core_clk    parameter beat taken
``hyper_valid``        in     1       core_clk    hyper-feature beat valid
``hyper_data``         in     64      core_clk    beat ``4s+b``: bits ``64b+63:64b`` of slice ``s``'s query-store word
``hyper_ready``        out    1       core_clk    hyper-feature beat accepted
``apb_psel``           in     1       apb_pclk    APB select
``apb_penable``        in     1       apb_pclk    APB enable
``apb_pwrite``         in     1       apb_pclk    APB write
``apb_paddr``          in     12      apb_pclk    byte address
``apb_pwdata``         in     32      apb_pclk    write data
``apb_prdata``         out    32      apb_pclk    read data
``apb_pready``         out    1       apb_pclk    transfer ends
``apb_pslverr``        out    1       apb_pclk    transfer failed
``scan_en``            in     1                   scan shift enable
``scan_in``            in     45                  scan chain inputs
``scan_out``           out    45                  scan chain outputs
=====================  =====  ======  ==========  =============================================

Channel ``4b+i`` of a parameter beat is bits ``16i+15:16i``, with the scale
index in the upper byte and the mean in the lower byte.

The range decoder must return latent beat ``b`` of a position only after it
has taken parameter beat ``b`` of that position. ``latent_ready`` is high
exactly when the EPD is out of reset and owes at least one latent beat, that
is, when more parameter beats than latent beats have passed in the current
stripe. Every latent beat that is owed is accepted, the last one of each tile
included.

``hyper_ready`` is high while a stripe is running, the beat's query-store
entry is free, and the EPD is out of reset. A stripe needs exactly ``64 R x 32``
hyper beats, and no hyper beat is accepted before START or after the last one.

``param_valid`` may fall between beats and positions. The EPD never holds back
a beat that it has offered.

Registers
---------

The APB port has no wait states except where noted. An address that is not
in the table, unaligned addresses included, reads 0 and ends with PSLVERR.
Bits not listed read 0, and writes to them are ignored. A write to ID, or to
CTRL with bit 0 at 0, changes nothing and ends without PSLVERR. CONFIG, WADDR
and WDATA0 to WDATA3 reset to 0, STATUS to BUSY alone.

=======  =========  ======  =========================================================
offset   name       access  fields
=======  =========  ======  =========================================================
0x000    ID         RO      ``0x45504401``
0x004    CTRL       WO      bit 0 START: writing 1 starts a stripe; reads 0
0x008    CONFIG     RW      bits 9:0 ROWS (1 to 1023), bits 17:16 SET (weight set)
0x00C    STATUS     RO/W1C  bit 0 BUSY (RO), bit 8 START_LOST (W1C), bit 9 WEIGHT_REJECTED (W1C)
0x010    WADDR      RW      bits 7:0 WORD (``{set, pass, j}``), bits 10:8 SLICE, bit 12 ALL
0x014    WDATA0     RW      weight word bits 31:0
0x018    WDATA1     RW      weight word bits 63:32
0x01C    WDATA2     RW      weight word bits 95:64
0x020    WDATA3     RW      weight word bits 127:96; a write sends the word
=======  =========  ======  =========================================================

A write of WDATA3 sends the 128-bit word to the weight store of slice SLICE,
or of every slice when ALL is 1, at word WORD, and then adds one to WORD
(modulo 256). The write holds PREADY low until the core domain has
acknowledged the word, a few cycles of each clock. The weight window is the
five registers at 0x010 to 0x020, and an unaligned address is never in it.

BUSY is set in the cycle in which a START write completes, and cleared only
when the core domain reports, through a fresh request and acknowledge, that it
is out of reset, idle and has no start pending. It also reads 1 while the core
is in reset, and from an APB reset until the core's first report. BUSY reads 0
at most 145 ``core_clk`` cycles plus 5 ``apb_pclk`` cycles after the last
latent beat of a stripe is accepted, and at most 4 ``core_clk`` cycles plus 7
``apb_pclk`` cycles after a reset is released with the core idle, counted to
the end of the STATUS read.

Where requests meet
-------------------

===============================================  ===========================================================
case                                             outcome
===============================================  ===========================================================
any access to the weight window while BUSY       ends with PSLVERR; weights and the window registers unchanged; WEIGHT_REJECTED set
START while BUSY, or with ROWS = 0               ends with PSLVERR; ignored
CONFIG write while BUSY                          ends with PSLVERR; CONFIG unchanged
WDATA3 write waiting for its acknowledge         ends once acknowledged; a core reset meanwhile ends it with PSLVERR and sets WEIGHT_REJECTED, after which WORD is unchanged, WDATA3 keeps the written value, and the addressed word holds its old or its new contents
START whose stripe is lost to a core reset       START_LOST set; BUSY clears once the core reports idle
hyper writes against the slices' query reads     the query-store entry of a position is written only after its previous occupant has been read for the last time; hyper_ready is low until then
param_ready low                                  the gather holds its beat; positions behind it finish and wait in the slices' output buffers; no data is lost
latent beat before the parameter beat it needs   not accepted (latent_ready low) until that parameter beat has passed
core_rst_n asserted                              see Resets below
apb_presetn asserted                             see Resets below
===============================================  ===========================================================

Resets
------

Each reset acts on its own domain. Both are synchronized, assertion and
release, by two flip-flops of their own clock, and every functional flip-flop
and every handshake output of the domain is reset by that synchronizer's
output. The one exception is the APB side's record of a started stripe, which
sets START_LOST: a stripe runs on through an APB reset alone, so only the
copy of the core reset, or BUSY reading 0, clears it. A START that completes
without PSLVERR while that copy is low never reaches the core, and sets
START_LOST at once. Both edges of a reset therefore take effect at a clock edge, two to
three cycles after the pin changes, and the clocks must run during reset.

A reset must be held low for at least 16 ``core_clk`` cycles and 4
``apb_pclk`` cycles, whichever is longer (40 ns at the nominal clocks). This
covers the synchronizers of both domains, the register stages to the farthest
slice, and the other domain's copy of the reset.

==========================  ==============================================================================
reset                       effect
==========================  ==============================================================================
``core_rst_n`` alone        the stripe, every slice and the weight-word handshake are cleared; ``latent_ready``, ``hyper_ready`` and ``param_valid`` are low from the first core edge at which the synchronized reset is seen until the first edge after it is released; the APB side clears its pending request, sets START_LOST if a START was pending or running, and holds BUSY until the core reports idle; a stripe counts as running until BUSY reads 0; weights already in the stores are kept
``apb_presetn`` alone       APB registers return to their reset values with BUSY = 1; a running stripe continues; BUSY clears once the core reports idle; a START written less than one ``core_clk`` cycle before the pin falls, or later, may be dropped, without START_LOST, and an earlier one runs as programmed; a WDATA3 write waiting for its acknowledge ends, the addressed word holds its old or its new contents, and no other word changes
both                        as both rows; whether START_LOST is set for a stripe that both resets cut is free
==========================  ==============================================================================

After ``core_rst_n`` the neighbours must discard partial and outstanding
transfers: the hyper-synthesis block restarts at beat 0 of the next stripe's
first position, and the range decoder drops every latent it still owes. The
ports carry no position marker, so the EPD cannot detect a neighbour that
keeps its place.

The first access after a reset ends is served normally: a core port can
transfer in the first cycle after its ``ready`` or ``valid`` rises, and an APB
access in the first ``apb_pclk`` cycle after ``apb_presetn`` has been seen
high is served (PREADY is held low until then).

Ports of the slice
------------------

Every slice port is timed by ``core_clk``. The top places ``SLICE_STAGES[s]``
register stages (``epd_pkg``) between its own logic and slice ``s`` in each
direction, so a slice sees the same sequence of inputs at a fixed delay. No
slice input or output is combinational to another.

=======================  ===  =====  ====================================================================
port                     dir  width  use
=======================  ===  =====  ====================================================================
``core_clk``             in   1      core clock
``core_rst_n``           in   1      synchronous reset, active low, from the top's reset synchronizer
``slice_id``             in   3      slice number, tied per instance
``cmd_valid``            in   1      a position is sent, in stripe order
``cmd_tile``             in   2      its tile
``cmd_row``              in   2      its row modulo 4
``cmd_above``            in   2      rows above it in the stripe, at most 3
``cmd_column``           in   4      its column
``cmd_first``            in   1      first position of its tile in the stripe: it waits for no latent
``cmd_set``              in   2      weight set of the stripe
``cmd_idle``             out  1      no position or latent work in flight in the slice
``latent_valid``         in   1      latent beat, broadcast to every slice
``latent_beat``          in   5      beat number; slice ``s`` takes beats ``4s`` to ``4s+3``
``latent_tile``          in   2      tile of the position that the latent belongs to
``latent_last``          in   1      the position is the last of its tile: no later position waits for it
``latent_data``          in   32     beat data
``dist_valid``           in   1      a store write beat
``dist_weight``          in   1      1: weight store, 0: query store
``dist_all``             in   1      weight beat for every slice
``dist_slice``           in   3      target slice
``dist_address``         in   9      query: ``{0, tile, column, beat[1:0]}``; weight: ``{word[7:0], half}``
``dist_data``            in   64     beat data; weight half 0 is bits 63:0
``gather_ready``         out  4      per tile: its output buffer holds a finished position
``gather_read``          in   1      read one beat
``gather_tile``          in   2      tile of the beat
``gather_beat``          in   2      beat within the slice (channels ``4 beat`` to ``4 beat + 3``)
``gather_data``          out  64     beat data, one cycle after ``gather_read``; reading beat 3 frees the buffer
``scan_en``              in   1      scan shift enable
``scan_in``              in   5      scan chain inputs
``scan_out``             out  5      scan chain outputs
=======================  ===  =====  ====================================================================

The top sends at most ``MAX_IN_FLIGHT`` (8) positions that have not been
fully gathered, and sends the first position of a tile only after the
previous position of that tile has been gathered. A query-store beat for a
position is sent before that position's command. Weight beats are sent only
while every slice reports ``cmd_idle`` and no stripe is running.
