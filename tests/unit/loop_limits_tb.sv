`timescale 1ns/1ps

module loop_limits_tb;

  localparam int CHECK_LIMIT = 5;
  localparam logic [15:0] STEP_ADDRESS = 16'h0100;
  localparam logic [15:0] GAIN_ADDRESS = 16'h0101;
  localparam logic [15:0] INTEGRATOR_ADDRESS = 16'h0103;
  localparam int THETA_RESET = 'h20000;
  localparam int THETA_LOW = -'h8000;    // -h
  localparam int THETA_HIGH = 'h7FFFF;   // 8 - 2^-16
  localparam int WRAP = 'h40000;         // 4.0
  localparam int INTEGRATOR_HIGH = (1 << 19) - 1;
  localparam int INTEGRATOR_LOW = -(1 << 19);
  localparam int FLAG_DELAY = 6;         // theta before E_c to the flags at E_c + 5
  localparam int HALF_STEP = 128;        // rounds Ki e / 256 to nearest, half up

  logic               clk = 1'b0;
  logic               reset = 1'b1;
  logic signed [12:0] detector_error = 13'sd0;
  logic               cfg_write = 1'b0;
  logic               cfg_read = 1'b1;
  logic [15:0]        cfg_address = INTEGRATOR_ADDRESS;
  logic [31:0]        cfg_wdata = 32'd0;
  logic signed [19:0] theta;
  logic               pulse_slip;
  logic               pulse_early;
  logic [31:0]        cfg_rdata;

  qsmp_loop dut (
    .clk            (clk),
    .reset          (reset),
    .detector_error (detector_error),
    .cfg_write      (cfg_write),
    .cfg_read       (cfg_read),
    .cfg_address    (cfg_address),
    .cfg_wdata      (cfg_wdata),
    .theta          (theta),
    .pulse_slip     (pulse_slip),
    .pulse_early    (pulse_early),
    .cfg_rdata      (cfg_rdata)
  );

  always #1 clk = ~clk;

  // REFERENCE MODEL

  int step = 0;
  int kp = 0;
  int ki = 0;
  int kp_product = 0;
  int ki_product = 0;
  int integrator = 0;
  int loop_sum = 0;
  int theta_model = THETA_RESET;
  int theta_history [8];
  int error_driven = 0;
  bit write_pending = 0;
  logic [15:0] write_address;
  logic [31:0] write_data;

  function automatic int clamp(int value, int low, int high);
    return value < low ? low : value > high ? high : value;
  endfunction

  function automatic int increment(int product);
    return (product + HALF_STEP) >>> 8;
  endfunction

  function automatic int nco(int current, int sum);
    return current >= WRAP ? current - WRAP : clamp(current + sum, THETA_LOW, THETA_HIGH);
  endfunction

  // Edge goals
  int nco_sum_at_high = 0;
  int nco_sum_above_high = 0;
  int nco_sum_at_low = 0;
  int nco_sum_below_low = 0;
  int theta_at_wrap = 0;
  int theta_below_wrap = 0;
  int integrator_at_high = 0;
  int integrator_above_high = 0;
  int integrator_at_low = 0;
  int integrator_below_low = 0;
  int slips = 0;
  int loop_sum_top = -(1 << 30);
  int loop_sum_bottom = 1 << 30;

  // Products on either side of a rounding step
  localparam int ROUNDING_CASES = 6;
  localparam int ROUNDING_PRODUCTS [ROUNDING_CASES] = '{-1, -128, -129, 127, 128, -384};
  int rounding_seen [ROUNDING_CASES];

  task automatic model_edge();
    int integrator_sum;
    int sum_next;

    // The loop sum takes the integrator from before this edge.
    integrator_sum = integrator + increment(ki_product);
    if (!reset) begin
      for (int i = 0; i < ROUNDING_CASES; i++) begin
        rounding_seen[i] += ki_product == ROUNDING_PRODUCTS[i];
      end
    end
    sum_next = step + integrator + (kp_product >>> 4);
    if (reset) begin
      theta_model = THETA_RESET;
      integrator = 0;
    end else begin
      if (theta_model < WRAP) begin
        nco_sum_at_high += theta_model + loop_sum == THETA_HIGH;
        nco_sum_above_high += theta_model + loop_sum == THETA_HIGH + 1;
        nco_sum_at_low += theta_model + loop_sum == THETA_LOW;
        nco_sum_below_low += theta_model + loop_sum == THETA_LOW - 1;
      end
      slips += theta_model >= WRAP;
      theta_model = nco(theta_model, loop_sum);
      theta_at_wrap += theta_model == WRAP;
      theta_below_wrap += theta_model == WRAP - 1;
      integrator_at_high += integrator_sum == INTEGRATOR_HIGH;
      integrator_above_high += integrator_sum == INTEGRATOR_HIGH + 1;
      integrator_at_low += integrator_sum == INTEGRATOR_LOW;
      integrator_below_low += integrator_sum == INTEGRATOR_LOW - 1;
    end

    loop_sum = sum_next;
    if (!reset) begin
      integrator = clamp(integrator_sum, INTEGRATOR_LOW, INTEGRATOR_HIGH);
      loop_sum_top = loop_sum > loop_sum_top ? loop_sum : loop_sum_top;
      loop_sum_bottom = loop_sum < loop_sum_bottom ? loop_sum : loop_sum_bottom;
    end
    kp_product = kp * error_driven;
    ki_product = ki * error_driven;

    if (reset) begin
      step = 0;
      kp = 0;
      ki = 0;
    end else if (write_pending && write_address == STEP_ADDRESS) begin
      step = int'(write_data[15:0]);
    end else if (write_pending && write_address == GAIN_ADDRESS) begin
      kp = int'(write_data[7:0]);
      ki = int'(write_data[15:8]);
    end
  endtask

  // CHECKS

  int errors = 0;
  int cycles = 0;

  task automatic fail(string text);
    errors++;
    if (errors <= CHECK_LIMIT) begin
      $display("FAIL at cycle %0d: %s", cycles, text);
    end
  endtask

  task automatic check_outputs();
    int flag_theta;

    if (int'(theta) != theta_model) begin
      fail($sformatf("theta %h, expected %h", theta, 20'(theta_model)));
    end
    if (int'(dut.loop_sum) != loop_sum) begin
      fail($sformatf("loop_sum %0d, expected %0d", dut.loop_sum, loop_sum));
    end
    if (cfg_address == INTEGRATOR_ADDRESS && cfg_rdata != 32'(integrator)) begin
      fail($sformatf("INTEGRATOR reads %0d, expected %0d", int'(cfg_rdata), integrator));
    end
    if (cycles > FLAG_DELAY) begin
      flag_theta = theta_history[(cycles - FLAG_DELAY) % 8];
      if (pulse_slip != (flag_theta >= WRAP) || pulse_early != (flag_theta < 0)) begin
        fail($sformatf("slip %b early %b, expected them for theta %h", pulse_slip, pulse_early, 20'(flag_theta)));
      end
    end
    theta_history[cycles % 8] = theta_model;
  endtask

  // DRIVER

  // One clk_core cycle: the model takes the edge, the outputs are compared,
  // and the error and any register write for the next edge are driven.
  task automatic next_edge();
    @(negedge clk);
    cycles++;
    model_edge();
    check_outputs();
  endtask

  task automatic drive(int error, bit write, logic [15:0] address, logic [31:0] data);
    error_driven = error;
    detector_error = 13'(error);
    write_pending = write;
    write_address = address;
    write_data = data;
    cfg_write = write;
    cfg_address = write ? address : INTEGRATOR_ADDRESS;
    cfg_wdata = data;
  endtask

  task automatic cycle(int error, bit write, logic [15:0] address, logic [31:0] data);
    next_edge();
    drive(error, write, address, data);
  endtask

  task automatic run(int error, int count);
    repeat (count) cycle(error, 0, 0, 0);
  endtask

  task automatic set_loop(int proportional, int integral, int nominal);
    cycle(0, 1, GAIN_ADDRESS, {16'd0, 8'(integral), 8'(proportional)});
    cycle(0, 1, STEP_ADDRESS, {16'd0, 16'(nominal)});
    run(0, 2);
  endtask

  // Predicted sums after the error driven now: the NCO sum three edges on
  // and the integrator sum two edges on. The state is taken after the
  // current edge, with no register write in flight.
  function automatic int nco_sum_after(int error);
    int theta_next;
    int loop_next;
    int integrator_next;
    int theta_second;
    theta_next = nco(theta_model, loop_sum);
    loop_next = step + integrator + (kp_product >>> 4);
    integrator_next = clamp(integrator + increment(ki_product), INTEGRATOR_LOW, INTEGRATOR_HIGH);
    theta_second = nco(theta_next, loop_next);
    if (theta_second >= WRAP) begin
      return 1 << 30;
    end
    return theta_second + step + integrator_next + ((kp * error) >>> 4);
  endfunction

  function automatic int integrator_sum_after(int error);
    int integrator_next;
    integrator_next = clamp(integrator + increment(ki_product), INTEGRATOR_LOW, INTEGRATOR_HIGH);
    return integrator_next + increment(ki * error);
  endfunction

  // Greedy steering: each cycle the error that brings the chosen sum
  // closest to the target is driven, for a fixed number of cycles.
  task automatic steer(bit on_integrator, int target, int count);
    int best;
    int best_distance;
    int distance;
    repeat (count) begin
      next_edge();
      best = 0;
      best_distance = 1 << 30;
      for (int error = -4096; error < 4096; error++) begin
        distance = (on_integrator ? integrator_sum_after(error) : nco_sum_after(error)) - target;
        distance = distance < 0 ? -distance : distance;
        if (distance < best_distance) begin
          best = error;
          best_distance = distance;
        end
      end
      drive(best, 0, 0, 0);
    end
  endtask

  initial begin
    void'($urandom(73));

    repeat (8) cycle(0, 0, 0, 0);
    reset = 1'b0;
    run(0, 4);

    // Largest step and gains: integrator to its top, theta to its top and
    // through the slip, then the opposite sign to the bottom
    set_loop(255, 255, 'hFFFF);
    run(4095, 300);
    run(-4096, 400);
    set_loop(255, 255, 0);
    run(-4096, 300);
    run(4095, 100);
    run(-4096, 300);

    // Integrator increments at the rounding steps, from Ki 1 and Ki 3
    set_loop(0, 1, 0);
    foreach (ROUNDING_PRODUCTS[i]) begin
      cycle(ROUNDING_PRODUCTS[i], 0, 0, 0);
      run(0, 3);
    end
    set_loop(0, 3, 0);
    run(-128, 4);

    // Exact limits of the integrator
    set_loop(0, 255, 0);
    steer(1, INTEGRATOR_HIGH, 300);
    steer(1, INTEGRATOR_HIGH + 1, 20);
    steer(1, INTEGRATOR_LOW, 300);
    steer(1, INTEGRATOR_LOW - 1, 20);
    steer(1, 0, 200);

    // Exact limits of theta, with the integrator at zero
    set_loop(16, 0, 0);
    steer(0, WRAP, 100);
    steer(0, WRAP - 1, 40);
    steer(0, THETA_LOW, 100);
    steer(0, THETA_LOW - 1, 20);

    // Top of the range, with the integrator near 4.0
    set_loop(0, 255, 0);
    steer(1, WRAP, 200);
    set_loop(16, 0, 0);
    steer(0, THETA_HIGH, 40);
    steer(0, THETA_HIGH + 1, 40);

    // Random errors, gains and steps, biased to the extremes
    for (int block = 0; block < 400; block++) begin
      set_loop($urandom_range(3) == 0 ? 255 : $urandom_range(255),
               $urandom_range(3) == 0 ? 255 : $urandom_range(255),
               $urandom_range(3) == 0 ? 'hFFFF : $urandom_range('hFFFF));
      for (int i = 0; i < 50; i++) begin
        case ($urandom_range(3))
          0: cycle(4095, 0, 0, 0);
          1: cycle(-4096, 0, 0, 0);
          default: cycle($urandom_range(8191) - 4096, 0, 0, 0);
        endcase
      end
    end

    if (nco_sum_at_high == 0 || nco_sum_above_high == 0 || nco_sum_at_low == 0 || nco_sum_below_low == 0
        || theta_at_wrap == 0 || theta_below_wrap == 0 || slips == 0) begin
      fail($sformatf("theta goals missed: sum at top %0d, above %0d, at -h %0d, below %0d, theta 4.0 %0d, below 4.0 %0d, slips %0d",
                     nco_sum_at_high, nco_sum_above_high, nco_sum_at_low, nco_sum_below_low,
                     theta_at_wrap, theta_below_wrap, slips));
    end
    if (integrator_at_high == 0 || integrator_above_high == 0 || integrator_at_low == 0 || integrator_below_low == 0) begin
      fail($sformatf("integrator goals missed: %0d at top, %0d above, %0d at bottom, %0d below",
                     integrator_at_high, integrator_above_high, integrator_at_low, integrator_below_low));
    end
    foreach (rounding_seen[i]) begin
      if (rounding_seen[i] == 0) begin
        fail($sformatf("integrator never took the product %0d", ROUNDING_PRODUCTS[i]));
      end
    end
    if (loop_sum_top != 65535 + INTEGRATOR_HIGH + ((255 * 4095) >>> 4)
        || loop_sum_bottom != INTEGRATOR_LOW + ((255 * -4096) >>> 4)) begin
      fail($sformatf("loop_sum reached %0d to %0d, not both extremes", loop_sum_bottom, loop_sum_top));
    end

    $display("loop_limits: %0d cycles, %0d slips, loop_sum %0d to %0d, %0d errors",
             cycles, slips, loop_sum_bottom, loop_sum_top, errors);
    if (errors != 0) begin
      $fatal(1, "FAIL loop_limits");
    end
    $display("PASS loop_limits");
    $finish;
  end

  initial begin
    #(2 * 100000);
    $fatal(1, "FAIL loop_limits: watchdog");
  end

endmodule
