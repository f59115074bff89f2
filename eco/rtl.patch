--- a/rtl/pc_ahb_regs.sv
+++ b/rtl/pc_ahb_regs.sv
@@ -54,7 +54,7 @@
     localparam logic [4:0] INDEX_ID      = 5'd11;
     localparam logic [4:0] INDEX_LAST    = 5'd16;
 
-    localparam logic [31:0] BLOCK_ID     = 32'h5043_0300;
+    localparam logic [31:0] BLOCK_ID     = 32'h5043_0400;
 
     // ========================================================================
     //  AHB-Lite slave
@@ -111,7 +111,7 @@
 
     logic [5:0][31:0] viewport;
     logic [1:0]       guard;
-    logic [2:0]       cull;
+    logic [3:0]       cull;
     logic [5:0]       viewport_clk;
     logic             write_strobe;
 
@@ -142,13 +142,13 @@
     always_ff @(posedge hclk) begin
         if (!hresetn) begin
             guard <= 2'd0;
-            cull  <= 3'd0;
+            cull  <= 4'd0;
         end else if (write_strobe) begin
             if (data_index == INDEX_GUARD) begin
                 guard <= hwdata[1:0];
             end
             if (data_index == INDEX_CULL) begin
-                cull <= hwdata[2:0];
+                cull <= hwdata[3:0];
             end
         end
     end
@@ -161,7 +161,7 @@
     logic             commit_ack;
     logic [5:0][31:0] held_viewport;
     logic [1:0]       held_guard;
-    logic [2:0]       held_cull;
+    logic [3:0]       held_cull;
     logic             held_clear_errors;
 
     pc_commit_send u_commit_send (
@@ -303,7 +303,7 @@
             5'd4:         read_word = viewport[4];
             5'd5:         read_word = viewport[5];
             INDEX_GUARD:  read_word = {30'd0, guard};
-            INDEX_CULL:   read_word = {29'd0, cull};
+            INDEX_CULL:   read_word = {28'd0, cull};
             INDEX_COMMIT: read_word = {31'd0, commit_busy};
             INDEX_STATUS: read_word = {19'd0, snapshot_valid, snapshot_valid ? snapshot_status : 10'd0, commit_busy, core_in_reset};
             INDEX_ERRORS: read_word = {29'd0, snapshot_valid ? snapshot_errors : 3'd0};
--- a/rtl/pc_assembler.sv
+++ b/rtl/pc_assembler.sv
@@ -707,6 +707,7 @@
         .held_x          (held_x),
         .held_y          (held_y),
         .cull_mode       (active_config.cull_mode),
+        .keep_uncovered  (active_config.keep_uncovered),
         .front_cw        (active_config.front_cw),
         .culled          (triangle_culled),
         .front           (triangle_front)
--- a/rtl/pc_commit_apply.sv
+++ b/rtl/pc_commit_apply.sv
@@ -15,7 +15,7 @@
     output logic              commit_ack,
     input  logic [5:0][31:0]  held_viewport,
     input  logic [1:0]        held_guard,
-    input  logic [2:0]        held_cull,
+    input  logic [3:0]        held_cull,
     input  logic              held_clear_errors,
 
     // core
@@ -38,7 +38,7 @@
 
     logic [5:0][31:0] viewport;
     logic [1:0]       guard;
-    logic [2:0]       cull;
+    logic [3:0]       cull;
     logic             clear_requested;
 
     logic             pending;
@@ -84,10 +84,18 @@
     always_ff @(posedge capture_clk) begin
         viewport        <= held_viewport;
         guard           <= held_guard;
-        cull            <= held_cull;
+        cull[2:0]       <= held_cull[2:0];
         clear_requested <= held_clear_errors;
     end
 
+    // The keep bit was added in the metal layers alone, on a spare flop of
+    // the ungated clock tree, so it takes the clock gate's enable instead.
+    always_ff @(posedge clk) begin
+        if (capture) begin
+            cull[3] <= held_cull[3];
+        end
+    end
+
     // guard-band exponents
     pc_guard_exponent u_guard_exponent (
         .clk        (clk),
@@ -125,19 +133,20 @@
     // apply sequence
     always_ff @(posedge clk) begin
         if (reset) begin
-            pending                 <= 1'b1;
-            from_commit             <= 1'b0;
-            live                    <= 1'b0;
-            commit_ack              <= 1'b0;
-            hold_age                <= 2'd0;
-            loading                 <= 1'b0;
-            load_count              <= 4'd0;
-            clear_errors            <= 1'b0;
-            config_load.valid       <= 1'b0;
-            active_config.cull_mode <= CULL_NONE;
-            active_config.front_cw  <= 1'b0;
-            active_config.guard_x   <= 3'd1;
-            active_config.guard_y   <= 3'd1;
+            pending                      <= 1'b1;
+            from_commit                  <= 1'b0;
+            live                         <= 1'b0;
+            commit_ack                   <= 1'b0;
+            hold_age                     <= 2'd0;
+            loading                      <= 1'b0;
+            load_count                   <= 4'd0;
+            clear_errors                 <= 1'b0;
+            config_load.valid            <= 1'b0;
+            active_config.keep_uncovered <= 1'b0;
+            active_config.cull_mode      <= CULL_NONE;
+            active_config.front_cw       <= 1'b0;
+            active_config.guard_x        <= 3'd1;
+            active_config.guard_y        <= 3'd1;
         end else begin
             clear_errors      <= 1'b0;
             config_load.valid <= 1'b0;
@@ -171,11 +180,12 @@
                     pending     <= 1'b0;
                     from_commit <= 1'b0;
                     if (from_commit) begin
-                        active_config.cull_mode <= cull[1:0];
-                        active_config.front_cw  <= cull[2];
-                        active_config.guard_x   <= exponent_x;
-                        active_config.guard_y   <= exponent_y;
-                        clear_errors            <= clear_requested;
+                        active_config.keep_uncovered <= cull[3];
+                        active_config.cull_mode      <= cull[1:0];
+                        active_config.front_cw       <= cull[2];
+                        active_config.guard_x        <= exponent_x;
+                        active_config.guard_y        <= exponent_y;
+                        clear_errors                 <= clear_requested;
                     end
                 end
             end
--- a/rtl/pc_commit_send.sv
+++ b/rtl/pc_commit_send.sv
@@ -14,7 +14,7 @@
     input  logic             start,
     input  logic [5:0][31:0] viewport,
     input  logic [1:0]       guard,
-    input  logic [2:0]       cull,
+    input  logic [3:0]       cull,
     input  logic             clear_errors,
     output logic             busy,
 
@@ -23,7 +23,7 @@
     input  logic             commit_ack,
     output logic [5:0][31:0] held_viewport,
     output logic [1:0]       held_guard,
-    output logic [2:0]       held_cull,
+    output logic [3:0]       held_cull,
     output logic             held_clear_errors
 );
 
@@ -69,8 +69,16 @@
     always_ff @(posedge held_clk) begin
         held_viewport     <= viewport;
         held_guard        <= guard;
-        held_cull         <= cull;
+        held_cull[2:0]    <= cull[2:0];
         held_clear_errors <= clear_errors;
     end
 
+    // The keep bit was added in the metal layers alone, on a spare flop of
+    // the ungated clock tree, so it takes the clock gate's enable instead.
+    always_ff @(posedge hclk) begin
+        if (start) begin
+            held_cull[3] <= cull[3];
+        end
+    end
+
 endmodule
--- a/rtl/pc_cull.sv
+++ b/rtl/pc_cull.sv
@@ -25,6 +25,7 @@
     input  logic [2:0][23:0]  held_y,
 
     input  logic [1:0]        cull_mode,
+    input  logic              keep_uncovered,
     input  logic              front_cw,
 
     output logic              culled,
@@ -280,11 +281,13 @@
         area_negative = area_sum[AREA_BITS-1] ^ area_carry[AREA_BITS-1] ^ generate_bits[AREA_BITS-2];
     end
 
+    // A kept triangle passes the centre test here, a stage ahead of the
+    // decision, where the term has slack.
     always_ff @(posedge clk) begin
         if (load_area) begin
             area_zero_q     <= area_zero;
             area_negative_q <= area_negative;
-            covers_area_q   <= covers_product_q;
+            covers_area_q   <= covers_product_q | keep_uncovered;
         end
     end
 
--- a/rtl/pc_pkg.sv
+++ b/rtl/pc_pkg.sv
@@ -130,6 +130,7 @@
     localparam logic [1:0] CULL_ALL   = 2'd3;
 
     typedef struct packed {
+        logic       keep_uncovered;
         logic [1:0] cull_mode;
         logic       front_cw;
         logic [2:0] guard_x;
