`timescale 1ns/1ps

module health_limits_tb;

  localparam int CHECK_LIMIT = 5;
  localparam logic [15:0] CUTOFF_ADDRESS = 16'h0201;
  localparam logic [15:0] ALARM_ADDRESS = 16'h0202;
  localparam int RUN_VALUE = 'hA5;
  localparam int APT_WINDOW = 512;

  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic [1:0]  pair_valid = 2'd0;
  logic [15:0] pair_data = 16'd0;
  logic        cfg_write = 1'b0;
  logic        cfg_read = 1'b1;
  logic [15:0] cfg_address = ALARM_ADDRESS;
  logic [31:0] cfg_wdata = 32'd0;
  logic        health_alarm;
  logic [31:0] cfg_rdata;

  qsmp_health health (
    .clk          (clk),
    .reset        (reset),
    .pair_valid   (pair_valid),
    .pair_data    (pair_data),
    .cfg_write    (cfg_write),
    .cfg_read     (cfg_read),
    .cfg_address  (cfg_address),
    .cfg_wdata    (cfg_wdata),
    .health_alarm (health_alarm),
    .cfg_rdata    (cfg_rdata)
  );

  always #1 clk = ~clk;

  // REFERENCE MODEL

  int         rct_cutoff = 'h20;
  int         apt_cutoff = 'h19A;
  bit         started = 0;
  int         rct_value;
  int         rct_count;
  int         apt_value;
  int         apt_count;
  int         apt_index = 0;            // zero when the next sample opens a window
  logic [1:0] alarm = 2'b00;
  logic [1:0] trip = 2'b00;             // registered one edge after the capture

  // Goals of the stimulus
  int rct_trip_at_cutoff = 0;
  int rct_run_below_cutoff = 0;
  int rct_saturated = 0;
  int apt_trip_full_window = 0;
  int apt_full_ends [2];                 // full windows by the slot of their last sample
  int apt_window_below_cutoff = 0;
  int apt_start_second_slot = 0;

  function automatic logic [1:0] sample(int value, int rct_limit, int apt_limit, bit second_slot);
    logic [1:0] hit;

    if (started && value == rct_value) begin
      if (rct_count == 255) begin
        rct_saturated++;
      end
      rct_count = rct_count == 255 ? 255 : rct_count + 1;
      if (rct_count == rct_limit && rct_limit == 255) begin
        rct_trip_at_cutoff++;
      end
    end else begin
      if (rct_count == 254 && rct_limit == 255) begin
        rct_run_below_cutoff++;
      end
      rct_value = value;
      rct_count = 1;
    end

    if (apt_index == 0) begin
      apt_value = value;
      apt_count = 1;
      if (second_slot) begin
        apt_start_second_slot++;
      end
    end else if (value == apt_value) begin
      apt_count++;
    end
    apt_index++;
    if (apt_index == APT_WINDOW) begin
      if (apt_limit == APT_WINDOW && apt_count == APT_WINDOW) begin
        apt_trip_full_window++;
        apt_full_ends[second_slot]++;
      end
      if (apt_limit == APT_WINDOW && apt_count == APT_WINDOW - 1) begin
        apt_window_below_cutoff++;
      end
      apt_index = 0;
    end
    started = 1;

    hit[0] = rct_count >= rct_limit;
    hit[1] = apt_count >= apt_limit;
    return hit;
  endfunction

  // SAMPLE STREAM

  int stream [$];
  int issued = 0;

  task automatic random_samples(int count);
    for (int i = 0; i < count; i++) begin
      stream.push_back($urandom_range(255));
    end
  endtask

  task automatic run_samples(int value, int count);
    for (int i = 0; i < count; i++) begin
      stream.push_back(value);
    end
  endtask

  task automatic other_sample(int value);
    stream.push_back((value + 1 + $urandom_range(253)) % 256);
  endtask

  task automatic align_window();
    while (stream.size() % APT_WINDOW != 0) begin
      other_sample(RUN_VALUE);
    end
  endtask

  // CHECKS

  int errors = 0;
  int cycles = 0;
  int trips_seen = 0;

  task automatic fail(string text);
    errors++;
    if (errors <= CHECK_LIMIT) begin
      $display("FAIL at cycle %0d: %s", cycles, text);
    end
  endtask

  // DRIVER

  logic [31:0] cutoff_write;
  bit          cutoff_pending = 0;
  logic [1:0]  clear_write;
  bit          clear_pending = 0;
  logic [1:0]  capture_trip;

  // One clk_div2 cycle: the model takes the edge, the outputs are compared,
  // and the inputs for the next edge are driven. A cutoff or clear driven
  // now acts at the next edge.
  task automatic cycle(bit allow_single, int clear_percent, bit write_cutoff, logic [31:0] cutoff);
    int rct_seen;
    int apt_seen;
    int pattern;

    @(negedge clk);
    cycles++;

    if (!reset) begin
      alarm = (clear_pending ? alarm & ~clear_write : alarm) | trip;
      trip = capture_trip;
    end
    rct_seen = rct_cutoff;
    apt_seen = apt_cutoff;
    if (cutoff_pending) begin
      rct_cutoff = int'(cutoff_write[7:0]);
      apt_cutoff = int'(cutoff_write[25:16]);
    end

    if (health_alarm !== |alarm) begin
      fail($sformatf("health_alarm %b, expected %b", health_alarm, |alarm));
    end
    if (cfg_address == ALARM_ADDRESS && cfg_rdata !== {30'd0, alarm}) begin
      fail($sformatf("ALARM reads %h, expected %b", cfg_rdata, alarm));
    end
    trips_seen += alarm != 2'b00;

    // Samples captured at this edge
    pattern = $urandom_range(99);
    pair_valid = !allow_single || pattern < 80 ? 2'b11 : pattern < 88 ? 2'b01 : pattern < 96 ? 2'b10 : 2'b00;
    if (reset || issued >= stream.size()) begin
      pair_valid = 2'b00;
    end
    if (issued + 1 >= stream.size() && pair_valid == 2'b11) begin
      pair_valid = 2'b01;
    end
    pair_data = 16'($urandom());
    capture_trip = 2'b00;
    if (pair_valid[0]) begin
      pair_data[7:0] = 8'(stream[issued++]);
      capture_trip |= sample(int'(pair_data[7:0]), rct_seen, apt_seen, 0);
    end
    if (pair_valid[1]) begin
      pair_data[15:8] = 8'(stream[issued++]);
      capture_trip |= sample(int'(pair_data[15:8]), rct_seen, apt_seen, pair_valid[0]);
    end

    // Register writes for the next edge
    cutoff_pending = write_cutoff;
    cutoff_write = cutoff;
    clear_pending = !write_cutoff && $urandom_range(99) < clear_percent;
    clear_write = 2'($urandom_range(1, 3));
    cfg_write = cutoff_pending || clear_pending;
    cfg_address = cutoff_pending ? CUTOFF_ADDRESS : ALARM_ADDRESS;
    cfg_wdata = cutoff_pending ? cutoff_write : {30'd0, clear_write};
  endtask

  task automatic drain(bit allow_single, int clear_percent);
    while (issued < stream.size()) begin
      cycle(allow_single, clear_percent, 0, 0);
    end
  endtask

  initial begin
    void'($urandom(47));

    repeat (3) cycle(0, 0, 0, 0);
    reset = 1'b0;

    // Limits: RCT_CUTOFF 255, APT_CUTOFF 512
    cycle(0, 0, 1, {6'd0, 10'd512, 8'd0, 8'd255});
    random_samples(2000);
    drain(1, 20);

    // Repetition count: 254 repeats stay below the cutoff, 255 reach it,
    // and a longer run holds the count at 255.
    other_sample(RUN_VALUE);
    run_samples(RUN_VALUE, 254);
    other_sample(RUN_VALUE);
    run_samples(RUN_VALUE, 255);
    other_sample(RUN_VALUE);
    run_samples(RUN_VALUE, 254);
    other_sample(RUN_VALUE);
    run_samples(RUN_VALUE, 255);
    other_sample(RUN_VALUE);
    run_samples(RUN_VALUE, 900);
    other_sample(RUN_VALUE);
    drain(1, 30);

    // Adaptive proportion: whole windows of one value, back to back, then
    // windows holding 511 of the reference value.
    random_samples(37);
    align_window();
    run_samples(RUN_VALUE, APT_WINDOW);
    run_samples(RUN_VALUE, APT_WINDOW);
    other_sample(RUN_VALUE);
    run_samples(RUN_VALUE, APT_WINDOW - 1);
    run_samples(RUN_VALUE, APT_WINDOW - 1);
    other_sample(RUN_VALUE);
    run_samples(RUN_VALUE, 200);
    other_sample(RUN_VALUE);
    run_samples(RUN_VALUE, APT_WINDOW - 201);
    drain(1, 30);

    // The same windows with two samples in every cycle, first with every
    // window starting in slot 1, so that it ends in slot 0, then the other
    // way round. The parity of the count ahead of the pairs sets the slot.
    for (int parity = 1; parity >= 0; parity--) begin
      if (stream.size() % 2 != parity) begin
        random_samples(1);
        drain(1, 0);
      end
      align_window();
      run_samples(RUN_VALUE, 3 * APT_WINDOW);
      random_samples(APT_WINDOW);
      drain(0, 30);
    end

    // Low cutoffs on a skewed stream, with cutoff writes in mid-stream
    for (int step = 0; step < 40; step++) begin
      for (int i = 0; i < 200; i++) begin
        stream.push_back($urandom_range(99) < 60 ? 7 : $urandom_range(3));
      end
      cycle(1, 0, 1, {6'd0, 10'($urandom_range(5, 120)), 8'd0, 8'($urandom_range(2, 9))});
      drain(1, 25);
    end
    run_samples(RUN_VALUE, 600);
    cycle(1, 0, 1, {6'd0, 10'd0, 8'd0, 8'd0});
    drain(1, 25);
    cycle(1, 0, 1, {6'd0, 10'd1023, 8'd0, 8'd255});
    random_samples(1000);
    drain(1, 25);
    repeat (4) cycle(1, 50, 0, 0);

    if (rct_trip_at_cutoff == 0 || rct_run_below_cutoff == 0 || rct_saturated < 256) begin
      fail($sformatf("repetition goals missed: %0d trips at 255, %0d runs of 254, %0d saturated samples",
                     rct_trip_at_cutoff, rct_run_below_cutoff, rct_saturated));
    end
    if (apt_full_ends[0] == 0 || apt_full_ends[1] == 0 || apt_window_below_cutoff < 2 || apt_start_second_slot == 0) begin
      fail($sformatf("proportion goals missed: %0d and %0d full windows ending in slot 0 and 1, %0d windows of 511, %0d starts in slot 1",
                     apt_full_ends[0], apt_full_ends[1], apt_window_below_cutoff, apt_start_second_slot));
    end
    if (trips_seen == 0) begin
      fail("no alarm was raised");
    end

    $display("health_limits: %0d cycles, %0d samples, %0d saturated repeats, %0d full proportion windows, %0d errors",
             cycles, issued, rct_saturated, apt_trip_full_window, errors);
    if (errors != 0) begin
      $fatal(1, "FAIL health_limits");
    end
    $display("PASS health_limits");
    $finish;
  end

  initial begin
    #(2 * 1000000);
    $fatal(1, "FAIL health_limits: watchdog");
  end

endmodule
