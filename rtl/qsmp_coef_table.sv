// One coefficient table, a single-port 64 by 21 SRAM read every core cycle.
module qsmp_coef_table (
  input  logic        clk,
  input  logic [5:0]  address,
  input  logic        write_enable,
  input  logic [20:0] write_data,
  output logic [20:0] read_data
);

  fakeram7_64x21 ram (
    .clk     (clk),
    .ce_in   (1'b1),
    .addr_in (address),
    .we_in   (write_enable),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
