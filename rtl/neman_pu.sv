module neman_pu #(
  parameter int SEEDS = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         in_valid,
  input  logic         in_sof,
  input  logic         in_cfg,
  input  logic [255:0] in_data,
  output logic         in_ready,
  output logic         out_valid,
  output logic         out_last,
  output logic [63:0]  out_data
);

  logic                sync_rst_n;

  // input stage
  logic [55:0]         sched;
  logic                window_enable;
  logic                word_valid;
  logic [4:0]          word_index;
  logic [255:0]        word_data;
  logic                bank_select;
  logic [2:0]          staged_bin_shift;
  logic [15:0]         cfg_threshold;
  logic [2:0]          cfg_bin_shift;
  logic [7:0]          cfg_area_full;
  logic [7:0]          cfg_area_edge1;
  logic [7:0]          cfg_area_edge2;
  logic [7:0]          cfg_event_number;
  logic                ack_push;
  logic [31:0]         ack_word;
  logic                status_push;
  logic [31:0]         status_word;

  // window unit
  logic [3:0]          cand_valid;
  logic [4*13-1:0]     cand_sum;
  logic [4*3-1:0]      cand_row;
  logic [4*5-1:0]      cand_col;
  logic [4*45-1:0]     cand_bins;
  logic                hist_valid;
  logic [16*5-1:0]     hist_bins;

  // seed list and density
  logic [SEEDS-1:0]    stage_valid;
  logic [SEEDS*3-1:0]  stage_row;
  logic [SEEDS*5-1:0]  stage_col;
  logic [SEEDS*45-1:0] stage_bins;
  logic [17:0]         read_mask;
  logic [12:0]         rho2_region0;
  logic [12:0]         rho2_region1;
  logic [SEEDS*16-1:0] seed_sub;

  // second pass
  logic                accumulate_enable;
  logic [191:0]        band_sum;
  logic                seed_load;
  logic                broadcast_valid;
  logic [4:0]          broadcast_index;
  logic [SEEDS-1:0]    seed_valid;
  logic [SEEDS*3-1:0]  seed_row;
  logic [SEEDS*5-1:0]  seed_col;
  logic [SEEDS*14-1:0] jet_sum;
  logic                beat_valid;
  logic                beat_last;
  logic [63:0]         beat_data;

  reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (sync_rst_n)
  );

  input_stage u_input_stage (
    .clk              (clk),
    .rst_n            (sync_rst_n),
    .scan_en          (scan_en),
    .in_valid         (in_valid),
    .in_sof           (in_sof),
    .in_cfg           (in_cfg),
    .in_data          (in_data),
    .in_ready         (in_ready),
    .sched            (sched),
    .window_enable    (window_enable),
    .word_valid       (word_valid),
    .word_index       (word_index),
    .word_data        (word_data),
    .bank_select      (bank_select),
    .staged_bin_shift (staged_bin_shift),
    .cfg_threshold    (cfg_threshold),
    .cfg_bin_shift    (cfg_bin_shift),
    .cfg_area_full    (cfg_area_full),
    .cfg_area_edge1   (cfg_area_edge1),
    .cfg_area_edge2   (cfg_area_edge2),
    .cfg_event_number (cfg_event_number),
    .ack_push         (ack_push),
    .ack_word         (ack_word),
    .status_push      (status_push),
    .status_word      (status_word)
  );

  window_unit u_window_unit (
    .clk              (clk),
    .rst_n            (sync_rst_n),
    .scan_en          (scan_en),
    .sched            (sched),
    .window_enable    (window_enable),
    .staged_bin_shift (staged_bin_shift),
    .word_data        (word_data),
    .cand_valid       (cand_valid),
    .cand_sum         (cand_sum),
    .cand_row         (cand_row),
    .cand_col         (cand_col),
    .cand_bins        (cand_bins),
    .hist_valid       (hist_valid),
    .hist_bins        (hist_bins)
  );

  seed_sorter #(
    .SEEDS (SEEDS)
  ) u_seed_sorter (
    .clk         (clk),
    .rst_n       (sync_rst_n),
    .scan_en     (scan_en),
    .sched       (sched),
    .cand_valid  (cand_valid),
    .cand_sum    (cand_sum),
    .cand_row    (cand_row),
    .cand_col    (cand_col),
    .cand_bins   (cand_bins),
    .stage_valid (stage_valid),
    .stage_row   (stage_row),
    .stage_col   (stage_col),
    .stage_bins  (stage_bins),
    .read_mask   (read_mask)
  );

  density_unit #(
    .SEEDS (SEEDS)
  ) u_density_unit (
    .clk            (clk),
    .rst_n          (sync_rst_n),
    .scan_en        (scan_en),
    .sched          (sched),
    .hist_valid     (hist_valid),
    .hist_bins      (hist_bins),
    .cfg_bin_shift  (cfg_bin_shift),
    .cfg_area_full  (cfg_area_full),
    .cfg_area_edge1 (cfg_area_edge1),
    .cfg_area_edge2 (cfg_area_edge2),
    .stage_valid    (stage_valid),
    .stage_row      (stage_row),
    .stage_col      (stage_col),
    .stage_bins     (stage_bins),
    .rho2_region0   (rho2_region0),
    .rho2_region1   (rho2_region1),
    .seed_sub       (seed_sub)
  );

  event_store u_event_store (
    .clk               (clk),
    .rst_n             (sync_rst_n),
    .scan_en           (scan_en),
    .sched             (sched),
    .word_valid        (word_valid),
    .word_index        (word_index),
    .word_data         (word_data),
    .bank_select       (bank_select),
    .read_mask         (read_mask),
    .accumulate_enable (accumulate_enable),
    .band_sum          (band_sum)
  );

  for (genvar seed = 0; seed < SEEDS; seed++) begin : g_seed
    seed_accumulator u_seed_accumulator (
      .clk               (clk),
      .rst_n             (sync_rst_n),
      .scan_en           (scan_en),
      .accumulate_enable (accumulate_enable),
      .seed_load         (seed_load),
      .stage_valid       (stage_valid[seed]),
      .stage_row         (stage_row[3*seed +: 3]),
      .stage_col         (stage_col[5*seed +: 5]),
      .broadcast_valid   (broadcast_valid),
      .broadcast_index   (broadcast_index),
      .band_sum          (band_sum),
      .seed_valid        (seed_valid[seed]),
      .seed_row          (seed_row[3*seed +: 3]),
      .seed_col          (seed_col[5*seed +: 5]),
      .jet_sum           (jet_sum[14*seed +: 14])
    );
  end

  jet_builder #(
    .SEEDS (SEEDS)
  ) u_jet_builder (
    .clk               (clk),
    .rst_n             (sync_rst_n),
    .scan_en           (scan_en),
    .sched             (sched),
    .accumulate_enable (accumulate_enable),
    .cfg_threshold     (cfg_threshold),
    .cfg_event_number  (cfg_event_number),
    .rho2_region0      (rho2_region0),
    .rho2_region1      (rho2_region1),
    .seed_sub          (seed_sub),
    .seed_valid        (seed_valid),
    .seed_row          (seed_row),
    .seed_col          (seed_col),
    .jet_sum           (jet_sum),
    .seed_load         (seed_load),
    .broadcast_valid   (broadcast_valid),
    .broadcast_index   (broadcast_index),
    .beat_valid        (beat_valid),
    .beat_last         (beat_last),
    .beat_data         (beat_data)
  );

  output_stage u_output_stage (
    .clk         (clk),
    .rst_n       (sync_rst_n),
    .scan_en     (scan_en),
    .ack_push    (ack_push),
    .ack_word    (ack_word),
    .status_push (status_push),
    .status_word (status_word),
    .beat_valid  (beat_valid),
    .beat_last   (beat_last),
    .beat_data   (beat_data),
    .out_valid   (out_valid),
    .out_last    (out_last),
    .out_data    (out_data)
  );

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
