// Port model of the fakeregfile_128x64 register file for the proofs, with the array left to the harness.
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  // The harness constrains read_value to the row at raddr_in of one array
  // shared by the original and the mutant, before the write of this edge.
  logic [63:0] read_value;

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= read_value;
    end
  end

endmodule
