// ----------------------------------------------------------------------------
// ed_pll_model.sv - behavioural model of the clock PLL
// ----------------------------------------------------------------------------

module ed_pll (
  input  logic        REF_CLK,
  input  logic [11:0] CFG,
  output logic        CLK_OUT,
  output logic        LOCK
);

  timeunit      1ps;
  timeprecision 1fs;

  localparam int LOCK_CYCLES = 32;

  logic [11:0] cfg_seen;
  logic        cfg_good;
  int          ref_count;
  logic        ref_seen;
  realtime     ref_last;
  realtime     ref_period;
  realtime     half_period;
  logic        clk_q;

  initial begin
    LOCK       = 1'b0;
    clk_q      = 1'b0;
    cfg_seen   = '0;
    ref_count  = 0;
    ref_seen   = 1'b0;
    ref_last   = 0.0;
    ref_period = 0.0;
  end

  // enable with nonzero dividers
  assign cfg_good = (CFG[11] === 1'b1) & (CFG[5:0] != 6'd0) & (CFG[9:6] != 4'd0)
                  & (^CFG !== 1'bx);

  // Lock counts reference edges with a steady, valid configuration. Any
  // change of the straps drops the lock at once and restarts the count.
  always @(posedge REF_CLK or CFG) begin
    if (CFG !== cfg_seen) begin
      cfg_seen  = CFG;
      ref_count = 0;
      LOCK      = 1'b0;
    end else begin
      if (ref_seen) begin
        ref_period = $realtime - ref_last;
      end
      ref_seen = 1'b1;
      ref_last = $realtime;
      if (!cfg_good) begin
        ref_count = 0;
        LOCK      = 1'b0;
      end else if (ref_count < LOCK_CYCLES) begin
        ref_count = ref_count + 1;
        LOCK      = (ref_count == LOCK_CYCLES);
      end
    end
  end

  // output clock, period T_ref * M / N
  always begin
    if (LOCK !== 1'b1 || ref_period <= 0.0) begin
      clk_q = 1'b0;
      @(posedge LOCK);
    end else begin
      half_period = ref_period * CFG[9:6] / (2.0 * CFG[5:0]);
      #(half_period);
      clk_q = ~clk_q;
    end
  end

  assign CLK_OUT = clk_q & (LOCK === 1'b1);

endmodule
