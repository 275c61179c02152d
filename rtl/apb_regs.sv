// APB register file

module apb_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_rst_n,

  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  input  logic         busy,
  output logic         start,
  output logic [9:0]   rows,
  output logic [1:0]   weight_set,

  output logic         weight_request,
  input  logic         weight_sent,
  input  logic         weight_failed,
  output logic [127:0] weight_word,
  output logic [7:0]   weight_address,
  output logic [2:0]   weight_slice,
  output logic         weight_all
);

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL = 12'h004;
  localparam logic [11:0] ADDRESS_CONFIG = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS = 12'h00C;
  localparam logic [11:0] ADDRESS_WADDR = 12'h010;
  localparam logic [11:0] ADDRESS_WDATA0 = 12'h014;
  localparam logic [11:0] ADDRESS_WDATA1 = 12'h018;
  localparam logic [11:0] ADDRESS_WDATA2 = 12'h01C;
  localparam logic [11:0] ADDRESS_WDATA3 = 12'h020;
  localparam logic [31:0] ID_VALUE = 32'h45504401;

  logic        respond;
  logic        error;
  logic [31:0] read_data;
  logic        decode;
  logic        complete;
  logic        mapped;
  logic        window;
  logic        access_error;
  logic        start_owned;
  logic        start_lost;
  logic        weight_rejected;
  logic [31:0] read_value;

  // Decode a new access
  assign decode = psel & !respond & !weight_request;
  assign complete = psel & penable & respond;

  always_comb begin
    mapped = 1'b1;
    read_value = 32'd0;
    case (paddr)
      ADDRESS_ID: read_value = ID_VALUE;
      ADDRESS_CTRL: read_value = 32'd0;
      ADDRESS_CONFIG: read_value = {14'd0, weight_set, 6'd0, rows};
      ADDRESS_STATUS: read_value = {22'd0, weight_rejected, start_lost, 7'd0, busy};
      ADDRESS_WADDR: read_value = {19'd0, weight_all, 1'b0, weight_slice, weight_address};
      ADDRESS_WDATA0: read_value = weight_word[31:0];
      ADDRESS_WDATA1: read_value = weight_word[63:32];
      ADDRESS_WDATA2: read_value = weight_word[95:64];
      ADDRESS_WDATA3: read_value = weight_word[127:96];
      default: mapped = 1'b0;
    endcase
  end

  assign window = (paddr >= ADDRESS_WADDR) & (paddr <= ADDRESS_WDATA3) & (paddr[1:0] == 2'd0);

  always_comb begin
    access_error = !mapped;
    if (window && busy) begin
      access_error = 1'b1;
    end
    if (pwrite && paddr == ADDRESS_CONFIG && busy) begin
      access_error = 1'b1;
    end
    if (pwrite && paddr == ADDRESS_CTRL && pwdata[0] && (busy || rows == 10'd0)) begin
      access_error = 1'b1;
    end
  end

  // Register the response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      respond <= 1'b0;
      error <= 1'b0;
      read_data <= 32'd0;
    end else if (decode) begin
      respond <= !(pwrite && paddr == ADDRESS_WDATA3 && !access_error);
      error <= access_error;
      read_data <= access_error ? 32'd0 : read_value;
    end else if (weight_request && (weight_sent || weight_failed)) begin
      respond <= 1'b1;
      error <= weight_failed;
    end else if (complete) begin
      respond <= 1'b0;
    end
  end

  assign pready = respond & rst_n;
  assign pslverr = error;
  assign prdata = read_data;

  // Hold WDATA3 writes until the core has the word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_request <= 1'b0;
    end else if (decode && pwrite && paddr == ADDRESS_WDATA3 && !access_error) begin
      weight_request <= 1'b1;
    end else if (weight_sent || weight_failed) begin
      weight_request <= 1'b0;
    end
  end

  // Write the control registers
  assign start = complete & pwrite & !error & (paddr == ADDRESS_CTRL) & pwdata[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows <= 10'd0;
      weight_set <= 2'd0;
    end else if (complete && pwrite && !error && paddr == ADDRESS_CONFIG) begin
      rows <= pwdata[9:0];
      weight_set <= pwdata[17:16];
    end
  end

  // Write the weight window
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_address <= 8'd0;
      weight_slice <= 3'd0;
      weight_all <= 1'b0;
      weight_word <= 128'd0;
    end else if (weight_request && weight_sent) begin
      weight_address <= weight_address + 8'd1;
    end else if (decode && pwrite && paddr == ADDRESS_WDATA3 && !access_error) begin
      weight_word[127:96] <= pwdata;
    end else if (complete && pwrite && !error) begin
      case (paddr)
        ADDRESS_WADDR: begin
          weight_address <= pwdata[7:0];
          weight_slice <= pwdata[10:8];
          weight_all <= pwdata[12];
        end
        ADDRESS_WDATA0: weight_word[31:0] <= pwdata;
        ADDRESS_WDATA1: weight_word[63:32] <= pwdata;
        ADDRESS_WDATA2: weight_word[95:64] <= pwdata;
        default: ;
      endcase
    end
  end

  // Track the started stripe
  // An APB reset alone leaves a running stripe running, so the flag is kept
  // through it and cleared only by a core reset or by BUSY falling. BUSY
  // reads 1 throughout an APB reset.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      start_owned <= 1'b0;
    end else if (start) begin
      start_owned <= 1'b1;
    end else if (!busy) begin
      start_owned <= 1'b0;
    end
  end

  // Track the status flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_lost <= 1'b0;
      weight_rejected <= 1'b0;
    end else begin
      // Count a START that completes under the core reset as lost at once,
      // because the reset also clears its request in the stripe handshake.
      if ((start_owned || start) && !core_rst_n) begin
        start_lost <= 1'b1;
      end else if (complete && pwrite && !error && paddr == ADDRESS_STATUS && pwdata[8]) begin
        start_lost <= 1'b0;
      end

      if ((decode && window && busy) || (weight_request && weight_failed)) begin
        weight_rejected <= 1'b1;
      end else if (complete && pwrite && !error && paddr == ADDRESS_STATUS && pwdata[9]) begin
        weight_rejected <= 1'b0;
      end
    end
  end

endmodule
