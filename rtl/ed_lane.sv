// ----------------------------------------------------------------------------
// ed_lane.sv - four interleaved rows through the error loop
// ----------------------------------------------------------------------------

module ed_lane
  import ed_pkg::*;
#(
  parameter int LANE = 0
) (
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
  output logic [2*ERROR_BITS-1:0] down_error,
  output logic [2*TERM3_BITS-1:0] down_term,
  output logic                    down_valid,
  output logic                    down_first,

  output logic                    rd_en,
  output logic [5:0]              rd_addr,
  output logic                    rd_done,
  input  logic [63:0]             rd_data,
  output logic                    next_valid,
  output logic [1:0]              next_slot,
  output logic [1:0]              next_pos,

  output logic                    ahead_valid,
  output logic [11:0]             ahead_pixel,
  output logic [11:0]             ahead_row,

  output logic                    code_valid,
  output logic [3:0]              code_level,
  output logic                    code_done,
  output logic [11:0]             code_row,
  output logic [6:0]              code_col,
  output logic                    code_last
);

  localparam int  ROWS      = ROWS_IN_FLIGHT;
  localparam int  EB        = ERROR_BITS;
  localparam int  TB        = TERM3_BITS;
  localparam int  VB        = VALUE_BITS;
  localparam int  SB        = SAMPLE_BITS;
  localparam int  T7B       = TB + 1;
  localparam int  YB        = 13;
  localparam bit  LAST_LANE = (LANE == LANES - 1);

  typedef struct packed {
    logic        active;
    logic [11:0] pixel;
    logic [11:0] row;
  } slot_t;

  typedef struct packed {
    logic       valid;
    logic [5:0] addr;
    logic       odd;
    logic       done;
  } read_t;

  typedef struct packed {
    logic valid;
    logic first;
    logic last;
    logic done;
  } flags_t;

  function automatic int level_cos(input logic [3:0] k, input int weight);
    case (k)
      4'd0:    return weight * 8192;
      4'd1:    return weight * 7568;
      4'd2:    return weight * 5793;
      4'd3:    return weight * 3135;
      4'd4:    return 0;
      4'd5:    return weight * -3135;
      4'd6:    return weight * -5793;
      4'd7:    return weight * -7568;
      4'd8:    return weight * -8192;
      4'd9:    return weight * -7568;
      4'd10:   return weight * -5793;
      4'd11:   return weight * -3135;
      4'd12:   return 0;
      4'd13:   return weight * 3135;
      4'd14:   return weight * 5793;
      default: return weight * 7568;
    endcase
  endfunction

  function automatic logic signed [YB-1:0] term5(input logic signed [EB-1:0] e);
    logic signed [EB+2:0] wide;
    logic signed [EB+2:0] five;
    wide = e;
    five = (wide <<< 2) + wide;
    return YB'(five >>> 4);
  endfunction

  function automatic logic signed [YB-1:0] term1(input logic signed [EB-1:0] e);
    logic signed [YB-1:0] wide;
    wide = YB'(e >>> 4);
    return wide;
  endfunction

  // --------------------------------------------------------------------------
  // Stall gate
  // --------------------------------------------------------------------------

  logic gclk;

  ed_clk_gate u_gate (
    .clk     (clk),
    .en      (advance | clear),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // --------------------------------------------------------------------------
  // Slot ring and head stage (A)
  // --------------------------------------------------------------------------

  // ring[0] holds the slot whose pixel is at stage A this cycle, ring[n] the
  // slot that reaches A n cycles later.
  slot_t ring [4];
  slot_t head;
  slot_t ahead;
  logic  start_hit;
  logic  at_end;
  logic  last_group;

  assign start_hit = !ring[0].active && start_due;

  always_comb begin
    head = ring[0];
    if (start_hit) begin
      head.active = 1'b1;
      head.pixel  = '0;
      head.row    = 12'(4 * LANE) + 12'(phase);
    end
  end

  assign at_end     = head.pixel == width_m1;
  assign last_group = head.row >= height_last;

  always_comb begin
    ahead = head;
    if (head.active && at_end) begin
      ahead.active = !last_group;
      ahead.pixel  = '0;
      ahead.row    = head.row + 12'(ROWS);
    end else if (head.active) begin
      ahead.pixel = head.pixel + 12'd1;
    end
  end

  always_ff @(posedge gclk) begin
    if (clear) begin
      ring[0] <= '0;
      ring[1] <= '0;
      ring[2] <= '0;
      ring[3] <= '0;
    end else begin
      ring[0] <= ring[1];
      ring[1] <= ring[2];
      ring[2] <= ring[3];
      ring[3] <= ahead;
    end
  end

  assign ahead_valid = ahead.active;
  assign ahead_pixel = ahead.pixel;
  assign ahead_row   = ahead.row;

  // --------------------------------------------------------------------------
  // Input read and stall look-ahead
  // --------------------------------------------------------------------------

  read_t  head_read;
  read_t  read_q;
  flags_t head_flags;

  assign head_read.valid = head.active;
  assign head_read.addr  = {phase, head.pixel[4:3], head.pixel[2:1]};
  assign head_read.odd   = head.pixel[0];
  assign head_read.done  = head.pixel[2:0] == 3'd7;

  assign head_flags.valid = head.active;
  assign head_flags.first = head.pixel == 12'd0;
  assign head_flags.last  = at_end;
  assign head_flags.done  = head.pixel[4:0] == 5'd31;

  always_ff @(posedge gclk) begin
    if (clear) begin
      read_q <= '0;
    end else begin
      read_q <= head_read;
    end
  end

  assign rd_en   = advance & read_q.valid;
  assign rd_addr = read_q.addr;
  assign rd_done = read_q.done;

  // The read due at the next advancing cycle: this cycle's head when it
  // advances, otherwise the request still waiting in read_q.
  assign next_valid = advance ? head_read.valid : read_q.valid;
  assign next_slot  = advance ? phase : read_q.addr[5:4];
  assign next_pos   = advance ? head.pixel[4:3] : read_q.addr[3:2];

  // --------------------------------------------------------------------------
  // Errors from the row above
  // --------------------------------------------------------------------------

  // Slot 0 takes the row above from the previous lane (or the error-row
  // buffer), slots 1 to 3 from this lane's own handoff register.
  logic [2*EB-1:0]      above_error;
  logic [2*TB-1:0]      above_term;
  logic signed [EB-1:0] above_e_i;
  logic signed [EB-1:0] above_e_q;
  logic signed [TB-1:0] above_t3_i;
  logic signed [TB-1:0] above_t3_q;

  assign above_error = (phase == 2'd0) ? up_error : down_error;
  assign above_term  = (phase == 2'd0) ? up_term : down_term;
  assign above_e_i   = above_error[EB-1:0];
  assign above_e_q   = above_error[2*EB-1:EB];
  assign above_t3_i  = above_term[TB-1:0];
  assign above_t3_q  = above_term[2*TB-1:TB];

  // --------------------------------------------------------------------------
  // Presum of the older down terms
  // --------------------------------------------------------------------------

  // left1 holds T1 of the row-above error from four cycles back, which is the
  // same slot's up-left neighbour. The 5/16 and 1/16 terms are added one
  // stage after they are formed.
  logic signed [YB-1:0] left1_i [4];
  logic signed [YB-1:0] left1_q [4];
  logic signed [YB-1:0] down5_i;
  logic signed [YB-1:0] down5_q;
  logic signed [YB-1:0] down1_i;
  logic signed [YB-1:0] down1_q;
  logic signed [YB-1:0] presum2_i;
  logic signed [YB-1:0] presum2_q;
  logic signed [YB-1:0] presum3_i;
  logic signed [YB-1:0] presum3_q;

  always_ff @(posedge gclk) begin
    left1_i[0] <= term1(above_e_i);
    left1_q[0] <= term1(above_e_q);
    left1_i[1] <= left1_i[0];
    left1_q[1] <= left1_q[0];
    left1_i[2] <= left1_i[1];
    left1_q[2] <= left1_q[1];
    left1_i[3] <= left1_i[2];
    left1_q[3] <= left1_q[2];
    down5_i    <= term5(above_e_i);
    down5_q    <= term5(above_e_q);
    down1_i    <= head_flags.first ? YB'(0) : left1_i[3];
    down1_q    <= head_flags.first ? YB'(0) : left1_q[3];
    presum2_i  <= down5_i + down1_i;
    presum2_q  <= down5_q + down1_q;
    presum3_i  <= presum2_i;
    presum3_q  <= presum2_q;
  end

  // --------------------------------------------------------------------------
  // Flag pipeline
  // --------------------------------------------------------------------------

  flags_t flags1;
  flags_t flags2;
  flags_t flags3;
  flags_t flags4;
  flags_t flags5;
  flags_t flags6;
  flags_t flags7;
  logic   odd2;

  always_ff @(posedge gclk) begin
    if (clear) begin
      flags1 <= '0;
      flags2 <= '0;
      flags3 <= '0;
      flags4 <= '0;
      flags5 <= '0;
      flags6 <= '0;
      flags7 <= '0;
    end else begin
      flags1 <= head_flags;
      flags2 <= flags1;
      flags3 <= flags2;
      flags4 <= flags3;
      flags5 <= flags4;
      flags6 <= flags5;
      flags7 <= flags6;
    end
  end

  always_ff @(posedge gclk) begin
    odd2 <= read_q.odd;
  end

  // --------------------------------------------------------------------------
  // Sample and full presum
  // --------------------------------------------------------------------------

  logic signed [SB-1:0] sample_i;
  logic signed [SB-1:0] sample_q;
  logic signed [VB-1:0] base_i;
  logic signed [VB-1:0] base_q;

  always_ff @(posedge gclk) begin
    sample_i <= odd2 ? rd_data[32 +: SB] : rd_data[0 +: SB];
    sample_q <= odd2 ? rd_data[48 +: SB] : rd_data[16 +: SB];
  end

  always_ff @(posedge gclk) begin
    base_i <= VB'(sample_i) + VB'(presum3_i);
    base_q <= VB'(sample_q) + VB'(presum3_q);
  end

  // --------------------------------------------------------------------------
  // S0 diffused value
  // --------------------------------------------------------------------------

  logic signed [T7B-1:0] loop_t7_i;
  logic signed [T7B-1:0] loop_t7_q;
  logic signed [TB-1:0]  loop_t3_i;
  logic signed [TB-1:0]  loop_t3_q;
  logic signed [EB-1:0]  loop_e_i;
  logic signed [EB-1:0]  loop_e_q;
  logic signed [T7B-1:0] left_i;
  logic signed [T7B-1:0] left_q;
  logic signed [TB-1:0]  right_i;
  logic signed [TB-1:0]  right_q;
  logic signed [VB-1:0]  value_i;
  logic signed [VB-1:0]  value_q;

  assign left_i  = flags4.first ? T7B'(0) : loop_t7_i;
  assign left_q  = flags4.first ? T7B'(0) : loop_t7_q;
  assign right_i = flags4.last ? TB'(0) : above_t3_i;
  assign right_q = flags4.last ? TB'(0) : above_t3_q;

  always_ff @(posedge gclk) begin
    value_i <= base_i + VB'(left_i) + VB'(right_i);
    value_q <= base_q + VB'(left_q) + VB'(right_q);
  end

  // --------------------------------------------------------------------------
  // S1 and S2 quantizer
  // --------------------------------------------------------------------------

  logic signed [VB-1:0] held_i;
  logic signed [VB-1:0] held_q;
  logic [3:0]           level;

  ed_quant u_quant (
    .clk     (gclk),
    .value_i (value_i),
    .value_q (value_q),
    .held_i  (held_i),
    .held_q  (held_q),
    .level   (level)
  );

  // --------------------------------------------------------------------------
  // S3 error and weighted terms
  // --------------------------------------------------------------------------

  // The 7/16 and 3/16 terms come from 7v - 7L and 3v - 3L beside v - L, and
  // a saturated error takes the terms of its limit.
  logic signed [VB-1:0]   diff_i;
  logic signed [VB-1:0]   diff_q;
  logic signed [VB+2:0]   diff7_i;
  logic signed [VB+2:0]   diff7_q;
  logic signed [VB+1:0]   diff3_i;
  logic signed [VB+1:0]   diff3_q;
  logic signed [VB+2:0]   wide_i;
  logic signed [VB+2:0]   wide_q;
  logic                   high_i;
  logic                   high_q;
  logic                   low_i;
  logic                   low_q;
  logic signed [EB-1:0]   next_e_i;
  logic signed [EB-1:0]   next_e_q;
  logic signed [T7B-1:0]  next_t7_i;
  logic signed [T7B-1:0]  next_t7_q;
  logic signed [TB-1:0]   next_t3_i;
  logic signed [TB-1:0]   next_t3_q;

  assign wide_i  = held_i;
  assign wide_q  = held_q;
  assign diff_i  = held_i - VB'(level_cos(level, 1));
  assign diff_q  = held_q - VB'(level_cos(level - 4'd4, 1));
  assign diff7_i = (wide_i <<< 3) - wide_i - (VB+3)'(level_cos(level, 7));
  assign diff7_q = (wide_q <<< 3) - wide_q - (VB+3)'(level_cos(level - 4'd4, 7));
  assign diff3_i = (VB+2)'(wide_i <<< 1) + (VB+2)'(wide_i) - (VB+2)'(level_cos(level, 3));
  assign diff3_q = (VB+2)'(wide_q <<< 1) + (VB+2)'(wide_q) - (VB+2)'(level_cos(level - 4'd4, 3));

  assign high_i = diff_i > VB'(8191);
  assign high_q = diff_q > VB'(8191);
  assign low_i  = diff_i < -VB'(8192);
  assign low_q  = diff_q < -VB'(8192);

  always_comb begin
    next_e_i  = diff_i[EB-1:0];
    next_t7_i = diff7_i[4 +: T7B];
    next_t3_i = diff3_i[4 +: TB];
    if (high_i) begin
      next_e_i  = EB'(8191);
      next_t7_i = T7B'(3583);
      next_t3_i = TB'(1535);
    end else if (low_i) begin
      next_e_i  = -EB'(8192);
      next_t7_i = -T7B'(3584);
      next_t3_i = -TB'(1536);
    end
  end

  always_comb begin
    next_e_q  = diff_q[EB-1:0];
    next_t7_q = diff7_q[4 +: T7B];
    next_t3_q = diff3_q[4 +: TB];
    if (high_q) begin
      next_e_q  = EB'(8191);
      next_t7_q = T7B'(3583);
      next_t3_q = TB'(1535);
    end else if (low_q) begin
      next_e_q  = -EB'(8192);
      next_t7_q = -T7B'(3584);
      next_t3_q = -TB'(1536);
    end
  end

  always_ff @(posedge gclk) begin
    loop_e_i  <= next_e_i;
    loop_e_q  <= next_e_q;
    loop_t7_i <= next_t7_i;
    loop_t7_q <= next_t7_q;
    loop_t3_i <= next_t3_i;
    loop_t3_q <= next_t3_q;
  end

  // --------------------------------------------------------------------------
  // Handoff to the row below
  // --------------------------------------------------------------------------

  always_ff @(posedge gclk) begin
    down_error <= {loop_e_q, loop_e_i};
    down_term  <= {loop_t3_q, loop_t3_i};
  end

  // --------------------------------------------------------------------------
  // Code stage
  // --------------------------------------------------------------------------

  // The slot at the code stage reaches A next cycle, so ring[1] holds its
  // pixel two steps on. A completed segment ends on pixel 32n+31, and the
  // ring shows pixel 0 or 1 only once the row has wrapped.
  logic wrapped;

  assign wrapped     = ring[1].pixel[11:1] == 11'd0;
  assign code_valid  = flags7.valid;
  assign code_done   = flags7.done;
  assign code_level  = level;
  assign code_col    = wrapped ? cols_m1 : ring[1].pixel[11:5] - 7'd1;
  assign code_row    = wrapped ? ring[1].row - 12'(ROWS) : ring[1].row;
  assign code_last   = LAST_LANE && phase == 2'd2 && wrapped && !ring[1].active;

  // --------------------------------------------------------------------------
  // Row-end flags for the error-row buffer
  // --------------------------------------------------------------------------

  if (LAST_LANE) begin : g_tail
    logic [4:0] first_pipe;
    logic       valid8;
    logic       valid9;

    always_ff @(posedge gclk) begin
      if (clear) begin
        valid8 <= 1'b0;
        valid9 <= 1'b0;
      end else begin
        valid8 <= flags7.valid;
        valid9 <= valid8;
      end
    end

    always_ff @(posedge gclk) begin
      first_pipe <= {first_pipe[3:0], flags4.first};
    end

    assign down_valid = valid9;
    assign down_first = first_pipe[4];
  end else begin : g_no_tail
    assign down_valid = 1'b0;
    assign down_first = 1'b0;
  end

endmodule
