// ----------------------------------------------------------------------------
// err_row_miter.sv - error-row buffer against its mutated copy
// ----------------------------------------------------------------------------

// The partition's schedule drives both copies. After a clear, row 0 of the
// sub-field takes pixel t at stage A in the t-th advancing cycle of phase 0,
// so lane 0 asks ahead for pixel t + 1. Row 15 starts 135 advancing cycles
// after row 0 and reaches the last lane's output 9 cycles later, so its pixel
// t - 36 is handed over in the same cycle. The same holds for every later
// group, each 4W advancing cycles after the one before.
module err_row_miter
  import ed_pkg::*;
(
  input  logic                    clk,
  input  logic                    start,
  input  logic                    advance,
  input  logic [6:0]              width_code,
  input  logic                    last_group,
  input  logic                    down_valid_any,
  input  logic                    down_first_any,
  input  logic [2*ERROR_BITS-1:0] down_error,
  input  logic                    ahead_valid_any,
  input  logic [11:0]             ahead_pixel_any,
  input  logic [11:0]             ahead_row_any,
  output logic                    differ
);

  localparam int ROWS = ROWS_IN_FLIGHT;

  logic started = 1'b0;
  logic clear;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign clear = start || !started;

  // Phase, as in the partition
  logic [1:0] phase = 2'd0;

  always_ff @(posedge clk) begin
    if (clear) begin
      phase <= 2'd0;
    end else if (advance) begin
      phase <= phase + 2'd1;
    end
  end

  // Width of the sub-field, W - 1 with W a multiple of 32 and at least 64
  logic [11:0] width_m1 = 12'd63;

  always_ff @(posedge clk) begin
    if (clear) begin
      width_m1 <= {width_code == 7'd0 ? 7'd1 : width_code, 5'h1F};
    end
  end

  // Pixel counters of the first and last rows of a group
  logic        slot;
  logic [11:0] head       = 12'd0;
  logic        head_group = 1'b0;
  logic        head_last  = 1'b0;
  logic [5:0]  lead       = 6'd0;
  logic [11:0] tail       = 12'd0;
  logic        tail_on    = 1'b0;
  logic        tail_last  = 1'b0;
  logic [11:0] head_next;

  assign slot      = advance && phase == 2'd0 && !clear;
  assign head_next = head == width_m1 ? 12'd0 : head + 12'd1;

  always_ff @(posedge clk) begin
    if (clear) begin
      head       <= 12'd0;
      head_group <= 1'b0;
      head_last  <= 1'b0;
    end else if (slot) begin
      head <= head_next;
      if (head == width_m1) begin
        head_group <= 1'b1;
        head_last  <= head_last || last_group;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      lead      <= 6'd0;
      tail      <= 12'd0;
      tail_on   <= 1'b0;
      tail_last <= 1'b0;
    end else if (slot) begin
      if (lead != 6'd36) begin
        lead <= lead + 6'd1;
      end
      if (lead == 6'd35) begin
        tail_on <= 1'b1;
      end
      if (tail_on) begin
        tail <= tail == width_m1 ? 12'd0 : tail + 12'd1;
        if (tail == width_m1) begin
          tail_last <= tail_last || last_group;
        end
      end
    end
  end

  // Inputs of the buffer. Outside the advancing cycles of phase 0 the lanes
  // show other slots, so those values are left free.
  logic                    down_valid;
  logic                    down_first;
  logic                    ahead_valid;
  logic [11:0]             ahead_pixel;
  logic [11:0]             ahead_row;

  always_comb begin
    down_valid  = down_valid_any;
    down_first  = down_first_any;
    ahead_valid = ahead_valid_any;
    ahead_pixel = ahead_pixel_any;
    ahead_row   = ahead_row_any;
    if (slot) begin
      down_valid  = tail_on && !tail_last;
      if (down_valid) begin
        down_first = tail == 12'd0;
      end
      ahead_valid = !(head == width_m1 ? head_last || last_group : head_last);
      ahead_pixel = head_next;
      ahead_row   = (head == width_m1 || head_group) ? 12'(ROWS) : 12'd0;
    end
  end

  // Outputs of each copy
  logic [2*ERROR_BITS-1:0] up_error [2];
  logic [2*TERM3_BITS-1:0] up_term  [2];

  ed_err_row original (
    .clk         (clk),
    .scan_en     (1'b0),
    .advance     (advance),
    .clear       (clear),
    .phase       (phase),
    .down_valid  (down_valid),
    .down_first  (down_first),
    .down_error  (down_error),
    .ahead_valid (ahead_valid),
    .ahead_pixel (ahead_pixel),
    .ahead_row   (ahead_row),
    .up_error    (up_error[0]),
    .up_term     (up_term[0])
  );

  ed_err_row_mutant mutant (
    .clk         (clk),
    .scan_en     (1'b0),
    .advance     (advance),
    .clear       (clear),
    .phase       (phase),
    .down_valid  (down_valid),
    .down_first  (down_first),
    .down_error  (down_error),
    .ahead_valid (ahead_valid),
    .ahead_pixel (ahead_pixel),
    .ahead_row   (ahead_row),
    .up_error    (up_error[1]),
    .up_term     (up_term[1])
  );

  assign differ = started && (up_error[0] != up_error[1] || up_term[0] != up_term[1]);

endmodule
