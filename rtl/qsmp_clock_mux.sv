// Clock select between the functional clock and the scan clock.
module qsmp_clock_mux (
  input  logic functional_clk,
  input  logic test_clk,
  input  logic test_mode,    // static in each mode
  output logic clk
);

  // A plain mux serves, because test_mode never changes while the clocks run
  // and the constraints resolve it by case analysis on scan_mode.
  assign clk = test_mode ? test_clk : functional_clk;

endmodule
