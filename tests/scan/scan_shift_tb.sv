// ----------------------------------------------------------------------------
// scan_shift_tb.sv - shift through every scan chain of a netlist
// ----------------------------------------------------------------------------

// Each chain's length and inversion come as plusargs (+length_K, +inverted_K)
// from the netlist's own trace. Built with SCAN_TOP the bench drives
// allium_ed on test_clk, else ed_part on clk.
module scan_shift_tb;

  timeunit      1ns;
  timeprecision 1ps;

`ifdef SCAN_TOP
  localparam int CHAINS = 20;
`else
  localparam int CHAINS = 4;
`endif
  localparam int SHOWN = 10;

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  int                length   [CHAINS];
  bit                inverted [CHAINS];
  int                checked  [CHAINS];
  logic [CHAINS-1:0] pattern  [];
  int                longest;
  int                cycles;
  int                errors;
  int                value;

  always #5 clock = ~clock;

  // ==========================================================================
  // Design in shift mode
  // ==========================================================================
`ifdef SCAN_TOP
  allium_ed dut (
    .test_clk   (clock),
    .ref_clk    (1'b0),
    .rst_ref_n  (1'b0),
    .rst_core_n (1'b0),
    .pll_cfg    (12'h000),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  ed_part dut (
    .clk       (clock),
    .rst_n     (1'b0),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  // ==========================================================================
  // Shift
  // ==========================================================================
  // After n rising edges, scan_out[k] shows the bit given n - length[k]
  // edges earlier, inverted when the chain inverts. Every chain is compared
  // over the longest chain's length of bits, so each flop passes both values.
  initial begin
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", k), value) || value <= 0) begin
        $fatal(1, "SCAN FAIL: no length for chain %0d", k);
      end
      length[k] = value;
      if (!$value$plusargs($sformatf("inverted_%0d=%%d", k), value)) begin
        $fatal(1, "SCAN FAIL: no inversion for chain %0d", k);
      end
      inverted[k] = value[0];
      checked[k]  = 0;
      if (length[k] > longest) begin
        longest = length[k];
      end
    end

    cycles  = 2 * longest;
    pattern = new[cycles + 1];
    errors  = 0;
    for (int n = 0; n <= cycles; n++) begin
      for (int k = 0; k < CHAINS; k++) begin
        pattern[n][k] = 1'($urandom);
      end
    end

    scan_in = pattern[0];
    for (int n = 1; n <= cycles; n++) begin
      @(posedge clock);
      @(negedge clock);
      for (int k = 0; k < CHAINS; k++) begin
        if (n >= length[k] && n - length[k] < longest) begin
          checked[k]++;
          if (scan_out[k] !== (pattern[n - length[k]][k] ^ inverted[k])) begin
            errors++;
            if (errors <= SHOWN) begin
              $display("mismatch: chain %0d after %0d shifts: scan_out %b, expected %b", k, n,
                       scan_out[k], pattern[n - length[k]][k] ^ inverted[k]);
            end
          end
        end
      end
      scan_in = pattern[n];
    end

    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %2d: %5d flops, %s, %0d bits compared", k, length[k],
               inverted[k] ? "inverting" : "not inverting", checked[k]);
      if (checked[k] != longest) begin
        errors++;
      end
    end
    if (errors != 0) begin
      $fatal(1, "SCAN FAIL: %0d mismatches over %0d chains", errors, CHAINS);
    end
    $display("SCAN PASS: %0d chains, %0d shifts", CHAINS, cycles);
    $finish;
  end

endmodule
