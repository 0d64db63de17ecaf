// ----------------------------------------------------------------------------
// ed_core_period_monitor.sv - core clock period against the constraints
// ----------------------------------------------------------------------------

module ed_core_period_monitor (
  input logic clk_core_out
);

  timeunit      1ns;
  timeprecision 1ps;

  // The window closes 72 edges after the PLL output starts, inside the
  // power-on wait of the testbench, so no test has stopped the PLL yet.
  localparam int  SKIP_EDGES    = 8;
  localparam int  MEASURE_EDGES = 64;
  localparam real TOLERANCE     = 0.01;

  real     target_ns = 0.0;
  int      edges     = 0;
  bit      judged    = 1'b0;
  realtime start;
  realtime measured;

  // period from the constraints
  initial begin
    if (!$value$plusargs("core_period_ns=%f", target_ns) || target_ns <= 0.0) begin
      $display("CORE PERIOD FAIL: no +core_period_ns given");
      $fatal(1, "core period monitor without a target");
    end
  end

  // measurement window
  always @(posedge clk_core_out) begin
    edges = edges + 1;
    if (edges == SKIP_EDGES) start = $realtime;
    if (edges == SKIP_EDGES + MEASURE_EDGES) begin
      measured = ($realtime - start) / MEASURE_EDGES;
      judged   = 1'b1;
      if (measured < (1.0 - TOLERANCE) * target_ns || measured > (1.0 + TOLERANCE) * target_ns) begin
        $display("CORE PERIOD FAIL: clk_core_out %0.4f ns over %0d cycles, expected %0.4f ns within 1%%",
                 measured, MEASURE_EDGES, target_ns);
        $fatal(1, "core clock period outside the constraints");
      end
      $display("CORE PERIOD PASS: clk_core_out %0.4f ns over %0d cycles, expected %0.4f ns within 1%%",
               measured, MEASURE_EDGES, target_ns);
    end
  end

  // A run that ends before the window closes judged nothing, so it fails.
  final begin
    if (!judged)
      $display("CORE PERIOD FAIL: %0d core edges seen, %0d needed", edges, SKIP_EDGES + MEASURE_EDGES);
  end

endmodule

bind allium_ed_tb ed_core_period_monitor core_period_monitor (.clk_core_out(clk_core_out));
