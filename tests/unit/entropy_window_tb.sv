`timescale 1ns/1ps

module entropy_window_tb;

  localparam int CHECK_LIMIT = 5;
  localparam int RESULT_DELAY = 136;     // capture of the last sample to the ENTROPY update
  localparam int CLEAR_ROWS = 128;
  localparam logic [15:0] WINDOW_ADDRESS = 16'h0300;
  localparam logic [15:0] THRESHOLD_ADDRESS = 16'h0301;
  localparam logic [15:0] ENTROPY_ADDRESS = 16'h0302;

  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic [3:0]  quad_valid = 4'd0;
  logic [31:0] quad_data = 32'd0;
  logic        cfg_write = 1'b0;
  logic        cfg_read = 1'b1;
  logic [15:0] cfg_address = ENTROPY_ADDRESS;
  logic [31:0] cfg_wdata = 32'd0;

  logic        scan_valid;
  logic        scan_first;
  logic        scan_last;
  logic [20:0] scan_sum_even;
  logic [20:0] scan_sum_odd;
  logic [4:0]  scan_window;
  logic        window_done;
  logic        window_pass;
  logic [31:0] hist_rdata;
  logic [31:0] entropy_rdata;
  logic [31:0] cfg_rdata;

  qsmp_hist hist (
    .clk           (clk),
    .reset         (reset),
    .quad_valid    (quad_valid),
    .quad_data     (quad_data),
    .cfg_write     (cfg_write),
    .cfg_read      (cfg_read),
    .cfg_address   (cfg_address),
    .cfg_wdata     (cfg_wdata),
    .scan_valid    (scan_valid),
    .scan_first    (scan_first),
    .scan_last     (scan_last),
    .scan_sum_even (scan_sum_even),
    .scan_sum_odd  (scan_sum_odd),
    .scan_window   (scan_window),
    .cfg_rdata     (hist_rdata)
  );

  qsmp_entropy entropy (
    .clk           (clk),
    .reset         (reset),
    .scan_valid    (scan_valid),
    .scan_first    (scan_first),
    .scan_last     (scan_last),
    .scan_sum_even (scan_sum_even),
    .scan_sum_odd  (scan_sum_odd),
    .scan_window   (scan_window),
    .cfg_write     (cfg_write),
    .cfg_read      (cfg_read),
    .cfg_address   (cfg_address),
    .cfg_wdata     (cfg_wdata),
    .window_done   (window_done),
    .window_pass   (window_pass),
    .cfg_rdata     (entropy_rdata)
  );

  assign cfg_rdata = hist_rdata | entropy_rdata;

  always #2 clk = ~clk;

  // Every bank starts full of ones, so a bin that the clear misses shows
  // up as a count near 2^21.
  initial begin
    for (int row = 0; row < 128; row++) begin
      hist.lanes[0].sides[0].bank.regfile.memory[row] = '1;
      hist.lanes[0].sides[1].bank.regfile.memory[row] = '1;
      hist.lanes[1].sides[0].bank.regfile.memory[row] = '1;
      hist.lanes[1].sides[1].bank.regfile.memory[row] = '1;
      hist.lanes[2].sides[0].bank.regfile.memory[row] = '1;
      hist.lanes[2].sides[1].bank.regfile.memory[row] = '1;
      hist.lanes[3].sides[0].bank.regfile.memory[row] = '1;
      hist.lanes[3].sides[1].bank.regfile.memory[row] = '1;
    end
  end

  // REFERENCE MODEL

  int window_register = 12;
  int threshold_register = 0;
  int first_edge = -1;                   // F4, the first edge out of reset
  int expected_entropy = 0;
  bit expected_done = 0;
  bit expected_pass = 0;

  bit window_open = 0;
  int window_size;
  int window_count;
  logic [3:0] window_lanes;
  int counts [256];
  int result_edge [$];
  int result_value [$];
  int result_maximum [$];
  int result_size [$];
  bit result_one_lane [$];

  int edge_count = 0;
  logic [3:0]  capture_valid = 4'd0;     // capture waiting for the next edge
  logic [31:0] capture_data;
  int          capture_seen_size;
  int          capture_edge;

  // Goals
  int windows_opened = 0;
  int windows_closed = 0;
  int window_index;                      // number of the open window, from 1
  int last_closed = 0;                   // number of the last window closed
  int results_taken = 0;
  int results_changed = 0;
  int sizes [$];
  int large_windows = 0;
  int single_bin_windows = 0;
  int one_lane_full = 0;
  int pass_at_equal = 0;
  int threshold_late = 0;
  int open_same_capture = 0;
  int open_later_capture = 0;

  // 16 log2(1 + m/16), rounded
  function automatic int log2_sixteenths(int fraction);
    return int'($floor(16.0 * $ln(1.0 + real'(fraction) / 16.0) / $ln(2.0) + 0.5));
  endfunction

  function automatic int estimate(int maximum, int size);
    int leading;
    int fraction;
    int value;
    leading = 0;
    for (int bit_index = 0; bit_index < 31; bit_index++) begin
      if (maximum[bit_index]) begin
        leading = bit_index;
      end
    end
    fraction = ((maximum << 4) >> leading) - 16;
    value = 16 * size - (16 * leading + log2_sixteenths(fraction));
    return value < 0 ? 0 : value;
  endfunction

  task automatic close_window(int last_edge);
    int maximum;
    maximum = 0;
    foreach (counts[value]) begin
      maximum = counts[value] > maximum ? counts[value] : maximum;
    end
    result_edge.push_back(last_edge + RESULT_DELAY);
    result_value.push_back(estimate(maximum, window_size));
    result_maximum.push_back(maximum);
    result_size.push_back(window_size);
    result_one_lane.push_back(window_lanes == 4'b0001);
    windows_closed++;
    last_closed = window_index;
    large_windows += window_size == 20;
    single_bin_windows += maximum == (1 << window_size);
    window_open = 0;
  endtask

  // Samples in lane order. A window opens with the W seen at the edge that
  // captured its first sample.
  task automatic count_capture(logic [3:0] valid, logic [31:0] data, int seen_size, int edge_number);
    bit closed_here;
    closed_here = 0;
    for (int lane = 0; lane < 4; lane++) begin
      if (valid[lane]) begin
        if (!window_open) begin
          window_open = 1;
          window_size = seen_size;
          window_count = 0;
          window_lanes = 4'd0;
          windows_opened++;
          window_index = windows_opened;
          sizes.push_back(seen_size);
          if (windows_closed > 0) begin
            open_same_capture += closed_here;
            open_later_capture += !closed_here;
          end
          foreach (counts[value]) begin
            counts[value] = 0;
          end
        end
        counts[data[8 * lane +: 8]]++;
        window_lanes[lane] = 1'b1;
        window_count++;
        if (window_count == 1 << window_size) begin
          close_window(edge_number);
          closed_here = 1;
        end
      end
    end
  endtask

  // Register writes are driven in the cycle before the edge that takes them.
  logic [15:0] write_address;
  logic [31:0] write_data;
  bit          write_pending = 0;

  task automatic model_edge();
    int window_seen;
    int threshold_seen;

    edge_count++;
    window_seen = window_register;
    threshold_seen = threshold_register;

    if (reset) begin
      window_register = 12;
      threshold_register = 0;
      first_edge = -1;
      expected_entropy = 0;
      expected_done = 0;
      expected_pass = 0;
      window_open = 0;
      result_edge.delete();
      result_value.delete();
      result_maximum.delete();
      result_size.delete();
      result_one_lane.delete();
    end else begin
      if (first_edge < 0) begin
        first_edge = edge_count;
      end
      if (capture_valid != 0 && capture_edge >= first_edge + CLEAR_ROWS) begin
        count_capture(capture_valid, capture_data, capture_seen_size, capture_edge);
      end
      if (result_edge.size() > 0 && result_edge[0] == edge_count) begin
        results_changed += expected_entropy != result_value[0] || !expected_done
                           || expected_pass != (result_value[0] >= threshold_seen);
        expected_entropy = result_value[0];
        expected_done = 1;
        expected_pass = result_value[0] >= threshold_seen;
        pass_at_equal += result_value[0] == threshold_seen;
        one_lane_full += result_maximum[0] == 1 << 20 && result_size[0] == 20 && result_one_lane[0];
        results_taken++;
        void'(result_edge.pop_front());
        void'(result_value.pop_front());
        void'(result_maximum.pop_front());
        void'(result_size.pop_front());
        void'(result_one_lane.pop_front());
      end
      if (write_pending && write_address == WINDOW_ADDRESS) begin
        window_register = int'(write_data[4:0]);
      end
      if (write_pending && write_address == THRESHOLD_ADDRESS) begin
        threshold_register = int'(write_data[7:0]);
      end
    end

    capture_seen_size = window_seen;
    capture_edge = edge_count;
  endtask

  // CHECKS

  int errors = 0;

  task automatic fail(string text);
    errors++;
    if (errors <= CHECK_LIMIT) begin
      $display("FAIL at edge %0d: %s", edge_count, text);
    end
  endtask

  task automatic check_outputs();
    if (window_done !== expected_done || window_pass !== expected_pass) begin
      fail($sformatf("done %b pass %b, expected %b %b", window_done, window_pass, expected_done, expected_pass));
    end
    if (cfg_address == ENTROPY_ADDRESS
        && cfg_rdata !== {14'd0, expected_pass, expected_done, 7'd0, 9'(expected_entropy)}) begin
      fail($sformatf("ENTROPY reads %h, expected H %0d done %b pass %b",
                     cfg_rdata, expected_entropy, expected_done, expected_pass));
    end
  endtask

  // STIMULUS

  localparam int SKEWED = 0;
  localparam int SINGLE = 1;
  localparam int UNIFORM = 2;
  localparam int ALL_LANES = 0;
  localparam int RANDOM_LANES = 1;
  localparam int LANE_ZERO = 2;

  typedef struct {
    int distribution;
    int favourite;
    int percent;
    int lanes;
  } settings_t;

  settings_t settings = '{SKEWED, 0, 25, RANDOM_LANES};
  settings_t next_settings;
  bit        next_pending = 0;
  bit        next_opening = 0;
  int        next_window = 0;            // the window that took next_settings
  int        uniform_next = 0;

  int          write_at [$];
  logic [15:0] write_at_address [$];
  logic [31:0] write_at_data [$];

  // Threshold case for one window: a write seen at the update edge that
  // fails the window, or one that passes it at equality. Each is followed by
  // a write one edge too late to count.
  localparam int THRESHOLD_ABOVE = 1;
  localparam int THRESHOLD_EQUAL = 2;
  int threshold_case = 0;
  int threshold_window;

  // W case: a write seen just in time by the next window's first capture,
  // or one edge too late for it
  localparam int SIZE_IN_TIME = 1;
  localparam int SIZE_TOO_LATE = 2;
  int size_case = 0;
  int size_case_value;

  function automatic logic [7:0] next_value();
    case (settings.distribution)
      SINGLE:  return 8'(settings.favourite);
      UNIFORM: return 8'(uniform_next++);
      default: return $urandom_range(99) < settings.percent ? 8'(settings.favourite) : 8'($urandom_range(255));
    endcase
  endfunction

  function automatic bit lane_enabled(int lane, logic [3:0] random_lanes);
    case (settings.lanes)
      ALL_LANES: return 1'b1;
      LANE_ZERO: return lane == 0;
      default:   return random_lanes[lane];
    endcase
  endfunction

  task automatic schedule(int iteration, logic [15:0] address, logic [31:0] data);
    write_at.push_back(iteration);
    write_at_address.push_back(address);
    write_at_data.push_back(data);
  endtask

  // The model has taken every earlier capture, so the generator knows which
  // sample opens the next window. New settings start exactly there, and a
  // lane that the new settings leave out is dropped from that capture.
  task automatic drive_capture();
    logic [3:0] random_lanes;
    bit         counted;
    bit         open;
    int         fill;
    int         limit;

    random_lanes = 4'($urandom());
    counted = !reset && first_edge >= 0 && edge_count >= first_edge + CLEAR_ROWS;
    open = window_open;
    fill = window_count;
    limit = window_open ? 1 << window_size : 0;
    quad_valid = 4'd0;
    quad_data = $urandom();
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_enabled(lane, random_lanes) && counted && (!open || fill == limit) && next_pending) begin
        settings = next_settings;
        next_pending = 0;
        next_opening = 1;
        uniform_next = 0;
      end
      if (lane_enabled(lane, random_lanes)) begin
        if (counted && (!open || fill == limit)) begin
          open = 1;
          fill = 0;
          limit = 1 << 30;
          if (next_opening) begin
            next_window = windows_opened + 1;
            next_opening = 0;
          end
        end
        fill++;
        quad_valid[lane] = 1'b1;
        quad_data[8 * lane +: 8] = next_value();
      end
    end
    capture_valid = reset ? 4'd0 : quad_valid;
    capture_data = quad_data;
  endtask

  task automatic step();
    int remaining;
    int update_edge;

    @(negedge clk);
    model_edge();
    check_outputs();

    // Threshold writes around the update edge of the window that just closed
    if (threshold_case != 0 && last_closed >= threshold_window) begin
      update_edge = result_edge[result_edge.size() - 1];
      if (threshold_case == THRESHOLD_ABOVE) begin
        schedule(update_edge - 2, THRESHOLD_ADDRESS, 32'(result_value[result_value.size() - 1] + 1));
        schedule(update_edge - 1, THRESHOLD_ADDRESS, 32'd0);
        threshold_late++;
      end else begin
        schedule(update_edge - 2, THRESHOLD_ADDRESS, 32'(result_value[result_value.size() - 1]));
        schedule(update_edge - 1, THRESHOLD_ADDRESS, 32'd255);
      end
      threshold_case = 0;
    end

    drive_capture();

    // Register writes for the next edge
    cfg_write = 1'b0;
    cfg_address = ENTROPY_ADDRESS;
    if (write_at.size() > 0 && write_at[0] == edge_count) begin
      cfg_write = 1'b1;
      cfg_address = write_at_address[0];
      cfg_wdata = write_at_data[0];
      void'(write_at.pop_front());
      void'(write_at_address.pop_front());
      void'(write_at_data.pop_front());
    end else if (size_case != 0 && window_open && settings.lanes == ALL_LANES) begin
      remaining = (1 << window_size) - window_count;
      if ((size_case == SIZE_IN_TIME && remaining / 4 == 2) || (size_case == SIZE_TOO_LATE && remaining / 4 == 1)) begin
        cfg_write = 1'b1;
        cfg_address = WINDOW_ADDRESS;
        cfg_wdata = 32'(size_case_value);
        size_case = 0;
      end
    end
    write_pending = cfg_write;
    write_address = cfg_address;
    write_data = cfg_wdata;
  endtask

  // The next window to open takes these settings. Returns once it is open.
  task automatic window(int distribution, int favourite, int percent, int lanes);
    next_settings = '{distribution, favourite, percent, lanes};
    next_pending = 1;
    while (next_pending || next_opening || windows_opened < next_window) begin
      step();
    end
  endtask

  // For the window now open
  task automatic threshold_test(int test_case);
    threshold_case = test_case;
    threshold_window = windows_opened;
  endtask

  task automatic size_test(int test_case, int value);
    size_case = test_case;
    size_case_value = value;
  endtask

  // A write of the main sequence waits for the scheduled threshold writes.
  task automatic write_now(logic [15:0] address, logic [31:0] data);
    while (write_at.size() > 0) begin
      step();
    end
    schedule(edge_count + 1, address, data);
    step();
  endtask

  initial begin
    int last_window;

    void'($urandom(83));

    // Reset with samples arriving. The first window opens after the clear.
    repeat (4) step();
    reset = 1'b0;

    // W = 12: skewed, uniform and single-bin windows. Each window's H
    // differs from the one before, so the update edge can be seen.
    window(SKEWED, 0, 25, RANDOM_LANES);
    window(UNIFORM, 0, 0, ALL_LANES);
    threshold_test(THRESHOLD_EQUAL);
    window(SINGLE, 1, 0, RANDOM_LANES);
    threshold_test(THRESHOLD_ABOVE);
    window(SKEWED, 255, 40, RANDOM_LANES);
    write_now(THRESHOLD_ADDRESS, 32'd40);

    // W = 20, written in mid-window, so the next window takes it
    window(SKEWED, 255, 70, RANDOM_LANES);
    write_now(WINDOW_ADDRESS, 32'd20);
    window(SKEWED, 'h5A, 20, ALL_LANES);
    threshold_test(THRESHOLD_EQUAL);

    // Every sample in one bin of lane 0, so that bin alone reaches 2^20
    window(SINGLE, 'h3C, 0, LANE_ZERO);
    write_now(WINDOW_ADDRESS, 32'd12);

    // W written just in time for the next window, then one edge too late
    window(SKEWED, 7, 30, ALL_LANES);
    window(SKEWED, 7, 60, ALL_LANES);
    size_test(SIZE_IN_TIME, 13);
    window(SKEWED, 7, 30, ALL_LANES);
    size_test(SIZE_TOO_LATE, 12);
    threshold_test(THRESHOLD_ABOVE);
    window(SKEWED, 7, 10, RANDOM_LANES);
    window(SKEWED, 7, 50, RANDOM_LANES);
    window(UNIFORM, 0, 0, ALL_LANES);
    write_now(WINDOW_ADDRESS, 32'd13);

    // Reset in the middle of the scan of the last window, with the next
    // window part full, then windows of the reset W
    window(SKEWED, 128, 25, RANDOM_LANES);
    repeat (60) step();
    reset = 1'b1;
    repeat (3) step();
    reset = 1'b0;
    window(SKEWED, 128, 25, RANDOM_LANES);
    window(SKEWED, 0, 40, RANDOM_LANES);
    window(SKEWED, 0, 10, ALL_LANES);
    threshold_test(THRESHOLD_EQUAL);
    last_window = windows_opened;
    while (last_closed < last_window || result_edge.size() > 0) begin
      step();
    end
    repeat (4) step();

    if (large_windows != 2 || single_bin_windows < 2 || one_lane_full != 1) begin
      fail($sformatf("window goals missed: %0d windows of 2^20, %0d single-bin windows, %0d with one lane at 2^20",
                     large_windows, single_bin_windows, one_lane_full));
    end
    if (pass_at_equal < 2 || threshold_late < 2 || results_changed < results_taken - 1) begin
      fail($sformatf("result goals missed: %0d passes at equality, %0d late threshold writes, %0d of %0d results changed",
                     pass_at_equal, threshold_late, results_changed, results_taken));
    end
    if (open_same_capture == 0 || open_later_capture == 0) begin
      fail($sformatf("window starts: %0d in the closing capture, %0d later", open_same_capture, open_later_capture));
    end
    if (sizes.size() < 17 || sizes[5] != 20 || sizes[6] != 20 || sizes[7] != 12 || sizes[8] != 12
        || sizes[9] != 13 || sizes[10] != 13 || sizes[11] != 12 || sizes[13] != 13 || sizes[14] != 12) begin
      fail($sformatf("window sizes %p, expected 20 for windows 6 and 7, 13 for 10, 11 and 14, 12 for 8, 9, 12 and 15",
                     sizes));
    end

    $display("entropy_window: %0d edges, %0d windows, %0d results, %0d errors",
             edge_count, windows_closed, results_taken, errors);
    if (errors != 0) begin
      $fatal(1, "FAIL entropy_window");
    end
    $display("PASS entropy_window");
    $finish;
  end

  initial begin
    #(4 * 2000000);
    $fatal(1, "FAIL entropy_window: watchdog");
  end

endmodule
