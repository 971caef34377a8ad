module event_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [55:0]  sched,
  input  logic         word_valid,
  input  logic [4:0]   word_index,
  input  logic [255:0] word_data,
  input  logic         bank_select,
  input  logic [17:0]  read_mask,
  output logic         accumulate_enable,
  output logic [191:0] band_sum
);

  logic         read_bank;
  logic         mux_bank;
  logic         read_active;
  logic [4:0]   read_address;
  logic         read_taken;
  logic         band_enable;
  logic [255:0] read_data;
  logic [3:0]   read_clk;
  logic         band_clk;
  logic [8:0]   element_et [16];
  logic [11:0]  band_new [2][8];

  logic         write_a;
  logic         write_b;
  logic         read_a;
  logic         read_b;
  logic         enable_a;
  logic         enable_b;
  logic [5:0]   address_a;
  logic [5:0]   address_b;
  logic [255:0] dout_a;
  logic [255:0] dout_b;

  // bank of the event being re-read, loaded at edge 22; a start registered at edge 21 already shows
  // in bank_select and is taken out
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_bank <= 1'b0;
      mux_bank <= 1'b0;
    end else begin
      if (sched[21]) begin
        read_bank <= bank_select ^ sched[0];
      end
      if (sched[24]) begin
        mux_bank <= read_bank;
      end
    end
  end

  // re-read of word j is addressed after edge 24+j, and only if a seed's window uses it
  assign read_active = |(sched[41:24] & read_mask);

  always_comb begin
    read_address = '0;
    for (int word = 0; word < 18; word++) begin
      read_address = read_address | ({5{sched[24+word]}} & 5'(word));
    end
  end

  // bank control
  assign write_a = word_valid & ~bank_select;
  assign write_b = word_valid & bank_select;
  assign read_a = read_active & ~read_bank;
  assign read_b = read_active & read_bank;
  assign enable_a = write_a | read_a;
  assign enable_b = write_b | read_b;
  assign address_a = {1'b0, write_a ? word_index : read_address};
  assign address_b = {1'b0, write_b ? word_index : read_address};

  // bank a
  sram_64x64 u_a0 (
    .clk        (clk),
    .enable     (enable_a),
    .write      (write_a),
    .address    (address_a),
    .write_data (word_data[63:0]),
    .read_data  (dout_a[63:0])
  );

  sram_64x64 u_a1 (
    .clk        (clk),
    .enable     (enable_a),
    .write      (write_a),
    .address    (address_a),
    .write_data (word_data[127:64]),
    .read_data  (dout_a[127:64])
  );

  sram_64x64 u_a2 (
    .clk        (clk),
    .enable     (enable_a),
    .write      (write_a),
    .address    (address_a),
    .write_data (word_data[191:128]),
    .read_data  (dout_a[191:128])
  );

  sram_64x64 u_a3 (
    .clk        (clk),
    .enable     (enable_a),
    .write      (write_a),
    .address    (address_a),
    .write_data (word_data[255:192]),
    .read_data  (dout_a[255:192])
  );

  // bank b
  sram_64x64 u_b0 (
    .clk        (clk),
    .enable     (enable_b),
    .write      (write_b),
    .address    (address_b),
    .write_data (word_data[63:0]),
    .read_data  (dout_b[63:0])
  );

  sram_64x64 u_b1 (
    .clk        (clk),
    .enable     (enable_b),
    .write      (write_b),
    .address    (address_b),
    .write_data (word_data[127:64]),
    .read_data  (dout_b[127:64])
  );

  sram_64x64 u_b2 (
    .clk        (clk),
    .enable     (enable_b),
    .write      (write_b),
    .address    (address_b),
    .write_data (word_data[191:128]),
    .read_data  (dout_b[191:128])
  );

  sram_64x64 u_b3 (
    .clk        (clk),
    .enable     (enable_b),
    .write      (write_b),
    .address    (address_b),
    .write_data (word_data[255:192]),
    .read_data  (dout_b[255:192])
  );

  // read registers load word j at edge 26+j and the band sums at edge 27+j, each only for a word that was read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_taken <= 1'b0;
      band_enable <= 1'b0;
    end else begin
      read_taken <= read_active;
      band_enable <= read_taken;
    end
  end

  // one gate in each channel, beside its read registers
  for (genvar slice = 0; slice < 4; slice++) begin : g_read
    clock_gate u_read_gate (
      .clk         (clk),
      .enable      (read_taken),
      .test_enable (scan_en),
      .gated_clk   (read_clk[slice])
    );

    // bank mux and read register in each channel, nothing else after DOUT
    always_ff @(posedge read_clk[slice]) begin
      read_data[64*slice +: 64] <= mux_bank ? dout_b[64*slice +: 64] : dout_a[64*slice +: 64];
    end
  end

  clock_gate u_band_gate (
    .clk         (clk),
    .enable      (band_enable),
    .test_enable (scan_en),
    .gated_clk   (band_clk)
  );

  // accumulator clock, edges 27 to 47
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulate_enable <= 1'b0;
    end else begin
      accumulate_enable <= |sched[45:25];
    end
  end

  // element ET, and for each column the sum of the five rows around each seed row, cut at rows 0 and 7
  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      element_et[lane] = {1'b0, read_data[16*lane +: 8]} + {1'b0, read_data[16*lane+8 +: 8]};
    end
    for (int half = 0; half < 2; half++) begin
      for (int row = 0; row < 8; row++) begin
        band_new[half][row] = '0;
        for (int other = 0; other < 8; other++) begin
          if (other >= row - 2 && other <= row + 2) begin
            band_new[half][row] = band_new[half][row] + {3'b0, element_et[8*half+other]};
          end
        end
      end
    end
  end

  always_ff @(posedge band_clk) begin
    for (int half = 0; half < 2; half++) begin
      for (int row = 0; row < 8; row++) begin
        band_sum[12*(8*half+row) +: 12] <= band_new[half][row];
      end
    end
  end

  always_ff @(posedge clk) begin
    assert (!(write_a && read_a));
    assert (!(write_b && read_b));
  end

endmodule
