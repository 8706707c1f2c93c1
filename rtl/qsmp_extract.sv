// Toeplitz extractor hashing 40-sample raw blocks to 192 bits.
module qsmp_extract (
  input  logic         clk,
  input  logic         reset,
  input  logic [1:0]   pair_valid,
  input  logic [15:0]  pair_data,
  input  logic [1:0]   pair_early,
  input  logic         cfg_write,
  input  logic         cfg_read,
  input  logic [15:0]  cfg_address,
  input  logic [31:0]  cfg_wdata,
  output logic         block_valid,
  output logic [191:0] block_hash,
  output logic [15:0]  block_index,
  output logic         block_enabled,
  output logic         block_bypass,
  output logic         extract_enable,
  output logic [31:0]  cfg_rdata
);

  localparam logic [15:0] CONTROL_ADDRESS = 16'h0200;
  localparam logic [11:0] SEED_PAGE = 12'h021;
  localparam logic [5:0]  LAST_POSITION = 6'd39;

  logic         enable;
  logic         enable_seen;             // as seen at the capture edge
  logic [510:0] seed;
  logic [511:0] seed_words;

  logic         any_valid;
  logic         both_valid;
  logic [7:0]   lone_data;
  logic         close_first;
  logic         close_second;
  logic         open_second;
  logic [5:0]   position;                // block offset of the next sample
  logic [5:0]   position_next;
  logic         block_open_enabled;      // enable seen at every capture of the open block

  logic [7:0]   first_data;
  logic [7:0]   second_data;
  logic [7:0]   open_data;
  logic         pack_close;
  logic         pack_fresh;              // working copy selects, one-hot
  logic         pack_open;
  logic         pack_one;
  logic         pack_two;
  logic         pack_hold;
  logic         pack_enabled;
  logic         pack_bypass;

  logic [510:0] working;
  logic [191:0] first_term;
  logic [191:0] second_term;
  logic [191:0] open_term;
  logic [191:0] accumulator;
  logic [191:0] block_sum;
  logic         accumulate_close;
  logic [15:0]  block_count;

  // EXT_CTRL AND SEED

  always_ff @(posedge clk) begin
    if (reset) begin
      enable <= 1'b0;
    end else if (cfg_write && cfg_address == CONTROL_ADDRESS) begin
      enable <= cfg_wdata[0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      enable_seen <= 1'b0;
    end else begin
      enable_seen <= enable;
    end
  end

  assign extract_enable = enable;

  always_ff @(posedge clk) begin
    if (reset) begin
      seed <= '0;
    end else if (cfg_write && cfg_address[15:4] == SEED_PAGE) begin
      for (int word = 0; word < 15; word++) begin
        if (cfg_address[3:0] == 4'(word)) begin
          seed[32 * word +: 32] <= cfg_wdata;
        end
      end
      if (cfg_address[3:0] == 4'd15) begin
        seed[510:480] <= cfg_wdata[30:0];
      end
    end
  end

  assign seed_words = {1'b0, seed};

  always_comb begin
    cfg_rdata = 32'd0;
    if (cfg_read && cfg_address == CONTROL_ADDRESS) begin
      cfg_rdata = {31'd0, enable};
    end
    if (cfg_read && cfg_address[15:4] == SEED_PAGE) begin
      cfg_rdata = seed_words[32 * cfg_address[3:0] +: 32];
    end
  end

  // PACK AND PULSE INDEX, X+1

  assign any_valid = |pair_valid;
  assign both_valid = &pair_valid;
  assign lone_data = pair_valid[0] ? pair_data[7:0] : pair_data[15:8];

  assign close_first = any_valid && position == LAST_POSITION;
  assign close_second = both_valid && position == LAST_POSITION - 6'd1;
  assign open_second = close_first && both_valid;

  always_comb begin
    if (open_second) begin
      position_next = 6'd1;
    end else if (close_first || close_second) begin
      position_next = 6'd0;
    end else begin
      position_next = position + 6'(pair_valid[0]) + 6'(pair_valid[1]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      position <= 6'd0;
      block_open_enabled <= 1'b1;
    end else begin
      position <= position_next;
      if (open_second) begin
        block_open_enabled <= enable_seen;
      end else if (close_first || close_second) begin
        block_open_enabled <= 1'b1;
      end else if (any_valid) begin
        block_open_enabled <= block_open_enabled && enable_seen;
      end
    end
  end

  // The second sample of a cycle goes through the main column array unless it
  // opens a new block, in which case it takes the column set wired from the seed.
  always_ff @(posedge clk) begin
    if (reset) begin
      first_data <= 8'd0;
      second_data <= 8'd0;
      open_data <= 8'd0;
      pack_close <= 1'b0;
      pack_fresh <= 1'b1;
      pack_open <= 1'b0;
      pack_one <= 1'b0;
      pack_two <= 1'b0;
      pack_hold <= 1'b0;
      pack_enabled <= 1'b0;
      pack_bypass <= 1'b0;
    end else begin
      first_data <= any_valid ? lone_data : 8'd0;
      second_data <= both_valid && !close_first ? pair_data[15:8] : 8'd0;
      open_data <= open_second ? pair_data[15:8] : 8'd0;
      pack_close <= close_first || close_second;
      pack_fresh <= position_next == 6'd0;
      pack_open <= open_second;
      pack_one <= position_next != 6'd0 && any_valid && !both_valid;
      pack_two <= position_next != 6'd0 && both_valid && !open_second;
      pack_hold <= position_next != 6'd0 && !any_valid;
      pack_enabled <= block_open_enabled && enable_seen;
      pack_bypass <= close_first && pair_valid[0] && pair_early[0];
    end
  end

  // ACCUMULATE AND CLOSE, X+2

  // The working copy holds seed bit j - 8m at index j while the next sample is
  // at block offset m, so the column array reads fixed indices. It follows the
  // seed while the open block is empty, so a block hashes with the seed that
  // was in place at its first sample.
  always_ff @(posedge clk) begin
    working <= ({511{pack_fresh}} & seed)
               | ({511{pack_open}} & {seed[502:0], 8'd0})
               | ({511{pack_one}} & {working[502:0], 8'd0})
               | ({511{pack_two}} & {working[494:0], 16'd0})
               | ({511{pack_hold}} & working);
  end

  always_comb begin
    for (int row = 0; row < 192; row++) begin
      first_term[row] = 1'b0;
      second_term[row] = 1'b0;
      open_term[row] = 1'b0;
      for (int column = 0; column < 8; column++) begin
        first_term[row] = first_term[row] ^ (working[row + 319 - column] & first_data[column]);
        second_term[row] = second_term[row] ^ (working[row + 311 - column] & second_data[column]);
        open_term[row] = open_term[row] ^ (seed[row + 319 - column] & open_data[column]);
      end
    end
  end

  assign block_sum = accumulator ^ first_term ^ second_term;

  // At a close the block's sum goes to the block register and the
  // accumulator restarts with the opening term, which is zero unless a new
  // block opens in the same cycle. The accumulator has no reset, because the
  // first block after a core reset always closes before the first window and
  // is dropped.
  always_ff @(posedge clk) begin
    if (pack_close) begin
      accumulator <= open_term;
    end else begin
      accumulator <= block_sum;
    end
  end

  // BLOCK REGISTER, X+3

  // The block fields are written at the close edge and hold until the next
  // block closes, at least 19 cycles on, so only the valid pulse is delayed.
  always_ff @(posedge clk) begin
    if (pack_close) begin
      block_hash <= block_sum;
      block_index <= block_count;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      accumulate_close <= 1'b0;
      block_valid <= 1'b0;
      block_enabled <= 1'b0;
      block_bypass <= 1'b0;
      block_count <= 16'd0;
    end else begin
      accumulate_close <= pack_close;
      block_valid <= accumulate_close;
      if (pack_close) begin
        block_enabled <= pack_enabled;
        block_bypass <= pack_bypass;
        block_count <= block_count + 16'd1;
      end
    end
  end

endmodule
