// ============================================================================
//  tb_clip_engine.sv
//  Clip engine testbench against the model's fans
// ============================================================================

`timescale 1ns / 1ps

module tb_clip_engine;

    import pc_pkg::*;

    localparam int HEADER_WORDS  = 48;
    localparam int MESSAGE_WORDS = 24;
    localparam int RECORD_WORDS  = HEADER_WORDS + 16 * MESSAGE_WORDS;
    localparam int MAX_CASES     = 200;
    localparam int KIND_ONE_PLANE = 1;
    localparam int KIND_ONE_PASS  = 2;

    logic clk;
    logic reset;

    initial begin
        clk = 1'b0;
        forever #0.588 clk = ~clk;
    end

    // ------------------------------------------------------------------------
    //  Units
    // ------------------------------------------------------------------------

    logic            clip_valid;
    logic            clip_ready;
    clip_request_t   clip_request;
    logic            clip_read_enable;
    logic [6:0]      clip_read_slot;
    clip_word_t      clip_read_word;
    logic            clip_reads_done;
    logic            bundle_valid;
    lane_op_t [1:0]  bundle_lane_ops;
    recip_op_t       bundle_recip_op;
    logic            bundle_issue;
    logic            core_issue;
    result_t [2:0]   results;
    logic            fan_valid;
    logic            fan_ready;
    fan_t            fan;
    logic            idle;
    load_op_t        config_load;
    logic            stall;
    logic [2:0]      guard_x;
    logic [2:0]      guard_y;

    pc_clip_engine u_clip (
        .clk              (clk),
        .reset            (reset),
        .scan_en          (1'b0),
        .guard_x          (guard_x),
        .guard_y          (guard_y),
        .clip_valid       (clip_valid),
        .clip_ready       (clip_ready),
        .clip_request     (clip_request),
        .clip_read_enable (clip_read_enable),
        .clip_read_slot   (clip_read_slot),
        .clip_read_word   (clip_read_word),
        .clip_reads_done  (clip_reads_done),
        .bundle_valid     (bundle_valid),
        .bundle_lane_ops  (bundle_lane_ops),
        .bundle_recip_op  (bundle_recip_op),
        .bundle_issue     (bundle_issue),
        .results          (results),
        .fan_valid        (fan_valid),
        .fan_ready        (fan_ready),
        .fan              (fan),
        .idle             (idle)
    );

    // The bench holds a bundle back at random to stretch the wait for issue.
    pc_exec_core #(
        .LANES (2)
    ) u_exec (
        .clk                 (clk),
        .reset               (reset),
        .scan_en             (1'b0),
        .clip_bundle_valid   (bundle_valid && !stall),
        .clip_lane_ops       (bundle_lane_ops),
        .clip_recip_op       (bundle_recip_op),
        .clip_bundle_issue   (core_issue),
        .vertex_bundle_valid (vertex_valid),
        .vertex_lane_ops     (vertex_lane_ops),
        .vertex_recip_op     (vertex_recip_op),
        .vertex_bundle_issue (vertex_issue),
        .config_load         (config_load),
        .results             (results)
    );

    assign bundle_issue = core_issue;

    // The other client fills the units that the clip engine leaves free, with
    // taps of its own, so that the engine must pick its results by client.
    logic            vertex_valid;
    lane_op_t [1:0]  vertex_lane_ops;
    recip_op_t       vertex_recip_op;
    logic            vertex_issue;

    function automatic lane_op_t vertex_op();
        lane_op_t op;
        op           = '0;
        op.valid     = ($urandom % 2 == 0);
        op.a         = '{immediate: 1'b1, index: 5'd0, value: $urandom};
        op.b         = '{immediate: 1'b1, index: 5'd0, value: $urandom};
        op.c         = '{immediate: 1'b0, index: 5'($urandom % 8), value: 32'd0};
        op.write_reg = 1'b1;
        op.dest      = 5'(8 + $urandom % 9);
        op.tap       = 1'b1;
        op.tap_id    = 6'($urandom);
        return op;
    endfunction

    int vertex_issued = 0;
    always_ff @(posedge clk) begin
        if (vertex_issue) begin
            vertex_issued <= vertex_issued + 1;
        end
        if (reset) begin
            vertex_valid <= 1'b0;
        end else if (!vertex_valid || vertex_issue) begin
            vertex_valid           <= vertex_traffic && ($urandom % 2 == 0);
            vertex_lane_ops[0]     <= vertex_op();
            vertex_lane_ops[1]     <= vertex_op();
            vertex_recip_op        <= '0;
            vertex_recip_op.valid  <= ($urandom % 3 == 0);
            vertex_recip_op.a      <= '{immediate: 1'b1, index: 5'd0, value: $urandom};
            vertex_recip_op.write_reg <= 1'b1;
            vertex_recip_op.dest   <= 5'(8 + $urandom % 9);
            vertex_recip_op.tap    <= 1'b1;
            vertex_recip_op.tap_id <= 6'($urandom);
        end
    end

    // clip-space store
    clip_word_t store [128];

    always_ff @(posedge clk) begin
        if (clip_read_enable) begin
            clip_read_word <= store[clip_read_slot];
        end
    end

    // ------------------------------------------------------------------------
    //  Cases
    // ------------------------------------------------------------------------

    logic [31:0] words [1 + MAX_CASES * RECORD_WORDS];
    int          case_count;
    int          passed;
    int          failed;
    int          cycle = 0;
    bit          random_stalls;
    bit          vertex_traffic;
    int          seed;

    always_ff @(posedge clk) begin
        cycle <= cycle + 1;
    end

    function automatic logic [31:0] word(int number, int offset);
        return words[1 + number * RECORD_WORDS + offset];
    endfunction

    function automatic out_vertex_t expected_vertex(int number, int message, int vertex);
        out_vertex_t v;
        int base;
        base    = HEADER_WORDS + message * MESSAGE_WORDS + 4 + 6 * vertex;
        v.x     = word(number, base)[23:0];
        v.y     = word(number, base + 1)[23:0];
        v.z     = word(number, base + 2);
        v.inv_w = word(number, base + 3);
        v.b1    = word(number, base + 4);
        v.b2    = word(number, base + 5);
        return v;
    endfunction

    // random stalls of the core and of the fan port
    always_ff @(posedge clk) begin
        stall     <= random_stalls && ($urandom % 4 == 0);
        fan_ready <= !random_stalls || ($urandom % 3 != 0);
    end

    task automatic load_config(int number);
        for (int k = 0; k < 8; k++) begin
            @(negedge clk);
            config_load.valid = 1'b1;
            config_load.dest  = 5'(k);
            config_load.value = word(number, 1 + k);
        end
        @(negedge clk);
        config_load.valid = 1'b0;
        repeat (3) @(negedge clk);
    endtask

    // store words and request of one case
    task automatic present_case(int number);
        logic [31:0] packed_word;
        for (int k = 0; k < 3; k++) begin
            store[word(number, 11 + k)[6:0]] = '{w: word(number, 17 + 4 * k), z: word(number, 16 + 4 * k),
                                                 y: word(number, 15 + 4 * k), x: word(number, 14 + 4 * k)};
        end

        // guard exponents of the active configuration, from G_x and G_y
        guard_x = 3'(word(number, 7)[30:23] - 8'd127);
        guard_y = 3'(word(number, 8)[30:23] - 8'd127);

        packed_word          = word(number, 10);
        clip_request         = '0;
        clip_request.tag     = packed_word[7:0];
        clip_request.base    = packed_word[14:8];
        clip_request.record  = packed_word[21:16];
        clip_request.planes  = word(number, 9)[5:0];
        for (int k = 0; k < 3; k++) begin
            clip_request.slots[k]        = word(number, 11 + k)[6:0];
            clip_request.screen[k].x     = word(number, 26 + 4 * k)[23:0];
            clip_request.screen[k].y     = word(number, 27 + 4 * k)[23:0];
            clip_request.screen[k].z     = word(number, 28 + 4 * k);
            clip_request.screen[k].inv_w = word(number, 29 + 4 * k);
            clip_request.screen[k].outcodes = word(number, 40 + k)[9:0];
        end
        clip_valid = 1'b1;
    endtask

    // one case: returns the cycles from the request to its last message. A
    // case right after a reset loads the registers beside the request.
    task automatic run_case(int number, bit after_reset, output int latency, output bit ok);
        int          messages;
        int          received;
        int          start;
        int          reads_done_before;
        logic [31:0] packed_word;
        ok          = 1'b1;
        messages    = int'(word(number, 38));
        packed_word = word(number, 10);

        if (after_reset) begin
            fork
                load_config(number);
            join_none
        end else begin
            @(negedge clk);
            while (!idle) begin
                @(negedge clk);
            end
            load_config(number);
        end
        present_case(number);
        while (!clip_ready) begin
            @(negedge clk);
        end
        start             = cycle;
        reads_done_before = reads_done_count;

        received = 0;
        latency  = 0;
        while (received < messages) begin
            @(negedge clk);
            clip_valid   = 1'b0;
            clip_request = '0;
            if (fan_valid && fan_ready) begin
                logic bad;
                bad = 1'b0;
                if (fan.has_triangle != word(number, HEADER_WORDS + received * MESSAGE_WORDS)[0]
                    || fan.last != word(number, HEADER_WORDS + received * MESSAGE_WORDS + 1)[0]
                    || fan.discard != word(number, HEADER_WORDS + received * MESSAGE_WORDS + 2)[0]) begin
                    bad = 1'b1;
                end
                if (fan.tag != packed_word[7:0] || fan.base != packed_word[14:8]
                    || fan.record != packed_word[21:16]) begin
                    bad = 1'b1;
                end
                if (fan.has_triangle) begin
                    if (fan.fan_index != word(number, HEADER_WORDS + received * MESSAGE_WORDS + 3)[3:0]) begin
                        bad = 1'b1;
                    end
                    for (int k = 0; k < 3; k++) begin
                        if (fan.vertices[k] != expected_vertex(number, received, k)
                            || fan.slots[k] != word(number, 11 + k)[6:0]) begin
                            bad = 1'b1;
                            $display("  case %0d message %0d vertex %0d: got %h expected %h", number, received, k,
                                     fan.vertices[k], expected_vertex(number, received, k));
                        end
                    end
                end
                if (bad) begin
                    $display("  case %0d message %0d: has %0d last %0d discard %0d index %0d",
                             number, received, fan.has_triangle, fan.last, fan.discard, fan.fan_index);
                    ok = 1'b0;
                end
                received++;
                latency = cycle - start;
            end
            if (cycle - start > 5000) begin
                $display("  case %0d: timeout after %0d of %0d messages", number, received, messages);
                ok = 1'b0;
                break;
            end
        end

        // nothing more may follow the last message
        repeat (2) @(negedge clk);
        if (fan_valid) begin
            $display("  case %0d: extra message", number);
            ok = 1'b0;
        end
        if (reads_done_count != reads_done_before + 1) begin
            $display("  case %0d: clip_reads_done pulsed %0d times", number, reads_done_count - reads_done_before);
            ok = 1'b0;
        end
    endtask

    // sequencer states of one case, with +trace=N
    int trace_case;
    int current_case;
    logic [3:0] last_state;
    always_ff @(posedge clk) begin
        last_state <= u_clip.state;
        if (current_case == trace_case && u_clip.state != last_state) begin
            $display("  trace %0d: state %0d", cycle, u_clip.state);
        end
    end

    // no control output is unknown after reset (four-state simulators)
    int unknown_count = 0;
    always_ff @(posedge clk) begin
        if (!reset
            && ($isunknown({clip_ready, clip_read_enable, clip_reads_done, bundle_valid, fan_valid, idle})
                || (bundle_valid && $isunknown({bundle_lane_ops[0].valid, bundle_lane_ops[1].valid,
                                                bundle_recip_op.valid}))
                || (fan_valid && $isunknown({fan.has_triangle, fan.last, fan.discard})))) begin
            unknown_count <= unknown_count + 1;
        end
    end

    // reads done is pulsed once a triangle
    int reads_done_count = 0;
    always_ff @(posedge clk) begin
        if (!reset && clip_reads_done) begin
            reads_done_count <= reads_done_count + 1;
        end
    end

    // ------------------------------------------------------------------------
    //  Run
    // ------------------------------------------------------------------------

    initial begin
        string       path;
        int          latency;
        bit          ok;
        int          worst [6];
        int          worst_any;
        int          worst_all;
        int          worst_one_pass;
        bit          verbose;
        int          plane;

        if (!$value$plusargs("cases=%s", path)) begin
            path = "cases.hex";
        end
        verbose = $test$plusargs("verbose");
        if (!$value$plusargs("trace=%d", trace_case)) begin
            trace_case = -2;
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        $readmemh(path, words);
        case_count = int'(words[0]);

        reset         = 1'b1;
        clip_valid    = 1'b0;
        clip_request  = '0;
        config_load   = '0;
        guard_x       = 3'd0;
        guard_y       = 3'd0;
        random_stalls  = 1'b0;
        vertex_traffic = 1'b0;
        passed         = 0;
        failed         = 0;
        worst          = '{default: 0};
        worst_all      = 0;
        worst_one_pass = 0;
        repeat (4) @(negedge clk);
        reset = 1'b0;

        // first without stalls for the latency, then with random stalls and
        // the other client's traffic
        for (int pass = 0; pass < 2; pass++) begin
            random_stalls  = (pass == 1);
            vertex_traffic = (pass == 1);
            for (int number = 0; number < case_count; number++) begin
                current_case = random_stalls ? -1 : number;
                run_case(number, 1'b0, latency, ok);
                if (ok) begin
                    passed++;
                end else begin
                    failed++;
                    $display("FAIL case %0d (%s)", number, random_stalls ? "random stalls" : "no stalls");
                end
                if (verbose && !random_stalls) begin
                    $display("case %0d planes %02h: %0d cycles", number, word(number, 9), latency);
                end
                if (!random_stalls && latency > worst_all) begin
                    worst_all = latency;
                end
                if (!random_stalls && word(number, 39) == KIND_ONE_PLANE) begin
                    plane = $clog2(int'(word(number, 9)));
                    if (latency > worst[plane]) begin
                        worst[plane] = latency;
                    end
                end
                if (!random_stalls && word(number, 39) == KIND_ONE_PASS && latency > worst_one_pass) begin
                    worst_one_pass = latency;
                end
            end
        end

        // a reset in the middle of a clip, and a triangle in the first cycle after it
        random_stalls  = 1'b0;
        vertex_traffic = 1'b0;
        for (int k = 0; k < 8; k++) begin
            int first;
            int second;
            first  = 36 + (k * 7) % (case_count - 36);
            second = (k * 5) % 12;
            @(negedge clk);
            while (!idle) begin
                @(negedge clk);
            end
            load_config(first);
            present_case(first);
            while (!clip_ready) begin
                @(negedge clk);
            end
            repeat (3 + k * 9) @(negedge clk);
            clip_valid = 1'b0;
            reset      = 1'b1;
            repeat (2) @(negedge clk);
            reset      = 1'b0;
            run_case(second, 1'b1, latency, ok);
            if (ok) begin
                passed++;
            end else begin
                failed++;
                $display("FAIL case %0d after a reset in case %0d", second, first);
            end
        end

        if (unknown_count != 0) begin
            $display("FAIL control outputs unknown in %0d cycles", unknown_count);
            failed++;
        end else begin
            passed++;
        end

        worst_any = 0;
        foreach (worst[k]) begin
            $display("one plane %0d: %0d cycles from request to last fan message", k, worst[k]);
            if (worst[k] > worst_any) begin
                worst_any = worst[k];
            end
        end
        $display("FIGURE clip_engine_one_plane_cycles %0d", worst_any);

        // Planes that the first pass leaves nothing outside of cost no pass,
        // and the fan leaves from the first pass's drain.
        $display("several planes, one pass: %0d cycles from request to last fan message", worst_one_pass);
        if (worst_one_pass > worst_any + 1) begin
            $display("FAIL several planes in one pass take %0d cycles, one plane %0d", worst_one_pass, worst_any);
            failed++;
        end else begin
            passed++;
        end
        $display("worst case without stalls: %0d cycles", worst_all);
        $display("other client bundles issued beside the engine: %0d", vertex_issued);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
