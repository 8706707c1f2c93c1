// Ping-pong sample histograms of the four lanes, with window count, clear and scan.
module qsmp_hist (
  input  logic        clk,
  input  logic        reset,
  input  logic [3:0]  quad_valid,
  input  logic [31:0] quad_data,
  input  logic        cfg_write,
  input  logic        cfg_read,
  input  logic [15:0] cfg_address,
  input  logic [31:0] cfg_wdata,
  output logic        scan_valid,
  output logic        scan_first,
  output logic        scan_last,
  output logic [20:0] scan_sum_even,
  output logic [20:0] scan_sum_odd,
  output logic [4:0]  scan_window,
  output logic [31:0] cfg_rdata
);

  localparam logic [15:0] WINDOW_ADDRESS = 16'h0300;
  localparam logic [4:0]  WINDOW_RESET = 5'd12;

  // A bin of one lane can reach 2^20 in the largest window, so counts are
  // incremented and summed on 21 bits. The upper 11 bits of every 32-bit bin
  // are written as zero.

  logic [4:0]  window;
  logic [4:0]  window_seen;              // as seen at the capture edge

  logic        clearing;
  logic        accepting;
  logic        scanning;
  logic [6:0]  sweep_row;
  logic        scan_side;
  logic [1:0]  zeroing;

  logic [3:0]  lane_valid;
  logic [2:0]  prefix [4];
  logic [20:0] window_sum;
  logic        window_close;
  logic [2:0]  window_left;
  logic        window_opens;             // the capture holds a window's first sample
  logic [3:0]  lane_side;
  logic        open_side;
  logic [19:0] window_count;
  logic [4:0]  window_size;              // W of the open window
  logic        close_pending;

  logic [63:0] read_data [4][2];
  logic [63:0] scan_row [4];
  logic        scan_read;
  logic        scan_read_first;
  logic        scan_read_last;

  // WINDOW REGISTER

  always_ff @(posedge clk) begin
    if (reset) begin
      window <= WINDOW_RESET;
      window_seen <= WINDOW_RESET;
    end else begin
      if (cfg_write && cfg_address == WINDOW_ADDRESS) begin
        window <= cfg_wdata[4:0];
      end
      window_seen <= window;
    end
  end

  assign cfg_rdata = cfg_read && cfg_address == WINDOW_ADDRESS ? {27'd0, window} : 32'd0;

  // WINDOW COUNT, Y+1

  assign lane_valid = accepting ? quad_valid : 4'd0;
  assign prefix[0] = 3'(lane_valid[0]);
  assign prefix[1] = prefix[0] + 3'(lane_valid[1]);
  assign prefix[2] = prefix[1] + 3'(lane_valid[2]);
  assign prefix[3] = prefix[2] + 3'(lane_valid[3]);

  // The open window holds fewer than 2^W samples, so bit W of the sum marks
  // its end. The samples past the end go to the other side in lane order.
  assign window_sum = {1'b0, window_count} + 21'(prefix[3]);
  assign window_close = window_sum[window_size];
  assign window_left = 3'd0 - window_count[2:0];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_side[lane] = open_side ^ (window_close && prefix[lane] > window_left);
    end
  end

  assign window_opens = window_close ? prefix[3] > window_left : window_count == 20'd0 && prefix[3] != 3'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      window_count <= 20'd0;
      window_size <= WINDOW_RESET;
      open_side <= 1'b0;
      close_pending <= 1'b0;
    end else begin
      if (window_close) begin
        window_count <= 20'(prefix[3] - window_left);
      end else begin
        window_count <= window_sum[19:0];
      end
      if (window_opens) begin
        window_size <= window_seen;
      end
      open_side <= open_side ^ window_close;
      close_pending <= window_close;
    end
  end

  always_ff @(posedge clk) begin
    if (window_close) begin
      scan_window <= window_size;
    end
  end

  // CLEAR AND SCAN

  // After reset every bank is cleared a row an edge from the first edge out of
  // reset, and samples are taken from the edge after the last row. A scan
  // reads row 0 at the third edge after the window's last capture, one edge
  // after that window's last write, and writes each row to zero at the edge
  // that reads it.
  always_ff @(posedge clk) begin
    if (reset) begin
      clearing <= 1'b1;
      accepting <= 1'b0;
      scanning <= 1'b0;
      sweep_row <= 7'd0;
    end else begin
      if (sweep_row == 7'd127) begin
        clearing <= 1'b0;
      end
      accepting <= accepting || !clearing;
      if (close_pending) begin
        scanning <= 1'b1;
      end else if (sweep_row == 7'd127) begin
        scanning <= 1'b0;
      end
      if (clearing || scanning) begin
        sweep_row <= sweep_row + 7'd1;
      end
    end
  end

  assign scan_side = !open_side;
  assign zeroing[0] = clearing || (scanning && !scan_side);
  assign zeroing[1] = clearing || (scanning && scan_side);

  // LANES

  for (genvar lane = 0; lane < 4; lane++) begin : lanes
    logic        stage_valid;
    logic [6:0]  stage_row;
    logic        stage_half;
    logic        stage_side;
    logic        forward_valid;
    logic [6:0]  forward_row;
    logic        forward_side;
    logic [63:0] forward_data;
    logic [63:0] current;
    logic [20:0] bin;
    logic [20:0] incremented;
    logic [63:0] update;

    // Read address, Y+1
    always_ff @(posedge clk) begin
      if (reset) begin
        stage_valid <= 1'b0;
      end else begin
        stage_valid <= lane_valid[lane];
      end
    end

    always_ff @(posedge clk) begin
      stage_row <= quad_data[8 * lane + 1 +: 7];
      stage_half <= quad_data[8 * lane];
      stage_side <= lane_side[lane];
    end

    // Increment and write, Y+2
    // The row written at the previous edge is taken from the forward
    // register, because the bank read at that edge returned the old data.
    assign current = forward_valid && forward_side == stage_side && forward_row == stage_row
                     ? forward_data
                     : read_data[lane][stage_side];
    assign bin = stage_half ? current[52:32] : current[20:0];
    assign incremented = bin + 21'd1;
    assign update = stage_half ? {11'd0, incremented, current[31:0]} : {current[63:32], 11'd0, incremented};

    always_ff @(posedge clk) begin
      if (reset) begin
        forward_valid <= 1'b0;
      end else begin
        forward_valid <= stage_valid;
      end
    end

    always_ff @(posedge clk) begin
      forward_row <= stage_row;
      forward_side <= stage_side;
      forward_data <= update;
    end

    assign scan_row[lane] = read_data[lane][scan_side];

    for (genvar side = 0; side < 2; side++) begin : sides
      logic       read_enable;
      logic [6:0] read_address;
      logic       write_enable;
      logic [6:0] write_address;

      assign read_enable = (lane_valid[lane] && lane_side[lane] == side) || (scanning && scan_side == side);
      assign read_address = scanning && scan_side == side ? sweep_row : quad_data[8 * lane + 1 +: 7];
      assign write_enable = (stage_valid && stage_side == side) || zeroing[side];
      assign write_address = zeroing[side] ? sweep_row : stage_row;

      qsmp_hist_bank bank (
        .clk           (clk),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_data[lane][side]),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (zeroing[side] ? 64'd0 : update)
      );
    end
  end

  // LANE SUM, Y+4 FOR ROW 0

  always_ff @(posedge clk) begin
    if (reset) begin
      scan_read <= 1'b0;
      scan_read_first <= 1'b0;
      scan_read_last <= 1'b0;
      scan_valid <= 1'b0;
      scan_first <= 1'b0;
      scan_last <= 1'b0;
    end else begin
      scan_read <= scanning;
      scan_read_first <= scanning && sweep_row == 7'd0;
      scan_read_last <= scanning && sweep_row == 7'd127;
      scan_valid <= scan_read;
      scan_first <= scan_read_first;
      scan_last <= scan_read_last;
    end
  end

  always_ff @(posedge clk) begin
    scan_sum_even <= scan_row[0][20:0] + scan_row[1][20:0] + scan_row[2][20:0] + scan_row[3][20:0];
    scan_sum_odd <= scan_row[0][52:32] + scan_row[1][52:32] + scan_row[2][52:32] + scan_row[3][52:32];
  end

endmodule
