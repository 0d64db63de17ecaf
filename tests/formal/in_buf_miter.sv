// ----------------------------------------------------------------------------
// in_buf_miter.sv - input buffer against its mutated copy
// ----------------------------------------------------------------------------

// Both copies see a reset in the first cycle, whatever the reset input does,
// and their outputs are compared from the second cycle on. In the first
// cycle the outputs still come from the power-up state.
module in_buf_miter
  import ed_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         scan_en,
  input  logic                         in_valid,
  input  logic [IN_DATA_BITS-1:0]      in_data,
  input  logic [ROW_BITS-1:0]          in_row,
  input  logic [COL_BITS-1:0]          in_col,
  input  logic [LANES-1:0]             rd_en,
  input  logic [LANES-1:0][5:0]        rd_addr,
  input  logic [LANES-1:0]             rd_done,
  input  logic [LANES-1:0]             next_valid,
  input  logic [LANES-1:0][1:0]        next_slot,
  input  logic [LANES-1:0][1:0]        next_pos,
  output logic                         differ
);

  logic started = 1'b0;
  logic both_reset;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign both_reset = reset || !started;

  // Outputs of each copy
  logic                    credit      [2];
  logic [SLOT_BITS-1:0]    credit_slot [2];
  logic [LANES-1:0][63:0]  data        [2];
  logic [LANES-1:0]        ready       [2];

  ed_in_buf original (
    .clk            (clk),
    .reset          (both_reset),
    .scan_en        (scan_en),
    .in_valid       (in_valid),
    .in_data        (in_data),
    .in_row         (in_row),
    .in_col         (in_col),
    .in_credit      (credit[0]),
    .in_credit_slot (credit_slot[0]),
    .rd_en          (rd_en),
    .rd_addr        (rd_addr),
    .rd_done        (rd_done),
    .rd_data        (data[0]),
    .next_valid     (next_valid),
    .next_slot      (next_slot),
    .next_pos       (next_pos),
    .next_ready     (ready[0])
  );

  ed_in_buf_mutant mutant (
    .clk            (clk),
    .reset          (both_reset),
    .scan_en        (scan_en),
    .in_valid       (in_valid),
    .in_data        (in_data),
    .in_row         (in_row),
    .in_col         (in_col),
    .in_credit      (credit[1]),
    .in_credit_slot (credit_slot[1]),
    .rd_en          (rd_en),
    .rd_addr        (rd_addr),
    .rd_done        (rd_done),
    .rd_data        (data[1]),
    .next_valid     (next_valid),
    .next_slot      (next_slot),
    .next_pos       (next_pos),
    .next_ready     (ready[1])
  );

  assign differ = started && (credit[0] != credit[1] || credit_slot[0] != credit_slot[1]
                              || data[0] != data[1] || ready[0] != ready[1]);

endmodule
