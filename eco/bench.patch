--- a/tb/neman_pu_tb.sv
+++ b/tb/neman_pu_tb.sv
@@ -45,6 +45,12 @@
 
   real   period_ns;
   string test_name;
+  string next_name;
+  string case_names [$];
+  int    case_first [$];
+  int    case_index;
+  int    case_mismatches;
+  bit    running;
   int    lines;
   int    line;
   int    failures;
@@ -56,6 +62,7 @@
   logic [2:0]  stage_bin_shift;
   logic [15:0] event_threshold [256];
   logic [2:0]  event_bin_shift [256];
+  logic [255:0] event_saturated [256];
   int          event_start [256];
   bit          event_started [256];
   bit          event_explained [256];
@@ -79,8 +86,10 @@
 
   task automatic fail(input string text);
     failures++;
-    if (failures <= PRINT_LIMIT)
-      $display("ERROR cycle %0d: %s", line, text);
+    if (failures <= PRINT_LIMIT && !running)
+      $display("ERROR %s", text);
+    else if (failures <= PRINT_LIMIT)
+      $display("ERROR %s cycle %0d: %s", case_names[case_index], line - case_first[case_index], text);
     else if (failures == PRINT_LIMIT + 1)
       $display("ERROR further errors are counted but not printed");
   endtask
@@ -104,8 +113,11 @@
       end
     end
 
+    if (running && case_names.size() > 1)
+      end_case();
     $display("test %s: %0d cycles, %0d events, %0d compare mismatches, %0d errors",
-             test_name, lines, events_done, mismatches, failures);
+             case_names.size() > 1 ? {test_name, " then ", next_name} : test_name, lines, events_done,
+             mismatches, failures);
     if (failures == 0) begin
       $display("BENCH PASS");
     end else begin
@@ -115,6 +127,47 @@
     $finish;
   endtask
 
+  task automatic end_case();
+    int last;
+    last = case_index + 1 < case_names.size() ? case_first[case_index + 1] : lines;
+    $display("case %s: %0d cycles, %0d compare mismatches", case_names[case_index], last - case_first[case_index],
+             mismatches - case_mismatches);
+    case_mismatches = mismatches;
+  endtask
+
+  // the ECO revision reads a case file from tests/cases/eco where one is there
+  function automatic string case_file(input string name, input string kind);
+    string path;
+    int    handle;
+    path = {"tests/cases/eco/", name, ".", kind};
+    handle = $fopen(path, "r");
+    if (handle != 0) begin
+      $fclose(handle);
+      return path;
+    end
+    return {"tests/cases/", name, ".", kind};
+  endfunction
+
+  // appends a case, counting lines up to the first untouched entry
+  task automatic load_case(input string name);
+    int first;
+    first = lines;
+    case_names.push_back(name);
+    case_first.push_back(first);
+    $readmemh(case_file(name, "stim"), stimulus, first);
+    $readmemh(case_file(name, "expect"), expected, first);
+    while (lines < MAX_LINES && stimulus[lines] !== '1)
+      lines++;
+    if (lines == first)
+      fail($sformatf("%s is missing or empty", case_file(name, "stim")));
+    if (lines == MAX_LINES)
+      fail($sformatf("the cases are longer than %0d lines", MAX_LINES));
+    if ((lines > first && expected[lines - 1] === '1) || (lines < MAX_LINES && expected[lines] !== '1))
+      fail($sformatf("%s does not have %0d lines", case_file(name, "expect"), lines - first));
+    if (lines > first && stimulus[first][263])
+      fail($sformatf("case %s does not start in reset", name));
+  endtask
+
   function automatic void clear_state();
     stage_threshold = 16'd30;
     stage_bin_shift = 3'd2;
@@ -167,6 +220,7 @@
 
   task automatic check_jet(input logic [31:0] word);
     int rank;
+    bit saturated;
     rank = word[27:24];
     if (word[31:28] != 4'd2) begin
       fail($sformatf("word %h in a jet beat is not a jet word", word));
@@ -180,6 +234,15 @@
     if (event_started[train_event] && word[15:0] < event_threshold[train_event])
       fail($sformatf("jet ET %0d of event %0d is below its jet_threshold %0d",
                      word[15:0], train_event, event_threshold[train_event]));
+
+    // full scale exactly when the seed element is saturated
+    saturated = event_saturated[train_event][8 * word[23:19] + word[18:16]];
+    if (event_started[train_event] && saturated && word[15:0] != 16'hFFFF)
+      fail($sformatf("jet ET %0d of event %0d at row %0d, column %0d, whose seed element is saturated",
+                     word[15:0], train_event, word[18:16], word[23:19]));
+    if (event_started[train_event] && !saturated && word[15:0] == 16'hFFFF)
+      fail($sformatf("jet ET 0xFFFF of event %0d at row %0d, column %0d, whose seed element is not saturated",
+                     train_event, word[18:16], word[23:19]));
   endtask
 
   task automatic check_rho_beat(input int n);
@@ -372,10 +435,17 @@
       event_explained[number] = 0;
       event_threshold[number] = stage_threshold;
       event_bin_shift[number] = stage_bin_shift;
+      event_saturated[number] = '0;
       event_count = event_count + 8'd1;
       last_start = n;
     end
 
+    // saturated elements of columns 0 to 31, bit 8 x column + row
+    if (in_valid && last_start >= 0 && n - last_start >= 1 && n - last_start <= 16)
+      for (int lane = 0; lane < 16; lane++)
+        event_saturated[event_count - 8'd1][16 * (n - last_start - 1) + lane] =
+          in_data[16 * lane +: 8] == 8'hFF || in_data[16 * lane + 8 +: 8] == 8'hFF;
+
     // configuration packet
     if (!in_valid && in_cfg) begin
       ack_expected.push_back({in_data[3:0], in_data[31:16]});
@@ -400,6 +470,7 @@
     failures = 0;
     mismatches = 0;
     finished = 0;
+    running = 0;
     out_of_reset = 0;
     events_done = 0;
     first_last_beat = 0;
@@ -414,26 +485,18 @@
     if (!$value$plusargs("test=%s", test_name))
       fail("no +test=NAME given");
 
-    // load the case, counting lines up to the first untouched entry
+    // +next=NAME plays a second case after the first, each checked against its own expect file
     for (int n = 0; n < MAX_LINES; n++) begin
       stimulus[n] = '1;
       expected[n] = '1;
     end
-    if (failures == 0) begin
-      $readmemh({"tests/cases/", test_name, ".stim"}, stimulus);
-      $readmemh({"tests/cases/", test_name, ".expect"}, expected);
-    end
     lines = 0;
-    while (lines < MAX_LINES && stimulus[lines] !== '1)
-      lines++;
-    if (lines == 0)
-      fail($sformatf("tests/cases/%s.stim is missing or empty", test_name));
-    if (lines == MAX_LINES)
-      fail($sformatf("tests/cases/%s.stim is longer than %0d lines", test_name, MAX_LINES));
-    if ((lines > 0 && expected[lines - 1] === '1) || (lines < MAX_LINES && expected[lines] !== '1))
-      fail($sformatf("tests/cases/%s.expect does not have %0d lines", test_name, lines));
-    if (lines > 0 && stimulus[0][263])
-      fail("the case does not start in reset");
+    case_index = 0;
+    case_mismatches = 0;
+    if (failures == 0)
+      load_case(test_name);
+    if (failures == 0 && $value$plusargs("next=%s", next_name))
+      load_case(next_name);
 
     if (failures == 0) begin
       // watchdog
@@ -446,7 +509,12 @@
       join_none
 
       // one case line per cycle: drive after the edge, sample mid-cycle
+      running = 1;
       for (line = 0; line < lines; line++) begin
+        if (case_index + 1 < case_names.size() && line == case_first[case_index + 1]) begin
+          end_case();
+          case_index++;
+        end
         #(period_ns / 4.0);
         drive(line);
         #(period_ns / 4.0);
--- a/design.json
+++ b/design.json
@@ -9,8 +9,8 @@
   "reset": {"port": "rst_n", "active": "low", "sync": false},
   "bench": {"top": "neman_pu_tb", "files": ["tb/neman_pu_tb.sv"], "inc": [], "data": ["tests/cases"], "seconds": 40,
             "plusargs": ["+test=workload", "+test=reset", "+test=malformed", "+test=packets", "+test=corners",
-                         "+test=dr1", "+test=dr2", "+test=dr4", "+test=dr16", "+test=dr17", "+test=dr9",
-                         "+test=density"]},
+                         "+test=dr1", "+test=dr2", "+test=dr4", "+test=dr16 +next=dr17", "+test=dr9",
+                         "+test=density", "+test=saturation"]},
   "spec": "doc/interface.rst", "model": "model/neman_pu_model.py",
   "macros": ["RM_IHPSG13_1P_64x64_c2_bm_bist"], "platform": "ihp-sg13g2",
   "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
