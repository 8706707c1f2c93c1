// Histogram and estimator with and without a forced bank read enable, compared at their ports.
module hist_miter #(
  parameter int MUTATED_LANE = 0,    // lane of the mutated side 1 bank
  parameter bit STRICT = 1'b0        // compare the lane sums at every edge, not only with scan_valid
) (
  input  logic        clk,
  input  logic        reset,
  input  logic [3:0]  quad_valid,
  input  logic [31:0] quad_data,
  input  logic        cfg_write,
  input  logic        cfg_read,
  input  logic [15:0] cfg_address,
  input  logic [31:0] cfg_wdata
);

  localparam int MUTATED_SIDE = 1;

  logic        scan_valid [2];
  logic        scan_first [2];
  logic        scan_last [2];
  logic [20:0] scan_sum_even [2];
  logic [20:0] scan_sum_odd [2];
  logic [4:0]  scan_window [2];
  logic [31:0] hist_rdata [2];
  logic        window_done [2];
  logic        window_pass [2];
  logic [31:0] entropy_rdata [2];

  // DESIGNS

  qsmp_hist original (
    .clk           (clk),
    .reset         (reset),
    .quad_valid    (quad_valid),
    .quad_data     (quad_data),
    .cfg_write     (cfg_write),
    .cfg_read      (cfg_read),
    .cfg_address   (cfg_address),
    .cfg_wdata     (cfg_wdata),
    .scan_valid    (scan_valid[0]),
    .scan_first    (scan_first[0]),
    .scan_last     (scan_last[0]),
    .scan_sum_even (scan_sum_even[0]),
    .scan_sum_odd  (scan_sum_odd[0]),
    .scan_window   (scan_window[0]),
    .cfg_rdata     (hist_rdata[0])
  );

  qsmp_entropy original_entropy (
    .clk           (clk),
    .reset         (reset),
    .scan_valid    (scan_valid[0]),
    .scan_first    (scan_first[0]),
    .scan_last     (scan_last[0]),
    .scan_sum_even (scan_sum_even[0]),
    .scan_sum_odd  (scan_sum_odd[0]),
    .scan_window   (scan_window[0]),
    .cfg_write     (cfg_write),
    .cfg_read      (cfg_read),
    .cfg_address   (cfg_address),
    .cfg_wdata     (cfg_wdata),
    .window_done   (window_done[0]),
    .window_pass   (window_pass[0]),
    .cfg_rdata     (entropy_rdata[0])
  );

  qsmp_hist_mutant mutant (
    .clk           (clk),
    .reset         (reset),
    .quad_valid    (quad_valid),
    .quad_data     (quad_data),
    .cfg_write     (cfg_write),
    .cfg_read      (cfg_read),
    .cfg_address   (cfg_address),
    .cfg_wdata     (cfg_wdata),
    .scan_valid    (scan_valid[1]),
    .scan_first    (scan_first[1]),
    .scan_last     (scan_last[1]),
    .scan_sum_even (scan_sum_even[1]),
    .scan_sum_odd  (scan_sum_odd[1]),
    .scan_window   (scan_window[1]),
    .cfg_rdata     (hist_rdata[1])
  );

  qsmp_entropy mutant_entropy (
    .clk           (clk),
    .reset         (reset),
    .scan_valid    (scan_valid[1]),
    .scan_first    (scan_first[1]),
    .scan_last     (scan_last[1]),
    .scan_sum_even (scan_sum_even[1]),
    .scan_sum_odd  (scan_sum_odd[1]),
    .scan_window   (scan_window[1]),
    .cfg_write     (cfg_write),
    .cfg_read      (cfg_read),
    .cfg_address   (cfg_address),
    .cfg_wdata     (cfg_wdata),
    .window_done   (window_done[1]),
    .window_pass   (window_pass[1]),
    .cfg_rdata     (entropy_rdata[1])
  );

  // INPUTS

  logic first = 1'b1;    // before the first edge

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  // The ring refuses a WINDOW write outside 12 to 20, so no other W reaches
  // the unit.
  always_comb begin
    if (first) begin
      assume (reset);
    end
    if (cfg_write && cfg_address == 16'h0300) begin
      assume (cfg_wdata[4:0] >= 5'd12 && cfg_wdata[4:0] <= 5'd20);
    end
  end

  // SHARED BANKS

  // Each bank is one array read by both designs, written by the original.
  // The write ports of the two copies must be equal, which keeps the array
  // valid for both.
  for (genvar lane = 0; lane < 4; lane++) begin : lanes
    for (genvar side = 0; side < 2; side++) begin : sides
      logic [63:0] memory [128];

      always_ff @(posedge clk) begin
        if (original.lanes[lane].sides[side].bank.regfile.wen_in) begin
          memory[original.lanes[lane].sides[side].bank.regfile.waddr_in]
            <= original.lanes[lane].sides[side].bank.regfile.wdata_in & original.lanes[lane].sides[side].bank.regfile.wmask_in
             | memory[original.lanes[lane].sides[side].bank.regfile.waddr_in] & ~original.lanes[lane].sides[side].bank.regfile.wmask_in;
        end
      end

      always_comb begin
        assume (original.lanes[lane].sides[side].bank.regfile.read_value
                == memory[original.lanes[lane].sides[side].bank.regfile.raddr_in]);
        assume (mutant.lanes[lane].sides[side].bank.regfile.read_value
                == memory[mutant.lanes[lane].sides[side].bank.regfile.raddr_in]);
        bank_write_enable: assert (mutant.lanes[lane].sides[side].bank.regfile.wen_in
                                   == original.lanes[lane].sides[side].bank.regfile.wen_in);
        if (original.lanes[lane].sides[side].bank.regfile.wen_in) begin
          bank_write_address: assert (mutant.lanes[lane].sides[side].bank.regfile.waddr_in
                                      == original.lanes[lane].sides[side].bank.regfile.waddr_in);
          bank_write_data: assert (mutant.lanes[lane].sides[side].bank.regfile.wdata_in
                                   == original.lanes[lane].sides[side].bank.regfile.wdata_in);
          bank_write_mask: assert (mutant.lanes[lane].sides[side].bank.regfile.wmask_in
                                   == original.lanes[lane].sides[side].bank.regfile.wmask_in);
        end
      end
    end
  end

  // PORTS

  always_comb begin
    port_scan_valid: assert (scan_valid[1] == scan_valid[0]);
    port_scan_first: assert (scan_first[1] == scan_first[0]);
    port_scan_last: assert (scan_last[1] == scan_last[0]);
    port_scan_window: assert (scan_window[1] == scan_window[0]);
    port_hist_rdata: assert (hist_rdata[1] == hist_rdata[0]);
    port_window_done: assert (window_done[1] == window_done[0]);
    port_window_pass: assert (window_pass[1] == window_pass[0]);
    port_entropy_rdata: assert (entropy_rdata[1] == entropy_rdata[0]);
    if (scan_valid[0] || STRICT) begin
      port_scan_sum_even: assert (scan_sum_even[1] == scan_sum_even[0]);
      port_scan_sum_odd: assert (scan_sum_odd[1] == scan_sum_odd[0]);
    end
  end

  // CONTROL INVARIANTS

  // A scan lasts 128 edges and a window at least 4096 samples at four an
  // edge, so no window closes while the closed banks are scanned. These
  // hold from the first reset edge on.
  always_comb begin
    if (!first) begin
      window_legal: assert (original.window >= 5'd12 && original.window <= 5'd20);
      window_seen_legal: assert (original.window_seen >= 5'd12 && original.window_seen <= 5'd20);
      window_size_legal: assert (original.window_size >= 5'd12 && original.window_size <= 5'd20);
      window_open: assert ({1'b0, original.window_count} < 21'd1 << original.window_size);
      if (original.clearing) begin
        clear_before_samples: assert (!original.accepting);
      end
      if (!original.accepting) begin
        no_window_before_samples: assert (original.window_count == 20'd0 && !original.close_pending && !original.scanning);
      end
      if (!original.clearing && !original.scanning) begin
        sweep_idle: assert (original.sweep_row == 7'd0);
      end
      if (original.close_pending) begin
        scan_after_close: assert (!original.scanning && original.window_count <= 20'd3);
      end
      if (original.scanning) begin
        window_short_in_scan: assert (original.window_count <= 20'(original.sweep_row) * 20'd4 + 20'd7);
      end
      if (original.scan_read_first) begin
        scan_read_first_valid: assert (original.scan_read);
      end
      if (original.scan_first) begin
        scan_first_valid: assert (original.scan_valid);
      end
      if (original_entropy.pair_first) begin
        pair_first_valid: assert (original_entropy.pair_valid);
      end
    end
  end

  // STATE

  // Both designs start from one state. After that every register must stay
  // equal, except the mutated bank's output, which may differ while nothing
  // reads it, and the registers fed only by it.
  `define SAME(label, original_name, mutant_name) \
    if (first) assume (mutant_name == original_name); \
    label: assert (mutant_name == original_name);
  `define SAME_WHEN(label, original_name, mutant_name, condition) \
    if (first) assume (mutant_name == original_name); \
    if (condition) label: assert (mutant_name == original_name);
  `define HIST(name) `SAME(same_``name, original.name, mutant.name)
  `define LANE(name) `SAME(same_``name, original.lanes[lane].name, mutant.lanes[lane].name)
  `define ENTROPY(name) `SAME(same_``name, original_entropy.name, mutant_entropy.name)

  always_comb begin
    `HIST(window)
    `HIST(window_seen)
    `HIST(clearing)
    `HIST(accepting)
    `HIST(scanning)
    `HIST(sweep_row)
    `HIST(window_count)
    `HIST(window_size)
    `HIST(open_side)
    `HIST(close_pending)
    `HIST(scan_window)
    `HIST(scan_read)
    `HIST(scan_read_first)
    `HIST(scan_read_last)
    `HIST(scan_valid)
    `HIST(scan_first)
    `HIST(scan_last)
    `SAME_WHEN(same_scan_sum_even, original.scan_sum_even, mutant.scan_sum_even, original.scan_valid)
    `SAME_WHEN(same_scan_sum_odd, original.scan_sum_odd, mutant.scan_sum_odd, original.scan_valid)
  end

  for (genvar lane = 0; lane < 4; lane++) begin : lane_state
    always_comb begin
      `LANE(stage_valid)
      `LANE(stage_row)
      `LANE(stage_half)
      `LANE(stage_side)
      `LANE(forward_valid)
      `LANE(forward_row)
      `LANE(forward_side)
      if (lane == MUTATED_LANE) begin
        `SAME_WHEN(same_forward_data_used, original.lanes[lane].forward_data, mutant.lanes[lane].forward_data,
                   original.lanes[lane].forward_valid)
      end else begin
        `SAME(same_forward_data, original.lanes[lane].forward_data, mutant.lanes[lane].forward_data)
      end
    end

    for (genvar side = 0; side < 2; side++) begin : side_state
      always_comb begin
        if (lane == MUTATED_LANE && side == MUTATED_SIDE) begin
          // Used by the increment only after a sample read of its own, and
          // by the lane sum only after a scan read.
          `SAME_WHEN(same_bank_output_used, original.read_data[lane][side], mutant.read_data[lane][side],
                     original.lanes[lane].stage_valid && original.lanes[lane].stage_side == side
                     || original.scan_read && original.scan_side == side)
        end else begin
          `SAME(same_bank_output, original.read_data[lane][side], mutant.read_data[lane][side])
        end
      end
    end
  end

  always_comb begin
    `ENTROPY(threshold)
    `ENTROPY(entropy)
    `ENTROPY(pair_valid)
    `ENTROPY(pair_first)
    `ENTROPY(pair_last)
    `ENTROPY(maximum_done)
    `ENTROPY(maximum)
    `ENTROPY(leading)
    `ENTROPY(fraction)
    `ENTROPY(leading_done)
    `ENTROPY(estimate)
    `ENTROPY(estimate_done)
    `ENTROPY(window_done)
    `ENTROPY(window_pass)
    `SAME_WHEN(same_pair_maximum, original_entropy.pair_maximum, mutant_entropy.pair_maximum, original_entropy.pair_valid)
  end

endmodule
