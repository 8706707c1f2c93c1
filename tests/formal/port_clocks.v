// Core and ring clocks for the proofs, with the reset lengths of the interface, on the global clock.
module port_clocks (
  input  wire       scan_mode,       // tied in each proof
  input  wire       rst_core_n,
  input  wire       rst_ring_n,
  input  wire       ring_rise,       // end the ring period here if its length allows
  output reg        clk_core,
  output wire       clk_ring,
  output wire       initial_step,
  output reg  [7:0] core_low,        // ticks of rst_core_n low before this one, saturating
  output reg  [7:0] ring_low,
  output reg  [5:0] ring_ticks       // ticks since the last rising edge of clk_ring
);

  // One tick is half a core cycle, 0.5 ns.
  wire [7:0] core_reset_ticks = scan_mode ? 8'd240 : 8'd200;
  wire [7:0] ring_reset_ticks = scan_mode ? 8'd240 : 8'd160;

  assign initial_step = $initstate;

  // CLOCKS

  // A ring period is 39 to 41 ticks, so its phase against clk_core drifts
  // over every position, including edges at the same tick as a core edge.
  wire ring_edge = ring_ticks == 6'd40 || ring_ticks >= 6'd38 && ring_rise;

  assign clk_ring = ring_ticks < 6'd20;

  always @($global_clock) begin
    clk_core <= !clk_core;
    ring_ticks <= ring_edge ? 6'd0 : ring_ticks + 6'd1;
  end

  // RESETS

  always @($global_clock) begin
    core_low <= rst_core_n ? 8'd0 : core_low + (core_low != 8'd255);
    ring_low <= rst_ring_n ? 8'd0 : ring_low + (ring_low != 8'd255);
  end

  // At the start each reset is either held long enough to have acted
  // everywhere, so that it may end at once, or long released.
  always @* begin
    if ($initstate) begin
      assume (!clk_core);
      assume (ring_ticks <= 6'd40);
      assume (core_low == (rst_core_n ? 8'd0 : core_reset_ticks));
      assume (ring_low == (rst_ring_n ? 8'd0 : ring_reset_ticks));
    end
    if (rst_core_n && core_low != 8'd0) begin
      assume (core_low >= core_reset_ticks);
    end
    if (rst_ring_n && ring_low != 8'd0) begin
      assume (ring_low >= ring_reset_ticks);
    end
    if (scan_mode) begin
      assume (rst_ring_n == rst_core_n);
    end
  end

endmodule
