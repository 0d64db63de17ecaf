// ----------------------------------------------------------------------------
// ed_spine_pipe.sv - spine register stages to one partition
// ----------------------------------------------------------------------------

module ed_spine_pipe
  import ed_pkg::*;
#(
  parameter int STAGES = 0
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // toward the partition
  input  logic                     cfg_start_in,
  input  logic [WIDTH_BITS-1:0]    cfg_width_in,
  input  logic [HEIGHT_BITS-1:0]   cfg_height_in,
  input  logic                     in_valid_in,
  input  logic [IN_DATA_BITS-1:0]  in_data_in,
  input  logic [ROW_BITS-1:0]      in_row_in,
  input  logic [COL_BITS-1:0]      in_col_in,
  input  logic                     out_credit_in,
  output logic                     part_rst_n,
  output logic                     cfg_start_out,
  output logic [WIDTH_BITS-1:0]    cfg_width_out,
  output logic [HEIGHT_BITS-1:0]   cfg_height_out,
  output logic                     in_valid_out,
  output logic [IN_DATA_BITS-1:0]  in_data_out,
  output logic [ROW_BITS-1:0]      in_row_out,
  output logic [COL_BITS-1:0]      in_col_out,
  output logic                     out_credit_out,

  // from the partition
  input  logic                     in_credit_in,
  input  logic [SLOT_BITS-1:0]     in_credit_slot_in,
  input  logic                     out_valid_in,
  input  logic [OUT_DATA_BITS-1:0] out_data_in,
  input  logic [ROW_BITS-1:0]      out_row_in,
  input  logic [OUT_COL_BITS-1:0]  out_col_in,
  input  logic                     out_last_in,
  output logic                     in_credit_out,
  output logic [SLOT_BITS-1:0]     in_credit_slot_out,
  output logic                     out_valid_out,
  output logic [OUT_DATA_BITS-1:0] out_data_out,
  output logic [ROW_BITS-1:0]      out_row_out,
  output logic [OUT_COL_BITS-1:0]  out_col_out,
  output logic                     out_last_out
);

  localparam int DOWN_CTRL_BITS = 3;
  localparam int DOWN_DATA_BITS = WIDTH_BITS + HEIGHT_BITS + IN_DATA_BITS + ROW_BITS + COL_BITS;
  localparam int UP_CTRL_BITS   = 2;
  localparam int UP_DATA_BITS   = SLOT_BITS + OUT_DATA_BITS + ROW_BITS + OUT_COL_BITS + 1;

  logic                      rst_q;
  logic [DOWN_CTRL_BITS-1:0] down_ctrl;
  logic [DOWN_DATA_BITS-1:0] down_data;
  logic [UP_CTRL_BITS-1:0]   up_ctrl;
  logic [UP_DATA_BITS-1:0]   up_data;
  logic [DOWN_CTRL_BITS-1:0] down_ctrl_out;
  logic [DOWN_DATA_BITS-1:0] down_data_out;
  logic [UP_CTRL_BITS-1:0]   up_ctrl_out;
  logic [UP_DATA_BITS-1:0]   up_data_out;
  logic                      part_rst_out;

  // The partition reset is registered here beside its port, then follows the
  // same stages as the buses.
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  assign down_ctrl = {cfg_start_in, in_valid_in, out_credit_in};
  assign down_data = {cfg_width_in, cfg_height_in, in_data_in, in_row_in, in_col_in};
  assign up_ctrl   = {in_credit_in, out_valid_in};
  assign up_data   = {in_credit_slot_in, out_data_in, out_row_in, out_col_in, out_last_in};

  if (STAGES == 0) begin : g_wire

    assign down_ctrl_out = down_ctrl;
    assign down_data_out = down_data;
    assign up_ctrl_out   = up_ctrl;
    assign up_data_out   = up_data;
    assign part_rst_out  = rst_q;

  end else begin : g_stage

    logic [STAGES-1:0][DOWN_CTRL_BITS-1:0] down_ctrl_q;
    logic [STAGES-1:0][DOWN_DATA_BITS-1:0] down_data_q;
    logic [STAGES-1:0][UP_CTRL_BITS-1:0]   up_ctrl_q;
    logic [STAGES-1:0][UP_DATA_BITS-1:0]   up_data_q;
    logic [STAGES-1:0]                     part_rst_q;

    always_ff @(posedge clk) begin
      if (!rst_q) begin
        down_ctrl_q <= '0;
        up_ctrl_q   <= '0;
      end else begin
        down_ctrl_q[0] <= down_ctrl;
        up_ctrl_q[0]   <= up_ctrl;
        for (int k = 1; k < STAGES; k++) begin
          down_ctrl_q[k] <= down_ctrl_q[k-1];
          up_ctrl_q[k]   <= up_ctrl_q[k-1];
        end
      end
    end

    always_ff @(posedge clk) begin
      down_data_q[0] <= down_data;
      up_data_q[0]   <= up_data;
      part_rst_q[0]  <= rst_q;
      for (int k = 1; k < STAGES; k++) begin
        down_data_q[k] <= down_data_q[k-1];
        up_data_q[k]   <= up_data_q[k-1];
        part_rst_q[k]  <= part_rst_q[k-1];
      end
    end

    assign down_ctrl_out = down_ctrl_q[STAGES-1];
    assign down_data_out = down_data_q[STAGES-1];
    assign up_ctrl_out   = up_ctrl_q[STAGES-1];
    assign up_data_out   = up_data_q[STAGES-1];
    assign part_rst_out  = part_rst_q[STAGES-1];

  end

  assign part_rst_n = part_rst_out;
  assign {cfg_start_out, in_valid_out, out_credit_out} = down_ctrl_out;
  assign {cfg_width_out, cfg_height_out, in_data_out, in_row_out, in_col_out} = down_data_out;
  assign {in_credit_out, out_valid_out} = up_ctrl_out;
  assign {in_credit_slot_out, out_data_out, out_row_out, out_col_out, out_last_out} = up_data_out;

endmodule
