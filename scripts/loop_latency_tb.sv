`timescale 1ns/1ps

module loop_latency_tb;

  localparam int CORE_LINES = 16384;
  localparam int RING_LINES = 1024;
  localparam int WATCH = 40;               // core edges watched after the disturbance

  logic        clk_core      = 1'b0;
  logic        rst_core_n    = 1'b0;
  logic [39:0] adc_data      = '0;
  logic        adc_valid     = 1'b0;
  logic        clk_ring      = 1'b0;
  logic        rst_ring_n    = 1'b0;
  logic [7:0]  ring_in_data  = '0;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  scan_in       = '0;

  // REFERENCE AND DISTURBED COPIES
  // Both copies see the same ports. One register of the disturbed copy is
  // forced for one cycle, and the other copy shows what it would have held.
  for (genvar copy = 0; copy < 2; copy++) begin : copies
    wire [63:0] east_data;
    wire        east_valid;
    wire [15:0] east_block;
    wire        east_alarm;
    wire        clk_east;
    wire [7:0]  ring_out_data;
    wire        ring_out_valid;
    wire [7:0]  scan_out;

    qsmp dut (
      .clk_core       (clk_core),
      .rst_core_n     (rst_core_n),
      .adc_data       (adc_data),
      .adc_valid      (adc_valid),
      .east_data      (east_data),
      .east_valid     (east_valid),
      .east_block     (east_block),
      .east_alarm     (east_alarm),
      .clk_east       (clk_east),
      .clk_ring       (clk_ring),
      .rst_ring_n     (rst_ring_n),
      .ring_in_data   (ring_in_data),
      .ring_in_valid  (ring_in_valid),
      .ring_out_data  (ring_out_data),
      .ring_out_valid (ring_out_valid),
      .scan_mode      (1'b0),
      .scan_en        (1'b0),
      .scan_in        (scan_in),
      .scan_out       (scan_out)
    );
  end

  // TABLE CONTENTS
  // The kit's table model turns every row unknown while its address is
  // unknown, so the rows are loaded once the reset has settled the address.
  for (genvar lane = 0; lane < 4; lane++) begin : loads
    for (genvar table_index = 0; table_index < 2; table_index++) begin : tables
      initial begin
        #300;
        $readmemh($sformatf("coef%0d.hex", table_index), copies[0].dut.lanes[lane].u_lane.tables[table_index].coef_table.ram.mem);
        $readmemh($sformatf("coef%0d.hex", table_index), copies[1].dut.lanes[lane].u_lane.tables[table_index].coef_table.ram.mem);
      end
    end
  end

  logic [41:0] core_lines [CORE_LINES];
  logic [9:0]  ring_lines [RING_LINES];
  int core_cycles;
  int ring_cycles;
  int disturb;                             // core edge after which the detector register is forced
  int step;
  logic signed [12:0] forced;

  task automatic drive_ring();
    for (int k = 0; k < ring_cycles; k++) begin
      #5 {rst_ring_n, ring_in_valid, ring_in_data} = ring_lines[k];
      #5 clk_ring = 1'b1;
      #10 clk_ring = 1'b0;
    end
  endtask

  // Core edge n rises at n + 0.5 ns. The registers are read 0.4 ns after it.
  task automatic drive_core();
    logic signed [12:0] reference;
    logic signed [12:0] disturbed;
    logic signed [19:0] theta_reference;
    logic signed [19:0] theta_disturbed;
    for (int n = 0; n < core_cycles; n++) begin
      #0.1 {rst_core_n, adc_valid, adc_data} = core_lines[n];
      #0.4 clk_core = 1'b1;
      #0.1;
      if (n == disturb) begin
        forced = copies[0].dut.u_mf_ted.detector_error + 13'(step);
        force copies[1].dut.u_mf_ted.detector_error = forced;
        $display("@@ disturb %0d %0d %0d", n, copies[0].dut.u_mf_ted.detector_error, forced);
      end
      #0.3;
      reference = copies[0].dut.u_mf_ted.detector_error;
      disturbed = copies[1].dut.u_mf_ted.detector_error;
      theta_reference = copies[0].dut.u_loop.theta;
      theta_disturbed = copies[1].dut.u_loop.theta;
      if (n >= disturb - 4 && n <= disturb + WATCH)
        $display("@@ edge %0d %0d %0d %0d %0d", n, reference, disturbed, theta_reference, theta_disturbed);
      else if (n < disturb && (reference !== disturbed || theta_reference !== theta_disturbed))
        $display("@@ apart %0d", n);
      // Released before the next edge, so the register keeps the forced value for exactly one cycle.
      if (n == disturb) release copies[1].dut.u_mf_ted.detector_error;
      #0.1 clk_core = 1'b0;
    end
  endtask

  initial begin
    if (!$value$plusargs("core_cycles=%d", core_cycles) || !$value$plusargs("ring_cycles=%d", ring_cycles) ||
        !$value$plusargs("disturb=%d", disturb) || !$value$plusargs("step=%d", step)) begin
      $display("@@ error missing plusargs");
      $finish;
    end
    $readmemh("core.hex", core_lines);
    $readmemh("ring.hex", ring_lines);
    fork
      drive_ring();
    join_none
    drive_core();
    $display("@@ end");
    $finish;
  end

endmodule
