// ----------------------------------------------------------------------------
// ed_in_buf.sv - input segment buffer and credit return
// ----------------------------------------------------------------------------

module ed_in_buf
  import ed_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         scan_en,

  input  logic                         in_valid,
  input  logic [IN_DATA_BITS-1:0]      in_data,
  input  logic [ROW_BITS-1:0]          in_row,
  input  logic [COL_BITS-1:0]          in_col,
  output logic                         in_credit,
  output logic [SLOT_BITS-1:0]         in_credit_slot,

  input  logic [LANES-1:0]             rd_en,
  input  logic [LANES-1:0][5:0]        rd_addr,
  input  logic [LANES-1:0]             rd_done,
  output logic [LANES-1:0][63:0]       rd_data,

  input  logic [LANES-1:0]             next_valid,
  input  logic [LANES-1:0][1:0]        next_slot,
  input  logic [LANES-1:0][1:0]        next_pos,
  output logic [LANES-1:0]             next_ready
);

  localparam int ROWS  = ROWS_IN_FLIGHT;
  localparam int SRAMS = (LANES < 4) ? LANES : 4;
  localparam int SW    = $clog2(ROWS);

  // At five lanes the 20 row slots do not fit four segments each, and two
  // lanes would share one read port. That layout is not provided, so LANES
  // above 4 elaborates but lanes 4 and up alias SRAM 0.

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------

  logic [SW-1:0] port_slot;
  logic [1:0]    port_sram;
  logic          valid_q;
  logic [SW-1:0] slot_q;
  logic [1:0]    sram_q;
  logic [1:0]    pos_q;

  assign port_slot = SW'(in_row % ROWS);
  assign port_sram = 2'((port_slot / 4) % 4);

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    slot_q <= port_slot;
    sram_q <= port_sram;
    pos_q  <= in_col[1:0];
  end

  // --------------------------------------------------------------------------
  // Staging registers and write engines
  // --------------------------------------------------------------------------

  logic [SRAMS-1:0]           write_last;
  logic [SRAMS-1:0][SW-1:0]   write_slot;
  logic [SRAMS-1:0][1:0]      write_pos;
  logic [SRAMS-1:0][63:0]     sram_rd_data;

  for (genvar s = 0; s < SRAMS; s++) begin : g_sram
    logic        stage_clk;
    logic [255:0] stage;
    logic        start;
    logic        busy;
    logic [1:0]  word;
    logic [SW-1:0] slot;
    logic [1:0]  pos;
    logic        wr_en;
    logic [1:0]  wr_word;
    logic [5:0]  wr_addr;
    logic [63:0] wr_data;

    ed_clk_gate u_stage_gate (
      .clk     (clk),
      .en      (in_valid && port_sram == 2'(s)),
      .test_en (scan_en),
      .gclk    (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage <= in_data;
    end

    // Word 0 goes out in the cycle after capture, words 1 to 3 follow.
    assign start   = valid_q && sram_q == 2'(s);
    assign wr_en   = start || busy;
    assign wr_word = start ? 2'd0 : word;
    assign wr_addr = start ? {2'(slot_q % 4), pos_q, 2'd0} : {2'(slot % 4), pos, word};
    assign wr_data = stage[64*wr_word +: 64];

    always_ff @(posedge clk) begin
      if (reset) begin
        busy <= 1'b0;
        word <= 2'd0;
      end else if (start) begin
        busy <= 1'b1;
        word <= 2'd1;
      end else if (busy) begin
        busy <= word != 2'd3;
        word <= word + 2'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (start) begin
        slot <= slot_q;
        pos  <= pos_q;
      end
    end

    assign write_last[s] = busy && word == 2'd3;
    assign write_slot[s] = slot;
    assign write_pos[s]  = pos;

    ed_sram_2p_64x64 u_sram (
      .clk     (clk),
      .wr_en   (wr_en),
      .wr_addr (wr_addr),
      .wr_data (wr_data),
      .rd_en   (rd_en[s]),
      .rd_addr (rd_addr[s]),
      .rd_data (sram_rd_data[s])
    );

  end

  for (genvar k = 0; k < LANES; k++) begin : g_read
    assign rd_data[k] = sram_rd_data[k % SRAMS];
  end

  // --------------------------------------------------------------------------
  // Segment presence and credits
  // --------------------------------------------------------------------------

  logic [ROWS-1:0][3:0] present;
  logic [ROWS-1:0][3:0] filled;
  logic [ROWS-1:0][3:0] drained;
  logic [ROWS-1:0]      read_out;
  logic [ROWS-1:0]      owed;
  logic [ROWS-1:0]      owed_next;
  logic [ROWS-1:0]      grant;

  always_comb begin
    filled   = '0;
    drained  = '0;
    read_out = '0;
    for (int s = 0; s < SRAMS; s++) begin
      if (write_last[s]) begin
        filled[write_slot[s]][write_pos[s]] = 1'b1;
      end
    end
    for (int k = 0; k < LANES; k++) begin
      if (rd_en[k] && rd_done[k]) begin
        drained[(4*k + rd_addr[k][5:4]) % ROWS][rd_addr[k][3:2]] = 1'b1;
        read_out[(4*k + rd_addr[k][5:4]) % ROWS]                 = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      present <= '0;
    end else begin
      present <= (present | filled) & ~drained;
    end
  end

  for (genvar k = 0; k < LANES; k++) begin : g_ready
    assign next_ready[k] = !next_valid[k]
                         || present[(4*k + next_slot[k]) % ROWS][next_pos[k]]
                         || filled[(4*k + next_slot[k]) % ROWS][next_pos[k]];
  end

  // Lowest owed slot first; a slot owes at most one credit at a time
  // because its segments are read 32 cycles apart.
  always_comb begin
    grant = '0;
    for (int s = ROWS - 1; s >= 0; s--) begin
      if (owed[s]) begin
        grant    = '0;
        grant[s] = 1'b1;
      end
    end
  end

  assign owed_next = (owed & ~grant) | read_out;

  always_ff @(posedge clk) begin
    if (reset) begin
      owed           <= '0;
      in_credit      <= 1'b0;
      in_credit_slot <= '0;
    end else begin
      owed      <= owed_next;
      in_credit <= |grant;
      for (int s = 0; s < ROWS; s++) begin
        if (grant[s]) begin
          in_credit_slot <= SLOT_BITS'(s);
        end
      end
    end
  end

endmodule
