// ----------------------------------------------------------------------------
// ed_clk_rst.sv - clock muxes, PLL straps and core reset
// ----------------------------------------------------------------------------

module ed_clk_rst
  import ed_pkg::*;
(
  input  logic        ref_clk,
  input  logic        test_clk,
  input  logic        test_mode,
  input  logic        rst_ref_n,
  input  logic        rst_core_n,
  input  logic [11:0] pll_cfg,
  input  logic        pll_clk,
  input  logic        pll_lock,
  output logic        clk_core,
  output logic [11:0] pll_strap,
  output logic        port_open,
  output logic        rst_unit_n,
  output logic        rst_ingress_n
);

  // Ingress leaves reset this many cycles after the other units, so that no
  // segment reaches a partition before the partition itself has left reset.
  localparam int INGRESS_DELAY = 3;

  logic clk_ref;
  logic ref_sync_n;
  logic core_clear_n;
  logic sync_out_n;
  logic [RESET_HOLD_BITS-1:0] hold_count;
  logic hold_done_q;
  logic rst_trunk_q;
  logic [INGRESS_DELAY-1:0] rst_ingress_q;

  // ==========================================================================
  // Reference domain
  // ==========================================================================

  ed_clk_mux u_ref_mux (
    .clk_func  (ref_clk),
    .clk_test  (test_clk),
    .test_mode (test_mode),
    .clk_out   (clk_ref)
  );

  ed_sync u_ref_sync (
    .clk   (clk_ref),
    .rst_n (rst_ref_n),
    .d     (1'b1),
    .q     (ref_sync_n)
  );

  // strap registers
  always_ff @(posedge clk_ref) begin
    if (!ref_sync_n) begin
      pll_strap <= '0;
    end else begin
      pll_strap <= pll_cfg;
    end
  end

  // ==========================================================================
  // Core domain
  // ==========================================================================

  ed_clk_mux u_core_mux (
    .clk_func  (pll_clk),
    .clk_test  (test_clk),
    .test_mode (test_mode),
    .clk_out   (clk_core)
  );

  // In test mode the core runs on test_clk, so the lock does not gate it.
  assign core_clear_n = rst_core_n & (pll_lock | test_mode);

  ed_sync u_core_sync (
    .clk   (clk_core),
    .rst_n (core_clear_n),
    .d     (1'b1),
    .q     (sync_out_n)
  );

  // reset hold counter
  always_ff @(posedge clk_core) begin
    if (!sync_out_n) begin
      hold_count  <= '0;
      hold_done_q <= 1'b0;
    end else if (!hold_done_q) begin
      hold_count  <= hold_count + 1'b1;
      hold_done_q <= (hold_count == RESET_HOLD_BITS'(RESET_HOLD - 1));
    end
  end

  assign port_open = hold_done_q & sync_out_n;

  // reset distribution
  always_ff @(posedge clk_core) begin
    rst_trunk_q   <= hold_done_q;
    rst_ingress_q <= {rst_ingress_q[INGRESS_DELAY-2:0], rst_trunk_q};
  end

  assign rst_unit_n    = rst_trunk_q;
  assign rst_ingress_n = rst_ingress_q[INGRESS_DELAY-1];

endmodule
