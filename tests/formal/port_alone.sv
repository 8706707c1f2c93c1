// clk_div2 configuration port with and without the mutation, with its clocks and resets free.
module port_alone (
  input  logic        clk_ring,
  input  logic        ring_reset,
  input  logic        ring_destination_reset,
  input  logic        ring_start,
  input  logic        ring_write,
  input  logic [15:0] ring_address,
  input  logic [31:0] ring_wdata,
  input  logic        clk,
  input  logic        reset,
  input  logic [31:0] cfg_rdata
);

  logic        ring_ready [2];
  logic        ring_refused [2];
  logic [31:0] ring_rdata [2];
  logic        cfg_write [2];
  logic        cfg_read [2];
  logic [15:0] cfg_address [2];
  logic [31:0] cfg_wdata [2];

  qsmp_cfg_port original (
    .clk_ring               (clk_ring),
    .ring_reset             (ring_reset),
    .ring_destination_reset (ring_destination_reset),
    .ring_start             (ring_start),
    .ring_write             (ring_write),
    .ring_address           (ring_address),
    .ring_wdata             (ring_wdata),
    .ring_ready             (ring_ready[0]),
    .ring_refused           (ring_refused[0]),
    .ring_rdata             (ring_rdata[0]),
    .clk                    (clk),
    .reset                  (reset),
    .cfg_write              (cfg_write[0]),
    .cfg_read               (cfg_read[0]),
    .cfg_address            (cfg_address[0]),
    .cfg_wdata              (cfg_wdata[0]),
    .cfg_rdata              (cfg_rdata)
  );

  qsmp_cfg_port_mutant mutant (
    .clk_ring               (clk_ring),
    .ring_reset             (ring_reset),
    .ring_destination_reset (ring_destination_reset),
    .ring_start             (ring_start),
    .ring_write             (ring_write),
    .ring_address           (ring_address),
    .ring_wdata             (ring_wdata),
    .ring_ready             (ring_ready[1]),
    .ring_refused           (ring_refused[1]),
    .ring_rdata             (ring_rdata[1]),
    .clk                    (clk),
    .reset                  (reset),
    .cfg_write              (cfg_write[1]),
    .cfg_read               (cfg_read[1]),
    .cfg_address            (cfg_address[1]),
    .cfg_wdata              (cfg_wdata[1]),
    .cfg_rdata              (cfg_rdata)
  );

  // Both copies start in the state that both resets leave.
  logic first = 1'b1;

  always_ff @(posedge clk_ring) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (ring_reset && reset);
      assume (original.state == 2'd0 && mutant.state == 2'd0);
      assume (!original.request && !mutant.request);
      assume (!original.acknowledge && !mutant.acknowledge);
      assume (!original.acknowledge_sync.first && !mutant.acknowledge_sync.first);
      assume (!original.acknowledge_sync.q && !mutant.acknowledge_sync.q);
      assume (!original.request_sync.first && !mutant.request_sync.first);
      assume (!original.request_sync.q && !mutant.request_sync.q);
      assume (original.request_last && mutant.request_last);
      assume (!original.coef_pending && !mutant.coef_pending);
      assume (original.ring_refused == mutant.ring_refused);
      assume (original.ring_rdata == mutant.ring_rdata && original.hold_data == mutant.hold_data);
      assume (original.write == mutant.write && original.address == mutant.address && original.wdata == mutant.wdata);
      assume (original.ring_reset_sync.first == mutant.ring_reset_sync.first);
      assume (original.ring_reset_sync.q == mutant.ring_reset_sync.q);
    end
  end

  always_comb begin
    port_ring_ready: assert (ring_ready[1] == ring_ready[0]);
    port_ring_refused: assert (ring_refused[1] == ring_refused[0]);
    port_cfg_write: assert (cfg_write[1] == cfg_write[0]);
    port_cfg_read: assert (cfg_read[1] == cfg_read[0]);
  end

endmodule
