// Two flip-flop synchronizer for one level signal.
module qsmp_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic first;

  // The stages carry no reset, because a reset gate between them would break
  // the synchronizer. Both flush within two edges of any reset.
  always_ff @(posedge clk) begin
    first <= d;
    q <= first;
  end

endmodule
