// ----------------------------------------------------------------------------
// ed_cfg.sv - geometry and code tables with per-partition snapshots
// ----------------------------------------------------------------------------

module ed_cfg
  import ed_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        cfg_valid,
  input  logic [WIDTH_BITS-1:0]       cfg_width,
  input  logic [HEIGHT_BITS-1:0]      cfg_height,
  input  logic [TABLE_BITS-1:0]       cfg_tables,
  output logic                        in_force,

  input  logic                        open,
  input  logic                        open_part,
  input  logic [TAG_BITS-1:0]         open_tag,
  input  logic [COLOR_BITS-1:0]       open_color,

  output logic [1:0][WIDTH_BITS-1:0]  snap_width,
  output logic [1:0][HEIGHT_BITS-1:0] snap_height,
  output logic [1:0][ROW_BITS-1:0]    snap_last_row,
  output logic [1:0][COL_BITS-1:0]    snap_last_col,
  output logic [1:0][63:0]            snap_table,
  output logic [1:0][TAG_BITS-1:0]    snap_tag,
  output logic [1:0][COLOR_BITS-1:0]  snap_color
);

  logic                   rst_q;
  logic                   width_legal;
  logic                   height_legal;
  logic [WIDTH_BITS-1:0]  width_q;
  logic [HEIGHT_BITS-1:0] height_q;
  logic [TABLE_BITS-1:0]  tables_q;
  logic [ROW_BITS-1:0]    last_row;
  logic [COL_BITS-1:0]    last_col;
  logic [63:0]            color_table;

  // local reset stage
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // legality
  assign width_legal  = (cfg_width[4:0] == 5'd0)
                      & (cfg_width >= WIDTH_BITS'(MIN_WIDTH))
                      & (cfg_width <= WIDTH_BITS'(MAX_WIDTH));
  assign height_legal = (cfg_height[3:0] == 4'd0)
                      & (cfg_height >= HEIGHT_BITS'(MIN_HEIGHT))
                      & (cfg_height <= HEIGHT_BITS'(MAX_HEIGHT));

  // configuration in force
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      in_force <= 1'b0;
    end else if (cfg_valid & width_legal & height_legal) begin
      in_force <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_valid & width_legal & height_legal) begin
      width_q  <= cfg_width;
      height_q <= cfg_height;
      tables_q <= cfg_tables;
    end
  end

  // Width and height are multiples of 32 and 16, so only the upper bits of
  // the last column and row need a decrement. At W = 4096 the 7-bit
  // decrement wraps to 127, which is the right last column.
  assign last_row = {height_q[11:4] - 8'd1, 4'hF};
  assign last_col = {width_q[11:5] - 7'd1, 2'b11};

  always_comb begin
    case (open_color)
      2'd1:    color_table = tables_q[127:64];
      2'd2:    color_table = tables_q[191:128];
      default: color_table = tables_q[63:0];
    endcase
  end

  // snapshots
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (open & (open_part == p[0])) begin
        snap_width[p]    <= width_q;
        snap_height[p]   <= height_q;
        snap_last_row[p] <= last_row;
        snap_last_col[p] <= last_col;
        snap_table[p]    <= color_table;
        snap_tag[p]      <= open_tag;
        snap_color[p]    <= open_color;
      end
    end
  end

endmodule
