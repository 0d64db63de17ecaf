// ----------------------------------------------------------------------------
// lane_miter.sv - lane 1 against its mutated copy
// ----------------------------------------------------------------------------

// The lane has no reset of its own, so the copies are compared in every
// cycle, starting from whatever state they share.
module lane_miter
  import ed_pkg::*;
(
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic                    advance,
  input  logic                    clear,
  input  logic [1:0]              phase,
  input  logic                    start_due,
  input  logic [11:0]             width_m1,
  input  logic [11:0]             height_last,
  input  logic [6:0]              cols_m1,
  input  logic [2*ERROR_BITS-1:0] up_error,
  input  logic [2*TERM3_BITS-1:0] up_term,
  input  logic [63:0]             rd_data,
  output logic                    differ
);

  // Outputs of each copy
  logic [2*ERROR_BITS-1:0]     down_error   [2];
  logic [2*TERM3_BITS-1:0]     down_term    [2];
  logic                        down_valid   [2];
  logic                        down_first   [2];
  logic                        rd_en        [2];
  logic [5:0]                  rd_addr      [2];
  logic                        rd_done      [2];
  logic                        next_valid   [2];
  logic [1:0]                  next_slot    [2];
  logic [1:0]                  next_pos     [2];
  logic                        ahead_valid  [2];
  logic [11:0]                 ahead_pixel  [2];
  logic [11:0]                 ahead_row    [2];
  logic                        code_valid   [2];
  logic [3:0]                  code_level   [2];
  logic                        code_done    [2];
  logic [11:0]                 code_row     [2];
  logic [6:0]                  code_col     [2];
  logic                        code_last    [2];

  ed_lane #(
    .LANE (1)
  ) original (
    .clk         (clk),
    .scan_en     (scan_en),
    .advance     (advance),
    .clear       (clear),
    .phase       (phase),
    .start_due   (start_due),
    .width_m1    (width_m1),
    .height_last (height_last),
    .cols_m1     (cols_m1),
    .up_error    (up_error),
    .up_term     (up_term),
    .down_error  (down_error[0]),
    .down_term   (down_term[0]),
    .down_valid  (down_valid[0]),
    .down_first  (down_first[0]),
    .rd_en       (rd_en[0]),
    .rd_addr     (rd_addr[0]),
    .rd_done     (rd_done[0]),
    .rd_data     (rd_data),
    .next_valid  (next_valid[0]),
    .next_slot   (next_slot[0]),
    .next_pos    (next_pos[0]),
    .ahead_valid (ahead_valid[0]),
    .ahead_pixel (ahead_pixel[0]),
    .ahead_row   (ahead_row[0]),
    .code_valid  (code_valid[0]),
    .code_level  (code_level[0]),
    .code_done   (code_done[0]),
    .code_row    (code_row[0]),
    .code_col    (code_col[0]),
    .code_last   (code_last[0])
  );

  ed_lane_mutant #(
    .LANE (1)
  ) mutant (
    .clk         (clk),
    .scan_en     (scan_en),
    .advance     (advance),
    .clear       (clear),
    .phase       (phase),
    .start_due   (start_due),
    .width_m1    (width_m1),
    .height_last (height_last),
    .cols_m1     (cols_m1),
    .up_error    (up_error),
    .up_term     (up_term),
    .down_error  (down_error[1]),
    .down_term   (down_term[1]),
    .down_valid  (down_valid[1]),
    .down_first  (down_first[1]),
    .rd_en       (rd_en[1]),
    .rd_addr     (rd_addr[1]),
    .rd_done     (rd_done[1]),
    .rd_data     (rd_data),
    .next_valid  (next_valid[1]),
    .next_slot   (next_slot[1]),
    .next_pos    (next_pos[1]),
    .ahead_valid (ahead_valid[1]),
    .ahead_pixel (ahead_pixel[1]),
    .ahead_row   (ahead_row[1]),
    .code_valid  (code_valid[1]),
    .code_level  (code_level[1]),
    .code_done   (code_done[1]),
    .code_row    (code_row[1]),
    .code_col    (code_col[1]),
    .code_last   (code_last[1])
  );

  assign differ = down_error[0]  != down_error[1] ||
                  down_term[0]   != down_term[1] ||
                  down_valid[0]  != down_valid[1] ||
                  down_first[0]  != down_first[1] ||
                  rd_en[0]       != rd_en[1] ||
                  rd_addr[0]     != rd_addr[1] ||
                  rd_done[0]     != rd_done[1] ||
                  next_valid[0]  != next_valid[1] ||
                  next_slot[0]   != next_slot[1] ||
                  next_pos[0]    != next_pos[1] ||
                  ahead_valid[0] != ahead_valid[1] ||
                  ahead_pixel[0] != ahead_pixel[1] ||
                  ahead_row[0]   != ahead_row[1] ||
                  code_valid[0]  != code_valid[1] ||
                  code_level[0]  != code_level[1] ||
                  code_done[0]   != code_done[1] ||
                  code_row[0]    != code_row[1] ||
                  code_col[0]    != code_col[1] ||
                  code_last[0]   != code_last[1];

endmodule
