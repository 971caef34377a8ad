`timescale 1ns/1ps

module reset_x_tb;

  logic         clk = 1'b0;
  logic         rst_n;
  logic [7:0]   scan_out;
  logic         in_ready;
  logic         out_valid;
  logic         out_last;
  logic [63:0]  out_data;
  int           unknown = 0;

  neman_pu dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   ('0),
    .scan_out  (scan_out),
    .in_valid  (1'b0),
    .in_sof    (1'b0),
    .in_cfg    (1'b0),
    .in_data   ('0),
    .in_ready  (in_ready),
    .out_valid (out_valid),
    .out_last  (out_last),
    .out_data  (out_data)
  );

  // clk_core, 7.128 ns
  always #3.564 clk = ~clk;

  // +no_reset leaves rst_n high from power-up, which must fail
  initial begin
    rst_n = $test$plusargs("no_reset") ? 1'b1 : 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
  end

  // every control output known from the first clock edge in reset on
  initial begin
    @(posedge clk);
    repeat (40) begin
      @(negedge clk);
      if ($isunknown({in_ready, out_valid, out_last, out_data})) begin
        unknown++;
        $display("%t unknown output: in_ready %b out_valid %b out_last %b out_data %h", $time, in_ready, out_valid, out_last, out_data);
      end
    end
    if (unknown == 0) begin
      $display("RESET PASS: no control output unknown after reset");
    end else begin
      $display("RESET FAIL: %0d cycles with an unknown control output", unknown);
      $fatal(1);
    end
    $finish;
  end

endmodule
