// ----------------------------------------------------------------------------
// ed_pll.sv - port view of the clock PLL macro
// ----------------------------------------------------------------------------

// Black box: the layout uses the macro's abstract, simulation the model.
(* blackbox *)
module ed_pll (
  input  logic        REF_CLK,
  input  logic [11:0] CFG,
  output logic        CLK_OUT,
  output logic        LOCK
);

endmodule
