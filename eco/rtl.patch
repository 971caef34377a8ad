diff --git a/rtl/event_store.sv b/rtl/event_store.sv
--- a/rtl/event_store.sv
+++ b/rtl/event_store.sv
@@ -9,7 +9,8 @@
   input  logic         bank_select,
   input  logic [17:0]  read_mask,
   output logic         accumulate_enable,
-  output logic [191:0] band_sum
+  output logic [191:0] band_sum,
+  output logic [15:0]  element_saturated
 );
 
   logic         read_bank;
@@ -204,6 +205,14 @@
     end
   end
 
+  // saturation flag of each lane, straight from the read registers a word ahead of its band sums, since a
+  // band sum keeps no element
+  always_comb begin
+    for (int lane = 0; lane < 16; lane++) begin
+      element_saturated[lane] = (&read_data[16*lane +: 8]) | (&read_data[16*lane+8 +: 8]);
+    end
+  end
+
   always_ff @(posedge band_clk) begin
     for (int half = 0; half < 2; half++) begin
       for (int row = 0; row < 8; row++) begin
diff --git a/rtl/jet_builder.sv b/rtl/jet_builder.sv
--- a/rtl/jet_builder.sv
+++ b/rtl/jet_builder.sv
@@ -15,9 +15,11 @@
   input  logic [SEEDS*3-1:0]  seed_row,
   input  logic [SEEDS*5-1:0]  seed_col,
   input  logic [SEEDS*14-1:0] jet_sum,
+  input  logic [SEEDS-1:0]    held_saturated,
   output logic                seed_load,
   output logic                broadcast_valid,
   output logic [4:0]          broadcast_index,
+  output logic                hold_load,
   output logic                beat_valid,
   output logic                beat_last,
   output logic [63:0]         beat_data
@@ -71,6 +73,8 @@
   logic [2:0]       high_row;
   logic [15:0]      low_et;
   logic [15:0]      high_et;
+  logic             low_saturated;
+  logic             high_saturated;
   logic [31:0]      low_word;
   logic [31:0]      high_word;
 
@@ -108,6 +112,7 @@
   // accumulator control; word j of the re-read is in the broadcast stage after edge 27+j
   assign seed_load = sched[26];
   assign broadcast_valid = |sched[44:27];
+  assign hold_load = sched[45];
 
   always_comb begin
     broadcast_index = '0;
@@ -154,7 +159,7 @@
   // threshold, then slot s takes the seed with s passing seeds ahead of it
   always_comb begin
     for (int seed = 0; seed < SEEDS; seed++) begin
-      jet_over[seed] = {2'b0, jet_et[seed]} >= threshold;
+      jet_over[seed] = ({2'b0, jet_et[seed]} >= threshold) | held_saturated[seed];
       jet_pass[seed] = jet_valid[seed] & jet_over[seed];
     end
     for (int seed = 0; seed < SEEDS; seed++) begin
@@ -203,22 +208,27 @@
     high_row = '0;
     low_et = '0;
     high_et = '0;
+    low_saturated = 1'b0;
+    high_saturated = 1'b0;
     for (int seed = 0; seed < SEEDS; seed++) begin
       if (low_index == 4'(seed)) begin
         low_col = jet_col[seed];
         low_row = jet_row[seed];
         low_et = {2'b0, jet_et[seed]};
+        low_saturated = held_saturated[seed];
       end
       if (high_index == 4'(seed)) begin
         high_col = jet_col[seed];
         high_row = jet_row[seed];
         high_et = {2'b0, jet_et[seed]};
+        high_saturated = held_saturated[seed];
       end
     end
   end
 
-  assign low_word = {JET, low_index, low_col, low_row, low_et} & {32{low_valid}};
-  assign high_word = {JET, high_index, high_col, high_row, high_et} & {32{high_valid}};
+  // full scale for a saturated seed element
+  assign low_word = {JET, low_index, low_col, low_row, low_et | {16{low_saturated}}} & {32{low_valid}};
+  assign high_word = {JET, high_index, high_col, high_row, high_et | {16{high_saturated}}} & {32{high_valid}};
 
   always_comb begin
     beat_valid = rho_beat | low_valid;
diff --git a/rtl/neman_pu.sv b/rtl/neman_pu.sv
--- a/rtl/neman_pu.sv
+++ b/rtl/neman_pu.sv
@@ -60,6 +60,7 @@
   // second pass
   logic                accumulate_enable;
   logic [191:0]        band_sum;
+  logic [15:0]         element_saturated;
   logic                seed_load;
   logic                broadcast_valid;
   logic [4:0]          broadcast_index;
@@ -67,6 +68,8 @@
   logic [SEEDS*3-1:0]  seed_row;
   logic [SEEDS*5-1:0]  seed_col;
   logic [SEEDS*14-1:0] jet_sum;
+  logic                hold_load;
+  logic [SEEDS-1:0]    held_saturated;
   logic                beat_valid;
   logic                beat_last;
   logic [63:0]         beat_data;
@@ -175,7 +178,8 @@
     .bank_select       (bank_select),
     .read_mask         (read_mask),
     .accumulate_enable (accumulate_enable),
-    .band_sum          (band_sum)
+    .band_sum          (band_sum),
+    .element_saturated (element_saturated)
   );
 
   for (genvar seed = 0; seed < SEEDS; seed++) begin : g_seed
@@ -191,10 +195,13 @@
       .broadcast_valid   (broadcast_valid),
       .broadcast_index   (broadcast_index),
       .band_sum          (band_sum),
+      .element_saturated (element_saturated),
+      .hold_load         (hold_load),
       .seed_valid        (seed_valid[seed]),
       .seed_row          (seed_row[3*seed +: 3]),
       .seed_col          (seed_col[5*seed +: 5]),
-      .jet_sum           (jet_sum[14*seed +: 14])
+      .jet_sum           (jet_sum[14*seed +: 14]),
+      .held_saturated    (held_saturated[seed])
     );
   end
 
@@ -215,9 +222,11 @@
     .seed_row          (seed_row),
     .seed_col          (seed_col),
     .jet_sum           (jet_sum),
+    .held_saturated    (held_saturated),
     .seed_load         (seed_load),
     .broadcast_valid   (broadcast_valid),
     .broadcast_index   (broadcast_index),
+    .hold_load         (hold_load),
     .beat_valid        (beat_valid),
     .beat_last         (beat_last),
     .beat_data         (beat_data)
diff --git a/rtl/seed_accumulator.sv b/rtl/seed_accumulator.sv
--- a/rtl/seed_accumulator.sv
+++ b/rtl/seed_accumulator.sv
@@ -10,10 +10,13 @@
   input  logic         broadcast_valid,
   input  logic [4:0]   broadcast_index,
   input  logic [191:0] band_sum,
+  input  logic [15:0]  element_saturated,
+  input  logic         hold_load,
   output logic         seed_valid,
   output logic [2:0]   seed_row,
   output logic [4:0]   seed_col,
-  output logic [13:0]  jet_sum
+  output logic [13:0]  jet_sum,
+  output logic         held_saturated
 );
 
   logic        accumulate_clk;
@@ -24,6 +27,8 @@
   logic [11:0] even_band;
   logic [11:0] odd_band;
   logic [13:0] sum_next;
+  logic        seed_pick;
+  logic        seed_saturated;
 
   clock_gate u_accumulate_gate (
     .clk         (clk),
@@ -45,6 +50,9 @@
   assign odd_band = band_sum[96+12*seed_row +: 12];
   assign sum_next = jet_sum + ({2'b0, even_band} & {14{take_even}}) + ({2'b0, odd_band} & {14{take_odd}});
 
+  // seed element in lane 8*col[0]+row of word col/2+1, which the read registers hold while word col/2 is broadcast
+  assign seed_pick = word_match[0] & element_saturated[{seed_col[0], seed_row}];
+
   always_ff @(posedge accumulate_clk or negedge rst_n) begin
     if (!rst_n) begin
       seed_valid <= 1'b0;
@@ -63,4 +71,16 @@
     end
   end
 
+  // seed element flag, held from edge 46 through the last beat since the next seeds load at edge 48
+  always_ff @(posedge accumulate_clk) begin
+    if (seed_load) begin
+      seed_saturated <= 1'b0;
+    end else if (seed_pick) begin
+      seed_saturated <= 1'b1;
+    end
+    if (hold_load) begin
+      held_saturated <= seed_saturated;
+    end
+  end
+
 endmodule
