--- a/model/lme_model_pkg.sv
+++ b/model/lme_model_pkg.sv
@@ -147,6 +147,10 @@
     return magnitude(dx - 24) + magnitude(dy - 24);
   endfunction
 
+  function automatic bit on_edge(vector_t vector);
+    return vector.dx == -24 || vector.dx == 23 || vector.dy == -24 || vector.dy == 23;
+  endfunction
+
   function automatic bit ranks_before(int sad_a, int dx_a, int dy_a, int sad_b, int dx_b, int dy_b);
     if (sad_a != sad_b) begin
       return sad_a < sad_b;
@@ -231,6 +235,9 @@
       if (result.confidence > 255) begin
         result.confidence = 255;
       end
+      if (on_edge(result)) begin
+        result.confidence = 0;
+      end
       return result;
     endfunction
   endclass
@@ -594,6 +601,7 @@
     window_t window;
     block_t block;
     vector_t vector;
+    vector_t edge_results[$];
     pixel_input_model input_model;
     matcher check;
     int median_values[16];
@@ -793,6 +801,57 @@
       failures++;
     end
 
+    // copies on the edge keep their vectors with confidence 0, one pixel inside they keep 255
+    for (int r = 0; r < check.rows; r++) begin
+      for (int k = 0; k < check.rows; k++) begin
+        block[r][k] = window[10 + r][k];
+      end
+    end
+    vector = check.search(window, block, 0);
+    if (vector.dx != -24 || vector.dy != -14 || vector.confidence != 0) begin
+      $display("model self-test: copy at dx -24 gives (%0d, %0d) %0d", vector.dx, vector.dy, vector.confidence);
+      failures++;
+    end
+    for (int r = 0; r < check.rows; r++) begin
+      for (int k = 0; k < check.rows; k++) begin
+        block[r][k] = window[47 + r][5 + k];
+      end
+    end
+    vector = check.search(window, block, 0);
+    if (vector.dx != -19 || vector.dy != 23 || vector.confidence != 0) begin
+      $display("model self-test: copy at dy +23 gives (%0d, %0d) %0d", vector.dx, vector.dy, vector.confidence);
+      failures++;
+    end
+    for (int r = 0; r < check.rows; r++) begin
+      for (int k = 0; k < check.rows; k++) begin
+        block[r][k] = window[1 + r][46 + k];
+      end
+    end
+    vector = check.search(window, block, 0);
+    if (vector.dx != 22 || vector.dy != -23 || vector.confidence != 255) begin
+      $display("model self-test: copy at (+22, -23) gives (%0d, %0d) %0d", vector.dx, vector.dy,
+               vector.confidence);
+      failures++;
+    end
+
+    // 9 of vertex (0, 0)'s blocks at dx -24 on the edge and 7 at -10: median -48, weight 7 * 255 / 16
+    settings = default_settings();
+    settings.width = 64;
+    settings.height = 48;
+    record = make_record(settings, 0);
+    for (int n = 0; n < 12; n++) begin
+      vector.dx = n == 0 ? -24 : -10;
+      vector.dy = 5;
+      vector.confidence = n == 0 ? 0 : 255;
+      edge_results.push_back(vector);
+    end
+    mesh.build(record, edge_results);
+    if (mesh.median_x[0][0] != -48 || mesh.weight[0][0] != 111 || mesh.weight[0][1] != 255) begin
+      $display("model self-test: edge vertex gives median %0d, weight %0d", mesh.median_x[0][0],
+               mesh.weight[0][0]);
+      failures++;
+    end
+
     // packet rules: twelve one-beat packets fill a 64x48 frame with placeholders
     input_model = new();
     settings = default_settings();
--- a/rtl/lme_best.sv
+++ b/rtl/lme_best.sv
@@ -301,6 +301,7 @@
   // block result
   logic [15:0]   shifted;
   logic [7:0]    confidence;
+  logic          on_edge;
   block_vector_t vector;
   logic          result_clk;
   block_vector_t result_vector;
@@ -311,11 +312,14 @@
   assign shifted = block_difference >> head.record.config_fields.conf_shift;
   assign confidence = (shifted[15:8] != 8'd0) ? 8'hff : shifted[7:0];
 
+  // a best vector on the edge of the range may stand for a minimum outside the
+  // window, so it keeps its vector with confidence 0
   always_comb begin
+    on_edge = (block_dx == -6'sd24) | (block_dx == 6'sd23) | (block_dy == -6'sd24) | (block_dy == 6'sd23);
     if (head.placeholder) begin
       vector = '0;
     end else begin
-      vector = '{dx: block_dx, dy: block_dy, confidence: confidence};
+      vector = '{dx: block_dx, dy: block_dy, confidence: on_edge ? 8'd0 : confidence};
     end
   end
 
--- a/tb/lme_tb.sv
+++ b/tb/lme_tb.sv
@@ -1144,20 +1144,49 @@
     drain();
   endtask
 
+  // the model's block results of the last frame against its field, every
+  // block planted with confidence 255 unless it lies on the edge
+  function automatic void check_field_results();
+    for (int index = 0; index < stimulus.field_x.size(); index++) begin
+      int confidence;
+      confidence = (stimulus.field_x[index] == -24 || stimulus.field_x[index] == 23 ||
+                    stimulus.field_y[index] == -24 || stimulus.field_y[index] == 23) ? 0 : 255;
+      if (index >= model.results.size() || model.results[index].dx != stimulus.field_x[index] ||
+          model.results[index].dy != stimulus.field_y[index] || model.results[index].confidence != confidence) begin
+        fail($sformatf("bench: block %0d of the field frame is not (%0d, %0d) with confidence %0d", index,
+                       stimulus.field_x[index], stimulus.field_y[index], confidence));
+        return;
+      end
+    end
+  endfunction
+
   task automatic run_extremes();
     set_enable(1);
     stimulus.noise = 0;
 
-    // weight 255, median -48, lambda 0
+    // edge vectors have confidence 0, so these meshes have weight 0 and stay
+    // at median -48 with lambda 0 and +46 with lambda 255
     extreme_frame(SCENE_UNIFORM, -24, -24, 0, 0, 0, 3, 0, 255);
-
-    // weight 255, median +46, lambda 255
     extreme_frame(SCENE_UNIFORM, 23, 23, 0, 0, 255, 64, 0, 255);
 
-    // both medians in one mesh, the largest differences
+    // both edge medians in one mesh, the largest differences
     extreme_frame(SCENE_SPLIT, -24, -24, 23, 23, 255, 64, 0, 255);
     extreme_frame(SCENE_SPLIT, 23, -24, -24, 23, 1, 64, 0, 255);
 
+    // weight 255 one pixel inside the edge: medians -46 and +44
+    extreme_frame(SCENE_UNIFORM, -23, -23, 0, 0, 0, 3, 0, 255);
+    extreme_frame(SCENE_UNIFORM, 22, 22, 0, 0, 255, 64, 0, 255);
+    extreme_frame(SCENE_SPLIT, -23, -23, 22, 22, 255, 64, 0, 255);
+    extreme_frame(SCENE_SPLIT, 22, -23, -23, 22, 1, 64, 0, 255);
+
+    // one component on the edge in each corner block. Vertex (0, 0) takes
+    // block 0 nine times and its three neighbours seven times, so its median
+    // is the edge vector's -48 and its weight 7 * 255 / 16 = 111.
+    stimulus.field_x = '{-24, -10, -10, 23, -10, -10, -10, -10, -10, -10, -10, -10};
+    stimulus.field_y = '{5, 5, 5, 5, 5, 5, 5, 5, -24, 5, 5, 23};
+    extreme_frame(SCENE_FIELD, 0, 0, 0, 0, 60, 2, 0, 255);
+    check_field_results();
+
     // weight 0 with lambda 255 and with lambda 0
     stimulus.noise = 3;
     extreme_frame(SCENE_SPLIT, -24, 23, 23, -24, 255, 7, 15, 127);
