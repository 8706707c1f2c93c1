// Ring node: framing, delay line, register decode and status.
module qsmp_ring #(
  parameter int TAPS = 4
) (
  input  logic        clk,
  input  logic        reset,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
  input  logic        core_reset,          // clk_core
  input  logic        extract_enable,      // clk_div2
  output logic        core_reset_seen,
  output logic [2:0]  port_start,          // clk_core, clk_div2, clk_div4 in bits 0, 1, 2
  output logic        port_write,
  output logic [15:0] port_address,
  output logic [31:0] port_wdata,
  input  logic [2:0]  port_ready,
  input  logic [2:0]  port_refused,
  input  logic [95:0] port_rdata           // clk_core port in bits 31:0
);

  localparam logic [31:0] ID_VALUE = 32'h51534D50;
  localparam logic [7:0]  WRITE_COMMAND = 8'h11;
  localparam logic [7:0]  READ_COMMAND = 8'h12;
  localparam logic [1:0]  LAST_TABLE = 2'((TAPS + 1) / 2 - 1);

  logic [7:0]      sample;            // byte sampled at the last edge
  logic            valid_last;
  logic [7:1][7:0] held;              // byte sampled k edges before sample in entry k
  logic [3:0]      count;             // bytes framed of the current packet
  logic            packet_start;
  logic            packet_complete;
  logic            read_edge;
  logic            write_edge;
  logic [7:0]      command;
  logic [15:0]     address;
  logic [31:0]     wdata;
  logic            decide_read;
  logic            decide_write;
  logic            decide;
  logic            extract_enable_seen;
  logic            is_id;
  logic            is_status;
  logic            local_register;
  logic            core_read_only;
  logic            is_coef;
  logic            coef_legal;
  logic            core_register;
  logic            is_seed;
  logic            div2_register;
  logic            is_window;
  logic            window_legal;
  logic            div4_read_only;
  logic            div4_register;
  logic [2:0]      port_select;
  logic            refused;
  logic [2:0]      answer_port;       // port of the last decided access, zero when local or refused
  logic            answer_refused;
  logic            answer_id;
  logic            answer_status;
  logic            answer_error;
  logic [31:0]     answer_data;
  logic            send;
  logic            sending;
  logic [2:0]      send_position;
  logic [2:0]      position;
  logic            out_mine;
  logic            out_read;
  logic [23:0]     reply;
  logic            reply_error;
  logic [7:0]      reply_byte;
  logic            substitute_data;
  logic            substitute_status;
  logic [7:0]      forward;

  // INPUT SAMPLE

  // ring_in is sampled in reset too, so that the first edge out of reset
  // knows whether valid was low at the edge before.
  always_ff @(posedge clk) begin
    sample <= ring_in_data;
    valid_last <= ring_in_valid;
  end

  // DELAY LINE

  always_ff @(posedge clk) begin
    if (reset) begin
      held <= '0;
    end else begin
      held <= {held[6:1], sample};
    end
  end

  // FRAMING

  // A packet starts only where valid rises. After a reset, a cut packet or an
  // overlong one, nothing is framed until valid has been low.
  assign packet_start = ring_in_valid && !valid_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= 4'd0;
    end else if (packet_start) begin
      count <= 4'd1;
    end else if (ring_in_valid && count != 4'd0 && count < 4'd8) begin
      count <= count + 4'd1;
    end else begin
      count <= 4'd0;
    end
  end

  assign packet_complete = count == 4'd8;

  // DECODE

  // A read is decided at t0 + 3, when its address is complete, and a write at
  // t0 + 7 with its eighth byte. Both need valid still high at that edge. For a
  // write this keeps a cut packet from acting, and for a read it keeps the
  // request of a domain low for at least two ring cycles between transfers.
  assign read_edge = ring_in_valid && count == 4'd3;
  assign write_edge = ring_in_valid && count == 4'd7;

  assign command = write_edge ? held[6] : held[2];
  assign address = write_edge ? {held[5], held[4]} : {held[1], sample};
  assign wdata = {held[3], held[2], held[1], sample};

  assign decide_read = read_edge && command == READ_COMMAND;
  assign decide_write = write_edge && command == WRITE_COMMAND;
  assign decide = decide_read || decide_write;

  qsmp_sync core_reset_sync (
    .clk (clk),
    .d   (core_reset),
    .q   (core_reset_seen)
  );

  qsmp_sync extract_enable_sync (
    .clk (clk),
    .d   (extract_enable),
    .q   (extract_enable_seen)
  );

  // REGISTER MAP

  assign is_id = address == 16'h0000;
  assign is_status = address == 16'h0001;
  assign local_register = is_id || is_status;

  assign core_read_only = address == 16'h0102 || address == 16'h0103;
  assign is_coef = address[15:11] == 5'b00010;
  assign coef_legal = is_coef && address[7:6] <= LAST_TABLE && !(decide_read && address[10]);
  assign core_register = address == 16'h0100
                      || address == 16'h0101
                      || core_read_only
                      || (address >= 16'h0110 && address <= 16'h0113)
                      || (address >= 16'h0118 && address <= 16'h011B)
                      || address == 16'h0120
                      || coef_legal;

  assign is_seed = address >= 16'h0210 && address <= 16'h021F;
  assign div2_register = address == 16'h0200 || address == 16'h0201 || address == 16'h0202 || is_seed;

  assign is_window = address == 16'h0300;
  assign window_legal = wdata[4:0] >= 5'd12 && wdata[4:0] <= 5'd20;
  assign div4_read_only = address == 16'h0302;
  assign div4_register = is_window || address == 16'h0301 || div4_read_only;

  assign port_select = {div4_register, div2_register, core_register};

  // REFUSALS

  assign refused = !(local_register || |port_select)
                || (decide_write && (local_register || core_read_only || div4_read_only))
                || (|port_select && (core_reset_seen || !(|(port_select & port_ready))))
                || (decide_write && is_seed && extract_enable_seen)
                || (decide_write && is_window && !window_legal);

  assign port_start = decide && !refused ? port_select : 3'b000;
  assign port_write = decide_write;
  assign port_address = address;
  assign port_wdata = wdata;

  // ANSWER

  always_ff @(posedge clk) begin
    if (reset) begin
      answer_port <= 3'b000;
      answer_refused <= 1'b0;
      answer_id <= 1'b0;
      answer_status <= 1'b0;
    end else if (decide) begin
      answer_port <= port_start;
      answer_refused <= refused;
      answer_id <= is_id;
      answer_status <= core_reset_seen;
    end
  end

  // A transfer still in flight when the answer is taken counts as refused.
  assign answer_error = answer_refused || |(answer_port & (~port_ready | port_refused));

  always_comb begin
    if (answer_error) begin
      answer_data = 32'd0;
    end else if (answer_port[0]) begin
      answer_data = port_rdata[31:0];
    end else if (answer_port[1]) begin
      answer_data = port_rdata[63:32];
    end else if (answer_port[2]) begin
      answer_data = port_rdata[95:64];
    end else if (answer_id) begin
      answer_data = ID_VALUE;
    end else begin
      answer_data = {31'd0, answer_status};
    end
  end

  // OUTPUT

  // Byte k of a complete packet leaves after edge t0 + k + 8. The answer is
  // taken with byte 3 at t0 + 11, before the next packet can decide at t0 + 12.
  assign send = packet_complete || sending;
  assign position = packet_complete ? 3'd0 : send_position;

  always_comb begin
    case (position)
      3'd3: reply_byte = answer_data[31:24];
      3'd4: reply_byte = reply[23:16];
      3'd5: reply_byte = reply[15:8];
      default: reply_byte = reply[7:0];
    endcase
  end

  assign substitute_data = out_read && position >= 3'd3 && position <= 3'd6;
  assign substitute_status = out_mine && position == 3'd7;
  assign forward = substitute_data ? reply_byte
                 : substitute_status ? {held[7][7:2], reply_error, 1'b1}
                 : held[7];

  always_ff @(posedge clk) begin
    if (reset) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 8'd0;
      sending <= 1'b0;
      send_position <= 3'd0;
    end else begin
      ring_out_valid <= send;
      ring_out_data <= send ? forward : 8'd0;
      sending <= send && position != 3'd7;
      send_position <= send ? position + 3'd1 : 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_mine <= 1'b0;
      out_read <= 1'b0;
      reply <= 24'd0;
      reply_error <= 1'b0;
    end else if (packet_complete) begin
      out_mine <= held[7] == WRITE_COMMAND || held[7] == READ_COMMAND;
      out_read <= held[7] == READ_COMMAND;
    end else if (sending && position == 3'd3) begin
      reply <= answer_data[23:0];
      reply_error <= answer_error;
    end
  end

endmodule
