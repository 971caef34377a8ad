module seed_accumulator (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         accumulate_enable,
  input  logic         seed_load,
  input  logic         stage_valid,
  input  logic [2:0]   stage_row,
  input  logic [4:0]   stage_col,
  input  logic         broadcast_valid,
  input  logic [4:0]   broadcast_index,
  input  logic [191:0] band_sum,
  output logic         seed_valid,
  output logic [2:0]   seed_row,
  output logic [4:0]   seed_col,
  output logic [13:0]  jet_sum
);

  logic        accumulate_clk;
  logic [4:0]  word_offset;
  (* keep *) logic [2:0] word_match;
  logic        take_even;
  logic        take_odd;
  logic [11:0] even_band;
  logic [11:0] odd_band;
  logic [13:0] sum_next;

  clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (accumulate_enable),
    .test_enable (scan_en),
    .gated_clk   (accumulate_clk)
  );

  // five columns from col-2 span three words, the first of them word col/2
  // The match of each word is kept as a net of its own, so that a change can pick from the seed's words.
  assign word_offset = broadcast_index - {1'b0, seed_col[4:1]};
  assign word_match[0] = broadcast_valid & (word_offset == 5'd0);
  assign word_match[1] = broadcast_valid & (word_offset == 5'd1);
  assign word_match[2] = broadcast_valid & (word_offset == 5'd2);
  assign take_even = word_match[1] | word_match[2] | (word_match[0] & ~seed_col[0]);
  assign take_odd = word_match[0] | word_match[1] | (word_match[2] & seed_col[0]);

  assign even_band = band_sum[12*seed_row +: 12];
  assign odd_band = band_sum[96+12*seed_row +: 12];
  assign sum_next = jet_sum + ({2'b0, even_band} & {14{take_even}}) + ({2'b0, odd_band} & {14{take_odd}});

  always_ff @(posedge accumulate_clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_valid <= 1'b0;
    end else if (seed_load) begin
      seed_valid <= stage_valid;
    end
  end

  always_ff @(posedge accumulate_clk) begin
    if (seed_load) begin
      seed_row <= stage_row;
      seed_col <= stage_col;
      jet_sum <= '0;
    end else begin
      jet_sum <= sum_next;
    end
  end

endmodule
