`timescale 1ns/1ps

module lane_position_tb;

  localparam int CHECK_LIMIT = 5;
  localparam int LANES = 4;
  localparam int LATENCY = 6;            // theta driven before E_c, lane register at E_c + 5
  localparam int WINDOW_LATENCY = 3;     // window read by the tap muxes at E_c + 3
  localparam int HISTORY = 16;

  logic               clk = 1'b0;
  logic               reset = 1'b1;
  logic signed [19:0] theta = 20'sh20000;
  logic [159:0]       window_data = '0;
  logic [3:0]         window_valid = 4'hF;
  logic               cfg_write = 1'b0;
  logic               cfg_read = 1'b0;
  logic [15:0]        cfg_address = 16'd0;
  logic [31:0]        cfg_wdata = 32'd0;

  logic signed [11:0] lane_value [LANES];
  logic               lane_valid [LANES];
  logic               lane_held [LANES];
  logic [31:0]        lane_rdata [LANES];

  // Lane i is built with TAPS = 3 + i, so every table layout is covered.
  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    qsmp_lane #(
      .LANE (lane),
      .TAPS (3 + lane)
    ) dut (
      .clk          (clk),
      .reset        (reset),
      .theta        (theta),
      .window_data  (window_data),
      .window_valid (window_valid),
      .cfg_write    (cfg_write),
      .cfg_read     (cfg_read),
      .cfg_address  (cfg_address),
      .cfg_wdata    (cfg_wdata),
      .lane_value   (lane_value[lane]),
      .lane_valid   (lane_valid[lane]),
      .lane_held    (lane_held[lane]),
      .cfg_rdata    (lane_rdata[lane])
    );
  end

  always #1 clk = ~clk;

  // COEFFICIENT TABLES

  logic [20:0] table_word [LANES][3][64];

  // Table of tap k, and whether it takes the inner coefficient (bits 20:10)
  // or the outer one (bits 9:0)
  function automatic int coefficient(int lane, int tap, int fraction);
    int taps;
    int table_index;
    bit inner;
    logic [20:0] word;
    taps = 3 + lane;
    if (taps <= 4) begin
      table_index = tap <= 1 ? 0 : 1;
      inner = tap == 1 || tap == 2;
    end else begin
      table_index = tap == 0 ? 2 : tap <= 2 ? 0 : tap <= 4 ? 1 : 2;
      inner = tap == 2 || tap == 3 || tap == 5;
    end
    word = table_word[lane][table_index][fraction];
    return inner ? int'(signed'(word[20:10])) : int'(signed'(word[9:0]));
  endfunction

  // Most rows keep the lane inside its 12-bit range. Rows 15, 31, 47 and
  // 63 hold full-scale coefficients of one sign, to drive it into saturation.
  function automatic logic [20:0] random_row(int row);
    int inner;
    int outer;
    if (row % 16 == 15) begin
      inner = row % 32 == 15 ? 1023 : -1024;
      outer = row % 32 == 15 ? 511 : -512;
    end else begin
      inner = $urandom_range(1199) - 600;
      outer = $urandom_range(599) - 300;
    end
    return {11'(inner), 10'(outer)};
  endfunction

  // REFERENCE

  int          offset [LANES];
  int          theta_history [HISTORY];
  int          offset_history [HISTORY][LANES];
  logic [159:0] window_history [HISTORY];
  logic [3:0]  valid_history [HISTORY];

  int errors = 0;
  int cycles = 0;
  int checked = 0;
  int clamp_low = 0;
  int clamp_high = 0;
  int exact_low = 0;
  int exact_high = 0;
  int saturated = 0;
  int invalid = 0;
  bit [7:0] positions_seen [LANES];

  task automatic fail(string text);
    errors++;
    if (errors <= CHECK_LIMIT) begin
      $display("FAIL at cycle %0d: %s", cycles, text);
    end
  endtask

  function automatic int sample_at(logic [159:0] window, int r);
    return int'(signed'(window[10 * (r + 4) +: 10]));
  endfunction

  task automatic check_lane(int lane, int theta_value, int lane_offset, logic [159:0] window, logic [3:0] valid);
    int taps;
    int first;
    int sum;
    int position;
    int whole;
    int fraction;
    int expected;
    bit expected_valid;

    position = (theta_value >>> 10) + lane_offset;
    if (position < -128) begin
      clamp_low++;
      position = -128;
    end else if (position > 383) begin
      clamp_high++;
      position = 383;
    end else if (position == -128) begin
      exact_low++;
    end else if (position == 383) begin
      exact_high++;
    end
    whole = position >>> 6;
    fraction = position & 63;
    positions_seen[lane][whole + 2] = 1'b1;

    taps = 3 + lane;
    first = whole - (taps - 1) / 2;
    sum = 0;
    expected_valid = 1'b1;
    for (int tap = 0; tap < taps; tap++) begin
      sum += coefficient(lane, tap, fraction) * sample_at(window, first + tap);
      expected_valid &= valid[(first + tap + 4) / 4];
    end
    expected = sum >>> 9;
    if (expected > 2047 || expected < -2048) begin
      saturated++;
      expected = expected > 2047 ? 2047 : -2048;
    end
    invalid += !expected_valid;

    if (lane_value[lane] !== 12'(expected) || lane_valid[lane] !== expected_valid) begin
      fail($sformatf("lane %0d theta %h offset %0d (p %0d): value %0d valid %b, expected %0d valid %b",
                     lane, 20'(theta_value), lane_offset, position, lane_value[lane], lane_valid[lane],
                     expected, expected_valid));
    end
    checked++;
  endtask

  // DRIVER

  int driven = 0;

  task automatic cycle(int theta_value, bit random_valid);
    int slot;
    logic [9:0] full_scale;

    @(negedge clk);
    cycles++;

    if (driven >= LATENCY) begin
      for (int lane = 0; lane < LANES; lane++) begin
        check_lane(lane, theta_history[(driven - LATENCY) % HISTORY],
                   offset_history[(driven - LATENCY) % HISTORY][lane],
                   window_history[(driven - LATENCY + WINDOW_LATENCY) % HISTORY],
                   valid_history[(driven - LATENCY + WINDOW_LATENCY) % HISTORY]);
      end
    end

    slot = driven % HISTORY;
    theta = 20'(theta_value);
    theta_history[slot] = int'(theta);
    offset_history[slot] = offset;
    full_scale = $urandom_range(7) == 0 ? 10'($urandom_range(1) == 0 ? 511 : -512) : 10'd0;
    for (int r = 0; r < 16; r++) begin
      window_data[10 * r +: 10] = full_scale != 0 ? full_scale : 10'($urandom());
    end
    window_valid = random_valid ? 4'($urandom()) : 4'hF;
    window_history[slot] = window_data;
    valid_history[slot] = window_valid;
    driven++;
  endtask

  // The offset acts at the next edge and is seen by the theta driven after
  // it. Results still in the pipeline are dropped from the check.
  task automatic set_offset(int lane, int value);
    cfg_write = 1'b1;
    cfg_address = 16'h0110 + 16'(lane);
    cfg_wdata = 32'(8'(value));
    @(negedge clk);
    cycles++;
    cfg_write = 1'b0;
    offset[lane] = value;
    driven = 0;
  endtask

  int offsets [$] = '{-128, -127, -96, -65, -64, -1, 0, 1, 63, 64, 95, 126, 127};

  initial begin
    int value;

    void'($urandom(59));

    repeat (3) @(negedge clk);
    reset = 1'b0;

    // Every row written exactly once, because the table model ORs a write
    // into the word it replaces.
    for (int lane = 0; lane < LANES; lane++) begin
      for (int table_index = 0; table_index < ((3 + lane) + 1) / 2; table_index++) begin
        for (int row = 0; row < 64; row++) begin
          table_word[lane][table_index][row] = random_row(row);
          @(negedge clk);
          cfg_write = 1'b1;
          cfg_address = 16'h1000 + 16'(lane << 8) + 16'(table_index << 6) + 16'(row);
          cfg_wdata = {11'd0, table_word[lane][table_index][row]};
        end
      end
    end
    @(negedge clk);
    cfg_write = 1'b0;

    for (int lane = 0; lane < LANES; lane++) begin
      offset[lane] = 0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      set_offset(lane, 0);
    end

    // Every value of theta >>> 10 against the offset extremes, with a
    // random fraction of the 1/64 step below it
    foreach (offsets[index]) begin
      for (int lane = 0; lane < LANES; lane++) begin
        set_offset(lane, offsets[(index + lane) % offsets.size()]);
      end
      for (int whole = -512; whole < 512; whole++) begin
        cycle((whole << 10) | $urandom_range(1023), 0);
      end
      repeat (LATENCY) cycle(0, 0);
    end

    // The NCO limits, -0.5 and the top of the range, with 3.99 and 4.0
    // either side of the slip
    foreach (offsets[index]) begin
      for (int lane = 0; lane < LANES; lane++) begin
        set_offset(lane, offsets[(index + 3 * lane) % offsets.size()]);
      end
      for (int repeat_index = 0; repeat_index < 4; repeat_index++) begin
        cycle(-'h8000, 0);
        cycle(-'h7C01, 0);
        cycle('h3FFFF, 0);
        cycle('h40000, 0);
        cycle('h7FFFF, 0);
      end
      repeat (LATENCY) cycle(0, 0);
    end

    // Invalid window words against every tap position
    for (int step = 0; step < 3000; step++) begin
      if (step % 500 == 0) begin
        for (int lane = 0; lane < LANES; lane++) begin
          set_offset(lane, $urandom_range(255) - 128);
        end
      end
      value = $urandom_range('hFFFFF);
      cycle(value >= 'h80000 ? value - 'h100000 : value, 1);
    end
    repeat (LATENCY) cycle(0, 0);

    for (int lane = 0; lane < LANES; lane++) begin
      if (positions_seen[lane] != 8'hFF) begin
        fail($sformatf("lane %0d saw whole positions %b, not all of -2 to 5", lane, positions_seen[lane]));
      end
    end
    if (clamp_low == 0 || clamp_high == 0 || exact_low == 0 || exact_high == 0 || saturated == 0 || invalid == 0) begin
      fail($sformatf("goals missed: %0d low clamps, %0d high clamps, %0d at -128, %0d at 383, %0d saturated, %0d invalid",
                     clamp_low, clamp_high, exact_low, exact_high, saturated, invalid));
    end

    $display("lane_position: %0d cycles, %0d lane results, %0d clamped at -128, %0d at 383, %0d saturated, %0d errors",
             cycles, checked, clamp_low, clamp_high, saturated, errors);
    if (errors != 0) begin
      $fatal(1, "FAIL lane_position");
    end
    $display("PASS lane_position");
    $finish;
  end

  initial begin
    #(2 * 200000);
    $fatal(1, "FAIL lane_position: watchdog");
  end

endmodule
