module jet_builder #(
  parameter int SEEDS = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [55:0]         sched,
  input  logic                accumulate_enable,
  input  logic [15:0]         cfg_threshold,
  input  logic [7:0]          cfg_event_number,
  input  logic [12:0]         rho2_region0,
  input  logic [12:0]         rho2_region1,
  input  logic [SEEDS*16-1:0] seed_sub,
  input  logic [SEEDS-1:0]    seed_valid,
  input  logic [SEEDS*3-1:0]  seed_row,
  input  logic [SEEDS*5-1:0]  seed_col,
  input  logic [SEEDS*14-1:0] jet_sum,
  output logic                seed_load,
  output logic                broadcast_valid,
  output logic [4:0]          broadcast_index,
  output logic                beat_valid,
  output logic                beat_last,
  output logic [63:0]         beat_data
);

  localparam int BEATS = (SEEDS + 1) / 2;
  localparam logic [3:0] RHO = 4'd1;
  localparam logic [3:0] JET = 4'd2;

  logic             copy_clk;
  logic             jet_enable;
  logic             jet_clk;

  // copy 3
  logic [15:0]      threshold;
  logic [7:0]       event_number;

  // subtraction at edge 46
  logic [16:0]      difference [SEEDS];
  logic [13:0]      et_new [SEEDS];
  logic [SEEDS-1:0] jet_valid;
  logic [13:0]      jet_et [SEEDS];
  logic [2:0]       jet_row [SEEDS];
  logic [4:0]       jet_col [SEEDS];

  // threshold and jet list in rank order at edge 47
  // Each seed's threshold compare and pass are kept as nets of their own, so that a change of the
  // threshold rule can take over the pass's loads and leave the jet-list compaction behind it as it is.
  (* keep *) logic [SEEDS-1:0] jet_over;
  (* keep *) logic [SEEDS-1:0] jet_pass;
  logic [3:0]       passed_before [SEEDS];
  logic [SEEDS-1:0] list_pick [SEEDS];
  logic [3:0]       list_index_new [SEEDS];
  logic [SEEDS-1:0] list_valid_new;
  logic [4*SEEDS-1:0] list_index;
  logic [SEEDS-1:0] list_valid;

  // beats
  logic             rho_beat;
  logic [BEATS-1:0] jet_beat;
  logic [2*BEATS:0] slot_valid;
  logic [8*BEATS-1:0] slot_index;
  logic [3:0]       low_index;
  logic [3:0]       high_index;
  logic             low_valid;
  logic             high_valid;
  logic             more_jets;
  logic [4:0]       low_col;
  logic [4:0]       high_col;
  logic [2:0]       low_row;
  logic [2:0]       high_row;
  logic [15:0]      low_et;
  logic [15:0]      high_et;
  logic [31:0]      low_word;
  logic [31:0]      high_word;

  // clocks
  clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (accumulate_enable),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      jet_enable <= 1'b0;
    end else begin
      jet_enable <= |sched[45:43];
    end
  end

  clock_gate u_jet_gate (
    .clk         (clk),
    .enable      (jet_enable),
    .test_enable (scan_en),
    .gated_clk   (jet_clk)
  );

  // copy 3 at edge 28, read by the threshold at 47 and the rho beat at 48
  always_ff @(posedge copy_clk) begin
    if (sched[27]) begin
      threshold <= cfg_threshold;
      event_number <= cfg_event_number;
    end
  end

  // accumulator control; word j of the re-read is in the broadcast stage after edge 27+j
  assign seed_load = sched[26];
  assign broadcast_valid = |sched[44:27];

  always_comb begin
    broadcast_index = '0;
    for (int word = 0; word < 18; word++) begin
      broadcast_index = broadcast_index | ({5{sched[27+word]}} & 5'(word));
    end
  end

  // subtraction; the seed is copied too, because the accumulators take the next event at edge 48
  always_comb begin
    for (int seed = 0; seed < SEEDS; seed++) begin
      difference[seed] = {3'b0, jet_sum[14*seed +: 14]} - {1'b0, seed_sub[16*seed +: 16]};
      et_new[seed] = difference[seed][16] ? 14'd0 : difference[seed][13:0];
    end
  end

  always_ff @(posedge jet_clk or negedge rst_n) begin
    if (!rst_n) begin
      jet_valid <= '0;
      list_valid <= '0;
    end else begin
      if (sched[45]) begin
        jet_valid <= seed_valid;
      end
      if (sched[46]) begin
        list_valid <= list_valid_new;
      end
    end
  end

  always_ff @(posedge jet_clk) begin
    for (int seed = 0; seed < SEEDS; seed++) begin
      if (sched[45]) begin
        jet_et[seed] <= et_new[seed];
        jet_row[seed] <= seed_row[3*seed +: 3];
        jet_col[seed] <= seed_col[5*seed +: 5];
      end
      if (sched[46]) begin
        list_index[4*seed +: 4] <= list_index_new[seed];
      end
    end
  end

  // threshold, then slot s takes the seed with s passing seeds ahead of it
  always_comb begin
    for (int seed = 0; seed < SEEDS; seed++) begin
      jet_over[seed] = {2'b0, jet_et[seed]} >= threshold;
      jet_pass[seed] = jet_valid[seed] & jet_over[seed];
    end
    for (int seed = 0; seed < SEEDS; seed++) begin
      passed_before[seed] = '0;
      for (int other = 0; other < seed; other++) begin
        passed_before[seed] = passed_before[seed] + 4'(jet_pass[other]);
      end
    end
    for (int slot = 0; slot < SEEDS; slot++) begin
      list_index_new[slot] = '0;
      for (int seed = 0; seed < SEEDS; seed++) begin
        list_pick[slot][seed] = jet_pass[seed] & (passed_before[seed] == 4'(slot));
        list_index_new[slot] = list_index_new[slot] | ({4{list_pick[slot][seed]}} & 4'(seed));
      end
      list_valid_new[slot] = |list_pick[slot];
    end
  end

  // beat 0 carries rho, beat b the list slots 2b-2 and 2b-1
  assign rho_beat = sched[47];
  assign jet_beat = sched[48 +: BEATS];
  assign slot_valid = (2*BEATS+1)'(list_valid);

  assign slot_index = (8*BEATS)'(list_index);

  always_comb begin
    low_index = '0;
    high_index = '0;
    low_valid = 1'b0;
    high_valid = 1'b0;
    more_jets = 1'b0;
    for (int beat = 0; beat < BEATS; beat++) begin
      low_index = low_index | ({4{jet_beat[beat]}} & slot_index[4*(2*beat) +: 4]);
      high_index = high_index | ({4{jet_beat[beat]}} & slot_index[4*(2*beat+1) +: 4]);
      low_valid = low_valid | (jet_beat[beat] & slot_valid[2*beat]);
      high_valid = high_valid | (jet_beat[beat] & slot_valid[2*beat+1]);
      more_jets = more_jets | (jet_beat[beat] & slot_valid[2*beat+2]);
    end
  end

  // the ET field is selected per word after the list select
  always_comb begin
    low_col = '0;
    high_col = '0;
    low_row = '0;
    high_row = '0;
    low_et = '0;
    high_et = '0;
    for (int seed = 0; seed < SEEDS; seed++) begin
      if (low_index == 4'(seed)) begin
        low_col = jet_col[seed];
        low_row = jet_row[seed];
        low_et = {2'b0, jet_et[seed]};
      end
      if (high_index == 4'(seed)) begin
        high_col = jet_col[seed];
        high_row = jet_row[seed];
        high_et = {2'b0, jet_et[seed]};
      end
    end
  end

  assign low_word = {JET, low_index, low_col, low_row, low_et} & {32{low_valid}};
  assign high_word = {JET, high_index, high_col, high_row, high_et} & {32{high_valid}};

  always_comb begin
    beat_valid = rho_beat | low_valid;
    beat_last = (rho_beat & ~list_valid[0]) | (low_valid & ~more_jets);
    beat_data = {high_word, low_word};
    if (rho_beat) begin
      beat_data = {RHO, event_number, 6'd0, 1'b1, rho2_region1, RHO, event_number, 6'd0, 1'b0, rho2_region0};
    end
  end

endmodule
