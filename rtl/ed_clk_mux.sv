// ----------------------------------------------------------------------------
// ed_clk_mux.sv - test-clock multiplexer
// ----------------------------------------------------------------------------

// Synthesis keeps this module whole so that the mux is a single known cell
// on the clock path and the constraints can find it by name.
module ed_clk_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic test_mode,
  output logic clk_out
);

  assign clk_out = test_mode ? clk_test : clk_func;

endmodule
