// Matched filter over the four lanes and the early-late timing detector.
module qsmp_mf_ted (
  input  logic               clk,
  input  logic               reset,
  input  logic [47:0]        lane_value,      // lane i in bits 12i+11:12i
  input  logic [3:0]         lane_valid,
  input  logic [3:0]         lane_held,
  input  logic               pulse_slip,
  input  logic               pulse_early,
  input  logic               cfg_write,
  input  logic               cfg_read,
  input  logic [15:0]        cfg_address,
  input  logic [31:0]        cfg_wdata,
  output logic signed [21:0] y,
  output logic               pulse,
  output logic               early,
  output logic signed [12:0] detector_error,
  output logic [31:0]        cfg_rdata
);

  localparam logic [15:0] WEIGHT_ADDRESS = 16'h0118;
  localparam logic [31:0] WEIGHT_RESET = 32'h2040_4020;  // lane 3 in bits 31:24
  localparam int SUM_WIDTH = 22;
  localparam int TREE_ROWS = 17;                         // four Booth rows a lane and the correction
  localparam int ROW_OFFSET = 4 * 4096 * 85;             // 2^12 at row weights 1, 4, 16 and 64, for four lanes

  function automatic int rows_after(int rows, int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++) begin
      count -= count / 3;
    end
    return count;
  endfunction

  // Radix-4 Booth row: digit {b2, b1, b0} times the lane value, 13 bits, sign bit inverted.
  // The +1 that completes a negative digit is added separately.
  function automatic logic [12:0] booth_row(logic [2:0] bits, logic signed [11:0] value);
    logic        one;
    logic        two;
    logic [12:0] magnitude;
    logic [12:0] row;
    one = bits[1] ^ bits[0];
    two = bits[2] ? !bits[1] && !bits[0] : bits[1] && bits[0];
    magnitude = one ? 13'(value) : two ? {value, 1'b0} : 13'd0;
    row = magnitude ^ {13{bits[2]}};
    return {!row[12], row[11:0]};
  endfunction

  function automatic int levels_to_two(int rows);
    int levels;
    levels = 0;
    while (rows_after(rows, levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int TREE_LEVELS = levels_to_two(TREE_ROWS);
  localparam int CUT_LEVEL = 4;  // levels ahead of the partial sum register

  logic [3:0][7:0]                     weight;
  logic [SUM_WIDTH-1:0]                correction;
  logic [TREE_ROWS-1:0][SUM_WIDTH-1:0] booth_rows;
  logic signed [12:0]                  difference;
  logic signed [12:0]                  difference_delay;
  logic                                product_pulse;
  logic                                product_early;
  logic                                product_held;
  logic                                sum_held;

  // WEIGHT REGISTERS

  for (genvar i = 0; i < 4; i++) begin : weights
    always_ff @(posedge clk) begin
      if (reset) begin
        weight[i] <= WEIGHT_RESET[8 * i +: 8];
      end else if (cfg_write && cfg_address == WEIGHT_ADDRESS + 16'(i)) begin
        weight[i] <= cfg_wdata[7:0];
      end
    end
  end

  always_comb begin
    cfg_rdata = '0;
    for (int i = 0; i < 4; i++) begin
      if (cfg_read && cfg_address == WEIGHT_ADDRESS + 16'(i)) begin
        cfg_rdata[7:0] = weight[i];
      end
    end
  end

  // BOOTH ROWS

  // A negative weight completes its top digit with 64 times its sign, which is
  // summed with the offsets of the inverted sign bits into one row.
  assign correction = (22'(weight[0][7]) + 22'(weight[1][7]) + 22'(weight[2][7]) + 22'(weight[3][7])) * 22'd64 - 22'(ROW_OFFSET);

  for (genvar i = 0; i < 4; i++) begin : lanes
    logic [8:0] booth_bits;

    assign booth_bits = {weight[i], 1'b0};

    for (genvar j = 0; j < 4; j++) begin : digits
      if (j == 0) begin : first
        assign booth_rows[4 * i] = SUM_WIDTH'(booth_row(booth_bits[2:0], lane_value[12 * i +: 12]));
      end else begin : next
        assign booth_rows[4 * i + j] = (SUM_WIDTH'(booth_row(booth_bits[2 * j +: 3], lane_value[12 * i +: 12])) << (2 * j)) | (SUM_WIDTH'(booth_bits[2 * j]) << (2 * j - 2));
      end
    end
  end

  assign booth_rows[16] = correction;

  // CARRY-SAVE TREE, E_c+6 AND E_c+7

  // The rows are summed modulo 2^22, which holds y exactly.
  for (genvar level = 0; level <= TREE_LEVELS; level++) begin : tree
    localparam int COUNT = rows_after(TREE_ROWS, level);

    logic [COUNT-1:0][SUM_WIDTH-1:0] rows;

    if (level == 0) begin : inputs
      assign rows = booth_rows;
    end else begin : adders
      localparam int PREVIOUS = rows_after(TREE_ROWS, level - 1);
      localparam int GROUPS = PREVIOUS / 3;

      logic [PREVIOUS-1:0][SUM_WIDTH-1:0] source;

      if (level == CUT_LEVEL + 1) begin : partial_sums
        always_ff @(posedge clk) begin
          source <= tree[level - 1].rows;
        end
      end else begin : direct
        assign source = tree[level - 1].rows;
      end

      for (genvar g = 0; g < GROUPS; g++) begin : group
        assign rows[2 * g] = source[3 * g] ^ source[3 * g + 1] ^ source[3 * g + 2];
        assign rows[2 * g + 1] = (source[3 * g] & source[3 * g + 1] | source[3 * g] & source[3 * g + 2] | source[3 * g + 1] & source[3 * g + 2]) << 1;
      end

      for (genvar r = 3 * GROUPS; r < PREVIOUS; r++) begin : pass
        assign rows[r - GROUPS] = source[r];
      end
    end
  end

  // LANE DIFFERENCE AND FLAGS, E_c+6

  always_ff @(posedge clk) begin
    difference <= 13'(signed'(lane_value[47:36])) - 13'(signed'(lane_value[11:0]));
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      product_pulse <= 1'b0;
      product_early <= 1'b0;
      product_held <= 1'b0;
    end else begin
      product_pulse <= !pulse_slip && &lane_valid;
      product_early <= pulse_early;
      product_held <= |lane_held;
    end
  end

  // MATCHED FILTER SUM, E_c+7

  always_ff @(posedge clk) begin
    y <= tree[TREE_LEVELS].rows[0] + tree[TREE_LEVELS].rows[1];
    difference_delay <= difference;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pulse <= 1'b0;
      early <= 1'b0;
      sum_held <= 1'b0;
    end else begin
      pulse <= product_pulse;
      early <= product_early;
      sum_held <= product_held;
    end
  end

  // DETECTOR REGISTER, E_c+8

  // A held lane interpolated at the previous phase, so its error is dropped
  // although the pulse itself is delivered.
  always_ff @(posedge clk) begin
    if (reset || !pulse || sum_held) begin
      detector_error <= '0;
    end else if (y[21]) begin
      detector_error <= -difference_delay;
    end else begin
      detector_error <= difference_delay;
    end
  end

endmodule
