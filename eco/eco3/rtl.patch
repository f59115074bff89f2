diff --git a/rtl/pc_vertex_stage.sv b/rtl/pc_vertex_stage.sv
index 29a1257..fe3075b 100644
--- a/rtl/pc_vertex_stage.sv
+++ b/rtl/pc_vertex_stage.sv
@@ -68,7 +68,11 @@ module pc_vertex_stage (
     logic         accept;
     logic         start_vertex;
     logic         input_next_valid;
+    logic         ready_register;
 
+    // The ready register clears one edge after the reset rises, so the port
+    // is masked to close on the same edge as idx_ready and tri_valid.
+    assign vtx_ready        = ready_register && !reset;
     assign accept           = vtx_valid && vtx_ready;
     assign vertex_accepted  = accept;
     assign input_next_valid = (input_valid && !start_vertex) || accept;
@@ -76,11 +80,11 @@ module pc_vertex_stage (
     always_ff @(posedge clk) begin
         if (reset) begin
             input_valid     <= 1'b0;
-            vtx_ready       <= 1'b0;
+            ready_register  <= 1'b0;
             accepted_count  <= '0;
         end else begin
             input_valid     <= input_next_valid;
-            vtx_ready       <= !hold_input && !input_next_valid;
+            ready_register  <= !hold_input && !input_next_valid;
             if (accept) begin
                 accepted_count <= accepted_count + 8'd1;
             end
