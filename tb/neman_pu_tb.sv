module neman_pu_tb;

  localparam int MAX_LINES = 1 << 17;
  localparam int PRINT_LIMIT = 200;
  localparam int ACK_WAIT_LIMIT = 64;
  localparam int SLOT_EDGES = 21;
  localparam int FIRST_BEAT_LINES = 49;
  localparam int MAX_RANK = 9;

  logic         clk;
  logic         rst_n;
  logic         test_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic         in_valid;
  logic         in_sof;
  logic         in_cfg;
  logic [255:0] in_data;
  logic         in_ready;
  logic         out_valid;
  logic         out_last;
  logic [63:0]  out_data;

  neman_pu dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .in_valid  (in_valid),
    .in_sof    (in_sof),
    .in_cfg    (in_cfg),
    .in_data   (in_data),
    .in_ready  (in_ready),
    .out_valid (out_valid),
    .out_last  (out_last),
    .out_data  (out_data)
  );

  // case files
  logic [263:0] stimulus [MAX_LINES];
  logic [67:0]  expected [MAX_LINES];

  real   period_ns;
  string test_name;
  int    lines;
  int    line;
  int    failures;
  int    mismatches;
  bit    finished;

  // configuration and events as driven
  logic [15:0] stage_threshold;
  logic [2:0]  stage_bin_shift;
  logic [15:0] event_threshold [256];
  logic [2:0]  event_bin_shift [256];
  int          event_start [256];
  bit          event_started [256];
  bit          event_explained [256];
  logic [7:0]  event_count;
  int          last_start;
  logic [19:0] ack_expected [$];
  int          ack_line [$];

  // output stream
  int          out_of_reset;
  bit          in_train;
  logic [7:0]  train_event;
  int          train_rank;
  logic [7:0]  last_event;

  // figures
  int events_done;
  int first_last_beat;
  int final_last_beat;
  int latency_max;

  task automatic fail(input string text);
    failures++;
    if (failures <= PRINT_LIMIT)
      $display("ERROR cycle %0d: %s", line, text);
    else if (failures == PRINT_LIMIT + 1)
      $display("ERROR further errors are counted but not printed");
  endtask

  task automatic end_run();
    if (finished)
      return;
    finished = 1;

    if (ack_expected.size() > 0)
      $display("note: %0d packets from cycle %0d on were not yet acknowledged when the case ended",
               ack_expected.size(), ack_line[0]);

    if (test_name == "workload") begin
      if (events_done < 2) begin
        fail($sformatf("workload finished only %0d events, so no figures", events_done));
      end else begin
        $display("FIGURE cycles_per_event %0.3f",
                 real'(final_last_beat - first_last_beat) / real'(events_done - 1));
        $display("FIGURE latency_cycles %0d", latency_max);
      end
    end

    $display("test %s: %0d cycles, %0d events, %0d compare mismatches, %0d errors",
             test_name, lines, events_done, mismatches, failures);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors in test %s", failures, test_name);
    end
    $finish;
  endtask

  function automatic void clear_state();
    stage_threshold = 16'd30;
    stage_bin_shift = 3'd2;
    event_count = 8'd0;
    last_start = -1;
    for (int e = 0; e < 256; e++) begin
      event_started[e] = 0;
      event_explained[e] = 0;
    end
    ack_expected.delete();
    ack_line.delete();
    in_train = 0;
    train_rank = -1;
    last_event = 8'd255;
  endfunction

  task automatic drive(input int n);
    logic [263:0] word;
    word = stimulus[n];
    rst_n = word[263];
    test_mode = word[262];
    scan_en = word[261];
    in_valid = word[260];
    in_sof = word[259];
    in_cfg = word[258];
    in_data = word[255:0];
    scan_in = word[262] ? word[7:0] : 8'd0;
  endtask

  task automatic compare(input int n);
    logic [67:0] want;
    logic [66:0] seen;
    want = expected[n];
    seen = {in_ready, out_valid, out_last, out_data};
    if (want[67] && seen !== want[66:0]) begin
      mismatches++;
      fail($sformatf("expected in_ready %b out_valid %b out_last %b out_data %h, seen %b %b %b %h",
                     want[66], want[65], want[64], want[63:0], in_ready, out_valid, out_last, out_data));
    end
  endtask

  task automatic finish_event(input int n, input logic [7:0] number);
    if (event_started[number] && n - event_start[number] > latency_max)
      latency_max = n - event_start[number];
    if (events_done == 0)
      first_last_beat = n;
    final_last_beat = n;
    events_done++;
  endtask

  task automatic check_jet(input logic [31:0] word);
    int rank;
    rank = word[27:24];
    if (word[31:28] != 4'd2) begin
      fail($sformatf("word %h in a jet beat is not a jet word", word));
      return;
    end
    if (rank <= train_rank)
      fail($sformatf("jet rank %0d follows rank %0d in event %0d", rank, train_rank, train_event));
    if (rank > MAX_RANK)
      fail($sformatf("jet rank %0d in event %0d is beyond the largest seed list", rank, train_event));
    train_rank = rank;
    if (event_started[train_event] && word[15:0] < event_threshold[train_event])
      fail($sformatf("jet ET %0d of event %0d is below its jet_threshold %0d",
                     word[15:0], train_event, event_threshold[train_event]));
  endtask

  task automatic check_rho_beat(input int n);
    logic [31:0] low;
    logic [31:0] high;
    logic [7:0]  number;
    logic [7:0]  skipped;
    logic [7:0]  missing;
    logic [12:0] rho2;
    low = out_data[31:0];
    high = out_data[63:32];
    number = low[27:20];

    if (in_train)
      fail($sformatf("rho beat of event %0d inside the train of event %0d", number, train_event));
    if (high[31:28] != 4'd1 || high[27:20] != number || low[19:13] != 7'd0 || high[19:13] != 7'd1)
      fail($sformatf("rho beat %h has wrong regions, event numbers or zero fields", out_data));

    // event numbers
    skipped = number - last_event - 8'd1;
    for (int k = 1; k <= skipped; k++) begin
      missing = last_event + 8'(k);
      if (!event_explained[missing]) begin
        fail($sformatf("event number goes from %0d to %0d with no status word for event %0d",
                       last_event, number, missing));
        break;
      end
    end
    last_event = number;

    // start and bin width of the event
    if (!event_started[number]) begin
      fail($sformatf("rho beat of event %0d, which has no accepted start", number));
    end else begin
      if (n - event_start[number] != FIRST_BEAT_LINES)
        fail($sformatf("rho beat of event %0d seen %0d cycles after its start word, not %0d",
                       number, n - event_start[number], FIRST_BEAT_LINES));
      for (int region = 0; region < 2; region++) begin
        rho2 = region == 0 ? low[12:0] : high[12:0];
        if ((rho2 & ((13'd1 << event_bin_shift[number]) - 13'd1)) != 13'd0
            || (rho2 >> event_bin_shift[number]) > 13'd63
            || !rho2[event_bin_shift[number]])
          fail($sformatf("rho2 %0d of event %0d region %0d is not an odd multiple of 2^bin_shift (%0d)",
                         rho2, number, region, event_bin_shift[number]));
      end
    end

    in_train = !out_last;
    train_event = number;
    train_rank = -1;
    if (out_last)
      finish_event(n, number);
  endtask

  task automatic check_jet_beat(input int n);
    if (!in_train) begin
      fail($sformatf("jet beat %h outside an event's train", out_data));
      return;
    end
    check_jet(out_data[31:0]);
    if (out_data[63:32] == 32'd0) begin
      if (!out_last)
        fail("jet beat with an empty second word is not the last beat");
    end else begin
      check_jet(out_data[63:32]);
    end
    if (out_last) begin
      in_train = 0;
      finish_event(n, train_event);
    end
  endtask

  task automatic check_message_beat(input int n);
    logic [31:0] word;
    logic [19:0] want;
    int          position;
    word = out_data[31:0];

    if (in_train)
      fail($sformatf("message beat %h inside the train of event %0d", out_data, train_event));
    if (out_data[63:32] != 32'd0 || !out_last)
      fail($sformatf("message beat %h lacks an empty second word or out_last", out_data));

    // acknowledgement
    if (word[31:28] == 4'd3) begin
      if (word[27:21] != 7'd0 || word[20] != (word[19:16] <= 4'd4))
        fail($sformatf("acknowledgement %h has wrong zero or known-address bits", word));
      if (ack_expected.size() == 0) begin
        fail($sformatf("acknowledgement %h with no packet outstanding", word));
      end else begin
        // a match further back means the packets ahead of it lost their acknowledgements
        position = 0;
        for (int k = ack_expected.size() - 1; k > 0; k--)
          if (ack_expected[k] == word[19:0])
            position = k;
        if (ack_expected[0] == word[19:0])
          position = 0;
        if (position > 0)
          fail($sformatf("packets of cycles %0d to %0d were not acknowledged before the packet of cycle %0d",
                         ack_line[0], ack_line[position - 1], ack_line[position]));
        for (int k = 0; k < position; k++) begin
          void'(ack_expected.pop_front());
          void'(ack_line.pop_front());
        end
        want = ack_expected.pop_front();
        if (word[19:0] != want)
          fail($sformatf("acknowledgement of address %0d value %h, expected address %0d value %h",
                         word[19:16], word[15:0], want[19:16], want[15:0]));
        if (n - ack_line[0] < 3)
          fail($sformatf("acknowledgement only %0d cycles after its packet", n - ack_line[0]));
        void'(ack_line.pop_front());
      end
    end

    // status
    if (word[31:28] == 4'd4) begin
      if (word[19:2] != 18'd0)
        fail($sformatf("status word %h has nonzero bits 19 to 2", word));
      if (word[1:0] != 2'd0) begin
        if (!event_started[word[27:20]])
          fail($sformatf("status word %h names event %0d, which has no accepted start", word, word[27:20]));
        event_explained[word[27:20]] = 1;
      end
    end
  endtask

  task automatic check_outputs(input int n);
    // mode shift
    if (test_mode) begin
      out_of_reset = 0;
      clear_state();
      return;
    end

    if ($isunknown({in_ready, out_valid, out_last, out_data}))
      fail($sformatf("unknown output: in_ready %b out_valid %b out_last %b out_data %h",
                     in_ready, out_valid, out_last, out_data));

    // reset and the two cycles after it
    if (!rst_n)
      out_of_reset = 0;
    else if (out_of_reset < 8)
      out_of_reset++;
    if (out_of_reset <= 3 && {in_ready, out_valid, out_last, out_data} !== 67'd0)
      fail($sformatf("outputs not zero in reset: in_ready %b out_valid %b out_last %b out_data %h",
                     in_ready, out_valid, out_last, out_data));
    if (out_of_reset == 4 && in_ready !== 1'b1)
      fail("in_ready did not rise at the third edge after reset");
    if (out_of_reset == 0) begin
      clear_state();
      return;
    end

    if (!out_valid && out_data != 64'd0)
      fail($sformatf("out_data %h with out_valid low", out_data));

    // beats
    if (in_train && !out_valid) begin
      fail($sformatf("train of event %0d stops without out_last", train_event));
      in_train = 0;
    end
    if (out_valid) begin
      case (out_data[31:28])
        4'd1:    check_rho_beat(n);
        4'd2:    check_jet_beat(n);
        4'd3:    check_message_beat(n);
        4'd4:    check_message_beat(n);
        default: fail($sformatf("beat %h has an illegal first word", out_data));
      endcase
    end

    // lost acknowledgements
    if (ack_line.size() > 0 && n - ack_line[0] > ACK_WAIT_LIMIT) begin
      fail($sformatf("packet of cycle %0d not acknowledged within %0d cycles", ack_line[0], ACK_WAIT_LIMIT));
      void'(ack_expected.pop_front());
      void'(ack_line.pop_front());
    end
  endtask

  task automatic track_inputs(input int n);
    logic [7:0] number;
    if (test_mode || !rst_n || in_ready !== 1'b1)
      return;

    // accepted start
    if (in_valid && in_sof && (last_start < 0 || n - last_start >= SLOT_EDGES)) begin
      number = event_count;
      event_start[number] = n;
      event_started[number] = 1;
      event_explained[number] = 0;
      event_threshold[number] = stage_threshold;
      event_bin_shift[number] = stage_bin_shift;
      event_count = event_count + 8'd1;
      last_start = n;
    end

    // configuration packet
    if (!in_valid && in_cfg) begin
      ack_expected.push_back({in_data[3:0], in_data[31:16]});
      ack_line.push_back(n);
      if (in_data[3:0] == 4'd0)
        stage_threshold = in_data[31:16];
      if (in_data[3:0] == 4'd1)
        stage_bin_shift = in_data[18:16];
    end
  endtask

  initial begin
    clk = 0;
    rst_n = 1;
    test_mode = 0;
    scan_en = 0;
    scan_in = 8'd0;
    in_valid = 0;
    in_sof = 0;
    in_cfg = 0;
    in_data = 256'd0;
    failures = 0;
    mismatches = 0;
    finished = 0;
    out_of_reset = 0;
    events_done = 0;
    first_last_beat = 0;
    final_last_beat = 0;
    latency_max = 0;
    line = 0;
    clear_state();

    period_ns = 7.128;
    void'($value$plusargs("period_ns=%f", period_ns));
    test_name = "";
    if (!$value$plusargs("test=%s", test_name))
      fail("no +test=NAME given");

    // load the case, counting lines up to the first untouched entry
    for (int n = 0; n < MAX_LINES; n++) begin
      stimulus[n] = '1;
      expected[n] = '1;
    end
    if (failures == 0) begin
      $readmemh({"tests/cases/", test_name, ".stim"}, stimulus);
      $readmemh({"tests/cases/", test_name, ".expect"}, expected);
    end
    lines = 0;
    while (lines < MAX_LINES && stimulus[lines] !== '1)
      lines++;
    if (lines == 0)
      fail($sformatf("tests/cases/%s.stim is missing or empty", test_name));
    if (lines == MAX_LINES)
      fail($sformatf("tests/cases/%s.stim is longer than %0d lines", test_name, MAX_LINES));
    if ((lines > 0 && expected[lines - 1] === '1) || (lines < MAX_LINES && expected[lines] !== '1))
      fail($sformatf("tests/cases/%s.expect does not have %0d lines", test_name, lines));
    if (lines > 0 && stimulus[0][263])
      fail("the case does not start in reset");

    if (failures == 0) begin
      // watchdog
      fork
        begin
          #(period_ns * real'(lines + lines / 8 + 200));
          fail("watchdog: the run did not end in time");
          end_run();
        end
      join_none

      // one case line per cycle: drive after the edge, sample mid-cycle
      for (line = 0; line < lines; line++) begin
        #(period_ns / 4.0);
        drive(line);
        #(period_ns / 4.0);
        clk = 0;
        #(period_ns / 4.0);
        compare(line);
        check_outputs(line);
        track_inputs(line);
        #(period_ns / 4.0);
        clk = 1;
      end
      #(period_ns / 4.0);
    end
    end_run();
  end

endmodule
