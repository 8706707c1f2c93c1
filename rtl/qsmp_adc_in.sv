// ADC port register and the four-word sample window of the lanes.
module qsmp_adc_in (
  input  logic         clk,
  input  logic         reset,
  input  logic [39:0]  adc_data,
  input  logic         adc_valid,
  output logic [159:0] window_data,
  output logic [3:0]   window_valid
);

  // Inverting the top bit of each sample turns offset binary into two's complement.
  localparam logic [39:0] SIGN_BITS = {4{10'b10_0000_0000}};

  logic [39:0] port_data;      // word c+2
  logic [39:0] next_data;      // word c+1
  logic [39:0] current_data;   // word c
  logic [39:0] previous_data;  // word c-1
  logic        port_valid;
  logic        next_valid;
  logic        current_valid;
  logic        previous_valid;

  // PORT REGISTER AND WORD REGISTERS

  always_ff @(posedge clk) begin
    if (reset) begin
      port_data <= '0;
      next_data <= '0;
      current_data <= '0;
      previous_data <= '0;
      port_valid <= 1'b0;
      next_valid <= 1'b0;
      current_valid <= 1'b0;
      previous_valid <= 1'b0;
    end else begin
      port_data <= adc_data ^ SIGN_BITS;
      next_data <= port_data;
      current_data <= next_data;
      previous_data <= current_data;
      port_valid <= adc_valid;
      next_valid <= port_valid;
      current_valid <= next_valid;
      previous_valid <= current_valid;
    end
  end

  // WINDOW

  assign window_data = {port_data, next_data, current_data, previous_data};
  assign window_valid = {port_valid, next_valid, current_valid, previous_valid};

endmodule
