--- a/tb/tb_pevensey_clip.sv
+++ b/tb/tb_pevensey_clip.sv
@@ -54,7 +54,7 @@
     localparam int WORD_CULL     = 27;
 
     // The bench runs from the project root on the patched copy's cases.
-    localparam string CASE_DIR = "build/eco/src/tests/cases/";
+    localparam string CASE_DIR = "build/eco3/src/tests/cases/";
 
     // ------------------------------------------------------------------------
     //  Register map
@@ -276,6 +276,12 @@
     int  index_accept_cycle;
     int  last_beat_cycle;
     bit  order_fault_seen;
+    bit  sweep_on;
+    bit  sweep_offer;
+    int  sweep_first_edge;
+    int  sweep_delay;
+    bit  sweep_closed;
+    bit  sweep_landed;
 
     function automatic void sample_core_ports();
         cycle++;
@@ -306,6 +312,23 @@
                            reset_cycles, vtx_ready, idx_ready, tri_valid));
         end
 
+        // Checked in the reset sweep alone, where both ports are idle and open
+        // before rst_n falls and idx_ready is low only through the reset. The
+        // window runs two edges past rst_n for the synchronizer.
+        if (sweep_on && since_reset <= 2 && !idx_ready) begin
+            if (!sweep_closed && vtx_valid) begin
+                sweep_landed = 1'b1;
+            end
+            sweep_closed = 1'b1;
+            if (vtx_fire) begin
+                fail($sformatf("rst_n sweep: vertex accepted on edge %0d of the reset with idx_ready low, offered from edge %0d",
+                               cycle - sweep_first_edge + 1, sweep_delay + 1));
+            end else if (vtx_ready) begin
+                fail($sformatf("rst_n sweep: vtx_ready high on edge %0d of the reset with idx_ready low, offered from edge %0d",
+                               cycle - sweep_first_edge + 1, sweep_delay + 1));
+            end
+        end
+
         if (vtx_fire) begin
             vertex_accepted++;
         end
@@ -349,7 +372,10 @@
 
         rst_n = !core_reset_hold;
         if (core_reset_hold) begin
-            vtx_valid = 1'b0;
+            if (vtx_fire) begin
+                sweep_offer = 1'b0;
+            end
+            vtx_valid = sweep_offer;
             idx_valid = 1'b0;
             tri_ready = 1'b0;
             return;
@@ -409,6 +435,12 @@
         last_tri_ready   = 1'b0;
         last_tri_data    = '0;
         order_fault_seen = 1'b0;
+        sweep_on         = 1'b0;
+        sweep_offer      = 1'b0;
+        sweep_first_edge = 0;
+        sweep_delay      = 0;
+        sweep_closed     = 1'b0;
+        sweep_landed     = 1'b0;
         rst_n            = 1'b0;
         vtx_valid        = 1'b0;
         vtx_data         = '0;
@@ -656,6 +688,72 @@
         core_reset_hold = 1'b0;
     endtask
 
+    // One rst_n pulse for each delay of a single vertex offer, so that one
+    // offer lands on the first edge of the synchronized reset. Edges are
+    // counted from the first that samples rst_n low. An offer taken on edge 1
+    // or 2 precedes the reset and is lost with the rest of the work in
+    // flight. An offer still open is withdrawn while rst_n is asserted, as in
+    // mid-traffic resets.
+    task automatic reset_entry_sweep();
+        int waited;
+
+        for (int delay = 0; delay <= 4; delay++) begin
+            // idle ports, both open
+            core_step();
+            waited = 0;
+            while (!(vtx_ready && idx_ready) && waited < 200) begin
+                core_step();
+                waited++;
+            end
+            if (!vtx_ready || !idx_ready || vtx_valid || idx_valid) begin
+                fail($sformatf("rst_n sweep, delay %0d: ports busy or closed before rst_n, vtx_ready %b idx_ready %b",
+                               delay, vtx_ready, idx_ready));
+            end
+
+            // rst_n, then the vertex
+            vtx_data         = vertex_mem[0];
+            sweep_delay      = delay;
+            sweep_first_edge = cycle + 1;
+            sweep_closed     = 1'b0;
+            sweep_on         = 1'b1;
+            core_reset_hold  = 1'b1;
+            repeat (delay) begin
+                core_step();
+            end
+            sweep_offer = 1'b1;
+            while (cycle - sweep_first_edge < 11) begin
+                core_step();
+            end
+            sweep_offer = 1'b0;
+
+            // work in flight is gone
+            core_step();
+            vertex_accepted  = 0;
+            index_accepted   = 0;
+            beat_count       = 0;
+            order_fault_seen = 1'b0;
+            core_reset_hold  = 1'b0;
+
+            // ports open again
+            waited = 0;
+            while (!(vtx_ready && idx_ready) && waited < 200) begin
+                core_step();
+                waited++;
+            end
+            if (!vtx_ready || !idx_ready) begin
+                fail($sformatf("rst_n sweep, delay %0d: ports still closed %0d cycles after rst_n", delay, waited));
+            end
+            sweep_on = 1'b0;
+            if (!sweep_closed) begin
+                fail($sformatf("rst_n sweep, delay %0d: idx_ready never fell, so vtx_ready went unchecked", delay));
+            end
+        end
+
+        if (!sweep_landed) begin
+            fail("rst_n sweep: no offer met the first edge with idx_ready low");
+        end
+    endtask
+
     // ------------------------------------------------------------------------
     //  Configuration and status
     // ------------------------------------------------------------------------
@@ -1260,6 +1358,9 @@
         if (test_name == "keep_uncovered") begin
             keep_register_test();
         end
+        if (test_name == "reset_core") begin
+            reset_entry_sweep();
+        end
 
         for (int phase = 0; phase < phase_count; phase++) begin
             run_phase(phase);
