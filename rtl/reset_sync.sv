module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic stage_rst_n;
  logic meta;
  logic settled;

  // test mode holds both stages in reset, so leaving it gives a two-edge reset
  assign stage_rst_n = rst_n & ~test_mode;

  always_ff @(posedge clk or negedge stage_rst_n) begin
    if (!stage_rst_n) begin
      meta    <= 1'b0;
      settled <= 1'b0;
    end else begin
      meta    <= 1'b1;
      settled <= meta;
    end
  end

  assign sync_rst_n = test_mode ? rst_n : settled;

endmodule
