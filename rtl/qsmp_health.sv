// Repetition count and adaptive proportion tests on two samples a clk_div2 cycle.
module qsmp_health (
  input  logic        clk,
  input  logic        reset,
  input  logic [1:0]  pair_valid,
  input  logic [15:0] pair_data,
  input  logic        cfg_write,
  input  logic        cfg_read,
  input  logic [15:0] cfg_address,
  input  logic [31:0] cfg_wdata,
  output logic        health_alarm,
  output logic [31:0] cfg_rdata
);

  localparam logic [15:0] CUTOFF_ADDRESS = 16'h0201;
  localparam logic [15:0] ALARM_ADDRESS = 16'h0202;

  logic [7:0] rct_cutoff;
  logic [9:0] apt_cutoff;
  logic [7:0] rct_cutoff_seen;           // as seen at the capture edge
  logic [9:0] apt_cutoff_seen;
  logic [1:0] alarm;                     // 0 repetition count, 1 adaptive proportion

  logic [7:0] first;
  logic [7:0] second;

  logic [7:0] rct_value;
  logic [7:0] rct_count;
  logic       rct_first_repeat;
  logic [7:0] rct_first_value;
  logic [7:0] rct_first_count;
  logic       rct_second_repeat;
  logic [7:0] rct_second_value;
  logic [7:0] rct_second_count;
  logic       rct_trip;

  logic [7:0] apt_value;
  logic [9:0] apt_count;
  logic [8:0] apt_index;                 // zero when the next sample opens a window
  logic       apt_first_start;
  logic [7:0] apt_first_value;
  logic [9:0] apt_first_count;
  logic [8:0] apt_first_index;
  logic       apt_second_start;
  logic [7:0] apt_second_value;
  logic [9:0] apt_second_count;
  logic [8:0] apt_second_index;
  logic       apt_trip;

  // REGISTERS

  always_ff @(posedge clk) begin
    if (reset) begin
      rct_cutoff <= 8'h20;
      apt_cutoff <= 10'h19A;
    end else if (cfg_write && cfg_address == CUTOFF_ADDRESS) begin
      rct_cutoff <= cfg_wdata[7:0];
      apt_cutoff <= cfg_wdata[25:16];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rct_cutoff_seen <= 8'h20;
      apt_cutoff_seen <= 10'h19A;
    end else begin
      rct_cutoff_seen <= rct_cutoff;
      apt_cutoff_seen <= apt_cutoff;
    end
  end

  always_comb begin
    cfg_rdata = 32'd0;
    if (cfg_read && cfg_address == CUTOFF_ADDRESS) begin
      cfg_rdata = {6'd0, apt_cutoff, 8'd0, rct_cutoff};
    end
    if (cfg_read && cfg_address == ALARM_ADDRESS) begin
      cfg_rdata = {30'd0, alarm};
    end
  end

  assign first = pair_data[7:0];
  assign second = pair_data[15:8];

  // REPETITION COUNT, X+1

  assign rct_first_repeat = first == rct_value;
  assign rct_first_value = pair_valid[0] ? first : rct_value;

  always_comb begin
    rct_first_count = rct_count;
    if (pair_valid[0] && !rct_first_repeat) begin
      rct_first_count = 8'd1;
    end else if (pair_valid[0] && rct_count != 8'hFF) begin
      rct_first_count = rct_count + 8'd1;
    end
  end

  assign rct_second_repeat = second == rct_first_value;
  assign rct_second_value = pair_valid[1] ? second : rct_first_value;

  always_comb begin
    rct_second_count = rct_first_count;
    if (pair_valid[1] && !rct_second_repeat) begin
      rct_second_count = 8'd1;
    end else if (pair_valid[1] && rct_first_count != 8'hFF) begin
      rct_second_count = rct_first_count + 8'd1;
    end
  end

  // A zero count with value zero after reset makes the first sample start
  // the test whichever value it has.
  always_ff @(posedge clk) begin
    if (reset) begin
      rct_value <= 8'd0;
      rct_count <= 8'd0;
      rct_trip <= 1'b0;
    end else begin
      rct_value <= rct_second_value;
      rct_count <= rct_second_count;
      rct_trip <= (pair_valid[0] && rct_first_count >= rct_cutoff_seen)
                  || (pair_valid[1] && rct_second_count >= rct_cutoff_seen);
    end
  end

  // ADAPTIVE PROPORTION, X+1

  assign apt_first_start = apt_index == 9'd0;
  assign apt_first_value = pair_valid[0] && apt_first_start ? first : apt_value;
  assign apt_first_index = apt_index + 9'(pair_valid[0]);

  always_comb begin
    apt_first_count = apt_count;
    if (pair_valid[0] && apt_first_start) begin
      apt_first_count = 10'd1;
    end else if (pair_valid[0] && first == apt_value) begin
      apt_first_count = apt_count + 10'd1;
    end
  end

  assign apt_second_start = apt_first_index == 9'd0;
  assign apt_second_value = pair_valid[1] && apt_second_start ? second : apt_first_value;
  assign apt_second_index = apt_first_index + 9'(pair_valid[1]);

  always_comb begin
    apt_second_count = apt_first_count;
    if (pair_valid[1] && apt_second_start) begin
      apt_second_count = 10'd1;
    end else if (pair_valid[1] && second == apt_first_value) begin
      apt_second_count = apt_first_count + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      apt_value <= 8'd0;
      apt_count <= 10'd0;
      apt_index <= 9'd0;
      apt_trip <= 1'b0;
    end else begin
      apt_value <= apt_second_value;
      apt_count <= apt_second_count;
      apt_index <= apt_second_index;
      apt_trip <= (pair_valid[0] && apt_first_count >= apt_cutoff_seen)
                  || (pair_valid[1] && apt_second_count >= apt_cutoff_seen);
    end
  end

  // ALARMS, X+2

  // A trip wins over a clear at the same edge.
  always_ff @(posedge clk) begin
    if (reset) begin
      alarm <= 2'd0;
    end else if (cfg_write && cfg_address == ALARM_ADDRESS) begin
      alarm <= (alarm & ~cfg_wdata[1:0]) | {apt_trip, rct_trip};
    end else begin
      alarm <= alarm | {apt_trip, rct_trip};
    end
  end

  assign health_alarm = |alarm;

endmodule
