diff --git a/rtl/pc_ahb_regs.sv b/rtl/pc_ahb_regs.sv
index 0df2a1a..2f6287e 100644
--- a/rtl/pc_ahb_regs.sv
+++ b/rtl/pc_ahb_regs.sv
@@ -54,7 +54,7 @@ module pc_ahb_regs (
     localparam logic [4:0] INDEX_ID      = 5'd11;
     localparam logic [4:0] INDEX_LAST    = 5'd16;
 
-    localparam logic [31:0] BLOCK_ID     = 32'h5043_0200;
+    localparam logic [31:0] BLOCK_ID     = 32'h5043_0300;
 
     // ========================================================================
     //  AHB-Lite slave
diff --git a/rtl/pc_commit_apply.sv b/rtl/pc_commit_apply.sv
index f2130d5..6efabfc 100644
--- a/rtl/pc_commit_apply.sv
+++ b/rtl/pc_commit_apply.sv
@@ -171,7 +171,7 @@ module pc_commit_apply #(
                     pending     <= 1'b0;
                     from_commit <= 1'b0;
                     if (from_commit) begin
-                        active_config.cull_mode <= (cull[1:0] == 2'd3) ? CULL_NONE : cull[1:0];
+                        active_config.cull_mode <= cull[1:0];
                         active_config.front_cw  <= cull[2];
                         active_config.guard_x   <= exponent_x;
                         active_config.guard_y   <= exponent_y;
diff --git a/rtl/pc_cull.sv b/rtl/pc_cull.sv
index ede19e8..b2e1a96 100644
--- a/rtl/pc_cull.sv
+++ b/rtl/pc_cull.sv
@@ -298,6 +298,9 @@ module pc_cull
         if (cull_mode == CULL_FRONT) begin
             culled = culled | front;
         end
+        if (cull_mode == CULL_ALL) begin
+            culled = 1'b1;
+        end
     end
 
 endmodule
diff --git a/rtl/pc_pkg.sv b/rtl/pc_pkg.sv
index cb45511..7e4a0c8 100644
--- a/rtl/pc_pkg.sv
+++ b/rtl/pc_pkg.sv
@@ -127,6 +127,7 @@ package pc_pkg;
     localparam logic [1:0] CULL_NONE  = 2'd0;
     localparam logic [1:0] CULL_BACK  = 2'd1;
     localparam logic [1:0] CULL_FRONT = 2'd2;
+    localparam logic [1:0] CULL_ALL   = 2'd3;
 
     typedef struct packed {
         logic [1:0] cull_mode;
