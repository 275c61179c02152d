// Hyper-feature distribution

module hyper_distribution
  import epd_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                stripe_start,
  input  logic                running,
  input  logic [ROW_BITS-1:0] rows,
  input  logic                position_gathered,
  output logic                position_loaded,

  input  logic                hyper_valid,
  input  logic [63:0]         hyper_data,
  output logic                hyper_ready,

  input  logic                weight_valid,
  input  logic                weight_all,
  input  logic [2:0]          weight_slice,
  input  logic [8:0]          weight_address,
  input  logic [63:0]         weight_data,

  output logic                dist_valid,
  output logic                dist_weight,
  output logic                dist_all,
  output logic [2:0]          dist_slice,
  output logic [8:0]          dist_address,
  output logic [63:0]         dist_data
);

  localparam int ENTRIES = TILES * TILE_COLUMNS;

  logic [ROW_BITS+5:0] position;
  logic [4:0]          beat;
  logic [6:0]          credit;
  logic                last_position;
  logic                all_loaded;
  logic                ready;
  logic                accept;
  logic                finish;
  logic                credit_one;
  logic                credit_two;
  logic                accept_q;
  logic [4:0]          beat_q;
  logic [5:0]          position_q;
  logic [63:0]         hyper_data_q;

  // Keep the counters' next values apart from the accept
  // The hyper port has half a period, and synthesis otherwise folds the
  // accept into the incrementers' carry chains, six gates behind the pin.
  (* keep *) logic [ROW_BITS+5:0] position_next;
  (* keep *) logic [4:0]          beat_next;
  (* keep *) logic [6:0]          credit_down;
  (* keep *) logic [6:0]          credit_up;
  (* keep *) logic                ready_finish;
  (* keep *) logic                ready_other;

  assign position_next = position + 1'b1;
  assign beat_next = beat + 5'd1;
  assign credit_down = credit - 7'd1;
  assign credit_up = credit + 7'd1;

  // Accept a beat
  assign accept = hyper_valid & ready;
  assign finish = accept & (beat == 5'd31);
  assign hyper_ready = ready & rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n || stripe_start) begin
      beat <= 5'd0;
      position <= '0;
    end else if (accept) begin
      beat <= beat_next;
      if (beat == 5'd31) begin
        position <= position_next;
      end
    end
  end

  // Count free query-store entries
  always_ff @(posedge clk) begin
    if (!rst_n || stripe_start) begin
      credit <= 7'(ENTRIES);
    end else if (finish && !position_gathered) begin
      credit <= credit_down;
    end else if (position_gathered && !finish) begin
      credit <= credit_up;
    end
  end

  // Mark the end of the stripe's hyper beats
  always_ff @(posedge clk) begin
    if (!rst_n || stripe_start) begin
      last_position <= 1'b0;
      all_loaded <= 1'b0;
    end else if (finish) begin
      last_position <= (position + (ROW_BITS+6)'(2) == {rows, 6'd0});
      all_loaded <= last_position;
    end
  end

  // Decide the next ready from registered state, with the accept last
  assign credit_one = position_gathered | (credit != 7'd0);
  assign credit_two = position_gathered ? (credit != 7'd0) : (credit > 7'd1);
  assign ready_finish = running & credit_two & !last_position;
  assign ready_other = running & credit_one & !all_loaded;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else if (stripe_start) begin
      ready <= 1'b1;
    end else if (finish) begin
      ready <= ready_finish;
    end else begin
      ready <= ready_other;
    end
  end

  // Register the port beat before it fans out to the store bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_q <= 1'b0;
    end else begin
      accept_q <= accept;
    end
  end

  always_ff @(posedge clk) begin
    hyper_data_q <= hyper_data;
    beat_q <= beat;
    position_q <= position[5:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position_loaded <= 1'b0;
    end else begin
      position_loaded <= accept_q & (beat_q == 5'd31);
    end
  end

  // Register the store beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dist_valid <= 1'b0;
    end else begin
      dist_valid <= accept_q | weight_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (accept_q) begin
      dist_weight <= 1'b0;
      dist_all <= 1'b0;
      dist_slice <= beat_q[4:2];
      dist_address <= {1'b0, position_q[1:0], position_q[5:2], beat_q[1:0]};
      dist_data <= hyper_data_q;
    end else if (weight_valid) begin
      dist_weight <= 1'b1;
      dist_all <= weight_all;
      dist_slice <= weight_slice;
      dist_address <= weight_address;
      dist_data <= weight_data;
    end
  end

endmodule
