// PI loop filter and NCO of the pulse-phase tracking loop.
module qsmp_loop (
  input  logic               clk,
  input  logic               reset,
  input  logic signed [12:0] detector_error,
  input  logic               cfg_write,
  input  logic               cfg_read,
  input  logic [15:0]        cfg_address,
  input  logic [31:0]        cfg_wdata,
  output logic signed [19:0] theta,
  output logic               pulse_slip,
  output logic               pulse_early,
  output logic [31:0]        cfg_rdata
);

  localparam logic [15:0] STEP_ADDRESS = 16'h0100;
  localparam logic [15:0] GAIN_ADDRESS = 16'h0101;
  localparam logic [15:0] THETA_ADDRESS = 16'h0102;
  localparam logic [15:0] INTEGRATOR_ADDRESS = 16'h0103;
  localparam logic signed [19:0] THETA_RESET = 20'sh20000;  // 2.0 samples
  localparam logic signed [19:0] THETA_LOW = -20'sh08000;   // -h, 0.5 sample
  localparam int ROW_OFFSET = 8192 * 341;                     // 2^13 at row weights 1 to 256

  // Radix-4 Booth row: digit {b2, b1, b0} times the detector error, 14 bits, sign bit inverted.
  // The +1 that completes a negative digit is added separately.
  function automatic logic [13:0] booth_row(logic [2:0] bits, logic signed [12:0] error);
    logic        one;
    logic        two;
    logic [13:0] magnitude;
    logic [13:0] row;
    one = bits[1] ^ bits[0];
    two = bits[2] ? !bits[1] && !bits[0] : bits[1] && bits[0];
    magnitude = one ? 14'(error) : two ? {error, 1'b0} : 14'd0;
    row = magnitude ^ {14{bits[2]}};
    return {!row[13], row[12:0]};
  endfunction

  function automatic logic [1:0][28:0] add3(logic [28:0] a, logic [28:0] b, logic [28:0] c);
    return {(a & b | a & c | b & c) << 1, a ^ b ^ c};
  endfunction

  // Gain times error as a carry row and a sum row whose total is exact modulo
  // 2^29. The gain is unsigned, so its top digit is never negative.
  function automatic logic [1:0][28:0] gain_product(logic [7:0] gain, logic signed [12:0] error);
    logic [10:0]      bits;
    logic [5:0][28:0] rows;
    logic [1:0][28:0] first;
    logic [1:0][28:0] second;
    logic [1:0][28:0] third;
    bits = {2'b00, gain, 1'b0};
    rows[0] = 29'(booth_row(bits[2:0], error));
    for (int j = 1; j < 5; j++) begin
      rows[j] = (29'(booth_row(bits[2 * j +: 3], error)) << (2 * j)) | (29'(bits[2 * j]) << (2 * j - 2));
    end
    rows[5] = -29'(ROW_OFFSET);
    first = add3(rows[0], rows[1], rows[2]);
    second = add3(rows[3], rows[4], rows[5]);
    third = add3(first[0], first[1], second[0]);
    return add3(third[0], third[1], second[1]);
  endfunction

  logic [15:0]        step;
  logic [7:0]         kp;
  logic [7:0]         ki;
  logic [1:0][28:0]   kp_product;   // sum in row 0, carry in row 1
  logic [1:0][28:0]   ki_product;
  logic signed [19:0] integrator;
  logic signed [20:0] loop_sum;
  logic [5:0]         slip_delay;   // bit 0 at E_c to bit 5 at E_c+5
  logic [5:0]         early_delay;

  // REGISTERS

  always_ff @(posedge clk) begin
    if (reset) begin
      step <= '0;
    end else if (cfg_write && cfg_address == STEP_ADDRESS) begin
      step <= cfg_wdata[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      kp <= '0;
      ki <= '0;
    end else if (cfg_write && cfg_address == GAIN_ADDRESS) begin
      kp <= cfg_wdata[7:0];
      ki <= cfg_wdata[15:8];
    end
  end

  always_comb begin
    cfg_rdata = '0;
    if (cfg_read) begin
      case (cfg_address)
        STEP_ADDRESS:       cfg_rdata = {16'd0, step};
        GAIN_ADDRESS:       cfg_rdata = {16'd0, ki, kp};
        THETA_ADDRESS:      cfg_rdata = 32'(theta);
        INTEGRATOR_ADDRESS: cfg_rdata = 32'(integrator);
        default:            cfg_rdata = '0;
      endcase
    end
  end

  // LOOP FILTER PRODUCTS, E_c+9

  always_ff @(posedge clk) begin
    kp_product <= gain_product(kp, detector_error);
    ki_product <= gain_product(ki, detector_error);
  end

  // INTEGRATOR AND LOOP SUM, E_c+10

  // The products are not shifted down as carry-save rows. The integrator and
  // the step are shifted up instead, and the sums are taken from the top bits.
  // The integrator's increment Ki e / 256 is rounded to nearest, half up: the
  // constant 128 sits in bit 7 of the shifted integrator, which is zero.
  logic [1:0][28:0]   integrator_rows;
  logic [28:0]        integrator_total;  // 256 integrator + Ki e + 128
  logic signed [20:0] integrator_sum;
  logic [1:0][28:0]   step_rows;
  logic [1:0][28:0]   loop_rows;
  logic [24:0]        loop_total;        // 16 (step + integrator) + Kp e

  assign integrator_rows = add3((29'(integrator) << 8) | 29'd128, ki_product[0], ki_product[1]);
  assign integrator_total = integrator_rows[0] + integrator_rows[1];
  assign integrator_sum = integrator_total[28:8];

  assign step_rows = add3(29'(step) << 4, 29'(integrator) << 4, kp_product[0]);
  assign loop_rows = add3(step_rows[0], step_rows[1], kp_product[1]);
  assign loop_total = loop_rows[0][24:0] + loop_rows[1][24:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      integrator <= '0;
    end else if (integrator_sum[20] != integrator_sum[19]) begin
      integrator <= integrator_sum[20] ? -20'sh80000 : 20'sh7FFFF;
    end else begin
      integrator <= integrator_sum[19:0];
    end
  end

  always_ff @(posedge clk) begin
    loop_sum <= loop_total[24:4];
  end

  // NCO, E_c+11

  // From 4.0 up the wrap takes no step, because the step that crossed 4.0
  // was added in the cycle before. Below zero theta saturates and never wraps.
  logic signed [21:0] nco_sum;
  logic               wrap;
  logic               below;
  logic               above;

  assign nco_sum = 22'(theta) + 22'(loop_sum);
  assign wrap = !theta[19] && theta[18];
  assign below = nco_sum[21] && !(&nco_sum[20:15]);
  assign above = !nco_sum[21] && (nco_sum[20] || nco_sum[19]);

  always_ff @(posedge clk) begin
    if (reset) begin
      theta <= THETA_RESET;
    end else if (wrap) begin
      theta <= {2'b00, theta[17:0]};
    end else if (below) begin
      theta <= THETA_LOW;
    end else if (above) begin
      theta <= 20'sh7FFFF;
    end else begin
      theta <= nco_sum[19:0];
    end
  end

  // SLIP AND EARLY FLAGS, E_c TO E_c+5

  always_ff @(posedge clk) begin
    if (reset) begin
      slip_delay <= '0;
      early_delay <= '0;
    end else begin
      slip_delay <= {slip_delay[4:0], wrap};
      early_delay <= {early_delay[4:0], theta[19]};
    end
  end

  assign pulse_slip = slip_delay[5];
  assign pulse_early = early_delay[5];

endmodule
