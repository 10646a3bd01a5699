diff --git a/rtl/cst_cluster.sv b/rtl/cst_cluster.sv
index ef63eed..25f5617 100644
--- a/rtl/cst_cluster.sv
+++ b/rtl/cst_cluster.sv
@@ -104,19 +104,22 @@ module cst_cluster
     .rst_n(apb_rst_n)
   );
 
-  // src_ready and dac_valid fall with rst_n at once, through synchronizers of
-  // their own that release with the core reset; dac_valid has its own beside
-  // the packer, so that no reset net crosses the cluster within an output budget
-  cst_reset_sync u_port_reset (
+  // src_ready and dac_valid fall with rst_n at once and rise one cycle after the core
+  // logic leaves reset. Both follow the core's own synchronizer, since a second one could
+  // release an edge earlier than the logic behind the port. dac_valid has its own stage
+  // beside the packer, so that no reset net crosses the cluster within an output budget.
+  cst_reset_stage u_port_reset (
     .clk(clk),
     .arst_n(rst_n),
-    .rst_n(port_enable)
+    .d(core_rst_n),
+    .q(port_enable)
   );
 
-  cst_reset_sync u_dac_reset (
+  cst_reset_stage u_dac_reset (
     .clk(clk),
     .arst_n(rst_n),
-    .rst_n(dac_enable)
+    .d(core_rst_n),
+    .q(dac_enable)
   );
 
   assign src_ready = port_enable;
diff --git a/rtl/cst_coef_store.sv b/rtl/cst_coef_store.sv
index 1f13fbd..4dfc8f5 100644
--- a/rtl/cst_coef_store.sv
+++ b/rtl/cst_coef_store.sv
@@ -13,8 +13,7 @@ module cst_coef_store
   output logic [LANES-1:0][COEF_WIDTH-1:0]  read_data,
   input  logic [3:0]                        issue_branch,
   output logic [COEF_WIDTH-1:0]             issue_branch_word,
-  input  logic [3:0]                        update_branch,
-  output logic [COEF_WIDTH-1:0]             update_branch_word,
+  output logic [NODES*COEF_WIDTH-1:0]       branch_words,
   output logic [10*COEF_WIDTH-1:0]          zth,
   output logic [8*COEF_WIDTH-1:0]           rsw,
   output logic [COEF_WIDTH-1:0]             control
@@ -91,7 +90,10 @@ module cst_coef_store
 
   assign control = slots[WORDS-1-CONTROL_BASE];
   assign issue_branch_word = branch_group[NODE_BITS'(issue_branch)];
-  assign update_branch_word = branch_group[NODE_BITS'(update_branch)];
+
+  for (genvar k = 0; k < NODES; k++) begin : g_branch_word
+    assign branch_words[k*COEF_WIDTH +: COEF_WIDTH] = branch_group[k];
+  end
 
   // lane reads: one registered pick per group, then the group select
   for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
diff --git a/rtl/cst_reset_stage.sv b/rtl/cst_reset_stage.sv
new file mode 100644
index 0000000..440609c
--- /dev/null
+++ b/rtl/cst_reset_stage.sv
@@ -0,0 +1,16 @@
+module cst_reset_stage (
+  input  logic clk,
+  input  logic arst_n,
+  input  logic d,
+  output logic q
+);
+
+  always_ff @(posedge clk or negedge arst_n) begin
+    if (!arst_n) begin
+      q <= 1'b0;
+    end else begin
+      q <= d;
+    end
+  end
+
+endmodule
diff --git a/rtl/cst_sequencer.sv b/rtl/cst_sequencer.sv
index 7ca416c..a9ff3ff 100644
--- a/rtl/cst_sequencer.sv
+++ b/rtl/cst_sequencer.sv
@@ -240,7 +240,7 @@ module cst_sequencer
 
         // J' = sigma (g v[a] - g v[b] + J << s), lane 0 the even branches and lane 1 the odd ones;
         // after a pivot fault each lane writes J back unchanged, with no voltage term and a
-        // positive sign, because the write-backs also rebuild the next step's injection
+        // positive sign
         PHASE_HISTORY: begin
           next_valid[lane] = !hold;
           next_group[lane] = GROUP_GAIN;
diff --git a/rtl/cst_state_regs.sv b/rtl/cst_state_regs.sv
index 29d4b47..0ac01cf 100644
--- a/rtl/cst_state_regs.sv
+++ b/rtl/cst_state_regs.sv
@@ -33,8 +33,7 @@ module cst_state_regs
   input  logic [LANES-1:0]                    wb_valid,
   input  logic [LANES-1:0][TARGET_WIDTH-1:0]  wb_tag,
   input  logic [LANES-1:0][STATE_WIDTH-1:0]   wb_data,
-  output logic [3:0]                          update_branch,
-  input  logic [COEF_WIDTH-1:0]               update_branch_word,
+  input  logic [NODES*COEF_WIDTH-1:0]         branch_words,
 
   // e to the solver
   output logic                                e_valid,
@@ -67,7 +66,6 @@ module cst_state_regs
   logic signed [STATE_WIDTH-1:0]     open_voltage [NODES];
   logic signed [STATE_WIDTH-1:0]     voltage [NODES];
   logic signed [STATE_WIDTH-1:0]     history [BRANCHES];
-  logic signed [INJECTION_WIDTH-1:0] branch_sum [NODES];
   logic signed [STATE_WIDTH-1:0]     west_held;
   logic signed [STATE_WIDTH-1:0]     east_held;
   logic                              west_fresh;
@@ -109,44 +107,95 @@ module cst_state_regs
   end
 
   // injection
-  logic signed [SUM_WIDTH-1:0] injection_sum [NODES];
-  logic [NODES-1:0]            injection_clamped;
+  // one node a cycle from form on, node n in the cycle before the lanes first read it; the
+  // branch part is summed from the histories with the node codes of the store as the step
+  // reads it, so a reload between steps takes effect at once
+  logic [NODES-1:1]            forming_later;
+  logic [NODES-1:0]            forming;
+  logic [NODE_BITS-1:0]        forming_node;
+  logic signed [SUM_WIDTH-1:0] injection_sum;
+  logic                        injection_clamped;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      forming_later <= '0;
+    end else begin
+      forming_later[1] <= form;
+      for (int n = 2; n < NODES; n++) begin
+        forming_later[n] <= forming_later[n-1];
+      end
+    end
+  end
+
+  assign forming = {forming_later, form};
 
   always_comb begin
+    forming_node = '0;
     for (int n = 0; n < NODES; n++) begin
-      logic signed [SUM_WIDTH-1:0] branch_term;
-      logic signed [SUM_WIDTH-1:0] source_term;
-      logic signed [SUM_WIDTH-1:0] line_term;
-      branch_term = SUM_WIDTH'(branch_sum[n]);
-      source_term = '0;
-      line_term = '0;
-      if (n >= 1 && n <= 3) begin
-        source_term = SUM_WIDTH'($signed(sources[(3-n)*STATE_WIDTH +: STATE_WIDTH]));
-      end
-      if (n == 0) begin
-        line_term = SUM_WIDTH'(west_held);
+      if (forming[n]) begin
+        forming_node = NODE_BITS'(n);
       end
-      if (n == NODES - 1) begin
-        line_term = SUM_WIDTH'(east_held);
+    end
+  end
+
+  // each branch gives J, its complement or zero, and a leaving branch's carry in is counted
+  // apart, so that the terms add in one tree
+  logic [BRANCHES-1:0][STATE_WIDTH-1:0] branch_terms;
+  logic [BRANCH_BITS:0]                 leaving_count;
+
+  always_comb begin
+    leaving_count = '0;
+    for (int k = 0; k < BRANCHES; k++) begin
+      logic [3:0] node_a;
+      logic [3:0] node_b;
+      node_a = branch_words[(k / 2) * COEF_WIDTH + 9 * (k % 2) +: 4];
+      node_b = branch_words[(k / 2) * COEF_WIDTH + 9 * (k % 2) + 4 +: 4];
+      branch_terms[k] = '0;
+      if (!clear && node_b == 4'(forming_node) && node_a != 4'(forming_node)) begin
+        branch_terms[k] = history[k];
+      end else if (!clear && node_a == 4'(forming_node) && node_b != 4'(forming_node)) begin
+        branch_terms[k] = ~history[k];
+        leaving_count = leaving_count + 1'b1;
       end
-      if (clear) begin
-        branch_term = '0;
-        line_term = '0;
+    end
+  end
+
+  always_comb begin
+    logic signed [SUM_WIDTH-1:0] branch_term;
+    logic signed [SUM_WIDTH-1:0] source_term;
+    logic signed [SUM_WIDTH-1:0] line_term;
+    branch_term = SUM_WIDTH'(leaving_count);
+    for (int k = 0; k < BRANCHES; k++) begin
+      branch_term = branch_term + SUM_WIDTH'($signed(branch_terms[k]));
+    end
+    source_term = '0;
+    line_term = '0;
+    for (int n = 1; n <= 3; n++) begin
+      if (forming_node == NODE_BITS'(n)) begin
+        source_term = SUM_WIDTH'($signed(sources[(3-n)*STATE_WIDTH +: STATE_WIDTH]));
       end
-      injection_sum[n] = branch_term + source_term - line_term;
-      injection_clamped[n] = (injection_sum[n] > STATE_MAX) || (injection_sum[n] < STATE_MIN);
     end
+    // the west word is taken in the form cycle and the east word from its snapshot, since a
+    // word that arrives after the strobe belongs to the next step
+    if (forming_node == '0) begin
+      line_term = clear ? '0 : SUM_WIDTH'(west_held);
+    end
+    if (forming_node == NODE_BITS'(NODES - 1)) begin
+      line_term = SUM_WIDTH'(east_used);
+    end
+    injection_sum = branch_term + source_term - line_term;
+    injection_clamped = (injection_sum > STATE_MAX) || (injection_sum < STATE_MIN);
   end
 
   always_ff @(posedge clk) begin
     for (int n = 0; n < NODES; n++) begin
-      if (form) begin
-        if (injection_sum[n] > STATE_MAX) begin
+      if (forming[n]) begin
+        if (injection_sum > STATE_MAX) begin
           injection[n] <= STATE_MAX[STATE_WIDTH-1:0];
-        end else if (injection_sum[n] < STATE_MIN) begin
+        end else if (injection_sum < STATE_MIN) begin
           injection[n] <= STATE_MIN[STATE_WIDTH-1:0];
         end else begin
-          injection[n] <= injection_sum[n][STATE_WIDTH-1:0];
+          injection[n] <= injection_sum[STATE_WIDTH-1:0];
         end
       end
     end
@@ -157,7 +206,7 @@ module cst_state_regs
     if (!rst_n) begin
       injection_saturated <= 1'b0;
     end else begin
-      injection_saturated <= form && (injection_clamped != '0);
+      injection_saturated <= (forming != '0) && injection_clamped;
     end
   end
 
@@ -252,82 +301,6 @@ module cst_state_regs
     end
   end
 
-  // branch injection for the next step: the two branches of a word are written back together,
-  // and lane 1's is added one cycle after lane 0's so that each node adds one term a cycle
-  logic                         update_valid;
-  logic                         update_second;
-  logic [NODES-1:0]             update_enters;
-  logic [NODES-1:0]             update_leaves;
-  logic [INJECTION_WIDTH-1:0]   update_enter_term;
-  logic [INJECTION_WIDTH-1:0]   update_leave_term;
-  logic [NODES-1:0]             second_enters;
-  logic [NODES-1:0]             second_leaves;
-  logic [STATE_WIDTH-1:0]       second_history;
-  logic [LANES-1:0][NODES-1:0]  wb_enters;
-  logic [LANES-1:0][NODES-1:0]  wb_leaves;
-
-  assign update_branch = wb_slot[0][4:1];
-
-  always_comb begin
-    for (int lane = 0; lane < LANES; lane++) begin
-      logic [3:0] node_a;
-      logic [3:0] node_b;
-      node_a = update_branch_word[9*lane +: 4];
-      node_b = update_branch_word[9*lane+4 +: 4];
-      for (int n = 0; n < NODES; n++) begin
-        wb_enters[lane][n] = node_b == 4'(n) && node_a != 4'(n);
-        wb_leaves[lane][n] = node_a == 4'(n) && node_b != 4'(n);
-      end
-    end
-  end
-
-  always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      update_valid <= 1'b0;
-      update_second <= 1'b0;
-    end else begin
-      update_valid <= (wb_valid[0] && wb_kind[0] == TARGET_HISTORY) || update_second;
-      update_second <= wb_valid[0] && wb_kind[0] == TARGET_HISTORY;
-    end
-  end
-
-  always_ff @(posedge clk) begin
-    second_enters <= wb_enters[1];
-    second_leaves <= wb_leaves[1];
-    second_history <= wb_data[1];
-    if (update_second) begin
-      update_enters <= second_enters;
-      update_leaves <= second_leaves;
-      update_enter_term <= INJECTION_WIDTH'($signed(second_history));
-      update_leave_term <= -INJECTION_WIDTH'($signed(second_history));
-    end else begin
-      update_enters <= wb_enters[0];
-      update_leaves <= wb_leaves[0];
-      update_enter_term <= INJECTION_WIDTH'($signed(wb_data[0]));
-      update_leave_term <= -INJECTION_WIDTH'($signed(wb_data[0]));
-    end
-  end
-
-  always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      for (int n = 0; n < NODES; n++) begin
-        branch_sum[n] <= '0;
-      end
-    end else if (consume) begin
-      for (int n = 0; n < NODES; n++) begin
-        branch_sum[n] <= '0;
-      end
-    end else if (update_valid) begin
-      for (int n = 0; n < NODES; n++) begin
-        if (update_enters[n]) begin
-          branch_sum[n] <= branch_sum[n] + update_enter_term;
-        end else if (update_leaves[n]) begin
-          branch_sum[n] <= branch_sum[n] + update_leave_term;
-        end
-      end
-    end
-  end
-
   // e to the solver, lane 1's word one cycle behind lane 0's
   logic                   e_delay_valid;
   logic [1:0]             e_delay_index;
diff --git a/rtl/cst_tile.sv b/rtl/cst_tile.sv
index befc747..8648b7e 100644
--- a/rtl/cst_tile.sv
+++ b/rtl/cst_tile.sv
@@ -109,8 +109,7 @@ module cst_tile
   logic [LANES-1:0][COEF_WIDTH-1:0] coef_data;
   logic [3:0]                       issue_branch;
   logic [COEF_WIDTH-1:0]            issue_branch_word;
-  logic [3:0]                       update_branch;
-  logic [COEF_WIDTH-1:0]            update_branch_word;
+  logic [NODES*COEF_WIDTH-1:0]      branch_words;
   logic [10*COEF_WIDTH-1:0]         zth;
   logic [8*COEF_WIDTH-1:0]          rsw;
   logic [COEF_WIDTH-1:0]            control;
@@ -128,8 +127,7 @@ module cst_tile
     .read_data          (coef_data),
     .issue_branch       (issue_branch),
     .issue_branch_word  (issue_branch_word),
-    .update_branch      (update_branch),
-    .update_branch_word (update_branch_word),
+    .branch_words       (branch_words),
     .zth                (zth),
     .rsw                (rsw),
     .control            (control)
@@ -252,8 +250,7 @@ module cst_tile
     .wb_valid            (wb_valid),
     .wb_tag              (wb_tag),
     .wb_data             (wb_data),
-    .update_branch       (update_branch),
-    .update_branch_word  (update_branch_word),
+    .branch_words        (branch_words),
     .e_valid             (e_valid),
     .e_index             (e_index),
     .e_data              (e_data),
