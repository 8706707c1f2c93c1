// Tick counters over the proof's signals, on the global clock.
module port_timers (
  input  wire       core_reset,
  input  wire       request,
  input  wire       clk_div2,
  output reg  [7:0] core_age,      // ticks of core_reset high before this one, saturating
  output reg  [7:0] core_gone,     // ticks of core_reset low before this one, saturating
  output reg  [6:0] request_low,   // ticks of request low before this one, saturating
  output reg  [4:0] div2_gap,      // ticks since the last clk_div2 edge, saturating
  output reg  [1:0] fall_edges     // clk_div2 edges that sampled request low, saturating
);

  reg  div2_last;
  wire div2_edge = clk_div2 && !div2_last;

  always @($global_clock) begin
    div2_last <= clk_div2;
    core_age <= core_reset ? core_age + (core_age != 8'd255) : 8'd0;
    core_gone <= core_reset ? 8'd0 : core_gone + (core_gone != 8'd255);
    request_low <= request ? 7'd0 : request_low + (request_low != 7'd127);
    div2_gap <= div2_edge ? 5'd0 : div2_gap + (div2_gap != 5'd31);
    fall_edges <= request ? 2'd0 : fall_edges + (div2_edge && request_low != 7'd0 && fall_edges != 2'd3);
  end

endmodule
