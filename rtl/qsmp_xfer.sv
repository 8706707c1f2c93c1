// Slot registers on clk_core and their capture into clk_div2 and clk_div4.
module qsmp_xfer (
  input  logic        clk_core,
  input  logic        clk_div2,
  input  logic        clk_div4,
  input  logic        core_reset,
  input  logic        div2_reset,
  input  logic        div4_reset,
  input  logic [1:0]  divider_count,
  input  logic        sample_valid,
  input  logic [7:0]  sample_data,
  input  logic        sample_early,
  output logic [1:0]  pair_valid,
  output logic [15:0] pair_data,
  output logic [1:0]  pair_early,
  output logic [3:0]  quad_valid,
  output logic [31:0] quad_data
);

  // The slot registers form a shift line written at every core edge. At a
  // clk_div2 edge its first two stages hold slots 1 and 0, and at a clk_div4
  // edge its four stages hold lanes 3 to 0, so no slot select is decoded from
  // divider_count.

  logic [3:0] slot_valid;
  logic [7:0] slot_data [4];
  logic [1:0] slot_early;

  // SLOT REGISTERS, S

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      slot_valid <= 4'd0;
      slot_early <= 2'd0;
    end else begin
      slot_valid <= {slot_valid[2:0], sample_valid};
      slot_early <= {slot_early[0], sample_early};
    end
  end

  always_ff @(posedge clk_core) begin
    slot_data[0] <= sample_data;
    slot_data[1] <= slot_data[0];
    slot_data[2] <= slot_data[1];
    slot_data[3] <= slot_data[2];
  end

  // PAIR CAPTURE, X = D2(S)

  always_ff @(posedge clk_div2) begin
    if (div2_reset) begin
      pair_valid <= 2'd0;
      pair_early <= 2'd0;
    end else begin
      pair_valid <= {slot_valid[0], slot_valid[1]};
      pair_early <= {slot_early[0], slot_early[1]};
    end
  end

  always_ff @(posedge clk_div2) begin
    pair_data <= {slot_data[0], slot_data[1]};
  end

  // QUAD CAPTURE, Y = D4(S)

  always_ff @(posedge clk_div4) begin
    if (div4_reset) begin
      quad_valid <= 4'd0;
    end else begin
      quad_valid <= {slot_valid[0], slot_valid[1], slot_valid[2], slot_valid[3]};
    end
  end

  always_ff @(posedge clk_div4) begin
    quad_data <= {slot_data[0], slot_data[1], slot_data[2], slot_data[3]};
  end

endmodule
