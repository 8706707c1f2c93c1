// Polyphase interpolator lane with its coefficient tables.
module qsmp_lane #(
  parameter int LANE = 0,
  parameter int TAPS = 4
) (
  input  logic               clk,
  input  logic               reset,
  input  logic signed [19:0] theta,
  input  logic [159:0]       window_data,
  input  logic [3:0]         window_valid,
  input  logic               cfg_write,
  input  logic               cfg_read,
  input  logic [15:0]        cfg_address,
  input  logic [31:0]        cfg_wdata,
  output logic signed [11:0] lane_value,
  output logic               lane_valid,
  output logic               lane_held,
  output logic [31:0]        cfg_rdata
);

  localparam int TABLES = (TAPS + 1) / 2;
  localparam int CENTER_TAP = (TAPS - 1) / 2;  // the tap that reads sample ip
  localparam int SUM_WIDTH = 24;
  localparam logic [15:0] OFFSET_ADDRESS = 16'h0110 + 16'(LANE);
  localparam logic [7:0] OFFSET_RESET = LANE == 0 ? 8'hA0 : LANE == 1 ? 8'hE0 : LANE == 2 ? 8'h20 : 8'h60;

  // TAP LAYOUT

  // Taps at slots 0 and -1 from the center share table 0, slots 1 and 2
  // table 1, slots 3 and -2 table 2. Slots 0, 1 and 3 use the 11-bit inner field.
  function automatic int tap_table(int tap);
    int slot;
    slot = tap - CENTER_TAP;
    return slot == 0 || slot == -1 ? 0 : slot == 1 || slot == 2 ? 1 : 2;
  endfunction

  function automatic bit tap_inner(int tap);
    int slot;
    slot = tap - CENTER_TAP;
    return slot == 0 || slot == 1 || slot == 3;
  endfunction

  function automatic int tap_digits(int tap);
    return tap_inner(tap) ? 6 : 5;
  endfunction

  function automatic int first_row(int tap);
    int rows;
    rows = 0;
    for (int k = 0; k < tap; k++) begin
      rows += tap_digits(k);
    end
    return rows;
  endfunction

  // Each Booth row carries its sign bit inverted, which adds 2^10 per row.
  function automatic int row_offset_total();
    int total;
    total = 0;
    for (int k = 0; k < TAPS; k++) begin
      total += 1024 * (4 ** tap_digits(k) - 1) / 3;
    end
    return total;
  endfunction

  function automatic int rows_after(int rows, int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++) begin
      count -= count / 3;
    end
    return count;
  endfunction

  function automatic int levels_to_two(int rows);
    int levels;
    levels = 0;
    while (rows_after(rows, levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  // Radix-4 Booth row: digit {b2, b1, b0} times the sample, 11 bits, sign bit inverted.
  // The +1 that completes a negative digit is added separately.
  function automatic logic [10:0] booth_row(logic [2:0] bits, logic signed [9:0] sample);
    logic       one;
    logic       two;
    logic [10:0] magnitude;
    logic [10:0] row;
    one = bits[1] ^ bits[0];
    two = bits[2] ? !bits[1] && !bits[0] : bits[1] && bits[0];
    magnitude = one ? 11'(sample) : two ? {sample, 1'b0} : 11'd0;
    row = magnitude ^ {11{bits[2]}};
    return {!row[10], row[9:0]};
  endfunction

  localparam int BOOTH_ROWS = first_row(TAPS);
  localparam int TREE_ROWS = BOOTH_ROWS + 1;
  localparam int TREE_LEVELS = levels_to_two(TREE_ROWS);
  localparam int CUT_LEVEL = 3;  // levels ahead of the partial product register

  logic signed [7:0]              lane_offset;
  logic [TABLES-1:0]              table_write;
  logic [TABLES-1:0]              table_read;
  logic                           table_access;
  logic [TABLES-1:0]              read_pending;
  logic [4:0]                     held;            // ring access, bit 0 at E_c+1 to bit 4 at E_c+5
  logic signed [10:0]             position_sum;
  logic [8:0]                     position;        // p + 128, so ip + 2 in bits 8:6 and f in bits 5:0
  logic [5:0]                     table_address;
  logic [TABLES-1:0][20:0]        table_data;
  logic [7:0]                     read_select;     // one-hot ip + 2
  logic [7:0]                     tap_select;
  logic [TAPS-1:0][SUM_WIDTH-1:0] sign_weights;    // weight of each coefficient's sign in the correction row
  logic [SUM_WIDTH-1:0]           correction_next;
  logic [SUM_WIDTH-1:0]           correction;
  logic [TAPS-1:0]                tap_valid;
  logic [TREE_ROWS-1:0][SUM_WIDTH-1:0] booth_rows;
  logic [SUM_WIDTH-1:0]           product_sum;
  logic [SUM_WIDTH-1:0]           product_carry;
  logic signed [SUM_WIDTH-1:0]    tap_sum;
  logic signed [14:0]             scaled;
  logic [2:0]                     valid_delay;     // bit 0 at E_c+3 to bit 2 at E_c+5

  // REGISTER DECODE

  logic coef_space;
  logic coef_write;
  logic coef_read;

  assign coef_space = cfg_address[15:11] == 5'b00010;
  assign coef_write = cfg_write && coef_space && (cfg_address[10] || cfg_address[9:8] == 2'(LANE));
  assign coef_read = cfg_read && coef_space && !cfg_address[10] && cfg_address[9:8] == 2'(LANE);

  for (genvar j = 0; j < TABLES; j++) begin : decode
    assign table_write[j] = coef_write && cfg_address[7:6] == 2'(j);
    assign table_read[j] = coef_read && cfg_address[7:6] == 2'(j);
  end

  assign table_access = |{table_write, table_read};

  // LANE OFFSET

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_offset <= OFFSET_RESET;
    end else if (cfg_write && cfg_address == OFFSET_ADDRESS) begin
      lane_offset <= cfg_wdata[7:0];
    end
  end

  // READ DATA

  logic [20:0] coef_rdata;

  always_comb begin
    coef_rdata = '0;
    for (int j = 0; j < TABLES; j++) begin
      coef_rdata = coef_rdata | (read_pending[j] ? table_data[j] : 21'd0);
    end
  end

  assign cfg_rdata = {11'd0, coef_rdata} | (cfg_read && cfg_address == OFFSET_ADDRESS ? {24'd0, lane_offset} : 32'd0);

  // LANE POSITION, E_c

  assign position_sum = 11'(signed'(theta[19:10])) + 11'(lane_offset) + 11'sd128;

  always_ff @(posedge clk) begin
    if (position_sum[10]) begin
      position <= '0;
    end else if (position_sum[9]) begin
      position <= '1;
    end else begin
      position <= position_sum[8:0];
    end
  end

  // TABLE READ, E_c+1

  // A ring access takes the address pins of every table of the lane for one
  // edge, and the select, coefficient and correction registers hold for that word.
  assign table_address = table_access ? cfg_address[5:0] : position[5:0];

  for (genvar j = 0; j < TABLES; j++) begin : tables
    qsmp_coef_table coef_table (
      .clk          (clk),
      .address      (table_address),
      .write_enable (table_write[j]),
      .write_data   (cfg_wdata[20:0]),
      .read_data    (table_data[j])
    );
  end

  always_ff @(posedge clk) begin
    read_select <= 8'b1 << position[8:6];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= '0;
      held <= '0;
    end else begin
      read_pending <= table_read;
      held <= {held[3:0], table_access};
    end
  end

  // COEFFICIENT REGISTERS, E_c+2

  // The sign of each coefficient completes its top Booth digit. Its weight and
  // the offsets of the inverted sign bits are summed here into one row.
  always_comb begin
    correction_next = -SUM_WIDTH'(row_offset_total());
    for (int k = 0; k < TAPS; k++) begin
      correction_next = correction_next + sign_weights[k];
    end
  end

  always_ff @(posedge clk) begin
    if (!held[0]) begin
      tap_select <= read_select;
      correction <= correction_next;
    end
  end

  assign booth_rows[BOOTH_ROWS] = correction;

  // TAP MUXES AND BOOTH ROWS, E_c+3

  for (genvar k = 0; k < TAPS; k++) begin : taps
    localparam int TABLE = tap_table(k);
    localparam int WIDTH = tap_inner(k) ? 11 : 10;
    localparam int FIELD = tap_inner(k) ? 10 : 0;
    localparam int DIGITS = tap_digits(k);
    localparam int BASE = first_row(k);
    localparam int FIRST = k + 2 - CENTER_TAP;  // window index read at ip = -2

    logic [7:0][9:0]           candidates;
    logic [7:0]                candidate_valid;
    logic signed [9:0]         sample;
    logic signed [WIDTH-1:0]   coefficient;
    logic [2*DIGITS:0]         booth_bits;

    for (genvar s = 0; s < 8; s++) begin : candidate
      assign candidates[s] = window_data[10 * (FIRST + s) +: 10];
      assign candidate_valid[s] = window_valid[(FIRST + s) / 4];
    end

    always_comb begin
      sample = '0;
      for (int s = 0; s < 8; s++) begin
        sample = sample | (candidates[s] & {10{tap_select[s]}});
      end
    end

    assign tap_valid[k] = |(candidate_valid & tap_select);

    assign sign_weights[k] = table_data[TABLE][FIELD + WIDTH - 1] ? SUM_WIDTH'(4 ** (DIGITS - 1)) : '0;

    always_ff @(posedge clk) begin
      if (!held[0]) begin
        coefficient <= table_data[TABLE][FIELD +: WIDTH];
      end
    end

    assign booth_bits = (2 * DIGITS + 1)'(signed'({coefficient, 1'b0}));

    // The +1 of digit j - 1 sits in the free bit 2j - 2 of row j.
    for (genvar j = 0; j < DIGITS; j++) begin : digits
      if (j == 0) begin : first
        assign booth_rows[BASE] = SUM_WIDTH'(booth_row(booth_bits[2:0], sample));
      end else begin : next
        assign booth_rows[BASE + j] = (SUM_WIDTH'(booth_row(booth_bits[2 * j +: 3], sample)) << (2 * j)) | (SUM_WIDTH'(booth_bits[2 * j]) << (2 * j - 2));
      end
    end
  end

  // CARRY-SAVE TREE, E_c+3 AND E_c+4

  // The rows are summed modulo 2^24, which holds the exact tap sum.
  for (genvar level = 0; level <= TREE_LEVELS; level++) begin : tree
    localparam int COUNT = rows_after(TREE_ROWS, level);

    logic [COUNT-1:0][SUM_WIDTH-1:0] rows;

    if (level == 0) begin : inputs
      assign rows = booth_rows;
    end else begin : adders
      localparam int PREVIOUS = rows_after(TREE_ROWS, level - 1);
      localparam int GROUPS = PREVIOUS / 3;

      logic [PREVIOUS-1:0][SUM_WIDTH-1:0] source;

      if (level == CUT_LEVEL + 1) begin : partial_products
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

  always_ff @(posedge clk) begin
    product_sum <= tree[TREE_LEVELS].rows[0];
    product_carry <= tree[TREE_LEVELS].rows[1];
  end

  // TAP SUM AND LANE REGISTER, E_c+5

  assign tap_sum = product_sum + product_carry;
  assign scaled = tap_sum[23:9];

  always_ff @(posedge clk) begin
    if (scaled[14:11] == 4'b0000 || scaled[14:11] == 4'b1111) begin
      lane_value <= scaled[11:0];
    end else if (scaled[14]) begin
      lane_value <= 12'sh800;
    end else begin
      lane_value <= 12'sh7FF;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[1:0], &tap_valid};
    end
  end

  assign lane_valid = valid_delay[2];
  assign lane_held = held[4];

endmodule
