// ============================================================================
//  pc_assembler.sv
//  Triangle assembly, clip decision and cull
// ============================================================================

module pc_assembler
    import pc_pkg::*;
(
    input  logic                   clk,
    input  logic                   reset,

    // index port
    input  logic                   idx_valid,
    output logic                   idx_ready,
    input  logic [31:0]            idx_data,

    input  logic                   hold_input,
    input  logic                   commit_clear,
    input  config_t                active_config,

    // vertex order
    input  logic [7:0]             accepted_count,
    input  logic                   vertex_accepted,
    input  logic [7:0]             retired_count,

    // screen-space store
    output logic                   screen_read_enable,
    output logic [6:0]             screen_read_slot,
    input  screen_word_t           screen_read_word,
    input  logic                   screen_read_written,

    // write-after-read query from the vertex stage
    input  logic                   war_query_valid,
    input  logic [6:0]             war_query_slot,
    input  logic [7:0]             war_query_number,
    output logic                   war_clear,

    // clip engine
    output logic                   clip_valid,
    input  logic                   clip_ready,
    output clip_request_t          clip_request,
    input  logic                   clip_reads_done,
    input  logic                   fan_valid,
    output logic                   fan_ready,
    input  fan_t                   fan,

    // order buffer
    output logic                   reserve_valid,
    output logic                   reserve_clip,
    input  logic                   reserve_ready,
    input  logic [ENTRY_BITS-1:0]  reserve_base,
    input  logic [RECORD_BITS-1:0] reserve_record,
    output logic                   beat_write_valid,
    output logic [ENTRY_BITS-1:0]  beat_write_entry,
    output logic [191:0]           beat_write_data,
    output logic                   complete_valid,
    output logic [RECORD_BITS-1:0] complete_record,
    output logic [2:0]             complete_count,

    // status and events
    output logic                   idle,
    output logic                   triangle_in,
    output logic [1:0]             culled_increment,
    output logic                   clipped,
    output logic                   index_slot_error,
    output logic                   unwritten_error
);

    // ========================================================================
    //  Index port
    // ========================================================================

    logic            ready_register;
    logic            port_valid;
    logic [31:0]     port_data;
    logic [7:0]      port_accepted;
    logic            port_vertex;
    logic [7:0]      port_count;
    logic [2:0][7:0] port_slots;

    logic [4:0]      queue_occupancy;
    logic            queue_pop;
    logic signed [6:0] queue_space;

    // The ready assumes a transfer in this cycle, so no idx_valid path
    // reaches it.
    assign queue_space = 7'sd16
                       - $signed({2'b00, queue_occupancy})
                       - $signed({6'd0, port_valid})
                       - $signed({6'd0, ready_register})
                       + $signed({6'd0, queue_pop});

    // The ready falls with the reset itself, so no beat is taken in the
    // first cycle of a reset.
    always_ff @(posedge clk) begin
        if (reset) begin
            ready_register <= 1'b0;
            port_valid     <= 1'b0;
        end else begin
            ready_register <= ~hold_input & (queue_space > 7'sd0);
            port_valid     <= idx_valid & idx_ready;
        end
    end

    assign idx_ready = ready_register & ~reset;

    always_ff @(posedge clk) begin
        port_data     <= idx_data;
        port_accepted <= accepted_count;
        port_vertex   <= vertex_accepted;
    end

    assign port_count  = port_accepted + {7'd0, port_vertex};
    assign port_slots  = port_data[23:0];
    assign triangle_in = port_valid;

    // ========================================================================
    //  Index queue
    // ========================================================================

    logic            queue_push;
    logic            head_valid;
    logic            head_ready;
    logic [2:0][7:0] head_slots;
    logic [7:0]      head_tag;
    logic [7:0]      head_count;
    logic            queue_blocked;

    pc_index_queue u_queue (
        .clk           (clk),
        .reset         (reset),
        .push          (queue_push),
        .push_slots    (port_slots),
        .push_tag      (port_data[31:24]),
        .push_count    (port_count),
        .pop           (queue_pop),
        .retired_count (retired_count),
        .head_valid    (head_valid),
        .head_ready    (head_ready),
        .head_slots    (head_slots),
        .head_tag      (head_tag),
        .head_count    (head_count),
        .occupancy     (queue_occupancy),
        .query_slot    (war_query_slot),
        .query_number  (war_query_number),
        .query_blocked (queue_blocked)
    );

    // ========================================================================
    //  Read plan
    // ========================================================================

    // last beat taken into the plan stage, whose vertices the next beat reuses
    logic [2:0][7:0] last_slots;
    logic            last_usable;
    logic [7:0]      last_count;
    logic [2:0]      last_stale;
    logic [2:0]      stale_now;
    logic [2:0]      head_query_match;
    logic [2:0]      port_query_match;

    logic            plan_valid;
    logic [2:0][7:0] plan_slots;
    logic [7:0]      plan_tag;
    logic            plan_range_error;
    logic [2:0][1:0] plan_source;
    logic [2:0]      plan_need;
    logic [1:0]      plan_first;

    logic            head_range_error;
    logic [2:0][1:0] head_source;
    logic [2:0]      head_need;
    logic [1:0]      head_first;
    logic            plan_move;
    logic            plan_load;

    logic            port_range_error;
    logic [2:0][1:0] port_source;
    logic [2:0]      port_need;
    logic [7:0]      port_behind;
    logic            pipe_empty;
    logic            bypass_read;
    logic            bypass;

    function automatic logic query_match(input logic       valid,
                                         input logic [6:0] query_slot,
                                         input logic [7:0] query_number,
                                         input logic [7:0] slot,
                                         input logic [7:0] count);
        logic [7:0] distance;
        distance = query_number - count;
        return valid & (slot == {1'b0, query_slot}) & ~distance[7];
    endfunction

    // held vertex k that slot j can reuse, or 3 for none
    function automatic logic [1:0] reuse_source(input logic [7:0]      slot,
                                                input logic            usable,
                                                input logic [2:0]      stale,
                                                input logic [2:0][7:0] held);
        logic [1:0] source;
        source = 2'd3;
        for (int k = 2; k >= 0; k--) begin
            if (usable && !stale[k] && slot == held[k]) begin
                source = 2'(k);
            end
        end
        return source;
    endfunction

    // A held vertex is stale once a vertex for its slot, numbered at or after
    // the beat that holds it, has asked to write.
    always_comb begin
        for (int k = 0; k < 3; k++) begin
            stale_now[k]        = last_stale[k]
                                | query_match(war_query_valid, war_query_slot, war_query_number,
                                              last_slots[k], last_count);
            head_query_match[k] = query_match(war_query_valid, war_query_slot, war_query_number,
                                              head_slots[k], head_count);
            port_query_match[k] = query_match(war_query_valid, war_query_slot, war_query_number,
                                              port_slots[k], port_count);
        end
    end

    always_comb begin
        head_range_error = head_slots[0][7] | head_slots[1][7] | head_slots[2][7];
        for (int j = 0; j < 3; j++) begin
            head_source[j] = reuse_source(head_slots[j], last_usable, stale_now, last_slots);
            head_need[j]   = ~head_range_error & (head_source[j] == 2'd3);
        end
        head_first = head_need[0] ? 2'd0 : (head_need[1] ? 2'd1 : 2'd2);
    end

    // Queue bypass. With the queue, plan and decision stages empty, the port
    // stage reads slot 0 itself, and a beat whose vertices have retired moves
    // straight to the decision stage. Slot 0 is read even when it could be
    // reused, because the store then holds the same vertex. The registered
    // stale bits suffice here, because every vertex between the two beats
    // has retired and so asked to write in an earlier cycle.
    always_comb begin
        port_range_error = port_slots[0][7] | port_slots[1][7] | port_slots[2][7];
        port_source[0]   = 2'd3;
        port_need[0]     = ~port_range_error;
        for (int j = 1; j < 3; j++) begin
            port_source[j] = reuse_source(port_slots[j], last_usable, last_stale, last_slots);
            port_need[j]   = ~port_range_error & (port_source[j] == 2'd3);
        end
    end

    assign plan_load = head_valid & head_ready & (~plan_valid | plan_move);
    assign queue_pop = plan_load;

    always_ff @(posedge clk) begin
        if (reset) begin
            plan_valid  <= 1'b0;
            last_usable <= 1'b0;
            last_stale  <= '0;
        end else begin
            if (plan_load) begin
                plan_valid  <= 1'b1;
                last_usable <= ~head_range_error;
                last_stale  <= head_query_match;
            end else if (bypass) begin
                last_usable <= ~port_range_error;
                last_stale  <= port_query_match;
            end else begin
                last_stale <= stale_now;
                if (plan_move) begin
                    plan_valid <= 1'b0;
                end
            end

            // held vertices predate the commit
            if (commit_clear) begin
                last_usable <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (plan_load) begin
            plan_slots       <= head_slots;
            plan_tag         <= head_tag;
            plan_range_error <= head_range_error;
            plan_source      <= head_source;
            plan_need        <= head_need;
            plan_first       <= head_first;
            last_slots       <= head_slots;
            last_count       <= head_count;
        end else if (bypass) begin
            last_slots       <= port_slots;
            last_count       <= port_count;
        end
    end

    // ========================================================================
    //  Decision stage
    // ========================================================================

    logic                   decide_valid;
    logic [2:0][7:0]        decide_slots;
    logic [7:0]             decide_tag;
    logic                   decide_range_error;
    screen_word_t           decide_word [3];
    logic [2:0]             decide_written;
    logic [2:0]             decide_pending;
    logic                   return_valid;
    logic [1:0]             return_position;
    logic                   decide_reserved;
    logic [ENTRY_BITS-1:0]  decide_base;
    logic [RECORD_BITS-1:0] decide_record;

    logic                   decide_more;
    logic [1:0]             decide_next;
    logic                   decide_complete;
    logic                   decide_accept;
    logic                   decide_consume;
    logic                   decide_load;

    logic [2:0][7:0]        load_slots;
    logic [7:0]             load_tag;
    logic                   load_range_error;
    logic [2:0][1:0]        load_source;
    logic [2:0]             load_need;
    logic [1:0]             load_first;

    assign port_behind = retired_count - port_count;
    assign pipe_empty  = (queue_occupancy == '0) & ~plan_valid & ~decide_valid;
    assign bypass_read = port_valid & pipe_empty;
    assign bypass      = bypass_read & ~port_behind[7];
    assign queue_push  = port_valid & ~bypass;

    // screen reads: the decision stage's own first, else the plan stage's
    // first read, which counts only if the beat moves on in this cycle, else
    // the port stage's read of slot 0
    assign decide_more = decide_valid & (|decide_pending);
    assign decide_next = decide_pending[0] ? 2'd0 : (decide_pending[1] ? 2'd1 : 2'd2);

    assign screen_read_enable = decide_more | (plan_valid & (|plan_need)) | bypass_read;
    always_comb begin
        logic [1:0] position;
        position = decide_more ? decide_next : plan_first;
        if (!decide_more && !plan_valid) begin
            screen_read_slot = port_slots[0][6:0];
        end else begin
            case (position)
                2'd0:    screen_read_slot = decide_more ? decide_slots[0][6:0] : plan_slots[0][6:0];
                2'd1:    screen_read_slot = decide_more ? decide_slots[1][6:0] : plan_slots[1][6:0];
                default: screen_read_slot = decide_more ? decide_slots[2][6:0] : plan_slots[2][6:0];
            endcase
        end
    end

    assign decide_complete = decide_valid & ~(|decide_pending) & ~return_valid;
    assign decide_accept   = ~decide_valid | decide_consume;
    assign plan_move       = plan_valid & decide_accept;
    assign decide_load     = plan_move | bypass;

    // the plan stage and the bypass never load in one cycle
    always_comb begin
        if (plan_valid) begin
            load_slots       = plan_slots;
            load_tag         = plan_tag;
            load_range_error = plan_range_error;
            load_source      = plan_source;
            load_need        = plan_need;
            load_first       = plan_first;
        end else begin
            load_slots       = port_slots;
            load_tag         = port_data[31:24];
            load_range_error = port_range_error;
            load_source      = port_source;
            load_need        = port_need;
            load_first       = 2'd0;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            decide_valid    <= 1'b0;
            decide_pending  <= '0;
            return_valid    <= 1'b0;
            decide_reserved <= 1'b0;
        end else begin
            if (decide_load) begin
                decide_valid    <= 1'b1;
                decide_pending  <= load_need & ~(3'b001 << load_first);
                return_valid    <= |load_need;
                return_position <= load_first;
                decide_reserved <= 1'b0;
            end else begin
                if (decide_consume) begin
                    decide_valid <= 1'b0;
                end
                if (decide_more) begin
                    decide_pending[decide_next] <= 1'b0;
                    return_position             <= decide_next;
                end
                return_valid <= decide_more;
                if (reserve_valid & reserve_ready & reserve_clip) begin
                    decide_reserved <= 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (decide_load) begin
            decide_slots       <= load_slots;
            decide_tag         <= load_tag;
            decide_range_error <= load_range_error;
            for (int j = 0; j < 3; j++) begin
                case (load_source[j])
                    2'd0: begin
                        decide_word[j]    <= decide_word[0];
                        decide_written[j] <= decide_written[0];
                    end
                    2'd1: begin
                        decide_word[j]    <= decide_word[1];
                        decide_written[j] <= decide_written[1];
                    end
                    2'd2: begin
                        decide_word[j]    <= decide_word[2];
                        decide_written[j] <= decide_written[2];
                    end
                    default: begin
                    end
                endcase
            end
        end
        if (return_valid) begin
            decide_word[return_position]    <= screen_read_word;
            decide_written[return_position] <= screen_read_written;
        end
        if (reserve_valid & reserve_ready & reserve_clip) begin
            decide_base   <= reserve_base;
            decide_record <= reserve_record;
        end
    end

    // ------------------------------------------------------------------------
    //  Decision steps
    // ------------------------------------------------------------------------

    logic [9:0] outcode_and;
    logic [9:0] outcode_or;
    logic       any_unwritten;
    logic       any_non_finite;
    logic       any_bad_divide;
    logic       discard;
    logic       reject;
    logic       clip_needed;
    logic       cull_needed;

    // A vertex with w = 0 or a failed divide goes on only when it lies
    // outside a clip plane, so the clip engine removes it and the cull never
    // sees one.
    always_comb begin
        outcode_and    = decide_word[0].outcodes & decide_word[1].outcodes & decide_word[2].outcodes;
        outcode_or     = decide_word[0].outcodes | decide_word[1].outcodes | decide_word[2].outcodes;
        any_unwritten  = ~(&decide_written);
        any_non_finite = 1'b0;
        any_bad_divide = 1'b0;
        for (int j = 0; j < 3; j++) begin
            any_non_finite = any_non_finite | decide_word[j].non_finite;
            any_bad_divide = any_bad_divide
                           | ((decide_word[j].w_zero | decide_word[j].divide_flag)
                              & ~(|decide_word[j].outcodes[OC_GB_TOP:OC_NEAR]));
        end
        discard     = decide_range_error | any_unwritten | any_non_finite | any_bad_divide;
        reject      = ~discard & (|outcode_and[OC_FAR:OC_LEFT]);
        clip_needed = ~discard & ~reject & (|outcode_or[OC_GB_TOP:OC_NEAR]);
        cull_needed = ~discard & ~reject & ~clip_needed;
    end

    // ------------------------------------------------------------------------
    //  Reservation and clip request
    // ------------------------------------------------------------------------

    logic                  cull_in_ready;
    logic                  clip_pending;
    logic [2:0][6:0]       clip_slots;
    logic                  clip_take;
    logic                  triangle_take;

    assign reserve_clip  = clip_needed;
    assign reserve_valid = decide_complete
                         & ((cull_needed & cull_in_ready & ~fan_valid)
                          | (clip_needed & ~decide_reserved));

    // The request can go out in the cycle of its reservation, with the base
    // and record straight from the order buffer.
    assign clip_valid    = decide_complete & clip_needed & ~clip_pending & (decide_reserved | reserve_ready);
    assign clip_take     = clip_valid & clip_ready;
    assign triangle_take = reserve_valid & reserve_ready & cull_needed;

    assign decide_consume = decide_complete & (discard | reject | clip_take | triangle_take);

    always_comb begin
        clip_request.record = decide_reserved ? decide_record : reserve_record;
        clip_request.base   = decide_reserved ? decide_base : reserve_base;
        clip_request.tag    = decide_tag;
        clip_request.planes = outcode_or[OC_GB_TOP:OC_NEAR];
        for (int j = 0; j < 3; j++) begin
            clip_request.slots[j]  = decide_slots[j][6:0];
            clip_request.screen[j] = decide_word[j];
        end
    end

    // the clip engine reads the clip-space copies after taking the request
    always_ff @(posedge clk) begin
        if (reset) begin
            clip_pending <= 1'b0;
        end else if (clip_take) begin
            clip_pending <= 1'b1;
        end else if (clip_reads_done) begin
            clip_pending <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (clip_take) begin
            for (int j = 0; j < 3; j++) begin
                clip_slots[j] <= decide_slots[j][6:0];
            end
        end
    end

    // ========================================================================
    //  Cull input and triangle buffer
    // ========================================================================

    typedef struct packed {
        logic                   fan;
        logic                   has_triangle;
        logic                   last;
        logic                   discard;
        logic [RECORD_BITS-1:0] record;
        logic [ENTRY_BITS-1:0]  base;
        logic                   index;
    } token_t;

    typedef struct packed {
        out_vertex_t [2:0] vertices;
        logic [2:0][6:0]   slots;
        logic [7:0]        tag;
        logic [3:0]        fan_index;
        logic              clipped;
    } held_triangle_t;

    logic             fan_take;
    logic             cull_in;
    token_t           in_token;
    held_triangle_t   in_triangle;
    logic [2:0][23:0] fan_x;
    logic [2:0][23:0] fan_y;
    logic [2:0][23:0] triangle_x;
    logic [2:0][23:0] triangle_y;
    logic [2:0][23:0] held_x;
    logic [2:0][23:0] held_y;

    logic [1:0]       buffer_busy;
    logic [1:0]       buffer_release;
    logic [1:0]       buffer_open;
    logic             buffer_index;
    held_triangle_t   buffer [2];

    logic             stage0_valid;
    logic             stage1_valid;
    logic             stage2_valid;
    token_t           stage0_token;
    token_t           stage1_token;
    token_t           stage2_token;
    logic             stage0_advance;
    logic             stage1_advance;
    logic             stage2_advance;
    logic             writer_accept;

    // an entry released in this cycle can be taken again at once
    assign buffer_open  = ~buffer_busy | buffer_release;
    assign buffer_index = ~buffer_open[0];

    assign cull_in_ready = stage0_advance & (|buffer_open);
    assign fan_ready     = cull_in_ready;
    assign fan_take      = fan_valid & cull_in_ready;
    assign cull_in       = fan_take | triangle_take;

    always_comb begin
        if (fan_valid) begin
            in_token.fan          = 1'b1;
            in_token.has_triangle = fan.has_triangle;
            in_token.last         = fan.last;
            in_token.discard      = fan.discard;
            in_token.record       = fan.record;
            in_token.base         = fan.base;
            in_triangle.vertices  = fan.vertices;
            in_triangle.slots     = fan.slots;
            in_triangle.tag       = fan.tag;
            in_triangle.fan_index = fan.fan_index;
            in_triangle.clipped   = 1'b1;
        end else begin
            in_token.fan          = 1'b0;
            in_token.has_triangle = 1'b1;
            in_token.last         = 1'b1;
            in_token.discard      = 1'b0;
            in_token.record       = reserve_record;
            in_token.base         = reserve_base;
            for (int j = 0; j < 3; j++) begin
                in_triangle.vertices[j].x     = decide_word[j].x;
                in_triangle.vertices[j].y     = decide_word[j].y;
                in_triangle.vertices[j].z     = decide_word[j].z;
                in_triangle.vertices[j].inv_w = decide_word[j].inv_w;
                in_triangle.vertices[j].b1    = (j == 1) ? FP_ONE : '0;
                in_triangle.vertices[j].b2    = (j == 2) ? FP_ONE : '0;
                in_triangle.slots[j]          = decide_slots[j][6:0];
            end
            in_triangle.tag       = decide_tag;
            in_triangle.fan_index = '0;
            in_triangle.clipped   = 1'b0;
        end
        in_token.index = buffer_index;
        for (int j = 0; j < 3; j++) begin
            fan_x[j]      = fan.vertices[j].x;
            fan_y[j]      = fan.vertices[j].y;
            triangle_x[j] = decide_word[j].x;
            triangle_y[j] = decide_word[j].y;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            buffer_busy <= '0;
        end else begin
            for (int i = 0; i < 2; i++) begin
                if (cull_in && buffer_index == i[0]) begin
                    buffer_busy[i] <= 1'b1;
                end else if (buffer_release[i]) begin
                    buffer_busy[i] <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (cull_in) begin
            buffer[buffer_index] <= in_triangle;
        end
    end

    // ========================================================================
    //  Cull pipeline
    // ========================================================================

    logic triangle_culled;
    logic triangle_front;

    assign stage2_advance = ~stage2_valid | writer_accept;
    assign stage1_advance = ~stage1_valid | stage2_advance;
    assign stage0_advance = ~stage0_valid | stage1_advance;

    always_ff @(posedge clk) begin
        if (reset) begin
            stage0_valid <= 1'b0;
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
        end else begin
            if (stage0_advance) begin
                stage0_valid <= cull_in;
            end
            if (stage1_advance) begin
                stage1_valid <= stage0_valid;
            end
            if (stage2_advance) begin
                stage2_valid <= stage1_valid;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (stage0_advance) begin
            stage0_token <= in_token;
        end
        if (stage1_advance) begin
            stage1_token <= stage0_token;
        end
        if (stage2_advance) begin
            stage2_token <= stage1_token;
        end
    end

    always_comb begin
        for (int j = 0; j < 3; j++) begin
            held_x[j] = buffer[stage0_token.index].vertices[j].x;
            held_y[j] = buffer[stage0_token.index].vertices[j].y;
        end
    end

    pc_cull u_cull (
        .clk             (clk),
        .load_difference (stage0_advance),
        .load_product    (stage1_advance),
        .load_area       (stage2_advance),
        .select_fan      (fan_valid),
        .fan_x           (fan_x),
        .fan_y           (fan_y),
        .triangle_x      (triangle_x),
        .triangle_y      (triangle_y),
        .held_x          (held_x),
        .held_y          (held_y),
        .cull_mode       (active_config.cull_mode),
        .front_cw        (active_config.front_cw),
        .culled          (triangle_culled),
        .front           (triangle_front)
    );

    // ========================================================================
    //  Beat writer
    // ========================================================================

    logic [1:0]             writer_remaining;
    logic [ENTRY_BITS-1:0]  writer_entry;
    logic                   writer_index;
    logic                   writer_front;
    logic                   writer_complete;
    logic [RECORD_BITS-1:0] writer_record;
    logic [2:0]             writer_count;

    logic [2:0]             fan_survivors;
    logic                   fan_discard;

    logic                   survive;
    logic                   token_complete;
    logic [2:0]             token_count;
    logic [ENTRY_BITS-1:0]  first_entry;
    logic [ENTRY_BITS-1:0]  survivor_offset;
    logic                   continue_beat;
    logic [1:0]             beat_number;
    logic                   beat_index;
    logic                   beat_front;
    logic                   culled_event;

    assign writer_accept = stage2_valid & (writer_remaining == 2'd0);
    assign continue_beat = writer_remaining != 2'd0;

    assign survive         = stage2_token.has_triangle & ~triangle_culled;
    assign survivor_offset = ENTRY_BITS'({fan_survivors, 1'b0}) + ENTRY_BITS'(fan_survivors);
    assign first_entry     = stage2_token.base + (stage2_token.fan ? survivor_offset : '0);
    assign token_complete  = ~stage2_token.fan | stage2_token.last;

    always_comb begin
        if (!stage2_token.fan) begin
            token_count = {2'b00, survive};
        end else if (stage2_token.discard | fan_discard) begin
            token_count = 3'd0;
        end else begin
            token_count = fan_survivors + {2'b00, survive};
        end
    end

    // beat 0 leaves straight from the cull decision, beats 1 and 2 follow
    always_comb begin
        if (continue_beat) begin
            beat_number = (writer_remaining == 2'd2) ? 2'd1 : 2'd2;
            beat_index  = writer_index;
            beat_front  = writer_front;
        end else begin
            beat_number = 2'd0;
            beat_index  = stage2_token.index;
            beat_front  = triangle_front;
        end
    end

    always_comb begin
        held_triangle_t source;
        source                 = buffer[beat_index];
        beat_write_data        = '0;
        beat_write_data[175:0] = source.vertices[beat_number];
        case (beat_number)
            2'd0: begin
                beat_write_data[182:176] = source.slots[0];
                beat_write_data[191:188] = source.tag[3:0];
            end
            2'd1: begin
                beat_write_data[182:176] = source.slots[1];
                beat_write_data[191:188] = source.tag[7:4];
            end
            default: begin
                beat_write_data[182:176] = source.slots[2];
                beat_write_data[191:188] = source.fan_index;
            end
        endcase
        beat_write_data[184:183] = beat_number;
        beat_write_data[185]     = beat_front;
        beat_write_data[186]     = source.clipped;
    end

    assign beat_write_valid = continue_beat | (writer_accept & survive);
    assign beat_write_entry = continue_beat ? writer_entry : first_entry;

    // Completion timing. The order buffer may read a record from the cycle of
    // its completion on, one beat a cycle, so a completion must never let it
    // reach a beat before the cycle after that beat is written. A record whose
    // last triangle is the only survivor completes with beat 1 of it. Any
    // other record completes as soon as its last token reaches the decision,
    // even while the writer still has up to two beats of the previous
    // triangle to write, because the reader has three or more earlier beats
    // to send first.
    logic early_complete;
    logic early_fire;
    logic late_complete;
    logic stage2_completed;

    assign late_complete  = continue_beat & (writer_remaining == 2'd2) & writer_complete;
    assign early_complete = stage2_valid & token_complete & ~stage2_completed
                          & (~survive | (token_count == 3'd0) | (stage2_token.fan & (fan_survivors != 3'd0)));
    assign early_fire     = early_complete & ~late_complete;

    always_comb begin
        if (late_complete) begin
            complete_valid  = 1'b1;
            complete_record = writer_record;
            complete_count  = writer_count;
        end else begin
            complete_valid  = early_complete;
            complete_record = stage2_token.record;
            complete_count  = token_count;
        end
    end

    always_comb begin
        buffer_release = '0;
        if (continue_beat && writer_remaining == 2'd1) begin
            buffer_release[writer_index] = 1'b1;
        end
        if (writer_accept && !survive) begin
            buffer_release[stage2_token.index] = 1'b1;
        end
    end

    assign culled_event = writer_accept & stage2_token.has_triangle & triangle_culled;

    always_ff @(posedge clk) begin
        if (reset) begin
            writer_remaining <= '0;
            fan_survivors    <= '0;
            fan_discard      <= 1'b0;
            stage2_completed <= 1'b0;
        end else begin
            if (writer_accept) begin
                stage2_completed <= 1'b0;
            end else if (early_fire) begin
                stage2_completed <= 1'b1;
            end
            if (continue_beat) begin
                writer_remaining <= writer_remaining - 1'b1;
            end else if (writer_accept) begin
                if (survive) begin
                    writer_remaining <= 2'd2;
                end
                if (stage2_token.fan) begin
                    if (stage2_token.last) begin
                        fan_survivors <= '0;
                        fan_discard   <= 1'b0;
                    end else begin
                        fan_survivors <= fan_survivors + {2'b00, survive};
                        fan_discard   <= fan_discard | stage2_token.discard;
                    end
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (continue_beat) begin
            writer_entry <= writer_entry + 1'b1;
        end else if (writer_accept) begin
            writer_entry    <= first_entry + 1'b1;
            writer_index    <= stage2_token.index;
            writer_front    <= triangle_front;
            writer_complete <= token_complete & ~early_fire & ~stage2_completed;
            writer_record   <= stage2_token.record;
            writer_count    <= token_count;
        end
    end

    // ========================================================================
    //  Write-after-read check
    // ========================================================================

    function automatic logic names_slot(input logic [2:0][7:0] slots, input logic [6:0] query_slot);
        return (slots[0] == {1'b0, query_slot})
             | (slots[1] == {1'b0, query_slot})
             | (slots[2] == {1'b0, query_slot});
    endfunction

    logic [7:0] port_distance;
    logic       port_blocked;
    logic       plan_blocked;
    logic       decide_blocked;
    logic       clip_blocked;

    assign port_distance  = war_query_number - port_count;
    assign port_blocked   = port_valid & ~port_distance[7] & names_slot(port_slots, war_query_slot);
    assign plan_blocked   = plan_valid & names_slot(plan_slots, war_query_slot);
    assign decide_blocked = decide_valid & names_slot(decide_slots, war_query_slot);
    assign clip_blocked   = clip_pending
                          & ((clip_slots[0] == war_query_slot)
                           | (clip_slots[1] == war_query_slot)
                           | (clip_slots[2] == war_query_slot));

    assign war_clear = ~(queue_blocked | port_blocked | plan_blocked | decide_blocked | clip_blocked);

    // ========================================================================
    //  Events and status
    // ========================================================================

    always_ff @(posedge clk) begin
        if (reset) begin
            culled_increment <= '0;
            clipped          <= 1'b0;
            index_slot_error <= 1'b0;
            unwritten_error  <= 1'b0;
        end else begin
            culled_increment <= {1'b0, decide_consume & reject} + {1'b0, culled_event};
            clipped          <= clip_take;
            index_slot_error <= decide_consume & decide_range_error;
            unwritten_error  <= decide_consume & ~decide_range_error & any_unwritten;
        end
    end

    assign idle = ~port_valid
                & (queue_occupancy == '0)
                & ~plan_valid
                & ~decide_valid
                & ~clip_pending
                & ~stage0_valid
                & ~stage1_valid
                & ~stage2_valid
                & (writer_remaining == 2'd0);

endmodule
