module seed_sorter #(
  parameter int SEEDS = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [55:0]         sched,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]          cand_valid,
  input  logic [4*13-1:0]     cand_sum,
  input  logic [4*3-1:0]      cand_row,
  input  logic [4*5-1:0]      cand_col,
  input  logic [4*45-1:0]     cand_bins,
  output logic [SEEDS-1:0]    stage_valid,
  output logic [SEEDS*3-1:0]  stage_row,
  output logic [SEEDS*5-1:0]  stage_col,
  output logic [SEEDS*45-1:0] stage_bins,
  output logic [17:0]         read_mask
);

  localparam int CANDS = 4;
  localparam int WIDTH = 66;

  logic             list_enable;
  logic             list_clk;
  logic             stage_clk;
  logic             list_clear;
  logic [SEEDS-1:0] list_valid;
  logic [SEEDS-1:0] live_valid;
  logic [WIDTH-1:0] list_entry [SEEDS];
  logic [20:0]      list_key [SEEDS];
  logic [WIDTH-1:0] cand_entry [CANDS];
  logic [20:0]      cand_key [CANDS];

  logic [CANDS-1:0] cand_over_list [SEEDS];
  logic [CANDS-1:0] cand_over_cand [CANDS];
  logic [SEEDS:0]   list_ahead [CANDS];
  logic [SEEDS:0]   list_place [CANDS];
  logic [3:0]       cand_place [CANDS];
  logic [4:0]       list_shift [SEEDS];

  logic [SEEDS-1:0] pick_list [SEEDS];
  logic [CANDS-1:0] pick_cand [SEEDS];
  logic [SEEDS-1:0] merged_valid;
  logic [WIDTH-1:0] merged_entry [SEEDS];
  logic [17:0]      window_words;

  // the list loads at edge 4, where it empties, and at edges 6 to 21, where candidates arrive
  assign list_enable = sched[3] | (|sched[20:5]);

  clock_gate u_list_gate (
    .clk         (clk),
    .enable      (list_enable),
    .test_enable (scan_en),
    .gated_clk   (list_clk)
  );

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (sched[23]),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  // the previous list is staged at edge 24, which is edge 3 of the next event, so the list empties at edge 4
  assign list_clear = sched[3];
  assign live_valid = list_clear ? '0 : list_valid;

  // keys, higher is better: sum, then lower column, then lower row
  always_comb begin
    for (int i = 0; i < SEEDS; i++) begin
      list_key[i] = {list_entry[i][20:8], ~list_entry[i][7:3], ~list_entry[i][2:0]};
    end
    for (int j = 0; j < CANDS; j++) begin
      cand_entry[j] = {cand_bins[45*j +: 45], cand_sum[13*j +: 13], cand_col[5*j +: 5], cand_row[3*j +: 3]};
      cand_key[j] = {cand_sum[13*j +: 13], ~cand_col[5*j +: 5], ~cand_row[3*j +: 3]};
    end
  end

  // one compare level
  always_comb begin
    for (int i = 0; i < SEEDS; i++) begin
      for (int j = 0; j < CANDS; j++) begin
        cand_over_list[i][j] = cand_valid[j] & (cand_key[j] > list_key[i]);
      end
    end
    for (int j = 0; j < CANDS; j++) begin
      for (int k = 0; k < CANDS; k++) begin
        if (k < j) begin
          cand_over_cand[j][k] = cand_valid[k] & (cand_key[k] > cand_key[j]);
        end else if (k > j) begin
          cand_over_cand[j][k] = cand_valid[k] & ~(cand_key[j] > cand_key[k]);
        end else begin
          cand_over_cand[j][k] = 1'b0;
        end
      end
    end
  end

  // ranks
  // list entries ahead of a candidate form a prefix of the list, so their count is decoded from its edge
  always_comb begin
    for (int j = 0; j < CANDS; j++) begin
      for (int i = 0; i < SEEDS; i++) begin
        list_ahead[j][i] = live_valid[i] & ~cand_over_list[i][j];
      end
      list_ahead[j][SEEDS] = 1'b0;
      list_place[j][0] = ~list_ahead[j][0];
      for (int m = 1; m <= SEEDS; m++) begin
        list_place[j][m] = list_ahead[j][m-1] & ~list_ahead[j][m];
      end
      cand_place[j] = '0;
      case ({1'b0, cand_over_cand[j][0]} + {1'b0, cand_over_cand[j][1]} + {1'b0, cand_over_cand[j][2]} + {1'b0, cand_over_cand[j][3]})
        2'd0: cand_place[j][0] = 1'b1;
        2'd1: cand_place[j][1] = 1'b1;
        2'd2: cand_place[j][2] = 1'b1;
        default: cand_place[j][3] = 1'b1;
      endcase
    end
    for (int i = 0; i < SEEDS; i++) begin
      list_shift[i] = '0;
      case ({2'b0, cand_over_list[i][0]} + {2'b0, cand_over_list[i][1]} + {2'b0, cand_over_list[i][2]} + {2'b0, cand_over_list[i][3]})
        3'd0: list_shift[i][0] = 1'b1;
        3'd1: list_shift[i][1] = 1'b1;
        3'd2: list_shift[i][2] = 1'b1;
        3'd3: list_shift[i][3] = 1'b1;
        default: list_shift[i][4] = 1'b1;
      endcase
    end
  end

  // one-hot select per slot
  always_comb begin
    for (int s = 0; s < SEEDS; s++) begin
      pick_list[s] = '0;
      for (int i = 0; i < SEEDS; i++) begin
        if (i <= s && s - i < 5) begin
          pick_list[s][i] = live_valid[i] & list_shift[i][s-i];
        end
      end
      for (int j = 0; j < CANDS; j++) begin
        pick_cand[s][j] = 1'b0;
        for (int q = 0; q < CANDS; q++) begin
          if (q <= s) begin
            pick_cand[s][j] = pick_cand[s][j] | (cand_place[j][q] & list_place[j][s-q]);
          end
        end
        pick_cand[s][j] = pick_cand[s][j] & cand_valid[j];
      end
      merged_valid[s] = |pick_list[s] | |pick_cand[s];
      merged_entry[s] = '0;
      for (int i = 0; i < SEEDS; i++) begin
        merged_entry[s] = merged_entry[s] | ({WIDTH{pick_list[s][i]}} & list_entry[i]);
      end
      for (int j = 0; j < CANDS; j++) begin
        merged_entry[s] = merged_entry[s] | ({WIDTH{pick_cand[s][j]}} & cand_entry[j]);
      end
    end
  end

  // sorted list
  always_ff @(posedge list_clk or negedge rst_n) begin
    if (!rst_n) begin
      list_valid <= '0;
    end else begin
      list_valid <= merged_valid;
    end
  end

  always_ff @(posedge list_clk) begin
    for (int s = 0; s < SEEDS; s++) begin
      list_entry[s] <= merged_entry[s];
    end
  end

  // words of the re-read that some seed's window uses: a seed at column c takes words c/2 to c/2+2
  always_comb begin
    for (int word = 0; word < 18; word++) begin
      window_words[word] = 1'b0;
      for (int s = 0; s < SEEDS; s++) begin
        window_words[word] = window_words[word]
                           | (list_valid[s] & ({1'b0, list_entry[s][7:4]} <= 5'(word)) & (5'(word) <= {1'b0, list_entry[s][7:4]} + 5'd2));
      end
    end
  end

  // staging register, loaded at edge 24
  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      read_mask <= '0;
    end else begin
      stage_valid <= list_valid;
      read_mask <= window_words;
    end
  end

  always_ff @(posedge stage_clk) begin
    for (int s = 0; s < SEEDS; s++) begin
      stage_bins[45*s +: 45] <= list_entry[s][65:21];
      stage_col[5*s +: 5] <= list_entry[s][7:3];
      stage_row[3*s +: 3] <= list_entry[s][2:0];
    end
  end

endmodule
