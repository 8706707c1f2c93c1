// Reset synchronizer with synchronous assertion and release.
module qsmp_reset_sync (
  input  logic clk,
  input  logic reset_n,    // asynchronous, active low
  output logic reset
);

  logic first_n;
  logic second_n;

  // The raw reset is only data here, so assertion waits for the clock as
  // release does and every synchronous reset behind it acts at one edge.
  always_ff @(posedge clk) begin
    first_n <= reset_n;
    second_n <= first_n;
  end

  assign reset = ~second_n;

endmodule
