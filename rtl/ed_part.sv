// ----------------------------------------------------------------------------
// ed_part.sv - hardened encoder partition
// ----------------------------------------------------------------------------

module ed_part
  import ed_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      cfg_start,
  input  logic [WIDTH_BITS-1:0]     cfg_width,
  input  logic [HEIGHT_BITS-1:0]    cfg_height,

  input  logic                      in_valid,
  input  logic [IN_DATA_BITS-1:0]   in_data,
  input  logic [ROW_BITS-1:0]       in_row,
  input  logic [COL_BITS-1:0]       in_col,
  output logic                      in_credit,
  output logic [SLOT_BITS-1:0]      in_credit_slot,

  output logic                      out_valid,
  output logic [OUT_DATA_BITS-1:0]  out_data,
  output logic [ROW_BITS-1:0]       out_row,
  output logic [OUT_COL_BITS-1:0]   out_col,
  output logic                      out_last,
  input  logic                      out_credit,

  input  logic                      test_mode,
  input  logic                      scan_en,
  input  logic [PART_CHAINS-1:0]    scan_in,
  output logic [PART_CHAINS-1:0]    scan_out
);

  localparam int ROWS = ROWS_IN_FLIGHT;
  localparam int EB   = ERROR_BITS;
  localparam int TB   = TERM3_BITS;

  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------

  logic reset;
  logic start_q;
  logic out_credit_q;

  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      start_q      <= 1'b0;
      out_credit_q <= 1'b0;
    end else begin
      start_q      <= cfg_start;
      out_credit_q <= out_credit;
    end
  end

  // --------------------------------------------------------------------------
  // Geometry
  // --------------------------------------------------------------------------

  logic        cfg_clk;
  logic [11:0] width_m1;
  logic [6:0]  cols_m1;
  logic [11:0] height_last;

  ed_clk_gate u_cfg_gate (
    .clk     (clk),
    .en      (cfg_start),
    .test_en (scan_en),
    .gclk    (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    width_m1    <= 12'(cfg_width - 13'd1);
    cols_m1     <= 7'(cfg_width[WIDTH_BITS-1:5] - 8'd1);
    height_last <= cfg_height - 12'(ROWS);
  end

  // --------------------------------------------------------------------------
  // Run control and advance enable
  // --------------------------------------------------------------------------

  // advance is registered: it is decided one cycle ahead from the read that
  // each lane will make next and from the room left in the code queue.
  logic             clear;
  logic             run;
  logic             advance;
  logic             advance_next;
  logic [1:0]       phase;
  logic [7:0]       start_count;
  logic [1:0]       phase_next;
  logic [7:0]       count_next;
  logic [LANES-1:0] start_due;
  logic [LANES-1:0] next_valid;
  logic [LANES-1:0] next_ready;
  logic             room;
  logic             last_push;

  assign clear        = reset | start_q;
  assign advance_next = run && !start_q && !last_push && &next_ready && room;

  always_ff @(posedge clk) begin
    if (reset) begin
      run     <= 1'b0;
      advance <= 1'b0;
    end else begin
      run     <= start_q || (run && !last_push);
      advance <= advance_next;
    end
  end

  always_comb begin
    phase_next = phase;
    count_next = start_count;
    if (clear) begin
      phase_next = 2'd0;
      count_next = 8'd0;
    end else if (advance) begin
      phase_next = phase + 2'd1;
      count_next = start_count + 8'(start_count != 8'hFF);
    end
  end

  always_ff @(posedge clk) begin
    phase       <= phase_next;
    start_count <= count_next;
  end

  // Row slot i starts at the 9i-th advancing cycle of the sub-field. The
  // match is registered with the counter so that the head stage sees a flag.
  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      start_due[k] <= 32'(count_next) == 36 * k + 9 * 32'(phase_next);
    end
  end

  // --------------------------------------------------------------------------
  // Lane chain
  // --------------------------------------------------------------------------

  logic [LANES:0][2*EB-1:0]   chain_error;
  logic [LANES:0][2*TB-1:0]   chain_term;
  logic [LANES-1:0]           down_valid;
  logic [LANES-1:0]           down_first;
  logic [LANES-1:0]           rd_en;
  logic [LANES-1:0][5:0]      rd_addr;
  logic [LANES-1:0]           rd_done;
  logic [LANES-1:0][63:0]     rd_data;
  logic [LANES-1:0][1:0]      next_slot;
  logic [LANES-1:0][1:0]      next_pos;
  logic [LANES-1:0]           ahead_valid;
  logic [LANES-1:0][11:0]     ahead_pixel;
  logic [LANES-1:0][11:0]     ahead_row;
  logic [LANES-1:0]           code_valid;
  logic [LANES-1:0][3:0]      code_level;
  logic [LANES-1:0]           code_done;
  logic [LANES-1:0][11:0]     code_row;
  logic [LANES-1:0][6:0]      code_col;
  logic [LANES-1:0]           code_last;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    ed_lane #(
      .LANE (k)
    ) u_lane (
      .clk         (clk),
      .scan_en     (scan_en),
      .advance     (advance),
      .clear       (clear),
      .phase       (phase),
      .start_due   (start_due[k]),
      .width_m1    (width_m1),
      .height_last (height_last),
      .cols_m1     (cols_m1),
      .up_error    (chain_error[k]),
      .up_term     (chain_term[k]),
      .down_error  (chain_error[k+1]),
      .down_term   (chain_term[k+1]),
      .down_valid  (down_valid[k]),
      .down_first  (down_first[k]),
      .rd_en       (rd_en[k]),
      .rd_addr     (rd_addr[k]),
      .rd_done     (rd_done[k]),
      .rd_data     (rd_data[k]),
      .next_valid  (next_valid[k]),
      .next_slot   (next_slot[k]),
      .next_pos    (next_pos[k]),
      .ahead_valid (ahead_valid[k]),
      .ahead_pixel (ahead_pixel[k]),
      .ahead_row   (ahead_row[k]),
      .code_valid  (code_valid[k]),
      .code_level  (code_level[k]),
      .code_done   (code_done[k]),
      .code_row    (code_row[k]),
      .code_col    (code_col[k]),
      .code_last   (code_last[k])
    );
  end

  // --------------------------------------------------------------------------
  // Error-row buffer
  // --------------------------------------------------------------------------

  ed_err_row u_err_row (
    .clk         (clk),
    .scan_en     (scan_en),
    .advance     (advance),
    .clear       (clear),
    .phase       (phase),
    .down_valid  (down_valid[LANES-1]),
    .down_first  (down_first[LANES-1]),
    .down_error  (chain_error[LANES]),
    .ahead_valid (ahead_valid[0]),
    .ahead_pixel (ahead_pixel[0]),
    .ahead_row   (ahead_row[0]),
    .up_error    (chain_error[0]),
    .up_term     (chain_term[0])
  );

  // --------------------------------------------------------------------------
  // Input buffer
  // --------------------------------------------------------------------------

  ed_in_buf u_in_buf (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .in_valid       (in_valid),
    .in_data        (in_data),
    .in_row         (in_row),
    .in_col         (in_col),
    .in_credit      (in_credit),
    .in_credit_slot (in_credit_slot),
    .rd_en          (rd_en),
    .rd_addr        (rd_addr),
    .rd_done        (rd_done),
    .rd_data        (rd_data),
    .next_valid     (next_valid),
    .next_slot      (next_slot),
    .next_pos       (next_pos),
    .next_ready     (next_ready)
  );

  // --------------------------------------------------------------------------
  // Code assembly
  // --------------------------------------------------------------------------

  ed_code_asm u_code_asm (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .advance    (advance),
    .code_slot  (phase + 2'd1),
    .code_valid (code_valid),
    .code_level (code_level),
    .code_done  (code_done),
    .code_row   (code_row),
    .code_col   (code_col),
    .code_last  (code_last),
    .room       (room),
    .last_push  (last_push),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_row    (out_row),
    .out_col    (out_col),
    .out_last   (out_last),
    .out_credit (out_credit_q)
  );

endmodule
