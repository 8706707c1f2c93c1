// Eight-bit quantizer of the matched filter output.
module qsmp_quant (
  input  logic               clk,
  input  logic               reset,
  input  logic signed [21:0] y,
  input  logic               pulse,
  input  logic               early,
  input  logic               cfg_write,
  input  logic               cfg_read,
  input  logic [15:0]        cfg_address,
  input  logic [31:0]        cfg_wdata,
  output logic               sample_valid,
  output logic [7:0]         sample_data,
  output logic               sample_early,
  output logic [31:0]        cfg_rdata
);

  localparam logic [15:0] QUANT_ADDRESS = 16'h0120;

  logic [3:0]         shift;
  logic [7:0]         offset;
  logic signed [21:0] shifted;
  logic signed [22:0] level;
  logic [7:0]         quantized;
  logic               quantized_valid;
  logic               quantized_early;

  // QUANT REGISTER

  always_ff @(posedge clk) begin
    if (reset) begin
      shift <= 4'd9;
      offset <= 8'h80;
    end else if (cfg_write && cfg_address == QUANT_ADDRESS) begin
      shift <= cfg_wdata[3:0];
      offset <= cfg_wdata[15:8];
    end
  end

  assign cfg_rdata = cfg_read && cfg_address == QUANT_ADDRESS ? {16'd0, offset, 4'd0, shift} : 32'd0;

  // QUANTIZER, E_c+8

  assign shifted = y >>> shift;
  assign level = 23'(shifted) + 23'(offset);

  always_ff @(posedge clk) begin
    if (level[22]) begin
      quantized <= 8'd0;
    end else if (|level[21:8]) begin
      quantized <= 8'd255;
    end else begin
      quantized <= level[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      quantized_valid <= 1'b0;
      quantized_early <= 1'b0;
    end else begin
      quantized_valid <= pulse;
      quantized_early <= early;
    end
  end

  // BALANCE REGISTER, E_c+9

  always_ff @(posedge clk) begin
    sample_data <= quantized;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sample_valid <= 1'b0;
      sample_early <= 1'b0;
    end else begin
      sample_valid <= quantized_valid;
      sample_early <= quantized_early;
    end
  end

endmodule
