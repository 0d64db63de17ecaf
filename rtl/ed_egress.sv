// ----------------------------------------------------------------------------
// ed_egress.sv - code buffers, merge, table mapping and egress slice
// ----------------------------------------------------------------------------

module ed_egress
  import ed_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               port_open,

  input  logic [1:0]                         out_valid,
  input  logic [1:0][OUT_DATA_BITS-1:0]      out_data,
  input  logic [1:0][ROW_BITS-1:0]           out_row,
  input  logic [1:0][OUT_COL_BITS-1:0]       out_col,
  input  logic [1:0]                         out_last,
  output logic [1:0]                         out_credit,

  input  logic [1:0][63:0]                   snap_table,
  input  logic [1:0][TAG_BITS-1:0]           snap_tag,
  input  logic [1:0][COLOR_BITS-1:0]         snap_color,
  output logic [1:0]                         part_free,

  output logic [OUT_DATA_BITS-1:0]           m_tdata,
  output logic [OUT_USER_BITS-1:0]           m_tuser,
  output logic                               m_tvalid,
  output logic                               m_tlast,
  input  logic                               m_tready
);

  localparam int DEPTH       = OUT_CREDITS;
  localparam int ENTRY_BITS  = OUT_DATA_BITS + ROW_BITS + OUT_COL_BITS + 1;
  localparam int LEVELS      = OUT_DATA_BITS / CODE_BITS;

  logic                                  rst_q;
  logic [1:0]                            in_valid_q;
  logic [1:0][ENTRY_BITS-1:0]            in_entry_q;
  logic [1:0][DEPTH-1:0][ENTRY_BITS-1:0] buffer_q;
  logic [1:0][1:0]                       wr_ptr_q;
  logic [1:0][1:0]                       rd_ptr_q;
  logic [1:0][2:0]                       count_q;
  logic [1:0]                            not_empty;
  logic                                  last_part_q;
  logic                                  sel;
  logic                                  any_ready;
  logic [1:0]                            pop;
  logic [ENTRY_BITS-1:0]                 head;
  logic [OUT_DATA_BITS-1:0]              head_levels;
  logic [ROW_BITS-1:0]                   head_row;
  logic [OUT_COL_BITS-1:0]               head_col;
  logic                                  head_last;
  logic [63:0]                           table_sel;
  logic [OUT_DATA_BITS-1:0]              codes;
  logic                                  valid_q;
  logic                                  last_q;
  logic                                  part_q;
  logic                                  transfer;
  logic                                  load;

  // local reset stage
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // ==========================================================================
  // Partition port registers and buffers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      in_valid_q <= '0;
    end else begin
      in_valid_q <= out_valid;
    end
    for (int p = 0; p < 2; p++) begin
      in_entry_q[p] <= {out_data[p], out_row[p], out_col[p], out_last[p]};
    end
  end

  // The partition sends only against a credit, so a buffer is never full
  // when a segment arrives.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (!rst_q) begin
        wr_ptr_q[p] <= '0;
        rd_ptr_q[p] <= '0;
        count_q[p]  <= '0;
      end else begin
        if (in_valid_q[p]) begin
          wr_ptr_q[p] <= wr_ptr_q[p] + 1'b1;
        end
        if (pop[p]) begin
          rd_ptr_q[p] <= rd_ptr_q[p] + 1'b1;
        end
        case ({in_valid_q[p], pop[p]})
          2'b10:   count_q[p] <= count_q[p] + 1'b1;
          2'b01:   count_q[p] <= count_q[p] - 1'b1;
          default: count_q[p] <= count_q[p];
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (in_valid_q[p]) begin
        buffer_q[p][wr_ptr_q[p]] <= in_entry_q[p];
      end
    end
  end

  // ==========================================================================
  // Round-robin merge and table mapping
  // ==========================================================================

  assign not_empty = {count_q[1] != '0, count_q[0] != '0};
  assign any_ready = not_empty[0] | not_empty[1];
  assign sel       = (not_empty[0] & not_empty[1]) ? ~last_part_q : not_empty[1];

  assign transfer = m_tvalid & m_tready;
  assign load     = ~valid_q | transfer;
  assign pop      = {load & any_ready & sel, load & any_ready & ~sel};

  assign head = buffer_q[sel][rd_ptr_q[sel]];
  assign {head_levels, head_row, head_col, head_last} = head;
  assign table_sel = snap_table[sel];

  always_comb begin
    for (int j = 0; j < LEVELS; j++) begin
      codes[CODE_BITS*j +: CODE_BITS] = table_sel[CODE_BITS*head_levels[CODE_BITS*j +: CODE_BITS] +: CODE_BITS];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      last_part_q <= 1'b0;
    end else if (pop != '0) begin
      last_part_q <= sel;
    end
  end

  // ==========================================================================
  // Egress slice
  // ==========================================================================

  assign m_tvalid = valid_q & port_open;
  assign m_tlast  = last_q;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      valid_q <= 1'b0;
      last_q  <= 1'b0;
      part_q  <= 1'b0;
    end else if (load) begin
      valid_q <= any_ready;
      last_q  <= any_ready & head_last;
      part_q  <= sel;
    end
  end

  always_ff @(posedge clk) begin
    if (load & any_ready) begin
      m_tdata <= codes;
      m_tuser <= {head_col, head_row, snap_color[sel], snap_tag[sel]};
    end
  end

  // credits and partition release
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      out_credit <= '0;
      part_free  <= '0;
    end else begin
      out_credit <= pop;
      part_free  <= {transfer & last_q & part_q, transfer & last_q & ~part_q};
    end
  end

endmodule
