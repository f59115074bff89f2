--- a/tb/unit/ahb/tb_ahb_regs.sv
+++ b/tb/unit/ahb/tb_ahb_regs.sv
@@ -23,7 +23,7 @@
     localparam logic [11:0] A_COUNTER = 12'h030;
 
     localparam logic [31:0] FP_TWO    = 32'h4000_0000;
-    localparam logic [31:0] BLOCK_ID  = 32'h5043_0300;
+    localparam logic [31:0] BLOCK_ID  = 32'h5043_0400;
     localparam logic [1:0]  MODE_ALL  = 2'd3;
 
     // ========================================================================
@@ -117,6 +117,7 @@
         logic [31:0] words [8];
         logic [1:0]  cull_mode;
         logic        front_cw;
+        logic        keep_uncovered;
         int          guard_x;
         int          guard_y;
     } setting_t;
@@ -156,7 +157,7 @@
         return 0;
     endfunction
 
-    function automatic setting_t make_setting(input logic [31:0] viewport [6], input logic [1:0] guard, input logic [2:0] cull);
+    function automatic setting_t make_setting(input logic [31:0] viewport [6], input logic [1:0] guard, input logic [3:0] cull);
         setting_t setting;
         for (int i = 0; i < 6; i++) begin
             setting.words[i] = viewport[i];
@@ -167,13 +168,14 @@
         setting.words[7]  = {1'b0, 8'(127 + setting.guard_y), 23'd0};
         setting.cull_mode = cull[1:0];
         setting.front_cw  = cull[2];
+        setting.keep_uncovered = cull[3];
         return setting;
     endfunction
 
     function automatic setting_t default_setting();
         logic [31:0] viewport [6];
         viewport = '{FP_ONE, 32'd0, FP_ONE, 32'd0, FP_ONE, 32'd0};
-        return make_setting(viewport, 2'd0, 3'd0);
+        return make_setting(viewport, 2'd0, 4'd0);
     endfunction
 
     // ========================================================================
@@ -219,6 +221,7 @@
         end
         return active_config.cull_mode == setting.cull_mode
             && active_config.front_cw == setting.front_cw
+            && active_config.keep_uncovered == setting.keep_uncovered
             && int'(active_config.guard_x) == setting.guard_x
             && int'(active_config.guard_y) == setting.guard_y;
     endfunction
@@ -370,24 +373,29 @@
     int       cull_draws;
     int       cull_all_draws;
     int       cull_all_applied;
+    int       keep_draws;
+    int       keep_applied;
 
-    // random CULL value, counting the draws of mode 3
-    function automatic logic [2:0] random_cull();
-        logic [2:0] cull;
-        cull = 3'($urandom_range(0, 7));
+    // random CULL value, counting the draws of mode 3 and of the keep bit
+    function automatic logic [3:0] random_cull();
+        logic [3:0] cull;
+        cull = 4'($urandom_range(0, 15));
         cull_draws++;
         if (cull[1:0] == MODE_ALL) begin
             cull_all_draws++;
         end
+        if (cull[3]) begin
+            keep_draws++;
+        end
         return cull;
     endfunction
 
-    task automatic write_setting(input logic [31:0] viewport [6], input logic [1:0] guard, input logic [2:0] cull, input string name);
+    task automatic write_setting(input logic [31:0] viewport [6], input logic [1:0] guard, input logic [3:0] cull, input string name);
         for (int i = 0; i < 6; i++) begin
             write_ok(12'(4 * i), viewport[i], name);
         end
         write_ok(A_GUARD, {30'd0, guard}, name);
-        write_ok(A_CULL, {29'd0, cull}, name);
+        write_ok(A_CULL, {28'd0, cull}, name);
     endtask
 
     function automatic void random_viewport(output logic [31:0] viewport [6]);
@@ -417,7 +425,7 @@
         check(data === expected, $sformatf("%s: STATUS 0x%08h, expected 0x%08h", name, data, expected));
     endtask
 
-    task automatic commit_and_check(input logic [31:0] viewport [6], input logic [1:0] guard, input logic [2:0] cull, input string name);
+    task automatic commit_and_check(input logic [31:0] viewport [6], input logic [1:0] guard, input logic [3:0] cull, input string name);
         setting_t setting;
         setting = make_setting(viewport, guard, cull);
         write_setting(viewport, guard, cull, name);
@@ -427,6 +435,9 @@
         if (setting.cull_mode == MODE_ALL && core_matches(setting)) begin
             cull_all_applied++;
         end
+        if (setting.keep_uncovered && core_matches(setting)) begin
+            keep_applied++;
+        end
         current = setting;
     endtask
 
@@ -493,7 +504,11 @@
         write_ok(A_GUARD, 32'hffff_fffe, "read/write");
         read_check(A_GUARD, 32'h2, "read/write GUARD field");
         write_ok(A_CULL, 32'hffff_fffd, "read/write");
-        read_check(A_CULL, 32'h5, "read/write CULL field");
+        read_check(A_CULL, 32'hd, "read/write CULL field");
+        write_ok(A_CULL, 32'h8, "read/write");
+        read_check(A_CULL, 32'h8, "read/write CULL[3] alone");
+        write_ok(A_CULL, 32'h7, "read/write");
+        read_check(A_CULL, 32'h7, "read/write CULL[3] cleared");
 
         // read-only registers ignore writes
         write_ok(A_ID, 32'h0, "read-only");
@@ -538,9 +553,9 @@
         setting_t    setting;
         int          loads_before;
         random_viewport(viewport);
-        setting = make_setting(viewport, 2'd2, 3'd6);
+        setting = make_setting(viewport, 2'd2, 4'd14);
         core_idle = 1'b0;
-        write_setting(viewport, 2'd2, 3'd6, "pending commit");
+        write_setting(viewport, 2'd2, 4'd14, "pending commit");
         loads_before = load_count;
         write_ok(A_COMMIT, 32'd1, "pending commit");
         wait_ns(100);
@@ -555,6 +570,9 @@
         wait_commit_done("pending commit");
         check(load_count == loads_before + 8, "pending commit: eight loads");
         check(core_matches(setting), "pending commit: core registers and active configuration");
+        if (core_matches(setting)) begin
+            keep_applied++;
+        end
         check(!hold_input, "pending commit: hold_input dropped");
         current = setting;
         status_check(setting, "pending commit");
@@ -594,46 +612,107 @@
             string name;
             name = $sformatf("cull mode 3, front_cw %0d", winding);
             random_viewport(viewport);
-            commit_and_check(viewport, 2'd1, {winding[0], 2'b11}, name);
+            commit_and_check(viewport, 2'd1, {1'b0, winding[0], 2'b11}, name);
             check(active_config.cull_mode == MODE_ALL && active_config.front_cw == winding[0],
                   $sformatf("%s: active mode 3 and winding", name));
             status_check(current, name);
             read_word(A_STATUS, data, name);
             check(data[10:9] == 2'd3, $sformatf("%s: STATUS[10:9] reads %0d, expected 3", name, data[10:9]));
-            read_check(A_CULL, {29'd0, winding[0], 2'b11}, name);
+            read_check(A_CULL, {28'd0, winding[0], 2'b11}, name);
         end
         random_viewport(viewport);
-        commit_and_check(viewport, 2'd0, 3'd0, "cull mode 0 after mode 3");
+        commit_and_check(viewport, 2'd0, 4'd0, "cull mode 0 after mode 3");
         status_check(current, "cull mode 0 after mode 3");
     endtask
 
+    // CULL[3] through the shadow register, the held copy, the core capture
+    // and the active bit, with STATUS as CULL[2:0] alone gives it
+    task automatic test_keep_path();
+        logic [31:0] viewport [6];
+        logic [31:0] status_clear;
+        logic [31:0] status_set;
+        setting_t    setting;
+        int          loads_before;
+
+        random_viewport(viewport);
+        commit_and_check(viewport, 2'd1, 4'b0101, "CULL[3] clear");
+        status_check(current, "CULL[3] clear");
+        read_word(A_STATUS, status_clear, "CULL[3] clear");
+
+        // a write alone changes only the shadow register
+        write_ok(A_CULL, 32'hd, "CULL[3] written");
+        wait_ns(100);
+        read_check(A_CULL, 32'hd, "CULL[3] written");
+        check(!active_config.keep_uncovered, "CULL[3] written: active bit clear before the commit");
+
+        // held and captured while the core is busy, applied once it is idle
+        setting      = make_setting(viewport, 2'd1, 4'b1101);
+        core_idle    = 1'b0;
+        loads_before = load_count;
+        write_ok(A_COMMIT, 32'd1, "CULL[3] commit");
+        wait_ns(100);
+        check(dut.u_commit_send.held_cull == 4'b1101, "CULL[3] commit: held copy");
+        check(dut.u_commit_apply.cull == 4'b1101, "CULL[3] commit: core capture");
+        check(!active_config.keep_uncovered && load_count == loads_before,
+              "CULL[3] commit: active bit clear while the core is busy");
+        core_idle = 1'b1;
+        wait_commit_done("CULL[3] commit");
+        check(core_matches(setting) && active_config.keep_uncovered, "CULL[3] commit: active bit set");
+        current = setting;
+        keep_applied++;
+        status_check(current, "CULL[3] set");
+        read_word(A_STATUS, status_set, "CULL[3] set");
+        check(status_set === status_clear,
+              $sformatf("CULL[3] set: STATUS 0x%08h, as with the bit clear 0x%08h", status_set, status_clear));
+
+        // hresetn alone clears the shadow bit and keeps the active one
+        pulse_hresetn(2);
+        read_check(A_CULL, 32'h0, "CULL[3] after hresetn");
+        check(active_config.keep_uncovered, "CULL[3] after hresetn: active bit kept");
+
+        // a commit with the bit clear clears it
+        write_setting(viewport, 2'd1, 4'b0101, "CULL[3] cleared by commit");
+        write_ok(A_COMMIT, 32'd1, "CULL[3] cleared by commit");
+        wait_commit_done("CULL[3] cleared by commit");
+        check(dut.u_commit_send.held_cull == 4'b0101, "CULL[3] cleared by commit: held copy");
+        check(!active_config.keep_uncovered, "CULL[3] cleared by commit: active bit clear");
+
+        // the core reset clears the active bit
+        commit_and_check(viewport, 2'd1, 4'b1000, "CULL[3] before core reset");
+        pulse_core_reset(4);
+        wait_ns(100);
+        current = default_setting();
+        check(core_matches(current) && !active_config.keep_uncovered, "CULL[3] after core reset: active bit clear");
+        read_check(A_CULL, 32'h8, "CULL[3] after core reset: shadow bit kept");
+    endtask
+
     task automatic test_exponents();
         logic [31:0] viewport [6];
         setting_t    setting;
 
         // 4096-wide viewport at g = 4, y left at full g
         viewport = '{32'h4500_0000, 32'h4500_0000, FP_ONE, 32'd0, FP_ONE, 32'd0};
-        commit_and_check(viewport, 2'd3, 3'd0, "sx = ox = 2048, g = 4");
+        commit_and_check(viewport, 2'd3, 4'd0, "sx = ox = 2048, g = 4");
         check(active_config.guard_x == 3'd3 && active_config.guard_y == 3'd4, "sx = ox = 2048, g = 4: guard_x 3, guard_y 4");
         check(core_registers[REG_GX] == 32'h4100_0000 && core_registers[REG_GY] == 32'h4180_0000, "sx = ox = 2048, g = 4: G_x 8.0, G_y 16.0");
 
         // 7680-wide viewport at g = 3 on both axes
         viewport = '{32'h4570_0000, 32'h4570_0000, 32'h4570_0000, 32'h4570_0000, FP_ONE, 32'd0};
-        commit_and_check(viewport, 2'd2, 3'd0, "sx = ox = 3840, g = 3");
+        commit_and_check(viewport, 2'd2, 4'd0, "sx = ox = 3840, g = 3");
         check(active_config.guard_x == 3'd2 && active_config.guard_y == 3'd2, "sx = ox = 3840, g = 3: guard 2");
         check(core_registers[REG_GX] == 32'h4080_0000, "sx = ox = 3840, g = 3: G_x 4.0");
 
         // edges: negative, non-finite, denormal, too large for any g'
         viewport = '{32'hc500_0000, 32'h7f80_0000, 32'h0000_0001, 32'h8000_0000, FP_ONE, 32'd0};
-        commit_and_check(viewport, 2'd3, 3'd3, "infinite offset and denormal scale");
+        commit_and_check(viewport, 2'd3, 4'd3, "infinite offset and denormal scale");
         check(active_config.guard_x == 3'd0 && active_config.guard_y == 3'd4, "infinite offset gives 0, denormal scale gives 4");
         viewport = '{32'h4700_0000, 32'h0, 32'h46ff_fe00, 32'h3f00_0000, FP_ONE, 32'd0};
-        commit_and_check(viewport, 2'd0, 3'd0, "scale 32768 and 32767");
+        commit_and_check(viewport, 2'd0, 4'd0, "scale 32768 and 32767");
         check(active_config.guard_x == 3'd0, "scale 32768: no g' fits");
 
         // exactly at the limit: 2^g' s + o = 2^15 fails, one ulp less fits
         viewport = '{32'h4600_0000, 32'h4680_0000, 32'h4600_0000, 32'h467f_ffff, FP_ONE, 32'd0};
-        commit_and_check(viewport, 2'd0, 3'd0, "sum at 2^15");
+        commit_and_check(viewport, 2'd0, 4'd0, "sum at 2^15");
         check(active_config.guard_x == 3'd0 && active_config.guard_y == 3'd1, "sum at 2^15 fails, just below fits");
 
         // random values around the band
@@ -730,8 +809,8 @@
         random_viewport(viewport);
         guard = $urandom_range(0, 3);
         cull  = random_cull();
-        after = make_setting(viewport, 2'(guard), 3'(cull));
-        write_setting(viewport, 2'(guard), 3'(cull), name);
+        after = make_setting(viewport, 2'(guard), 4'(cull));
+        write_setting(viewport, 2'(guard), 4'(cull), name);
 
         // short burst of events, quiet before the reset
         events_on = 1'b1;
@@ -770,8 +849,8 @@
             if (!core_side) begin
                 read_check(A_COMMIT, 32'd0, $sformatf("%s: abandoned commit not in flight", name));
                 random_viewport(viewport);
-                after = make_setting(viewport, 2'(guard), 3'(cull));
-                write_setting(viewport, 2'(guard), 3'(cull), name);
+                after = make_setting(viewport, 2'(guard), 4'(cull));
+                write_setting(viewport, 2'(guard), 4'(cull), name);
                 write_ok(A_COMMIT, 32'd1, name);
                 wait_ns(40);
                 check(hold_input && load_count == loads_before, $sformatf("%s: second commit queued behind the first", name));
@@ -806,6 +885,9 @@
         if (matches_new && after.cull_mode == MODE_ALL) begin
             cull_all_applied++;
         end
+        if (matches_new && after.keep_uncovered) begin
+            keep_applied++;
+        end
         current = matches_new ? after : (matches_default ? default_setting() : previous);
         status_check(current, name);
         counters_check(name);
@@ -886,6 +968,8 @@
         cull_draws        = 0;
         cull_all_draws    = 0;
         cull_all_applied  = 0;
+        keep_draws        = 0;
+        keep_applied      = 0;
         load_count        = 0;
         last_load_dest    = -1;
         load_order_error  = 1'b0;
@@ -920,6 +1004,7 @@
         test_commit_pending();
         test_back_to_back_commit();
         test_cull_all();
+        test_keep_path();
         test_exponents();
         test_counters();
         test_first_cycle();
@@ -935,7 +1020,10 @@
         check(!load_hold_error, "loads only under hold_input after core_idle");
         $display("NOTE cull mode 3: %0d of %0d random CULL values drawn, %0d commits in mode 3 applied and checked, directed ones included",
                  cull_all_draws, cull_draws, cull_all_applied);
+        $display("NOTE CULL[3]: %0d of %0d random CULL values drawn, %0d commits with the bit applied and checked, directed ones included",
+                 keep_draws, cull_draws, keep_applied);
         check(cull_all_draws > 0, "random commits drew cull mode 3");
+        check(keep_draws > 0, "random commits drew CULL[3]");
 
         $display("%0d passed, %0d failed", passed, failed);
         if (failed == 0) begin
--- a/tb/unit/assembler/gen_cull_vectors.py
+++ b/tb/unit/assembler/gen_cull_vectors.py
@@ -4,14 +4,14 @@
 #  Cull vectors for the assembler testbench
 # ============================================================================
 
-"""Writes one triangle a line as 40 hex digits (160 bits), high bits first:
+"""Writes one triangle a line as 44 hex digits (176 bits), high bits first:
 
-    [159:144] outcome bits, two per (cull mode, front_cw) pair
+    [175:144] outcome bits, two per (CULL[3], cull mode, front_cw) setting
     [143:0]   X0 Y0 X1 Y1 X2 Y2, 24 bits each, X0 in the top field
 
-The pair index is mode * 2 + front_cw for modes 0 (none), 1 (back),
-2 (front) and 3 (all). Each pair holds (visible << 1) | front facing, as the
-reference model's cull test gives them.
+The pair index is keep_uncovered * 8 + mode * 2 + front_cw for modes
+0 (none), 1 (back), 2 (front) and 3 (all). Each pair holds
+(visible << 1) | front facing, as the reference model's cull test gives them.
 """
 
 import argparse
@@ -67,8 +67,8 @@
             for _ in range(3)]
 
 
-def outcome(points, mode, front_cw):
-    config = Config(cull_mode=mode, front_cw=front_cw)
+def outcome(points, mode, front_cw, keep_uncovered):
+    config = Config(cull_mode=mode, front_cw=front_cw, keep_uncovered=keep_uncovered)
     vertices = [Vertex(0, 0, 0, 0, x, y, 0, 0) for x, y in points]
     visible, front = cull_test(vertices, config)
     return (int(visible) << 1) | int(front)
@@ -86,14 +86,16 @@
         for _ in range(options.count):
             points = random_triangle(generator)
             bits = 0
-            for mode in range(MODES):
-                for front_cw in range(2):
-                    bits |= outcome(points, mode, front_cw) << (2 * (mode * 2 + front_cw))
+            for keep_uncovered in range(2):
+                for mode in range(MODES):
+                    for front_cw in range(2):
+                        pair = keep_uncovered * 2 * MODES + mode * 2 + front_cw
+                        bits |= outcome(points, mode, front_cw, keep_uncovered) << (2 * pair)
             word = bits
             for x, y in points:
                 word = (word << 24) | (x & 0xFFFFFF)
                 word = (word << 24) | (y & 0xFFFFFF)
-            output.write("%040x\n" % word)
+            output.write("%044x\n" % word)
 
 
 if __name__ == "__main__":
--- a/tb/unit/assembler/tb_assembler.sv
+++ b/tb/unit/assembler/tb_assembler.sv
@@ -197,7 +197,8 @@
     function automatic logic [1:0] cull_reference(input logic [2:0][23:0] x,
                                                   input logic [2:0][23:0] y,
                                                   input logic [1:0] mode,
-                                                  input logic front_cw);
+                                                  input logic front_cw,
+                                                  input logic keep_uncovered);
         longint ax;
         longint bx;
         longint cx;
@@ -228,6 +229,9 @@
         if (mode == MODE_ALL) begin
             return {1'b0, front};
         end
+        if (keep_uncovered) begin
+            return {1'b1, front};
+        end
         low  = ax < bx ? (ax < cx ? ax : cx) : (bx < cx ? bx : cx);
         high = ax > bx ? (ax > cx ? ax : cx) : (bx > cx ? bx : cx);
         if (-floor_256(128 - low) > floor_256(high - 128)) begin
@@ -355,13 +359,23 @@
 
     int cull_all_triangles;
     int cull_all_fan_triangles;
+    int uncovered_triangles [2];
 
-    // triangles that reach the cull in mode 3
-    function automatic void count_cull(input logic fan_triangle);
+    // Triangles that reach the cull in mode 3, and those that cover no pixel
+    // centre but pass the other tests, by CULL[3].
+    function automatic void count_cull(input logic [2:0][23:0] x, input logic [2:0][23:0] y,
+                                       input logic fan_triangle);
+        logic [1:0] kept;
+        logic [1:0] not_kept;
         if (active_config.cull_mode == MODE_ALL) begin
             cull_all_triangles++;
             cull_all_fan_triangles += int'(fan_triangle);
         end
+        kept     = cull_reference(x, y, active_config.cull_mode, active_config.front_cw, 1'b1);
+        not_kept = cull_reference(x, y, active_config.cull_mode, active_config.front_cw, 1'b0);
+        if (kept[1] && !not_kept[1]) begin
+            uncovered_triangles[active_config.keep_uncovered]++;
+        end
     endfunction
 
     function automatic out_vertex_t random_out_vertex(input int spread);
@@ -448,8 +462,9 @@
                 x[j] = message.vertices[j].x;
                 y[j] = message.vertices[j].y;
             end
-            result = cull_reference(x, y, active_config.cull_mode, active_config.front_cw);
-            count_cull(1'b1);
+            result = cull_reference(x, y, active_config.cull_mode, active_config.front_cw,
+                                    active_config.keep_uncovered);
+            count_cull(x, y, 1'b1);
             outcome.push_back(result);
             if (result[1]) begin
                 survivors.push_back(t);
@@ -551,8 +566,9 @@
             x[j] = words[j].x;
             y[j] = words[j].y;
         end
-        result = cull_reference(x, y, active_config.cull_mode, active_config.front_cw);
-        count_cull(1'b0);
+        result = cull_reference(x, y, active_config.cull_mode, active_config.front_cw,
+                                active_config.keep_uncovered);
+        count_cull(x, y, 1'b0);
         if (!result[1]) begin
             expected_culled++;
             return;
@@ -968,10 +984,11 @@
     //  Tests
     // ========================================================================
 
-    logic [159:0] vectors [VECTOR_COUNT];
+    logic [175:0] vectors [VECTOR_COUNT];
 
-    function automatic logic [1:0] vector_outcome(input int index, input int mode, input logic front_cw);
-        return vectors[index][144 + 2 * (mode * 2 + int'(front_cw)) +: 2];
+    function automatic logic [1:0] vector_outcome(input int index, input int mode, input logic front_cw,
+                                                  input logic keep_uncovered);
+        return vectors[index][144 + 2 * (int'(keep_uncovered) * 2 * MODES + mode * 2 + int'(front_cw)) +: 2];
     endfunction
 
     task automatic vector_triangle(input int index, output logic [2:0][23:0] x,
@@ -990,30 +1007,34 @@
             logic [2:0][23:0] x;
             logic [2:0][23:0] y;
             vector_triangle(i, x, y);
-            for (int mode = 0; mode < MODES; mode++) begin
-                for (int cw = 0; cw < 2; cw++) begin
-                    logic [1:0] want;
-                    logic [1:0] got;
-                    want = vector_outcome(i, mode, cw[0]);
-                    got  = cull_reference(x, y, 2'(mode), cw[0]);
-                    // the facing bit matters only for visible triangles
-                    if (want[1] != got[1] || (want[1] && want[0] != got[0])) begin
-                        mismatches++;
+            for (int keep = 0; keep < 2; keep++) begin
+                for (int mode = 0; mode < MODES; mode++) begin
+                    for (int cw = 0; cw < 2; cw++) begin
+                        logic [1:0] want;
+                        logic [1:0] got;
+                        want = vector_outcome(i, mode, cw[0], keep[0]);
+                        got  = cull_reference(x, y, 2'(mode), cw[0], keep[0]);
+                        // the facing bit matters only for visible triangles
+                        if (want[1] != got[1] || (want[1] && want[0] != got[0])) begin
+                            mismatches++;
+                        end
                     end
                 end
             end
         end
         report("cull_reference_vs_model", mismatches == 0,
-               $sformatf("(%0d triangles, %0d modes and windings, %0d mismatches)", VECTOR_COUNT, 2 * MODES,
+               $sformatf("(%0d triangles, %0d settings of CULL, %0d mismatches)", VECTOR_COUNT, 4 * MODES,
                          mismatches));
     endtask
 
     // model vectors as triangle lists through the units
-    task automatic test_model_vectors(input logic [1:0] mode, input logic front_cw, input string name);
+    task automatic test_model_vectors(input logic [1:0] mode, input logic front_cw, input logic keep_uncovered,
+                                      input string name);
         int visible;
         start_phase();
-        active_config.cull_mode = mode;
-        active_config.front_cw  = front_cw;
+        active_config.cull_mode      = mode;
+        active_config.front_cw       = front_cw;
+        active_config.keep_uncovered = keep_uncovered;
         // vertices slower than beats, so every beat sees its own triangle
         vertex_gap = 2;
         idx_rate   = 100;
@@ -1029,13 +1050,14 @@
                 send_vertex(8'(base + j), plain_word(int'($signed(x[j])), int'($signed(y[j]))));
             end
             send_beat(8'(base), 8'(base + 1), 8'(base + 2), 3 * i + 3);
-            if (vector_outcome(i, mode, front_cw) != cull_reference(x, y, mode, front_cw)
-                && vector_outcome(i, mode, front_cw)[1]) begin
+            if (vector_outcome(i, mode, front_cw, keep_uncovered) != cull_reference(x, y, mode, front_cw, keep_uncovered)
+                && vector_outcome(i, mode, front_cw, keep_uncovered)[1]) begin
                 error("vector disagrees with the reference");
             end
-            visible += int'(vector_outcome(i, mode, front_cw)[1]);
+            visible += int'(vector_outcome(i, mode, front_cw, keep_uncovered)[1]);
         end
         finish_phase(name);
+        active_config.keep_uncovered = 1'b0;
         if (triangles_measured != visible) begin
             report({name, "_count"}, 1'b0, $sformatf("%0d out, model says %0d", triangles_measured, visible));
         end
@@ -1125,11 +1147,14 @@
     endtask
 
     // random mix with stalls on every port
-    task automatic test_random(input int beats, input int ready, input logic [1:0] mode, input string name);
+    task automatic test_random(input int beats, input int ready, input logic [1:0] mode, input logic keep_uncovered,
+                               input string name);
         start_phase();
-        active_config.cull_mode = mode;
-        active_config.front_cw  = 1'($urandom);
-        $display("NOTE %s: cull mode %0d, front_cw %0d", name, mode, active_config.front_cw);
+        active_config.cull_mode      = mode;
+        active_config.front_cw       = 1'($urandom);
+        active_config.keep_uncovered = keep_uncovered;
+        $display("NOTE %s: cull mode %0d, front_cw %0d, CULL[3] %0d", name, mode, active_config.front_cw,
+                 keep_uncovered);
         vertex_gap = 2;
         idx_rate   = 60;
         ready_rate = ready;
@@ -1139,13 +1164,26 @@
             int pick;
             pick = $urandom_range(0, 9);
             if (pick < 4) begin
-                // fresh vertices, possibly rewriting live slots
+                // fresh vertices, possibly rewriting live slots, and now and
+                // then a triangle between two columns of pixel centres
                 logic [7:0] s [3];
+                bit         narrow;
+                int         column;
+                narrow = $urandom_range(0, 1) == 0;
+                column = 256 * ($urandom_range(0, 60) - 30) + 129;
                 for (int j = 0; j < 3; j++) begin
                     s[j] = 8'($urandom_range(0, 127));
-                    send_vertex(s[j], random_word());
+                    if (narrow) begin
+                        send_vertex(s[j], plain_word(column + $urandom_range(0, 254), $urandom_range(0, 4000) - 2000));
+                    end else begin
+                        send_vertex(s[j], random_word());
+                    end
+                end
+                if (narrow) begin
+                    send_beat(s[0], s[1], s[2], vertices_accepted - phase_vertex_base + vertex_offers.size());
+                end else begin
+                    send_beat(s[0], s[1], s[2]);
                 end
-                send_beat(s[0], s[1], s[2]);
             end else if (pick < 8) begin
                 send_beat(8'($urandom_range(0, 127)), 8'($urandom_range(0, 127)), 8'($urandom_range(0, 127)));
             end else if (pick < 9) begin
@@ -1159,6 +1197,7 @@
             end
         end
         finish_phase(name);
+        active_config.keep_uncovered = 1'b0;
     endtask
 
     // long strip over 128 slots, one vertex every three cycles
@@ -1338,8 +1377,9 @@
     endtask
 
     // Commit as the core applies it: inputs held, units empty, then the
-    // clear pulses and the inputs open again.
-    task automatic apply_commit();
+    // clear pulses and the inputs open again. A keep value of 0 or 1 is
+    // applied with the commit.
+    task automatic apply_commit(input int keep_uncovered = -1);
         hold_input = 1'b1;
         wait_cycles(2);
         while (!idle || in_flight.size() > 0 || head_valid || vertex_accepted || clip_busy
@@ -1350,6 +1390,9 @@
         for (int s = 0; s < 128; s++) begin
             slot_newest[s] = -1;
         end
+        if (keep_uncovered >= 0) begin
+            active_config.keep_uncovered = keep_uncovered[0];
+        end
         commit_clear = 1'b1;
         wait_cycles(8);
         commit_clear = 1'b0;
@@ -1423,6 +1466,39 @@
         fan_style = -1;
     endtask
 
+    // Commits that change CULL[3] between triangles that cover no pixel
+    // centre: a front-facing and a back-facing sliver between two rows of
+    // centres, and a covered triangle, under cull back.
+    task automatic test_keep_commit();
+        int out_want;
+        start_phase();
+        active_config.cull_mode      = CULL_BACK;
+        active_config.front_cw       = 1'b0;
+        active_config.keep_uncovered = 1'b0;
+        vertex_gap = 1;
+        idx_rate   = 100;
+        ready_rate = 100;
+        fan_style  = 0;
+        out_want   = 0;
+        for (int round = 0; round < 8; round++) begin
+            send_vertex(8'd0, plain_word(256 * round, 150));
+            send_vertex(8'd1, plain_word(256 * round + 2560, 150));
+            send_vertex(8'd2, plain_word(256 * round, 300));
+            send_vertex(8'd3, plain_word(256 * round, 2560));
+            send_beat(8'd0, 8'd1, 8'd2, vertices_accepted - phase_vertex_base + 4);
+            send_beat(8'd0, 8'd2, 8'd1, vertices_accepted - phase_vertex_base + 4);
+            send_beat(8'd0, 8'd1, 8'd3, vertices_accepted - phase_vertex_base + 4);
+            out_want += active_config.keep_uncovered ? 2 : 1;
+            wait_cycles(60);
+            apply_commit((round % 3 == 1) ? int'(active_config.keep_uncovered) : int'(!active_config.keep_uncovered));
+        end
+        finish_phase("keep_changed_by_commit");
+        report("keep_commit_outcomes", triangles_measured == out_want,
+               $sformatf("(%0d out, want %0d)", triangles_measured, out_want));
+        active_config.keep_uncovered = 1'b0;
+        fan_style = -1;
+    endtask
+
     // core reset in mid-traffic, with a beat offered in the first cycle after
     task automatic test_reset();
         bit ok;
@@ -1469,6 +1545,9 @@
         int    cull_all_before;
         int    fan_all_before;
         int    cull_all_phases;
+        int    keep_start;
+        int    keep_phases;
+        int    uncovered_before [2];
         passed           = 0;
         failed           = 0;
         cycle            = 0;
@@ -1489,6 +1568,9 @@
         cull_all_phases        = 0;
         cull_all_triangles     = 0;
         cull_all_fan_triangles = 0;
+        keep_phases            = 0;
+        uncovered_triangles[0] = 0;
+        uncovered_triangles[1] = 0;
         if (!$value$plusargs("vectors=%s", vector_file)) begin
             vector_file = "cull_vectors.hex";
         end
@@ -1500,11 +1582,16 @@
         do_reset();
 
         test_reference();
-        test_model_vectors(CULL_BACK, 1'b0, "model_vectors_cull_back_ccw");
-        test_model_vectors(CULL_FRONT, 1'b1, "model_vectors_cull_front_cw");
-        test_model_vectors(CULL_NONE, 1'b0, "model_vectors_cull_none");
-        test_model_vectors(MODE_ALL, 1'b0, "model_vectors_cull_all_ccw");
-        test_model_vectors(MODE_ALL, 1'b1, "model_vectors_cull_all_cw");
+        test_model_vectors(CULL_BACK, 1'b0, 1'b0, "model_vectors_cull_back_ccw");
+        test_model_vectors(CULL_FRONT, 1'b1, 1'b0, "model_vectors_cull_front_cw");
+        test_model_vectors(CULL_NONE, 1'b0, 1'b0, "model_vectors_cull_none");
+        test_model_vectors(MODE_ALL, 1'b0, 1'b0, "model_vectors_cull_all_ccw");
+        test_model_vectors(MODE_ALL, 1'b1, 1'b0, "model_vectors_cull_all_cw");
+        test_model_vectors(CULL_BACK, 1'b1, 1'b1, "model_vectors_keep_cull_back_cw");
+        test_model_vectors(CULL_FRONT, 1'b0, 1'b1, "model_vectors_keep_cull_front_ccw");
+        test_model_vectors(CULL_NONE, 1'b1, 1'b1, "model_vectors_keep_cull_none");
+        test_model_vectors(MODE_ALL, 1'b0, 1'b1, "model_vectors_keep_cull_all");
+        test_keep_commit();
         test_reuse();
         test_fan_culls();
         test_reservation_order();
@@ -1515,20 +1602,34 @@
         test_long_clip(30, "long_clip_then_mesh_setup_stalling");
         // The modes of the random phases are a random rotation of 0 to 3, so
         // that every mode, mode 3 included, meets the random mix at every seed.
+        // CULL[3] changes every second phase from a random start.
         mode_start = $urandom_range(0, MODES - 1);
+        keep_start = $urandom_range(0, 1);
         cull_all_before = cull_all_triangles;
         fan_all_before  = cull_all_fan_triangles;
+        uncovered_before[0] = uncovered_triangles[0];
+        uncovered_before[1] = uncovered_triangles[1];
         for (int r = 0; r < RANDOM_PHASES; r++) begin
             logic [1:0] mode;
+            logic       keep;
             mode = 2'((mode_start + r) % MODES);
+            keep = 1'((keep_start + r / 2) % 2);
             cull_all_phases += int'(mode == MODE_ALL);
-            test_random(400, (r % 2 == 0) ? 100 : 40, mode, $sformatf("random_mix_%0d", r));
+            keep_phases     += int'(keep);
+            test_random(400, (r % 2 == 0) ? 100 : 40, mode, keep, $sformatf("random_mix_%0d", r));
         end
         $display("NOTE cull mode 3: %0d of %0d random phases, %0d triangles reached the cull in them (%0d fan triangles)",
                  cull_all_phases, RANDOM_PHASES, cull_all_triangles - cull_all_before,
                  cull_all_fan_triangles - fan_all_before);
+        $display("NOTE CULL[3]: set in %0d of %0d random phases; triangles that cover no pixel centre and pass the other tests: %0d with the bit clear, %0d with it set",
+                 keep_phases, RANDOM_PHASES, uncovered_triangles[0] - uncovered_before[0],
+                 uncovered_triangles[1] - uncovered_before[1]);
         report("random_mix_meets_mode_3", cull_all_triangles - cull_all_before > 0,
                $sformatf("(%0d triangles)", cull_all_triangles - cull_all_before));
+        report("random_mix_meets_uncovered_triangles",
+               uncovered_triangles[0] > uncovered_before[0] && uncovered_triangles[1] > uncovered_before[1],
+               $sformatf("(%0d with CULL[3] clear, %0d with it set)", uncovered_triangles[0] - uncovered_before[0],
+                         uncovered_triangles[1] - uncovered_before[1]));
         test_flagged_vertices();
         test_commit();
         test_reset();
