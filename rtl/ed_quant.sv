// ----------------------------------------------------------------------------
// ed_quant.sv - nearest phase level over loop stages S1 and S2
// ----------------------------------------------------------------------------

module ed_quant
  import ed_pkg::*;
(
  input  logic                         clk,
  input  logic signed [VALUE_BITS-1:0] value_i,
  input  logic signed [VALUE_BITS-1:0] value_q,
  output logic signed [VALUE_BITS-1:0] held_i,
  output logic signed [VALUE_BITS-1:0] held_q,
  output logic [3:0]                   level
);

  localparam int MAG_BITS = VALUE_BITS - 1;

  // --------------------------------------------------------------------------
  // S1 octant fold
  // --------------------------------------------------------------------------

  // Magnitudes stay in ones' complement (|v| - sign) so that no incrementer
  // sits in this stage. The sign bits are added back as single-bit terms.
  logic                sign_i;
  logic                sign_q;
  logic [MAG_BITS-1:0] ones_i;
  logic [MAG_BITS-1:0] ones_q;
  logic [MAG_BITS:0]   axis_sum;
  logic                axis_i;

  assign sign_i   = value_i[VALUE_BITS-1];
  assign sign_q   = value_q[VALUE_BITS-1];
  assign ones_i   = value_i[MAG_BITS-1:0] ^ {MAG_BITS{sign_i}};
  assign ones_q   = value_q[MAG_BITS-1:0] ^ {MAG_BITS{sign_q}};
  assign axis_sum = {1'b0, ones_i} + {1'b0, ~ones_q} + (MAG_BITS+1)'(sign_i) + (MAG_BITS+1)'(!sign_q);
  assign axis_i   = axis_sum[MAG_BITS];

  logic                         s1_axis_i;
  logic                         s1_sign_i;
  logic                         s1_sign_q;
  logic [MAG_BITS-1:0]          s1_major;
  logic                         s1_major_sign;
  logic [MAG_BITS-1:0]          s1_minor;
  logic                         s1_minor_sign;
  logic signed [VALUE_BITS-1:0] s1_value_i;
  logic signed [VALUE_BITS-1:0] s1_value_q;

  always_ff @(posedge clk) begin
    s1_axis_i     <= axis_i;
    s1_sign_i     <= sign_i;
    s1_sign_q     <= sign_q;
    s1_major      <= axis_i ? ones_i : ones_q;
    s1_major_sign <= axis_i ? sign_i : sign_q;
    s1_minor      <= axis_i ? ones_q : ones_i;
    s1_minor_sign <= axis_i ? sign_q : sign_i;
    s1_value_i    <= value_i;
    s1_value_q    <= value_q;
  end

  // --------------------------------------------------------------------------
  // S2 sector compares and level
  // --------------------------------------------------------------------------

  // 1629 * major - 8192 * minor, and the same with 5474, in 32-bit two's
  // complement. Both magnitudes are below 2^16, so the sign bit is exact.
  logic [31:0] near_diff;
  logic [31:0] mid_diff;

  assign near_diff = 32'(s1_major) * 32'd1629
                   + (s1_major_sign ? 32'd1629 : 32'd0)
                   - {3'b0, s1_minor, 13'b0}
                   - (s1_minor_sign ? 32'd8192 : 32'd0);
  assign mid_diff  = 32'(s1_major) * 32'd5474
                   + (s1_major_sign ? 32'd5474 : 32'd0)
                   - {3'b0, s1_minor, 13'b0}
                   - (s1_minor_sign ? 32'd8192 : 32'd0);

  // The level is decoded after the register, where it merges with the level
  // table of S3, so S2 ends at the compares.
  logic s2_within_near;
  logic s2_within_mid;
  logic s2_axis_i;
  logic s2_sign_i;
  logic s2_sign_q;

  always_ff @(posedge clk) begin
    s2_within_near <= !near_diff[31];
    s2_within_mid  <= !mid_diff[31];
    s2_axis_i      <= s1_axis_i;
    s2_sign_i      <= s1_sign_i;
    s2_sign_q      <= s1_sign_q;
    held_i         <= s1_value_i;
    held_q         <= s1_value_q;
  end

  // --------------------------------------------------------------------------
  // Level
  // --------------------------------------------------------------------------

  logic [2:0] sector;
  logic [2:0] octant_level;

  assign sector       = s2_within_near ? 3'd0 : (s2_within_mid ? 3'd1 : 3'd2);
  assign octant_level = s2_axis_i ? sector : 3'd4 - sector;

  always_comb begin
    case ({s2_sign_i, s2_sign_q})
      2'b00:   level = {1'b0, octant_level};
      2'b10:   level = 4'd8 - {1'b0, octant_level};
      2'b11:   level = 4'd8 + {1'b0, octant_level};
      default: level = 4'd0 - {1'b0, octant_level};
    endcase
  end

endmodule
