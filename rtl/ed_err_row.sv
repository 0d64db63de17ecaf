// ----------------------------------------------------------------------------
// ed_err_row.sv - error row handed from the last to the first row
// ----------------------------------------------------------------------------

module ed_err_row
  import ed_pkg::*;
(
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic                    advance,
  input  logic                    clear,
  input  logic [1:0]              phase,

  input  logic                    down_valid,
  input  logic                    down_first,
  input  logic [2*ERROR_BITS-1:0] down_error,

  input  logic                    ahead_valid,
  input  logic [11:0]             ahead_pixel,
  input  logic [11:0]             ahead_row,

  output logic [2*ERROR_BITS-1:0] up_error,
  output logic [2*TERM3_BITS-1:0] up_term
);

  localparam int ROWS = ROWS_IN_FLIGHT;
  localparam int EB   = ERROR_BITS;
  localparam int TB   = TERM3_BITS;
  localparam int PB   = 2 * EB;

  function automatic logic signed [TB-1:0] term3(input logic signed [EB-1:0] e);
    logic signed [EB+1:0] wide;
    logic signed [EB+1:0] three;
    wide  = e;
    three = (wide <<< 1) + wide;
    return TB'(three >>> 4);
  endfunction

  logic gclk;

  ed_clk_gate u_gate (
    .clk     (clk),
    .en      (advance | clear),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // --------------------------------------------------------------------------
  // Write side: last row of the group, four pixels a word
  // --------------------------------------------------------------------------

  // The last lane hands over the last row's error in phase 0, one pixel every
  // four cycles. Pixels 4w to 4w+2 wait in the collect register, and pixel
  // 4w+3 completes word w, which goes to SRAM w mod 4 at address w div 4.
  logic            take;
  logic [11:0]     count;
  logic [11:0]     count_now;
  logic            write_word;
  logic            collect_clk;
  logic [3*PB-1:0] collect;
  logic [127:0]    write_data;

  assign take       = phase == 2'd0 && down_valid;
  assign count_now  = down_first ? 12'd0 : count + 12'd1;
  assign write_word = advance && take && count_now[1:0] == 2'd3;
  assign write_data = {(128 - 4*PB)'(0), down_error, collect};

  always_ff @(posedge gclk) begin
    if (take) begin
      count <= count_now;
    end
  end

  ed_clk_gate u_collect_gate (
    .clk     (clk),
    .en      (advance && take && count_now[1:0] != 2'd3),
    .test_en (scan_en),
    .gclk    (collect_clk)
  );

  always_ff @(posedge collect_clk) begin
    collect <= {down_error, collect[3*PB-1:PB]};
  end

  // --------------------------------------------------------------------------
  // Read side: the first row's next pixel
  // --------------------------------------------------------------------------

  // Slot 0 of the first lane needs the error of the pixel that its head stage
  // takes next. The request is taken in phase 0, a word is read in phase 1
  // when the pixel starts one, the error is picked out in phase 2 and its term
  // formed in phase 3, so that both are in place at the next phase 0. The
  // first row of the sub-field gets zero.
  logic       req_zero;
  logic       req_read;
  logic [1:0] req_sram;
  logic [7:0] req_addr;
  logic [1:0] req_field;
  logic       read_word;

  always_ff @(posedge gclk) begin
    if (phase == 2'd0) begin
      req_zero  <= !ahead_valid || ahead_row < 12'(ROWS);
      req_read  <= ahead_valid && ahead_row >= 12'(ROWS) && ahead_pixel[1:0] == 2'd0;
      req_sram  <= ahead_pixel[3:2];
      req_addr  <= ahead_pixel[11:4];
      req_field <= ahead_pixel[1:0];
    end
  end

  assign read_word = advance && phase == 2'd1 && req_read;

  // --------------------------------------------------------------------------
  // Memories
  // --------------------------------------------------------------------------

  logic [3:0][127:0] sram_rd_data;

  for (genvar s = 0; s < 4; s++) begin : g_sram
    logic write_here;
    logic read_here;

    assign write_here = write_word && count_now[3:2] == 2'(s);
    assign read_here  = read_word && req_sram == 2'(s);

    ed_sram_1p_256x128 u_sram (
      .clk     (clk),
      .en      (write_here || read_here),
      .wr_en   (write_here),
      .addr    (write_here ? count_now[11:4] : req_addr),
      .wr_data (write_data),
      .rd_data (sram_rd_data[s])
    );
  end

  // --------------------------------------------------------------------------
  // Error and 3/16 term to the first lane
  // --------------------------------------------------------------------------

  logic [127:0]         word_out;
  logic [PB-1:0]        field;
  logic [PB-1:0]        picked;
  logic signed [EB-1:0] picked_i;
  logic signed [EB-1:0] picked_q;

  assign word_out = sram_rd_data[req_sram];
  assign field    = word_out[PB*req_field +: PB];

  always_ff @(posedge gclk) begin
    if (phase == 2'd2) begin
      picked <= req_zero ? '0 : field;
    end
  end

  assign picked_i = picked[EB-1:0];
  assign picked_q = picked[PB-1:EB];

  always_ff @(posedge gclk) begin
    if (clear) begin
      up_error <= '0;
      up_term  <= '0;
    end else if (phase == 2'd3) begin
      up_error <= picked;
      up_term  <= {term3(picked_q), term3(picked_i)};
    end
  end

endmodule
