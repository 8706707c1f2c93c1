// clk_div2 configuration port with and without the mutation, under the block's own clocks and resets.
module port_miter #(
  parameter bit SCAN = 1'b0
) (
  input  logic        rst_core_n,
  input  logic        rst_ring_n,
  input  logic        ring_rise,
  input  logic        ring_start,
  input  logic        ring_write,
  input  logic [15:0] ring_address,
  input  logic [31:0] ring_wdata,
  input  logic [31:0] cfg_rdata
);

  logic        clk_core;
  logic        clk_ring;
  logic        initial_step;
  logic [7:0]  core_low;
  logic [7:0]  ring_low;
  logic [5:0]  ring_ticks;
  logic        clk_div2;
  logic        clk_div4;
  logic        clk_ring_int;
  logic        core_reset;
  logic        div2_reset;
  logic        div4_reset;
  logic        ring_reset;
  logic [1:0]  divider_count;
  logic        core_reset_seen;
  logic [7:0]  core_age;
  logic [7:0]  core_gone;
  logic [6:0]  request_low;
  logic [4:0]  div2_gap;
  logic [1:0]  fall_edges;

  logic        ring_ready [2];
  logic        ring_refused [2];
  logic [31:0] ring_rdata [2];
  logic        cfg_write [2];
  logic        cfg_read [2];
  logic [15:0] cfg_address [2];
  logic [31:0] cfg_wdata [2];

  // CLOCKS AND RESETS

  port_clocks clocks (
    .scan_mode    (SCAN),
    .rst_core_n   (rst_core_n),
    .rst_ring_n   (rst_ring_n),
    .ring_rise    (ring_rise),
    .clk_core     (clk_core),
    .clk_ring     (clk_ring),
    .initial_step (initial_step),
    .core_low     (core_low),
    .ring_low     (ring_low),
    .ring_ticks   (ring_ticks)
  );

  qsmp_clkgen u_clkgen (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_ring      (clk_ring),
    .rst_ring_n    (rst_ring_n),
    .scan_mode     (SCAN),
    .clk_div2      (clk_div2),
    .clk_div4      (clk_div4),
    .clk_ring_int  (clk_ring_int),
    .core_reset    (core_reset),
    .div2_reset    (div2_reset),
    .div4_reset    (div4_reset),
    .ring_reset    (ring_reset),
    .divider_count (divider_count)
  );

  // The ring node's view of the core reset, as in qsmp_ring.
  qsmp_sync core_reset_sync (
    .clk (clk_ring_int),
    .d   (core_reset),
    .q   (core_reset_seen)
  );

  // RING NODE

  // The node refuses every transfer to a domain while it sees the core reset,
  // so no start reaches the port then. Otherwise start, operation, address
  // and data are free at every tick.
  always_comb begin
    if (ring_start) begin
      assume (!core_reset_seen);
    end
  end

  // PORTS

  qsmp_cfg_port original (
    .clk_ring               (clk_ring_int),
    .ring_reset             (ring_reset),
    .ring_destination_reset (core_reset_seen),
    .ring_start             (ring_start),
    .ring_write             (ring_write),
    .ring_address           (ring_address),
    .ring_wdata             (ring_wdata),
    .ring_ready             (ring_ready[0]),
    .ring_refused           (ring_refused[0]),
    .ring_rdata             (ring_rdata[0]),
    .clk                    (clk_div2),
    .reset                  (div2_reset),
    .cfg_write              (cfg_write[0]),
    .cfg_read               (cfg_read[0]),
    .cfg_address            (cfg_address[0]),
    .cfg_wdata              (cfg_wdata[0]),
    .cfg_rdata              (cfg_rdata)
  );

  qsmp_cfg_port_mutant mutant (
    .clk_ring               (clk_ring_int),
    .ring_reset             (ring_reset),
    .ring_destination_reset (core_reset_seen),
    .ring_start             (ring_start),
    .ring_write             (ring_write),
    .ring_address           (ring_address),
    .ring_wdata             (ring_wdata),
    .ring_ready             (ring_ready[1]),
    .ring_refused           (ring_refused[1]),
    .ring_rdata             (ring_rdata[1]),
    .clk                    (clk_div2),
    .reset                  (div2_reset),
    .cfg_write              (cfg_write[1]),
    .cfg_read               (cfg_read[1]),
    .cfg_address            (cfg_address[1]),
    .cfg_wdata              (cfg_wdata[1]),
    .cfg_rdata              (cfg_rdata)
  );

  // TIMERS

  port_timers timers (
    .core_reset  (core_reset),
    .request     (original.request),
    .clk_div2    (clk_div2),
    .core_age    (core_age),
    .core_gone   (core_gone),
    .request_low (request_low),
    .div2_gap    (div2_gap),
    .fall_edges  (fall_edges)
  );

  // START STATE

  // Each reset is either held long enough that every synchronizer and
  // handshake flop behind it carries its reset value, or long released with
  // the port idle. The ring phase and the upper divider bit are free, and a
  // clk_div2 edge came with the last core edge.
  `define START(name, value) \
    assume (original.name == value); \
    assume (mutant.name == value);

  always_comb begin
    if (initial_step) begin
      assume (!u_clkgen.count[0] && div2_gap == 5'd1);
      assume (request_low == 7'd127 && fall_edges == 2'd3);
      `START(state, 2'd0)
      `START(request, 1'b0)
      `START(ring_refused, 1'b0)
      `START(ring_rdata, 32'd0)
      `START(write, 1'b0)
      `START(address, 16'd0)
      `START(wdata, 32'd0)
      `START(acknowledge_sync.first, 1'b0)
      `START(acknowledge_sync.q, 1'b0)
      `START(request_sync.first, 1'b0)
      `START(request_sync.q, 1'b0)
      `START(coef_pending, 1'b0)
      `START(acknowledge, 1'b0)
      `START(hold_data, 32'd0)
      if (!rst_core_n) begin
        assume (!u_clkgen.core_reset_sync.first_n && !u_clkgen.core_reset_sync.second_n);
        assume (u_clkgen.quiet == 4'b1111);
        assume (u_clkgen.div2_reset_pipe == 2'b11 && u_clkgen.div4_reset_pipe == 2'b11);
        assume (core_reset_sync.first && core_reset_seen);
        assume (core_age == 8'd255 && core_gone == 8'd0);
        `START(request_last, 1'b1)
      end else begin
        assume (u_clkgen.core_reset_sync.first_n && u_clkgen.core_reset_sync.second_n);
        assume (u_clkgen.quiet == 4'b0000);
        assume (u_clkgen.div2_reset_pipe == 2'b00 && u_clkgen.div4_reset_pipe == 2'b00);
        assume (!core_reset_sync.first && !core_reset_seen);
        assume (core_age == 8'd0 && core_gone == 8'd255);
        `START(request_last, 1'b0)
      end
      if (!rst_ring_n) begin
        assume (!u_clkgen.ring_reset_sync.first_n && !u_clkgen.ring_reset_sync.second_n);
        `START(ring_reset_sync.first, 1'b1)
        `START(ring_reset_sync.q, 1'b1)
      end else begin
        assume (u_clkgen.ring_reset_sync.first_n && u_clkgen.ring_reset_sync.second_n);
        `START(ring_reset_sync.first, 1'b0)
        `START(ring_reset_sync.q, 1'b0)
      end
    end
  end

  // TIMING OF ONE PORT

  // Facts about the unchanged port under the functional clocks and resets,
  // in two levels. The proof of each level asserts its own facts and
  // assumes those below, and the comparison (level 2) assumes them all.
  // Scan mode runs every domain on clk_core and needs none of them.
  `define FACT(level, label, expression) \
    if (!SCAN && `LEVEL == level) label: assert (expression); \
    else if (!SCAN && `LEVEL > level) assume (expression);

  logic regular;
  assign regular = !core_reset || core_age >= 8'd20;

  // Level 0, clocks, divider and request synchronizer
  always_comb begin
    `FACT(0, ring_period, ring_ticks <= 6'd40)
    `FACT(0, request_state, original.request == (original.state != 2'd0) && original.state != 2'd3)
    `FACT(0, div2_gap_bound, div2_gap <= 5'd15)
    `FACT(0, div2_regular, !regular || div2_gap <= 5'd4)
    `FACT(0, request_first_low, !(!original.request && fall_edges >= 2'd1) || !original.request_sync.first)
    `FACT(0, request_seen_low, !(!original.request && fall_edges >= 2'd2) || !original.request_seen)
    `FACT(0, fall_edges_bound, !(!original.request && fall_edges != 2'd3)
                               || request_low <= 7'(fall_edges) * 7'd16 + 7'(div2_gap) + 7'd2)
    `FACT(0, fall_edges_regular, !(!original.request && fall_edges != 2'd3 && (!core_reset || core_age >= 8'(request_low) + 8'd20))
                                 || request_low <= 7'(fall_edges) * 7'd4 + 7'(div2_gap) + 7'd2)
    `FACT(0, request_fall_fast, !(!original.request && !core_reset && fall_edges != 2'd3)
                                || request_low <= 7'd13 && 7'(ring_ticks) <= request_low + 7'd1)
  end

  // Level 1, resets against the ring side
  always_comb begin
    `FACT(1, core_sync_first, !(!rst_core_n && core_low >= 8'd2) || !u_clkgen.core_reset_sync.first_n)
    `FACT(1, core_sync_reset, !(!rst_core_n && core_low >= 8'd4) || core_reset)
    `FACT(1, core_age_follows, !(!rst_core_n && core_reset) || 9'(core_age) + 9'd6 >= 9'(core_low))
    `FACT(1, core_sync_release, u_clkgen.core_reset_sync.first_n || core_reset || !rst_core_n && core_low <= 8'd3)
    `FACT(1, core_reset_long, !(core_reset && rst_core_n) || core_age >= 8'd190)
    `FACT(1, ring_first_core, !(core_reset && 9'(core_age) >= 9'(ring_ticks) + 9'd2) || core_reset_sync.first)
    `FACT(1, ring_seen_core, !(core_reset && 9'(core_age) >= 9'(ring_ticks) + 9'd44) || core_reset_seen)
    `FACT(1, ring_refused_core, !(core_reset && 9'(core_age) >= 9'(ring_ticks) + 9'd86)
                                || !original.request && request_low >= 7'(ring_ticks))
    `FACT(1, ring_refused_long, !(core_reset && 9'(core_age) >= 9'(ring_ticks) + 9'd128)
                                || !original.request && request_low >= 7'(ring_ticks) + 7'd38)
    `FACT(1, core_request_short, !(core_reset && core_age > 8'd150) || !original.request && fall_edges == 2'd3)
    `FACT(1, div2_tail_first, !(!core_reset && u_clkgen.div2_reset_pipe[0]) || core_gone <= 8'(div2_gap) + 8'd1)
    `FACT(1, div2_tail_second, !(!core_reset && u_clkgen.div2_reset_pipe[1]) || core_gone <= 8'(div2_gap) + 8'd6)
    `FACT(1, ring_first_after, !(!core_reset && 9'(core_gone) <= 9'(ring_ticks)) || core_reset_sync.first && core_reset_seen)
    `FACT(1, ring_seen_after, !(!core_reset && 9'(core_gone) <= 9'(ring_ticks) + 9'd39) || core_reset_seen)
    `FACT(1, ring_idle_after, !(!core_reset && 9'(core_gone) <= 9'(ring_ticks) + 9'd39)
                              || !original.request && fall_edges == 2'd3)
    `FACT(1, core_reset_tail, !(div2_reset && !core_reset)
                              || !original.request && !original.request_sync.first && !original.request_seen)
    `FACT(1, ring_sync_first, !(!rst_ring_n && 9'(ring_low) >= 9'(ring_ticks) + 9'd1) || !u_clkgen.ring_reset_sync.first_n)
    `FACT(1, ring_sync_reset, !(!rst_ring_n && 9'(ring_low) >= 9'(ring_ticks) + 9'd42) || ring_reset)
    `FACT(1, ring_sync_rising, !(!u_clkgen.ring_reset_sync.first_n && u_clkgen.ring_reset_sync.second_n)
                               || !rst_ring_n && 9'(ring_low) <= 9'(ring_ticks) + 9'd42)
    `FACT(1, ring_reset_applied, !(!rst_ring_n && 9'(ring_low) >= 9'(ring_ticks) + 9'd84) || !original.request)
    `FACT(1, ring_reset_release, !(rst_ring_n && ring_reset) || !original.request)
    `FACT(1, ring_reset_first_tail, !(!ring_reset && original.ring_reset_sync.first) || 6'(div2_gap) + 6'd1 >= ring_ticks)
    `FACT(1, ring_reset_seen_tail, !(!ring_reset && original.ring_reset_seen) || 6'(div2_gap) + 6'd17 >= ring_ticks)
    `FACT(1, ring_reset_tail_idle, !(!ring_reset && (original.ring_reset_sync.first || original.ring_reset_seen))
                                   || !original.request)
    `FACT(1, ring_request_short, !(original.ring_reset_seen && original.request)
                                 || ring_reset && !rst_ring_n && ring_low <= 8'(ring_ticks) + 8'd84)
  end

`ifndef TIMING
  // COMPARISON

  // The mutant's acknowledge can only stay high longer than the original's.
  // Where the two differ, the ring side must be in reset or see the core
  // reset by the time it samples them, so both take the same decision.
  logic acknowledge_differs;
  logic first_differs;
  logic seen_differs;

  assign acknowledge_differs = mutant.acknowledge && !original.acknowledge;
  assign first_differs = mutant.acknowledge_sync.first && !original.acknowledge_sync.first;
  assign seen_differs = mutant.acknowledge_seen && !original.acknowledge_seen;

  always_comb begin
    if (!SCAN) begin
      coefficient_read_idle: assert (!original.coef_pending);
      acknowledge_longer: assert (!original.acknowledge || mutant.acknowledge);
      first_longer: assert (!original.acknowledge_sync.first || mutant.acknowledge_sync.first);
      seen_longer: assert (!original.acknowledge_seen || mutant.acknowledge_seen);
      acknowledge_flushed: assert (!(!original.request && fall_edges == 2'd3) || !acknowledge_differs);
      acknowledge_covered: assert (!acknowledge_differs
                                   || core_reset
                                   || original.request && ring_reset && !rst_ring_n && ring_low <= 8'(ring_ticks) + 8'd84
                                   || !original.request && !core_reset && fall_edges != 2'd3);
      first_covered: assert (!first_differs || core_reset_sync.first || !u_clkgen.ring_reset_sync.first_n);
      seen_covered: assert (!seen_differs || core_reset_seen || ring_reset);
    end
  end

  `define SAME(name) same_``name: assert (mutant.name == original.name);

  always_comb begin
    if (!SCAN) begin
      `SAME(state)
      `SAME(request)
      `SAME(ring_refused)
      `SAME(ring_rdata)
      `SAME(write)
      `SAME(address)
      `SAME(wdata)
      `SAME(request_last)
      `SAME(coef_pending)
      `SAME(hold_data)
      same_request_first: assert (mutant.request_sync.first == original.request_sync.first);
      same_request_seen: assert (mutant.request_seen == original.request_seen);
      same_reset_first: assert (mutant.ring_reset_sync.first == original.ring_reset_sync.first);
      same_reset_seen: assert (mutant.ring_reset_seen == original.ring_reset_seen);
    end
  end

  always_comb begin
    port_ring_ready: assert (ring_ready[1] == ring_ready[0]);
    port_ring_refused: assert (ring_refused[1] == ring_refused[0]);
    port_ring_rdata: assert (ring_rdata[1] == ring_rdata[0]);
    port_cfg_write: assert (cfg_write[1] == cfg_write[0]);
    port_cfg_read: assert (cfg_read[1] == cfg_read[0]);
    port_cfg_address: assert (cfg_address[1] == cfg_address[0]);
    port_cfg_wdata: assert (cfg_wdata[1] == cfg_wdata[0]);
  end
`endif

endmodule
