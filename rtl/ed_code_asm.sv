// ----------------------------------------------------------------------------
// ed_code_asm.sv - row code segments, queue and output credits
// ----------------------------------------------------------------------------

module ed_code_asm
  import ed_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,
  input  logic                          advance,
  input  logic [1:0]                    code_slot,

  input  logic [LANES-1:0]              code_valid,
  input  logic [LANES-1:0][3:0]         code_level,
  input  logic [LANES-1:0]              code_done,
  input  logic [LANES-1:0][11:0]        code_row,
  input  logic [LANES-1:0][6:0]         code_col,
  input  logic [LANES-1:0]              code_last,

  output logic                          room,
  output logic                          last_push,

  output logic                          out_valid,
  output logic [OUT_DATA_BITS-1:0]      out_data,
  output logic [ROW_BITS-1:0]           out_row,
  output logic [OUT_COL_BITS-1:0]       out_col,
  output logic                          out_last,
  input  logic                          out_credit
);

  localparam int HB = OUT_DATA_BITS - CODE_BITS;

  typedef struct packed {
    logic [OUT_DATA_BITS-1:0] data;
    logic [ROW_BITS-1:0]      row;
    logic [OUT_COL_BITS-1:0]  col;
    logic                     last;
  } segment_t;

  // --------------------------------------------------------------------------
  // Row code registers
  // --------------------------------------------------------------------------

  // Each row slot shifts its codes in from the top, so pixel 32c+j ends at
  // [4j +: 4]. The 32nd code goes straight into the segment, so a register
  // holds 31 codes.
  logic [LANES-1:0][3:0][HB-1:0] held;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    for (genvar j = 0; j < 4; j++) begin : g_slot
      logic          row_clk;
      logic [HB-1:0] codes;

      ed_clk_gate u_row_gate (
        .clk     (clk),
        .en      (advance && code_valid[k] && code_slot == 2'(j)),
        .test_en (scan_en),
        .gclk    (row_clk)
      );

      always_ff @(posedge row_clk) begin
        codes <= {code_level[k], codes[HB-1:CODE_BITS]};
      end

      assign held[k][j] = codes;
    end
  end

  // --------------------------------------------------------------------------
  // Completed segment
  // --------------------------------------------------------------------------

  // Row slots complete their segments in distinct cycles (9i mod 128 differs
  // for every slot), so at most one lane finishes one here.
  logic [LANES-1:0] finish;
  logic             push;
  segment_t         entry;

  assign finish = code_valid & code_done;
  assign push   = advance && finish != '0;

  always_comb begin
    entry = '0;
    for (int k = 0; k < LANES; k++) begin
      if (finish[k]) begin
        entry.data = {code_level[k], held[k][code_slot]};
        entry.row  = code_row[k];
        entry.col  = code_col[k];
        entry.last = code_last[k];
      end
    end
  end

  assign last_push = push && entry.last;

  // --------------------------------------------------------------------------
  // Queue
  // --------------------------------------------------------------------------

  logic       write_ptr;
  logic       read_ptr;
  logic [1:0] count;
  logic [2:0] credits;
  logic       pop;
  logic [1:0] count_next;
  segment_t   queue [2];

  assign pop        = count != 2'd0 && credits != 3'd0;
  assign count_next = count + 2'(push) - 2'(pop);

  // The advance enable is registered, so a push may still come in the cycle
  // after this one decides. Room means one more push fits after that.
  assign room = count_next < 2'd2;

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic     entry_clk;
    segment_t stored;

    ed_clk_gate u_entry_gate (
      .clk     (clk),
      .en      (push && write_ptr == 1'(e)),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= entry;
    end

    assign queue[e] = stored;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_ptr <= 1'b0;
      read_ptr  <= 1'b0;
      count     <= 2'd0;
      credits   <= 3'(OUT_CREDITS);
    end else begin
      write_ptr <= write_ptr ^ push;
      read_ptr  <= read_ptr ^ pop;
      count     <= count_next;
      credits   <= credits - 3'(pop) + 3'(out_credit);
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  logic out_clk;

  ed_clk_gate u_out_gate (
    .clk     (clk),
    .en      (pop),
    .test_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= queue[read_ptr].data;
    out_row  <= queue[read_ptr].row;
    out_col  <= queue[read_ptr].col;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_last  <= 1'b0;
    end else begin
      out_valid <= pop;
      out_last  <= pop && queue[read_ptr].last;
    end
  end

endmodule
