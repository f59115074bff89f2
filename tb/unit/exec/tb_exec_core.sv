// ============================================================================
//  tb_exec_core.sv
//  Execution core testbench: issue, scoreboard, bypass, results
// ============================================================================

`timescale 1ns / 1ps

module tb_exec_core;

    import pc_pkg::*;

    localparam int LANES        = 2;
    localparam int CYCLES       = 30000;
    localparam int LANE_LATENCY = 6;
    localparam int RECIP_LATENCY = 5;

    logic clk;
    logic reset;

    logic                     clip_bundle_valid;
    lane_op_t  [LANES-1:0]    clip_lane_ops;
    recip_op_t                clip_recip_op;
    logic                     clip_bundle_issue;
    logic                     vertex_bundle_valid;
    lane_op_t  [LANES-1:0]    vertex_lane_ops;
    recip_op_t                vertex_recip_op;
    logic                     vertex_bundle_issue;
    load_op_t                 config_load;
    result_t   [LANES:0]      results;

    pc_exec_core #(
        .LANES (LANES)
    ) dut (
        .clk                 (clk),
        .reset               (reset),
        .scan_en             (1'b0),
        .clip_bundle_valid   (clip_bundle_valid),
        .clip_lane_ops       (clip_lane_ops),
        .clip_recip_op       (clip_recip_op),
        .clip_bundle_issue   (clip_bundle_issue),
        .vertex_bundle_valid (vertex_bundle_valid),
        .vertex_lane_ops     (vertex_lane_ops),
        .vertex_recip_op     (vertex_recip_op),
        .vertex_bundle_issue (vertex_bundle_issue),
        .config_load         (config_load),
        .results             (results)
    );

    initial begin
        clk = 1'b0;
        forever #1 clk = ~clk;
    end

    // ------------------------------------------------------------------------
    //  Reciprocal table for the reference
    // ------------------------------------------------------------------------

    logic [6:0]  table_index;
    logic [28:0] table_c0;
    logic [20:0] table_c1;
    logic [12:0] table_c2;

    pc_recip_table u_table (
        .index (table_index),
        .c0    (table_c0),
        .c1    (table_c1),
        .c2    (table_c2)
    );

    // ------------------------------------------------------------------------
    //  Reference state
    // ------------------------------------------------------------------------

    typedef struct packed {
        int          cycle;
        logic        client;
        logic        write_reg;
        logic [4:0]  dest;
        logic        tap;
        logic [5:0]  tap_id;
        logic [31:0] value;
    } expected_t;

    logic [31:0] model_regs [32];
    int          write_back_cycle [32];
    // fixed rings, one a unit, in place of queues
    expected_t   expected [LANES+1][64];
    int          expected_head [LANES+1];
    int          expected_count [LANES+1];
    int          cycle;
    int          passed;
    int          failed;
    int          clip_issues;
    int          vertex_issues;
    int          stalls;
    int          bypassed_reads;

    task automatic report_failure(string message);
        failed++;
        if (failed <= 20) begin
            $display("FAIL cycle %0d: %s", cycle, message);
        end
    endtask

    task automatic push_expected(int unit, expected_t entry);
        expected[unit][(expected_head[unit] + expected_count[unit]) % 64] = entry;
        expected_count[unit]++;
    endtask

    task automatic pop_expected(int unit);
        expected_head[unit] = (expected_head[unit] + 1) % 64;
        expected_count[unit]--;
    endtask

    function automatic logic register_busy(logic [4:0] index);
        return write_back_cycle[index] > cycle;
    endfunction

    // ------------------------------------------------------------------------
    //  Random operations
    // ------------------------------------------------------------------------

    // Clip registers 17 to 31, vertex registers 8 to 16, both read 0 to 7.
    function automatic logic [4:0] random_register(logic client, logic for_write);
        if (!for_write && $urandom_range(0, 3) == 0) begin
            return 5'($urandom_range(0, 7));
        end
        if (client == CLIENT_CLIP) begin
            return 5'($urandom_range(17, 31));
        end
        return 5'($urandom_range(8, 16));
    endfunction

    function automatic logic [31:0] random_value();
        case ($urandom_range(0, 5))
            0: return 32'h3f80_0000 ^ ($urandom & 32'h807f_ffff);
            1: return {$urandom_range(0, 1) == 1, 8'($urandom_range(100, 154)), 23'($urandom)};
            2: return $urandom & 32'h8000_0000;
            3: return 32'h7f80_0000 | ($urandom & 32'h8000_0000);
            default: return $urandom;
        endcase
    endfunction

    function automatic operand_t random_operand(logic client);
        operand_t operand;
        operand.immediate = $urandom_range(0, 2) == 0;
        operand.index     = random_register(client, 1'b0);
        operand.value     = random_value();
        return operand;
    endfunction

    task automatic random_bundle(logic client, output lane_op_t [LANES-1:0] lane_ops,
                                 output recip_op_t recip_op);
        logic [31:0] dest_taken;
        dest_taken = '0;
        for (int k = 0; k < LANES; k++) begin
            lane_ops[k].valid          = $urandom_range(0, 3) != 0;
            lane_ops[k].negate_product = $urandom_range(0, 1) == 1;
            lane_ops[k].negate_addend  = $urandom_range(0, 1) == 1;
            lane_ops[k].a              = random_operand(client);
            lane_ops[k].b              = random_operand(client);
            lane_ops[k].c              = random_operand(client);
            lane_ops[k].dest           = random_register(client, 1'b1);
            lane_ops[k].write_reg      = $urandom_range(0, 3) != 0 && !dest_taken[lane_ops[k].dest];
            lane_ops[k].tap            = $urandom_range(0, 1) == 1;
            lane_ops[k].tap_id         = 6'($urandom);
            if (lane_ops[k].valid && lane_ops[k].write_reg) begin
                dest_taken[lane_ops[k].dest] = 1'b1;
            end
        end
        recip_op.valid     = $urandom_range(0, 2) != 0;
        recip_op.a         = random_operand(client);
        recip_op.dest      = random_register(client, 1'b1);
        recip_op.write_reg = $urandom_range(0, 3) != 0 && !dest_taken[recip_op.dest];
        recip_op.tap       = $urandom_range(0, 1) == 1;
        recip_op.tap_id    = 6'($urandom);
    endtask

    // ------------------------------------------------------------------------
    //  Issue rules
    // ------------------------------------------------------------------------

    function automatic logic operand_blocked(operand_t operand);
        return !operand.immediate && register_busy(operand.index);
    endfunction

    function automatic logic bundle_blocked(lane_op_t [LANES-1:0] lane_ops, recip_op_t recip_op);
        logic blocked;
        blocked = recip_op.valid
               && (operand_blocked(recip_op.a) || (recip_op.write_reg && register_busy(recip_op.dest)));
        for (int k = 0; k < LANES; k++) begin
            blocked = blocked
                   || (lane_ops[k].valid
                       && (operand_blocked(lane_ops[k].a) || operand_blocked(lane_ops[k].b)
                           || operand_blocked(lane_ops[k].c)
                           || (lane_ops[k].write_reg && register_busy(lane_ops[k].dest))));
        end
        return blocked;
    endfunction

    function automatic logic [31:0] operand_value(operand_t operand);
        if (operand.immediate) begin
            return operand.value;
        end
        if (write_back_cycle[operand.index] == cycle) begin
            bypassed_reads++;
        end
        return model_regs[operand.index];
    endfunction

    // Every operation of an issued bundle reads before any of them writes.
    task automatic issue_bundle(logic client, lane_op_t [LANES-1:0] lane_ops, recip_op_t recip_op,
                                ref logic [31:0] next_regs [32]);
        expected_t entry;
        for (int k = 0; k < LANES; k++) begin
            if (lane_ops[k].valid) begin
                entry.cycle     = cycle + LANE_LATENCY;
                entry.client    = client;
                entry.write_reg = lane_ops[k].write_reg;
                entry.dest      = lane_ops[k].dest;
                entry.tap       = lane_ops[k].tap;
                entry.tap_id    = lane_ops[k].tap_id;
                entry.value     = fp_reference_pkg::fma(operand_value(lane_ops[k].a),
                                                        operand_value(lane_ops[k].b),
                                                        operand_value(lane_ops[k].c),
                                                        lane_ops[k].negate_product,
                                                        lane_ops[k].negate_addend);
                push_expected(k, entry);
                if (lane_ops[k].write_reg) begin
                    next_regs[lane_ops[k].dest]        = entry.value;
                    write_back_cycle[lane_ops[k].dest] = entry.cycle;
                end
            end
        end
        if (recip_op.valid) begin
            entry.cycle     = cycle + RECIP_LATENCY;
            entry.client    = client;
            entry.write_reg = recip_op.write_reg;
            entry.dest      = recip_op.dest;
            entry.tap       = recip_op.tap;
            entry.tap_id    = recip_op.tap_id;
            entry.value     = fp_reference_pkg::recip(operand_value(recip_op.a));
            push_expected(LANES, entry);
            if (recip_op.write_reg) begin
                next_regs[recip_op.dest]        = entry.value;
                write_back_cycle[recip_op.dest] = entry.cycle;
            end
        end
    endtask

    function automatic logic units_overlap(lane_op_t [LANES-1:0] high_ops, recip_op_t high_recip,
                                           lane_op_t [LANES-1:0] low_ops, recip_op_t low_recip);
        logic overlap;
        overlap = high_recip.valid && low_recip.valid;
        for (int k = 0; k < LANES; k++) begin
            overlap = overlap || (high_ops[k].valid && low_ops[k].valid);
        end
        return overlap;
    endfunction

    // ------------------------------------------------------------------------
    //  Result buses
    // ------------------------------------------------------------------------

    task automatic check_results();
        for (int u = 0; u <= LANES; u++) begin
            logic due;
            due = expected_count[u] > 0 && expected[u][expected_head[u]].cycle == cycle;
            if (results[u].valid && !due) begin
                report_failure($sformatf("unit %0d: unexpected result %08h", u, results[u].value));
            end else if (!results[u].valid && due) begin
                report_failure($sformatf("unit %0d: missing result", u));
                pop_expected(u);
            end else if (due) begin
                expected_t entry;
                entry = expected[u][expected_head[u]];
                pop_expected(u);
                if (results[u].value === entry.value && results[u].client === entry.client
                    && results[u].write_reg === entry.write_reg && results[u].dest === entry.dest
                    && results[u].tap === entry.tap && results[u].tap_id === entry.tap_id) begin
                    passed++;
                end else begin
                    report_failure($sformatf(
                        "unit %0d: result %08h client %0d reg %0d/%0d tap %0d/%0d, expected %08h %0d %0d/%0d %0d/%0d",
                        u, results[u].value, results[u].client, results[u].write_reg, results[u].dest,
                        results[u].tap, results[u].tap_id, entry.value, entry.client, entry.write_reg,
                        entry.dest, entry.tap, entry.tap_id));
                end
            end
        end
    endtask

    // ------------------------------------------------------------------------
    //  Sequence
    // ------------------------------------------------------------------------

    logic [31:0] next_regs [32];
    int          clip_rate;
    int          vertex_rate;

    initial begin
        passed         = 0;
        failed         = 0;
        clip_issues    = 0;
        vertex_issues  = 0;
        stalls         = 0;
        bypassed_reads = 0;
        cycle          = 0;
        for (int r = 0; r < 32; r++) begin
            write_back_cycle[r] = -1;
        end
        for (int u = 0; u <= LANES; u++) begin
            expected_head[u]  = 0;
            expected_count[u] = 0;
        end

        for (int i = 0; i < 128; i++) begin
            table_index = 7'(i);
            #0.1;
            fp_reference_pkg::recip_table[i] = {table_c0, table_c1, table_c2};
        end

        reset               = 1'b1;
        clip_bundle_valid   = 1'b0;
        vertex_bundle_valid = 1'b0;
        clip_lane_ops       = '0;
        clip_recip_op       = '0;
        vertex_lane_ops     = '0;
        vertex_recip_op     = '0;
        config_load         = '0;
        repeat (4) @(posedge clk);
        #0.5;
        reset = 1'b0;

        // configuration loads into every register while both clients are idle
        for (int r = 0; r < 32; r++) begin
            config_load.valid = 1'b1;
            config_load.dest  = 5'(r);
            config_load.value = random_value();
            model_regs[r]     = config_load.value;
            @(posedge clk);
            #0.5;
        end
        config_load = '0;
        @(posedge clk);
        #0.5;

        for (cycle = 0; cycle < CYCLES; cycle++) begin
            // bundle offer rates change in phases
            clip_rate   = (cycle / 2000) % 4;
            vertex_rate = 3 - (cycle / 3000) % 4;

            if (!clip_bundle_valid && $urandom_range(0, 3) < clip_rate) begin
                clip_bundle_valid = 1'b1;
                random_bundle(CLIENT_CLIP, clip_lane_ops, clip_recip_op);
            end
            if (!vertex_bundle_valid && $urandom_range(0, 3) <= vertex_rate) begin
                vertex_bundle_valid = 1'b1;
                random_bundle(CLIENT_VERTEX, vertex_lane_ops, vertex_recip_op);
            end
            #0.5;

            // issue decisions
            begin
                logic expect_clip;
                logic expect_vertex;
                expect_clip   = clip_bundle_valid && !bundle_blocked(clip_lane_ops, clip_recip_op);
                expect_vertex = vertex_bundle_valid
                             && !(clip_bundle_valid && units_overlap(clip_lane_ops, clip_recip_op,
                                                                    vertex_lane_ops, vertex_recip_op))
                             && !bundle_blocked(vertex_lane_ops, vertex_recip_op);
                if (clip_bundle_issue === expect_clip && vertex_bundle_issue === expect_vertex) begin
                    passed++;
                end else begin
                    report_failure($sformatf("issue clip %0d vertex %0d, expected %0d %0d",
                                             clip_bundle_issue, vertex_bundle_issue,
                                             expect_clip, expect_vertex));
                end
            end

            check_results();

            next_regs = model_regs;
            if (clip_bundle_valid && clip_bundle_issue) begin
                issue_bundle(CLIENT_CLIP, clip_lane_ops, clip_recip_op, next_regs);
                clip_issues++;
            end else if (clip_bundle_valid) begin
                stalls++;
            end
            if (vertex_bundle_valid && vertex_bundle_issue) begin
                issue_bundle(CLIENT_VERTEX, vertex_lane_ops, vertex_recip_op, next_regs);
                vertex_issues++;
            end else if (vertex_bundle_valid) begin
                stalls++;
            end
            model_regs = next_regs;

            @(posedge clk);
            #0.5;
            if (clip_bundle_issue) begin
                clip_bundle_valid = 1'b0;
            end
            if (vertex_bundle_issue) begin
                vertex_bundle_valid = 1'b0;
            end
        end

        // drain
        clip_bundle_valid   = 1'b0;
        vertex_bundle_valid = 1'b0;
        for (int i = 0; i < 10; i++) begin
            #0.5;
            check_results();
            @(posedge clk);
            #0.5;
            cycle++;
        end
        for (int u = 0; u <= LANES; u++) begin
            if (expected_count[u] != 0) begin
                report_failure($sformatf("unit %0d: %0d results never seen", u, expected_count[u]));
            end
        end

        $display("clip bundles %0d, vertex bundles %0d, stalled cycles %0d, bypassed reads %0d",
                 clip_issues, vertex_issues, stalls, bypassed_reads);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed == 0 && passed > 0 && bypassed_reads > 0 && stalls > 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
