// EPD top-level testbench

`timescale 1ns/1ps

module epd_tb;

  import epd_pkg::*;

  // register map
  localparam logic [11:0] ADDR_ID     = 12'h000;
  localparam logic [11:0] ADDR_CTRL   = 12'h004;
  localparam logic [11:0] ADDR_CONFIG = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_WADDR  = 12'h010;
  localparam logic [11:0] ADDR_WDATA0 = 12'h014;
  localparam logic [11:0] ADDR_WDATA1 = 12'h018;
  localparam logic [11:0] ADDR_WDATA2 = 12'h01C;
  localparam logic [11:0] ADDR_WDATA3 = 12'h020;

  localparam logic [31:0] ID_VALUE          = 32'h4550_4401;
  localparam logic [31:0] CONFIG_MASK       = 32'h0003_03FF;
  localparam logic [31:0] WADDR_MASK        = 32'h0000_17FF;
  localparam logic [31:0] WADDR_ALL         = 32'h0000_1000;
  localparam logic [31:0] STATUS_BUSY       = 32'h0000_0001;
  localparam logic [31:0] STATUS_START_LOST = 32'h0000_0100;
  localparam logic [31:0] STATUS_REJECTED   = 32'h0000_0200;

  // bench sizes
  localparam int MAX_BEATS     = 65536;
  localparam int MAX_POSITIONS = MAX_BEATS / BEATS;
  localparam int MAX_STRIPES   = 64;
  localparam int STORE_WORDS   = 256;
  localparam int SET_WORDS     = 64;
  localparam int WEIGHT_WORDS  = SLICES * STORE_WORDS;
  localparam int STALL_LIMIT   = 40000;

  // range decoder behaviour
  localparam int LATENT_FREE    = 0;
  localparam int LATENT_SERIAL  = 1;
  localparam int LATENT_BURST   = 2;
  localparam int LATENT_STAGGER = 3;

  // ports
  logic                   core_clk = 1'b0;
  logic                   core_rst_n = 1'b0;
  logic                   apb_pclk = 1'b0;
  logic                   apb_presetn = 1'b0;
  logic                   latent_valid = 1'b0;
  logic [31:0]            latent_data = '0;
  logic                   latent_ready;
  logic                   param_valid;
  logic [63:0]            param_data;
  logic                   param_ready = 1'b0;
  logic                   hyper_valid = 1'b0;
  logic [63:0]            hyper_data = '0;
  logic                   hyper_ready;
  logic                   apb_psel = 1'b0;
  logic                   apb_penable = 1'b0;
  logic                   apb_pwrite = 1'b0;
  logic [11:0]            apb_paddr = '0;
  logic [31:0]            apb_pwdata = '0;
  logic [31:0]            apb_prdata;
  logic                   apb_pready;
  logic                   apb_pslverr;
  logic                   scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  epd dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .apb_pclk     (apb_pclk),
    .apb_presetn  (apb_presetn),
    .latent_valid (latent_valid),
    .latent_data  (latent_data),
    .latent_ready (latent_ready),
    .param_valid  (param_valid),
    .param_data   (param_data),
    .param_ready  (param_ready),
    .hyper_valid  (hyper_valid),
    .hyper_data   (hyper_data),
    .hyper_ready  (hyper_ready),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // run settings
  real   core_period_ns = 0.8888;
  real   reset_length_ns = 40.0;
  string test_name = "workload";
  int    seed = 1;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    reset_length_ns = 16.0 * core_period_ns > 40.0 ? 16.0 * core_period_ns : 40.0;
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  // Start the APB clock 3.7 ns late so that its edges walk across the core cycle.
  initial begin
    #3.7;
    forever #5.0 apb_pclk = ~apb_pclk;
  end

  // reporting
  logic failed = 1'b0;
  event never;

  // Stop the calling process as well, because $finish lets the current time step run on.
  task automatic fail(input string reason);
    if (!failed)
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, reason);
    failed = 1'b1;
    $finish;
    @(never);
  endtask

  function automatic void note(input string text);
    $display("%12.3f ns  %s", $realtime, text);
  endfunction

  // test data
  logic [31:0]  case_meta [4];
  logic [127:0] weight_words [WEIGHT_WORDS];
  logic [63:0]  hyper_beats [MAX_BEATS];
  logic [31:0]  latent_beats [MAX_BEATS];
  logic [63:0]  param_beats [MAX_BEATS];

  string        stripe_name [MAX_STRIPES];
  int           stripe_first [MAX_STRIPES];
  int           stripe_end [MAX_STRIPES];
  int           stripe_rows [MAX_STRIPES];
  int           stripe_set [MAX_STRIPES];
  int           stripe_common [MAX_STRIPES];
  int           stripe_start_cycle [MAX_STRIPES];
  real          stripe_start_ns [MAX_STRIPES];
  int           stripe_count = 0;
  int           position_stripe [MAX_POSITIONS];

  // core-side progress, in beats of the queued program
  int           core_cycle = 0;
  int           queued_end = 0;
  int           started_end = 0;
  int           hyper_index = 0;
  int           param_index = 0;
  int           latent_index = 0;
  int           last_progress_cycle = 0;
  int           last_latent_cycle = 0;
  real          last_latent_ns = 0.0;
  int           core_resets = 0;
  int           hyper_beats_taken = 0;
  int           param_held_cycles = 0;
  int           hyper_held_cycles = 0;

  // core reset tracking: 0 running, 1 pin low, 2 released and settling
  int           reset_phase = 1;
  int           reset_edges = 0;

  int           param_take_cycle [MAX_BEATS];
  int           latent_due_cycle [MAX_BEATS];
  int           latent_shown_cycle [MAX_BEATS];
  int           latent_release_cycle [MAX_POSITIONS];
  logic         param_waiting = 1'b0;
  logic [63:0]  param_waiting_data = '0;

  // neighbour behaviour, set by each test
  int           latent_mode = LATENT_FREE;
  int           reply_max = 0;
  logic         reply_per_position = 1'b0;
  int           position_reply = 0;
  int           reply_fixed_cycles = 16;
  int           reply_fixed_first = -1;
  int           reply_fixed_end = -1;
  int           param_ready_percent = 100;
  int           param_hold_per_mille = 0;
  int           hyper_gap_percent = 0;
  int           latent_gap_percent = 0;
  int           hyper_gap_until = 0;
  int           latent_gap_until = 0;
  int           param_hold_until = 0;
  logic [31:0]  core_random = 32'h1357_9bdf;
  logic [31:0]  apb_random = 32'h2468_ace1;

  function automatic logic [31:0] xorshift(input logic [31:0] x);
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    return x;
  endfunction

  function automatic int core_draw(input int range);
    core_random = xorshift(core_random);
    return int'(core_random % range);
  endfunction

  function automatic int apb_draw(input int range);
    apb_random = xorshift(apb_random);
    return int'(apb_random % range);
  endfunction

  function automatic string beat_place(input int beat);
    int stripe = position_stripe[beat / BEATS];
    return $sformatf("%s position %0d beat %0d", stripe_name[stripe],
                     (beat - stripe_first[stripe]) / BEATS, beat % BEATS);
  endfunction

  // reply time and arrival phase of a held latent
  function automatic int local_position(input int position);
    return position - stripe_first[position_stripe[position]] / BEATS;
  endfunction

  function automatic int serial_reply(input int position);
    return local_position(position) % 17;
  endfunction

  function automatic int serial_phase(input int position);
    return local_position(position) / 17 * 5 % 32;
  endfunction

  function automatic int serial_delay(input int position);
    return serial_reply(position) + serial_phase(position);
  endfunction

  // Release latent p only once positions p+1..p+3 have all their parameters out,
  // so that position p+4 is the only work left when it arrives.
  function automatic logic latent_due(input int beat);
    int position = beat / BEATS;
    int lead;
    int needed;
    if (core_cycle < latent_gap_until)
      return 1'b0;
    if (latent_mode == LATENT_FREE)
      return core_cycle >= latent_due_cycle[beat];
    if (beat % BEATS != 0)
      return 1'b1;

    // A burst returns the latents of four positions back to back. A staggered burst
    // starts at tile 3, so that a tile's last latent directly follows a tile-3 latent.
    if (latent_mode == LATENT_BURST || latent_mode == LATENT_STAGGER) begin
      lead = (latent_mode == LATENT_STAGGER) ? 1 : 0;
      needed = (position - (position + lead) % TILES + TILES) * BEATS;
      if (needed > stripe_end[position_stripe[position]])
        needed = stripe_end[position_stripe[position]];
      return param_index >= needed;
    end

    needed = (position + 4) * BEATS;
    if (needed > stripe_end[position_stripe[position]])
      needed = stripe_end[position_stripe[position]];
    if (param_index < needed)
      return 1'b0;
    if (latent_release_cycle[position] < 0)
      latent_release_cycle[position] = core_cycle;
    return core_cycle >= latent_release_cycle[position] + serial_delay(position);
  endfunction

  // Position g can count as gathered only once parameter beat 15 of it has been taken,
  // because the gather reads no more than 16 beats ahead of the port. The query-store
  // rule h < g + 64 is checked against that bound.
  localparam int GATHER_QUEUE = 16;
  localparam int QUERY_ENTRIES = TILES * TILE_COLUMNS;

  task automatic check_hyper_credit();
    int stripe = position_stripe[hyper_index / BEATS];
    int hyper_position = (hyper_index - stripe_first[stripe]) / BEATS;
    int taken = param_index - stripe_first[stripe];
    int gathered = (taken < 0 ? 0 : taken + GATHER_QUEUE) / BEATS;
    if (hyper_position >= gathered + QUERY_ENTRIES)
      fail($sformatf("hyper %s accepted with at most %0d positions gathered",
                     beat_place(hyper_index), gathered));
  endtask

  // core-side neighbours and checks
  localparam real CORE_DRIVE_NS = 0.1;
  logic reset_acted = 1'b0;

  // Drive the core ports a little after the edge, so that no clock buffering in a
  // netlist can let the block take the next value at the same edge.
  always @(posedge core_clk) begin
    logic quiet;
    logic restart;
    logic hyper_fire;
    logic param_fire;
    logic latent_fire;
    int   position;

    core_cycle++;
    restart = 1'b0;

    // follow the reset pin
    if (!core_rst_n) begin
      if (reset_phase != 1)
        reset_edges = 0;
      reset_phase = 1;
      reset_edges++;
    end else if (reset_phase == 1) begin
      reset_phase = 2;
      reset_edges = 1;
    end else if (reset_phase == 2) begin
      reset_edges++;
    end
    quiet = (reset_phase == 1 && reset_edges >= 4) || reset_phase == 2;

    // Judge no port before the first reset has acted, because a netlist
    // starts from random flop states.
    if (quiet)
      reset_acted = 1'b1;

    hyper_fire = hyper_valid && hyper_ready && reset_acted;
    param_fire = param_valid && param_ready && reset_acted;
    latent_fire = latent_valid && latent_ready && reset_acted;

    // check the ports in reset
    if (quiet && hyper_ready)
      fail("hyper_ready high during core reset");
    if (quiet && latent_ready)
      fail("latent_ready high during core reset");
    if (quiet && param_valid)
      fail("param_valid high during core reset");

    // check the port promises
    if (reset_phase == 0 && reset_acted) begin
      if (param_waiting && !param_valid)
        fail($sformatf("param_valid fell before %s was taken", beat_place(param_index)));
      if (param_waiting && param_data !== param_waiting_data)
        fail($sformatf("param_data changed before %s was taken", beat_place(param_index)));
      if (latent_ready !== (param_index > latent_index))
        fail($sformatf("latent_ready is %b with %0d parameter beats and %0d latent beats passed",
                       latent_ready, param_index, latent_index));
    end

    // take a hyper beat
    if (hyper_fire) begin
      if (hyper_index >= started_end)
        fail($sformatf("hyper beat %0d accepted outside a started stripe", hyper_index));
      if (reset_phase == 0)
        check_hyper_credit();
      hyper_index++;
      hyper_beats_taken++;
      last_progress_cycle = core_cycle;
      if (hyper_gap_percent > 0 && core_draw(100) < hyper_gap_percent)
        hyper_gap_until = core_cycle + 1 + core_draw(24);
    end

    // take and check a parameter beat
    if (param_fire) begin
      if (param_index >= started_end)
        fail($sformatf("parameter beat offered outside a started stripe (data %h)", param_data));
      if (param_data !== param_beats[param_index])
        fail($sformatf("%s: parameter beat %h, expected %h",
                       beat_place(param_index), param_data, param_beats[param_index]));
      param_take_cycle[param_index] = core_cycle;
      position = param_index / BEATS;
      if (position >= reply_fixed_first && position < reply_fixed_end) begin
        latent_due_cycle[param_index] = core_cycle + reply_fixed_cycles;
      end else if (reply_per_position) begin
        if (param_index % BEATS == 0)
          position_reply = core_draw(reply_max + 1);
        latent_due_cycle[param_index] = core_cycle + position_reply;
      end else begin
        latent_due_cycle[param_index] = core_cycle + core_draw(reply_max + 1);
      end
      param_index++;
      last_progress_cycle = core_cycle;
      if (param_index % (64 * BEATS) == 0)
        note($sformatf("%s: %0d positions checked", stripe_name[position_stripe[position]],
                       (param_index - stripe_first[position_stripe[position]]) / BEATS));
    end

    // take a latent beat
    if (latent_fire) begin
      latent_index++;
      last_progress_cycle = core_cycle;
      last_latent_cycle = core_cycle;
      last_latent_ns = $realtime;
      if (latent_gap_percent > 0 && core_draw(100) < latent_gap_percent)
        latent_gap_until = core_cycle + 1 + core_draw(24);
    end

    param_waiting = param_valid && !param_ready && !quiet;
    if (param_waiting)
      param_held_cycles++;
    if (hyper_valid && !hyper_ready && !quiet)
      hyper_held_cycles++;
    param_waiting_data = param_data;

    // Drop everything owed once the reset has settled, as the neighbours must.
    if (reset_phase == 2 && reset_edges == 3) begin
      if (latent_index < started_end) begin
        hyper_index = started_end;
        param_index = started_end;
        latent_index = started_end;
      end
      hyper_gap_until = 0;
      latent_gap_until = 0;
      param_waiting = 1'b0;
      restart = 1'b1;
      reset_phase = 0;
      core_resets++;
    end

    // watchdog
    if (latent_index < started_end && core_cycle - last_progress_cycle > STALL_LIMIT)
      fail($sformatf("no transfer for %0d cycles, next parameter beat %s", STALL_LIMIT,
                     beat_place(param_index)));

    // offer the next hyper beat
    if (restart || !(hyper_valid && !hyper_fire)) begin
      if (hyper_index < queued_end && core_cycle >= hyper_gap_until) begin
        hyper_valid <= #(CORE_DRIVE_NS) 1'b1;
        hyper_data <= #(CORE_DRIVE_NS) hyper_beats[hyper_index];
      end else begin
        hyper_valid <= #(CORE_DRIVE_NS) 1'b0;
      end
    end

    // offer the next latent beat
    if (restart || !(latent_valid && !latent_fire)) begin
      if (latent_index < param_index && latent_due(latent_index)) begin
        latent_valid <= #(CORE_DRIVE_NS) 1'b1;
        latent_data <= #(CORE_DRIVE_NS) latent_beats[latent_index];
        latent_shown_cycle[latent_index] = core_cycle + 1;
      end else begin
        latent_valid <= #(CORE_DRIVE_NS) 1'b0;
      end
    end

    // take parameters, with holds
    if (param_hold_until > core_cycle) begin
      param_ready <= #(CORE_DRIVE_NS) 1'b0;
    end else if (param_hold_per_mille > 0 && core_draw(1000) < param_hold_per_mille) begin
      param_hold_until = core_cycle + 300 + core_draw(2000);
      param_ready <= #(CORE_DRIVE_NS) 1'b0;
    end else begin
      param_ready <= #(CORE_DRIVE_NS) core_draw(100) < param_ready_percent;
    end
  end

  // APB master
  localparam real APB_DRIVE_NS = 1.0;

  realtime apb_last_drive = -1.0;
  realtime apb_reset_release = -1000.0;
  logic [31:0] apb_last_data;
  logic        apb_last_error;
  logic        apb_last_aborted;

  // Drive the bus a little after each edge, so that no process order at the edge can
  // let the block see the next transfer's address early.
  task automatic apb_align();
    @(posedge apb_pclk);
    #(APB_DRIVE_NS);
    apb_last_drive = $realtime;
  endtask

  task automatic apb_transfer(input logic write, input logic [11:0] address,
                              input logic [31:0] write_data);
    int waits = 0;
    logic wait_allowed;
    apb_last_data = '0;
    apb_last_error = 1'b0;
    apb_last_aborted = 1'b0;

    // start back to back after the previous transfer, else after the next edge
    if ($realtime != apb_last_drive)
      apb_align();
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write_data;

    @(posedge apb_pclk);
    if (!apb_presetn) begin
      apb_last_aborted = 1'b1;
    end else begin
      #(APB_DRIVE_NS);
      apb_penable = 1'b1;
      forever begin
        @(posedge apb_pclk);
        if (!apb_presetn) begin
          apb_last_aborted = 1'b1;
          break;
        end
        if (apb_pready)
          break;
        waits++;
        if (waits > 2000)
          fail($sformatf("APB access to %h never ended", address));
      end
    end

    wait_allowed = (write && address == ADDR_WDATA3) || $realtime - apb_reset_release < 60.0;
    if (!apb_last_aborted && waits > 0 && !wait_allowed)
      fail($sformatf("APB %s of %h took %0d wait states", write ? "write" : "read", address, waits));
    if (!apb_last_aborted) begin
      apb_last_data = apb_prdata;
      apb_last_error = apb_pslverr;
    end
    #(APB_DRIVE_NS);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_last_drive = $realtime;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    apb_transfer(1'b1, address, data);
    if (apb_last_aborted)
      fail($sformatf("APB write to %h cut by a reset", address));
    if (apb_last_error)
      fail($sformatf("APB write of %h to %h ended with PSLVERR", data, address));
  endtask

  task automatic apb_write_rejected(input logic [11:0] address, input logic [31:0] data,
                                    input string why);
    apb_transfer(1'b1, address, data);
    if (apb_last_aborted || !apb_last_error)
      fail($sformatf("APB write to %h (%s) did not end with PSLVERR", address, why));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    apb_transfer(1'b0, address, '0);
    if (apb_last_aborted)
      fail($sformatf("APB read of %h cut by a reset", address));
    if (apb_last_error)
      fail($sformatf("APB read of %h ended with PSLVERR", address));
    data = apb_last_data;
  endtask

  task automatic apb_read_rejected(input logic [11:0] address, input string why);
    apb_transfer(1'b0, address, '0);
    if (apb_last_aborted || !apb_last_error)
      fail($sformatf("APB read of %h (%s) did not end with PSLVERR", address, why));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected,
                            input logic [31:0] mask, input string what);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h",
                     what, address, data, expected, mask));
  endtask

  // BUSY must stay high while the bench is still owed beats of a started stripe.
  task automatic read_status(output logic [31:0] status);
    apb_read(ADDR_STATUS, status);
    if (!status[0] && latent_index < started_end)
      fail($sformatf("BUSY reads 0 with the stripe unfinished, next latent beat %s",
                     beat_place(latent_index)));
  endtask

  task automatic wait_idle(input int poll_gap, input string what);
    logic [31:0] status;
    int polls = 0;
    forever begin
      read_status(status);
      if (!status[0])
        break;
      polls++;
      if (polls > 200000)
        fail($sformatf("BUSY never fell (%s)", what));
      repeat (poll_gap) @(posedge apb_pclk);
    end
  endtask

  // resets
  task automatic pulse_resets(input logic core, input logic apb, input real length_ns);
    if (core)
      core_rst_n = 1'b0;
    if (apb) begin
      apb_presetn = 1'b0;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
    #(length_ns);
    if (core)
      core_rst_n = 1'b1;
    if (apb) begin
      apb_presetn = 1'b1;
      apb_reset_release = $realtime;
    end
  endtask

  task automatic pulse_core_at(input real fraction);
    @(posedge core_clk);
    #(fraction * core_period_ns);
    pulse_resets(1'b1, 1'b0, reset_length_ns);
  endtask

  // test cases
  task automatic queue_case(input string name, output int stripe);
    string folder = {"tests/cases/", name, "/"};
    int positions;
    int first;

    // reuse the buffers once everything queued has been settled
    if (hyper_index == queued_end && param_index == queued_end && latent_index == queued_end
        && started_end == queued_end) begin
      queued_end = 0;
      started_end = 0;
      hyper_index = 0;
      param_index = 0;
      latent_index = 0;
      stripe_count = 0;
    end

    case_meta[0] = '0;
    case_meta[3] = '0;
    $readmemh({folder, "meta.memh"}, case_meta);
    positions = int'(case_meta[3]);
    if (case_meta[0] < 1 || case_meta[0] > 1023 || positions != 64 * int'(case_meta[0]))
      fail($sformatf("case %s: bad meta.memh (rows %0d, positions %0d)", name, case_meta[0],
                     positions));
    first = queued_end;
    if (first + positions * BEATS > MAX_BEATS || stripe_count == MAX_STRIPES)
      fail($sformatf("case %s does not fit in the bench's buffers", name));

    $readmemh({folder, "hyper.memh"}, hyper_beats, first, first + positions * BEATS - 1);
    $readmemh({folder, "latent.memh"}, latent_beats, first, first + positions * BEATS - 1);
    $readmemh({folder, "param.memh"}, param_beats, first, first + positions * BEATS - 1);

    stripe = stripe_count;
    stripe_name[stripe] = name;
    stripe_first[stripe] = first;
    stripe_end[stripe] = first + positions * BEATS;
    stripe_rows[stripe] = int'(case_meta[0]);
    stripe_set[stripe] = int'(case_meta[1]);
    stripe_common[stripe] = int'(case_meta[2]);
    for (int p = 0; p < positions; p++) begin
      position_stripe[first / BEATS + p] = stripe;
      latent_release_cycle[first / BEATS + p] = -1;
    end
    stripe_count++;
    queued_end = stripe_end[stripe];
    note($sformatf("queued case %s: %0d rows, set %0d", name, stripe_rows[stripe],
                   stripe_set[stripe]));
  endtask

  task automatic start_stripe(input int stripe);
    start_stripe_rows(stripe, stripe_rows[stripe]);
  endtask

  // A longer ROWS than the case holds leaves the stripe running after its last beat.
  task automatic start_stripe_rows(input int stripe, input int rows);
    if (stripe_first[stripe] != started_end || latent_index != started_end)
      fail($sformatf("bench: stripe %s started out of order", stripe_name[stripe]));
    apb_write(ADDR_CONFIG, (32'(stripe_set[stripe]) << 16) | 32'(rows));
    apb_write(ADDR_CTRL, 32'h1);
    started_end = stripe_end[stripe];
    stripe_start_cycle[stripe] = core_cycle;
    stripe_start_ns[stripe] = $realtime;
    last_progress_cycle = core_cycle;
    note($sformatf("started %s", stripe_name[stripe]));
  endtask

  task automatic finish_stripe(input int stripe, input int poll_gap);
    wait_idle(poll_gap, stripe_name[stripe]);
    if (hyper_index != stripe_end[stripe] || param_index != stripe_end[stripe]
        || latent_index != stripe_end[stripe])
      fail($sformatf("%s: BUSY fell with %0d hyper, %0d parameter and %0d latent beats of %0d",
                     stripe_name[stripe], hyper_index - stripe_first[stripe],
                     param_index - stripe_first[stripe], latent_index - stripe_first[stripe],
                     stripe_end[stripe] - stripe_first[stripe]));
    note($sformatf("%s passed: %0d positions in %0d cycles", stripe_name[stripe],
                   (stripe_end[stripe] - stripe_first[stripe]) / BEATS,
                   last_latent_cycle - stripe_start_cycle[stripe]));
  endtask

  task automatic decode(input string name);
    int stripe;
    queue_case(name, stripe);
    start_stripe(stripe);
    finish_stripe(stripe, 8);
  endtask

  // weights
  task automatic read_weights(input string name);
    $readmemh({"tests/cases/", name, "/weights.memh"}, weight_words);
  endtask

  task automatic load_weights(input int first_set, input int sets, input logic all_slices);
    logic [127:0] word;
    int slice;
    int first_word = first_set * SET_WORDS;
    int words = sets * SET_WORDS;
    note($sformatf("loading weight sets %0d to %0d %s", first_set, first_set + sets - 1,
                   all_slices ? "into every slice" : "slice by slice"));

    // go from slice 7 down, so that a write that reaches every slice leaves slice 0's words
    for (int n = 0; n < (all_slices ? 1 : SLICES); n++) begin
      slice = all_slices ? 0 : SLICES - 1 - n;
      apb_write(ADDR_WADDR, (all_slices ? WADDR_ALL : 32'h0) | (32'(slice) << 8)
                            | 32'(first_word));
      for (int w = 0; w < words; w++) begin
        word = weight_words[slice * STORE_WORDS + first_word + w];
        apb_write(ADDR_WDATA0, word[31:0]);
        apb_write(ADDR_WDATA1, word[63:32]);
        apb_write(ADDR_WDATA2, word[95:64]);
        apb_write(ADDR_WDATA3, word[127:96]);
      end
      apb_expect(ADDR_WADDR, (all_slices ? WADDR_ALL : 32'h0) | (32'(slice) << 8)
                             | 32'((first_word + words) % STORE_WORDS), WADDR_MASK,
                 "WORD after a weight load");
    end
  endtask

  // bring both domains out of reset and wait for the core's first report
  task automatic bring_up();
    #(reset_length_ns + 13.3);
    core_rst_n = 1'b1;
    apb_presetn = 1'b1;
    apb_reset_release = $realtime;
    wait_idle(2, "first report after reset");
    note("out of reset");
  endtask

  // figures of the workload
  task automatic report_workload(input int stripe);
    int first = stripe_first[stripe] / BEATS;
    int positions = (stripe_end[stripe] - stripe_first[stripe]) / BEATS;
    real interval;
    interval = real'(param_take_cycle[(first + positions - 16) * BEATS]
                     - param_take_cycle[(first + 16) * BEATS]) / real'(positions - 32);
    $display("FIGURE position_cycles %0.2f", interval);
    $display("FIGURE lanes %0d", LANES);
    $display("FIGURE cycles %0d", last_latent_cycle - stripe_start_cycle[stripe]);
    $display("FIGURE workload_start_ns %0.1f", stripe_start_ns[stripe]);
    $display("FIGURE workload_end_ns %0.1f", last_latent_ns);
    if (interval > 64.0)
      fail($sformatf("%0.2f cycles between positions, more than 64", interval));
  endtask

  function automatic string position_place(input int stripe, input int number);
    return $sformatf("%s position %0d (tile %0d, row %0d, column %0d)", stripe_name[stripe], number,
                     number % TILES, number / (TILES * TILE_COLUMNS), number / TILES % TILE_COLUMNS);
  endfunction

  // worst latency over the stripes of the latency run
  int    latency_worst = -1;
  string latency_worst_place = "";
  int    full_windows = 0;
  logic [16:0] full_replies = '0;

  task automatic report_latency(input int stripe);
    int first = stripe_first[stripe] / BEATS;
    int positions = (stripe_end[stripe] - stripe_first[stripe]) / BEATS;
    int latency;
    int number;
    int row;
    int column;
    int worst = -1;
    int best = 1 << 30;
    int worst_position = 0;
    int full_count = 0;
    int full_worst = -1;
    int full_best = 1 << 30;
    longint total = 0;
    longint full_total = 0;
    for (int p = first; p + 4 < first + positions; p++) begin
      latency = param_take_cycle[(p + 4) * BEATS + BEATS - 1]
                - latent_shown_cycle[p * BEATS + BEATS - 1];
      number = p + 4 - first;
      if (latency <= 0)
        fail($sformatf("position %0d finished before the latent it waits for", number));
      total += latency;
      if (latency < best)
        best = latency;
      if (latency > worst) begin
        worst = latency;
        worst_position = p + 4;
      end

      // count the windows with all 28 slots valid
      column = number / TILES % TILE_COLUMNS;
      row = number / (TILES * TILE_COLUMNS);
      if (row >= WINDOW_ROWS - 1 && column >= WINDOW_COLUMNS / 2
          && column + WINDOW_COLUMNS / 2 <= TILE_COLUMNS) begin
        full_count++;
        full_total += latency;
        full_replies[serial_reply(p)] = 1'b1;
        if (latency < full_best)
          full_best = latency;
        if (latency > full_worst)
          full_worst = latency;
      end
    end
    note($sformatf("%s: latency over %0d positions: %0d to %0d cycles, mean %0.1f",
                   stripe_name[stripe], positions - 4, best, worst,
                   real'(total) / real'(positions - 4)));
    if (full_count > 0)
      note($sformatf("%s: latency over %0d full windows: %0d to %0d cycles, mean %0.1f",
                     stripe_name[stripe], full_count, full_best, full_worst,
                     real'(full_total) / real'(full_count)));
    full_windows += full_count;

    // keep the worst place over the run
    number = worst_position - first;
    if (worst > latency_worst) begin
      latency_worst = worst;
      latency_worst_place = $sformatf("%s, reply %0d cycles at phase %0d",
                                      position_place(stripe, number),
                                      serial_reply(worst_position - 4),
                                      serial_phase(worst_position - 4));
    end
  endtask

  // Note the latency with every tile in flight, which the figure leaves out
  task automatic note_loaded_latency(input int stripe);
    int first = stripe_first[stripe] / BEATS;
    int positions = (stripe_end[stripe] - stripe_first[stripe]) / BEATS;
    int latency;
    int worst = -1;
    int best = 1 << 30;
    int worst_position = 0;
    for (int p = first; p + 4 < first + positions; p++) begin
      latency = param_take_cycle[(p + 4) * BEATS + BEATS - 1]
                - latent_shown_cycle[p * BEATS + BEATS - 1];
      if (latency < best)
        best = latency;
      if (latency > worst) begin
        worst = latency;
        worst_position = p + 4 - first;
      end
    end
    note($sformatf("%s: loaded latency %0d to %0d cycles, worst at %s", stripe_name[stripe], best,
                   worst, position_place(stripe, worst_position)));
  endtask

  // runs
  task automatic run_workload();
    int stripe;
    read_weights("workload");
    queue_case("workload", stripe);
    load_weights(stripe_set[stripe], 1, 1'b1);
    reply_max = 16;
    reply_fixed_first = stripe_first[stripe] / BEATS + 96;
    reply_fixed_end = stripe_first[stripe] / BEATS + 160;
    start_stripe(stripe);
    finish_stripe(stripe, 50);
    note_loaded_latency(stripe);
    report_workload(stripe);
  endtask

  // Sweep the reply time over windows of up to 12 slots, then over full windows
  task automatic run_latency();
    string names [2] = '{"latency", "latency_full"};
    int stripe;
    latent_mode = LATENT_SERIAL;
    foreach (names[i]) begin
      read_weights(names[i]);
      queue_case(names[i], stripe);
      load_weights(stripe_set[stripe], 1, 1'b1);
      start_stripe(stripe);
      finish_stripe(stripe, 50);
      report_latency(stripe);
    end

    // Fail a sweep that missed a reply time on the full windows, so that the figure
    // cannot quietly fall back to the short windows.
    if (full_windows == 0 || full_replies != '1)
      fail($sformatf("%0d full windows, reply times seen %b (16 down to 0)", full_windows,
                     full_replies));
    note($sformatf("worst latency %0d cycles at %s", latency_worst, latency_worst_place));
    $display("FIGURE latency_cycles %0d", latency_worst);
    if (latency_worst > 240)
      fail($sformatf("latency of %0d cycles, more than 240", latency_worst));
  endtask

  task automatic run_edges();
    string names [5] = '{"edges", "one_row_a", "one_row_b", "short", "latency"};
    int stripes [5];
    read_weights("edges");
    load_weights(0, 4, 1'b1);
    reply_max = 16;

    // queue every case at once so that the next stripe's first beat waits at the port
    foreach (names[i])
      queue_case(names[i], stripes[i]);
    foreach (names[i]) begin
      start_stripe(stripes[i]);
      finish_stripe(stripes[i], 0);
    end
  endtask

  task automatic run_stalls();
    int stripe;
    read_weights("workload");
    queue_case("workload", stripe);
    load_weights(stripe_set[stripe], 1, 1'b1);
    reply_max = 16;
    param_ready_percent = 60;
    param_hold_per_mille = 1;
    hyper_gap_percent = 15;
    latent_gap_percent = 15;
    start_stripe(stripe);
    finish_stripe(stripe, 50);

    // make sure that every port was really held up
    note($sformatf("beats held at the ports for %0d parameter and %0d hyper cycles",
                   param_held_cycles, hyper_held_cycles));
    if (param_held_cycles == 0 || hyper_held_cycles == 0)
      fail("the stall run never held a parameter or hyper beat at its port");

    // latents of four positions at once, so that the slices queue their passes
    latent_mode = LATENT_BURST;
    param_ready_percent = 100;
    param_hold_per_mille = 0;
    hyper_gap_percent = 0;
    latent_gap_percent = 25;
    decode("workload");
  endtask

  // Vary the range decoder's reply time by position, then fix it
  task automatic run_replies();
    read_weights("edges");
    load_weights(0, 4, 1'b1);

    // Draw the reply time once per position, so that latents bunch up and a slice
    // still has a key job queued when the next latent completes.
    note("reply times of 0 to 64 cycles drawn per position, parameters taken on 85% of cycles");
    reply_per_position = 1'b1;
    reply_max = 64;
    param_ready_percent = 85;
    decode("workload");
    note_loaded_latency(stripe_count - 1);
    decode("edges");
    note_loaded_latency(stripe_count - 1);

    // Replies of exactly 92 cycles make a value array finish a context in the cycle
    // in which the projection array releases the one before.
    note("every reply 92 cycles");
    reply_per_position = 1'b0;
    param_ready_percent = 100;
    reply_fixed_cycles = 92;
    reply_fixed_first = 0;
    reply_fixed_end = MAX_POSITIONS;
    decode("workload");
    note_loaded_latency(stripe_count - 1);
  endtask

  // Run a tile-3 latent straight into the last latent of tile 0, then decode again
  task automatic run_stagger();
    read_weights("workload");
    load_weights(0, 1, 1'b1);
    latent_mode = LATENT_STAGGER;
    decode("workload");

    // Decode again, because a last latent taken for an ordinary one shows only in
    // the next stripe.
    decode("short");
  endtask

  task automatic run_slice_weights();
    int stripe;
    read_weights("slice_weights");
    queue_case("slice_weights", stripe);
    if (stripe_common[stripe] != 0)
      fail("case slice_weights has common weights");
    load_weights(stripe_set[stripe], 1, 1'b0);
    reply_max = 8;
    start_stripe(stripe);
    finish_stripe(stripe, 20);
  endtask

  // Start a workload stripe and wait until the ports are busy at the given position.
  task automatic start_busy_stripe(input int position);
    int stripe;
    int waited = 0;
    queue_case("workload", stripe);
    start_stripe(stripe);
    while (param_index < stripe_first[stripe] + position * BEATS + position % BEATS)
      @(posedge core_clk);
    while (!(hyper_valid && latent_valid) && waited < 200) begin
      @(posedge core_clk);
      waited++;
    end
  endtask

  task automatic check_start_lost(input logic expected, input string what);
    logic [31:0] status;
    read_status(status);
    if (status[8] !== expected)
      fail($sformatf("START_LOST is %b after %s", status[8], what));
    if (expected) begin
      apb_write(ADDR_STATUS, STATUS_START_LOST);
      apb_expect(ADDR_STATUS, 32'h0, STATUS_START_LOST, "START_LOST after its clear");
    end
  endtask

  task automatic run_reset_core();
    real fractions [4] = '{0.1, 0.35, 0.6, 0.85};
    logic [31:0] status;
    logic [127:0] word;
    int stripe;
    read_weights("workload");
    load_weights(0, 1, 1'b1);
    reply_max = 16;
    param_ready_percent = 90;

    // reset in mid-traffic at several points of the core cycle
    foreach (fractions[i]) begin
      start_busy_stripe(20 + 13 * i);
      note($sformatf("core reset %0.2f of a cycle after an edge, hyper %b latent %b param %b",
                     fractions[i], hyper_valid, latent_valid, param_valid));
      fork
        pulse_core_at(fractions[i]);
        begin
          #(5.0);
          read_status(status);
          if (!status[0])
            fail("BUSY reads 0 during a core reset");
        end
      join
      apb_last_drive = $realtime;
      read_status(status);
      if (!status[0])
        fail("BUSY reads 0 in the first access after a core reset");
      wait_idle(0, "core reset");
      check_start_lost(1'b1, "a core reset that cut a stripe");
    end

    // ROWS = 513 with four rows of data: the stripe must still run after them
    queue_case("workload", stripe);
    start_stripe_rows(stripe, 513);
    while (latent_index < stripe_end[stripe])
      @(posedge core_clk);
    repeat (400) @(posedge core_clk);
    read_status(status);
    if (!status[0])
      fail("BUSY reads 0 after 4 of 513 rows");
    if (!hyper_ready)
      fail("hyper_ready low while a stripe of 513 rows waits for row 4");
    note("stripe of 513 rows waits for row 4; core reset");
    pulse_core_at(0.5);
    wait_idle(0, "core reset of a long stripe");
    check_start_lost(1'b1, "a core reset that cut a long stripe");

    // reset while a weight word waits for its acknowledge
    for (int k = 0; k < 7; k++) begin
      word = weight_words[5 + k];
      apb_write(ADDR_WADDR, WADDR_ALL | 32'(5 + k));
      apb_write(ADDR_WDATA0, word[31:0]);
      apb_write(ADDR_WDATA1, word[63:32]);
      apb_write(ADDR_WDATA2, word[95:64]);
      apb_align();
      fork
        apb_transfer(1'b1, ADDR_WDATA3, word[127:96]);
        begin
          #(1.0 + 8.0 * k);
          pulse_resets(1'b1, 1'b0, reset_length_ns);
        end
      join
      if (apb_last_error)
        note($sformatf("core reset %0d ns into a weight write: PSLVERR", 1 + 8 * k));
      else
        note($sformatf("core reset %0d ns into a weight write: completed", 1 + 8 * k));

      // a reset in the setup phase is seen by the core before the request, so no acknowledge
      if (k == 0 && !apb_last_error)
        fail("weight write completed although the core reset came in its setup phase");
      wait_idle(0, "core reset during a weight write");
      read_status(status);
      if (apb_last_error && !status[9])
        fail("weight write ended with PSLVERR but WEIGHT_REJECTED is clear");
      if (status[8])
        fail("START_LOST set by a core reset with no stripe");
      apb_write(ADDR_STATUS, STATUS_REJECTED);
    end

    // core resets across a START
    sweep_core_reset_start();

    // a clean decode afterwards
    reply_max = 16;
    param_ready_percent = 100;
    decode("short");
    check_start_lost(1'b0, "a clean decode");
  endtask

  // Walk the fall of the core reset across a START in steps of 1.1 ns. A START whose
  // access phase completes in the cycle in which the APB copy of the reset falls ends
  // without PSLVERR, but its request is cleared, so START_LOST is its only record.
  task automatic sweep_core_reset_start();
    int stripe;
    int hyper_before;
    int accepted = 0;
    int refused = 0;
    int unflagged = 0;
    string unflagged_leads = "";
    logic start_refused;
    logic finished;
    logic [31:0] status;
    real lead;
    note("core reset swept across a START, times from the edge that samples its setup phase");
    for (int step = 0; step < 28; step++) begin
      // reset fall relative to the edge that samples the setup phase
      lead = -26.05 + 1.1 * real'(step);
      hyper_before = hyper_beats_taken;
      if (queued_end == started_end)
        queue_case("short", stripe);
      else
        stripe = stripe_count - 1;
      apb_expect(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS before a START under a core reset");
      apb_write(ADDR_CONFIG, (32'(stripe_set[stripe]) << 16) | 32'(stripe_rows[stripe]));

      // Hold the setup phase back by two cycles, so that the reset can fall first.
      apb_align();
      fork
        begin
          repeat (2) apb_align();
          apb_transfer(1'b1, ADDR_CTRL, 32'h1);
          start_refused = apb_last_error;
          if (!start_refused) begin
            started_end = stripe_end[stripe];
            stripe_start_cycle[stripe] = core_cycle;
            stripe_start_ns[stripe] = $realtime;
            last_progress_cycle = core_cycle;
          end
        end
        begin
          #(29.0 + lead);
          finished = latent_index >= stripe_end[stripe];
          pulse_resets(1'b1, 1'b0, reset_length_ns);
        end
      join
      wait_idle(0, "core reset across a START");

      // check the outcome
      read_status(status);
      if (finished)
        fail("bench: the stripe finished before its core reset");
      if (hyper_index != started_end || param_index != started_end || latent_index != started_end)
        fail($sformatf("bench: %0d hyper, %0d parameter and %0d latent beats settled, %0d started",
                       hyper_index, param_index, latent_index, started_end));
      if (start_refused) begin
        refused++;
        note($sformatf("core reset at %0.2f ns: START refused with PSLVERR, STATUS %h", lead,
                       status));
        if (status[8])
          fail($sformatf("START_LOST set after a START that ended with PSLVERR, core reset at %0.2f ns",
                         lead));
      end else begin
        accepted++;
        note($sformatf("core reset at %0.2f ns: START accepted, %0d hyper beats taken, STATUS %h",
                       lead, hyper_beats_taken - hyper_before, status));
        if (!status[8]) begin
          unflagged++;
          unflagged_leads = {unflagged_leads, $sformatf(" %0.2f", lead)};
        end
      end
      apb_write(ADDR_STATUS, STATUS_START_LOST | STATUS_REJECTED);
    end

    // Fail a sweep that never crossed the window, then every lost START left unflagged.
    note($sformatf("START writes under a core reset: %0d accepted, %0d refused", accepted,
                   refused));
    if (accepted == 0 || refused == 0)
      fail("the core reset sweep did not cross the START window");
    if (unflagged > 0)
      fail($sformatf("START_LOST stayed 0 after %0d accepted START writes, core reset at%s ns",
                     unflagged, unflagged_leads));

    // run a stripe left queued by a refused START
    if (queued_end != started_end)
      finish_pending();
  endtask

  task automatic run_reset_start();
    read_weights("short");
    load_weights(0, 1, 1'b1);
    reply_max = 16;
    sweep_core_reset_start();
    decode("short");
    check_start_lost(1'b0, "a clean decode");
  endtask

  task automatic run_reset_apb();
    int stripe;
    logic [31:0] data;
    read_weights("workload");
    queue_case("workload", stripe);
    load_weights(stripe_set[stripe], 1, 1'b1);
    reply_max = 16;
    start_stripe(stripe);

    // two APB resets during the decode, each followed at once by an access
    for (int k = 0; k < 2; k++) begin
      while (param_index < stripe_first[stripe] + (40 + 100 * k) * BEATS)
        @(posedge core_clk);
      @(posedge apb_pclk);
      #(2.1 + 3.3 * k);
      note("APB reset during the decode");
      pulse_resets(1'b0, 1'b1, reset_length_ns);
      apb_last_drive = $realtime;
      apb_read(ADDR_ID, data);
      if (data !== ID_VALUE)
        fail($sformatf("ID reads %h in the first access after an APB reset", data));
      read_status(data);
      if (data !== STATUS_BUSY)
        fail($sformatf("STATUS reads %h after an APB reset during a decode", data));
      apb_expect(ADDR_CONFIG, 32'h0, CONFIG_MASK, "CONFIG after an APB reset");
      apb_read_rejected(ADDR_WADDR, "weight window while BUSY");
      apb_write_rejected(ADDR_WDATA0, 32'hdead_beef, "weight window while BUSY");
      apb_expect(ADDR_STATUS, STATUS_BUSY | STATUS_REJECTED, 32'hFFFF_FFFF,
                 "STATUS after a rejected weight access");
      apb_write(ADDR_STATUS, STATUS_REJECTED);
      apb_expect(ADDR_STATUS, STATUS_BUSY, 32'hFFFF_FFFF, "STATUS after clearing the flag");
    end

    finish_stripe(stripe, 4);
    check_start_lost(1'b0, "APB resets alone");
    decode("short");
  endtask

  task automatic run_reset_apb_core();
    int beats [3] = '{32, 900, 1900};
    int gaps [3] = '{3000, 700, 50};
    int stripe;
    logic [31:0] status;
    read_weights("latency");
    reply_max = 16;

    // an APB reset leaves the stripe running, so a later core reset cuts a started stripe
    foreach (beats[i]) begin
      queue_case("latency", stripe);
      load_weights(stripe_set[stripe], 1, 1'b1);
      start_stripe(stripe);
      while (param_index < stripe_first[stripe] + beats[i])
        @(posedge core_clk);
      note($sformatf("APB reset after %0d parameter beats", beats[i]));
      pulse_resets(1'b0, 1'b1, reset_length_ns);
      apb_last_drive = $realtime;
      read_status(status);
      if (status !== STATUS_BUSY)
        fail($sformatf("STATUS reads %h after an APB reset during a stripe", status));
      repeat (gaps[i]) @(posedge core_clk);
      if (latent_index >= stripe_end[stripe])
        fail("bench: the stripe ended before its core reset");
      note($sformatf("core reset %0d core cycles after the APB reset", gaps[i]));
      pulse_resets(1'b1, 1'b0, reset_length_ns);
      repeat (8) @(posedge apb_pclk);
      read_status(status);
      if (!status[8])
        fail($sformatf("START_LOST is 0 eight APB cycles after a core reset that cut a stripe (STATUS %h)",
                       status));
      wait_idle(0, "core reset after an APB reset");
      check_start_lost(1'b1, "an APB reset, then a core reset that cut the stripe");
    end

    // a clean decode afterwards
    decode("latency");
    check_start_lost(1'b0, "a clean decode");
  endtask

  // Put the block into an arbitrary state: registers, weights and perhaps a running stripe.
  task automatic scramble(input int round);
    int stripe;
    logic [31:0] status;
    // keep sends in set 3, so that a stripe started here still sees its own weights
    apb_write(ADDR_WADDR, (apb_random & WADDR_MASK) | 32'h0C0);
    for (int i = 0; i < 1 + apb_draw(6); i++)
      apb_write(ADDR_WDATA0 + 12'(4 * apb_draw(4)), xorshift(apb_random + 32'(i)));
    apb_write(ADDR_CONFIG, (32'(apb_draw(4)) << 16) | 32'(1 + apb_draw(1023)));
    if (round % 2 == 0) begin
      param_ready_percent = 50 + apb_draw(50);
      start_busy_stripe(apb_draw(64));
      repeat (apb_draw(500)) @(posedge core_clk);
    end
  endtask

  task automatic run_reset_both();
    int stripe;
    int hyper_before;
    logic start_cut;
    int starts_cut = 0;
    int starts_lost = 0;
    int starts_running = 0;
    logic [31:0] status;
    logic [127:0] word;
    real offset;
    read_weights("workload");
    load_weights(0, 1, 1'b1);
    reply_max = 16;

    // both resets from an arbitrary state
    for (int round = 0; round < 4; round++) begin
      scramble(round);
      #(0.37 * real'(apb_draw(27)));
      note($sformatf("both resets from scrambled state %0d", round));
      pulse_resets(1'b1, 1'b1, reset_length_ns);
      wait_idle(0, "both resets");
      apb_expect(ADDR_CONFIG, 32'h0, CONFIG_MASK, "CONFIG after both resets");
      apb_expect(ADDR_WADDR, 32'h0, WADDR_MASK, "WADDR after both resets");
    end
    param_ready_percent = 100;

    // both resets at every point of a START handshake
    note("both resets swept across a START");
    for (offset = 0.3; offset < 45.0; offset += 0.83) begin
      hyper_before = hyper_beats_taken;
      if (queued_end == started_end)
        queue_case("short", stripe);
      else
        stripe = stripe_count - 1;
      apb_write(ADDR_CONFIG, (32'(stripe_set[stripe]) << 16) | 32'(stripe_rows[stripe]));
      apb_align();
      fork
        begin
          apb_transfer(1'b1, ADDR_CTRL, 32'h1);
          start_cut = apb_last_aborted;
          if (!apb_last_aborted && apb_last_error)
            fail("START refused while idle");
          if (!apb_last_aborted) begin
            started_end = stripe_end[stripe];
            stripe_start_cycle[stripe] = core_cycle;
            last_progress_cycle = core_cycle;
          end
        end
        begin
          #(offset);
          pulse_resets(1'b1, 1'b1, reset_length_ns);
        end
      join
      wait_idle(0, "both resets across a START");
      repeat (20) @(posedge apb_pclk);
      if (start_cut)
        starts_cut++;
      else if (hyper_beats_taken == hyper_before)
        starts_lost++;
      else
        starts_running++;
    end
    note($sformatf("START writes cut by the reset %0d, taken and lost %0d, lost while running %0d",
                   starts_cut, starts_lost, starts_running));

    // both resets at every point of a weight-word write; each word rewrites its own value
    note("both resets swept across a weight write");
    for (offset = 0.3; offset < 60.0; offset += 0.83) begin
      word = weight_words[int'(offset) % SET_WORDS];
      apb_write(ADDR_WADDR, WADDR_ALL | 32'(int'(offset) % SET_WORDS));
      apb_write(ADDR_WDATA0, word[31:0]);
      apb_write(ADDR_WDATA1, word[63:32]);
      apb_write(ADDR_WDATA2, word[95:64]);
      fork
        apb_transfer(1'b1, ADDR_WDATA3, word[127:96]);
        begin
          #(offset);
          pulse_resets(1'b1, 1'b1, reset_length_ns);
        end
      join
      wait_idle(0, "both resets across a weight write");
    end

    // clean decode with freshly loaded weights
    load_weights(0, 1, 1'b1);
    if (queued_end != started_end)
      finish_pending();
    else
      decode("short");
  endtask

  // start and finish a stripe that is queued but was never started
  task automatic finish_pending();
    int stripe = stripe_count - 1;
    start_stripe(stripe);
    finish_stripe(stripe, 8);
  endtask

  task automatic run_apb();
    int stripe;
    logic [31:0] data;
    logic [11:0] unmapped [6] = '{12'h024, 12'h028, 12'h040, 12'h100, 12'h800, 12'hFFC};
    logic [11:0] window [5] = '{ADDR_WADDR, ADDR_WDATA0, ADDR_WDATA1, ADDR_WDATA2, ADDR_WDATA3};

    // reset values
    note("register reset values");
    apb_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    apb_expect(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL");
    apb_expect(ADDR_CONFIG, 32'h0, CONFIG_MASK, "CONFIG");
    apb_expect(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS");
    apb_expect(ADDR_WADDR, 32'h0, WADDR_MASK, "WADDR");
    for (int i = 0; i < 4; i++)
      apb_expect(ADDR_WDATA0 + 12'(4 * i), 32'h0, 32'hFFFF_FFFF, "WDATA");

    // read and write
    note("register access");
    apb_write(ADDR_ID, 32'h1234_5678);
    apb_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    apb_write(ADDR_CONFIG, 32'hFFFF_FFFF);
    apb_expect(ADDR_CONFIG, CONFIG_MASK, CONFIG_MASK, "CONFIG all ones");
    apb_write(ADDR_CONFIG, 32'h0002_0155);
    apb_expect(ADDR_CONFIG, 32'h0002_0155, CONFIG_MASK, "CONFIG pattern");
    apb_write(ADDR_WADDR, 32'hFFFF_FFFF);
    apb_expect(ADDR_WADDR, WADDR_MASK, WADDR_MASK, "WADDR all ones");
    apb_write(ADDR_WADDR, 32'h0000_0A5A);
    apb_expect(ADDR_WADDR, 32'h0000_0A5A, WADDR_MASK, "WADDR pattern");
    for (int i = 0; i < 4; i++) begin
      apb_write(ADDR_WDATA0 + 12'(4 * i), 32'hA5C3_0F00 ^ 32'(i * 32'h1111_1111));
      apb_expect(ADDR_WDATA0 + 12'(4 * i), 32'hA5C3_0F00 ^ 32'(i * 32'h1111_1111),
                 32'hFFFF_FFFF, "WDATA pattern");
    end
    apb_write(ADDR_CTRL, 32'h0);
    apb_expect(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after writing CTRL with 0");
    apb_expect(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after a write");

    // WORD wraps from 255 to 0 and the other fields stay
    apb_write(ADDR_WADDR, 32'h0000_13FF);
    apb_write(ADDR_WDATA3, 32'h0);
    apb_expect(ADDR_WADDR, 32'h0000_1300, WADDR_MASK, "WORD after a send at 255");

    // unmapped addresses
    note("unmapped addresses");
    foreach (unmapped[i]) begin
      apb_read_rejected(unmapped[i], "unmapped");
      if (apb_last_data !== 32'h0)
        fail($sformatf("unmapped address %h reads %h", unmapped[i], apb_last_data));
      apb_write_rejected(unmapped[i], 32'hFFFF_FFFF, "unmapped");
    end
    apb_expect(ADDR_CONFIG, 32'h0002_0155, CONFIG_MASK, "CONFIG after unmapped writes");
    apb_expect(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after unmapped accesses");

    // START with ROWS = 0 is refused, while a queued stripe waits at the port
    read_weights("short");
    queue_case("short", stripe);
    note("START with ROWS = 0");
    apb_write(ADDR_CONFIG, 32'h0000_0000);
    apb_write_rejected(ADDR_CTRL, 32'h1, "START with ROWS = 0");
    apb_expect(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after START with ROWS = 0");
    repeat (30) @(posedge core_clk);
    load_weights(stripe_set[stripe], 1, 1'b1);

    // START, then weight, START and CONFIG writes while BUSY
    note("accesses while BUSY");
    reply_max = 4;
    apb_write(ADDR_CONFIG, (32'(stripe_set[stripe]) << 16) | 32'(stripe_rows[stripe]));
    apb_write(ADDR_CTRL, 32'h1);
    started_end = stripe_end[stripe];
    stripe_start_cycle[stripe] = core_cycle;
    last_progress_cycle = core_cycle;
    apb_write_rejected(ADDR_WDATA3, 32'hFFFF_FFFF, "weight write in the cycle after START");
    apb_expect(ADDR_STATUS, STATUS_BUSY | STATUS_REJECTED, 32'hFFFF_FFFF,
               "STATUS after a rejected weight write");
    apb_write(ADDR_STATUS, 32'h0);
    apb_expect(ADDR_STATUS, STATUS_BUSY | STATUS_REJECTED, 32'hFFFF_FFFF,
               "STATUS after writing 0");
    apb_write_rejected(ADDR_CTRL, 32'h1, "START while BUSY");
    apb_write_rejected(ADDR_CONFIG, 32'h0001_0007, "CONFIG while BUSY");
    apb_expect(ADDR_CONFIG, (32'(stripe_set[stripe]) << 16) | 32'(stripe_rows[stripe]),
               CONFIG_MASK, "CONFIG after a write while BUSY");
    foreach (window[i]) begin
      apb_read_rejected(window[i], "weight window while BUSY");
      apb_write_rejected(window[i], 32'h5555_5555, "weight window while BUSY");
    end
    finish_stripe(stripe, 8);
    apb_expect(ADDR_WADDR, WADDR_ALL | 32'(((stripe_set[stripe] + 1) * SET_WORDS) % STORE_WORDS),
               WADDR_MASK, "WADDR after rejected writes");
    apb_expect(ADDR_STATUS, STATUS_REJECTED, 32'hFFFF_FFFF, "STATUS after the decode");
    apb_write(ADDR_STATUS, STATUS_REJECTED);
    apb_expect(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after clearing WEIGHT_REJECTED");

    // accesses during a long core reset
    note("accesses during a core reset");
    fork
      pulse_resets(1'b1, 1'b0, 400.0);
      begin
        #(60.0);
        apb_expect(ADDR_STATUS, STATUS_BUSY, STATUS_BUSY, "STATUS during a core reset");
        apb_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID during a core reset");
        apb_write_rejected(ADDR_CONFIG, 32'h0001_0001, "CONFIG during a core reset");
        apb_write_rejected(ADDR_CTRL, 32'h1, "START during a core reset");
        apb_write_rejected(ADDR_WADDR, 32'h0, "WADDR during a core reset");
        apb_expect(ADDR_STATUS, STATUS_BUSY | STATUS_REJECTED, 32'hFFFF_FFFF,
                   "STATUS after accesses during a core reset");
      end
    join
    wait_idle(0, "long core reset");
    apb_expect(ADDR_STATUS, STATUS_REJECTED, 32'hFFFF_FFFF, "STATUS after a core reset");
    apb_write(ADDR_STATUS, STATUS_REJECTED | STATUS_START_LOST);
    apb_expect(ADDR_CONFIG, (32'(stripe_set[stripe]) << 16) | 32'(stripe_rows[stripe]),
               CONFIG_MASK, "CONFIG after a core reset");

    // a clean decode
    decode("short");
    apb_expect(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after the final decode");
  endtask

  // global watchdog
  initial begin
    #(5_000_000.0);
    fail("watchdog: run exceeded 5 ms");
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    core_random = xorshift(core_random ^ 32'(seed));
    apb_random = xorshift(apb_random ^ 32'(seed * 7 + 1));
    note($sformatf("test %s, seed %0d, core period %0.4f ns", test_name, seed, core_period_ns));
    bring_up();

    case (test_name)
      "workload":      run_workload();
      "latency":       run_latency();
      "edges":         run_edges();
      "stalls":        run_stalls();
      "slice_weights": run_slice_weights();
      "reset_core":    run_reset_core();
      "reset_apb": begin
        run_reset_apb();
        run_reset_apb_core();
      end
      "reset_both":    run_reset_both();
      "reset_apb_core": run_reset_apb_core();
      "reset_start":   run_reset_start();
      "apb":           run_apb();
      "replies":       run_replies();
      "stagger":       run_stagger();
      default:         fail({"unknown test ", test_name});
    endcase

    note($sformatf("%0d core cycles", core_cycle));
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
