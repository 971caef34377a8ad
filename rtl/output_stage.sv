module output_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ack_push,
  input  logic [31:0] ack_word,
  input  logic        status_push,
  input  logic [31:0] status_word,
  input  logic        beat_valid,
  input  logic        beat_last,
  input  logic [63:0] beat_data,
  output logic        out_valid,
  output logic        out_last,
  output logic [63:0] out_data
);

  logic        stage_enable;
  logic        stage_clk;
  logic [31:0] queue_word [16];
  logic [3:0]  head;
  logic [3:0]  tail;
  logic [4:0]  count;
  logic        queue_held;
  logic        pop;
  logic [3:0]  status_slot;
  logic [1:0]  push_count;

  // the clock also runs for the edge that returns the output register to zero
  assign queue_held = |count;
  assign stage_enable = beat_valid | ack_push | status_push | queue_held | out_valid;

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_enable),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  // message queue, acknowledgement first
  assign pop = queue_held & ~beat_valid;
  assign push_count = {1'b0, ack_push} + {1'b0, status_push};
  assign status_slot = ack_push ? tail + 4'd1 : tail;

  always_ff @(posedge stage_clk) begin
    for (int i = 0; i < 16; i++) begin
      if (ack_push && tail == 4'(i)) begin
        queue_word[i] <= ack_word;
      end else if (status_push && status_slot == 4'(i)) begin
        queue_word[i] <= status_word;
      end
    end
  end

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      assert ({1'b0, count} + {4'b0, push_count} - {5'b0, pop} <= 6'd16)
        else $error("message queue overflow");
      head <= head + {3'b0, pop};
      tail <= tail + {2'b0, push_count};
      count <= count + {3'b0, push_count} - {4'b0, pop};
    end
  end

  // output register: event beat, else oldest queued word, else zero
  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
      out_data <= '0;
    end else if (beat_valid) begin
      out_valid <= 1'b1;
      out_last <= beat_last;
      out_data <= beat_data;
    end else if (queue_held) begin
      out_valid <= 1'b1;
      out_last <= 1'b1;
      out_data <= {32'b0, queue_word[head]};
    end else begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
      out_data <= '0;
    end
  end

endmodule
