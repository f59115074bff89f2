// ============================================================================
//  tb_assembler.sv
//  Assembler, cull and order buffer testbench
// ============================================================================

`timescale 1ns / 1ps

module tb_assembler;

    import pc_pkg::*;

    localparam int VECTOR_COUNT   = 4000;
    localparam int STORE_LATENCY  = 12;
    localparam int IN_FLIGHT_MAX  = 120;
    localparam int STALL_LIMIT    = 4000;
    localparam int STRIP_LENGTH   = 1200;
    localparam int MODES          = 4;
    localparam int RANDOM_PHASES  = 6;

    localparam logic [1:0] MODE_ALL = 2'd3;

    // latency of the units on the one-plane clip path, in cycles
    localparam int INDEX_TO_CLIP_LIMIT = 5;
    localparam int FAN_TO_BEAT_LIMIT   = 10;
    localparam int VISIBLE_LIMIT       = 13;

    // ========================================================================
    //  Clock, reset and units under test
    // ========================================================================

    logic clk;
    logic reset;

    initial begin
        clk = 1'b0;
        forever #1 clk = ~clk;
    end

    logic                   idx_valid;
    logic                   idx_ready;
    logic [31:0]            idx_data;
    logic                   hold_input;
    logic                   commit_clear;
    config_t                active_config;
    logic [7:0]             accepted_count;
    logic                   vertex_accepted;
    logic [7:0]             retired_count;
    logic                   screen_read_enable;
    logic [6:0]             screen_read_slot;
    screen_word_t           screen_read_word;
    logic                   screen_read_written;
    logic                   war_query_valid;
    logic [6:0]             war_query_slot;
    logic [7:0]             war_query_number;
    logic                   war_clear;
    logic                   clip_valid;
    logic                   clip_ready;
    clip_request_t          clip_request;
    logic                   clip_reads_done;
    logic                   fan_valid;
    logic                   fan_ready;
    fan_t                   fan;
    logic                   reserve_valid;
    logic                   reserve_clip;
    logic                   reserve_ready;
    logic [ENTRY_BITS-1:0]  reserve_base;
    logic [RECORD_BITS-1:0] reserve_record;
    logic                   beat_write_valid;
    logic [ENTRY_BITS-1:0]  beat_write_entry;
    logic [191:0]           beat_write_data;
    logic                   complete_valid;
    logic [RECORD_BITS-1:0] complete_record;
    logic [2:0]             complete_count;
    logic                   idle;
    logic                   triangle_in;
    logic [1:0]             culled_increment;
    logic                   clipped;
    logic                   index_slot_error;
    logic                   unwritten_error;
    logic                   tri_valid;
    logic                   tri_ready;
    logic [191:0]           tri_data;
    logic                   triangle_out;

    pc_assembler u_assembler (
        .clk                 (clk),
        .reset               (reset),
        .idx_valid           (idx_valid),
        .idx_ready           (idx_ready),
        .idx_data            (idx_data),
        .hold_input          (hold_input),
        .commit_clear        (commit_clear),
        .active_config       (active_config),
        .accepted_count      (accepted_count),
        .vertex_accepted     (vertex_accepted),
        .retired_count       (retired_count),
        .screen_read_enable  (screen_read_enable),
        .screen_read_slot    (screen_read_slot),
        .screen_read_word    (screen_read_word),
        .screen_read_written (screen_read_written),
        .war_query_valid     (war_query_valid),
        .war_query_slot      (war_query_slot),
        .war_query_number    (war_query_number),
        .war_clear           (war_clear),
        .clip_valid          (clip_valid),
        .clip_ready          (clip_ready),
        .clip_request        (clip_request),
        .clip_reads_done     (clip_reads_done),
        .fan_valid           (fan_valid),
        .fan_ready           (fan_ready),
        .fan                 (fan),
        .reserve_valid       (reserve_valid),
        .reserve_clip        (reserve_clip),
        .reserve_ready       (reserve_ready),
        .reserve_base        (reserve_base),
        .reserve_record      (reserve_record),
        .beat_write_valid    (beat_write_valid),
        .beat_write_entry    (beat_write_entry),
        .beat_write_data     (beat_write_data),
        .complete_valid      (complete_valid),
        .complete_record     (complete_record),
        .complete_count      (complete_count),
        .idle                (idle),
        .triangle_in         (triangle_in),
        .culled_increment    (culled_increment),
        .clipped             (clipped),
        .index_slot_error    (index_slot_error),
        .unwritten_error     (unwritten_error)
    );

    pc_order_buffer u_order (
        .clk              (clk),
        .reset            (reset),
        .reserve_valid    (reserve_valid),
        .reserve_clip     (reserve_clip),
        .reserve_ready    (reserve_ready),
        .reserve_base     (reserve_base),
        .reserve_record   (reserve_record),
        .beat_write_valid (beat_write_valid),
        .beat_write_entry (beat_write_entry),
        .beat_write_data  (beat_write_data),
        .complete_valid   (complete_valid),
        .complete_record  (complete_record),
        .complete_count   (complete_count),
        .tri_valid        (tri_valid),
        .tri_ready        (tri_ready),
        .tri_data         (tri_data),
        .triangle_out     (triangle_out)
    );

    // ========================================================================
    //  Bookkeeping
    // ========================================================================

    int passed;
    int failed;
    int errors_in_phase;
    longint cycle;

    task automatic report(input string name, input bit ok, input string detail = "");
        if (ok) begin
            passed++;
            $display("PASS %s %s", name, detail);
        end else begin
            failed++;
            $display("FAIL %s %s", name, detail);
        end
    endtask

    function automatic void error(input string message);
        errors_in_phase++;
        if (errors_in_phase <= 10) begin
            $display("  error at cycle %0d: %s", cycle, message);
        end
    endfunction

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // ========================================================================
    //  Cull reference
    // ========================================================================

    function automatic longint signed24(input logic [23:0] value);
        return longint'($signed(value));
    endfunction

    function automatic longint floor_256(input longint value);
        if (value >= 0) begin
            return value / 256;
        end
        return -((-value + 255) / 256);
    endfunction

    // returns {visible, front}
    function automatic logic [1:0] cull_reference(input logic [2:0][23:0] x,
                                                  input logic [2:0][23:0] y,
                                                  input logic [1:0] mode,
                                                  input logic front_cw);
        longint ax;
        longint bx;
        longint cx;
        longint ay;
        longint by;
        longint cy;
        longint area;
        logic   front;
        longint low;
        longint high;
        ax   = signed24(x[0]);
        bx   = signed24(x[1]);
        cx   = signed24(x[2]);
        ay   = signed24(y[0]);
        by   = signed24(y[1]);
        cy   = signed24(y[2]);
        area = (bx - ax) * (cy - ay) - (cx - ax) * (by - ay);
        if (area == 0) begin
            return 2'b00;
        end
        front = (area > 0) != front_cw;
        if (mode == 2'd1 && !front) begin
            return {1'b0, front};
        end
        if (mode == 2'd2 && front) begin
            return {1'b0, front};
        end
        if (mode == MODE_ALL) begin
            return {1'b0, front};
        end
        low  = ax < bx ? (ax < cx ? ax : cx) : (bx < cx ? bx : cx);
        high = ax > bx ? (ax > cx ? ax : cx) : (bx > cx ? bx : cx);
        if (-floor_256(128 - low) > floor_256(high - 128)) begin
            return {1'b0, front};
        end
        low  = ay < by ? (ay < cy ? ay : cy) : (by < cy ? by : cy);
        high = ay > by ? (ay > cy ? ay : cy) : (by > cy ? by : cy);
        if (-floor_256(128 - low) > floor_256(high - 128)) begin
            return {1'b0, front};
        end
        return {1'b1, front};
    endfunction

    function automatic logic [191:0] make_beat(input out_vertex_t vertex, input int number,
                                               input logic [6:0] slot, input logic front,
                                               input logic clip_bit, input logic last,
                                               input logic [3:0] nibble);
        logic [191:0] beat;
        beat          = '0;
        beat[175:0]   = vertex;
        beat[182:176] = slot;
        beat[184:183] = 2'(number);
        beat[185]     = front;
        beat[186]     = clip_bit;
        beat[187]     = last;
        beat[191:188] = nibble;
        return beat;
    endfunction

    function automatic out_vertex_t screen_to_out(input screen_word_t word, input int number);
        out_vertex_t vertex;
        vertex.x     = word.x;
        vertex.y     = word.y;
        vertex.z     = word.z;
        vertex.inv_w = word.inv_w;
        vertex.b1    = (number == 1) ? FP_ONE : 32'd0;
        vertex.b2    = (number == 2) ? FP_ONE : 32'd0;
        return vertex;
    endfunction

    // ========================================================================
    //  Vertex stage and store models
    // ========================================================================

    typedef struct {
        logic [7:0]   slot;
        screen_word_t word;
    } vertex_offer_t;

    typedef struct {
        int           id;
        logic [7:0]   slot;
        logic [7:0]   number;
        longint       ready_cycle;
    } in_flight_t;

    vertex_offer_t vertex_offers [$];
    in_flight_t    in_flight [$];
    screen_word_t  vertex_words [$];
    int            slot_newest [128];
    screen_word_t  store_words [128];
    logic          store_written [128];
    int            vertex_gap;
    int            vertices_accepted;
    int            vertices_retired;
    int            since_vertex;
    vertex_offer_t pending_vertex;

    logic          head_valid;
    logic          head_drop;
    int            head_id;
    logic [7:0]    head_slot;
    logic [7:0]    head_number;
    int            war_waits;

    assign war_query_valid  = head_valid & ~head_drop;
    assign war_query_slot   = head_slot[6:0];
    assign war_query_number = head_number;

    // ========================================================================
    //  Index port driver and expected results
    // ========================================================================

    typedef struct {
        logic [31:0] data;
        int          after_vertices;
    } beat_offer_t;

    typedef struct {
        logic [2:0][6:0]    slots;
        logic [7:0]         tag;
        logic [5:0]         planes;
        screen_word_t [2:0] screen;
        fan_t               messages [$];
        int                 reads_check [3];
    } clip_plan_t;

    beat_offer_t   beat_offers [$];
    logic [191:0]  expected [$];
    clip_plan_t    clip_plans [$];
    int            idx_rate;
    int            ready_rate;
    int            fan_style;
    int            fan_delay;
    int            fan_triangles;

    int expected_tri_in;
    int expected_culled;
    int expected_clipped;
    int expected_index_errors;
    int expected_unwritten_errors;
    int seen_tri_in;
    int seen_culled;
    int seen_clipped;
    int seen_index_errors;
    int seen_unwritten_errors;
    int seen_triangles_out;
    int beats_out;
    longint first_triangle_cycle;
    longint last_triangle_cycle;
    int triangles_measured;
    longint index_taken_cycle;
    longint clip_taken_cycle;
    longint fan_taken_cycle;

    int cull_all_triangles;
    int cull_all_fan_triangles;

    // triangles that reach the cull in mode 3
    function automatic void count_cull(input logic fan_triangle);
        if (active_config.cull_mode == MODE_ALL) begin
            cull_all_triangles++;
            cull_all_fan_triangles += int'(fan_triangle);
        end
    endfunction

    function automatic out_vertex_t random_out_vertex(input int spread);
        out_vertex_t vertex;
        vertex.x     = 24'($urandom_range(0, 2 * spread) - spread);
        vertex.y     = 24'($urandom_range(0, 2 * spread) - spread);
        vertex.z     = $urandom;
        vertex.inv_w = $urandom;
        vertex.b1    = $urandom;
        vertex.b2    = $urandom;
        return vertex;
    endfunction

    // Builds the fan messages that the clip engine model returns for a
    // clipped triangle, and queues the survivors as expected beats.
    function automatic void plan_clip(input int vertex_ids [3], input logic [2:0][6:0] slots,
                                      input logic [7:0] tag, input logic [5:0] planes);
        clip_plan_t  plan;
        out_vertex_t polygon [$];
        int          triangles;
        int          style;
        logic        discard_all;
        logic        trailing;
        logic [1:0]  outcome [$];
        int          survivors [$];

        style = fan_style;
        if (style < 0) begin
            style = $urandom_range(0, 5);
        end
        triangles   = (fan_triangles > 0) ? fan_triangles : $urandom_range(1, 7);
        discard_all = (style == 4);
        trailing    = (style == 5) || (fan_triangles <= 0 && $urandom_range(0, 3) == 0);

        for (int k = 0; k < triangles + 2; k++) begin
            polygon.push_back(random_out_vertex(12000));
        end
        // all culled: every vertex on one point
        if (style == 1) begin
            for (int k = 1; k < triangles + 2; k++) begin
                polygon[k].x = polygon[0].x;
                polygon[k].y = polygon[0].y;
            end
        end
        // only the last culled
        if (style == 2) begin
            polygon[triangles + 1].x = polygon[triangles].x;
            polygon[triangles + 1].y = polygon[triangles].y;
        end
        // all back facing under cull back with counter-clockwise fronts
        if (style == 3) begin
            for (int k = 0; k < triangles + 2; k++) begin
                polygon[k].x = 24'(2560 * k);
                polygon[k].y = 24'(-(k * k * 256));
            end
            polygon[0].x = 24'(-256000);
            polygon[0].y = 24'(-256000);
        end

        plan.slots  = slots;
        plan.tag    = tag;
        plan.planes = planes;
        for (int j = 0; j < 3; j++) begin
            plan.screen[j]      = vertex_words[vertex_ids[j]];
            plan.reads_check[j] = vertex_ids[j];
        end

        for (int t = 0; t < triangles; t++) begin
            fan_t             message;
            logic [2:0][23:0] x;
            logic [2:0][23:0] y;
            logic [1:0]       result;
            message              = '0;
            message.has_triangle = 1'b1;
            message.last         = (t == triangles - 1) && !trailing;
            message.discard      = message.last && discard_all;
            message.fan_index    = 4'(t);
            message.tag          = tag;
            message.slots        = slots;
            message.vertices[0]  = polygon[0];
            message.vertices[1]  = polygon[t + 1];
            message.vertices[2]  = polygon[t + 2];
            for (int j = 0; j < 3; j++) begin
                x[j] = message.vertices[j].x;
                y[j] = message.vertices[j].y;
            end
            result = cull_reference(x, y, active_config.cull_mode, active_config.front_cw);
            count_cull(1'b1);
            outcome.push_back(result);
            if (result[1]) begin
                survivors.push_back(t);
            end else begin
                expected_culled++;
            end
            plan.messages.push_back(message);
        end
        if (trailing) begin
            fan_t message;
            message         = '0;
            message.last    = 1'b1;
            message.discard = discard_all;
            message.tag     = tag;
            message.slots   = slots;
            plan.messages.push_back(message);
        end

        if (!discard_all) begin
            for (int s = 0; s < survivors.size(); s++) begin
                int   t;
                logic last;
                t    = survivors[s];
                last = (s == survivors.size() - 1);
                for (int k = 0; k < 3; k++) begin
                    logic [3:0] nibble;
                    nibble = (k == 0) ? tag[3:0] : (k == 1) ? tag[7:4] : 4'(t);
                    expected.push_back(make_beat(plan.messages[t].vertices[k], k, slots[k],
                                                 outcome[t][0], 1'b1, last, nibble));
                end
            end
        end
        clip_plans.push_back(plan);
    endfunction

    // expected outcome of one accepted index beat
    function automatic void expect_beat(input logic [31:0] data);
        logic [2:0][7:0]  slots;
        logic [7:0]       tag;
        int               ids [3];
        screen_word_t     words [3];
        logic [9:0]       common;
        logic [9:0]       any;
        logic             bad;
        logic [2:0][23:0] x;
        logic [2:0][23:0] y;
        logic [1:0]       result;

        slots = data[23:0];
        tag   = data[31:24];
        expected_tri_in++;
        if (slots[0][7] || slots[1][7] || slots[2][7]) begin
            expected_index_errors++;
            return;
        end
        for (int j = 0; j < 3; j++) begin
            ids[j] = slot_newest[slots[j]];
        end
        if (ids[0] < 0 || ids[1] < 0 || ids[2] < 0) begin
            expected_unwritten_errors++;
            return;
        end
        common = 10'h3ff;
        any    = '0;
        bad    = 1'b0;
        for (int j = 0; j < 3; j++) begin
            words[j] = vertex_words[ids[j]];
            common   = common & words[j].outcodes;
            any      = any | words[j].outcodes;
        end
        for (int j = 0; j < 3; j++) begin
            if (words[j].non_finite) begin
                bad = 1'b1;
            end
        end
        // a flagged vertex outside a clip plane is left to the clip engine
        for (int j = 0; j < 3; j++) begin
            if ((words[j].w_zero || words[j].divide_flag) && !(|words[j].outcodes[9:4])) begin
                bad = 1'b1;
            end
        end
        if (bad) begin
            return;
        end
        if (|common[5:0]) begin
            expected_culled++;
            return;
        end
        if (|any[9:4]) begin
            logic [2:0][6:0] short_slots;
            for (int j = 0; j < 3; j++) begin
                short_slots[j] = slots[j][6:0];
            end
            expected_clipped++;
            plan_clip(ids, short_slots, tag, any[9:4]);
            return;
        end
        for (int j = 0; j < 3; j++) begin
            x[j] = words[j].x;
            y[j] = words[j].y;
        end
        result = cull_reference(x, y, active_config.cull_mode, active_config.front_cw);
        count_cull(1'b0);
        if (!result[1]) begin
            expected_culled++;
            return;
        end
        for (int k = 0; k < 3; k++) begin
            logic [3:0] nibble;
            nibble = (k == 0) ? tag[3:0] : (k == 1) ? tag[7:4] : 4'd0;
            expected.push_back(make_beat(screen_to_out(words[k], k), k, slots[k][6:0],
                                         result[0], 1'b0, 1'b1, nibble));
        end
    endfunction

    // ------------------------------------------------------------------------
    //  Vertex acceptance, index acceptance, retirement and screen reads
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (reset) begin
            vertex_accepted  <= 1'b0;
            accepted_count   <= '0;
            retired_count    <= '0;
            head_valid       <= 1'b0;
            idx_valid        <= 1'b0;
            since_vertex     <= 0;
        end else begin
            // a vertex accepted in this cycle counts before a beat
            if (vertex_accepted) begin
                int id;
                id = vertex_words.size();
                vertex_words.push_back(pending_vertex.word);
                if (!pending_vertex.slot[7]) begin
                    slot_newest[pending_vertex.slot] = id;
                end
                in_flight.push_back('{id, pending_vertex.slot, accepted_count,
                                      cycle + STORE_LATENCY});
                accepted_count <= accepted_count + 1'b1;
                vertices_accepted++;
            end

            if (idx_valid && idx_ready) begin
                index_taken_cycle = cycle;
                expect_beat(idx_data);
                void'(beat_offers.pop_front());
            end

            // next vertex
            since_vertex <= since_vertex + 1;
            vertex_accepted <= 1'b0;
            if (vertex_offers.size() > 0 && since_vertex + 1 >= vertex_gap
                && !hold_input
                && vertices_accepted + (vertex_accepted ? 1 : 0) - vertices_retired < IN_FLIGHT_MAX) begin
                vertex_accepted <= 1'b1;
                pending_vertex  <= vertex_offers.pop_front();
                since_vertex    <= 0;
            end

            // next index beat, held until taken
            if (!(idx_valid && !idx_ready)) begin
                idx_valid <= 1'b0;
                if (beat_offers.size() > 0
                    && vertices_accepted >= beat_offers[0].after_vertices
                    && $urandom_range(0, 99) < idx_rate) begin
                    idx_valid <= 1'b1;
                    idx_data  <= beat_offers[0].data;
                end
            end

            // a commit marks every slot unwritten
            if (commit_clear) begin
                for (int s = 0; s < 128; s++) begin
                    store_written[s] <= 1'b0;
                end
            end

            // retirement at the store write point
            if (head_valid && (head_drop || war_clear)) begin
                if (!head_drop) begin
                    store_words[head_slot[6:0]]   <= vertex_words[head_id];
                    store_written[head_slot[6:0]] <= 1'b1;
                end
                retired_count <= retired_count + 1'b1;
                vertices_retired++;
                head_valid <= 1'b0;
            end else if (head_valid) begin
                war_waits++;
            end
            if ((!head_valid || head_drop || war_clear) && in_flight.size() > 0
                && in_flight[0].ready_cycle <= cycle) begin
                in_flight_t next;
                next        = in_flight.pop_front();
                head_valid  <= 1'b1;
                head_drop   <= next.slot[7];
                head_id     <= next.id;
                head_slot   <= next.slot;
                head_number <= next.number;
            end
        end
    end

    // old word on a same-cycle read and write
    always @(posedge clk) begin
        if (screen_read_enable) begin
            screen_read_word    <= store_words[screen_read_slot];
            screen_read_written <= store_written[screen_read_slot];
        end
    end

    // ========================================================================
    //  Clip engine model
    // ========================================================================

    clip_plan_t current_plan;
    int         clip_timer;
    int         message_index;
    logic       clip_busy;

    always @(posedge clk) begin
        if (reset) begin
            clip_ready      <= 1'b0;
            clip_busy       <= 1'b0;
            clip_reads_done <= 1'b0;
            fan_valid       <= 1'b0;
        end else begin
            clip_reads_done <= 1'b0;
            clip_ready      <= !clip_busy && !(clip_valid && clip_ready);
            if (fan_valid && fan_ready) begin
                fan_taken_cycle = cycle;
            end
            if (clip_valid && clip_ready) begin
                clip_taken_cycle = cycle;
                if (clip_plans.size() == 0) begin
                    error("clip request with none expected");
                end else begin
                    current_plan = clip_plans.pop_front();
                    if (clip_request.slots != current_plan.slots
                        || clip_request.tag != current_plan.tag
                        || clip_request.planes != current_plan.planes
                        || clip_request.screen != current_plan.screen) begin
                        error($sformatf("clip request mismatch: tag %h planes %b, expected tag %h planes %b",
                                        clip_request.tag, clip_request.planes,
                                        current_plan.tag, current_plan.planes));
                    end
                    for (int m = 0; m < current_plan.messages.size(); m++) begin
                        current_plan.messages[m].base   = clip_request.base;
                        current_plan.messages[m].record = clip_request.record;
                    end
                end
                clip_busy     <= 1'b1;
                clip_timer    <= 0;
                message_index <= 0;
            end else if (clip_busy) begin
                clip_timer <= clip_timer + 1;
                if (clip_timer == 2) begin
                    clip_reads_done <= 1'b1;
                    // the clip-space copies read now must be the beat's own
                    for (int j = 0; j < 3; j++) begin
                        if (store_words[current_plan.slots[j]] != vertex_words[current_plan.reads_check[j]]) begin
                            error($sformatf("slot %0d rewritten before the clip engine read it",
                                            current_plan.slots[j]));
                        end
                    end
                end
                if (fan_valid && fan_ready) begin
                    fan_valid     <= 1'b0;
                    message_index <= message_index + 1;
                    if (message_index + 1 == current_plan.messages.size()) begin
                        clip_busy <= 1'b0;
                    end
                end else if (!fan_valid && clip_timer >= fan_delay
                             && message_index < current_plan.messages.size()
                             && $urandom_range(0, 3) != 0) begin
                    fan_valid <= 1'b1;
                    fan       <= current_plan.messages[message_index];
                end
            end
        end
    end

    // ========================================================================
    //  Setup port model and checks
    // ========================================================================

    logic         held_valid;
    logic [191:0] held_data;

    always @(posedge clk) begin
        if (reset) begin
            tri_ready  <= 1'b0;
            held_valid <= 1'b0;
        end else begin
            if (held_valid && (!tri_valid || tri_data != held_data)) begin
                error("tri_valid or tri_data changed before the transfer");
            end
            held_valid <= tri_valid && !tri_ready;
            held_data  <= tri_data;
            if (tri_valid && tri_ready) begin
                beats_out++;
                if (expected.size() == 0) begin
                    error($sformatf("unexpected beat %h", tri_data));
                end else begin
                    logic [191:0] want;
                    want = expected.pop_front();
                    if (want != tri_data) begin
                        error($sformatf("beat mismatch\n    got  %h\n    want %h", tri_data, want));
                    end
                end
                if (tri_data[184:183] == 2'd2) begin
                    if (triangles_measured == 0) begin
                        first_triangle_cycle = cycle;
                    end
                    last_triangle_cycle = cycle;
                    triangles_measured++;
                end
            end
            tri_ready <= $urandom_range(0, 99) < ready_rate;
            if (triangle_in) begin
                seen_tri_in++;
            end
            seen_culled += int'(culled_increment);
            if (clipped) begin
                seen_clipped++;
            end
            if (index_slot_error) begin
                seen_index_errors++;
            end
            if (unwritten_error) begin
                seen_unwritten_errors++;
            end
            if (triangle_out) begin
                seen_triangles_out++;
            end
        end
    end

    // Every entry that the order buffer reads must have been written at an
    // earlier edge since its reservation, because a read and a write of one
    // entry in one cycle return the old beat.
    logic [127:0] entry_written;

    always @(posedge clk) begin
        if (reset) begin
            entry_written <= '0;
        end else begin
            if (u_order.issue && !entry_written[u_order.current_entry]) begin
                error($sformatf("order buffer read entry %0d before its write", u_order.current_entry));
            end
            if (u_order.take) begin
                for (int k = 0; k < 21; k++) begin
                    if (k < int'(u_order.take_size)) begin
                        entry_written[7'(u_order.allocate_entry + 7'(k))] <= 1'b0;
                    end
                end
            end
            if (beat_write_valid) begin
                entry_written[beat_write_entry] <= 1'b1;
            end
        end
    end

    // ========================================================================
    //  Stimulus helpers
    // ========================================================================

    int next_tag;
    int phase_vertex_base;

    task automatic send_vertex(input logic [7:0] slot, input screen_word_t word);
        vertex_offers.push_back('{slot, word});
    endtask

    task automatic send_beat(input logic [7:0] s0, input logic [7:0] s1, input logic [7:0] s2,
                             input int after = 0);
        beat_offer_t offer;
        offer.data           = {8'(next_tag), s2, s1, s0};
        offer.after_vertices = (after > 0) ? phase_vertex_base + after : 0;
        next_tag++;
        beat_offers.push_back(offer);
    endtask

    function automatic screen_word_t plain_word(input int x, input int y);
        screen_word_t word;
        word       = '0;
        word.x     = 24'(x);
        word.y     = 24'(y);
        word.z     = $urandom;
        word.inv_w = $urandom;
        return word;
    endfunction

    function automatic screen_word_t random_word();
        screen_word_t word;
        int           pick;
        word = plain_word($urandom_range(0, 16000) - 8000, $urandom_range(0, 16000) - 8000);
        pick = $urandom_range(0, 99);
        if (pick < 12) begin
            word.outcodes = 10'h001;
        end else if (pick < 17) begin
            word.outcodes = 10'h010;
        end else if (pick < 20) begin
            word.outcodes = 10'h0c2;
        end else if (pick < 22) begin
            word.outcodes = 10'($urandom);
        end
        pick = $urandom_range(0, 99);
        if (pick == 0) begin
            word.non_finite = 1'b1;
            word.outcodes   = '0;
        end else if (pick == 1) begin
            word.w_zero = 1'b1;
        end else if (pick == 2) begin
            word.divide_flag = 1'b1;
        end
        return word;
    endfunction

    task automatic wait_cycles(input int count);
        repeat (count) @(negedge clk);
    endtask

    // Waits until everything has left, and returns 0 on a stall. Index beats
    // taken count as progress as well as beats out, because in mode 3
    // nothing leaves.
    task automatic drain(output bit ok);
        int quiet;
        int last_progress;
        ok            = 1'b1;
        quiet         = 0;
        last_progress = beats_out + seen_tri_in;
        while (vertex_offers.size() > 0 || beat_offers.size() > 0 || expected.size() > 0
               || !idle || in_flight.size() > 0 || head_valid || clip_busy || clip_plans.size() > 0
               || tri_valid || idx_valid || vertex_accepted) begin
            @(negedge clk);
            if (beats_out + seen_tri_in != last_progress) begin
                quiet         = 0;
                last_progress = beats_out + seen_tri_in;
            end else begin
                quiet++;
            end
            if (quiet > STALL_LIMIT) begin
                error($sformatf("stalled: %0d beats expected, %0d offered, idle %b",
                                expected.size(), beat_offers.size(), idle));
                ok = 1'b0;
                return;
            end
        end
        wait_cycles(8);
    endtask

    task automatic do_reset();
        @(negedge clk);
        reset = 1'b1;
        wait_cycles(3);
        vertex_offers.delete();
        beat_offers.delete();
        in_flight.delete();
        expected.delete();
        clip_plans.delete();
        for (int s = 0; s < 128; s++) begin
            slot_newest[s]   = -1;
            store_written[s] = 1'b0;
        end
        vertices_accepted = 0;
        vertices_retired  = 0;
        @(negedge clk);
        reset = 1'b0;
    endtask

    task automatic start_phase();
        errors_in_phase           = 0;
        phase_vertex_base         = vertices_accepted;
        expected_tri_in           = 0;
        expected_culled           = 0;
        expected_clipped          = 0;
        expected_index_errors     = 0;
        expected_unwritten_errors = 0;
        seen_tri_in               = 0;
        seen_culled               = 0;
        seen_clipped              = 0;
        seen_index_errors         = 0;
        seen_unwritten_errors     = 0;
        seen_triangles_out        = 0;
        triangles_measured        = 0;
        war_waits                 = 0;
    endtask

    task automatic finish_phase(input string name);
        bit ok;
        drain(ok);
        if (seen_tri_in != expected_tri_in) begin
            error($sformatf("triangle_in %0d, expected %0d", seen_tri_in, expected_tri_in));
        end
        if (seen_culled != expected_culled) begin
            error($sformatf("culled %0d, expected %0d", seen_culled, expected_culled));
        end
        if (seen_clipped != expected_clipped) begin
            error($sformatf("clipped %0d, expected %0d", seen_clipped, expected_clipped));
        end
        if (seen_index_errors != expected_index_errors) begin
            error($sformatf("index slot errors %0d, expected %0d", seen_index_errors, expected_index_errors));
        end
        if (seen_unwritten_errors != expected_unwritten_errors) begin
            error($sformatf("unwritten errors %0d, expected %0d", seen_unwritten_errors, expected_unwritten_errors));
        end
        if (seen_triangles_out != triangles_measured) begin
            error($sformatf("triangle_out %0d, triangles seen %0d", seen_triangles_out, triangles_measured));
        end
        report(name, ok && errors_in_phase == 0,
               $sformatf("(%0d index beats, %0d triangles out, %0d culled, %0d clipped)",
                         expected_tri_in, triangles_measured, expected_culled, expected_clipped));
    endtask

    // ========================================================================
    //  Tests
    // ========================================================================

    logic [159:0] vectors [VECTOR_COUNT];

    function automatic logic [1:0] vector_outcome(input int index, input int mode, input logic front_cw);
        return vectors[index][144 + 2 * (mode * 2 + int'(front_cw)) +: 2];
    endfunction

    task automatic vector_triangle(input int index, output logic [2:0][23:0] x,
                                   output logic [2:0][23:0] y);
        for (int j = 0; j < 3; j++) begin
            x[j] = vectors[index][144 - 24 * (2 * j + 1) +: 24];
            y[j] = vectors[index][144 - 24 * (2 * j + 2) +: 24];
        end
    endtask

    // cull reference against the model's vectors
    task automatic test_reference();
        int mismatches;
        mismatches = 0;
        for (int i = 0; i < VECTOR_COUNT; i++) begin
            logic [2:0][23:0] x;
            logic [2:0][23:0] y;
            vector_triangle(i, x, y);
            for (int mode = 0; mode < MODES; mode++) begin
                for (int cw = 0; cw < 2; cw++) begin
                    logic [1:0] want;
                    logic [1:0] got;
                    want = vector_outcome(i, mode, cw[0]);
                    got  = cull_reference(x, y, 2'(mode), cw[0]);
                    // the facing bit matters only for visible triangles
                    if (want[1] != got[1] || (want[1] && want[0] != got[0])) begin
                        mismatches++;
                    end
                end
            end
        end
        report("cull_reference_vs_model", mismatches == 0,
               $sformatf("(%0d triangles, %0d modes and windings, %0d mismatches)", VECTOR_COUNT, 2 * MODES,
                         mismatches));
    endtask

    // model vectors as triangle lists through the units
    task automatic test_model_vectors(input logic [1:0] mode, input logic front_cw, input string name);
        int visible;
        start_phase();
        active_config.cull_mode = mode;
        active_config.front_cw  = front_cw;
        // vertices slower than beats, so every beat sees its own triangle
        vertex_gap = 2;
        idx_rate   = 100;
        ready_rate = 100;
        visible    = 0;
        for (int i = 0; i < VECTOR_COUNT / 4; i++) begin
            logic [2:0][23:0] x;
            logic [2:0][23:0] y;
            int               base;
            vector_triangle(i, x, y);
            base = (3 * i) % 126;
            for (int j = 0; j < 3; j++) begin
                send_vertex(8'(base + j), plain_word(int'($signed(x[j])), int'($signed(y[j]))));
            end
            send_beat(8'(base), 8'(base + 1), 8'(base + 2), 3 * i + 3);
            if (vector_outcome(i, mode, front_cw) != cull_reference(x, y, mode, front_cw)
                && vector_outcome(i, mode, front_cw)[1]) begin
                error("vector disagrees with the reference");
            end
            visible += int'(vector_outcome(i, mode, front_cw)[1]);
        end
        finish_phase(name);
        if (triangles_measured != visible) begin
            report({name, "_count"}, 1'b0, $sformatf("%0d out, model says %0d", triangles_measured, visible));
        end
    endtask

    // held vertices rewritten between two equal beats, and a ring of three slots
    task automatic test_reuse();
        start_phase();
        active_config.cull_mode = CULL_NONE;
        vertex_gap = 3;
        idx_rate   = 100;
        ready_rate = 100;
        for (int round = 0; round < 40; round++) begin
            for (int j = 0; j < 3; j++) begin
                send_vertex(8'(j), plain_word(2560 * j + 256 * round, 256 * (j == 2 ? 20 : 0) + 128 * round));
            end
            send_beat(8'd0, 8'd1, 8'd2, 3 * round + 3);
        end
        for (int round = 0; round < 40; round++) begin
            send_vertex(8'(round % 3), plain_word(1000 * round, 5000 + 300 * (round % 7)));
            if (round >= 2) begin
                send_beat(8'((round - 2) % 3), 8'((round - 1) % 3), 8'(round % 3), 120 + round + 1);
            end
        end
        // same slots with no rewrite: reuse must keep the data
        for (int round = 0; round < 20; round++) begin
            send_beat(8'd0, 8'd1, 8'd2, 160);
            send_beat(8'd2, 8'd0, 8'd1, 160);
        end
        finish_phase("reuse_and_rewrite");
    endtask

    // clipped triangles whose fans are culled wholly or in part
    task automatic test_fan_culls();
        start_phase();
        active_config.cull_mode = CULL_BACK;
        active_config.front_cw  = 1'b0;
        vertex_gap = 1;
        idx_rate   = 100;
        ready_rate = 100;
        fan_delay  = 10;
        for (int round = 0; round < 24; round++) begin
            screen_word_t word;
            fan_style = (round % 3 == 0) ? 1 : (round % 3 == 1) ? 3 : 2;
            for (int j = 0; j < 3; j++) begin
                word = plain_word(2560 * j, 2560 * (j == 2 ? 1 : 0));
                word.outcodes = (j == 0) ? 10'h010 : 10'h000;
                send_vertex(8'(10 + j), word);
            end
            send_beat(8'd10, 8'd11, 8'd12, 3 * round + 3);
            // a visible triangle right behind
            for (int j = 0; j < 3; j++) begin
                send_vertex(8'(20 + j), plain_word(2560 * j + 512, 2560 * (j == 2 ? 1 : 0)));
            end
            send_beat(8'd20, 8'd21, 8'd22, 3 * round + 6);
            wait_cycles(1);
        end
        finish_phase("fan_all_culled_and_last_culled");
        fan_style = -1;
    endtask

    // visible and clipped triangles interleaved, output order checked
    task automatic test_reservation_order();
        start_phase();
        active_config.cull_mode = CULL_NONE;
        vertex_gap = 1;
        idx_rate   = 100;
        ready_rate = 100;
        fan_delay  = 40;
        fan_style  = 0;
        for (int j = 0; j < 6; j++) begin
            screen_word_t word;
            word = plain_word(2560 * (j % 3), 2560 * (j % 3 == 2 ? 1 : 0));
            if (j >= 3) begin
                word.outcodes = 10'h040;
            end
            send_vertex(8'(30 + j), word);
        end
        for (int round = 0; round < 60; round++) begin
            send_beat(8'd30, 8'd31, 8'd32, 6);
            send_beat(8'd33, 8'd34, 8'd35, 6);
            send_beat(8'd31, 8'd32, 8'd30, 6);
        end
        finish_phase("reservation_order");
        fan_style = -1;
        fan_delay = 6;
    endtask

    // random mix with stalls on every port
    task automatic test_random(input int beats, input int ready, input logic [1:0] mode, input string name);
        start_phase();
        active_config.cull_mode = mode;
        active_config.front_cw  = 1'($urandom);
        $display("NOTE %s: cull mode %0d, front_cw %0d", name, mode, active_config.front_cw);
        vertex_gap = 2;
        idx_rate   = 60;
        ready_rate = ready;
        fan_delay  = 6;
        fan_style  = -1;
        for (int b = 0; b < beats; b++) begin
            int pick;
            pick = $urandom_range(0, 9);
            if (pick < 4) begin
                // fresh vertices, possibly rewriting live slots
                logic [7:0] s [3];
                for (int j = 0; j < 3; j++) begin
                    s[j] = 8'($urandom_range(0, 127));
                    send_vertex(s[j], random_word());
                end
                send_beat(s[0], s[1], s[2]);
            end else if (pick < 8) begin
                send_beat(8'($urandom_range(0, 127)), 8'($urandom_range(0, 127)), 8'($urandom_range(0, 127)));
            end else if (pick < 9) begin
                send_vertex(($urandom_range(0, 9) == 0) ? 8'd200 : 8'($urandom_range(0, 127)), random_word());
            end else begin
                send_beat(($urandom_range(0, 4) == 0) ? 8'd130 : 8'($urandom_range(0, 127)),
                          8'($urandom_range(0, 127)), 8'($urandom_range(0, 127)));
            end
            if ($urandom_range(0, 7) == 0) begin
                wait_cycles($urandom_range(1, 20));
            end
        end
        finish_phase(name);
    endtask

    // long strip over 128 slots, one vertex every three cycles
    task automatic test_strip();
        real per_triangle;
        int  clip_before;
        start_phase();
        active_config.cull_mode = CULL_NONE;
        vertex_gap = 3;
        idx_rate   = 100;
        ready_rate = 100;
        for (int i = 0; i < STRIP_LENGTH + 2; i++) begin
            send_vertex(8'(i % 128), plain_word(2560 * ((i / 2) % 200), 2560 * (i % 2)));
        end
        for (int i = 0; i < STRIP_LENGTH; i++) begin
            if (i % 2 == 0) begin
                send_beat(8'(i % 128), 8'((i + 1) % 128), 8'((i + 2) % 128), i + 3);
            end else begin
                send_beat(8'((i + 1) % 128), 8'(i % 128), 8'((i + 2) % 128), i + 3);
            end
        end
        finish_phase("strip_128_slots");
        per_triangle = real'(last_triangle_cycle - first_triangle_cycle) / real'(triangles_measured - 1);
        $display("FIGURE strip_cycles_per_triangle %0.3f", per_triangle);
        $display("FIGURE strip_write_after_read_waits %0d", war_waits);
        report("strip_throughput", triangles_measured == STRIP_LENGTH && per_triangle <= 3.0,
               $sformatf("(%0.3f cycles a triangle over %0d)", per_triangle, triangles_measured));
        report("strip_no_write_after_read_stall", war_waits == 0, $sformatf("(%0d waits)", war_waits));
    endtask

    // assembler alone: strip over vertices already written
    task automatic test_assembler_rate();
        real per_triangle;
        start_phase();
        vertex_gap = 1;
        idx_rate   = 100;
        ready_rate = 100;
        for (int i = 0; i < 130; i++) begin
            send_vertex(8'(i % 128), plain_word(2560 * (i / 2), 2560 * (i % 2)));
        end
        for (int i = 0; i < 120; i++) begin
            if (i % 2 == 0) begin
                send_beat(8'(i), 8'(i + 1), 8'(i + 2), 130);
            end else begin
                send_beat(8'(i + 1), 8'(i), 8'(i + 2), 130);
            end
        end
        finish_phase("strip_written_vertices");
        per_triangle = real'(last_triangle_cycle - first_triangle_cycle) / real'(triangles_measured - 1);
        $display("FIGURE strip_written_cycles_per_triangle %0.3f", per_triangle);
        report("strip_written_throughput", per_triangle <= 3.0, $sformatf("(%0.3f)", per_triangle));
    endtask

    // a triangle crossing every plane ahead of a long mesh, setup stalling
    task automatic test_long_clip(input int ready, input string name);
        screen_word_t word;
        start_phase();
        active_config.cull_mode = CULL_NONE;
        vertex_gap = 1;
        idx_rate   = 100;
        ready_rate = ready;
        fan_delay  = 150;
        fan_style  = 0;
        for (int j = 0; j < 3; j++) begin
            word = plain_word(2560 * j, 2560 * (j == 2 ? 1 : 0));
            word.outcodes = (j == 0) ? 10'h3f0 : 10'h000;
            send_vertex(8'(100 + j), word);
        end
        send_beat(8'd100, 8'd101, 8'd102, 3);
        for (int i = 0; i < 80; i++) begin
            send_vertex(8'(i), plain_word(2560 * (i / 2), 2560 * (i % 2)));
        end
        for (int i = 0; i < 78; i++) begin
            if (i % 2 == 0) begin
                send_beat(8'(i), 8'(i + 1), 8'(i + 2), 3 + i + 3);
            end else begin
                send_beat(8'(i + 1), 8'(i), 8'(i + 2), 3 + i + 3);
            end
        end
        send_beat(8'd100, 8'd101, 8'd102, 83);
        finish_phase(name);
        fan_delay = 6;
        fan_style = -1;
    endtask

    // latency through the units with the block otherwise idle
    task automatic test_latency();
        screen_word_t word;
        int           visible_cycles;
        int           decision_cycles;
        int           fan_cycles;
        start_phase();
        active_config.cull_mode = CULL_NONE;
        vertex_gap = 1;
        idx_rate   = 100;
        ready_rate = 100;
        fan_delay     = 20;
        fan_style     = 0;
        fan_triangles = 2;
        for (int j = 0; j < 6; j++) begin
            word = plain_word(2560 * (j % 3), 2560 * (j % 3 == 2 ? 1 : 0));
            word.outcodes = (j == 3) ? 10'h010 : 10'h000;
            send_vertex(8'(70 + j), word);
        end
        wait_cycles(40);
        send_beat(8'd70, 8'd71, 8'd72, 6);
        wait_cycles(40);
        visible_cycles = int'(last_triangle_cycle - index_taken_cycle);
        send_beat(8'd73, 8'd74, 8'd75, 6);
        wait_cycles(120);
        decision_cycles = int'(clip_taken_cycle - index_taken_cycle);
        fan_cycles      = int'(last_triangle_cycle - fan_taken_cycle);
        finish_phase("latency");
        $display("FIGURE visible_triangle_cycles %0d", visible_cycles);
        $display("FIGURE index_to_clip_request_cycles %0d", decision_cycles);
        $display("FIGURE last_fan_to_last_beat_cycles %0d", fan_cycles);
        report("latency_index_to_clip_request", decision_cycles <= INDEX_TO_CLIP_LIMIT,
               $sformatf("(%0d cycles, limit %0d)", decision_cycles, INDEX_TO_CLIP_LIMIT));
        report("latency_last_fan_to_last_beat", fan_cycles <= FAN_TO_BEAT_LIMIT,
               $sformatf("(%0d cycles, limit %0d)", fan_cycles, FAN_TO_BEAT_LIMIT));
        report("latency_visible_triangle", visible_cycles <= VISIBLE_LIMIT,
               $sformatf("(%0d cycles, limit %0d)", visible_cycles, VISIBLE_LIMIT));
        fan_triangles = 0;
        fan_delay     = 6;
        fan_style = -1;
    endtask

    // vertices with w = 0 or a failed divide, inside and outside the clip planes
    task automatic test_flagged_vertices();
        logic [9:0] outcodes [10];
        logic [1:0] outcome [10];
        int         clipped_want;
        int         culled_want;
        int         out_want;
        start_phase();
        active_config.cull_mode = CULL_NONE;
        vertex_gap    = 1;
        idx_rate      = 100;
        ready_rate    = 100;
        fan_style     = 0;
        fan_triangles = 1;

        // outcome 0 discarded, 1 clipped, 2 rejected
        outcodes = '{10'h082, 10'h000, 10'h002, 10'h00f, 10'h010, 10'h020,
                     10'h040, 10'h100, 10'h200, 10'h082};
        outcome  = '{2'd1, 2'd0, 2'd0, 2'd0, 2'd1, 2'd1, 2'd1, 2'd1, 2'd1, 2'd2};
        clipped_want = 0;
        culled_want  = 0;
        out_want     = 0;
        for (int c = 0; c < 20; c++) begin
            int           k;
            screen_word_t word;
            k = c % 10;
            for (int j = 0; j < 3; j++) begin
                word = plain_word(2560 * j, 2560 * (j == 2 ? 1 : 0));
                if (j == 0) begin
                    word.outcodes    = outcodes[k];
                    word.w_zero      = (c < 10);
                    word.divide_flag = (c >= 10);
                end else if (outcome[k] == 2'd2) begin
                    word.outcodes = 10'h002;
                end
                send_vertex(8'(40 + 3 * k + j), word);
            end
            send_beat(8'(40 + 3 * k), 8'(40 + 3 * k + 1), 8'(40 + 3 * k + 2), 3 * c + 3);
            clipped_want += int'(outcome[k] == 2'd1);
            culled_want  += int'(outcome[k] == 2'd2);
            out_want     += int'(outcome[k] == 2'd1);
        end
        finish_phase("flagged_vertex_discard_or_clip");
        report("flagged_vertex_outcomes",
               seen_clipped == clipped_want && seen_culled == culled_want && triangles_measured == out_want,
               $sformatf("(%0d clipped, %0d rejected, %0d out; want %0d, %0d, %0d)", seen_clipped,
                         seen_culled, triangles_measured, clipped_want, culled_want, out_want));
        fan_style     = -1;
        fan_triangles = 0;
    endtask

    // Commit as the core applies it: inputs held, units empty, then the
    // clear pulses and the inputs open again.
    task automatic apply_commit();
        hold_input = 1'b1;
        wait_cycles(2);
        while (!idle || in_flight.size() > 0 || head_valid || vertex_accepted || clip_busy
               || (idx_valid && idx_ready)) begin
            @(negedge clk);
        end
        wait_cycles(2);
        for (int s = 0; s < 128; s++) begin
            slot_newest[s] = -1;
        end
        commit_clear = 1'b1;
        wait_cycles(8);
        commit_clear = 1'b0;
        wait_cycles(2);
        hold_input = 1'b0;
    endtask

    // slots written before a commit are unwritten after it, held vertices too
    task automatic test_commit();
        int errors_want;
        int out_want;
        start_phase();
        active_config.cull_mode = CULL_NONE;
        vertex_gap  = 1;
        idx_rate    = 100;
        ready_rate  = 100;
        fan_style   = 0;
        errors_want = 0;
        out_want    = 0;

        for (int round = 0; round < 4; round++) begin
            for (int j = 0; j < 3; j++) begin
                send_vertex(8'(j), plain_word(2560 * j + 256 * round, 2560 * (j == 2 ? 1 : 0)));
            end
            send_beat(8'd0, 8'd1, 8'd2, vertices_accepted - phase_vertex_base + 3);
            send_beat(8'd0, 8'd1, 8'd2, vertices_accepted - phase_vertex_base + 3);
            out_want += 2;
            wait_cycles(60);

            // Even rounds: a new slot 5 retires first, so the beat after the
            // commit bypasses the queue. Odd rounds: the beat waits in the
            // queue for slot 5. Both must not reuse the held slots 1 and 2.
            send_vertex(8'd5, plain_word(-2560, 0));
            if (round % 2 == 0) begin
                apply_commit();
                wait_cycles(30);
                send_beat(8'd5, 8'd1, 8'd2);
            end else begin
                send_beat(8'd5, 8'd1, 8'd2, vertices_accepted - phase_vertex_base + 1);
                apply_commit();
            end
            send_beat(8'd0, 8'd1, 8'd2);
            send_beat(8'd1, 8'd2, 8'd0);
            errors_want += 3;
            wait_cycles(40);

            // sent again after the commit, drawn again
            for (int j = 0; j < 3; j++) begin
                send_vertex(8'(j), plain_word(2560 * j - 512 * round, 2560 * (j == 2 ? 1 : 0)));
            end
            send_beat(8'd0, 8'd1, 8'd2, vertices_accepted - phase_vertex_base + 3);
            send_beat(8'd5, 8'd1, 8'd2, vertices_accepted - phase_vertex_base + 3);
            out_want += 2;
            wait_cycles(60);
        end

        // vertices and a beat waiting at the port while the inputs are held
        for (int j = 0; j < 3; j++) begin
            send_vertex(8'(20 + j), plain_word(2560 * j, 2560 * (j == 2 ? 1 : 0)));
        end
        send_beat(8'd20, 8'd21, 8'd22, vertices_accepted - phase_vertex_base + 3);
        send_beat(8'd0, 8'd21, 8'd22, vertices_accepted - phase_vertex_base + 3);
        apply_commit();
        out_want    += 1;
        errors_want += 1;

        finish_phase("commit_marks_slots_unwritten");
        report("commit_outcomes", seen_unwritten_errors == errors_want && triangles_measured == out_want,
               $sformatf("(%0d unwritten errors, %0d out; want %0d, %0d)", seen_unwritten_errors,
                         triangles_measured, errors_want, out_want));
        fan_style = -1;
    endtask

    // core reset in mid-traffic, with a beat offered in the first cycle after
    task automatic test_reset();
        bit ok;
        start_phase();
        vertex_gap = 1;
        idx_rate   = 100;
        ready_rate = 50;
        for (int b = 0; b < 60; b++) begin
            logic [7:0] s [3];
            for (int j = 0; j < 3; j++) begin
                s[j] = 8'($urandom_range(0, 127));
                send_vertex(s[j], random_word());
            end
            send_beat(s[0], s[1], s[2]);
        end
        wait_cycles(90);
        do_reset();
        // ready must be low in reset and the first beat after it must pass
        start_phase();
        for (int j = 0; j < 3; j++) begin
            send_vertex(8'(50 + j), plain_word(2560 * j, 2560 * (j == 2 ? 1 : 0)));
        end
        send_beat(8'd50, 8'd51, 8'd52, 3);
        send_beat(8'd50, 8'd51, 8'd60, 3);
        finish_phase("reset_mid_traffic");
    endtask

    logic reset_ready_seen;

    always @(posedge clk) begin
        if (reset && (idx_ready || tri_valid)) begin
            reset_ready_seen <= 1'b1;
        end
    end

    // ========================================================================
    //  Sequence
    // ========================================================================

    initial begin
        string vector_file;
        int    seed;
        int    mode_start;
        int    cull_all_before;
        int    fan_all_before;
        int    cull_all_phases;
        passed           = 0;
        failed           = 0;
        cycle            = 0;
        next_tag         = 0;
        reset_ready_seen = 1'b0;
        fan_style        = -1;
        fan_delay        = 6;
        fan_triangles    = 0;
        vertex_gap       = 3;
        idx_rate         = 100;
        ready_rate       = 100;
        hold_input       = 1'b0;
        commit_clear     = 1'b0;
        active_config    = '0;
        war_waits        = 0;
        vertices_accepted = 0;
        vertices_retired  = 0;
        cull_all_phases        = 0;
        cull_all_triangles     = 0;
        cull_all_fan_triangles = 0;
        if (!$value$plusargs("vectors=%s", vector_file)) begin
            vector_file = "cull_vectors.hex";
        end
        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end
        $readmemh(vector_file, vectors);
        reset = 1'b1;
        do_reset();

        test_reference();
        test_model_vectors(CULL_BACK, 1'b0, "model_vectors_cull_back_ccw");
        test_model_vectors(CULL_FRONT, 1'b1, "model_vectors_cull_front_cw");
        test_model_vectors(CULL_NONE, 1'b0, "model_vectors_cull_none");
        test_model_vectors(MODE_ALL, 1'b0, "model_vectors_cull_all_ccw");
        test_model_vectors(MODE_ALL, 1'b1, "model_vectors_cull_all_cw");
        test_reuse();
        test_fan_culls();
        test_reservation_order();
        test_strip();
        test_latency();
        test_assembler_rate();
        test_long_clip(100, "long_clip_then_mesh");
        test_long_clip(30, "long_clip_then_mesh_setup_stalling");
        // The modes of the random phases are a random rotation of 0 to 3, so
        // that every mode, mode 3 included, meets the random mix at every seed.
        mode_start = $urandom_range(0, MODES - 1);
        cull_all_before = cull_all_triangles;
        fan_all_before  = cull_all_fan_triangles;
        for (int r = 0; r < RANDOM_PHASES; r++) begin
            logic [1:0] mode;
            mode = 2'((mode_start + r) % MODES);
            cull_all_phases += int'(mode == MODE_ALL);
            test_random(400, (r % 2 == 0) ? 100 : 40, mode, $sformatf("random_mix_%0d", r));
        end
        $display("NOTE cull mode 3: %0d of %0d random phases, %0d triangles reached the cull in them (%0d fan triangles)",
                 cull_all_phases, RANDOM_PHASES, cull_all_triangles - cull_all_before,
                 cull_all_fan_triangles - fan_all_before);
        report("random_mix_meets_mode_3", cull_all_triangles - cull_all_before > 0,
               $sformatf("(%0d triangles)", cull_all_triangles - cull_all_before));
        test_flagged_vertices();
        test_commit();
        test_reset();
        report("no_ready_in_reset", !reset_ready_seen);

        $display("%0d passed, %0d failed", passed, failed);
        if (failed == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
