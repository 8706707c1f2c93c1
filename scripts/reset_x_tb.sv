`timescale 1ns/1ps

module reset_x_tb;

  localparam int CORE_LINES = 65536;
  localparam int RING_LINES = 4096;
  localparam int OUTPUTS = 6;
  localparam int PRINT_LIMIT = 4;

  // PORTS
  // Every input is defined from time zero. The state inside starts at X.
  logic        clk_core      = 1'b0;
  logic        rst_core_n    = 1'b0;
  logic [39:0] adc_data      = '0;
  logic        adc_valid     = 1'b0;
  logic        clk_ring      = 1'b0;
  logic        rst_ring_n    = 1'b0;
  logic [7:0]  ring_in_data  = '0;
  logic        ring_in_valid = 1'b0;
  logic        scan_mode     = 1'b0;
  logic        scan_en       = 1'b0;
  logic [7:0]  scan_in       = '0;
  wire  [63:0] east_data;
  wire         east_valid;
  wire  [15:0] east_block;
  wire         east_alarm;
  wire         clk_east;
  wire  [7:0]  ring_out_data;
  wire         ring_out_valid;
  wire  [7:0]  scan_out;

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
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // STIMULUS
  logic [41:0] core_lines [CORE_LINES];   // rst_core_n 41, adc_valid 40, adc_data 39:0
  logic [9:0]  ring_lines [RING_LINES];   // rst_ring_n 9, ring_in_valid 8, ring_in_data 7:0
  int core_cycles;
  int ring_cycles;
  longint core_from_ps;                   // core side judged after this time
  longint ring_from_ps;                   // ring side judged after this time

  // RESULTS
  string names [OUTPUTS] = '{"east_valid", "east_alarm", "east_block", "clk_east", "scan_out", "ring_out_valid"};
  int unknown [OUTPUTS];
  int samples [OUTPUTS];
  longint last_unknown [OUTPUTS];
  int east_valid_high = 0;
  int east_alarm_high = 0;
  int ring_valid_high = 0;
  int data_unknown = 0;

  // Unknown samples count only inside the judged window. The last unknown
  // sample is kept from time zero, so that the report shows when each output
  // became defined.
  task automatic judge(int index, bit is_unknown, longint time_ps, bit judged);
    if (judged) samples[index]++;
    if (is_unknown) begin
      last_unknown[index] = time_ps;
      if (judged) begin
        if (unknown[index] < PRINT_LIMIT) $display("@@ unknown %s %0d", names[index], time_ps);
        unknown[index]++;
      end
    end
  endtask

  // $realtime goes through a real variable, so the picoseconds are exact.
  function automatic longint now_ps();
    real now_ns;
    now_ns = $realtime;
    return longint'(now_ns * 1000.0);
  endfunction

  task automatic sample(longint time_ps);
    bit core_side;
    bit ring_side;
    core_side = time_ps > core_from_ps;
    ring_side = time_ps > ring_from_ps;
    judge(0, $isunknown(east_valid), time_ps, core_side);
    judge(1, $isunknown(east_alarm), time_ps, core_side);
    judge(2, $isunknown(east_block), time_ps, core_side);
    judge(3, $isunknown(clk_east), time_ps, core_side);
    judge(4, $isunknown(scan_out), time_ps, core_side);
    judge(5, $isunknown(ring_out_valid), time_ps, ring_side);
    if (core_side && east_valid === 1'b1) east_valid_high++;
    if (core_side && east_alarm === 1'b1) east_alarm_high++;
    if (core_side && east_valid === 1'b1 && $isunknown(east_data)) data_unknown++;
    if (ring_side && ring_out_valid === 1'b1) ring_valid_high++;
    if (ring_side && ring_out_valid === 1'b1 && $isunknown(ring_out_data)) data_unknown++;
  endtask

  // CLOCKS
  // Core edge n at n + 0.5 ns and ring edge k at 20 k + 10 ns. Both sides are
  // judged just before each rising and each falling core edge.
  task automatic drive_core();
    for (int n = 0; n < core_cycles; n++) begin
      #0.1 {rst_core_n, adc_valid, adc_data} = core_lines[n];
      #0.3 sample(now_ps());
      #0.1 clk_core = 1'b1;
      #0.4 sample(now_ps());
      #0.1 clk_core = 1'b0;
    end
  endtask

  task automatic drive_ring();
    for (int k = 0; k < ring_cycles; k++) begin
      #5 {rst_ring_n, ring_in_valid, ring_in_data} = ring_lines[k];
      #5 clk_ring = 1'b1;
      #10 clk_ring = 1'b0;
    end
  endtask

  initial begin
    for (int i = 0; i < OUTPUTS; i++) begin
      unknown[i] = 0;
      samples[i] = 0;
      last_unknown[i] = -1;
    end
    if (!$value$plusargs("core_cycles=%d", core_cycles) || !$value$plusargs("ring_cycles=%d", ring_cycles) ||
        !$value$plusargs("core_from_ps=%d", core_from_ps) || !$value$plusargs("ring_from_ps=%d", ring_from_ps)) begin
      $display("@@ error missing plusargs");
      $finish;
    end
    $readmemh("core.hex", core_lines);
    $readmemh("ring.hex", ring_lines);
    fork
      drive_ring();
    join_none
    drive_core();

    for (int i = 0; i < OUTPUTS; i++)
      $display("@@ output %s %0d %0d %0d", names[i], samples[i], unknown[i], last_unknown[i]);
    $display("@@ activity %0d %0d %0d %0d", east_valid_high, east_alarm_high, ring_valid_high, data_unknown);
    $display("@@ end");
    $finish;
  end

endmodule
