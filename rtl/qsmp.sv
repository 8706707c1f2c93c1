// Pulsed phase-noise interferometer sampler, top level.
module qsmp #(
  parameter int TAPS = 4
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic [39:0] adc_data,
  input  logic        adc_valid,
  output logic [63:0] east_data,
  output logic        east_valid,
  output logic [15:0] east_block,
  output logic        east_alarm,
  output logic        clk_east,
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Clocks and resets
  logic        clk_div2;
  logic        clk_div4;
  logic        clk_ring_int;
  logic        core_reset;
  logic        div2_reset;
  logic        div4_reset;
  logic        ring_reset;
  logic [1:0]  divider_count;

  // Register buses
  logic        core_cfg_write;
  logic        core_cfg_read;
  logic [15:0] core_cfg_address;
  logic [31:0] core_cfg_wdata;
  logic [31:0] core_cfg_rdata;
  logic        div2_cfg_write;
  logic        div2_cfg_read;
  logic [15:0] div2_cfg_address;
  logic [31:0] div2_cfg_wdata;
  logic [31:0] div2_cfg_rdata;
  logic        div4_cfg_write;
  logic        div4_cfg_read;
  logic [15:0] div4_cfg_address;
  logic [31:0] div4_cfg_wdata;
  logic [31:0] div4_cfg_rdata;
  logic [31:0] loop_rdata;
  logic [3:0][31:0] lane_rdata;
  logic [31:0] mf_ted_rdata;
  logic [31:0] quant_rdata;
  logic [31:0] health_rdata;
  logic [31:0] extract_rdata;
  logic [31:0] hist_rdata;
  logic [31:0] entropy_rdata;

  // Core data path
  logic [159:0] window_data;
  logic [3:0]   window_valid;
  logic [19:0]  theta;
  logic         pulse_slip;
  logic         pulse_early;
  logic [3:0][11:0] lane_value;
  logic [3:0]   lane_valid;
  logic [3:0]   lane_held;
  logic [21:0]  y;
  logic         pulse;
  logic         early;
  logic [12:0]  detector_error;
  logic         sample_valid;
  logic [7:0]   sample_data;
  logic         sample_early;

  // Divided data path
  logic [1:0]   pair_valid;
  logic [15:0]  pair_data;
  logic [1:0]   pair_early;
  logic [3:0]   quad_valid;
  logic [31:0]  quad_data;
  logic         health_alarm;
  logic         block_valid;
  logic [191:0] block_hash;
  logic [15:0]  block_index;
  logic         block_enabled;
  logic         block_bypass;
  logic         extract_enable;
  logic         scan_valid;
  logic         scan_first;
  logic         scan_last;
  logic [20:0]  scan_sum_even;
  logic [20:0]  scan_sum_odd;
  logic [4:0]   scan_window;
  logic         window_done;
  logic         window_pass;

  // Ring transfers
  logic         core_reset_seen;
  logic [2:0]   port_start;
  logic         port_write;
  logic [15:0]  port_address;
  logic [31:0]  port_wdata;
  logic [2:0]   port_ready;
  logic [2:0]   port_refused;
  logic [95:0]  port_rdata;

  // CLOCKS AND RESETS

  qsmp_clkgen u_clkgen (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_ring      (clk_ring),
    .rst_ring_n    (rst_ring_n),
    .scan_mode     (scan_mode),
    .clk_div2      (clk_div2),
    .clk_div4      (clk_div4),
    .clk_ring_int  (clk_ring_int),
    .core_reset    (core_reset),
    .div2_reset    (div2_reset),
    .div4_reset    (div4_reset),
    .ring_reset    (ring_reset),
    .divider_count (divider_count)
  );

  assign clk_east = clk_div2;

  // ADC PORT AND WINDOW

  qsmp_adc_in u_adc_in (
    .clk          (clk_core),
    .reset        (core_reset),
    .adc_data     (adc_data),
    .adc_valid    (adc_valid),
    .window_data  (window_data),
    .window_valid (window_valid)
  );

  // LANES

  for (genvar i = 0; i < 4; i++) begin : lanes
    qsmp_lane #(
      .LANE (i),
      .TAPS (TAPS)
    ) u_lane (
      .clk          (clk_core),
      .reset        (core_reset),
      .theta        (theta),
      .window_data  (window_data),
      .window_valid (window_valid),
      .cfg_write    (core_cfg_write),
      .cfg_read     (core_cfg_read),
      .cfg_address  (core_cfg_address),
      .cfg_wdata    (core_cfg_wdata),
      .lane_value   (lane_value[i]),
      .lane_valid   (lane_valid[i]),
      .lane_held    (lane_held[i]),
      .cfg_rdata    (lane_rdata[i])
    );
  end

  // DETECTOR AND LOOP

  qsmp_mf_ted u_mf_ted (
    .clk            (clk_core),
    .reset          (core_reset),
    .lane_value     (lane_value),
    .lane_valid     (lane_valid),
    .lane_held      (lane_held),
    .pulse_slip     (pulse_slip),
    .pulse_early    (pulse_early),
    .cfg_write      (core_cfg_write),
    .cfg_read       (core_cfg_read),
    .cfg_address    (core_cfg_address),
    .cfg_wdata      (core_cfg_wdata),
    .y              (y),
    .pulse          (pulse),
    .early          (early),
    .detector_error (detector_error),
    .cfg_rdata      (mf_ted_rdata)
  );

  qsmp_loop u_loop (
    .clk            (clk_core),
    .reset          (core_reset),
    .detector_error (detector_error),
    .cfg_write      (core_cfg_write),
    .cfg_read       (core_cfg_read),
    .cfg_address    (core_cfg_address),
    .cfg_wdata      (core_cfg_wdata),
    .theta          (theta),
    .pulse_slip     (pulse_slip),
    .pulse_early    (pulse_early),
    .cfg_rdata      (loop_rdata)
  );

  // QUANTIZER AND SLOTS

  qsmp_quant u_quant (
    .clk          (clk_core),
    .reset        (core_reset),
    .y            (y),
    .pulse        (pulse),
    .early        (early),
    .cfg_write    (core_cfg_write),
    .cfg_read     (core_cfg_read),
    .cfg_address  (core_cfg_address),
    .cfg_wdata    (core_cfg_wdata),
    .sample_valid (sample_valid),
    .sample_data  (sample_data),
    .sample_early (sample_early),
    .cfg_rdata    (quant_rdata)
  );

  qsmp_xfer u_xfer (
    .clk_core      (clk_core),
    .clk_div2      (clk_div2),
    .clk_div4      (clk_div4),
    .core_reset    (core_reset),
    .div2_reset    (div2_reset),
    .div4_reset    (div4_reset),
    .divider_count (divider_count),
    .sample_valid  (sample_valid),
    .sample_data   (sample_data),
    .sample_early  (sample_early),
    .pair_valid    (pair_valid),
    .pair_data     (pair_data),
    .pair_early    (pair_early),
    .quad_valid    (quad_valid),
    .quad_data     (quad_data)
  );

  // HEALTH TESTS, EXTRACTOR AND EAST PORT

  qsmp_health u_health (
    .clk          (clk_div2),
    .reset        (div2_reset),
    .pair_valid   (pair_valid),
    .pair_data    (pair_data),
    .cfg_write    (div2_cfg_write),
    .cfg_read     (div2_cfg_read),
    .cfg_address  (div2_cfg_address),
    .cfg_wdata    (div2_cfg_wdata),
    .health_alarm (health_alarm),
    .cfg_rdata    (health_rdata)
  );

  qsmp_extract u_extract (
    .clk            (clk_div2),
    .reset          (div2_reset),
    .pair_valid     (pair_valid),
    .pair_data      (pair_data),
    .pair_early     (pair_early),
    .cfg_write      (div2_cfg_write),
    .cfg_read       (div2_cfg_read),
    .cfg_address    (div2_cfg_address),
    .cfg_wdata      (div2_cfg_wdata),
    .block_valid    (block_valid),
    .block_hash     (block_hash),
    .block_index    (block_index),
    .block_enabled  (block_enabled),
    .block_bypass   (block_bypass),
    .extract_enable (extract_enable),
    .cfg_rdata      (extract_rdata)
  );

  qsmp_east u_east (
    .clk           (clk_div2),
    .reset         (div2_reset),
    .core_reset    (core_reset),
    .block_valid   (block_valid),
    .block_hash    (block_hash),
    .block_index   (block_index),
    .block_enabled (block_enabled),
    .block_bypass  (block_bypass),
    .health_alarm  (health_alarm),
    .window_done   (window_done),
    .window_pass   (window_pass),
    .east_data     (east_data),
    .east_valid    (east_valid),
    .east_block    (east_block),
    .east_alarm    (east_alarm)
  );

  // HISTOGRAMS AND ESTIMATOR

  qsmp_hist u_hist (
    .clk           (clk_div4),
    .reset         (div4_reset),
    .quad_valid    (quad_valid),
    .quad_data     (quad_data),
    .cfg_write     (div4_cfg_write),
    .cfg_read      (div4_cfg_read),
    .cfg_address   (div4_cfg_address),
    .cfg_wdata     (div4_cfg_wdata),
    .scan_valid    (scan_valid),
    .scan_first    (scan_first),
    .scan_last     (scan_last),
    .scan_sum_even (scan_sum_even),
    .scan_sum_odd  (scan_sum_odd),
    .scan_window   (scan_window),
    .cfg_rdata     (hist_rdata)
  );

  qsmp_entropy u_entropy (
    .clk           (clk_div4),
    .reset         (div4_reset),
    .scan_valid    (scan_valid),
    .scan_first    (scan_first),
    .scan_last     (scan_last),
    .scan_sum_even (scan_sum_even),
    .scan_sum_odd  (scan_sum_odd),
    .scan_window   (scan_window),
    .cfg_write     (div4_cfg_write),
    .cfg_read      (div4_cfg_read),
    .cfg_address   (div4_cfg_address),
    .cfg_wdata     (div4_cfg_wdata),
    .window_done   (window_done),
    .window_pass   (window_pass),
    .cfg_rdata     (entropy_rdata)
  );

  // CONFIGURATION RING

  qsmp_ring #(
    .TAPS (TAPS)
  ) u_ring (
    .clk             (clk_ring_int),
    .reset           (ring_reset),
    .ring_in_data    (ring_in_data),
    .ring_in_valid   (ring_in_valid),
    .ring_out_data   (ring_out_data),
    .ring_out_valid  (ring_out_valid),
    .core_reset      (core_reset),
    .extract_enable  (extract_enable),
    .core_reset_seen (core_reset_seen),
    .port_start      (port_start),
    .port_write      (port_write),
    .port_address    (port_address),
    .port_wdata      (port_wdata),
    .port_ready      (port_ready),
    .port_refused    (port_refused),
    .port_rdata      (port_rdata)
  );

  // Every unit drives zero on cfg_rdata unless it is addressed by a read.
  assign core_cfg_rdata = lane_rdata[0] | lane_rdata[1] | lane_rdata[2] | lane_rdata[3]
                        | mf_ted_rdata | loop_rdata | quant_rdata;
  assign div2_cfg_rdata = health_rdata | extract_rdata;
  assign div4_cfg_rdata = hist_rdata | entropy_rdata;

  qsmp_cfg_port #(
    .COEF_READ_DELAY (1'b1)
  ) u_core_port (
    .clk_ring               (clk_ring_int),
    .ring_reset             (ring_reset),
    .ring_destination_reset (core_reset_seen),
    .ring_start             (port_start[0]),
    .ring_write             (port_write),
    .ring_address           (port_address),
    .ring_wdata             (port_wdata),
    .ring_ready             (port_ready[0]),
    .ring_refused           (port_refused[0]),
    .ring_rdata             (port_rdata[31:0]),
    .clk                    (clk_core),
    .reset                  (core_reset),
    .cfg_write              (core_cfg_write),
    .cfg_read               (core_cfg_read),
    .cfg_address            (core_cfg_address),
    .cfg_wdata              (core_cfg_wdata),
    .cfg_rdata              (core_cfg_rdata)
  );

  // The divided domains leave a core reset after clk_core does, and enter it
  // later, so the clk_core reset seen by the ring covers them too.
  qsmp_cfg_port u_div2_port (
    .clk_ring               (clk_ring_int),
    .ring_reset             (ring_reset),
    .ring_destination_reset (core_reset_seen),
    .ring_start             (port_start[1]),
    .ring_write             (port_write),
    .ring_address           (port_address),
    .ring_wdata             (port_wdata),
    .ring_ready             (port_ready[1]),
    .ring_refused           (port_refused[1]),
    .ring_rdata             (port_rdata[63:32]),
    .clk                    (clk_div2),
    .reset                  (div2_reset),
    .cfg_write              (div2_cfg_write),
    .cfg_read               (div2_cfg_read),
    .cfg_address            (div2_cfg_address),
    .cfg_wdata              (div2_cfg_wdata),
    .cfg_rdata              (div2_cfg_rdata)
  );

  qsmp_cfg_port u_div4_port (
    .clk_ring               (clk_ring_int),
    .ring_reset             (ring_reset),
    .ring_destination_reset (core_reset_seen),
    .ring_start             (port_start[2]),
    .ring_write             (port_write),
    .ring_address           (port_address),
    .ring_wdata             (port_wdata),
    .ring_ready             (port_ready[2]),
    .ring_refused           (port_refused[2]),
    .ring_rdata             (port_rdata[95:64]),
    .clk                    (clk_div4),
    .reset                  (div4_reset),
    .cfg_write              (div4_cfg_write),
    .cfg_read               (div4_cfg_read),
    .cfg_address            (div4_cfg_address),
    .cfg_wdata              (div4_cfg_wdata),
    .cfg_rdata              (div4_cfg_rdata)
  );

  // SCAN

  // The chains are stitched in the layout.
  assign scan_out = 8'd0;

endmodule
