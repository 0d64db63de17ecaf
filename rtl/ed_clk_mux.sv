// ----------------------------------------------------------------------------
// ed_clk_mux.sv - test-clock multiplexer
// ----------------------------------------------------------------------------

// The mux is built from two kit cells so that synthesis cannot add the
// consensus term (clk_test & clk_func), which would keep test_clk alive on
// the clock path while test_mode is held at 0.
module ed_clk_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic test_mode,
  output logic clk_out
);

  logic test_mode_n;

  INVx1_ASAP7_75t_R u_select_n (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_mux (
    .A1 (test_mode),
    .A2 (clk_test),
    .B1 (test_mode_n),
    .B2 (clk_func),
    .Y  (clk_out)
  );

endmodule
