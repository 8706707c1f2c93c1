`timescale 1ns/1ps

module block_wrap_tb;

  localparam int BLOCKS = 65536 + 6;     // past one full turn of the 16-bit index
  localparam int CHECK_LIMIT = 5;
  localparam logic [15:0] CONTROL_ADDRESS = 16'h0200;
  localparam logic [15:0] SEED_ADDRESS = 16'h0210;

  logic         clk = 1'b0;
  logic         reset = 1'b1;
  logic         core_reset = 1'b0;
  logic         health_alarm = 1'b0;
  logic [1:0]   pair_valid = 2'd0;
  logic [15:0]  pair_data = 16'd0;
  logic [1:0]   pair_early = 2'd0;
  logic         cfg_write = 1'b0;
  logic         cfg_read = 1'b0;
  logic [15:0]  cfg_address = 16'd0;
  logic [31:0]  cfg_wdata = 32'd0;

  logic         block_valid;
  logic [191:0] block_hash;
  logic [15:0]  block_index;
  logic         block_enabled;
  logic         block_bypass;
  logic         extract_enable;
  logic [31:0]  cfg_rdata;
  logic [63:0]  east_data;
  logic         east_valid;
  logic [15:0]  east_block;
  logic         east_alarm;

  qsmp_extract extract (
    .clk            (clk),
    .reset          (reset),
    .pair_valid     (pair_valid),
    .pair_data      (pair_data),
    .pair_early     (pair_early),
    .cfg_write      (cfg_write),
    .cfg_read       (cfg_read),
    .cfg_address    (cfg_address),
    .cfg_wdata      (cfg_wdata),
    .block_valid    (block_valid),
    .block_hash     (block_hash),
    .block_index    (block_index),
    .block_enabled  (block_enabled),
    .block_bypass   (block_bypass),
    .extract_enable (extract_enable),
    .cfg_rdata      (cfg_rdata)
  );

  qsmp_east east (
    .clk           (clk),
    .reset         (reset),
    .core_reset    (core_reset),
    .block_valid   (block_valid),
    .block_hash    (block_hash),
    .block_index   (block_index),
    .block_enabled (block_enabled),
    .block_bypass  (block_bypass),
    .health_alarm  (health_alarm),
    .window_done   (1'b1),
    .window_pass   (1'b1),
    .east_data     (east_data),
    .east_valid    (east_valid),
    .east_block    (east_block),
    .east_alarm    (east_alarm)
  );

  always #1 clk = ~clk;

  // REFERENCE

  logic [511:0] seed_words;
  logic [510:0] seed;
  logic [319:0] raw;
  int           position;
  int           closed;
  logic [191:0] expected_hash [$];

  logic [191:0] column [320];

  // Column j of the Toeplitz matrix is seed[319 - j +: 192], since
  // out[i] takes seed[i - j + 319] for raw bit j.
  function automatic logic [191:0] toeplitz(logic [319:0] bits);
    logic [191:0] sum;
    sum = '0;
    for (int j = 0; j < 320; j++) begin
      if (bits[j]) begin
        sum ^= column[j];
      end
    end
    return sum;
  endfunction

  // The formula bit by bit, used on the first blocks to check the columns
  function automatic logic [191:0] toeplitz_bits(logic [319:0] bits);
    logic [191:0] sum;
    for (int i = 0; i < 192; i++) begin
      sum[i] = 1'b0;
      for (int j = 0; j < 320; j++) begin
        sum[i] ^= seed[i - j + 319] & bits[j];
      end
    end
    return sum;
  endfunction

  task automatic take(logic [7:0] sample);
    raw[8 * position +: 8] = sample;
    position++;
    if (position == 40) begin
      if (closed < 8) begin
        if (toeplitz(raw) != toeplitz_bits(raw)) begin
          $fatal(1, "FAIL block_wrap: the column form of the hash differs from the formula");
        end
      end
      expected_hash.push_back(toeplitz(raw));
      closed++;
      position = 0;
    end
  endtask

  // CHECKS

  int errors = 0;
  int blocks_seen = 0;
  int words_seen = 0;
  int register_seen = 0;
  logic [191:0] east_hash;
  logic [15:0]  east_index;
  int           wraps = 0;
  logic [15:0]  last_index = 16'hFFFF;

  task automatic fail(string text);
    errors++;
    if (errors <= CHECK_LIMIT) begin
      $display("FAIL at %0t: %s", $time, text);
    end
  endtask

  task automatic check_outputs();
    if (block_valid) begin
      if (block_index != 16'(register_seen)) begin
        fail($sformatf("block_index %0d, expected %0d (block %0d)", block_index, register_seen % 65536, register_seen));
      end
      register_seen++;
    end

    if (east_valid) begin
      if (words_seen == 0) begin
        east_index = east_block;
      end else if (east_block != east_index) begin
        fail($sformatf("east_block changed from %0d to %0d within a block", east_index, east_block));
      end
      east_hash[64 * words_seen +: 64] = east_data;
      words_seen++;
      if (words_seen == 3) begin
        if (expected_hash.size() == 0) begin
          fail("east block without a closed block");
        end else begin
          if (east_index != 16'(blocks_seen)) begin
            fail($sformatf("east_block %0d, expected %0d (block %0d)", east_index, blocks_seen % 65536, blocks_seen));
          end
          if (east_hash != expected_hash[0]) begin
            fail($sformatf("block %0d hash %h, expected %h", blocks_seen, east_hash, expected_hash[0]));
          end
          void'(expected_hash.pop_front());
        end
        if (east_index == 16'd0 && last_index == 16'hFFFF && blocks_seen > 0) begin
          wraps++;
        end
        last_index = east_index;
        blocks_seen++;
        words_seen = 0;
      end
    end
  endtask

  // STIMULUS

  int cycles = 0;

  task automatic cycle();
    @(negedge clk);
    cycles++;
    check_outputs();
  endtask

  task automatic write(logic [15:0] address, logic [31:0] data);
    cfg_write = 1'b1;
    cfg_address = address;
    cfg_wdata = data;
    cycle();
    cfg_write = 1'b0;
  endtask

  initial begin
    int pattern;
    int drained;

    void'($urandom(31));
    raw = '0;
    position = 0;
    closed = 0;

    for (int word = 0; word < 16; word++) begin
      seed_words[32 * word +: 32] = $urandom();
    end
    seed = seed_words[510:0];
    for (int j = 0; j < 320; j++) begin
      column[j] = 192'(seed >> (319 - j));
    end

    repeat (4) cycle();
    reset = 1'b0;
    cycle();

    // Seed, then enable
    for (int word = 0; word < 16; word++) begin
      write(SEED_ADDRESS + 16'(word), seed_words[32 * word +: 32]);
    end
    write(CONTROL_ADDRESS, 32'd1);
    repeat (2) cycle();

    // Mostly two samples a cycle. Single samples in either slot move the
    // block boundaries between slot 0 and slot 1.
    while (closed < BLOCKS) begin
      pattern = $urandom_range(99);
      pair_valid = pattern < 90 ? 2'b11 : pattern < 94 ? 2'b01 : pattern < 98 ? 2'b10 : 2'b00;
      pair_data = 16'($urandom());
      pair_early = 2'($urandom());
      if (pair_valid[0]) begin
        take(pair_data[7:0]);
      end
      if (pair_valid[1]) begin
        take(pair_data[15:8]);
      end
      cycle();
    end
    pair_valid = 2'b00;

    drained = 0;
    while (blocks_seen < closed && drained < 100) begin
      cycle();
      drained++;
    end

    if (blocks_seen != BLOCKS) begin
      fail($sformatf("%0d blocks delivered, expected %0d", blocks_seen, BLOCKS));
    end
    if (register_seen != BLOCKS) begin
      fail($sformatf("%0d block registers seen, expected %0d", register_seen, BLOCKS));
    end
    if (wraps != 1) begin
      fail($sformatf("index wrapped %0d times, expected once", wraps));
    end

    // The core reset clears the port while the block pipeline runs on, with
    // east_alarm still following the health alarm.
    health_alarm = 1'b1;
    for (int sample = 0; sample < 40; sample += 2) begin
      pair_valid = 2'b11;
      pair_data = 16'($urandom());
      pair_early = 2'b00;
      cycle();
    end
    pair_valid = 2'b00;
    drained = 0;
    while (!east_valid && drained < 20) begin
      cycle();
      drained++;
    end
    if (!east_valid) begin
      fail("no block before the core reset");
    end
    core_reset = 1'b1;
    repeat (2) begin
      cycle();
      if (east_valid || east_data != '0 || east_block != '0 || !east_alarm) begin
        fail($sformatf("core reset: valid %b block %h data %h alarm %b, expected a cleared port with the alarm",
                       east_valid, east_block, east_data, east_alarm));
      end
    end

    $display("block_wrap: %0d cycles, %0d blocks, %0d index wraps, %0d errors", cycles, blocks_seen, wraps, errors);
    if (errors != 0) begin
      $fatal(1, "FAIL block_wrap");
    end
    $display("PASS block_wrap");
    $finish;
  end

  initial begin
    #(2 * 2000000);
    $fatal(1, "FAIL block_wrap: watchdog");
  end

endmodule
