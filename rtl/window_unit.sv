module window_unit (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [55:0]     sched,
  input  logic            window_enable,
  input  logic [2:0]      staged_bin_shift,
  input  logic [255:0]    word_data,
  output logic [3:0]      cand_valid,
  output logic [4*13-1:0] cand_sum,
  output logic [4*3-1:0]  cand_row,
  output logic [4*5-1:0]  cand_col,
  output logic [4*45-1:0] cand_bins,
  output logic            hist_valid,
  output logic [16*5-1:0] hist_bins
);

  logic        window_clk;
  logic        column_clk;
  logic        last_clk;
  logic        odd_clk;
  logic        even_clk;
  logic        cand_clk;
  logic [2:0]  bin_shift;

  // sums of the incoming word
  logic [8:0]  element_et [16];
  logic [10:0] column_new [2][8];
  logic [12:0] odd_new [8];
  logic [12:0] next_new [8];

  // pipeline, named by the role of each column in the maxima stage
  logic [10:0] column_sum [2][8];
  logic [10:0] column_last [2][8];
  logic [12:0] sum_even [8];
  logic [12:0] sum_odd [8];
  logic [12:0] sum_next [8];
  logic [4:0]  bin_prev [8];
  logic [4:0]  bin_even [8];
  logic [4:0]  bin_odd [8];
  logic [4:0]  bin_next [8];
  logic [7:0]  prev_level;
  logic [6:0]  prev_rising;
  logic [6:0]  prev_falling;

  // comparisons
  logic [7:0]  even_level;
  logic [6:0]  even_rising;
  logic [6:0]  even_falling;
  logic [7:0]  odd_level;
  logic [6:0]  odd_rising;
  logic [6:0]  odd_falling;
  logic [6:0]  even_down;
  logic [6:0]  odd_down;
  logic [7:0]  even_max;
  logic [7:0]  odd_max;

  logic        any_pair;
  logic [3:0]  pair_index;
  logic [44:0] even_window [8];
  logic [44:0] odd_window [8];

  logic [3:0]  block_valid;
  logic [12:0] block_sum [4];
  logic [44:0] block_bins [4];
  logic [3:0]  block_row;
  logic [3:0]  block_odd;

  function automatic logic [4:0] histogram_bin(input logic [12:0] sum, input logic [2:0] shift);
    logic [12:0] shifted;
    shifted = sum >> shift;
    if (|shifted[12:5]) begin
      return 5'd31;
    end
    return shifted[4:0];
  endfunction

  // clocks
  // word k reaches the column sums at edge k+1, so with words 0 to 17 the column sums load at edges 1 to
  // 18, the last column at 2 to 19, the odd and next sums at 3 to 19, the even sums and the comparisons at
  // 4 to 20, and the candidates at 5 to 20; the valid flags run on the unit's clock to clear after the event
  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_enable),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  clock_gate u_column_gate (
    .clk         (clk),
    .enable      (|sched[17:0]),
    .test_enable (scan_en),
    .gated_clk   (column_clk)
  );

  clock_gate u_last_gate (
    .clk         (clk),
    .enable      (|sched[18:1]),
    .test_enable (scan_en),
    .gated_clk   (last_clk)
  );

  clock_gate u_odd_gate (
    .clk         (clk),
    .enable      (|sched[18:2]),
    .test_enable (scan_en),
    .gated_clk   (odd_clk)
  );

  clock_gate u_even_gate (
    .clk         (clk),
    .enable      (|sched[19:3]),
    .test_enable (scan_en),
    .gated_clk   (even_clk)
  );

  clock_gate u_cand_gate (
    .clk         (clk),
    .enable      (any_pair),
    .test_enable (scan_en),
    .gated_clk   (cand_clk)
  );

  always_ff @(posedge window_clk) begin
    if (sched[0]) begin
      bin_shift <= staged_bin_shift;
    end
  end

  // element ET and column sums of three rows of the word after edge k, registered at edge k+1
  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      element_et[lane] = {1'b0, word_data[16*lane +: 8]} + {1'b0, word_data[16*lane+8 +: 8]};
    end
    for (int half = 0; half < 2; half++) begin
      for (int row = 0; row < 8; row++) begin
        column_new[half][row] = '0;
        for (int other = 0; other < 8; other++) begin
          if (other >= row - 1 && other <= row + 1) begin
            column_new[half][row] = column_new[half][row] + {2'b0, element_et[8*half+other]};
          end
        end
      end
    end
  end

  // 3x3 sums of the odd column of the word before and the first column of the last word
  always_comb begin
    for (int row = 0; row < 8; row++) begin
      odd_new[row] = {2'b0, column_last[0][row]} + {2'b0, column_last[1][row]} + {2'b0, column_sum[0][row]};
      next_new[row] = {2'b0, column_last[1][row]} + {2'b0, column_sum[0][row]} + {2'b0, column_sum[1][row]};
    end
  end

  always_ff @(posedge column_clk) begin
    for (int row = 0; row < 8; row++) begin
      column_sum[0][row] <= column_new[0][row];
      column_sum[1][row] <= column_new[1][row];
    end
  end

  always_ff @(posedge last_clk) begin
    for (int row = 0; row < 8; row++) begin
      column_last[0][row] <= column_sum[0][row];
      column_last[1][row] <= column_sum[1][row];
    end
  end

  always_ff @(posedge odd_clk) begin
    for (int row = 0; row < 8; row++) begin
      sum_odd[row] <= odd_new[row];
      sum_next[row] <= next_new[row];
      bin_odd[row] <= histogram_bin(odd_new[row], bin_shift);
      bin_next[row] <= histogram_bin(next_new[row], bin_shift);
    end
  end

  always_ff @(posedge even_clk) begin
    for (int row = 0; row < 8; row++) begin
      sum_even[row] <= sum_next[row];
      bin_even[row] <= bin_next[row];
      bin_prev[row] <= bin_odd[row];
    end
  end

  // neighbour comparisons, each pair once; the odd-to-next results serve the next pair as previous-to-even
  always_comb begin
    for (int row = 0; row < 8; row++) begin
      even_level[row] = sum_even[row] >= sum_odd[row];
      odd_level[row] = sum_odd[row] >= sum_next[row];
    end
    for (int row = 0; row < 7; row++) begin
      even_rising[row] = sum_even[row] >= sum_odd[row+1];
      even_falling[row] = sum_even[row+1] >= sum_odd[row];
      odd_rising[row] = sum_odd[row] >= sum_next[row+1];
      odd_falling[row] = sum_odd[row+1] >= sum_next[row];
    end
    // a tie in one column goes to the row farther from the slice centre, row 3 over row 4
    for (int row = 0; row < 7; row++) begin
      if (row <= 3) begin
        even_down[row] = sum_even[row] >= sum_even[row+1];
        odd_down[row] = sum_odd[row] >= sum_odd[row+1];
      end else begin
        even_down[row] = sum_even[row] > sum_even[row+1];
        odd_down[row] = sum_odd[row] > sum_odd[row+1];
      end
    end
  end

  always_ff @(posedge even_clk) begin
    prev_level <= odd_level;
    prev_rising <= odd_rising;
    prev_falling <= odd_falling;
  end

  // local maxima of the even and odd columns
  always_comb begin
    for (int row = 0; row < 8; row++) begin
      even_max[row] = (sum_even[row] != 13'd0) & ~prev_level[row] & even_level[row];
      odd_max[row] = (sum_odd[row] != 13'd0) & ~even_level[row] & odd_level[row];
      if (row < 7) begin
        even_max[row] = even_max[row] & even_down[row] & ~prev_falling[row] & even_rising[row];
        odd_max[row] = odd_max[row] & odd_down[row] & ~even_falling[row] & odd_rising[row];
      end
      if (row > 0) begin
        even_max[row] = even_max[row] & ~even_down[row-1] & ~prev_rising[row-1] & even_falling[row-1];
        odd_max[row] = odd_max[row] & ~odd_down[row-1] & ~even_rising[row-1] & odd_falling[row-1];
      end
    end
  end

  // the even and odd columns are 0 and 1 after edge 4, 30 and 31 after edge 19
  assign any_pair = |sched[19:4];

  always_comb begin
    pair_index = '0;
    for (int pair = 0; pair < 16; pair++) begin
      pair_index = pair_index | ({4{sched[4+pair]}} & 4'(pair));
    end
  end

  // bins of the 3x3 window around each position, 3*(dr+1)+(dc+1), from the sums the maximum test used
  always_comb begin
    for (int row = 0; row < 8; row++) begin
      even_window[row] = '0;
      odd_window[row] = '0;
      for (int dr = -1; dr <= 1; dr++) begin
        if (row + dr >= 0 && row + dr <= 7) begin
          even_window[row][5*(3*(dr+1)+0) +: 5] = bin_prev[row+dr];
          even_window[row][5*(3*(dr+1)+1) +: 5] = bin_even[row+dr];
          even_window[row][5*(3*(dr+1)+2) +: 5] = bin_odd[row+dr];
          odd_window[row][5*(3*(dr+1)+0) +: 5] = bin_even[row+dr];
          odd_window[row][5*(3*(dr+1)+1) +: 5] = bin_odd[row+dr];
          odd_window[row][5*(3*(dr+1)+2) +: 5] = bin_next[row+dr];
        end
      end
    end
  end

  // one candidate per 2x2 block, which holds at most one maximum
  always_comb begin
    for (int block = 0; block < 4; block++) begin
      block_valid[block] = even_max[2*block] | even_max[2*block+1] | odd_max[2*block] | odd_max[2*block+1];
      block_row[block] = even_max[2*block+1] | odd_max[2*block+1];
      block_odd[block] = odd_max[2*block] | odd_max[2*block+1];
      block_sum[block] = ({13{even_max[2*block]}} & sum_even[2*block])
                       | ({13{even_max[2*block+1]}} & sum_even[2*block+1])
                       | ({13{odd_max[2*block]}} & sum_odd[2*block])
                       | ({13{odd_max[2*block+1]}} & sum_odd[2*block+1]);
      block_bins[block] = ({45{even_max[2*block]}} & even_window[2*block])
                        | ({45{even_max[2*block+1]}} & even_window[2*block+1])
                        | ({45{odd_max[2*block]}} & odd_window[2*block])
                        | ({45{odd_max[2*block+1]}} & odd_window[2*block+1]);
    end
  end

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_valid <= '0;
      hist_valid <= 1'b0;
    end else begin
      cand_valid <= block_valid & {4{any_pair}};
      hist_valid <= |sched[18:3];
    end
  end

  always_ff @(posedge cand_clk) begin
    for (int block = 0; block < 4; block++) begin
      cand_sum[13*block +: 13] <= block_sum[block];
      cand_row[3*block +: 3] <= {2'(block), block_row[block]};
      cand_col[5*block +: 5] <= {pair_index, block_odd[block]};
      cand_bins[45*block +: 45] <= block_bins[block];
    end
  end

  // histogram entries of the even and odd columns
  always_comb begin
    for (int row = 0; row < 8; row++) begin
      hist_bins[5*row +: 5] = bin_even[row];
      hist_bins[5*(8+row) +: 5] = bin_odd[row];
    end
  end

  always_ff @(posedge window_clk) begin
    if (any_pair) begin
      for (int block = 0; block < 4; block++) begin
        assert ((32'(even_max[2*block]) + 32'(even_max[2*block+1]) + 32'(odd_max[2*block]) + 32'(odd_max[2*block+1])) <= 1);
      end
    end
  end

endmodule
