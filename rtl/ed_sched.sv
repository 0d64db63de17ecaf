// ----------------------------------------------------------------------------
// ed_sched.sv - sub-field scheduler and input credits
// ----------------------------------------------------------------------------

module ed_sched
  import ed_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          seg_valid,
  input  logic [IN_DATA_BITS-1:0]       seg_data,
  input  logic [IN_USER_BITS-1:0]       seg_user,
  output logic                          seg_ready,

  input  logic                          in_force,
  input  logic [1:0][ROW_BITS-1:0]      snap_last_row,
  input  logic [1:0][COL_BITS-1:0]      snap_last_col,
  output logic                          open,
  output logic                          open_part,
  output logic [TAG_BITS-1:0]           open_tag,
  output logic [COLOR_BITS-1:0]         open_color,

  input  logic [1:0]                    part_free,

  output logic [1:0]                    in_valid,
  output logic [1:0]                    cfg_start,
  output logic [IN_DATA_BITS-1:0]       in_data,
  output logic [ROW_BITS-1:0]           in_row,
  output logic [COL_BITS-1:0]           in_col,
  input  logic [1:0]                    in_credit,
  input  logic [1:0][SLOT_BITS-1:0]     in_credit_slot
);

  localparam int SLOTS       = ROWS_IN_FLIGHT;
  localparam int SRAMS       = 4;
  localparam int CREDIT_BITS = 3;
  localparam int GAP_BITS    = 2;

  logic                        rst_q;
  logic                        first;
  logic [TAG_BITS-1:0]         tag;
  logic [COLOR_BITS-1:0]       color;
  logic [ROW_BITS-1:0]         row;
  logic [COL_BITS-1:0]         col;
  logic [SLOT_BITS-1:0]        slot;
  logic [1:0]                  sram;

  logic [3:0]                  tag_open_q;
  logic [3:0]                  tag_part_q;
  logic [1:0]                  busy_q;
  logic [1:0][SLOTS-1:0][CREDIT_BITS-1:0] credits_q;
  logic [1:0][SRAMS-1:0][GAP_BITS-1:0]    gap_q;
  logic [1:0]                  credit_back_q;
  logic [1:0][SLOT_BITS-1:0]   credit_slot_q;

  logic                        tag_open;
  logic                        tag_part;
  logic                        can_open;
  logic                        any_free;
  logic                        free_part;
  logic                        target;
  logic                        in_range;
  logic                        at_end;
  logic                        deliver;
  logic                        has_credit;
  logic                        sram_busy;
  logic                        hold;
  logic                        send;
  logic                        close;
  logic [1:0]                  send_part;

  // local reset stage
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // beat fields
  assign first = seg_user[1];
  assign tag   = seg_user[3:2];
  assign color = seg_user[5:4];
  assign row   = seg_user[17:6];
  assign col   = seg_user[26:18];
  assign slot  = row[3:0];
  assign sram  = row[3:2];

  // ==========================================================================
  // Acceptance decision
  // ==========================================================================

  assign tag_open  = tag_open_q[tag];
  assign tag_part  = tag_part_q[tag];
  assign can_open  = in_force & (row == '0) & (col == '0) & (color != 2'd3) & ~tag_open;
  assign any_free  = ~(busy_q[0] & busy_q[1]);
  assign free_part = busy_q[0];
  assign target    = first ? free_part : tag_part;

  assign in_range = (row <= snap_last_row[tag_part]) & (col <= snap_last_col[tag_part]);
  assign at_end   = (row == snap_last_row[tag_part]) & (col == snap_last_col[tag_part]);
  assign deliver  = first ? can_open : (tag_open & in_range);

  assign has_credit = (credits_q[target][slot] != '0);
  assign sram_busy  = (gap_q[target][sram] != '0);
  assign hold       = (first & ~any_free) | ~has_credit | sram_busy;

  assign seg_ready = ~deliver | ~hold;
  assign send      = seg_valid & deliver & ~hold;
  assign close     = send & ~first & at_end;
  assign send_part = {send & target, send & ~target};

  assign open       = send & first;
  assign open_part  = target;
  assign open_tag   = tag;
  assign open_color = color;

  // ==========================================================================
  // Sub-field state
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      tag_open_q <= '0;
      busy_q     <= '0;
    end else begin
      if (open) begin
        tag_open_q[tag] <= 1'b1;
      end else if (close) begin
        tag_open_q[tag] <= 1'b0;
      end
      for (int p = 0; p < 2; p++) begin
        if (open & (target == p[0])) begin
          busy_q[p] <= 1'b1;
        end else if (part_free[p]) begin
          busy_q[p] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (open) begin
      tag_part_q[tag] <= target;
    end
  end

  // ==========================================================================
  // Credits and SRAM spacing
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      credit_back_q <= '0;
    end else begin
      credit_back_q <= in_credit;
    end
    credit_slot_q <= in_credit_slot;
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (!rst_q) begin
          credits_q[p][s] <= CREDIT_BITS'(IN_CREDITS_PER_SLOT);
        end else begin
          case ({send_part[p] & (slot == s[SLOT_BITS-1:0]),
                 credit_back_q[p] & (credit_slot_q[p] == s[SLOT_BITS-1:0])})
            2'b10:   credits_q[p][s] <= credits_q[p][s] - 1'b1;
            2'b01:   credits_q[p][s] <= credits_q[p][s] + 1'b1;
            default: credits_q[p][s] <= credits_q[p][s];
          endcase
        end
      end
    end
  end

  // A send blocks its SRAM for the next three cycles.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      for (int m = 0; m < SRAMS; m++) begin
        if (!rst_q) begin
          gap_q[p][m] <= '0;
        end else if (send_part[p] & (sram == m[1:0])) begin
          gap_q[p][m] <= GAP_BITS'(3);
        end else if (gap_q[p][m] != '0) begin
          gap_q[p][m] <= gap_q[p][m] - 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Partition segment registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      in_valid  <= '0;
      cfg_start <= '0;
    end else begin
      in_valid  <= send_part;
      cfg_start <= {open & target, open & ~target};
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      in_data <= seg_data;
      in_row  <= row;
      in_col  <= col;
    end
  end

endmodule
