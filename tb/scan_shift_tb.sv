`timescale 1ns/1ps

module scan_shift_tb;

  localparam int LONGEST = 4096;

  logic         clk = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic         in_ready;
  logic         out_valid;
  logic         out_last;
  logic [63:0]  out_data;

  int           flops;
  int           length [8];
  int           errors = 0;
  int           total = 0;
  logic [31:0]  lfsr [8];
  logic [LONGEST-1:0] sent [8];

  neman_pu dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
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

  // scan_clk, 20 ns
  always #10 clk = ~clk;

  task automatic shift(input logic [7:0] bits);
    @(negedge clk);
    scan_in = bits;
    @(posedge clk);
    #1;
  endtask

  initial begin
    if (!$value$plusargs("flops=%d", flops)) begin
      $display("SCAN FAIL: no +flops given");
      $fatal(1);
    end

    // flush with zeros, then a single one measures each chain
    for (int cycle = 0; cycle < LONGEST; cycle++) begin
      shift(8'h00);
    end
    for (int chain = 0; chain < 8; chain++) begin
      length[chain] = -1;
    end
    shift(8'hff);
    for (int cycle = 1; cycle < LONGEST; cycle++) begin
      for (int chain = 0; chain < 8; chain++) begin
        if (length[chain] < 0 && scan_out[chain] === 1'b1) begin
          length[chain] = cycle;
        end
        if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) begin
          errors++;
        end
      end
      shift(8'h00);
    end

    // a pseudo-random pattern through every chain
    for (int chain = 0; chain < 8; chain++) begin
      lfsr[chain] = 32'h1 + chain * 32'h9e37;
    end
    for (int cycle = 0; cycle < LONGEST; cycle++) begin
      logic [7:0] bits;
      for (int chain = 0; chain < 8; chain++) begin
        bits[chain] = lfsr[chain][0];
        sent[chain][cycle] = lfsr[chain][0];
        lfsr[chain] = {lfsr[chain][0] ^ lfsr[chain][1] ^ lfsr[chain][21] ^ lfsr[chain][31], lfsr[chain][31:1]};
        if (length[chain] > 0 && cycle >= length[chain] && scan_out[chain] !== sent[chain][cycle - length[chain]]) begin
          errors++;
        end
      end
      shift(bits);
    end

    for (int chain = 0; chain < 8; chain++) begin
      $display("chain %0d: %0d flip-flops", chain, length[chain]);
      total += length[chain];
      if (length[chain] < 1) begin
        errors++;
      end
    end
    for (int chain = 1; chain < 8; chain++) begin
      if (length[chain] - length[0] > 1 || length[0] - length[chain] > 1) begin
        $display("chains %0d and 0 differ by more than one flip-flop", chain);
        errors++;
      end
    end
    if (total != flops) begin
      $display("chains hold %0d flip-flops, the netlist has %0d to chain", total, flops);
      errors++;
    end
    if (errors == 0) begin
      $display("SCAN PASS: %0d flip-flops in 8 chains", total);
    end else begin
      $display("SCAN FAIL: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
