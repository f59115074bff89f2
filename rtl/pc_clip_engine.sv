// ============================================================================
//  pc_clip_engine.sv
//  Plane clipping of one triangle into a fan
// ============================================================================

module pc_clip_engine
    import pc_pkg::*;
(
    input  logic                clk,
    input  logic                reset,
    input  logic                scan_en,

    // guard-band exponents of the active configuration
    input  logic [2:0]          guard_x,
    input  logic [2:0]          guard_y,

    // triangle from the assembler
    input  logic                clip_valid,
    output logic                clip_ready,
    input  clip_request_t       clip_request,

    // clip-space store
    output logic                clip_read_enable,
    output logic [6:0]          clip_read_slot,
    input  clip_word_t          clip_read_word,
    output logic                clip_reads_done,

    // execution core
    output logic                bundle_valid,
    output lane_op_t [1:0]      bundle_lane_ops,
    output recip_op_t           bundle_recip_op,
    input  logic                bundle_issue,
    input  result_t [2:0]       results,

    // fan to the assembler
    output logic                fan_valid,
    input  logic                fan_ready,
    output fan_t                fan,

    output logic                idle
);

    // ------------------------------------------------------------------------
    //  Types and sizes
    // ------------------------------------------------------------------------

    // A pass that puts out more than nine vertices discards the primitive.
    localparam int VERTICES = 9;
    localparam int ENTRIES  = 16;

    // rounds without and with the clip-space results x, y, z and w
    localparam logic [4:0] LAST_STEP_FAN   = 5'd25;
    localparam logic [4:0] LAST_STEP_STORE = 5'd26;

    typedef enum logic [3:0] {
        S_IDLE,
        S_DIST,
        S_EVAL,
        S_LOAD,
        S_ROUND,
        S_DRAIN,
        S_STORE,
        S_NEXT,
        S_COPY,
        S_FAN,
        S_END
    } state_t;

    typedef struct packed {
        logic       intersection;
        logic [3:0] index;
    } entry_t;

    // fan vertex references: buffers 0 to 2, slots 4 and 5
    localparam logic [2:0] REF_SLOT = 3'd4;

    function automatic logic [2:0] lowest_plane(input logic [5:0] mask);
        logic [2:0] plane;
        plane = 3'd0;
        for (int k = 5; k >= 0; k--) begin
            if (mask[k]) begin
                plane = 3'(k);
            end
        end
        return plane;
    endfunction

    function automatic logic [3:0] lowest_index(input logic [VERTICES-1:0] mask);
        logic [3:0] index;
        index = 4'd0;
        for (int k = VERTICES - 1; k >= 0; k--) begin
            if (mask[k]) begin
                index = 4'(k);
            end
        end
        return index;
    endfunction

    // Word w of vertex i lies at 8 w + i, and vertex 8 at 40 + w, which
    // avoids an adder on the SRAM address.
    function automatic logic [5:0] vertex_address(input logic [3:0] index, input logic [2:0] word);
        return index[3] ? {3'b101, word} : {word, index[2:0]};
    endfunction

    // ------------------------------------------------------------------------
    //  Round schedule
    // ------------------------------------------------------------------------

    // operation kinds of a lane
    localparam logic [2:0] KIND_PRODUCT   = 3'd0;
    localparam logic [2:0] KIND_DIFF      = 3'd1;
    localparam logic [2:0] KIND_NUMERATOR = 3'd2;
    localparam logic [2:0] KIND_CLIP      = 3'd3;
    localparam logic [2:0] KIND_PROJECT   = 3'd4;
    localparam logic [2:0] KIND_INV_W     = 3'd5;
    localparam logic [2:0] KIND_VIEWPORT  = 3'd6;

    // components in the order x, y, z, w, b1, b2
    localparam logic [2:0] COMPONENT_X  = 3'd0;
    localparam logic [2:0] COMPONENT_Y  = 3'd1;
    localparam logic [2:0] COMPONENT_Z  = 3'd2;
    localparam logic [2:0] COMPONENT_W  = 3'd3;
    localparam logic [2:0] COMPONENT_B1 = 3'd4;
    localparam logic [2:0] COMPONENT_B2 = 3'd5;

    // result codes on the tap
    localparam logic [3:0] CODE_X     = 4'd6;
    localparam logic [3:0] CODE_IW    = 4'd9;
    localparam logic [3:0] CODE_DIFF  = 4'd10;
    localparam logic [3:0] CODE_CHECK = 4'd11;

    localparam logic SLOT_A = 1'b0;
    localparam logic SLOT_B = 1'b1;

    typedef struct packed {
        logic       valid;
        logic       slot;
        logic [2:0] kind;
        logic [2:0] component;
    } lane_step_t;

    typedef struct packed {
        logic valid;
        logic slot;
        logic denominator;
    } recip_step_t;

    typedef struct packed {
        lane_step_t [1:0] lane;
        recip_step_t      recip;
    } plan_t;

    function automatic lane_step_t lane_step(input logic slot, input logic [2:0] kind, input logic [2:0] component);
        return '{valid: 1'b1, slot: slot, kind: kind, component: component};
    endfunction

    function automatic recip_step_t recip_step(input logic slot, input logic denominator);
        return '{valid: 1'b1, slot: slot, denominator: denominator};
    endfunction

    // Slot A starts at step 0 and slot B at step 1, one reciprocal behind.
    // The critical chain p_w, num_w, rden, q and viewport goes first, and
    // the rest fills the gaps. Each result has a fixed lane: X, x and the
    // numerators on lane 0; Y, y, z, w and s on lane 1; Z, iw, b1 and b2 on
    // the lane of their slot. Z is the last result of a slot, a bundle after
    // its X and Y. The fan round leaves out the clip-space results x, y, z
    // and w, whose numerators are checked instead.
    function automatic plan_t step_plan(input logic [4:0] round_step, input logic fan_round);
        plan_t plan;
        logic  slot;
        plan = '0;
        slot = round_step[0];
        case (round_step)
            5'd0, 5'd1: begin
                plan.lane[0] = lane_step(slot, KIND_PRODUCT, COMPONENT_W);
                plan.lane[1] = lane_step(slot, KIND_DIFF, COMPONENT_X);
            end
            5'd2, 5'd3: begin
                plan.lane[0] = lane_step(slot, KIND_PRODUCT, COMPONENT_X);
                plan.lane[1] = lane_step(slot, KIND_PRODUCT, COMPONENT_Y);
            end
            5'd4, 5'd5: begin
                plan.lane[0] = lane_step(slot, KIND_PRODUCT, COMPONENT_Z);
                plan.lane[1] = lane_step(slot, KIND_PRODUCT, COMPONENT_B1);
            end
            5'd6, 5'd7: begin
                plan.lane[0] = lane_step(slot, KIND_NUMERATOR, COMPONENT_W);
                plan.lane[1] = lane_step(slot, KIND_PRODUCT, COMPONENT_B2);
                plan.recip   = recip_step(slot, 1'b0);
            end
            5'd8, 5'd9: begin
                plan.lane[0] = lane_step(slot, KIND_NUMERATOR, COMPONENT_X);
                plan.lane[1] = lane_step(slot, KIND_NUMERATOR, COMPONENT_Y);
            end
            5'd10, 5'd11: begin
                plan.lane[0] = lane_step(slot, KIND_NUMERATOR, COMPONENT_Z);
                plan.lane[1] = lane_step(slot, KIND_NUMERATOR, COMPONENT_B1);
            end
            5'd12, 5'd13: begin
                plan.lane[0] = lane_step(slot, KIND_NUMERATOR, COMPONENT_B2);
                if (!fan_round) begin
                    plan.lane[1] = lane_step(slot, KIND_CLIP, COMPONENT_W);
                end
                plan.recip   = recip_step(slot, 1'b1);
            end
            5'd14, 5'd15: begin
                if (!fan_round) begin
                    plan.lane[0] = lane_step(slot, KIND_CLIP, COMPONENT_X);
                    plan.lane[1] = lane_step(slot, KIND_CLIP, COMPONENT_Y);
                end
            end
            5'd16: begin
                plan.lane[0] = lane_step(SLOT_A, KIND_CLIP, COMPONENT_B1);
                if (!fan_round) begin
                    plan.lane[1] = lane_step(SLOT_A, KIND_CLIP, COMPONENT_Z);
                end
            end
            5'd17, 5'd18: begin
                plan.lane[0] = lane_step(!slot, KIND_PROJECT, COMPONENT_X);
                plan.lane[1] = lane_step(!slot, KIND_PROJECT, COMPONENT_Y);
            end
            5'd19: begin
                plan.lane[0] = lane_step(SLOT_A, KIND_PROJECT, COMPONENT_Z);
                plan.lane[1] = fan_round ? lane_step(SLOT_B, KIND_PROJECT, COMPONENT_Z) : lane_step(SLOT_B, KIND_CLIP, COMPONENT_Z);
            end
            5'd20: begin
                plan.lane[0] = fan_round ? lane_step(SLOT_A, KIND_INV_W, COMPONENT_X) : lane_step(SLOT_B, KIND_PROJECT, COMPONENT_Z);
                plan.lane[1] = lane_step(SLOT_B, KIND_INV_W, COMPONENT_X);
            end
            5'd21: begin
                plan.lane[0] = fan_round ? lane_step(SLOT_A, KIND_CLIP, COMPONENT_B2) : lane_step(SLOT_A, KIND_INV_W, COMPONENT_X);
                plan.lane[1] = lane_step(SLOT_B, KIND_CLIP, COMPONENT_B1);
            end
            5'd22: begin
                if (!fan_round) begin
                    plan.lane[0] = lane_step(SLOT_A, KIND_CLIP, COMPONENT_B2);
                end
                plan.lane[1] = lane_step(SLOT_B, KIND_CLIP, COMPONENT_B2);
            end
            5'd23, 5'd24: begin
                plan.lane[0] = lane_step(!slot, KIND_VIEWPORT, COMPONENT_X);
                plan.lane[1] = lane_step(!slot, KIND_VIEWPORT, COMPONENT_Y);
            end
            5'd25: begin
                plan.lane[0] = lane_step(SLOT_A, KIND_VIEWPORT, COMPONENT_Z);
                if (fan_round) begin
                    plan.lane[1] = lane_step(SLOT_B, KIND_VIEWPORT, COMPONENT_Z);
                end
            end
            5'd26: begin
                if (!fan_round) begin
                    plan.lane[1] = lane_step(SLOT_B, KIND_VIEWPORT, COMPONENT_Z);
                end
            end
            default: begin
            end
        endcase
        return plan;
    endfunction

    function automatic operand_t immediate(input logic [31:0] value);
        return '{immediate: 1'b1, index: 5'd0, value: value};
    endfunction

    function automatic operand_t register(input logic [4:0] index);
        return '{immediate: 1'b0, index: index, value: 32'd0};
    endfunction

    state_t state;

    // ------------------------------------------------------------------------
    //  Triangle registers
    // ------------------------------------------------------------------------

    logic [RECORD_BITS-1:0] record;
    logic [ENTRY_BITS-1:0]  base;
    logic [7:0]             tag;
    logic [2:0][6:0]        slots;
    logic [5:0]             planes_left;
    logic [2:0]             plane;
    logic [5:0]             plane_bit;
    logic [5:0]             planes_after;
    logic                   more_planes;

    logic                   source_original;
    logic [1:0]             source_ram;
    logic [1:0]             target_ram;
    logic [3:0]             vertex_count;
    logic                   last_pass;
    logic                   discard;

    // vertex words x, y, z, w, b1, b2 for distances and intersections
    logic [3:0][5:0][31:0]  hold;
    logic [2:0]             hold_ready;

    // screen data of original vertices, or of polygon vertices for the fan
    out_vertex_t [2:0]      buffer;

    logic                   accept;

    assign clip_ready   = (state == S_IDLE);
    assign idle         = (state == S_IDLE);
    assign accept       = clip_valid && clip_ready;
    assign plane_bit    = 6'd1 << plane;
    assign planes_after = planes_left & ~plane_bit;
    assign more_planes  = |planes_after;
    assign target_ram   = (source_original || source_ram == 2'd2) ? 2'd0 : source_ram + 2'd1;

    always_ff @(posedge clk) begin
        if (accept) begin
            record <= clip_request.record;
            base   <= clip_request.base;
            tag    <= clip_request.tag;
            slots  <= clip_request.slots;
        end
    end

    // ------------------------------------------------------------------------
    //  Clip-space store reads
    // ------------------------------------------------------------------------

    // The vertices are read in the order 2, 0, 1, or 1, 2, 0 when the
    // outcodes of the first plane show vertex 1 alone on its side, so that
    // the first two end an edge that crosses the plane. Its intersection then
    // starts before the third distance is back.
    function automatic logic [1:0] vertex_at(input logic [1:0] position, input logic rotate);
        case (position)
            2'd0:    return rotate ? 2'd1 : 2'd2;
            2'd1:    return rotate ? 2'd2 : 2'd0;
            default: return rotate ? 2'd0 : 2'd1;
        endcase
    endfunction

    logic       read_busy;
    logic [1:0] read_count;
    logic       arrive;
    logic [1:0] arrive_position;
    logic [1:0] arrive_vertex;
    logic       order_rotate;
    logic       request_rotate;

    always_comb begin
        logic [2:0] first_plane;
        logic [2:0] outside;
        first_plane = lowest_plane(clip_request.planes);
        for (int k = 0; k < 3; k++) begin
            outside[k] = clip_request.screen[k].outcodes[OC_NEAR + int'(first_plane)];
        end
        request_rotate = (outside[0] == outside[2]) && (outside[1] != outside[0]);
    end

    // The first read goes out in the accept cycle, from the request itself.
    always_comb begin
        clip_read_enable = accept || read_busy;
        clip_read_slot   = accept ? clip_request.slots[vertex_at(2'd0, request_rotate)]
                                  : slots[vertex_at(read_count, order_rotate)];
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            read_busy  <= 1'b0;
            read_count <= 2'd0;
            arrive     <= 1'b0;
        end else begin
            arrive          <= clip_read_enable;
            arrive_position <= accept ? 2'd0 : read_count;
            if (accept) begin
                read_busy    <= 1'b1;
                read_count   <= 2'd1;
                order_rotate <= request_rotate;
            end else if (read_busy) begin
                read_busy  <= (read_count != 2'd2);
                read_count <= read_count + 2'd1;
            end
        end
    end

    assign arrive_vertex   = vertex_at(arrive_position, order_rotate);
    assign clip_reads_done = arrive && arrive_position == 2'd2;

    // ------------------------------------------------------------------------
    //  Polygon SRAMs
    // ------------------------------------------------------------------------

    logic        ram_read_enable;
    logic [5:0]  ram_read_address;
    logic        ram_write_enable;
    logic [5:0]  ram_write_address;
    logic [63:0] ram_write_data;
    logic [1:0]  read_select;
    logic [63:0] ram_read_data;

    logic [2:0][63:0] poly_read_data;

    pc_sram_64x64 u_poly0 (
        .clk     (clk),
        .rd_en   (ram_read_enable && source_ram == 2'd0),
        .rd_addr (ram_read_address),
        .rd_data (poly_read_data[0]),
        .wr_en   (ram_write_enable && target_ram == 2'd0),
        .wr_addr (ram_write_address),
        .wr_data (ram_write_data)
    );

    pc_sram_64x64 u_poly1 (
        .clk     (clk),
        .rd_en   (ram_read_enable && source_ram == 2'd1),
        .rd_addr (ram_read_address),
        .rd_data (poly_read_data[1]),
        .wr_en   (ram_write_enable && target_ram == 2'd1),
        .wr_addr (ram_write_address),
        .wr_data (ram_write_data)
    );

    pc_sram_64x64 u_poly2 (
        .clk     (clk),
        .rd_en   (ram_read_enable && source_ram == 2'd2),
        .rd_addr (ram_read_address),
        .rd_data (poly_read_data[2]),
        .wr_en   (ram_write_enable && target_ram == 2'd2),
        .wr_addr (ram_write_address),
        .wr_data (ram_write_data)
    );

    always_ff @(posedge clk) begin
        if (ram_read_enable) begin
            read_select <= source_ram;
        end
    end

    assign ram_read_data = poly_read_data[read_select];

    // ------------------------------------------------------------------------
    //  Bundle register
    // ------------------------------------------------------------------------

    logic            bundle_free;
    logic            bundle_load;
    lane_op_t [1:0]  next_lane_ops;
    recip_op_t       next_recip_op;

    assign bundle_free = !bundle_valid || bundle_issue;

    always_ff @(posedge clk) begin
        if (reset) begin
            bundle_valid <= 1'b0;
        end else if (bundle_load) begin
            bundle_valid <= 1'b1;
        end else if (bundle_issue) begin
            bundle_valid <= 1'b0;
        end
    end

    logic bundle_clk;

    pc_clock_gate u_bundle_gate (
        .clk         (clk),
        .enable      (bundle_load),
        .test_enable (scan_en),
        .gated_clk   (bundle_clk)
    );

    // A reciprocal of the engine always reads and writes a register, so only
    // those fields are held.
    logic       recip_valid;
    logic [4:0] recip_source;
    logic [4:0] recip_dest;

    always_ff @(posedge bundle_clk) begin
        bundle_lane_ops <= next_lane_ops;
        recip_valid     <= next_recip_op.valid;
        recip_source    <= next_recip_op.a.index;
        recip_dest      <= next_recip_op.dest;
    end

    always_comb begin
        bundle_recip_op           = '0;
        bundle_recip_op.valid     = recip_valid;
        bundle_recip_op.a         = register(recip_source);
        bundle_recip_op.write_reg = recip_valid;
        bundle_recip_op.dest      = recip_dest;
    end

    // ------------------------------------------------------------------------
    //  Plane distances
    // ------------------------------------------------------------------------

    typedef enum logic [1:0] {
        F_START,
        F_SECOND,
        F_READY
    } fetch_t;

    fetch_t                     fetch;
    logic [3:0]                 issue_index;
    logic [4:0]                 received;
    logic [31:0]                fetch_addend;
    logic [31:0]                distance [VERTICES];
    logic [VERTICES-1:0]        inside_plane;

    logic        z_plane;
    logic        distance_ready;
    logic [31:0] distance_w;
    logic [31:0] distance_addend;
    logic        distance_load;
    lane_op_t    distance_op;
    logic        distance_capture;
    logic [31:0] capture_value;
    logic [3:0]  capture_index;
    logic        capture_inside;
    logic [3:0]  distance_vertex;
    logic        evaluate;

    assign z_plane = (plane < 3'd2);

    // operands from the clip-space words, in read order, or from the source SRAM
    always_comb begin
        logic [127:0] word;
        logic [1:0]   vertex;
        logic         arriving;
        vertex   = vertex_at(issue_index[1:0], order_rotate);
        arriving = arrive && arrive_position == issue_index[1:0];
        word     = arriving ? clip_read_word
                            : {hold[vertex][3], hold[vertex][2], hold[vertex][1], hold[vertex][0]};
        distance_vertex = source_original ? {2'd0, vertex} : issue_index;

        if (source_original) begin
            distance_ready = hold_ready[vertex] || arriving;
            distance_w     = word[127:96];
            case (plane)
                3'd0, 3'd1: distance_addend = word[95:64];
                3'd2, 3'd3: distance_addend = word[31:0];
                default:    distance_addend = word[63:32];
            endcase
        end else begin
            distance_ready  = (fetch == F_READY);
            distance_w      = ram_read_data[63:32];
            distance_addend = z_plane ? ram_read_data[31:0] : fetch_addend;
        end

        distance_load = (state == S_DIST) && (issue_index < vertex_count) && distance_ready && bundle_free;

        distance_op               = '0;
        distance_op.valid         = 1'b1;
        distance_op.negate_addend = plane[0];
        distance_op.a             = immediate(distance_w);
        case (plane)
            3'd0, 3'd1: distance_op.b = immediate(FP_ONE);
            3'd2, 3'd3: distance_op.b = register(REG_GX);
            default:    distance_op.b = register(REG_GY);
        endcase
        distance_op.c      = immediate(distance_addend);
        distance_op.tap    = 1'b1;
        distance_op.tap_id = {2'b00, distance_vertex};
    end

    assign distance_capture = results[0].valid && results[0].client == CLIENT_CLIP && results[0].tap
                           && results[0].tap_id[5:4] == 2'b00;
    assign capture_value    = results[0].value;
    assign capture_index    = results[0].tap_id[3:0];
    assign capture_inside   = !capture_value[31] || capture_value[30:0] == 31'd0;

    for (genvar k = 0; k < VERTICES; k++) begin : g_distance
        logic        distance_clk;
        logic [31:0] value;

        pc_clock_gate u_gate (
            .clk         (clk),
            .enable      (distance_capture && capture_index == 4'(k)),
            .test_enable (scan_en),
            .gated_clk   (distance_clk)
        );

        always_ff @(posedge distance_clk) begin
            value <= capture_value;
        end

        assign distance[k] = value;
    end

    // ------------------------------------------------------------------------
    //  Pass evaluation and intersection pairs
    // ------------------------------------------------------------------------

    logic [VERTICES-1:0] vertex_mask;
    logic [VERTICES-1:0] previous_inside;
    logic [VERTICES-1:0] change;
    logic [VERTICES-1:0] changes_left;
    logic [VERTICES-1:0] pair_mask;
    logic [VERTICES-1:0] pair_rest;
    logic [4:0]          outside_count;
    logic [4:0]          change_count;
    logic                pair_find;

    logic [1:0]          pair_valid;
    logic [1:0][3:0]     pair_inside;
    logic [1:0][3:0]     pair_outside;
    logic [1:0][31:0]    pair_inside_distance;
    logic [1:0][31:0]    pair_outside_distance;

    assign evaluate  = (state == S_DIST && received == {1'b0, vertex_count}) || state == S_EVAL;
    assign pair_find = evaluate || state == S_NEXT;

    always_comb begin
        vertex_mask     = '0;
        previous_inside = '0;
        outside_count   = '0;
        change_count    = '0;
        for (int k = 0; k < VERTICES; k++) begin
            vertex_mask[k] = (4'(k) < vertex_count);
        end
        for (int k = 1; k < VERTICES; k++) begin
            previous_inside[k] = inside_plane[k - 1];
        end
        previous_inside[0] = inside_plane[vertex_count - 4'd1];
        change = (inside_plane ^ previous_inside) & vertex_mask;
        for (int k = 0; k < VERTICES; k++) begin
            outside_count = outside_count + {4'd0, vertex_mask[k] && !inside_plane[k]};
            change_count  = change_count + {4'd0, change[k]};
        end
    end

    // An edge's inside end is its first vertex.
    always_comb begin
        logic [1:0][3:0] step;
        pair_mask     = (state == S_NEXT) ? changes_left : change;
        pair_rest     = pair_mask & (pair_mask - 1'b1);
        pair_valid[0] = |pair_mask;
        pair_valid[1] = |pair_rest;
        step[0]       = lowest_index(pair_mask);
        step[1]       = lowest_index(pair_rest);
        for (int k = 0; k < 2; k++) begin
            logic [3:0] previous;
            previous = (step[k] == 4'd0) ? vertex_count - 4'd1 : step[k] - 4'd1;
            if (previous_inside[step[k]]) begin
                pair_inside[k]  = previous;
                pair_outside[k] = step[k];
            end else begin
                pair_inside[k]  = step[k];
                pair_outside[k] = previous;
            end
            pair_inside_distance[k]  = distance[pair_inside[k]];
            pair_outside_distance[k] = distance[pair_outside[k]];
        end
    end

    // ------------------------------------------------------------------------
    //  Edge walk
    // ------------------------------------------------------------------------

    logic                    walk_busy;
    logic                    walk_done;
    logic [3:0]              walk_index;
    logic [4:0]              walk_position;
    logic [3:0]              walk_ordinal;
    entry_t [ENTRIES-1:0]    list;
    logic [VERTICES-1:0][3:0] intersection_position;
    logic [4:0]              output_count;
    logic                    overflow;
    logic                    walk_start;

    always_ff @(posedge clk) begin
        if (reset) begin
            walk_busy <= 1'b0;
            walk_done <= 1'b0;
        end else if (walk_start) begin
            walk_busy     <= 1'b1;
            walk_done     <= 1'b0;
            walk_index    <= 4'd0;
            walk_position <= 5'd0;
            walk_ordinal  <= 4'd0;
        end else if (walk_busy) begin
            logic       previous_in;
            logic       current_in;
            logic [4:0] added;
            previous_in = previous_inside[walk_index];
            current_in  = inside_plane[walk_index];
            added       = 5'd0;

            if (previous_in != current_in) begin
                if (walk_position < 5'(ENTRIES)) begin
                    list[walk_position[3:0]] <= '{intersection: 1'b1, index: walk_ordinal};
                end
                intersection_position[walk_ordinal] <= walk_position[3:0];
                walk_ordinal <= walk_ordinal + 4'd1;
                added        = 5'd1;
            end
            if (current_in) begin
                if (walk_position + added < 5'(ENTRIES)) begin
                    list[4'(walk_position + added)] <= '{intersection: 1'b0, index: walk_index};
                end
                added = added + 5'd1;
            end
            walk_position <= walk_position + added;
            walk_index    <= walk_index + 4'd1;

            if (walk_index == vertex_count - 4'd1) begin
                walk_busy    <= 1'b0;
                walk_done    <= 1'b1;
                output_count <= walk_position + added;
                overflow     <= (walk_position + added) > 5'(VERTICES);
            end
        end
    end

    // ------------------------------------------------------------------------
    //  Early start from the first two distances
    // ------------------------------------------------------------------------

    // In a pass over the original vertices the first two vertices read end
    // edge 0 (vertices 2 and 0), always the first intersection, or edge 2
    // (vertices 1 and 2), always the second. When the second distance comes
    // off the result bus on the other side of the plane from the first, slot
    // A takes that edge at once, and swap records that it holds the second
    // intersection. Slot B then takes the other crossing edge, which ends at
    // the third vertex, with the third distance. The outcodes only choose the
    // read order, so a wrong guess costs time, not results: otherwise the
    // pass waits for all its distances.
    logic [1:0]  first_vertex;
    logic [1:0]  second_vertex;
    logic [1:0]  third_vertex;
    logic        early_window;
    logic        early_start;
    logic        late_load;
    logic        late_wait;
    logic        walk_pending;
    logic        swap;

    assign first_vertex  = vertex_at(2'd0, order_rotate);
    assign second_vertex = vertex_at(2'd1, order_rotate);
    assign third_vertex  = vertex_at(2'd2, order_rotate);
    assign early_window  = state == S_DIST && source_original && received == 5'd1;
    assign early_start   = early_window && distance_capture && issue_index == vertex_count
                        && capture_inside != inside_plane[first_vertex];
    assign late_load     = late_wait && distance_capture;

    logic [1:0]  early_inside_vertex;
    logic [1:0]  early_outside_vertex;

    assign early_inside_vertex  = inside_plane[first_vertex] ? first_vertex : second_vertex;
    assign early_outside_vertex = inside_plane[first_vertex] ? second_vertex : first_vertex;

    // ------------------------------------------------------------------------
    //  Intersection slots
    // ------------------------------------------------------------------------

    logic [4:0]          round_step;
    logic [3:0]          round_ordinal;
    logic [1:0]          slot_used;
    logic [1:0]          slot_load;
    logic [1:0]          slot_bypass;
    logic [1:0][31:0]    slot_load_inside;
    logic [1:0][31:0]    slot_load_outside;
    logic [1:0][1:0]     slot_load_hold_inside;
    logic [1:0][1:0]     slot_load_hold_outside;
    logic [1:0][1:0]     slot_hold_inside;
    logic [1:0][1:0]     slot_hold_outside;
    logic [1:0][1:0]     hold_inside_now;
    logic [1:0][1:0]     hold_outside_now;
    logic [3:0][3:0]     load_vertex;

    logic [1:0][31:0]    slot_inside_scaled;
    logic [1:0][31:0]    slot_outside_scaled;
    logic [1:0][31:0]    slot_difference;
    logic [1:0]          slot_done;
    logic [1:0]          slot_not_finite;
    logic [1:0][5:0][31:0] slot_clip;
    out_vertex_t [1:0]   slot_screen;

    // Slot A scales the early edge or its pair of a round. Slot B scales
    // both candidates of the late edge beside the sign test of the third
    // distance, which then only picks one, or its pair of a round. Every
    // other select is a register, so that only the enables wait for the
    // signs on the result bus.
    logic [31:0] scale_a_inside;
    logic [31:0] scale_a_outside;
    logic [31:0] scale_b_inside;
    logic [31:0] scale_b_outside;
    logic [31:0] late_out_inside;
    logic [31:0] late_out_outside;

    pc_clip_scale u_scale_a (
        .inside_distance  (!early_window ? pair_inside_distance[0]
                           : (inside_plane[first_vertex] ? distance[first_vertex] : capture_value)),
        .outside_distance (!early_window ? pair_outside_distance[0]
                           : (inside_plane[first_vertex] ? capture_value : distance[first_vertex])),
        .inside_scaled    (scale_a_inside),
        .outside_scaled   (scale_a_outside)
    );

    // the late edge with the third vertex inside
    pc_clip_scale u_scale_b (
        .inside_distance  (late_wait ? capture_value : pair_inside_distance[1]),
        .outside_distance (late_wait ? distance[early_outside_vertex] : pair_outside_distance[1]),
        .inside_scaled    (scale_b_inside),
        .outside_scaled   (scale_b_outside)
    );

    // the late edge with the third vertex outside
    pc_clip_scale u_scale_late (
        .inside_distance  (distance[early_inside_vertex]),
        .outside_distance (capture_value),
        .inside_scaled    (late_out_inside),
        .outside_scaled   (late_out_outside)
    );

    // slot loads: the early edge, the late edge, or the pairs of a round
    always_comb begin
        slot_load[0]   = pair_find || early_start;
        slot_load[1]   = pair_find || late_load;
        slot_bypass[0] = state == S_DIST;
        slot_bypass[1] = late_wait;

        slot_load_inside[0]  = scale_a_inside;
        slot_load_outside[0] = scale_a_outside;
        slot_load_inside[1]  = (late_wait && !capture_inside) ? late_out_inside : scale_b_inside;
        slot_load_outside[1] = (late_wait && !capture_inside) ? late_out_outside : scale_b_outside;

        for (int k = 0; k < 2; k++) begin
            if (source_original) begin
                slot_load_hold_inside[k]  = pair_inside[k][1:0];
                slot_load_hold_outside[k] = pair_outside[k][1:0];
            end else begin
                slot_load_hold_inside[k]  = {1'(k), 1'b0};
                slot_load_hold_outside[k] = {1'(k), 1'b1};
            end
        end
        if (early_window) begin
            slot_load_hold_inside[0]  = early_inside_vertex;
            slot_load_hold_outside[0] = early_outside_vertex;
        end
        if (late_wait) begin
            slot_load_hold_inside[1]  = capture_inside ? third_vertex : early_inside_vertex;
            slot_load_hold_outside[1] = capture_inside ? early_outside_vertex : third_vertex;
        end

        for (int k = 0; k < 2; k++) begin
            hold_inside_now[k]  = slot_bypass[k] ? slot_load_hold_inside[k] : slot_hold_inside[k];
            hold_outside_now[k] = slot_bypass[k] ? slot_load_hold_outside[k] : slot_hold_outside[k];
        end
    end

    always_ff @(posedge clk) begin
        for (int k = 0; k < 2; k++) begin
            if (slot_load[k]) begin
                slot_hold_inside[k]  <= slot_load_hold_inside[k];
                slot_hold_outside[k] <= slot_load_hold_outside[k];
            end
        end
    end

    // snaps: X on lane 0 and Y on lane 1
    logic [1:0]       snap_load;
    logic [1:0][23:0] snapped;
    logic [1:0]       snap_slot;
    logic [1:0]       snap_pending;

    for (genvar k = 0; k < 2; k++) begin : g_snap
        assign snap_load[k] = results[k].valid && results[k].client == CLIENT_CLIP && results[k].tap
                           && results[k].tap_id[5] && results[k].tap_id[3:0] == CODE_X + 4'(k);

        pc_clip_snap u_snap (
            .clk     (clk),
            .scan_en (scan_en),
            .load    (snap_load[k]),
            .value   (results[k].value),
            .snapped (snapped[k])
        );
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            snap_pending <= '0;
        end else begin
            snap_pending <= snap_load;
        end
    end

    always_ff @(posedge clk) begin
        for (int k = 0; k < 2; k++) begin
            if (snap_load[k]) begin
                snap_slot[k] <= results[k].tap_id[4];
            end
        end
    end

    for (genvar k = 0; k < 2; k++) begin : g_slot
        pc_clip_slot #(
            .SLOT (1'(k))
        ) u_slot (
            .clk                   (clk),
            .reset                 (reset),
            .scan_en               (scan_en),
            .load                  (slot_load[k]),
            .load_inside_scaled    (slot_load_inside[k]),
            .load_outside_scaled   (slot_load_outside[k]),
            .bypass                (slot_bypass[k]),
            .inside_scaled         (slot_inside_scaled[k]),
            .outside_scaled        (slot_outside_scaled[k]),
            .difference            (slot_difference[k]),
            .results               (results),
            .screen_x_write        (snap_pending[0] && snap_slot[0] == 1'(k)),
            .screen_y_write        (snap_pending[1] && snap_slot[1] == 1'(k)),
            .snapped_x             (snapped[0]),
            .snapped_y             (snapped[1]),
            .done                  (slot_done[k]),
            .not_finite            (slot_not_finite[k]),
            .clip_data             (slot_clip[k]),
            .screen                (slot_screen[k])
        );
    end

    // ------------------------------------------------------------------------
    //  Round bundles
    // ------------------------------------------------------------------------

    logic   round_active;
    logic   round_select;
    logic   round_load;
    logic   slots_done;
    logic   slots_not_finite;
    logic   fan_round;
    logic   last_step;
    plan_t  plan;

    // registers of a slot: num_w and rden, s and r01, then x, y, z, b1, b2
    function automatic logic [4:0] slot_register(input logic slot, input logic [2:0] component);
        logic [4:0] first;
        first = slot ? 5'd24 : 5'd17;
        case (component)
            COMPONENT_X:  return first + 5'd2;
            COMPONENT_Y:  return first + 5'd3;
            COMPONENT_Z:  return first + 5'd4;
            COMPONENT_W:  return first;
            COMPONENT_B1: return first + 5'd5;
            default:      return first + 5'd6;
        endcase
    endfunction

    function automatic logic [4:0] difference_register(input logic slot);
        return slot ? 5'd25 : 5'd18;
    endfunction

    // Products and numerators share a register per component. r01 replaces
    // s and rden replaces num_w, which keeps a slot within seven registers.
    function automatic lane_op_t build_op(input lane_step_t plan_step, input logic [31:0] inside_scaled,
                                          input logic [31:0] outside_scaled, input logic [31:0] word,
                                          input logic [31:0] difference);
        lane_op_t   op;
        logic [4:0] target;
        logic [5:0] tap_base;
        op       = '0;
        target   = slot_register(plan_step.slot, plan_step.component);
        tap_base = {1'b1, plan_step.slot, 4'd0};
        case (plan_step.kind)
            KIND_PRODUCT: begin
                // p_c = mul(dB', A_c)
                op.a         = immediate(outside_scaled);
                op.b         = immediate(word);
                op.c         = immediate(FP_NEG_ZERO);
                op.write_reg = 1'b1;
                op.dest      = target;
            end
            KIND_DIFF: begin
                // s = dA' - dB'
                op.a             = immediate(inside_scaled);
                op.b             = immediate(FP_ONE);
                op.c             = immediate(outside_scaled);
                op.negate_addend = 1'b1;
                op.write_reg     = 1'b1;
                op.dest          = difference_register(plan_step.slot);
                op.tap           = 1'b1;
                op.tap_id        = tap_base | {2'd0, CODE_DIFF};
            end
            KIND_NUMERATOR: begin
                // num_c = dA' B_c - p_c, checked for a finite value
                op.a             = immediate(inside_scaled);
                op.b             = immediate(word);
                op.c             = register(target);
                op.negate_addend = 1'b1;
                op.write_reg     = 1'b1;
                op.dest          = target;
                op.tap           = 1'b1;
                op.tap_id        = tap_base | {2'd0, CODE_CHECK};
            end
            KIND_CLIP: begin
                // n_c = mul(num_c, r01)
                op.a      = register(target);
                op.b      = register(difference_register(plan_step.slot));
                op.c      = immediate(FP_NEG_ZERO);
                op.tap    = 1'b1;
                op.tap_id = tap_base | {3'd0, plan_step.component};
            end
            KIND_PROJECT: begin
                // q_c = mul(num_c, rden)
                op.a         = register(target);
                op.b         = register(slot_register(plan_step.slot, COMPONENT_W));
                op.c         = immediate(FP_NEG_ZERO);
                op.write_reg = 1'b1;
                op.dest      = target;
            end
            KIND_INV_W: begin
                // iw = mul(s, rden), with s from its capture, which is safe
                // because recip(s) waited for s at least two bundles before
                op.a      = immediate(difference);
                op.b      = register(slot_register(plan_step.slot, COMPONENT_W));
                op.c      = immediate(FP_NEG_ZERO);
                op.tap    = 1'b1;
                op.tap_id = tap_base | {2'd0, CODE_IW};
            end
            default: begin
                // viewport
                op.a      = register(target);
                op.b      = register({2'd0, plan_step.component[1:0], 1'b0});
                op.c      = register({2'd0, plan_step.component[1:0], 1'b1});
                op.tap    = 1'b1;
                op.tap_id = tap_base | {2'd0, CODE_X + {2'd0, plan_step.component[1:0]}};
            end
        endcase
        op.valid = plan_step.valid;
        return op;
    endfunction

    assign fan_round    = last_pass;
    assign plan         = step_plan(round_step, fan_round);
    assign last_step    = round_step == (fan_round ? LAST_STEP_FAN : LAST_STEP_STORE);
    assign round_active = state == S_ROUND || early_start;
    assign round_select = state == S_ROUND || (state == S_DIST && issue_index == vertex_count);

    // Slot B's operations wait for its distances. The contents never wait
    // for the issue, only the load does.
    assign round_load = round_active && bundle_free && (round_step == 5'd0 || !late_wait || late_load);

    lane_op_t [1:0] round_lane_ops;
    recip_op_t      round_recip_op;
    logic [4:0]     recip_target;

    always_comb begin
        for (int k = 0; k < 2; k++) begin
            logic             slot;
            logic [1:0]       index;
            logic [3:0][31:0] component_word;
            slot  = plan.lane[k].slot;
            index = (plan.lane[k].kind == KIND_PRODUCT) ? hold_inside_now[slot] : hold_outside_now[slot];
            for (int v = 0; v < 4; v++) begin
                component_word[v] = hold[v][plan.lane[k].component];
            end
            round_lane_ops[k] = build_op(plan.lane[k], slot_inside_scaled[slot], slot_outside_scaled[slot],
                                         component_word[index], slot_difference[slot]);
        end

        // r01 = recip(s) and rden = recip(num_w)
        recip_target             = plan.recip.denominator ? slot_register(plan.recip.slot, COMPONENT_W)
                                                          : difference_register(plan.recip.slot);
        round_recip_op           = '0;
        round_recip_op.valid     = plan.recip.valid;
        round_recip_op.a         = register(recip_target);
        round_recip_op.write_reg = plan.recip.valid;
        round_recip_op.dest      = recip_target;
    end

    assign slots_done       = (slot_done[0] || !slot_used[0]) && (slot_done[1] || !slot_used[1]);
    assign slots_not_finite = (slot_not_finite[0] && slot_used[0]) || (slot_not_finite[1] && slot_used[1]);

    always_comb begin
        bundle_load   = distance_load || round_load;
        next_lane_ops = '0;
        next_recip_op = '0;
        if (round_select) begin
            next_lane_ops = round_lane_ops;
            next_recip_op = round_recip_op;
        end else begin
            next_lane_ops[0] = distance_op;
        end
    end

    // ------------------------------------------------------------------------
    //  Plane masks
    // ------------------------------------------------------------------------

    // A vertex inside a plane by the exact comparison has a distance d >= 0,
    // because the rounded FMA keeps the sign of the exact sum and a flush
    // gives a zero, which counts as inside. A pass against a plane that no
    // vertex of the polygon lies outside would send the polygon unchanged, so
    // such planes are dropped. A mask may hold a plane that no vertex lies
    // outside any more, but never misses one that a vertex does.
    logic             code_round;
    logic             code_slot;
    logic [4:0]       code_select;
    logic [4:0]       result_select;
    logic [3:0][31:0] code_word;
    logic [5:1]       code_outside;
    logic [2:0][5:1]  original_outside;
    logic [1:0][5:1]  slot_outside;
    logic [5:1]       base_outside;
    logic [5:1]       next_round_outside;
    logic [5:1]       round_outside;
    logic [5:1]       polygon_outside;
    logic             planes_clear;
    logic             last_candidate;
    logic             late_last;
    logic [5:0]       skip_planes;
    logic [5:0]       copy_planes;

    // One comparison serves every vertex, two cycles after it is selected.
    // An original vertex is selected the cycle after its clip-space word
    // arrives, and the two slots take turns during a round and its drain.
    // The originals are compared again rather than read from their screen
    // words, because a commit may have changed the guard band since those
    // were written.
    assign code_round = (state == S_ROUND || state == S_DRAIN) && !arrive;

    always_ff @(posedge clk) begin
        if (reset) begin
            code_slot     <= 1'b0;
            code_select   <= '0;
            result_select <= '0;
        end else begin
            code_slot      <= !code_slot;
            code_select[0] <= arrive && arrive_vertex == 2'd0;
            code_select[1] <= arrive && arrive_vertex == 2'd1;
            code_select[2] <= arrive && arrive_vertex == 2'd2;
            code_select[3] <= code_round && !code_slot;
            code_select[4] <= code_round && code_slot;
            result_select  <= code_select;
        end
    end

    always_comb begin
        for (int c = 0; c < 4; c++) begin
            code_word[c] = ({32{code_select[0]}} & hold[0][c])
                         | ({32{code_select[1]}} & hold[1][c])
                         | ({32{code_select[2]}} & hold[2][c])
                         | ({32{code_select[3]}} & slot_clip[0][c])
                         | ({32{code_select[4]}} & slot_clip[1][c]);
        end
    end

    pc_clip_outcodes u_outcodes (
        .clk     (clk),
        .x       (code_word[COMPONENT_X]),
        .y       (code_word[COMPONENT_Y]),
        .z       (code_word[COMPONENT_Z]),
        .w       (code_word[COMPONENT_W]),
        .guard_x (guard_x),
        .guard_y (guard_y),
        .outside (code_outside)
    );

    always_ff @(posedge clk) begin
        for (int v = 0; v < 3; v++) begin
            if (result_select[v]) begin
                original_outside[v] <= code_outside;
            end
        end
        for (int k = 0; k < 2; k++) begin
            if (result_select[3 + k]) begin
                slot_outside[k] <= code_outside;
            end
        end
    end

    // outcodes of the polygon a round leaves: the kept originals, or the
    // mask of the source polygon, and the new vertices
    always_comb begin
        logic [5:1] kept;
        kept = '0;
        for (int v = 0; v < 3; v++) begin
            if (inside_plane[v]) begin
                kept = kept | original_outside[v];
            end
        end
        base_outside       = source_original ? kept : polygon_outside;
        next_round_outside = base_outside;
        for (int k = 0; k < 2; k++) begin
            if (slot_used[k]) begin
                next_round_outside = next_round_outside | slot_outside[k];
            end
        end
    end

    // In a store round n_z of a slot issues at least seven bundles before its
    // Z, and the slot's outcodes follow its last result within four cycles,
    // so the round mask and planes_clear have settled when the slot is done.
    always_ff @(posedge clk) begin
        round_outside <= next_round_outside;
        planes_clear  <= ({next_round_outside, 1'b1} & planes_after) == 6'd0;
    end

    // A pass over the original vertices with planes after it is a store
    // round, but its fan can still leave from the drain when the new
    // vertices leave no plane to clip.
    assign late_last   = last_candidate && planes_clear;
    assign skip_planes = {base_outside, 1'b1} & planes_after;
    assign copy_planes = {polygon_outside, 1'b1} & planes_after;

    // ------------------------------------------------------------------------
    //  SRAM traffic of a pass
    // ------------------------------------------------------------------------

    // load of intersection ends from the source SRAM
    logic       load_busy;
    logic [3:0] load_count;
    logic [3:0] load_step;
    logic [1:0] load_hold;
    logic [1:0] load_word;
    logic       load_arrive;
    logic [1:0] load_arrive_hold;
    logic [1:0] load_arrive_word;
    logic       load_issue;

    // The ends are read in the order the round needs them (w, then x and y,
    // then b1 and b2 of each inside end, then the same of each outside end),
    // so the round starts two cycles after the first read and never waits.
    assign load_step  = slot_used[1] ? 4'd1 : 4'd2;
    assign load_issue = load_busy;
    assign load_hold  = {load_count[0], load_count >= 4'd6};

    always_comb begin
        case (load_count)
            4'd0, 4'd1, 4'd6, 4'd7:   load_word = 2'd1;
            4'd2, 4'd3, 4'd8, 4'd9:   load_word = 2'd0;
            default:                  load_word = 2'd2;
        endcase
    end

    // store of intersection results
    logic       store_slot;
    logic [2:0] store_word;
    logic [3:0] store_position;

    assign store_position = intersection_position[round_ordinal + {3'd0, store_slot ^ swap}];

    // copy of passed vertices
    logic [4:0]  copy_position;
    logic [2:0]  copy_word;
    entry_t      copy_entry;
    logic        copy_run;
    logic        copy_issue;
    logic        copy_write;
    logic        copy_from_ram;
    logic [5:0]  copy_address;
    logic [1:0]  copy_vertex;
    logic [2:0]  copy_vertex_word;
    logic [63:0] original_word;

    // Copies run beside the round, and stop a cycle before the store of
    // the intersection results so that their writes never meet.
    assign copy_run   = !last_pass && walk_done && copy_position < output_count && !load_busy
                     && (state == S_ROUND || state == S_COPY || (state == S_DRAIN && !(slots_done && walk_done)));
    assign copy_entry = list[copy_position[3:0]];
    assign copy_issue = copy_run && !copy_entry.intersection;

    // SRAM words of an original vertex, formed in the write cycle from the
    // vertex registers, which hold still for the whole pass
    always_comb begin
        case (copy_vertex_word)
            3'd0:    original_word = {hold[copy_vertex][1], hold[copy_vertex][0]};
            3'd1:    original_word = {hold[copy_vertex][3], hold[copy_vertex][2]};
            3'd2:    original_word = {buffer[copy_vertex].b2, buffer[copy_vertex].b1};
            3'd3:    original_word = {16'd0, buffer[copy_vertex].y, buffer[copy_vertex].x};
            default: original_word = {buffer[copy_vertex].inv_w, buffer[copy_vertex].z};
        endcase
    end

    // fan vertex loads from the source SRAM
    logic [2:0][2:0] window;
    logic [1:0]      window_count;
    logic [4:0]      fan_next;
    logic [3:0]      fan_number;
    logic            resolve_busy;
    logic [1:0]      resolve_word;
    logic [1:0]      resolve_buffer;
    logic            resolve_arrive;
    logic [1:0]      resolve_arrive_word;
    logic            resolve_enable;
    entry_t          resolve_entry;
    logic            resolve_now;
    logic [2:0]      resolve_ref;
    logic            resolve_start_load;
    logic            message_accept;
    logic            message_last;
    logic            fan_open;
    logic            fan_done;

    // A candidate for a late last pass fills its window before the decision.
    // Its vertices come from the buffers and slots, with no SRAM read, so a
    // pass that turns out not to be the last loses nothing.
    assign resolve_entry  = list[fan_next[3:0]];
    assign resolve_enable = (last_pass || last_candidate) && walk_done && (state == S_DRAIN || state == S_FAN)
                         && fan_next < output_count && !resolve_busy && !resolve_arrive;

    always_comb begin
        resolve_now        = 1'b0;
        resolve_start_load = 1'b0;
        resolve_ref        = REF_SLOT | {2'd0, resolve_entry.index[0] ^ swap};
        if (resolve_enable) begin
            if (resolve_entry.intersection || source_original) begin
                resolve_now = (window_count != 2'd3) || message_accept;
                if (!resolve_entry.intersection) begin
                    resolve_ref = {1'b0, resolve_entry.index[1:0]};
                end
            end else begin
                resolve_start_load = (window_count != 2'd3);
            end
        end
    end

    logic [3:0] fetch_index;

    assign fetch_index = (fetch == F_READY) ? issue_index + 4'd1 : issue_index;

    always_comb begin
        ram_read_enable  = 1'b0;
        ram_read_address = 6'd0;
        case (state)
            S_DIST: begin
                ram_read_address = vertex_address(fetch_index, (fetch == F_SECOND || z_plane) ? 3'd1 : 3'd0);
                if (!source_original && issue_index < vertex_count) begin
                    ram_read_enable = (fetch == F_START) || (fetch == F_SECOND)
                                   || (fetch == F_READY && distance_load && fetch_index < vertex_count);
                end
            end
            S_LOAD: begin
                ram_read_enable  = load_issue;
                ram_read_address = vertex_address(load_vertex[load_hold], {1'b0, load_word});
            end
            S_ROUND, S_COPY: begin
                if (load_busy) begin
                    ram_read_enable  = 1'b1;
                    ram_read_address = vertex_address(load_vertex[load_hold], {1'b0, load_word});
                end else begin
                    ram_read_enable  = copy_issue && !source_original;
                    ram_read_address = vertex_address(copy_entry.index, copy_word);
                end
            end
            S_DRAIN, S_FAN: begin
                if (last_pass) begin
                    ram_read_enable  = resolve_busy || resolve_start_load;
                    ram_read_address = vertex_address(resolve_entry.index,
                                                      resolve_busy ? {1'b0, resolve_word} + 3'd2 : 3'd2);
                end else begin
                    ram_read_enable  = copy_issue && !source_original;
                    ram_read_address = vertex_address(copy_entry.index, copy_word);
                end
            end
            default: begin
            end
        endcase
    end

    always_comb begin
        ram_write_enable  = 1'b0;
        ram_write_address = vertex_address(store_position, store_word);
        ram_write_data    = 64'd0;
        case (store_word)
            3'd0:    ram_write_data = {slot_clip[store_slot][1], slot_clip[store_slot][0]};
            3'd1:    ram_write_data = {slot_clip[store_slot][3], slot_clip[store_slot][2]};
            3'd2:    ram_write_data = {slot_clip[store_slot][5], slot_clip[store_slot][4]};
            3'd3:    ram_write_data = {16'd0, slot_screen[store_slot].y, slot_screen[store_slot].x};
            default: ram_write_data = {slot_screen[store_slot].inv_w, slot_screen[store_slot].z};
        endcase
        if (state == S_STORE) begin
            ram_write_enable = 1'b1;
        end else if (copy_write) begin
            ram_write_enable  = 1'b1;
            ram_write_address = copy_address;
            ram_write_data    = copy_from_ram ? ram_read_data : original_word;
        end
    end

    // ------------------------------------------------------------------------
    //  Fan messages
    // ------------------------------------------------------------------------

    function automatic out_vertex_t fan_vertex(input logic [2:0] reference);
        case (reference)
            3'd0:    return buffer[0];
            3'd1:    return buffer[1];
            3'd2:    return buffer[2];
            3'd4:    return slot_screen[0];
            default: return slot_screen[1];
        endcase
    endfunction

    // The first message can leave from the drain itself once every slot is
    // done and finite, which saves a cycle on the one-plane path.
    assign fan_open       = (state == S_FAN)
                         || (state == S_DRAIN && (last_pass || late_last) && slots_done && walk_done
                             && !slots_not_finite && !overflow);
    assign fan_valid      = (fan_open && window_count == 2'd3) || state == S_END;
    assign message_last   = ({1'b0, fan_number} + 5'd3 == output_count);
    assign message_accept = fan_open && fan_valid && fan_ready && !message_last;
    assign fan_done       = fan_open && fan_valid && fan_ready && message_last;

    always_comb begin
        fan              = '0;
        fan.has_triangle = fan_open;
        fan.last         = (state == S_END) || message_last;
        fan.discard      = (state == S_END) && discard;
        fan.fan_index    = fan_number;
        fan.record       = record;
        fan.base         = base;
        fan.tag          = tag;
        fan.slots        = slots;
        for (int k = 0; k < 3; k++) begin
            fan.vertices[k] = fan_vertex(window[k]);
        end
    end

    // ------------------------------------------------------------------------
    //  Vertex registers
    // ------------------------------------------------------------------------

    // Each pair of words has its own clock gate: x and y, z and w, b1 and b2.
    for (genvar h = 0; h < 4; h++) begin : g_hold
        for (genvar p = 0; p < 3; p++) begin : g_pair
            logic        pair_clk;
            logic        from_ram;
            logic        from_store;
            logic        from_request;
            logic [63:0] pair;

            assign from_ram     = load_arrive && load_arrive_hold == 2'(h) && load_arrive_word == 2'(p);
            assign from_store   = (h < 3) && (p < 2) && arrive && arrive_vertex == 2'(h);
            assign from_request = (h < 3) && (p == 2) && accept;

            pc_clock_gate u_gate (
                .clk         (clk),
                .enable      (from_ram || from_store || from_request),
                .test_enable (scan_en),
                .gated_clk   (pair_clk)
            );

            always_ff @(posedge pair_clk) begin
                if (from_ram) begin
                    pair <= ram_read_data;
                end else if (p == 0) begin
                    pair <= {clip_read_word.y, clip_read_word.x};
                end else if (p == 1) begin
                    pair <= {clip_read_word.w, clip_read_word.z};
                end else begin
                    pair <= {(h == 2) ? FP_ONE : 32'd0, (h == 1) ? FP_ONE : 32'd0};
                end
            end

            assign hold[h][2 * p]     = pair[31:0];
            assign hold[h][2 * p + 1] = pair[63:32];
        end
    end

    // fan buffers: x and y, z and 1/w, b1 and b2
    for (genvar k = 0; k < 3; k++) begin : g_buffer
        for (genvar p = 0; p < 3; p++) begin : g_pair
            localparam int WIDTH = (p == 0) ? 48 : 64;

            logic             pair_clk;
            logic             from_ram;
            logic [63:0]      request_pair;
            logic [WIDTH-1:0] pair;

            // SRAM words 3, 4 and 2 arrive as resolve words 1, 2 and 0
            assign from_ram = resolve_arrive && resolve_buffer == 2'(k)
                           && resolve_arrive_word == ((p == 2) ? 2'd0 : 2'(p + 1));

            always_comb begin
                case (p)
                    0:       request_pair = {16'd0, clip_request.screen[k].y, clip_request.screen[k].x};
                    1:       request_pair = {clip_request.screen[k].inv_w, clip_request.screen[k].z};
                    default: request_pair = {(k == 2) ? FP_ONE : 32'd0, (k == 1) ? FP_ONE : 32'd0};
                endcase
            end

            pc_clock_gate u_gate (
                .clk         (clk),
                .enable      (from_ram || accept),
                .test_enable (scan_en),
                .gated_clk   (pair_clk)
            );

            always_ff @(posedge pair_clk) begin
                pair <= from_ram ? ram_read_data[WIDTH-1:0] : request_pair[WIDTH-1:0];
            end

            case (p)
                0: begin : g_xy
                    assign buffer[k].x = pair[23:0];
                    assign buffer[k].y = pair[47:24];
                end
                1: begin : g_z
                    assign buffer[k].z     = pair[31:0];
                    assign buffer[k].inv_w = pair[63:32];
                end
                default: begin : g_b
                    assign buffer[k].b1 = pair[31:0];
                    assign buffer[k].b2 = pair[63:32];
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    //  Sequencer
    // ------------------------------------------------------------------------

    assign walk_start = (evaluate && !(outside_count == {1'b0, vertex_count})
                         && !(outside_count == 5'd0 && more_planes))
                     || (walk_pending && received == {1'b0, vertex_count});

    always_ff @(posedge clk) begin
        if (reset) begin
            state          <= S_IDLE;
            hold_ready     <= '0;
            received       <= '0;
            fetch          <= F_START;
            round_step     <= '0;
            slot_used      <= '0;
            load_arrive    <= 1'b0;
            load_busy      <= 1'b0;
            copy_write     <= 1'b0;
            resolve_busy   <= 1'b0;
            resolve_arrive <= 1'b0;
            window_count   <= '0;
            discard        <= 1'b0;
            late_wait      <= 1'b0;
            walk_pending   <= 1'b0;
        end else begin
            load_arrive    <= load_issue;
            copy_write     <= copy_issue;

            // original vertices
            if (accept) begin
                hold_ready <= '0;
            end else if (arrive) begin
                hold_ready[arrive_vertex] <= 1'b1;
            end

            // distances
            if (distance_capture) begin
                inside_plane[capture_index] <= !capture_value[31] || capture_value[30:0] == 31'd0;
                received              <= received + 5'd1;
            end
            if (distance_load) begin
                issue_index <= issue_index + 4'd1;
            end
            if (state == S_DIST && !source_original) begin
                case (fetch)
                    F_START: begin
                        if (issue_index < vertex_count) begin
                            fetch <= z_plane ? F_READY : F_SECOND;
                        end
                    end
                    F_SECOND: begin
                        fetch        <= F_READY;
                        fetch_addend <= (plane < 3'd4) ? ram_read_data[31:0] : ram_read_data[63:32];
                    end
                    default: begin
                        if (distance_load) begin
                            fetch <= (issue_index + 4'd1 == vertex_count) ? F_START
                                   : (z_plane ? F_READY : F_SECOND);
                        end
                    end
                endcase
            end

            // early start and the late slot
            if (late_load) begin
                slot_used[1] <= 1'b1;
                late_wait    <= 1'b0;
            end
            if (walk_start) begin
                walk_pending <= 1'b0;
            end
            if (round_load) begin
                round_step <= round_step + 5'd1;
            end

            // intersection ends
            if (pair_find) begin
                load_busy  <= !source_original && pair_valid[0];
                load_count <= 4'd0;
            end else if (load_busy) begin
                load_count <= load_count + load_step;
                if (load_count + load_step > 4'd11) begin
                    load_busy <= 1'b0;
                end
            end
            load_arrive_hold <= load_hold;
            load_arrive_word <= load_word;

            // copy pipeline
            if (walk_start) begin
                copy_position <= 5'd0;
                copy_word     <= 3'd0;
            end else if (copy_run) begin
                if (copy_entry.intersection || copy_word == 3'd4) begin
                    copy_position <= copy_position + 5'd1;
                    copy_word     <= 3'd0;
                end else begin
                    copy_word <= copy_word + 3'd1;
                end
            end
            copy_address  <= vertex_address(copy_position[3:0], copy_word);
            copy_vertex      <= copy_entry.index[1:0];
            copy_vertex_word <= copy_word;
            copy_from_ram <= !source_original;

            // fan vertex loads
            if (resolve_start_load) begin
                resolve_busy   <= 1'b1;
                resolve_word   <= 2'd1;
                resolve_buffer <= (fan_next == 5'd0) ? 2'd0 : (fan_next[0] ? 2'd2 : 2'd1);
            end else if (resolve_busy) begin
                resolve_word <= resolve_word + 2'd1;
                if (resolve_word == 2'd2) begin
                    resolve_busy <= 1'b0;
                end
            end
            resolve_arrive_word <= resolve_start_load ? 2'd0 : resolve_word;
            resolve_arrive      <= resolve_start_load || resolve_busy;

            // fan window
            if (resolve_now || (resolve_arrive && resolve_arrive_word == 2'd2)) begin
                logic [2:0] reference;
                reference = resolve_now ? resolve_ref : {1'b0, resolve_buffer};
                fan_next  <= fan_next + 5'd1;
                if (message_accept) begin
                    window[1] <= window[2];
                    window[2] <= reference;
                end else begin
                    window[window_count] <= reference;
                    window_count         <= window_count + 2'd1;
                end
            end else if (message_accept) begin
                window[1]    <= window[2];
                window_count <= 2'd2;
            end
            if (message_accept) begin
                fan_number <= fan_number + 4'd1;
            end

            // pass control
            case (state)
                S_IDLE: begin
                    if (accept) begin
                        planes_left     <= clip_request.planes;
                        plane           <= lowest_plane(clip_request.planes);
                        source_original <= 1'b1;
                        source_ram      <= 2'd0;
                        vertex_count    <= 4'd3;
                        issue_index     <= 4'd0;
                        received        <= 5'd0;
                        discard         <= 1'b0;
                        window_count    <= 2'd0;
                        fan_next        <= 5'd0;
                        fan_number      <= 4'd0;
                        if (clip_request.planes == 6'd0) begin
                            inside_plane <= '1;
                            state        <= S_EVAL;
                        end else begin
                            state <= S_DIST;
                        end
                    end
                end

                S_DIST, S_EVAL: begin
                    if (early_start) begin
                        last_pass      <= !more_planes;
                        last_candidate <= more_planes;
                        round_ordinal  <= 4'd0;
                        changes_left   <= '0;
                        slot_used      <= 2'b01;
                        late_wait      <= 1'b1;
                        walk_pending   <= 1'b1;
                        swap           <= order_rotate;
                        window_count   <= 2'd0;
                        fan_next       <= 5'd0;
                        fan_number     <= 4'd0;
                        state          <= S_ROUND;
                    end else begin
                        round_step <= 5'd0;
                    end
                    if (evaluate) begin
                        swap <= 1'b0;
                        if (outside_count == {1'b0, vertex_count}) begin
                            state <= S_END;
                        end else if (outside_count == 5'd0 && more_planes) begin
                            // nothing outside, so the polygon passes unchanged
                            planes_left <= skip_planes;
                            plane       <= lowest_plane(skip_planes);
                            issue_index <= 4'd0;
                            received    <= 5'd0;
                            fetch       <= F_START;
                            if (skip_planes != 6'd0) begin
                                state <= S_DIST;
                            end else begin
                                inside_plane <= '1;
                                state        <= S_EVAL;
                            end
                        end else begin
                            last_pass      <= !more_planes && change_count <= 5'd2;
                            last_candidate <= source_original && more_planes;
                            round_ordinal  <= 4'd0;
                            changes_left   <= pair_rest & (pair_rest - 1'b1);
                            slot_used      <= pair_valid;
                            round_step     <= 5'd0;
                            window_count   <= 2'd0;
                            fan_next       <= 5'd0;
                            fan_number     <= 4'd0;
                            if (!pair_valid[0]) begin
                                state <= S_DRAIN;
                            end else if (source_original) begin
                                state <= S_ROUND;
                            end else begin
                                state <= S_LOAD;
                            end
                        end
                    end
                end

                S_NEXT: begin
                    swap          <= 1'b0;
                    changes_left  <= pair_rest & (pair_rest - 1'b1);
                    slot_used     <= pair_valid;
                    round_step    <= 5'd0;
                    round_ordinal <= round_ordinal + 4'd2;
                    state         <= S_LOAD;
                end

                S_LOAD: begin
                    if (load_count != 4'd0) begin
                        state <= S_ROUND;
                    end
                end

                S_ROUND: begin
                    if (round_load && last_step) begin
                        state <= S_DRAIN;
                    end
                end

                S_DRAIN: begin
                    if (slots_done && walk_done) begin
                        polygon_outside <= round_outside;
                        if (slots_not_finite || overflow) begin
                            discard <= 1'b1;
                            state   <= S_END;
                        end else if (last_pass || late_last) begin
                            last_pass <= 1'b1;
                            state     <= fan_done ? S_IDLE : S_FAN;
                        end else begin
                            store_slot <= 1'b0;
                            store_word <= 3'd0;
                            state      <= S_STORE;
                        end
                    end
                end

                S_STORE: begin
                    store_word <= store_word + 3'd1;
                    if (store_word == 3'd4) begin
                        store_word <= 3'd0;
                        store_slot <= 1'b1;
                        if (store_slot || !slot_used[1]) begin
                            state <= (changes_left != '0) ? S_NEXT : S_COPY;
                        end
                    end
                end

                S_COPY: begin
                    if (copy_position >= output_count) begin
                        // pass end: the written polygon is the next source, and
                        // the planes that none of its vertices lie outside are dropped
                        vertex_count    <= output_count[3:0];
                        source_original <= 1'b0;
                        source_ram      <= target_ram;
                        planes_left     <= copy_planes;
                        plane           <= lowest_plane(copy_planes);
                        issue_index     <= 4'd0;
                        received        <= 5'd0;
                        fetch           <= F_START;
                        if (copy_planes != 6'd0) begin
                            state <= S_DIST;
                        end else begin
                            inside_plane <= '1;
                            state        <= S_EVAL;
                        end
                    end
                end

                S_FAN: begin
                    if (fan_done) begin
                        state <= S_IDLE;
                    end
                end

                S_END: begin
                    if (fan_ready) begin
                        state <= S_IDLE;
                    end
                end

                default: begin
                    state <= S_IDLE;
                end
            endcase

            // intersection pairs
            if (pair_find) begin
                for (int k = 0; k < 2; k++) begin
                    load_vertex[2 * k]     <= pair_inside[k];
                    load_vertex[2 * k + 1] <= pair_outside[k];
                end
            end
        end
    end

endmodule
