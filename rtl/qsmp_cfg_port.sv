// Register transfer handshake between the ring and one clock domain.
module qsmp_cfg_port #(
  parameter bit COEF_READ_DELAY = 1'b0    // clk_core port: COEF reads captured one edge late
) (
  input  logic        clk_ring,
  input  logic        ring_reset,
  input  logic        ring_destination_reset,    // destination reset as seen on clk_ring
  input  logic        ring_start,
  input  logic        ring_write,
  input  logic [15:0] ring_address,
  input  logic [31:0] ring_wdata,
  output logic        ring_ready,
  output logic        ring_refused,
  output logic [31:0] ring_rdata,
  input  logic        clk,
  input  logic        reset,
  output logic        cfg_write,
  output logic        cfg_read,
  output logic [15:0] cfg_address,
  output logic [31:0] cfg_wdata,
  input  logic [31:0] cfg_rdata
);

  typedef enum logic [1:0] {
    RELEASED,           // request low, acknowledge may still be falling
    REQUESTED,          // request high, waiting for the acknowledge
    REQUESTED_EARLY     // request high before the last acknowledge was seen low
  } ring_state_t;

  ring_state_t state;
  logic        request;
  logic        write;
  logic [15:0] address;
  logic [31:0] wdata;
  logic        acknowledge;
  logic        acknowledge_seen;
  logic [31:0] hold_data;
  logic        request_seen;
  logic        request_last;
  logic        ring_reset_seen;
  logic        clear;
  logic        act;
  logic        coef_read;
  logic        coef_pending;
  logic        capture;

  // RING SIDE

  qsmp_sync acknowledge_sync (
    .clk (clk_ring),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  // A write followed at the shortest spacing by a read to the same domain
  // raises the new request two ring cycles after the old one fell, before its
  // acknowledge is seen low. REQUESTED_EARLY waits for that low first.
  always_ff @(posedge clk_ring) begin
    if (ring_reset) begin
      state <= RELEASED;
      request <= 1'b0;
      ring_refused <= 1'b0;
      ring_rdata <= 32'd0;
    end else if (state == RELEASED) begin
      if (ring_start) begin
        request <= 1'b1;
        ring_refused <= 1'b0;
        if (acknowledge_seen) begin
          state <= REQUESTED_EARLY;
        end else begin
          state <= REQUESTED;
        end
      end
    end else if (ring_destination_reset) begin
      request <= 1'b0;
      ring_refused <= 1'b1;
      state <= RELEASED;
    end else if (state == REQUESTED_EARLY) begin
      if (!acknowledge_seen) begin
        state <= REQUESTED;
      end
    end else if (acknowledge_seen) begin
      request <= 1'b0;
      ring_rdata <= hold_data;
      state <= RELEASED;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (ring_reset) begin
      write <= 1'b0;
      address <= 16'd0;
      wdata <= 32'd0;
    end else if (ring_start && state == RELEASED) begin
      write <= ring_write;
      address <= ring_address;
      wdata <= ring_wdata;
    end
  end

  assign ring_ready = state == RELEASED;

  // DESTINATION SIDE

  qsmp_sync request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  qsmp_sync ring_reset_sync (
    .clk (clk),
    .d   (ring_reset),
    .q   (ring_reset_seen)
  );

  // Address, data and operation are ring flip-flops held while the request is
  // high, so the domain takes them directly.
  assign cfg_address = address;
  assign cfg_wdata = wdata;

  assign clear = reset || ring_reset_seen;
  assign act = request_seen && !request_last && !clear;
  assign cfg_write = act && write;
  assign cfg_read = act && !write;

  assign coef_read = COEF_READ_DELAY && !write && address[15:11] == 5'b00010;
  assign capture = (act && !coef_read) || coef_pending;

  // request_last is held high while cleared, so a request that was already
  // high during a reset of either side is never taken after it.
  always_ff @(posedge clk) begin
    if (clear) begin
      request_last <= 1'b1;
      coef_pending <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      request_last <= request_seen;
      coef_pending <= act && coef_read;
      if (capture) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // The read data is kept over a reset of the destination, because a read
  // acknowledged just before it must still return what it read.
  always_ff @(posedge clk) begin
    if (ring_reset_seen) begin
      hold_data <= 32'd0;
    end else if (capture) begin
      hold_data <= cfg_rdata;
    end
  end

endmodule
