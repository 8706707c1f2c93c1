// Clock divider gates, ring clock mux and reset synchronizers.
module qsmp_clkgen (
  input  logic       clk_core,
  input  logic       rst_core_n,
  input  logic       clk_ring,
  input  logic       rst_ring_n,
  input  logic       scan_mode,
  output logic       clk_div2,
  output logic       clk_div4,
  output logic       clk_ring_int,
  output logic       core_reset,
  output logic       div2_reset,
  output logic       div4_reset,
  output logic       ring_reset,
  output logic [1:0] divider_count
);

  logic [3:0] quiet;            // core reset edges seen, up to four
  logic       run;
  logic [1:0] count;
  logic       enable_div2;
  logic       enable_div4;
  logic [1:0] div2_reset_pipe;
  logic [1:0] div4_reset_pipe;

  // CORE RESET

  qsmp_reset_sync core_reset_sync (
    .clk     (clk_core),
    .reset_n (rst_core_n),
    .reset   (core_reset)
  );

  // DIVIDER

  // On entry to a core reset the gates stop until the quiet register fills,
  // then the count restarts from zero while the reset is still asserted. No
  // divided edge is ever closer than its nominal period.
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      quiet <= {quiet[2:0], 1'b1};
    end else begin
      quiet <= 4'b0000;
    end
  end

  assign run = !core_reset || quiet[3];

  always_ff @(posedge clk_core) begin
    if (run) begin
      count <= count + 2'd1;
    end else begin
      count <= 2'd0;
    end
  end

  assign enable_div2 = run && count[0];
  assign enable_div4 = run && count == 2'd3;
  assign divider_count = count;

  // DIVIDED CLOCKS

  qsmp_icg div2_gate (
    .clk         (clk_core),
    .enable      (enable_div2),
    .test_enable (scan_mode),
    .gated_clk   (clk_div2)
  );

  qsmp_icg div4_gate (
    .clk         (clk_core),
    .enable      (enable_div4),
    .test_enable (scan_mode),
    .gated_clk   (clk_div4)
  );

  // DIVIDED RESETS

  always_ff @(posedge clk_div2) begin
    div2_reset_pipe <= {div2_reset_pipe[0], core_reset};
  end

  always_ff @(posedge clk_div4) begin
    div4_reset_pipe <= {div4_reset_pipe[0], core_reset};
  end

  assign div2_reset = div2_reset_pipe[1];
  assign div4_reset = div4_reset_pipe[1];

  // RING CLOCK AND RESET

  qsmp_clock_mux ring_clock_mux (
    .functional_clk (clk_ring),
    .test_clk       (clk_core),
    .test_mode      (scan_mode),
    .clk            (clk_ring_int)
  );

  qsmp_reset_sync ring_reset_sync (
    .clk     (clk_ring_int),
    .reset_n (rst_ring_n),
    .reset   (ring_reset)
  );

endmodule
