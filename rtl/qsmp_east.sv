// Drop rule, phase delay and east output registers.
module qsmp_east (
  input  logic         clk,
  input  logic         reset,
  input  logic         core_reset,     // clk_core domain reset, as seen at this edge
  input  logic         block_valid,
  input  logic [191:0] block_hash,
  input  logic [15:0]  block_index,
  input  logic         block_enabled,
  input  logic         block_bypass,
  input  logic         health_alarm,
  input  logic         window_done,
  input  logic         window_pass,
  output logic [63:0]  east_data,
  output logic         east_valid,
  output logic [15:0]  east_block,
  output logic         east_alarm
);

  logic        window_done_seen;
  logic        window_pass_seen;
  logic        window_done_close;        // as seen at the close edge X+2
  logic        window_pass_close;
  logic        deliver;
  logic        delay_start;
  logic        delay_deliver;
  logic        start;
  logic        start_deliver;
  logic [1:0]  word;                     // next word of the block, zero when idle
  logic        word_deliver;
  logic        send;
  logic [63:0] send_data;

  // DROP RULE

  // The entropy flags are clk_div4 flops. Two stages line them up with the
  // block register, so the rule uses them as seen at the close edge.
  always_ff @(posedge clk) begin
    if (reset) begin
      window_done_seen <= 1'b0;
      window_pass_seen <= 1'b0;
      window_done_close <= 1'b0;
      window_pass_close <= 1'b0;
    end else begin
      window_done_seen <= window_done;
      window_pass_seen <= window_pass;
      window_done_close <= window_done_seen;
      window_pass_close <= window_pass_seen;
    end
  end

  assign deliver = block_enabled && window_done_close && window_pass_close;

  // PHASE DELAY, X+4

  // The hash, index and flags are read from the extractor's block register,
  // which holds them until the next block closes, so only the start is delayed.
  always_ff @(posedge clk) begin
    if (reset) begin
      delay_start <= 1'b0;
      delay_deliver <= 1'b0;
    end else begin
      delay_start <= block_valid && !block_bypass;
      delay_deliver <= deliver;
    end
  end

  assign start = delay_start || (block_valid && block_bypass);
  assign start_deliver = delay_start ? delay_deliver : deliver;

  // EAST REGISTERS, X+5

  always_ff @(posedge clk) begin
    if (reset) begin
      word <= 2'd0;
      word_deliver <= 1'b0;
    end else if (start) begin
      word <= 2'd1;
      word_deliver <= start_deliver;
    end else if (word == 2'd1) begin
      word <= 2'd2;
    end else begin
      word <= 2'd0;
    end
  end

  assign send = start ? start_deliver : word != 2'd0 && word_deliver;

  always_comb begin
    if (start) begin
      send_data = block_hash[63:0];
    end else if (word == 2'd1) begin
      send_data = block_hash[127:64];
    end else begin
      send_data = block_hash[191:128];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      east_data <= 64'd0;
      east_valid <= 1'b0;
      east_block <= 16'd0;
      east_alarm <= 1'b0;
    end else if (core_reset) begin
      // The divided reset lags the core reset by two clk_div2 edges, and the
      // divider restarts before it takes hold. No word leaves at an edge at
      // which the core domain is in reset.
      east_data <= 64'd0;
      east_valid <= 1'b0;
      east_block <= 16'd0;
      east_alarm <= health_alarm;
    end else begin
      east_data <= send ? send_data : 64'd0;
      east_valid <= send;
      east_block <= send ? block_index : 16'd0;
      east_alarm <= health_alarm;
    end
  end

endmodule
