module input_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic         in_sof,
  input  logic         in_cfg,
  input  logic [255:0] in_data,
  output logic         in_ready,
  output logic [55:0]  sched,
  output logic         window_enable,
  output logic         word_valid,
  output logic [4:0]   word_index,
  output logic [255:0] word_data,
  output logic         bank_select,
  output logic [2:0]   staged_bin_shift,
  output logic [15:0]  cfg_threshold,
  output logic [2:0]   cfg_bin_shift,
  output logic [7:0]   cfg_area_full,
  output logic [7:0]   cfg_area_edge1,
  output logic [7:0]   cfg_area_edge2,
  output logic [7:0]   cfg_event_number,
  output logic         ack_push,
  output logic [31:0]  ack_word,
  output logic         status_push,
  output logic [31:0]  status_word
);

  localparam logic [3:0] ACK = 4'd3;
  localparam logic [3:0] STATUS = 4'd4;

  // input registers
  logic        valid_pin;
  logic        sof_pin;
  logic        cfg_pin;
  logic        ready_seen;

  // framing
  logic        word_seen;
  logic        packet_seen;
  logic        prev_word;
  logic [4:0]  slot_edge;
  logic        slot_broken;
  logic        in_slot;
  logic        slot_live;
  logic        slot_body;
  logic        start;
  logic        gap;
  logic        early_drop;
  logic        early_keep;
  logic        long_slot;
  logic        missing_start;
  logic        slot_break;
  logic        drop;
  logic [1:0]  cause;
  logic        slot_bank;
  logic [7:0]  event_count;
  logic [7:0]  slot_number;
  logic [55:1] sched_q;
  logic        slot_open_next;

  // configuration
  logic [3:0]  packet_address;
  logic [15:0] packet_value;
  logic [15:0] stage_threshold;
  logic [2:0]  stage_bin_shift;
  logic [7:0]  stage_area_full;
  logic [7:0]  stage_area_edge1;
  logic [7:0]  stage_area_edge2;
  logic        stage_enable;
  logic        stage_clk;
  logic        event_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
      ready_seen <= 1'b0;
      valid_pin <= 1'b0;
      sof_pin <= 1'b0;
      cfg_pin <= 1'b0;
    end else begin
      in_ready <= 1'b1;
      ready_seen <= in_ready;
      valid_pin <= in_valid;
      sof_pin <= in_sof;
      cfg_pin <= in_cfg;
    end
  end

  always_ff @(posedge clk) begin
    word_data <= in_data;
  end

  // pattern of the slot, decided on the registered word
  assign word_seen = valid_pin & ready_seen;
  assign packet_seen = cfg_pin & ~valid_pin & ready_seen;
  assign in_slot = slot_edge != 5'd0;
  assign slot_live = in_slot & ~slot_broken;
  assign slot_body = slot_edge <= 5'd17;

  assign start = word_seen & sof_pin & ~in_slot;
  assign gap = slot_live & slot_body & ~word_seen;
  assign early_drop = slot_live & slot_body & word_seen & sof_pin;
  assign early_keep = slot_live & ~slot_body & word_seen & sof_pin;
  assign long_slot = slot_live & ~slot_body & word_seen & ~sof_pin;
  assign missing_start = ~in_slot & word_seen & ~sof_pin & ~prev_word;
  assign slot_break = gap | early_drop | early_keep | long_slot;
  assign drop = gap | early_drop | long_slot;

  always_comb begin
    cause = 2'd0;
    if (gap) begin
      cause = 2'd1;
    end
    if (early_drop | early_keep) begin
      cause = 2'd2;
    end
    if (long_slot) begin
      cause = 2'd3;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prev_word <= 1'b0;
      slot_edge <= '0;
      slot_broken <= 1'b0;
      slot_bank <= 1'b0;
      event_count <= '0;
    end else begin
      prev_word <= word_seen;
      if (start) begin
        slot_edge <= 5'd1;
        slot_broken <= 1'b0;
        slot_bank <= ~slot_bank;
        event_count <= event_count + 8'd1;
      end else begin
        if (slot_edge == 5'd20) begin
          slot_edge <= '0;
        end else if (in_slot) begin
          slot_edge <= slot_edge + 5'd1;
        end
        if (slot_break) begin
          slot_broken <= 1'b1;
        end
      end
    end
  end

  assign slot_number = event_count - 8'd1;

  // schedule; a dropped event loses every bit it holds
  assign sched = {sched_q, start};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sched_q <= '0;
    end else begin
      sched_q[21:1] <= sched[20:0] & {21{~drop}};
      sched_q[55:22] <= sched[54:21];
    end
  end

  // window clock for edges 1 to 24; edge 1 is known only from the pins
  assign slot_open_next = start | (in_slot & (slot_edge != 5'd20));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_enable <= 1'b0;
    end else begin
      window_enable <= (in_valid & in_sof & in_ready & ~slot_open_next) | (|sched[22:0]);
    end
  end

  // words to write; a word of a slot that is being dropped may be written too, since that bank is not re-read
  assign word_valid = start | (in_slot & slot_body & word_seen);
  assign word_index = start ? 5'd0 : slot_edge;
  assign bank_select = slot_bank ^ start;

  // configuration packets
  assign packet_address = word_data[3:0];
  assign packet_value = word_data[31:16];

  // open in reset too, so that simulation applies the reset values with rst_n low from the start
  assign stage_enable = packet_seen | ~rst_n;

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_enable),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_threshold <= 16'd30;
      stage_bin_shift <= 3'd2;
      stage_area_full <= 8'd44;
      stage_area_edge1 <= 8'd36;
      stage_area_edge2 <= 8'd27;
    end else begin
      case (packet_address)
        4'd0: stage_threshold <= packet_value;
        4'd1: stage_bin_shift <= packet_value[2:0];
        4'd2: stage_area_full <= packet_value[7:0];
        4'd3: stage_area_edge1 <= packet_value[7:0];
        4'd4: stage_area_edge2 <= packet_value[7:0];
        default: ;
      endcase
    end
  end

  assign staged_bin_shift = stage_bin_shift;

  // event copy, taken at edge 18 while no packet of the slot can have reached the staging register
  clock_gate u_event_gate (
    .clk         (clk),
    .enable      (sched[17]),
    .test_enable (scan_en),
    .gated_clk   (event_clk)
  );

  always_ff @(posedge event_clk) begin
    cfg_threshold <= stage_threshold;
    cfg_bin_shift <= stage_bin_shift;
    cfg_area_full <= stage_area_full;
    cfg_area_edge1 <= stage_area_edge1;
    cfg_area_edge2 <= stage_area_edge2;
    cfg_event_number <= slot_number;
  end

  // message words
  assign ack_push = packet_seen;
  assign ack_word = {ACK, 7'd0, packet_address <= 4'd4, packet_address, packet_value};
  assign status_push = slot_break | missing_start;
  assign status_word = {STATUS, missing_start ? event_count : slot_number, 18'd0, cause};

endmodule
