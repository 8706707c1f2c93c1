// Min-entropy estimate of a closed histogram window and its threshold test.
module qsmp_entropy (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_valid,
  input  logic        scan_first,
  input  logic        scan_last,
  input  logic [20:0] scan_sum_even,
  input  logic [20:0] scan_sum_odd,
  input  logic [4:0]  scan_window,
  input  logic        cfg_write,
  input  logic        cfg_read,
  input  logic [15:0] cfg_address,
  input  logic [31:0] cfg_wdata,
  output logic        window_done,
  output logic        window_pass,
  output logic [31:0] cfg_rdata
);

  localparam logic [15:0] THRESHOLD_ADDRESS = 16'h0301;
  localparam logic [15:0] ENTROPY_ADDRESS = 16'h0302;

  logic [7:0]        threshold;
  logic [8:0]        entropy;

  logic [20:0]       pair_maximum;
  logic              pair_valid;
  logic              pair_first;
  logic              pair_last;
  logic [20:0]       maximum;
  logic              maximum_done;
  logic [24:0]       extended;
  logic [4:0]        leading_next;
  logic [3:0]        fraction_next;
  logic [4:0]        leading;            // L
  logic [3:0]        fraction;           // m
  logic              leading_done;
  logic [3:0]        log_fraction;
  logic signed [9:0] difference;
  logic [8:0]        estimate;
  logic              estimate_done;

  // REGISTERS

  always_ff @(posedge clk) begin
    if (reset) begin
      threshold <= 8'd0;
    end else if (cfg_write && cfg_address == THRESHOLD_ADDRESS) begin
      threshold <= cfg_wdata[7:0];
    end
  end

  always_comb begin
    cfg_rdata = 32'd0;
    if (cfg_read && cfg_address == THRESHOLD_ADDRESS) begin
      cfg_rdata = {24'd0, threshold};
    end
    if (cfg_read && cfg_address == ENTROPY_ADDRESS) begin
      cfg_rdata = {14'd0, window_pass, window_done, 7'd0, entropy};
    end
  end

  // MAXIMUM, Y+5 AND Y+6 FOR ROW 0

  always_ff @(posedge clk) begin
    if (reset) begin
      pair_valid <= 1'b0;
      pair_first <= 1'b0;
      pair_last <= 1'b0;
      maximum_done <= 1'b0;
    end else begin
      pair_valid <= scan_valid;
      pair_first <= scan_first;
      pair_last <= scan_last;
      maximum_done <= pair_last;
    end
  end

  always_ff @(posedge clk) begin
    pair_maximum <= scan_sum_odd > scan_sum_even ? scan_sum_odd : scan_sum_even;
    if (pair_first || (pair_valid && pair_maximum > maximum)) begin
      maximum <= pair_maximum;
    end
  end

  // LOG2, Y+134

  assign extended = {maximum, 4'd0};

  always_comb begin
    leading_next = 5'd0;
    fraction_next = 4'd0;
    for (int position = 0; position < 21; position++) begin
      if (maximum[position]) begin
        leading_next = 5'(position);
        fraction_next = extended[position +: 4];
      end
    end
  end

  always_ff @(posedge clk) begin
    leading <= leading_next;
    fraction <= fraction_next;
  end

  // 16 log2(1 + m/16), rounded
  always_comb begin
    case (fraction)
      4'd0: log_fraction = 4'd0;
      4'd1: log_fraction = 4'd1;
      4'd2: log_fraction = 4'd3;
      4'd3: log_fraction = 4'd4;
      4'd4: log_fraction = 4'd5;
      4'd5: log_fraction = 4'd6;
      4'd6: log_fraction = 4'd7;
      4'd7: log_fraction = 4'd8;
      4'd8: log_fraction = 4'd9;
      4'd9: log_fraction = 4'd10;
      4'd10: log_fraction = 4'd11;
      4'd11: log_fraction = 4'd12;
      4'd12: log_fraction = 4'd13;
      4'd13: log_fraction = 4'd14;
      default: log_fraction = 4'd15;
    endcase
  end

  // H, Y+135

  assign difference = 10'sd16 * (10'(scan_window) - 10'(leading)) - 10'(log_fraction);

  always_ff @(posedge clk) begin
    estimate <= difference < 0 ? 9'd0 : difference[8:0];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      leading_done <= 1'b0;
      estimate_done <= 1'b0;
    end else begin
      leading_done <= maximum_done;
      estimate_done <= leading_done;
    end
  end

  // ENTROPY REGISTER, Y+136

  always_ff @(posedge clk) begin
    if (reset) begin
      entropy <= 9'd0;
      window_done <= 1'b0;
      window_pass <= 1'b0;
    end else if (estimate_done) begin
      entropy <= estimate;
      window_done <= 1'b1;
      window_pass <= estimate >= 9'(threshold);
    end
  end

endmodule
