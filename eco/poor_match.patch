--- a/rtl/lme_best.sv
+++ b/rtl/lme_best.sv
@@ -219,6 +219,7 @@
   logic signed [5:0] block_dy;
   logic              block_pending;
   logic              block_clk;
+  logic              poor_match;
 
   lme_clock_gate u_block_gate (
     .clk         (clk),
@@ -233,6 +234,15 @@
     block_dy <= best_offset - 6'd24;
   end
 
+  // a best SAD of 4,096 or more, a mean difference of 16 a pixel, is a poor
+  // match. The flag is on clk with an enable rather than behind a clock gate,
+  // because the layout builds it from a spare flop on the clk root.
+  always_ff @(posedge clk) begin
+    if (block_done) begin
+      poor_match <= |best_sad[15:12];
+    end
+  end
+
   // jobs in order of take
   // four entries cannot overflow, because the search control takes a job only
   // with one of its four credits and a credit returns after the result
@@ -313,13 +323,13 @@
   assign confidence = (shifted[15:8] != 8'd0) ? 8'hff : shifted[7:0];
 
   // a best vector on the edge of the range may stand for a minimum outside the
-  // window, so it keeps its vector with confidence 0
+  // window, so it keeps its vector with confidence 0, as a poor match does
   always_comb begin
     on_edge = (block_dx == -6'sd24) | (block_dx == 6'sd23) | (block_dy == -6'sd24) | (block_dy == 6'sd23);
     if (head.placeholder) begin
       vector = '0;
     end else begin
-      vector = '{dx: block_dx, dy: block_dy, confidence: on_edge ? 8'd0 : confidence};
+      vector = '{dx: block_dx, dy: block_dy, confidence: (on_edge | poor_match) ? 8'd0 : confidence};
     end
   end
 
--- a/model/lme_model_pkg.sv
+++ b/model/lme_model_pkg.sv
@@ -7,6 +7,8 @@
   localparam int MAX_VERTEX_COLS = 41;
   localparam int MAX_VERTEX_ROWS = 24;
   localparam int BLEND_ONE = 1 << 17;
+  // a best SAD from here on, a mean difference of 16 a pixel, is a poor match
+  localparam int POOR_MATCH_SAD = 4096;
   localparam logic [31:0] ID_VALUE = 32'h4C4D4501;
 
   // register offsets
@@ -170,6 +172,9 @@
     int range;
     int rows;
     int window_rows;
+    // best and runner-up SAD of the last search
+    int last_best_sad;
+    int last_second_sad;
 
     function new();
       range = SEARCH_RANGE;
@@ -238,6 +243,12 @@
       if (on_edge(result)) begin
         result.confidence = 0;
       end
+      // a poor match keeps its vector with confidence 0
+      if (best_sad >= POOR_MATCH_SAD) begin
+        result.confidence = 0;
+      end
+      last_best_sad = best_sad;
+      last_second_sad = second_sad;
       return result;
     endfunction
   endclass
@@ -834,6 +845,31 @@
       failures++;
     end
 
+    // a copy 16 a pixel off has best SAD 4,096 and keeps its vector with
+    // confidence 0; one pixel 15 off gives 4,095 and keeps 255
+    for (int r = 0; r < check.rows; r++) begin
+      for (int k = 0; k < check.rows; k++) begin
+        int value;
+        int step;
+        value = int'(window[42 + r][30 + k]);
+        step = r == 0 && k == 0 ? 15 : 16;
+        block[r][k] = byte'(value < 128 ? value + step : value - step);
+      end
+    end
+    vector = check.search(window, block, 0);
+    if (vector.dx != 6 || vector.dy != 18 || vector.confidence != 255 || check.last_best_sad != 4095) begin
+      $display("model self-test: copy at SAD 4,095 gives (%0d, %0d) %0d with SAD %0d", vector.dx, vector.dy,
+               vector.confidence, check.last_best_sad);
+      failures++;
+    end
+    block[0][0] = byte'(window[42][30] < 128 ? int'(window[42][30]) + 16 : int'(window[42][30]) - 16);
+    vector = check.search(window, block, 0);
+    if (vector.dx != 6 || vector.dy != 18 || vector.confidence != 0 || check.last_best_sad != 4096) begin
+      $display("model self-test: copy at SAD 4,096 gives (%0d, %0d) %0d with SAD %0d", vector.dx, vector.dy,
+               vector.confidence, check.last_best_sad);
+      failures++;
+    end
+
     // 9 of vertex (0, 0)'s blocks at dx -24 on the edge and 7 at -10: median -48, weight 7 * 255 / 16
     settings = default_settings();
     settings.width = 64;
--- a/tb/lme_tb_pkg.sv
+++ b/tb/lme_tb_pkg.sv
@@ -175,6 +175,29 @@
       cut_block(clamp(vector_x, -24, 23), clamp(vector_y, -24, 23), noise);
     endfunction
 
+    // a block whose best SAD is the given sum, up to 40,704, at the vector:
+    // the window is dark texture of 0 to 31 with a copy of the block, each
+    // pixel darker by the sum spread over the 256, and the block is bright
+    // texture, so that every other candidate puts pixels on the dark texture
+    // and costs more
+    function void poor_match_content(int vector_x, int vector_y, int sad);
+      int step;
+      int low;
+      low = (sad + 255) / 256 + 96;
+      for (int y = 0; y < window_size; y++) begin
+        for (int x = 0; x < window_size; x++) begin
+          window[y][x] = byte'(pixel(0, 31));
+        end
+      end
+      for (int r = 0; r < block_size; r++) begin
+        for (int k = 0; k < block_size; k++) begin
+          step = sad / 256 + (16 * r + k < sad % 256 ? 1 : 0);
+          block[r][k] = byte'(pixel(low, 255));
+          window[vector_y + 24 + r][vector_x + 24 + k] = byte'(int'(block[r][k]) - step);
+        end
+      end
+    endfunction
+
     function void flat_content();
       int level;
       int kind;
--- a/tb/lme_tb.sv
+++ b/tb/lme_tb.sv
@@ -1160,7 +1160,111 @@
     end
   endfunction
 
+  // every block of best SAD from the list must reach a vertex beat: the
+  // model's beats of the frame change where the block's confidence is the
+  // other of 0 and its confidence without the poor-match rule
+  function automatic void check_poor_match(int sads[12], int plain[12]);
+    mesh_model expected;
+    mesh_model changed;
+    vector_t results[$];
+    expected = new();
+    expected.build(model.record, model.results);
+    expected.smooth();
+    for (int index = 0; index < 12; index++) begin
+      bit differs;
+      if (sads[index] < 0) begin
+        continue;
+      end
+      if (index >= model.results.size() ||
+          model.results[index].confidence != (sads[index] >= POOR_MATCH_SAD ? 0 : plain[index])) begin
+        fail($sformatf("bench: block %0d of best SAD %0d has no model result with confidence %0d", index,
+                       sads[index], sads[index] >= POOR_MATCH_SAD ? 0 : plain[index]));
+        continue;
+      end
+      results = model.results;
+      results[index].confidence = sads[index] >= POOR_MATCH_SAD ? plain[index] : 0;
+      changed = new();
+      changed.build(model.record, results);
+      changed.smooth();
+      differs = 0;
+      for (int j = 0; j < model.record.vertex_rows; j++) begin
+        for (int i = 0; i < model.record.vertex_cols; i++) begin
+          if (changed.beat(i, j) != expected.beat(i, j)) begin
+            differs = 1;
+          end
+        end
+      end
+      if (!differs) begin
+        fail($sformatf("bench: the confidence of block %0d, best SAD %0d, reaches no vertex beat", index,
+                       sads[index]));
+      end
+    end
+  endfunction
+
+  // a 64x48 frame of copies at vectors of their own, clear of the edge, with
+  // blocks of best SAD 4,095, 4,096, 8,192, 16,384 and 32,768 whose runners-up
+  // lie far above. From 4,096 on a block keeps its vector with confidence 0.
+  // A selected best SAD keeps only its block, the others becoming copies.
+  task automatic poor_match_frame(int conf_shift, int selected);
+    int field_x[12] = '{-20, 5, 12, 18, -10, 0, 3, -16, 8, -5, 20, -22};
+    int field_y[12] = '{-15, 10, -8, 20, 7, 0, -12, 14, -20, 17, 2, -6};
+    int blocks[5] = '{0, 3, 5, 8, 11};
+    int best[5] = '{4095, 4096, 8192, 16384, 32768};
+    int sads[12];
+    int plain[12];
+    int frame;
+    string listed;
+    matcher probe;
+    vector_t vector;
+
+    configure(64, 48, 60, 3, conf_shift);
+    stimulus.noise = 0;
+    stimulus.texture_low = 0;
+    stimulus.texture_high = 255;
+    probe = new();
+    frame = model.frames_opened;
+    listed = "";
+    for (int index = 0; index < 12; index++) begin
+      sads[index] = -1;
+      plain[index] = -1;
+      for (int n = 0; n < 5; n++) begin
+        if (blocks[n] == index && (selected < 0 || selected == best[n])) begin
+          sads[index] = best[n];
+        end
+      end
+      if (sads[index] < 0) begin
+        stimulus.planted(field_x[index], field_y[index]);
+      end else begin
+        stimulus.poor_match_content(field_x[index], field_y[index], sads[index]);
+        vector = probe.search(stimulus.window, stimulus.block, conf_shift);
+        plain[index] = (probe.last_second_sad - probe.last_best_sad) >> conf_shift;
+        if (plain[index] > 255) begin
+          plain[index] = 255;
+        end
+        if (probe.last_best_sad != sads[index] || vector.dx != field_x[index] || vector.dy != field_y[index] ||
+            plain[index] == 0) begin
+          fail($sformatf("bench: block %0d gives (%0d, %0d) with best SAD %0d and runner-up %0d", index,
+                         vector.dx, vector.dy, probe.last_best_sad, probe.last_second_sad));
+        end
+        if (listed != "") begin
+          listed = {listed, ", "};
+        end
+        listed = {listed, $sformatf("%0d in block %0d (runner-up %0d, confidence %0d without the rule)", sads[index],
+                                    index, probe.last_second_sad, plain[index])};
+      end
+      stimulus.packet(index == 0);
+    end
+    if (listed == "") begin
+      fail($sformatf("bench: no block of best SAD %0d", selected));
+    end
+    $display("poor_match: frame %0d, CONF_SHIFT %0d, best SAD %s", frame, conf_shift, listed);
+    drain();
+    check_poor_match(sads, plain);
+  endtask
+
   task automatic run_extremes();
+    int selected;
+
     set_enable(1);
     stimulus.noise = 0;
 
@@ -1197,6 +1301,13 @@
     stimulus.field_x = '{23, 23, 23, 23, 23, 23, 18, 23, 18, 18, 18, 18};
     stimulus.field_y = '{-23, -23, -23, -23, -23, -23, -18, -23, -18, -18, -18, -18};
     extreme_frame(SCENE_FIELD, 0, 0, 0, 0, 255, 1, 15, 127);
+
+    // poor matches at CONF_SHIFT 0 and 6; +poor_match_sad=N keeps the block
+    // of best SAD N alone
+    selected = -1;
+    void'($value$plusargs("poor_match_sad=%d", selected));
+    poor_match_frame(0, selected);
+    poor_match_frame(6, selected);
     check_idle_registers();
   endtask
 
--- a/tests/reset/unreset_registers.txt
+++ b/tests/reset/unreset_registers.txt
@@ -31,6 +31,7 @@
 u_best.block_difference
 u_best.block_dx
 u_best.block_dy
+u_best.poor_match
 u_best.g_slot[0:3].entry_placeholder
 u_best.g_slot[0:3].entry_first
 u_best.g_slot[0:3].entry_last
