module density_unit #(
  parameter int SEEDS = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [55:0]         sched,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                hist_valid,
  input  logic [16*5-1:0]     hist_bins,
  input  logic [2:0]          cfg_bin_shift,
  input  logic [7:0]          cfg_area_full,
  input  logic [7:0]          cfg_area_edge1,
  input  logic [7:0]          cfg_area_edge2,
  input  logic [SEEDS-1:0]    stage_valid,
  input  logic [SEEDS*3-1:0]  stage_row,
  input  logic [SEEDS*5-1:0]  stage_col,
  input  logic [SEEDS*45-1:0] stage_bins,
  output logic [12:0]         rho2_region0,
  output logic [12:0]         rho2_region1,
  output logic [SEEDS*16-1:0] seed_sub
);

  logic       live_enable;
  logic       keep_enable;
  logic       remain_enable;
  logic       live_clk;
  logic       remain_clk;
  logic       keep_clk;
  logic       level_clk;
  logic       product_clk;
  logic       config_clk;
  logic       result_clk;

  logic [2:0] bin_shift;
  logic [7:0] area_full;
  logic [7:0] area_edge1;
  logic [7:0] area_edge2;

  logic [3:0] live_step [2][31];
  logic [7:0] live_count [2][31];
  logic [8:0] remain [2][32];
  logic [3:0] removal [2][32];

  logic [SEEDS-1:0] pick;
  logic [SEEDS-1:0] earlier;
  logic             seed_valid;
  logic [2:0]       seed_row;
  logic [4:0]       seed_col;
  logic [44:0]      seed_bins;
  logic [3:0]       row_gap [SEEDS];
  logic [4:0]       col_gap [SEEDS];
  logic [2:0]       row_near [SEEDS];
  logic [2:0]       col_near [SEEDS];
  logic [8:0]       covered;
  logic [2:0]       row_exists;
  logic [8:0]       seed_keep;
  logic [2:0]       seed_region;

  logic [8:0]       window_keep [2];
  logic [44:0]      window_bins;

  logic [30:0]      below [2];
  logic [31:0]      all_below [2];
  logic [31:0]      first_high [2];
  logic [4:0]       median_bin [2];
  logic [4:0]       level [2];
  logic [5:0]       odd_bin [2];
  logic [4:0]       round_up;
  logic [13:0]      product [2][3];
  logic [20:0]      scaled [2][3];
  logic [15:0]      window_sub [2][3];
  logic [15:0]      row_sub [8];

  // clocks
  // live counts clear at edge 2 and count at edges 5 to 20; the copy is taken at edge 22, and with six
  // seeds their windows load at edges 25 to 30 and are removed at edges 26 to 31, the median is
  // registered at edge 32 and the products at edge 33
  assign live_enable = sched[1] | (|sched[19:4]);
  assign keep_enable = |sched[23+SEEDS:24];
  assign remain_enable = sched[21] | (|sched[24+SEEDS:25]);

  clock_gate u_live_gate (
    .clk         (clk),
    .enable      (live_enable),
    .test_enable (scan_en),
    .gated_clk   (live_clk)
  );

  clock_gate u_remain_gate (
    .clk         (clk),
    .enable      (remain_enable),
    .test_enable (scan_en),
    .gated_clk   (remain_clk)
  );

  clock_gate u_keep_gate (
    .clk         (clk),
    .enable      (keep_enable),
    .test_enable (scan_en),
    .gated_clk   (keep_clk)
  );

  clock_gate u_level_gate (
    .clk         (clk),
    .enable      (sched[25+SEEDS]),
    .test_enable (scan_en),
    .gated_clk   (level_clk)
  );

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (sched[26+SEEDS]),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (sched[20]),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (sched[40]),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  // event configuration, taken at edge 21 and read up to edge 41
  always_ff @(posedge config_clk) begin
    bin_shift <= cfg_bin_shift;
    area_full <= cfg_area_full;
    area_edge1 <= cfg_area_edge1;
    area_edge2 <= cfg_area_edge2;
  end

  // live histograms
  // counts are cumulative (entries at or below each bin), so the median needs no prefix sum
  always_comb begin
    for (int r = 0; r < 2; r++) begin
      for (int b = 0; b < 31; b++) begin
        live_step[r][b] = '0;
        for (int c = 0; c < 2; c++) begin
          for (int i = 0; i < 4; i++) begin
            live_step[r][b] = live_step[r][b] + {3'b0, hist_valid & (hist_bins[5*(8*c+4*r+i) +: 5] <= 5'(b))};
          end
        end
      end
    end
  end

  always_ff @(posedge live_clk) begin
    for (int r = 0; r < 2; r++) begin
      for (int b = 0; b < 31; b++) begin
        if (sched[1]) begin
          live_count[r][b] <= {4'b0, live_step[r][b]};
        end else begin
          live_count[r][b] <= live_count[r][b] + {4'b0, live_step[r][b]};
        end
      end
    end
  end

  // seed windows, one seed a cycle at edges 25 onwards
  assign pick = sched[24 +: SEEDS];

  always_comb begin
    seed_valid = 1'b0;
    seed_row = '0;
    seed_col = '0;
    seed_bins = '0;
    for (int k = 0; k < SEEDS; k++) begin
      seed_valid = seed_valid | (pick[k] & stage_valid[k]);
      seed_row = seed_row | ({3{pick[k]}} & stage_row[3*k +: 3]);
      seed_col = seed_col | ({5{pick[k]}} & stage_col[5*k +: 5]);
      seed_bins = seed_bins | ({45{pick[k]}} & stage_bins[45*k +: 45]);
    end
    for (int j = 0; j < SEEDS; j++) begin
      earlier[j] = 1'b0;
      for (int k = j + 1; k < SEEDS; k++) begin
        earlier[j] = earlier[j] | pick[k];
      end
    end
  end

  // overlap with the windows of earlier seeds, phi modulo 32
  always_comb begin
    covered = '0;
    for (int j = 0; j < SEEDS; j++) begin
      row_gap[j] = {1'b0, seed_row} - {1'b0, stage_row[3*j +: 3]};
      col_gap[j] = seed_col - stage_col[5*j +: 5];
      row_near[j][0] = row_gap[j] == 4'd0 || row_gap[j] == 4'd1 || row_gap[j] == 4'd2;
      row_near[j][1] = row_gap[j] == 4'd15 || row_gap[j] == 4'd0 || row_gap[j] == 4'd1;
      row_near[j][2] = row_gap[j] == 4'd14 || row_gap[j] == 4'd15 || row_gap[j] == 4'd0;
      col_near[j][0] = col_gap[j] == 5'd0 || col_gap[j] == 5'd1 || col_gap[j] == 5'd2;
      col_near[j][1] = col_gap[j] == 5'd31 || col_gap[j] == 5'd0 || col_gap[j] == 5'd1;
      col_near[j][2] = col_gap[j] == 5'd30 || col_gap[j] == 5'd31 || col_gap[j] == 5'd0;
      for (int a = 0; a < 3; a++) begin
        for (int b = 0; b < 3; b++) begin
          covered[3*a+b] = covered[3*a+b] | (earlier[j] & stage_valid[j] & row_near[j][a] & col_near[j][b]);
        end
      end
    end
    row_exists[0] = seed_row != 3'd0;
    row_exists[1] = 1'b1;
    row_exists[2] = seed_row != 3'd7;
    for (int a = 0; a < 3; a++) begin
      for (int b = 0; b < 3; b++) begin
        seed_keep[3*a+b] = seed_valid & row_exists[a] & ~covered[3*a+b];
      end
    end
    seed_region[0] = seed_row >= 3'd5;
    seed_region[1] = seed_row >= 3'd4;
    seed_region[2] = seed_row >= 3'd3;
  end

  // window positions, split by the region they lie in
  always_ff @(posedge keep_clk) begin
    for (int o = 0; o < 9; o++) begin
      window_keep[0][o] <= seed_keep[o] & ~seed_region[o/3];
      window_keep[1][o] <= seed_keep[o] & seed_region[o/3];
    end
    window_bins <= seed_bins;
  end

  // removal counts per region and bin
  always_comb begin
    for (int r = 0; r < 2; r++) begin
      for (int b = 0; b < 32; b++) begin
        removal[r][b] = '0;
        for (int o = 0; o < 9; o++) begin
          removal[r][b] = removal[r][b] + {3'b0, window_keep[r][o] & (window_bins[5*o +: 5] <= 5'(b))};
        end
      end
    end
  end

  // histogram copy at edge 22, then seed removal
  // a window across the wrap removes the bin of the arrived column -1 or 32, which can differ from the bin
  // counted for column 31 or 0, so counts below bin 31 are signed and need not rise with the bin
  always_ff @(posedge remain_clk) begin
    for (int r = 0; r < 2; r++) begin
      for (int b = 0; b < 31; b++) begin
        if (sched[21]) begin
          remain[r][b] <= {1'b0, live_count[r][b]};
        end else begin
          remain[r][b] <= remain[r][b] - {5'b0, removal[r][b]};
        end
      end
      if (sched[21]) begin
        remain[r][31] <= 9'd128;
      end else begin
        remain[r][31] <= remain[r][31] - {5'b0, removal[r][31]};
      end
    end
  end

  // median: lowest bin whose count reaches half the remaining entries, rounded up
  always_comb begin
    for (int r = 0; r < 2; r++) begin
      for (int b = 0; b < 31; b++) begin
        below[r][b] = $signed({remain[r][b], 1'b0}) < $signed({1'b0, remain[r][31]});
      end
      all_below[r][0] = 1'b1;
      for (int b = 1; b < 32; b++) begin
        all_below[r][b] = all_below[r][b-1] & below[r][b-1];
      end
      for (int b = 0; b < 31; b++) begin
        first_high[r][b] = all_below[r][b] & ~below[r][b];
      end
      first_high[r][31] = all_below[r][31];
      median_bin[r] = '0;
      for (int b = 0; b < 32; b++) begin
        median_bin[r] = median_bin[r] | ({5{first_high[r][b]}} & 5'(b));
      end
    end
  end

  always_ff @(posedge level_clk) begin
    level <= median_bin;
  end

  // rho2 times area, one product per region and row class
  // ceil(rho2 x area / 32) is rounded up before the shift: the bits that the shift drops get all ones added
  always_comb begin
    for (int r = 0; r < 2; r++) begin
      odd_bin[r] = {level[r], 1'b1};
    end
    for (int i = 0; i < 5; i++) begin
      round_up[i] = {1'b0, bin_shift} + 4'(i) < 4'd5;
    end
  end

  always_ff @(posedge product_clk) begin
    for (int r = 0; r < 2; r++) begin
      product[r][0] <= odd_bin[r] * area_full + {9'b0, round_up};
      product[r][1] <= odd_bin[r] * area_edge1 + {9'b0, round_up};
      product[r][2] <= odd_bin[r] * area_edge2 + {9'b0, round_up};
    end
  end

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      for (int c = 0; c < 3; c++) begin
        scaled[r][c] = {7'b0, product[r][c]} << bin_shift;
        window_sub[r][c] = scaled[r][c][20:5];
      end
    end
    row_sub[0] = window_sub[0][2];
    row_sub[1] = window_sub[0][1];
    row_sub[2] = window_sub[0][0];
    row_sub[3] = window_sub[0][0];
    row_sub[4] = window_sub[1][0];
    row_sub[5] = window_sub[1][0];
    row_sub[6] = window_sub[1][1];
    row_sub[7] = window_sub[1][2];
  end

  // results at edge 41, held until the next event's edge 41
  always_ff @(posedge result_clk) begin
    rho2_region0 <= {7'b0, odd_bin[0]} << bin_shift;
    rho2_region1 <= {7'b0, odd_bin[1]} << bin_shift;
    for (int s = 0; s < SEEDS; s++) begin
      seed_sub[16*s +: 16] <= row_sub[stage_row[3*s +: 3]];
    end
  end

endmodule
